// Valid bits and flit tags of the four decode stages, one step per cycle

module decode_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        flit_valid,
  input  logic [16:0] flit_number,
  input  logic [9:0]  flit_map,
  output logic [3:0]  stage_valid,
  output logic        corrected_valid,
  output logic [16:0] corrected_number,
  output logic [9:0]  corrected_map
);

  localparam int TAG_BITS = 27;

  // valid bits of the syndrome, log, position and correction stages
  logic syndrome_valid;
  logic log_valid;
  logic position_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      log_valid <= 1'b0;
      position_valid <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      syndrome_valid <= flit_valid && !flush;
      log_valid <= syndrome_valid && !flush;
      position_valid <= log_valid && !flush;
      corrected_valid <= position_valid && !flush;
    end
  end

  // each bank loads on the valid bit of the stage before it
  assign stage_valid = {position_valid, log_valid, syndrome_valid, flit_valid};

  // The flit number and map skip every second stage. A bank loads every other
  // cycle at most, so the flit register still holds them when the log bank
  // loads, and the log bank when the correction bank loads.
  logic                log_tag_clk;
  logic                corrected_tag_clk;
  logic [TAG_BITS-1:0] log_tag;
  logic [TAG_BITS-1:0] corrected_tag;

  clock_gate log_tag_gate (
    .clk        (clk),
    .enable     (syndrome_valid),
    .test_enable(scan_en),
    .gated_clk  (log_tag_clk)
  );

  clock_gate corrected_tag_gate (
    .clk        (clk),
    .enable     (position_valid),
    .test_enable(scan_en),
    .gated_clk  (corrected_tag_clk)
  );

  always_ff @(posedge log_tag_clk) begin
    log_tag <= {flit_map, flit_number};
  end

  always_ff @(posedge corrected_tag_clk) begin
    corrected_tag <= log_tag;
  end

  assign corrected_number = corrected_tag[16:0];
  assign corrected_map = corrected_tag[26:17];

endmodule
