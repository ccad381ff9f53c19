// Per-lane and module error counts over windows of running flits, with the window snapshot memory.
// We count each flit's corrected symbols against the physical lane that carried them, and the spare monitor's byte
// errors against skipped lanes. Increments pass two pipeline stages before they reach the saturating counters. On
// the last flit of a window the counters go to the snapshot memory in the same cycle in which they restart from
// that flit's own increments, so no error is lost.
module error_counters (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         result_valid,
  input  logic [9:0]   result_map,
  input  logic [3:0]   result_corrected,
  input  logic [3:0]   result_uncorrectable,
  input  logic [19:0]  result_lane,
  input  logic         result_crc_fail,

  input  logic         spare_valid,
  input  logic [53:0]  spare_errors,

  input  logic [3:0]   cfg_window_exp,

  input  logic         snapshot_read_request,
  input  logic [5:0]   snapshot_read_entry,
  output logic         snapshot_read_grant,
  output logic [255:0] snapshot_read_data,

  output logic         window_end,
  output logic [9:0]   window_map,
  output logic [215:0] lane_counts,
  output logic [11:0]  window_number,
  output logic [13:0]  codeword_count,
  output logic [13:0]  crc_fail_count
);

  localparam int LANES = 18;
  localparam int CODEWORDS = 4;

  // window length
  logic [18:0] window_mask;
  logic [18:0] window_flits;
  logic        last_flit;

  always_ff @(posedge clk_core) begin
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      window_mask[bit_index] <= bit_index < 4 || 4'(bit_index - 4) < cfg_window_exp;
    end
  end

  // A lowered length also ends the window, on the next flit.
  assign last_flit = (|(window_flits & ~window_mask)) | (&(window_flits | ~window_mask));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_flits <= '0;
    end else if (result_valid) begin
      if (last_flit) begin
        window_flits <= '0;
      end else begin
        window_flits <= window_flits + 19'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_map <= 10'b10001_10000;
    end else if (result_valid && last_flit) begin
      window_map <= result_map;
    end
  end

  // stage 1: symbols per lane
  logic                       end_1;
  logic                       crc_fail_1;
  logic [CODEWORDS-1:0]       uncorrectable_1;
  logic [LANES-1:0][2:0]      symbols_1;
  logic [LANES-1:0][2:0]      spare_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_symbols
    logic [CODEWORDS-1:0] hit;

    for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_codeword
      assign hit[codeword] = result_valid & result_corrected[codeword] & (result_lane[5*codeword +: 5] == 5'(lane));
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        symbols_1[lane] <= '0;
        spare_1[lane] <= '0;
      end else begin
        symbols_1[lane] <= 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);
        spare_1[lane] <= spare_valid ? spare_errors[3*lane +: 3] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      end_1 <= 1'b0;
      crc_fail_1 <= 1'b0;
      uncorrectable_1 <= '0;
    end else begin
      end_1 <= result_valid & last_flit;
      crc_fail_1 <= result_valid & result_crc_fail;
      uncorrectable_1 <= result_valid ? result_uncorrectable : '0;
    end
  end

  // stage 2: increments per lane
  logic                  end_2;
  logic                  crc_fail_2;
  logic [2:0]            codewords_2;
  logic [LANES-1:0][3:0] corrected_2;
  logic [LANES-1:0][2:0] uncorrectable_2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_increments
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        corrected_2[lane] <= '0;
        uncorrectable_2[lane] <= '0;
      end else begin
        corrected_2[lane] <= 4'(crc_fail_1 ? 3'd0 : symbols_1[lane]) + 4'(spare_1[lane]);
        uncorrectable_2[lane] <= crc_fail_1 ? symbols_1[lane] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      end_2 <= 1'b0;
      crc_fail_2 <= 1'b0;
      codewords_2 <= '0;
    end else begin
      end_2 <= end_1;
      crc_fail_2 <= crc_fail_1;
      codewords_2 <= 3'(uncorrectable_1[0]) + 3'(uncorrectable_1[1]) + 3'(uncorrectable_1[2]) + 3'(uncorrectable_1[3]);
    end
  end

  assign window_end = end_2;

  // stage 3: saturating counters, restarted at a window end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_counters
    logic [7:0] corrected;
    logic [3:0] uncorrectable;
    logic [8:0] corrected_sum;
    logic [4:0] uncorrectable_sum;

    assign corrected_sum = 9'(corrected) + 9'(corrected_2[lane]);
    assign uncorrectable_sum = 5'(uncorrectable) + 5'(uncorrectable_2[lane]);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        corrected <= '0;
        uncorrectable <= '0;
      end else if (end_2) begin
        corrected <= 8'(corrected_2[lane]);
        uncorrectable <= 4'(uncorrectable_2[lane]);
      end else begin
        corrected <= corrected_sum[8] ? 8'hFF : corrected_sum[7:0];
        uncorrectable <= uncorrectable_sum[4] ? 4'hF : uncorrectable_sum[3:0];
      end
    end

    assign lane_counts[12*lane +: 12] = {uncorrectable, corrected};
  end

  logic [14:0] codeword_sum;
  logic [14:0] crc_fail_sum;

  assign codeword_sum = 15'(codeword_count) + 15'(codewords_2);
  assign crc_fail_sum = 15'(crc_fail_count) + 15'(crc_fail_2);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      codeword_count <= '0;
      crc_fail_count <= '0;
      window_number <= '0;
    end else if (end_2) begin
      codeword_count <= 14'(codewords_2);
      crc_fail_count <= 14'(crc_fail_2);
      window_number <= window_number + 12'd1;
    end else begin
      codeword_count <= codeword_sum[14] ? 14'h3FFF : codeword_sum[13:0];
      crc_fail_count <= crc_fail_sum[14] ? 14'h3FFF : crc_fail_sum[13:0];
    end
  end

  // snapshot memory: the window-end write goes first, a read waits
  assign snapshot_read_grant = snapshot_read_request & ~end_2;

  snapshot_ram u_snapshot_ram (
    .clk        (clk_core),
    .enable     (end_2 | snapshot_read_request),
    .write      (end_2),
    .address    (end_2 ? window_number[5:0] : snapshot_read_entry),
    .write_data ({crc_fail_count, codeword_count, window_number, lane_counts}),
    .read_data  (snapshot_read_data)
  );

endmodule
