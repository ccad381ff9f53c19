// Corrected-symbol events through an 8-entry FIFO into the circular event log memory.
// A flit's events are registered once and then enter the FIFO together, in codeword order, after the entry that
// the memory takes in the same cycle has left; events that find no room are dropped and counted. The FIFO writes its
// oldest entry to the log memory in every cycle in which the memory is free, and a register read of the log meets
// that write in turns.
module event_logger (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [16:0] result_flit,
  input  logic [3:0]  result_corrected,
  input  logic [19:0] result_lane,
  input  logic [31:0] result_magnitude,

  input  logic        cfg_log_enable,

  input  logic        log_read_request,
  input  logic [7:0]  log_read_entry,
  output logic        log_read_grant,
  output logic [31:0] log_read_data,

  input  logic        drops_clear,
  output logic [7:0]  next_entry,
  output logic [15:0] written,
  output logic [15:0] drops
);

  localparam int CODEWORDS = 4;
  localparam int DEPTH = 8;

  // events of one flit
  logic [CODEWORDS-1:0] event_valid;
  logic [19:0]          event_lane;
  logic [31:0]          event_magnitude;
  logic [16:0]          event_flit;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= (result_valid && cfg_log_enable) ? result_corrected : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (result_valid) begin
      event_lane <= result_lane;
      event_magnitude <= result_magnitude;
      event_flit <= result_flit;
    end
  end

  logic [CODEWORDS-1:0][31:0] entry;
  logic [CODEWORDS-1:0][1:0]  rank;

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_entry
    assign entry[codeword] = {event_lane[5*codeword +: 5], event_magnitude[8*codeword +: 8], 2'(codeword), event_flit};
  end

  // place of each event among this flit's events
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(event_valid[0]);
  assign rank[2] = 2'(event_valid[0]) + 2'(event_valid[1]);
  assign rank[3] = 2'(event_valid[0]) + 2'(event_valid[1]) + 2'(event_valid[2]);

  // FIFO state
  logic [DEPTH-1:0][31:0] fifo;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill;
  logic                   drain;

  // memory port: write and register read take turns when they meet
  logic pending;
  logic read_lost_last;
  logic read_first;

  assign pending = fill != 4'd0;
  assign read_first = log_read_request & (~pending | read_lost_last);
  assign drain = pending & ~read_first;
  assign log_read_grant = read_first;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_lost_last <= 1'b0;
    end else if (pending && log_read_request) begin
      read_lost_last <= ~read_lost_last;
    end
  end

  // Room is worked out for both outcomes of the arbitration, which arrives late, and chosen by the drain.
  logic [3:0]           room_kept;
  logic [3:0]           room_drained;
  logic [2:0]           arrived;
  logic [2:0]           accepted_kept;
  logic [2:0]           accepted_drained;
  logic [2:0]           accepted;
  logic [CODEWORDS-1:0] fits_kept;
  logic [CODEWORDS-1:0] fits_drained;
  logic [CODEWORDS-1:0] accept;

  assign room_kept = 4'd8 - fill;
  assign room_drained = 4'd9 - fill;
  assign arrived = 3'(event_valid[0]) + 3'(event_valid[1]) + 3'(event_valid[2]) + 3'(event_valid[3]);
  assign accepted_kept = (4'(arrived) < room_kept) ? arrived : 3'(room_kept);
  assign accepted_drained = (4'(arrived) < room_drained) ? arrived : 3'(room_drained);
  assign accepted = drain ? accepted_drained : accepted_kept;

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_room
    assign fits_kept[codeword] = event_valid[codeword] & (4'(rank[codeword]) < room_kept);
    assign fits_drained[codeword] = event_valid[codeword] & (4'(rank[codeword]) < room_drained);
  end

  assign accept = drain ? fits_drained : fits_kept;

  // FIFO entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
    logic        load;
    logic [31:0] value;

    always_comb begin
      load = 1'b0;
      value = '0;
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        if (write_pointer + 3'(rank[codeword]) == 3'(slot)) begin
          load = load | accept[codeword];
          value = value | ({32{event_valid[codeword]}} & entry[codeword]);
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (load) begin
        fifo[slot] <= value;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + accepted;
      read_pointer <= read_pointer + 3'(drain);
      fill <= drain ? fill + 4'(accepted_drained) - 4'd1 : fill + 4'(accepted_kept);
    end
  end

  // log position and written count
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_entry <= '0;
      written <= '0;
    end else if (drain) begin
      next_entry <= next_entry + 8'd1;
      if (written != 16'hFFFF) begin
        written <= written + 16'd1;
      end
    end
  end

  // drops, counted one cycle later; a read that clears meets them there
  logic [2:0]  dropped;
  logic [16:0] drops_sum;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= arrived - accepted;
    end
  end

  assign drops_sum = 17'(drops_clear ? 16'd0 : drops) + 17'(dropped);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

  event_log_ram u_event_log_ram (
    .clk        (clk_core),
    .enable     (drain | read_first),
    .write      (drain),
    .address    (drain ? next_entry : log_read_entry),
    .write_data (fifo[read_pointer]),
    .read_data  (log_read_data)
  );

endmodule
