// Power-on reset of d2drx in four states, after which every control output must be known

`timescale 1ns/1ps

module d2drx_reset_check;

  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 256;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  wire           clk_reg_out;
  wire  [3:0]    fab_valid;
  wire           fab_last;
  wire  [3:0]    fab_error;
  wire  [863:0]  fab_data;
  wire           sb_rx_ready;
  wire           sb_tx_valid;
  wire  [31:0]   sb_tx_data;
  wire           reg_awready;
  wire           reg_wready;
  wire           reg_bvalid;
  wire  [1:0]    reg_bresp;
  wire           reg_arready;
  wire           reg_rvalid;
  wire  [31:0]   reg_rdata;
  wire  [1:0]    reg_rresp;
  wire           reg_irq;
  wire  [39:0]   scan_out;
  int            failures = 0;
  int            reported [string];

  // Every input is held at a known idle value, the far die not ready.
  d2drx dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .clk_reg_out (clk_reg_out),
    .phy_rx_data ('0),
    .phy_rx_ready('0),
    .fab_valid   (fab_valid),
    .fab_last    (fab_last),
    .fab_error   (fab_error),
    .fab_data    (fab_data),
    .sb_rx_valid (1'b0),
    .sb_rx_data  ('0),
    .sb_rx_ready (sb_rx_ready),
    .sb_tx_valid (sb_tx_valid),
    .sb_tx_data  (sb_tx_data),
    .sb_tx_ready (1'b0),
    .reg_awvalid (1'b0),
    .reg_awready (reg_awready),
    .reg_awaddr  ('0),
    .reg_awprot  ('0),
    .reg_wvalid  (1'b0),
    .reg_wready  (reg_wready),
    .reg_wdata   ('0),
    .reg_wstrb   ('0),
    .reg_bvalid  (reg_bvalid),
    .reg_bready  (1'b0),
    .reg_bresp   (reg_bresp),
    .reg_arvalid (1'b0),
    .reg_arready (reg_arready),
    .reg_araddr  ('0),
    .reg_arprot  ('0),
    .reg_rvalid  (reg_rvalid),
    .reg_rready  (1'b0),
    .reg_rdata   (reg_rdata),
    .reg_rresp   (reg_rresp),
    .reg_irq     (reg_irq),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // 1.125 GHz
  always #0.4445 clk_core = ~clk_core;

  task automatic judge(string name, logic unknown);
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1;
      failures++;
      $error("%s is unknown at %0t", name, $time);
    end
  endtask

  // control outputs of the top and, through hierarchical references, of each partition
  task automatic check_outputs();
    judge("fab_valid", $isunknown(fab_valid));
    judge("fab_last", $isunknown(fab_last));
    judge("fab_error", $isunknown(fab_error));
    judge("sb_rx_ready", $isunknown(sb_rx_ready));
    judge("sb_tx_valid", $isunknown(sb_tx_valid));
    judge("reg_awready", $isunknown(reg_awready));
    judge("reg_wready", $isunknown(reg_wready));
    judge("reg_bvalid", $isunknown(reg_bvalid));
    judge("reg_bresp", $isunknown(reg_bresp));
    judge("reg_arready", $isunknown(reg_arready));
    judge("reg_rvalid", $isunknown(reg_rvalid));
    judge("reg_rdata", $isunknown(reg_rdata));
    judge("reg_rresp", $isunknown(reg_rresp));
    judge("reg_irq", $isunknown(reg_irq));
    judge("clk_reg_out", $isunknown(clk_reg_out));
    judge("u_module_0.payload_valid", $isunknown(dut.u_module_0.payload_valid));
    judge("u_module_0.align_done", $isunknown(dut.u_module_0.align_done));
    judge("u_module_0.repair_applied", $isunknown(dut.u_module_0.repair_applied));
    judge("u_module_0.window_end", $isunknown(dut.u_module_0.window_end));
    judge("u_module_0.bus_ready", $isunknown(dut.u_module_0.bus_ready));
    judge("u_module_0.bus_rvalid", $isunknown(dut.u_module_0.bus_rvalid));
    judge("u_module_1.payload_valid", $isunknown(dut.u_module_1.payload_valid));
    judge("u_module_1.align_done", $isunknown(dut.u_module_1.align_done));
    judge("u_module_1.repair_applied", $isunknown(dut.u_module_1.repair_applied));
    judge("u_module_1.window_end", $isunknown(dut.u_module_1.window_end));
    judge("u_module_1.bus_ready", $isunknown(dut.u_module_1.bus_ready));
    judge("u_module_1.bus_rvalid", $isunknown(dut.u_module_1.bus_rvalid));
    judge("u_module_2.payload_valid", $isunknown(dut.u_module_2.payload_valid));
    judge("u_module_2.align_done", $isunknown(dut.u_module_2.align_done));
    judge("u_module_2.repair_applied", $isunknown(dut.u_module_2.repair_applied));
    judge("u_module_2.window_end", $isunknown(dut.u_module_2.window_end));
    judge("u_module_2.bus_ready", $isunknown(dut.u_module_2.bus_ready));
    judge("u_module_2.bus_rvalid", $isunknown(dut.u_module_2.bus_rvalid));
    judge("u_module_3.payload_valid", $isunknown(dut.u_module_3.payload_valid));
    judge("u_module_3.align_done", $isunknown(dut.u_module_3.align_done));
    judge("u_module_3.repair_applied", $isunknown(dut.u_module_3.repair_applied));
    judge("u_module_3.window_end", $isunknown(dut.u_module_3.window_end));
    judge("u_module_3.bus_ready", $isunknown(dut.u_module_3.bus_ready));
    judge("u_module_3.bus_rvalid", $isunknown(dut.u_module_3.bus_rvalid));
  endtask

  initial begin
    // both resets asserted, no port may accept
    repeat (8) begin
      @(negedge clk_core);
      judge("sb_rx_ready in reset", sb_rx_ready !== 1'b0);
      judge("fab_valid in reset", fab_valid !== 4'b0);
    end

    // rst_core_n first, rst_reg_n four clk_reg_out cycles later
    rst_core_n = 1'b1;
    fork
      repeat (4) @(posedge clk_reg_out);
      begin
        repeat (64) @(posedge clk_core);
        judge("clk_reg_out running after the core reset", 1'b1);
      end
    join_any
    disable fork;
    @(negedge clk_core);
    rst_reg_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check_outputs();
      @(posedge clk_core);
      judge("clk_reg_out", $isunknown(clk_reg_out));
    end

    $display("RESET CHECK d2drx: %s (%0d outputs unknown, %0d cycles checked after %0d to settle)",
             failures ? "FAIL" : "PASS", failures, CHECK_CYCLES, SETTLE_CYCLES);
    $finish;
  end

endmodule
