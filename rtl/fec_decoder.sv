// Single-symbol decoder of one RS(16,14) codeword over GF(2^8), polynomial 0x11D.
// We form both syndromes, look up their logs, take the error position as the log difference modulo
// 255 and XOR the magnitude S0 into that symbol. Each of the four stages is a bank of its own clock
// gate, loaded on the valid bit of the stage before it, so a flit moves on every cycle although a
// bank holds it for two.

module fec_decoder (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   stage_valid,
  input  logic [127:0] symbols,
  output logic [111:0] data,
  output logic         corrected,
  output logic         uncorrectable,
  output logic [3:0]   position,
  output logic [7:0]   magnitude
);

  localparam int SYMBOLS = 16;
  localparam int DATA_SYMBOLS = 14;

  // GF(2^8) constants
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = times_alpha(value);
    end
    alpha_power = value;
  endfunction

  // Bit b of a syndrome is the parity of the symbol bits that row b selects,
  // so synthesis sees one balanced XOR tree per bit.
  function automatic logic [7:0][127:0] syndrome1_rows();
    logic [7:0] product;
    syndrome1_rows = '0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        product = alpha_power(symbol + bit_index);
        for (int row = 0; row < 8; row++) begin
          syndrome1_rows[row][8*symbol+bit_index] = product[row];
        end
      end
    end
  endfunction

  function automatic logic [7:0][127:0] syndrome0_rows();
    syndrome0_rows = '0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int row = 0; row < 8; row++) begin
        syndrome0_rows[row][8*symbol+row] = 1'b1;
      end
    end
  endfunction

  // The log of zero is coded as 255, which no other value has, so the zero
  // syndrome flags need no flops of their own.
  function automatic logic [255:0][7:0] log_table();
    logic [7:0] value;
    log_table = '0;
    log_table[0] = 8'd255;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      log_table[value] = 8'(exponent);
      value = times_alpha(value);
    end
  endfunction

  localparam logic [7:0][127:0] SYNDROME0_ROWS = syndrome0_rows();
  localparam logic [7:0][127:0] SYNDROME1_ROWS = syndrome1_rows();
  localparam logic [255:0][7:0] LOG_TABLE = log_table();

  // bank clocks
  logic [3:0] bank_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_bank_gate
    clock_gate bank_gate (
      .clk        (clk),
      .enable     (stage_valid[stage]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk[stage])
    );
  end

  // stage 1: syndromes
  logic [7:0]   syndrome0_next;
  logic [7:0]   syndrome1_next;
  logic [111:0] syndrome_data;
  logic [7:0]   syndrome0;
  logic [7:0]   syndrome1;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome0_next[row] = ^(symbols & SYNDROME0_ROWS[row]);
      syndrome1_next[row] = ^(symbols & SYNDROME1_ROWS[row]);
    end
  end

  always_ff @(posedge bank_clk[0]) begin
    syndrome_data <= symbols[8*DATA_SYMBOLS-1:0];
    syndrome0 <= syndrome0_next;
    syndrome1 <= syndrome1_next;
  end

  // stage 2: logs
  logic [7:0] log0;
  logic [7:0] log1;

  always_ff @(posedge bank_clk[1]) begin
    log0 <= LOG_TABLE[syndrome0];
    log1 <= LOG_TABLE[syndrome1];
  end

  // stage 3: position and range check
  logic       zero0;
  logic       zero1;
  logic       wrapped;
  logic [7:0] direct_difference;
  logic [7:0] wrapped_difference;
  logic [7:0] position_mod;
  logic       in_range;
  logic       locate_corrected;
  logic       locate_uncorrectable;

  // Both differences are formed at once and one is chosen by the borrow, so
  // the modulo-255 wrap costs a multiplexer instead of a second adder in series.
  assign zero0 = &log0;
  assign zero1 = &log1;
  assign wrapped = log1 < log0;
  assign direct_difference = log1 - log0;
  assign wrapped_difference = log1 + ~log0;
  assign position_mod = wrapped ? wrapped_difference : direct_difference;
  assign in_range = position_mod[7:4] == 4'd0;
  assign locate_corrected = !zero0 && !zero1 && in_range;
  assign locate_uncorrectable = (zero0 != zero1) || (!zero0 && !zero1 && !in_range);

  logic [111:0] locate_data;
  logic [7:0]   locate_magnitude;
  logic [3:0]   locate_position;
  logic         locate_corrected_q;
  logic         locate_uncorrectable_q;

  // The syndrome bank loads every other cycle at most, so it still holds this
  // flit here and the data symbols and S0 need no copy in the log bank.
  always_ff @(posedge bank_clk[2]) begin
    locate_data <= syndrome_data;
    locate_magnitude <= syndrome0;
    locate_position <= position_mod[3:0];
    locate_corrected_q <= locate_corrected;
    locate_uncorrectable_q <= locate_uncorrectable;
  end

  // stage 4: correction
  logic [111:0] corrected_data;

  always_comb begin
    for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
      if (locate_corrected_q && locate_position == 4'(symbol)) begin
        corrected_data[8*symbol +: 8] = locate_data[8*symbol +: 8] ^ locate_magnitude;
      end else begin
        corrected_data[8*symbol +: 8] = locate_data[8*symbol +: 8];
      end
    end
  end

  always_ff @(posedge bank_clk[3]) begin
    data <= corrected_data;
    magnitude <= locate_magnitude;
    position <= locate_position;
    corrected <= locate_corrected_q;
    uncorrectable <= locate_uncorrectable_q;
  end

endmodule
