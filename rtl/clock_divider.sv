// Clock divider: divide-by-two register of the register clock, from a named kit cell

module clock_divider (
  input  logic clk,
  input  logic hold,
  output logic clk_divided
);

  logic toggle;

  // hold parks the output low, so the first edge after it rises
  assign toggle = clk_divided | hold;

  DFFHQNx1_ASAP7_75t_R u_register (
    .CLK(clk),
    .D  (toggle),
    .QN (clk_divided)
  );

endmodule
