// Receive module: deskew, repair, decode and CRC check of one group of 18 lanes, with its statistics.
// Every input but clock, reset, scan and configuration is registered at the pins, and every output
// leaves from a register. A beat 0 word of the latest lane at lane_data in cycle t reaches
// payload_valid in cycle t + 10: input register, FIFO write, read and repair into the flit register
// (beat 0), beat 1 into the flit register, syndromes, logs, position, correction, partial CRCs, and the
// CRC compare into the payload output register.

module rx_module #(
  parameter int DESKEW_DEPTH = d2drx_pkg::DESKEW_DEPTH
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [287:0] lane_data,
  input  logic         lane_ready,

  output logic [431:0] payload_data,
  output logic         payload_valid,
  output logic         payload_error,

  input  logic         flit_sync,
  input  logic [16:0]  flit_number,
  input  logic         align_start,
  input  logic         align_point,
  output logic         align_done,
  output logic [17:0]  align_fail,

  input  logic [9:0]   repair_map,
  input  logic [15:0]  repair_flit,
  input  logic         repair_load,
  output logic         repair_applied,
  output logic [35:0]  lane_grade,
  output logic [10:0]  spare_candidate,
  output logic         window_end,

  input  logic [3:0]   cfg_window_exp,
  input  logic         cfg_log_enable,
  input  logic [7:0]   cfg_corr_marginal,
  input  logic [7:0]   cfg_corr_failing,
  input  logic [3:0]   cfg_uncorr_marginal,
  input  logic [3:0]   cfg_uncorr_failing,

  input  logic         bus_valid,
  input  logic [9:0]   bus_addr,
  input  logic         bus_epoch,
  output logic         bus_ready,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,
  output logic         bus_repoch,

  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  output logic [7:0]   scan_out
);

  // reset register
  // The reset comes straight from a register in the spine, but it reaches every flop here, so it is
  // registered again at the pin and its tree gets a whole cycle.
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // input registers
  logic [287:0] lane_words;
  logic [16:0]  flit_number_in;
  logic [9:0]   repair_map_in;
  logic [15:0]  repair_flit_in;
  logic [9:0]   bus_addr_in;
  logic         lane_ready_in;
  logic         flit_sync_in;
  logic         align_start_in;
  logic         align_point_in;
  logic         repair_load_in;
  logic         bus_valid_in;
  logic         bus_epoch_in;

  // Configuration is steady but comes from the register domain across the spine, so it is
  // registered here like every other input.
  logic [3:0] window_exp_in;
  logic       log_enable_in;
  logic [7:0] corr_marginal_in;
  logic [7:0] corr_failing_in;
  logic [3:0] uncorr_marginal_in;
  logic [3:0] uncorr_failing_in;

  always_ff @(posedge clk_core) begin
    window_exp_in <= cfg_window_exp;
    log_enable_in <= cfg_log_enable;
    corr_marginal_in <= cfg_corr_marginal;
    corr_failing_in <= cfg_corr_failing;
    uncorr_marginal_in <= cfg_uncorr_marginal;
    uncorr_failing_in <= cfg_uncorr_failing;
  end

  always_ff @(posedge clk_core) begin
    lane_words <= lane_data;
    flit_number_in <= flit_number;
    repair_map_in <= repair_map;
    repair_flit_in <= repair_flit;
    bus_addr_in <= bus_addr;
    bus_epoch_in <= bus_epoch;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      lane_ready_in <= 1'b0;
      flit_sync_in <= 1'b0;
      align_start_in <= 1'b0;
      align_point_in <= 1'b0;
      repair_load_in <= 1'b0;
      bus_valid_in <= 1'b0;
    end else begin
      lane_ready_in <= lane_ready;
      flit_sync_in <= flit_sync;
      align_start_in <= align_start;
      align_point_in <= align_point;
      repair_load_in <= repair_load;
      bus_valid_in <= bus_valid;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // deskew
  logic [287:0] physical_words;
  logic [15:0]  read_number;

  lane_deskew #(
    .DEPTH(DESKEW_DEPTH)
  ) u_lane_deskew (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lane_words    (lane_words),
    .align_point   (align_point_in && flit_sync_in),
    .check_number  (read_number),
    .read_words    (physical_words),
    .align_done    (align_done),
    .align_fail    (align_fail)
  );

  // repair
  logic [255:0] logical_words;
  logic         map_apply;
  logic [9:0]   map_in_force;
  logic [9:0]   pending_map;
  logic         pending;
  logic [15:0]  pending_flit;

  repair_mux u_repair_mux (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .physical_words(physical_words),
    .flit_sync     (flit_sync_in),
    .flit_number   (flit_number_in[15:0]),
    .repair_load   (repair_load_in),
    .repair_map    (repair_map_in),
    .repair_flit   (repair_flit_in),
    .logical_words (logical_words),
    .map_apply     (map_apply),
    .repair_applied(repair_applied),
    .map_in_force  (map_in_force),
    .pending_map   (pending_map),
    .pending       (pending),
    .pending_flit  (pending_flit)
  );

  // flit register and module state
  logic [511:0] codewords;
  logic         flit_valid;
  logic [16:0]  flit_tag_number;
  logic [9:0]   flit_tag_map;
  logic         beat0_read;
  logic         beat1_read;
  logic         delivering;
  logic         flush;
  logic [1:0]   module_state;

  flit_assembler u_flit_assembler (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .logical_words  (logical_words),
    .flit_sync      (flit_sync_in),
    .flit_number    (flit_number_in),
    .map_in_force   (map_in_force),
    .map_apply      (map_apply),
    .lane_ready     (lane_ready_in),
    .align_start    (align_start_in),
    .align_done     (align_done),
    .align_fail     (align_fail),
    .codewords      (codewords),
    .flit_valid     (flit_valid),
    .flit_tag_number(flit_tag_number),
    .flit_tag_map   (flit_tag_map),
    .read_number    (read_number),
    .beat0_read     (beat0_read),
    .beat1_read     (beat1_read),
    .delivering     (delivering),
    .flush          (flush),
    .state          (module_state)
  );

  // spare lanes
  logic        spare_valid;
  logic [53:0] spare_errors;

  spare_monitor u_spare_monitor (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .physical_words(physical_words),
    .map_in_force  (map_in_force),
    .beat0_read    (beat0_read),
    .beat1_read    (beat1_read),
    .delivering    (delivering),
    .spare_valid   (spare_valid),
    .spare_errors  (spare_errors)
  );

  // decode
  logic [3:0]  stage_valid;
  logic        corrected_valid;
  logic [16:0] corrected_number;
  logic [9:0]  corrected_map;

  decode_control u_decode_control (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .flit_valid      (flit_valid),
    .flit_number     (flit_tag_number),
    .flit_map        (flit_tag_map),
    .stage_valid     (stage_valid),
    .corrected_valid (corrected_valid),
    .corrected_number(corrected_number),
    .corrected_map   (corrected_map)
  );

  logic [447:0] corrected_data;
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;
  logic [15:0]  position;
  logic [31:0]  magnitude;

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_decoder
    fec_decoder u_fec_decoder (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .stage_valid  (stage_valid),
      .symbols      (codewords[128*codeword +: 128]),
      .data         (corrected_data[112*codeword +: 112]),
      .corrected    (corrected[codeword]),
      .uncorrectable(uncorrectable[codeword]),
      .position     (position[4*codeword +: 4]),
      .magnitude    (magnitude[8*codeword +: 8])
    );
  end

  // CRC check, payload output and decode result
  logic [16:0] result_flit;
  logic [9:0]  result_map;
  logic [3:0]  result_corrected;
  logic [3:0]  result_uncorrectable;
  logic [19:0] result_lane;
  logic [31:0] result_magnitude;
  logic        result_crc_fail;

  flit_crc u_flit_crc (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .valid               (corrected_valid),
    .data                (corrected_data),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .position            (position),
    .magnitude           (magnitude),
    .flit_number         (corrected_number),
    .flit_map            (corrected_map),
    .payload_data        (payload_data),
    .payload_valid       (payload_valid),
    .payload_error       (payload_error),
    .result_flit         (result_flit),
    .result_map          (result_map),
    .result_corrected    (result_corrected),
    .result_uncorrectable(result_uncorrectable),
    .result_lane         (result_lane),
    .result_magnitude    (result_magnitude),
    .result_crc_fail     (result_crc_fail)
  );

  // statistics
  logic         snapshot_read_request;
  logic [5:0]   snapshot_read_entry;
  logic         snapshot_read_grant;
  logic [255:0] snapshot_read_data;
  logic [9:0]   window_map;
  logic [215:0] lane_counts;
  logic [11:0]  window_number;
  logic [13:0]  codeword_count;
  logic [13:0]  crc_fail_count;

  error_counters u_error_counters (
    .clk_core             (clk_core),
    .rst_n                (reset_n),
    .result_valid         (payload_valid),
    .result_map           (result_map),
    .result_corrected     (result_corrected),
    .result_uncorrectable (result_uncorrectable),
    .result_lane          (result_lane),
    .result_crc_fail      (result_crc_fail),
    .spare_valid          (spare_valid),
    .spare_errors         (spare_errors),
    .cfg_window_exp       (window_exp_in),
    .snapshot_read_request(snapshot_read_request),
    .snapshot_read_entry  (snapshot_read_entry),
    .snapshot_read_grant  (snapshot_read_grant),
    .snapshot_read_data   (snapshot_read_data),
    .window_end           (window_end),
    .window_map           (window_map),
    .lane_counts          (lane_counts),
    .window_number        (window_number),
    .codeword_count       (codeword_count),
    .crc_fail_count       (crc_fail_count)
  );

  logic        log_read_request;
  logic [7:0]  log_read_entry;
  logic        log_read_grant;
  logic [31:0] log_read_data;
  logic        log_drops_clear;
  logic [7:0]  log_next_entry;
  logic [15:0] log_written;
  logic [15:0] log_drops;

  event_logger u_event_logger (
    .clk_core        (clk_core),
    .rst_n           (reset_n),
    .result_valid    (payload_valid),
    .result_flit     (result_flit),
    .result_corrected(result_corrected),
    .result_lane     (result_lane),
    .result_magnitude(result_magnitude),
    .cfg_log_enable  (log_enable_in),
    .log_read_request(log_read_request),
    .log_read_entry  (log_read_entry),
    .log_read_grant  (log_read_grant),
    .log_read_data   (log_read_data),
    .drops_clear     (log_drops_clear),
    .next_entry      (log_next_entry),
    .written         (log_written),
    .drops           (log_drops)
  );

  lane_classifier u_lane_classifier (
    .clk_core           (clk_core),
    .rst_n              (reset_n),
    .window_end         (window_end),
    .window_map         (window_map),
    .module_state       (module_state),
    .align_fail         (align_fail),
    .lane_counts        (lane_counts),
    .cfg_corr_marginal  (corr_marginal_in),
    .cfg_corr_failing   (corr_failing_in),
    .cfg_uncorr_marginal(uncorr_marginal_in),
    .cfg_uncorr_failing (uncorr_failing_in),
    .lane_grade         (lane_grade),
    .spare_candidate    (spare_candidate)
  );

  module_registers u_module_registers (
    .clk_core             (clk_core),
    .rst_n                (reset_n),
    .bus_valid            (bus_valid_in),
    .bus_addr             (bus_addr_in),
    .bus_epoch            (bus_epoch_in),
    .bus_ready            (bus_ready),
    .bus_rvalid           (bus_rvalid),
    .bus_rdata            (bus_rdata),
    .bus_error            (bus_error),
    .bus_repoch           (bus_repoch),
    .lane_counts          (lane_counts),
    .lane_grade           (lane_grade),
    .window_number        (window_number),
    .codeword_count       (codeword_count),
    .crc_fail_count       (crc_fail_count),
    .spare_candidate      (spare_candidate),
    .log_next_entry       (log_next_entry),
    .log_written          (log_written),
    .log_drops            (log_drops),
    .log_drops_clear      (log_drops_clear),
    .status_state         (module_state),
    .status_align_fail    (align_fail),
    .status_map           (map_in_force),
    .status_pending_map   (pending_map),
    .status_pending       (pending),
    .status_pending_flit  (pending_flit[7:0]),
    .snapshot_read_request(snapshot_read_request),
    .snapshot_read_entry  (snapshot_read_entry),
    .snapshot_read_grant  (snapshot_read_grant),
    .snapshot_read_data   (snapshot_read_data),
    .log_read_request     (log_read_request),
    .log_read_entry       (log_read_entry),
    .log_read_grant       (log_read_grant),
    .log_read_data        (log_read_data)
  );

endmodule
