// Top level of one die-to-die receive port: the spine and its four receive modules.
// Lane words pass the PHY boundary register and a lane station into each module, and decoded payloads
// pass a payload station into the fabric merge. The modules' alignment and repair outputs pass a control
// station beside the module's pins, while commands, register bus and configuration reach the module pins
// straight from their registers. Every module has the same stations on every bus, so all four deliver
// on the same cycle.

module d2drx (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,
  output logic          clk_reg_out,

  // PHY lanes
  input  logic [1151:0] phy_rx_data,
  input  logic [3:0]    phy_rx_ready,

  // fabric stream
  output logic [3:0]    fab_valid,
  output logic          fab_last,
  output logic [3:0]    fab_error,
  output logic [863:0]  fab_data,

  // sideband
  input  logic          sb_rx_valid,
  input  logic [31:0]   sb_rx_data,
  output logic          sb_rx_ready,
  output logic          sb_tx_valid,
  output logic [31:0]   sb_tx_data,
  input  logic          sb_tx_ready,

  // register port
  input  logic          reg_awvalid,
  output logic          reg_awready,
  // byte address bits 1:0 and the protection bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   reg_awaddr,
  input  logic [2:0]    reg_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          reg_wvalid,
  output logic          reg_wready,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_wstrb,
  output logic          reg_bvalid,
  input  logic          reg_bready,
  output logic [1:0]    reg_bresp,
  input  logic          reg_arvalid,
  output logic          reg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   reg_araddr,
  input  logic [2:0]    reg_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          reg_rvalid,
  input  logic          reg_rready,
  output logic [31:0]   reg_rdata,
  output logic [1:0]    reg_rresp,
  output logic          reg_irq,

  // test
  // the spine's chains, bits 39:32, are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // clocks and resets
  logic       clk_reg;
  logic       core_active;
  logic       reg_active;
  logic       core_reset_n;
  logic       core_reset_early_n;
  logic [3:0] partition_reset_n;
  logic       reg_reset_n;

  clock_reset_control u_clock_reset_control (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .clk_reg           (clk_reg),
    .clk_reg_out       (clk_reg_out),
    .core_active       (core_active),
    .reg_active        (reg_active),
    .core_reset_n      (core_reset_n),
    .core_reset_early_n(core_reset_early_n),
    .partition_reset_n (partition_reset_n),
    .reg_reset_n       (reg_reset_n)
  );

  // signals between the spine units
  logic [1151:0]     boundary_data;
  logic [3:0]        boundary_ready;

  logic              ctrl_link_enable;
  logic              ctrl_auto_repair;
  logic [15:0]       ctrl_repair_lead;
  logic              repair_command_valid;
  logic [1:0]        repair_command_module;
  logic [9:0]        repair_command_map;
  logic              repair_command_taken;
  logic [3:0]        retrain_command_valid;
  logic [3:0]        retrain_command_taken;
  logic [7:0]        status_module_state;
  logic              status_port_aligned;
  logic [3:0]        status_given_up;
  logic [31:0]       status_flit_number;
  logic [30:0]       status_repair;
  logic [15:0]       status_sideband_errors;
  logic [3:0]        event_started;
  logic [3:0]        event_stopped;
  logic [3:0]        event_repair_applied;
  logic [3:0]        event_repair_failed;

  logic              rx_valid;
  logic [31:0]       rx_data;
  logic              rx_active;
  logic              tx_valid;
  logic [31:0]       tx_data;
  logic              tx_ready;

  logic [3:0][17:0]  marker;
  logic              measure;
  logic [3:0]        align_request;
  logic              measured;
  logic [3:0]        align_issued;
  logic [15:0]       flit_next;
  logic [15:0]       flit_next_margin;

  // module commands, straight from their registers to the module pins
  logic              flit_sync;
  logic [16:0]       flit_number;
  logic [3:0]        align_start;
  logic [3:0]        align_point;
  logic [3:0][9:0]   repair_map;
  logic [3:0][15:0]  repair_flit;
  logic [3:0]        repair_load;

  // module results at the pins and after the control stations
  logic [3:0]        partition_align_done;
  logic [3:0][17:0]  partition_align_fail;
  logic [3:0]        partition_repair_applied;
  logic [3:0][10:0]  partition_spare_candidate;
  logic [3:0]        partition_window_end;
  logic [3:0]        align_done;
  logic [3:0][17:0]  align_fail;
  logic [3:0]        repair_applied;
  logic [3:0][10:0]  spare_candidate;
  logic [3:0]        window_end;

  // register bus and configuration, module m at [width*m +: width]
  logic [3:0]        bus_valid;
  logic [9:0]        bus_addr;
  logic              bus_epoch;
  logic [3:0]        bus_ready;
  logic [3:0]        bus_rvalid;
  logic [127:0]      bus_rdata;
  logic [3:0]        bus_error;
  logic [3:0]        bus_repoch;
  logic [15:0]       cfg_window_exp;
  logic [3:0]        cfg_log_enable;
  logic [31:0]       cfg_corr_marginal;
  logic [31:0]       cfg_corr_failing;
  logic [15:0]       cfg_uncorr_marginal;
  logic [15:0]       cfg_uncorr_failing;

  // lanes and payloads
  logic [3:0][287:0] lane_data;
  logic [3:0]        lane_ready;
  logic [3:0][431:0] payload_data;
  logic [3:0]        payload_valid;
  logic [3:0]        payload_error;
  logic [3:0][431:0] station_payload;
  logic [3:0]        station_valid;
  logic [3:0]        station_error;

  // PHY boundary
  phy_boundary u_phy_boundary (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .phy_rx_data (phy_rx_data),
    .phy_rx_ready(phy_rx_ready),
    .lane_data   (boundary_data),
    .lane_ready  (boundary_ready)
  );

  // register port and configuration
  register_port u_register_port (
    .clk_reg               (clk_reg),
    .clk_core              (clk_core),
    .reg_reset_n           (reg_reset_n),
    .reg_active            (reg_active),
    .core_reset_n          (core_reset_n),
    .core_reset_early_n    (core_reset_early_n),
    .reg_awvalid           (reg_awvalid),
    .reg_awready           (reg_awready),
    .reg_awaddr            (reg_awaddr[15:2]),
    .reg_wvalid            (reg_wvalid),
    .reg_wready            (reg_wready),
    .reg_wdata             (reg_wdata),
    .reg_wstrb             (reg_wstrb),
    .reg_bvalid            (reg_bvalid),
    .reg_bready            (reg_bready),
    .reg_bresp             (reg_bresp),
    .reg_arvalid           (reg_arvalid),
    .reg_arready           (reg_arready),
    .reg_araddr            (reg_araddr[15:2]),
    .reg_rvalid            (reg_rvalid),
    .reg_rready            (reg_rready),
    .reg_rdata             (reg_rdata),
    .reg_rresp             (reg_rresp),
    .reg_irq               (reg_irq),
    .ctrl_link_enable      (ctrl_link_enable),
    .ctrl_auto_repair      (ctrl_auto_repair),
    .ctrl_repair_lead      (ctrl_repair_lead),
    .repair_command_valid  (repair_command_valid),
    .repair_command_module (repair_command_module),
    .repair_command_map    (repair_command_map),
    .repair_command_taken  (repair_command_taken),
    .retrain_command_valid (retrain_command_valid),
    .retrain_command_taken (retrain_command_taken),
    .status_module_state   (status_module_state),
    .status_port_aligned   (status_port_aligned),
    .status_given_up       (status_given_up),
    .status_flit_number    (status_flit_number),
    .status_repair         (status_repair),
    .status_sideband_errors(status_sideband_errors),
    .event_window_end      (window_end),
    .event_started         (event_started),
    .event_stopped         (event_stopped),
    .event_repair_applied  (event_repair_applied),
    .event_repair_failed   (event_repair_failed),
    .bus_valid             (bus_valid),
    .bus_addr              (bus_addr),
    .bus_epoch             (bus_epoch),
    .bus_ready             (bus_ready),
    .bus_rvalid            (bus_rvalid),
    .bus_rdata             (bus_rdata),
    .bus_error             (bus_error),
    .bus_repoch            (bus_repoch),
    .cfg_window_exp        (cfg_window_exp),
    .cfg_log_enable        (cfg_log_enable),
    .cfg_corr_marginal     (cfg_corr_marginal),
    .cfg_corr_failing      (cfg_corr_failing),
    .cfg_uncorr_marginal   (cfg_uncorr_marginal),
    .cfg_uncorr_failing    (cfg_uncorr_failing)
  );

  // sequencer, flit counter and sideband
  // No register lies between their outputs and the module pins. The lane station lies between the
  // marker detectors' lane words and the module pins.
  sparing_sequencer #(
    .STATION_DELAY(0)
  ) u_sparing_sequencer (
    .clk_core              (clk_core),
    .rst_n                 (core_reset_n),
    .ctrl_link_enable      (ctrl_link_enable),
    .ctrl_auto_repair      (ctrl_auto_repair),
    .ctrl_repair_lead      (ctrl_repair_lead),
    .repair_command_valid  (repair_command_valid),
    .repair_command_module (repair_command_module),
    .repair_command_map    (repair_command_map),
    .repair_command_taken  (repair_command_taken),
    .retrain_command_valid (retrain_command_valid),
    .retrain_command_taken (retrain_command_taken),
    .status_module_state   (status_module_state),
    .status_port_aligned   (status_port_aligned),
    .status_given_up       (status_given_up),
    .status_repair         (status_repair),
    .status_sideband_errors(status_sideband_errors),
    .event_started         (event_started),
    .event_stopped         (event_stopped),
    .event_repair_applied  (event_repair_applied),
    .event_repair_failed   (event_repair_failed),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .rx_active             (rx_active),
    .tx_valid              (tx_valid),
    .tx_data               (tx_data),
    .tx_ready              (tx_ready),
    .flit_next             (flit_next),
    .flit_next_margin      (flit_next_margin),
    .measured              (measured),
    .align_issued          (align_issued),
    .measure               (measure),
    .align_request         (align_request),
    .align_start           (align_start),
    .repair_map            (repair_map),
    .repair_flit           (repair_flit),
    .repair_load           (repair_load),
    .align_done            (align_done),
    .align_fail            (align_fail),
    .repair_applied        (repair_applied),
    .spare_candidate       (spare_candidate),
    .window_end            (window_end),
    .phy_rx_ready          (boundary_ready)
  );

  // beat 1 of lanes 0 and 1 of every module, for the flit number at link-up
  logic [127:0] number_words;

  for (genvar index = 0; index < 8; index++) begin : g_number_word
    assign number_words[16*index +: 16] = boundary_data[288*(index/2) + 16*(index%2) +: 16];
  end

  flit_counter #(
    .STATION_DELAY(0),
    .LANE_DELAY   (1)
  ) u_flit_counter (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .marker             (marker),
    .number_words       (number_words),
    .measure            (measure),
    .align_request      (align_request),
    .measured           (measured),
    .align_issued       (align_issued),
    .flit_next          (flit_next),
    .flit_next_margin   (flit_next_margin),
    .status_flit_number (status_flit_number),
    .flit_sync          (flit_sync),
    .flit_number        (flit_number),
    .align_point        (align_point)
  );

  sideband_port u_sideband_port (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .core_active(core_active),
    .sb_rx_valid(sb_rx_valid),
    .sb_rx_data (sb_rx_data),
    .sb_rx_ready(sb_rx_ready),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_active  (rx_active),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_ready   (tx_ready),
    .sb_tx_valid(sb_tx_valid),
    .sb_tx_data (sb_tx_data),
    .sb_tx_ready(sb_tx_ready)
  );

  // Lane grades are read on the register bus, so those outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */

  // module 0
  lane_station u_lane_station_0 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .lane_data_in  (boundary_data[287:0]),
    .lane_ready_in (boundary_ready[0]),
    .lane_data_out (lane_data[0]),
    .lane_ready_out(lane_ready[0])
  );

  lane_marker_detect u_marker_detect_0 (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_data          (boundary_data[287:0]),
    .lane_ready         (boundary_ready[0]),
    .marker             (marker[0])
  );

  rx_module u_module_0 (
    .clk_core           (clk_core),
    .rst_n              (partition_reset_n[0]),
    .lane_data          (lane_data[0]),
    .lane_ready         (lane_ready[0]),
    .payload_data       (payload_data[0]),
    .payload_valid      (payload_valid[0]),
    .payload_error      (payload_error[0]),
    .flit_sync          (flit_sync),
    .flit_number        (flit_number),
    .align_start        (align_start[0]),
    .align_point        (align_point[0]),
    .align_done         (partition_align_done[0]),
    .align_fail         (partition_align_fail[0]),
    .repair_map         (repair_map[0]),
    .repair_flit        (repair_flit[0]),
    .repair_load        (repair_load[0]),
    .repair_applied     (partition_repair_applied[0]),
    .lane_grade         (),
    .spare_candidate    (partition_spare_candidate[0]),
    .window_end         (partition_window_end[0]),
    .cfg_window_exp     (cfg_window_exp[3:0]),
    .cfg_log_enable     (cfg_log_enable[0]),
    .cfg_corr_marginal  (cfg_corr_marginal[7:0]),
    .cfg_corr_failing   (cfg_corr_failing[7:0]),
    .cfg_uncorr_marginal(cfg_uncorr_marginal[3:0]),
    .cfg_uncorr_failing (cfg_uncorr_failing[3:0]),
    .bus_valid          (bus_valid[0]),
    .bus_addr           (bus_addr),
    .bus_epoch          (bus_epoch),
    .bus_ready          (bus_ready[0]),
    .bus_rvalid         (bus_rvalid[0]),
    .bus_rdata          (bus_rdata[31:0]),
    .bus_error          (bus_error[0]),
    .bus_repoch         (bus_repoch[0]),
    .scan_in            (scan_in[7:0]),
    .scan_en            (scan_en),
    .scan_out           (scan_out[7:0])
  );

  payload_station u_payload_station_0 (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .payload_data_in  (payload_data[0]),
    .payload_valid_in (payload_valid[0]),
    .payload_error_in (payload_error[0]),
    .payload_data_out (station_payload[0]),
    .payload_valid_out(station_valid[0]),
    .payload_error_out(station_error[0])
  );

  control_station u_control_station_0 (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .align_done_in      (partition_align_done[0]),
    .align_fail_in      (partition_align_fail[0]),
    .repair_applied_in  (partition_repair_applied[0]),
    .spare_candidate_in (partition_spare_candidate[0]),
    .window_end_in      (partition_window_end[0]),
    .align_done_out     (align_done[0]),
    .align_fail_out     (align_fail[0]),
    .repair_applied_out (repair_applied[0]),
    .spare_candidate_out(spare_candidate[0]),
    .window_end_out     (window_end[0])
  );

  // module 1
  lane_station u_lane_station_1 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .lane_data_in  (boundary_data[575:288]),
    .lane_ready_in (boundary_ready[1]),
    .lane_data_out (lane_data[1]),
    .lane_ready_out(lane_ready[1])
  );

  lane_marker_detect u_marker_detect_1 (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_data          (boundary_data[575:288]),
    .lane_ready         (boundary_ready[1]),
    .marker             (marker[1])
  );

  rx_module u_module_1 (
    .clk_core           (clk_core),
    .rst_n              (partition_reset_n[1]),
    .lane_data          (lane_data[1]),
    .lane_ready         (lane_ready[1]),
    .payload_data       (payload_data[1]),
    .payload_valid      (payload_valid[1]),
    .payload_error      (payload_error[1]),
    .flit_sync          (flit_sync),
    .flit_number        (flit_number),
    .align_start        (align_start[1]),
    .align_point        (align_point[1]),
    .align_done         (partition_align_done[1]),
    .align_fail         (partition_align_fail[1]),
    .repair_map         (repair_map[1]),
    .repair_flit        (repair_flit[1]),
    .repair_load        (repair_load[1]),
    .repair_applied     (partition_repair_applied[1]),
    .lane_grade         (),
    .spare_candidate    (partition_spare_candidate[1]),
    .window_end         (partition_window_end[1]),
    .cfg_window_exp     (cfg_window_exp[7:4]),
    .cfg_log_enable     (cfg_log_enable[1]),
    .cfg_corr_marginal  (cfg_corr_marginal[15:8]),
    .cfg_corr_failing   (cfg_corr_failing[15:8]),
    .cfg_uncorr_marginal(cfg_uncorr_marginal[7:4]),
    .cfg_uncorr_failing (cfg_uncorr_failing[7:4]),
    .bus_valid          (bus_valid[1]),
    .bus_addr           (bus_addr),
    .bus_epoch          (bus_epoch),
    .bus_ready          (bus_ready[1]),
    .bus_rvalid         (bus_rvalid[1]),
    .bus_rdata          (bus_rdata[63:32]),
    .bus_error          (bus_error[1]),
    .bus_repoch         (bus_repoch[1]),
    .scan_in            (scan_in[15:8]),
    .scan_en            (scan_en),
    .scan_out           (scan_out[15:8])
  );

  payload_station u_payload_station_1 (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .payload_data_in  (payload_data[1]),
    .payload_valid_in (payload_valid[1]),
    .payload_error_in (payload_error[1]),
    .payload_data_out (station_payload[1]),
    .payload_valid_out(station_valid[1]),
    .payload_error_out(station_error[1])
  );

  control_station u_control_station_1 (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .align_done_in      (partition_align_done[1]),
    .align_fail_in      (partition_align_fail[1]),
    .repair_applied_in  (partition_repair_applied[1]),
    .spare_candidate_in (partition_spare_candidate[1]),
    .window_end_in      (partition_window_end[1]),
    .align_done_out     (align_done[1]),
    .align_fail_out     (align_fail[1]),
    .repair_applied_out (repair_applied[1]),
    .spare_candidate_out(spare_candidate[1]),
    .window_end_out     (window_end[1])
  );

  // module 2
  lane_station u_lane_station_2 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .lane_data_in  (boundary_data[863:576]),
    .lane_ready_in (boundary_ready[2]),
    .lane_data_out (lane_data[2]),
    .lane_ready_out(lane_ready[2])
  );

  lane_marker_detect u_marker_detect_2 (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_data          (boundary_data[863:576]),
    .lane_ready         (boundary_ready[2]),
    .marker             (marker[2])
  );

  rx_module u_module_2 (
    .clk_core           (clk_core),
    .rst_n              (partition_reset_n[2]),
    .lane_data          (lane_data[2]),
    .lane_ready         (lane_ready[2]),
    .payload_data       (payload_data[2]),
    .payload_valid      (payload_valid[2]),
    .payload_error      (payload_error[2]),
    .flit_sync          (flit_sync),
    .flit_number        (flit_number),
    .align_start        (align_start[2]),
    .align_point        (align_point[2]),
    .align_done         (partition_align_done[2]),
    .align_fail         (partition_align_fail[2]),
    .repair_map         (repair_map[2]),
    .repair_flit        (repair_flit[2]),
    .repair_load        (repair_load[2]),
    .repair_applied     (partition_repair_applied[2]),
    .lane_grade         (),
    .spare_candidate    (partition_spare_candidate[2]),
    .window_end         (partition_window_end[2]),
    .cfg_window_exp     (cfg_window_exp[11:8]),
    .cfg_log_enable     (cfg_log_enable[2]),
    .cfg_corr_marginal  (cfg_corr_marginal[23:16]),
    .cfg_corr_failing   (cfg_corr_failing[23:16]),
    .cfg_uncorr_marginal(cfg_uncorr_marginal[11:8]),
    .cfg_uncorr_failing (cfg_uncorr_failing[11:8]),
    .bus_valid          (bus_valid[2]),
    .bus_addr           (bus_addr),
    .bus_epoch          (bus_epoch),
    .bus_ready          (bus_ready[2]),
    .bus_rvalid         (bus_rvalid[2]),
    .bus_rdata          (bus_rdata[95:64]),
    .bus_error          (bus_error[2]),
    .bus_repoch         (bus_repoch[2]),
    .scan_in            (scan_in[23:16]),
    .scan_en            (scan_en),
    .scan_out           (scan_out[23:16])
  );

  payload_station u_payload_station_2 (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .payload_data_in  (payload_data[2]),
    .payload_valid_in (payload_valid[2]),
    .payload_error_in (payload_error[2]),
    .payload_data_out (station_payload[2]),
    .payload_valid_out(station_valid[2]),
    .payload_error_out(station_error[2])
  );

  control_station u_control_station_2 (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .align_done_in      (partition_align_done[2]),
    .align_fail_in      (partition_align_fail[2]),
    .repair_applied_in  (partition_repair_applied[2]),
    .spare_candidate_in (partition_spare_candidate[2]),
    .window_end_in      (partition_window_end[2]),
    .align_done_out     (align_done[2]),
    .align_fail_out     (align_fail[2]),
    .repair_applied_out (repair_applied[2]),
    .spare_candidate_out(spare_candidate[2]),
    .window_end_out     (window_end[2])
  );

  // module 3
  lane_station u_lane_station_3 (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .lane_data_in  (boundary_data[1151:864]),
    .lane_ready_in (boundary_ready[3]),
    .lane_data_out (lane_data[3]),
    .lane_ready_out(lane_ready[3])
  );

  lane_marker_detect u_marker_detect_3 (
    .clk_core           (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_data          (boundary_data[1151:864]),
    .lane_ready         (boundary_ready[3]),
    .marker             (marker[3])
  );

  rx_module u_module_3 (
    .clk_core           (clk_core),
    .rst_n              (partition_reset_n[3]),
    .lane_data          (lane_data[3]),
    .lane_ready         (lane_ready[3]),
    .payload_data       (payload_data[3]),
    .payload_valid      (payload_valid[3]),
    .payload_error      (payload_error[3]),
    .flit_sync          (flit_sync),
    .flit_number        (flit_number),
    .align_start        (align_start[3]),
    .align_point        (align_point[3]),
    .align_done         (partition_align_done[3]),
    .align_fail         (partition_align_fail[3]),
    .repair_map         (repair_map[3]),
    .repair_flit        (repair_flit[3]),
    .repair_load        (repair_load[3]),
    .repair_applied     (partition_repair_applied[3]),
    .lane_grade         (),
    .spare_candidate    (partition_spare_candidate[3]),
    .window_end         (partition_window_end[3]),
    .cfg_window_exp     (cfg_window_exp[15:12]),
    .cfg_log_enable     (cfg_log_enable[3]),
    .cfg_corr_marginal  (cfg_corr_marginal[31:24]),
    .cfg_corr_failing   (cfg_corr_failing[31:24]),
    .cfg_uncorr_marginal(cfg_uncorr_marginal[15:12]),
    .cfg_uncorr_failing (cfg_uncorr_failing[15:12]),
    .bus_valid          (bus_valid[3]),
    .bus_addr           (bus_addr),
    .bus_epoch          (bus_epoch),
    .bus_ready          (bus_ready[3]),
    .bus_rvalid         (bus_rvalid[3]),
    .bus_rdata          (bus_rdata[127:96]),
    .bus_error          (bus_error[3]),
    .bus_repoch         (bus_repoch[3]),
    .scan_in            (scan_in[31:24]),
    .scan_en            (scan_en),
    .scan_out           (scan_out[31:24])
  );

  payload_station u_payload_station_3 (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .payload_data_in  (payload_data[3]),
    .payload_valid_in (payload_valid[3]),
    .payload_error_in (payload_error[3]),
    .payload_data_out (station_payload[3]),
    .payload_valid_out(station_valid[3]),
    .payload_error_out(station_error[3])
  );

  control_station u_control_station_3 (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .align_done_in      (partition_align_done[3]),
    .align_fail_in      (partition_align_fail[3]),
    .repair_applied_in  (partition_repair_applied[3]),
    .spare_candidate_in (partition_spare_candidate[3]),
    .window_end_in      (partition_window_end[3]),
    .align_done_out     (align_done[3]),
    .align_fail_out     (align_fail[3]),
    .repair_applied_out (repair_applied[3]),
    .spare_candidate_out(spare_candidate[3]),
    .window_end_out     (window_end[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // fabric stream
  fabric_merge u_fabric_merge (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .core_active  (core_active),
    .flit_sync    (flit_sync),
    .payload_data (station_payload),
    .payload_valid(station_valid),
    .payload_error(station_error),
    .fab_valid    (fab_valid),
    .fab_last     (fab_last),
    .fab_error    (fab_error),
    .fab_data     (fab_data)
  );

  // spine chains are connected by scan insertion
  assign scan_out[39:32] = '0;

endmodule
