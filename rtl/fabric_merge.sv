// Fabric merge and output register. Running modules deliver their flits on the same cycle, at most
// one every two cycles. We send bytes 0 to 26 of a payload in the cycle after its payload station
// shows valid and bytes 27 to 53 in the next, from the same station, which holds the flit until the
// next one. fab_last follows the port's flit phase, so it runs while no module does.

module fabric_merge (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              core_active,
  input  logic              flit_sync,
  input  logic [3:0][431:0] payload_data,
  input  logic [3:0]        payload_valid,
  input  logic [3:0]        payload_error,
  output logic [3:0]        fab_valid,
  output logic              fab_last,
  output logic [3:0]        fab_error,
  output logic [863:0]      fab_data
);

  logic [3:0] first_half;
  logic [3:0] valid_register;

  // half selection
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 4; m++) begin
      if (payload_valid[m])
        fab_data[m*216 +: 216] <= payload_data[m][215:0];
      else
        fab_data[m*216 +: 216] <= payload_data[m][431:216];
    end
  end

  // valid, last and error
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      first_half <= '0;
      valid_register <= '0;
      fab_last <= 1'b0;
      fab_error <= '0;
    end
    else begin
      first_half <= payload_valid;
      valid_register <= payload_valid | first_half;
      fab_last <= flit_sync;
      fab_error <= payload_error & first_half;
    end
  end

  // A flit's flit_sync at the module pins comes twelve cycles before its first half leaves, an even
  // number, so fab_last, the registered flit_sync, is high with every second half. The bench's fabric
  // monitor checks that pairing at the ports; an assertion here fired on random start states before
  // the reset had reached these registers.

  // The core reset reaches these registers some cycles after rst_core_n asserts, so the valid bits are
  // also gated by the reset synchronizer's output, which drops at once.
  assign fab_valid = valid_register & {4{core_active}};

endmodule
