// Scan shift bench that drives a pattern into every chain of TOP and records scan_out each cycle
`timescale 1ns/1ps

module scan_shift_tb;

  logic              clk = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  wire  [`CHAINS-1:0] scan_out;
  logic [`CHAINS-1:0] pattern [0:`CYCLES-1];
  string             pattern_file;
  string             sample_file;
  integer            samples;

  `TOP dut (
    .clk_core (clk),
    .scan_en  (1'b1),
`ifdef TEST_MODE
    .test_mode(1'b1),
`endif
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 200 MHz
  always #2.5 clk = ~clk;

  // Inputs change and outputs are sampled on the falling edge, so at the end of a chain of L flops the
  // sample of cycle c shows pattern bit c - L.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "scan_shift_tb needs +pattern= and +samples=");
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < `CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $finish;
  end

endmodule
