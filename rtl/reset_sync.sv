// Reset synchronizer: asserts at once, releases on the second clock edge, bypassed in test mode

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_qn;
  logic second_qn;

  // The first stage is set and the second cleared by the reset, so the chain needs no inverter between
  // its stages. Both are non-scan flops, because no scan flop of the kit has an asynchronous input.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (1'b0),
    .SETN  (reset_n_in),
    .RESETN(1'b1),
    .QN    (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK   (clk),
    .D     (first_qn),
    .SETN  (1'b1),
    .RESETN(reset_n_in),
    .QN    (second_qn)
  );

  // reset pin controls the logic directly in test mode
  assign reset_n_out = test_mode ? reset_n_in : ~second_qn;

endmodule
