// Clock mux: two-input clock select from named kit cells, for a static select

module clock_mux (
  input  logic clk_low,
  input  logic clk_high,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_high),
    .A2(select),
    .B1(clk_low),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
