// PRBS-15 check of the two lanes that the map in force skips, with byte errors per flit.
// The check is self-synchronizing: each received bit is predicted from the bits received 15 and 14
// places before it. A history follows its lane, also when a new map moves that lane to the other skip,
// and starts empty after any beat that was not checked, in which case only bit 15 of the first beat can
// be predicted.

module spare_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [287:0] physical_words,
  input  logic [9:0]   map_in_force,
  input  logic         beat0_read,
  input  logic         beat1_read,
  input  logic         delivering,
  output logic         spare_valid,
  output logic [53:0]  spare_errors
);

  localparam int LANES = 18;
  localparam int SKIPS = 2;

  // skipped lane words of the beat being read
  logic [SKIPS-1:0][15:0] select_word;

  always_comb begin
    for (int skip = 0; skip < SKIPS; skip++) begin
      select_word[skip] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (map_in_force[5*skip +: 5] == 5'(lane)) begin
          select_word[skip] = select_word[skip] | physical_words[16*lane +: 16];
        end
      end
    end
  end

  logic [SKIPS-1:0][15:0] sample_word;
  logic [SKIPS-1:0][4:0]  sample_lane;
  logic                   sample_beat0;
  logic                   sample_beat1;

  always_ff @(posedge clk) begin
    sample_word <= select_word;
    sample_lane <= {map_in_force[9:5], map_in_force[4:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_beat0 <= 1'b0;
      sample_beat1 <= 1'b0;
    end else begin
      sample_beat0 <= beat0_read && delivering;
      sample_beat1 <= beat1_read && delivering;
    end
  end

  // prediction
  logic [SKIPS-1:0][14:0] history;
  logic [SKIPS-1:0][4:0]  history_lane;
  logic [SKIPS-1:0]       history_full;
  logic [SKIPS-1:0][1:0]  beat_errors;

  for (genvar skip = 0; skip < SKIPS; skip++) begin : g_skip
    logic        own;
    logic        other;
    logic [14:0] prior;
    logic [16:0] stream;
    logic [15:0] predicted;
    logic [15:0] mismatch;

    assign own = history_full[skip] && history_lane[skip] == sample_lane[skip];
    assign other = history_full[1-skip] && history_lane[1-skip] == sample_lane[skip];
    assign prior = own ? history[skip] : history[1-skip];
    assign stream = {sample_word[skip][1:0], prior};

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      assign predicted[bit_index] = stream[bit_index] ^ stream[bit_index+1];
    end

    // with no history, only bit 15 has 15 bits before it
    assign mismatch = (sample_word[skip] ^ predicted) & ((own || other) ? 16'hFFFF : 16'h8000);
    // PRBS-15 never holds 15 zeros, so an all-zero beat is two errors whatever the prediction
    assign beat_errors[skip] = ((own || other) && sample_word[skip] == 16'd0)
                               ? 2'd2 : {1'b0, |mismatch[7:0]} + {1'b0, |mismatch[15:8]};

    always_ff @(posedge clk) begin
      history[skip] <= sample_word[skip][15:1];
      history_lane[skip] <= sample_lane[skip];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_full[skip] <= 1'b0;
      end else begin
        history_full[skip] <= sample_beat0 || sample_beat1;
      end
    end
  end

  // errors of the flit
  logic [SKIPS-1:0][1:0] beat0_errors;
  logic [SKIPS-1:0][2:0] flit_errors;
  logic [53:0]           lane_errors;

  always_ff @(posedge clk) begin
    if (sample_beat0) begin
      beat0_errors <= beat_errors;
    end
  end

  always_comb begin
    for (int skip = 0; skip < SKIPS; skip++) begin
      flit_errors[skip] = {1'b0, beat0_errors[skip]} + {1'b0, beat_errors[skip]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_errors[3*lane +: 3] = '0;
      for (int skip = 0; skip < SKIPS; skip++) begin
        if (sample_lane[skip] == 5'(lane)) begin
          lane_errors[3*lane +: 3] = lane_errors[3*lane +: 3] | flit_errors[skip];
        end
      end
    end
  end

  logic errors_clk;

  clock_gate errors_gate (
    .clk        (clk),
    .enable     (sample_beat1),
    .test_enable(scan_en),
    .gated_clk  (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    spare_errors <= lane_errors;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= sample_beat1;
    end
  end

endmodule
