// Flit register and module state.
// Beat 0 of a flit loads the lower half of the flit register and beat 1 the upper half, each on its
// own clock gate, so the whole flit is present for one cycle, in which it enters the decoders. The
// halves take the repair multiplexer's output directly and are its output register. The module state
// decides which flits are delivered: a flit goes on only if the module runs while both its beats are
// read out.

module flit_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] logical_words,
  input  logic         flit_sync,
  input  logic [16:0]  flit_number,
  input  logic [9:0]   map_in_force,
  input  logic         map_apply,
  input  logic         lane_ready,
  input  logic         align_start,
  input  logic         align_done,
  input  logic [17:0]  align_fail,
  output logic [511:0] codewords,
  output logic         flit_valid,
  output logic [16:0]  flit_tag_number,
  output logic [9:0]   flit_tag_map,
  output logic [15:0]  read_number,
  output logic         beat0_read,
  output logic         beat1_read,
  output logic         delivering,
  output logic         flush,
  output logic [1:0]   state
);

  localparam int LANES = 16;
  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] ALIGNED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  // module state
  // An alignment with up to two failed lanes is kept, since the start map can skip them.
  logic [17:0] fail_rest;
  logic        fail_spareable;

  assign fail_rest = align_fail & (align_fail - 18'd1);
  assign fail_spareable = (fail_rest & (fail_rest - 18'd1)) == 18'd0;
  assign flush = align_start || !lane_ready;
  assign delivering = state == RUNNING && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
    end else if (flush) begin
      state <= DOWN;
    end else if (align_done) begin
      state <= fail_spareable ? ALIGNED : DOWN;
    end else if (map_apply && state == ALIGNED) begin
      state <= RUNNING;
    end
  end

  // beat phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_read <= 1'b0;
      beat1_read <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      beat0_read <= flit_sync;
      beat1_read <= beat0_read;
      flit_valid <= beat1_read && delivering;
    end
  end

  // bank clocks
  logic number_clk;
  logic beat0_clk;
  logic beat1_clk;

  clock_gate number_gate (
    .clk        (clk),
    .enable     (flit_sync),
    .test_enable(scan_en),
    .gated_clk  (number_clk)
  );

  clock_gate beat0_gate (
    .clk        (clk),
    .enable     (beat0_read),
    .test_enable(scan_en),
    .gated_clk  (beat0_clk)
  );

  clock_gate beat1_gate (
    .clk        (clk),
    .enable     (beat1_read),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  // number of the flit being read out
  logic [16:0] flit_number_read;

  always_ff @(posedge number_clk) begin
    flit_number_read <= flit_number;
  end

  assign read_number = flit_number_read[15:0];

  // Codeword j takes byte j of every lane: bytes 0 and 1 come with beat 0 and
  // bytes 2 and 3 with beat 1, so each half of the register holds two codewords.
  logic [255:0] beat0_codewords;
  logic [255:0] beat1_codewords;

  always_ff @(posedge beat0_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat0_codewords[8*lane +: 8] <= logical_words[16*lane +: 8];
      beat0_codewords[128+8*lane +: 8] <= logical_words[16*lane+8 +: 8];
    end
  end

  always_ff @(posedge beat1_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat1_codewords[8*lane +: 8] <= logical_words[16*lane +: 8];
      beat1_codewords[128+8*lane +: 8] <= logical_words[16*lane+8 +: 8];
    end
    flit_tag_number <= flit_number_read;
    flit_tag_map <= map_in_force;
  end

  assign codewords = {beat1_codewords, beat0_codewords};

endmodule
