// Flit CRC check over the corrected payload, the payload output register and the decode result.
// The first stage forms the CRC state after payload bytes 0 to 26 and the CRC of bytes 27 to 53 from
// a zero state, as two independent XOR trees. The second stage moves the first state across 27 bytes
// and adds the second, which gives the CRC of the whole payload because the CRC is linear.

module flit_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         valid,
  input  logic [447:0] data,
  input  logic [3:0]   corrected,
  input  logic [3:0]   uncorrectable,
  input  logic [15:0]  position,
  input  logic [31:0]  magnitude,
  input  logic [16:0]  flit_number,
  input  logic [9:0]   flit_map,
  output logic [431:0] payload_data,
  output logic         payload_valid,
  output logic         payload_error,
  output logic [16:0]  result_flit,
  output logic [9:0]   result_map,
  output logic [3:0]   result_corrected,
  output logic [3:0]   result_uncorrectable,
  output logic [19:0]  result_lane,
  output logic [31:0]  result_magnitude,
  output logic         result_crc_fail
);

  localparam int HALF_BYTES = 27;
  localparam int HALF_BITS = 8 * HALF_BYTES;
  localparam int ROW_BITS = 16 + HALF_BITS;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] INITIAL = 16'hFFFF;

  // Row b selects the state bits [15:0] and data bits [16 +: 216] whose parity
  // is bit b of the state after 27 bytes, most significant bit of each byte first.
  function automatic logic [15:0][ROW_BITS-1:0] half_rows();
    logic [15:0][ROW_BITS-1:0] state;
    logic [ROW_BITS-1:0]       feedback;
    for (int row = 0; row < 16; row++) begin
      state[row] = '0;
      state[row][row] = 1'b1;
    end
    for (int byte_index = 0; byte_index < HALF_BYTES; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[15];
        feedback[16+8*byte_index+bit_index] = ~feedback[16+8*byte_index+bit_index];
        for (int row = 15; row > 0; row--) begin
          state[row] = state[row-1] ^ (POLYNOMIAL[row] ? feedback : '0);
        end
        state[0] = POLYNOMIAL[0] ? feedback : '0;
      end
    end
    half_rows = state;
  endfunction

  localparam logic [15:0][ROW_BITS-1:0] HALF_ROWS = half_rows();

  // bank clocks
  logic check_valid;
  logic check_clk;
  logic result_clk;

  clock_gate check_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  clock_gate result_gate (
    .clk        (clk),
    .enable     (check_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // stage 1: partial CRCs
  logic [HALF_BITS-1:0] first_half;
  logic [HALF_BITS-1:0] second_half;
  logic [15:0]          received_crc;
  logic [15:0]          first_state_next;
  logic [15:0]          second_partial_next;

  assign first_half = data[HALF_BITS-1:0];
  assign second_half = data[2*HALF_BITS-1:HALF_BITS];
  assign received_crc = {data[439:432], data[447:440]};

  // The received CRC is added here already, so the second stage compares with zero.
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      first_state_next[row] = ^({first_half, INITIAL} & HALF_ROWS[row]);
      second_partial_next[row] = ^(second_half & HALF_ROWS[row][ROW_BITS-1:16]) ^ received_crc[row];
    end
  end

  logic [15:0] first_state;
  logic [15:0] second_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= valid && !flush;
    end
  end

  always_ff @(posedge check_clk) begin
    first_state <= first_state_next;
    second_partial <= second_partial_next;
  end

  // stage 2: CRC compare
  logic [15:0] remainder;
  logic        crc_fail;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      remainder[row] = ^(first_state & HALF_ROWS[row][15:0]) ^ second_partial[row];
    end
  end

  assign crc_fail = |remainder;

  // logical position to physical lane through the map of the flit
  function automatic logic [4:0] physical_lane(input logic [3:0] position_value, input logic [9:0] map);
    logic [4:0] lane;
    lane = {1'b0, position_value};
    if (lane >= map[4:0]) begin
      lane = lane + 5'd1;
    end
    if (lane >= map[9:5]) begin
      lane = lane + 5'd1;
    end
    physical_lane = lane;
  endfunction

  logic [19:0] physical_lanes;

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_lane
    assign physical_lanes[5*codeword +: 5] = physical_lane(position[4*codeword +: 4], flit_map);
  end

  // payload output register and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= check_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_error <= 1'b0;
    end else if (check_valid) begin
      payload_error <= crc_fail || (|uncorrectable);
    end
  end

  // The correction banks and the tags hold a flit for two cycles, so payload,
  // status and tag are taken from them in the cycle of the CRC compare.
  always_ff @(posedge result_clk) begin
    payload_data <= data[431:0];
    result_flit <= flit_number;
    result_map <= flit_map;
    result_corrected <= corrected;
    result_uncorrectable <= uncorrectable;
    result_lane <= physical_lanes;
    result_magnitude <= magnitude;
    result_crc_fail <= crc_fail;
  end

endmodule
