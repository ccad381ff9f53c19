// Payload station: one module's decoded flit, registered beside its payload pins

module payload_station (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [431:0] payload_data_in,
  input  logic         payload_valid_in,
  input  logic         payload_error_in,
  output logic [431:0] payload_data_out,
  output logic         payload_valid_out,
  output logic         payload_error_out
);

  logic payload_clock;

  // valid every cycle, so it clears between flits
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      payload_valid_out <= 1'b0;
    else
      payload_valid_out <= payload_valid_in;
  end

  // flit held until the next one, the fabric merge sends its second half from here
  clock_gate u_payload_gate (
    .clk        (clk_core),
    .enable     (payload_valid_in),
    .test_enable(scan_en),
    .gated_clk  (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_data_out <= payload_data_in;
    payload_error_out <= payload_error_in;
  end

endmodule
