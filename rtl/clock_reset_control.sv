// Register clock and the resets of both clock domains.
// We divide clk_core by two for clk_reg and forward it on clk_reg_out; in test mode clk_reg is clk_core.
// Each reset input has its own synchronizer, whose output asserts at once and gates the ready outputs,
// and a registered copy resets the logic: four core stages to the spine and to each partition, one
// register stage to the register port. The divider stops only while both synchronizers hold their reset.
module clock_reset_control (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic       clk_reg,
  output logic       clk_reg_out,
  output logic       core_active,
  output logic       reg_active,
  output logic       core_reset_n,
  output logic       core_reset_early_n,
  output logic [3:0] partition_reset_n,
  output logic       reg_reset_n
);

  logic       divider_hold;
  logic       clk_divided;
  logic       clk_selected;
  logic [2:0] core_stage;

  // synchronizers
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .test_mode  (test_mode),
    .reset_n_out(core_active)
  );

  reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .test_mode  (test_mode),
    .reset_n_out(reg_active)
  );

  // divider hold
  // Registered, because reg_active can fall between core edges and the divider must not see that.
  always_ff @(posedge clk_core) begin
    divider_hold <= ~core_active & ~reg_active;
  end

  // register clock
  clock_divider u_clock_divider (
    .clk        (clk_core),
    .hold       (divider_hold),
    .clk_divided(clk_divided)
  );

  clock_mux u_clock_mux (
    .clk_low (clk_divided),
    .clk_high(clk_core),
    .select  (test_mode),
    .clk_out (clk_selected)
  );

  clock_buffer u_clock_buffer (
    .clk_in (clk_selected),
    .clk_out(clk_reg)
  );

  clock_buffer u_output_buffer (
    .clk_in (clk_reg),
    .clk_out(clk_reg_out)
  );

  // core reset distribution
  // Four stages. At power-on clk_reg starts two core edges after core_active rises and the register
  // domain is reset one register edge later, so its configuration outputs are known before the core
  // leaves reset. The register port's own copy leads by one stage, so that it refuses core accesses and
  // withdraws its request before its core-clock side is reset and until that side is out of reset.
  always_ff @(posedge clk_core) begin
    core_stage <= {core_stage[1:0], core_active};
    core_reset_n <= core_stage[2];
    partition_reset_n <= {4{core_stage[2]}};
    core_reset_early_n <= core_stage[1];
  end

  // register reset
  always_ff @(posedge clk_reg) begin
    reg_reset_n <= reg_active;
  end

endmodule
