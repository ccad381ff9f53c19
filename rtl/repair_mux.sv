// Repair multiplexer: 18 physical lanes to 16 logical lanes, skipping two lanes of the map in force.
// Logical lane i takes physical lane i, i+1 or i+2, by one-hot selects held in registers. A loaded map
// waits as pending until the flit number named with it is announced, one cycle before that flit's beat
// 0 is read out, and the selects change on that edge.

module repair_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] physical_words,
  input  logic         flit_sync,
  input  logic [15:0]  flit_number,
  input  logic         repair_load,
  input  logic [9:0]   repair_map,
  input  logic [15:0]  repair_flit,
  output logic [255:0] logical_words,
  output logic         map_apply,
  output logic         repair_applied,
  output logic [9:0]   map_in_force,
  output logic [9:0]   pending_map,
  output logic         pending,
  output logic [15:0]  pending_flit
);

  localparam int LANES = 16;
  localparam logic [9:0] DEFAULT_MAP = {5'd17, 5'd16};

  // pending map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_map <= DEFAULT_MAP;
      pending_flit <= '0;
    end else if (repair_load) begin
      pending <= 1'b1;
      pending_map <= repair_map;
      pending_flit <= repair_flit;
    end else if (map_apply) begin
      pending <= 1'b0;
    end
  end

  assign map_apply = flit_sync && pending && flit_number == pending_flit;

  // selects of the pending map
  logic [4:0]       pending_skip0;
  logic [4:0]       pending_skip1;
  logic [LANES-1:0] next_shift0;
  logic [LANES-1:0] next_shift1;
  logic [LANES-1:0] next_shift2;

  assign pending_skip0 = pending_map[4:0];
  assign pending_skip1 = pending_map[9:5];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_shift0[lane] = 5'(lane) < pending_skip0;
      next_shift2[lane] = 5'(lane) >= pending_skip0 && 5'(lane + 1) >= pending_skip1;
      next_shift1[lane] = !next_shift0[lane] && !next_shift2[lane];
    end
  end

  // selects and map in force
  logic [LANES-1:0] shift0;
  logic [LANES-1:0] shift1;
  logic [LANES-1:0] shift2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift0 <= '1;
      shift1 <= '0;
      shift2 <= '0;
      map_in_force <= DEFAULT_MAP;
    end else if (map_apply) begin
      shift0 <= next_shift0;
      shift1 <= next_shift1;
      shift2 <= next_shift2;
      map_in_force <= pending_map;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_applied <= 1'b0;
    end else begin
      repair_applied <= map_apply;
    end
  end

  // steering
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logical_words[16*lane +: 16] = ({16{shift0[lane]}} & physical_words[16*lane +: 16])
                                   | ({16{shift1[lane]}} & physical_words[16*(lane+1) +: 16])
                                   | ({16{shift2[lane]}} & physical_words[16*(lane+2) +: 16]);
    end
  end

endmodule
