// Clock buffer: a named kit buffer at the root of a generated or forwarded clock

module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
