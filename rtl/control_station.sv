// Control station: one module's alignment and repair outputs, registered beside the module's pins

module control_station (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        align_done_in,
  input  logic [17:0] align_fail_in,
  input  logic        repair_applied_in,
  input  logic [10:0] spare_candidate_in,
  input  logic        window_end_in,
  output logic        align_done_out,
  output logic [17:0] align_fail_out,
  output logic        repair_applied_out,
  output logic [10:0] spare_candidate_out,
  output logic        window_end_out
);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      align_done_out <= 1'b0;
      align_fail_out <= '0;
      repair_applied_out <= 1'b0;
      spare_candidate_out <= '0;
      window_end_out <= 1'b0;
    end
    else begin
      align_done_out <= align_done_in;
      align_fail_out <= align_fail_in;
      repair_applied_out <= repair_applied_in;
      spare_candidate_out <= spare_candidate_in;
      window_end_out <= window_end_in;
    end
  end

endmodule
