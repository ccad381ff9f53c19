// Deskew of the 18 lanes of a module in flop FIFOs of DEPTH entries, with the alignment check.
// Every lane writes one word per cycle at a shared write pointer and reads at its own one-hot read
// pointer. Each entry keeps a tag that marks a marker word. On an alignment point, each lane points its
// read pointer at the entry that holds the marker, or at the word being written if the marker is the
// latest, and two cycles later we check that beat 1 of that flit carries the named flit number.

module lane_deskew #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [287:0] lane_words,
  input  logic         align_point,
  input  logic [15:0]  check_number,
  output logic [287:0] read_words,
  output logic         align_done,
  output logic [17:0]  align_fail
);

  localparam int LANES = 18;
  localparam logic [15:0] MARKER = 16'hA5C3;

  // write pointer
  logic [DEPTH-1:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
    end else begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // alignment steps: locate, beat 0 read, beat 1 check
  logic align_read;
  logic align_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_read <= 1'b0;
      align_check <= 1'b0;
    end else begin
      align_read <= align_point;
      align_check <= align_read;
    end
  end

  logic [LANES-1:0] marker_missing;
  logic [LANES-1:0] check_fail;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]            word;
    logic                   marker;
    logic [DEPTH-1:0]       entry_clk;
    logic [DEPTH-1:0][15:0] entry_read;
    logic [DEPTH-1:0]       entry_marker;
    logic [DEPTH-1:0]       read_select;
    logic [DEPTH-1:0]       marker_entries;
    logic [DEPTH-1:0]       first_marker;
    logic [15:0]            read_word;

    assign word = lane_words[16*lane +: 16];
    assign marker = word == MARKER;

    // entries
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      clock_gate entry_gate (
        .clk        (clk),
        .enable     (write_select[entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[entry])
      );

      logic [15:0] stored_word;
      logic        stored_marker;

      always_ff @(posedge entry_clk[entry]) begin
        stored_word <= word;
        stored_marker <= marker;
      end

      assign entry_marker[entry] = stored_marker;
      assign entry_read[entry] = {16{read_select[entry]}} & stored_word;
    end

    // The entry under the write pointer still holds a word DEPTH cycles old,
    // which is too early to align to, so the incoming word takes its place.
    // A data word equal to the marker could add a second entry, so we take the
    // lowest to keep the read pointer one-hot.
    assign marker_entries = (entry_marker & ~write_select) | (write_select & {DEPTH{marker}});
    assign first_marker = marker_entries & (~marker_entries + DEPTH'(1));

    // read pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= DEPTH'(1);
      end else if (align_point && marker_entries != '0) begin
        read_select <= first_marker;
      end else if (align_point) begin
        read_select <= write_select;
      end else begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (align_point) begin
        marker_missing[lane] <= marker_entries == '0;
      end
    end

    always_comb begin
      read_word = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        read_word = read_word | entry_read[entry];
      end
    end

    assign read_words[16*lane +: 16] = read_word;
    assign check_fail[lane] = marker_missing[lane] || read_word != check_number;
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_done <= 1'b0;
      align_fail <= '0;
    end else begin
      align_done <= align_check;
      if (align_check) begin
        align_fail <= check_fail;
      end
    end
  end

endmodule
