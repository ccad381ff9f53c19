// Reset of rx_module alone in four states, after which every control output must be known

`timescale 1ns/1ps

module rx_module_reset_check;

  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;

  logic          clk_core = 1'b0;
  logic          rst_n = 1'b0;
  wire  [431:0]  payload_data;
  wire           payload_valid;
  wire           payload_error;
  wire           align_done;
  wire  [17:0]   align_fail;
  wire           repair_applied;
  wire  [35:0]   lane_grade;
  wire  [10:0]   spare_candidate;
  wire           window_end;
  wire           bus_ready;
  wire           bus_rvalid;
  wire  [31:0]   bus_rdata;
  wire           bus_error;
  wire           bus_repoch;
  wire  [7:0]    scan_out;
  int            failures = 0;
  int            reported [string];

  // Inputs idle and configuration at its defaults, as the register domain holds them.
  rx_module dut (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .lane_data          ('0),
    .lane_ready         (1'b0),
    .payload_data       (payload_data),
    .payload_valid      (payload_valid),
    .payload_error      (payload_error),
    .flit_sync          (1'b0),
    .flit_number        ('0),
    .align_start        (1'b0),
    .align_point        (1'b0),
    .align_done         (align_done),
    .align_fail         (align_fail),
    .repair_map         (10'd560),
    .repair_flit        ('0),
    .repair_load        (1'b0),
    .repair_applied     (repair_applied),
    .lane_grade         (lane_grade),
    .spare_candidate    (spare_candidate),
    .window_end         (window_end),
    .cfg_window_exp     (4'd10),
    .cfg_log_enable     (1'b1),
    .cfg_corr_marginal  (8'd16),
    .cfg_corr_failing   (8'd64),
    .cfg_uncorr_marginal(4'd1),
    .cfg_uncorr_failing (4'd4),
    .bus_valid          (1'b0),
    .bus_addr           ('0),
    .bus_epoch          (1'b0),
    .bus_ready          (bus_ready),
    .bus_rvalid         (bus_rvalid),
    .bus_rdata          (bus_rdata),
    .bus_error          (bus_error),
    .bus_repoch         (bus_repoch),
    .scan_in            ('0),
    .scan_en            (1'b0),
    .scan_out           (scan_out)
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

  initial begin
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      judge("payload_valid", $isunknown(payload_valid));
      judge("align_done", $isunknown(align_done));
      judge("repair_applied", $isunknown(repair_applied));
      judge("window_end", $isunknown(window_end));
      judge("bus_ready", $isunknown(bus_ready));
      judge("bus_rvalid", $isunknown(bus_rvalid));
    end

    $display("RESET CHECK rx_module: %s (%0d outputs unknown, %0d cycles checked after %0d to settle)",
             failures ? "FAIL" : "PASS", failures, CHECK_CYCLES, SETTLE_CYCLES);
    $finish;
  end

endmodule
