// Lane grades at each window end and the spare candidate that ranks failing lanes against the skipped lanes.
// Grades come straight from the counters in the window-end cycle, when they still hold the window's counts, and
// the counts are kept for a scan that visits one lane a cycle. The scan keeps the two worst failing lanes in service
// and the counts of the two skipped lanes, and the last two steps place the failing lanes and sort the result.
module lane_classifier (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         window_end,
  input  logic [9:0]   window_map,
  input  logic [1:0]   module_state,
  input  logic [17:0]  align_fail,
  input  logic [215:0] lane_counts,

  input  logic [7:0]   cfg_corr_marginal,
  input  logic [7:0]   cfg_corr_failing,
  input  logic [3:0]   cfg_uncorr_marginal,
  input  logic [3:0]   cfg_uncorr_failing,

  output logic [35:0]  lane_grade,
  output logic [10:0]  spare_candidate
);

  localparam int LANES = 18;
  localparam logic [1:0] GOOD = 2'd0;
  localparam logic [1:0] MARGINAL = 2'd1;
  localparam logic [1:0] FAILING = 2'd2;

  // A start that spares lanes grades them failing, so the ranking never returns them to service.
  logic [1:0] state_before;
  logic       start_applied;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state_before <= '0;
    end else begin
      state_before <= module_state;
    end
  end

  assign start_applied = module_state == 2'd2 && state_before == 2'd1;

  // grades at the window end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grade
    logic [7:0] corrected;
    logic [3:0] uncorrectable;
    logic       failing;
    logic       marginal;
    logic       skipped;

    assign corrected = lane_counts[12*lane +: 8];
    assign uncorrectable = lane_counts[12*lane+8 +: 4];
    assign failing = (cfg_corr_failing != 8'd0 && corrected >= cfg_corr_failing)
                   || (cfg_uncorr_failing != 4'd0 && uncorrectable >= cfg_uncorr_failing);
    assign marginal = (cfg_corr_marginal != 8'd0 && corrected >= cfg_corr_marginal)
                    || (cfg_uncorr_marginal != 4'd0 && uncorrectable >= cfg_uncorr_marginal);
    assign skipped = window_map[4:0] == 5'(lane) || window_map[9:5] == 5'(lane);

    // A skipped data lane keeps its grade, a spare is graded from its monitor counts. A lane that failed
    // the last alignment keeps the failing grade of its start, because its counts cannot show that it is
    // read from the wrong entry.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        lane_grade[2*lane +: 2] <= GOOD;
      end else if (start_applied && align_fail[lane]) begin
        lane_grade[2*lane +: 2] <= FAILING;
      end else if (window_end && !align_fail[lane] && (lane >= 16 || !skipped)) begin
        lane_grade[2*lane +: 2] <= failing ? FAILING : (marginal ? MARGINAL : GOOD);
      end
    end
  end

  // counts and map kept for the scan
  logic [LANES-1:0][11:0] counts;
  logic [4:0]             skip0;
  logic [4:0]             skip1;

  always_ff @(posedge clk_core) begin
    if (window_end) begin
      counts <= lane_counts;
      skip0 <= window_map[4:0];
      skip1 <= window_map[9:5];
    end
  end

  // scan, fetch step
  logic       scanning;
  logic [4:0] scan_lane;
  logic       fetch_valid;
  logic       fetch_last;
  logic [4:0] fetch_lane;
  logic [11:0] fetch_count;
  logic       fetch_failing;
  logic       fetch_good;
  logic       fetch_skip0;
  logic       fetch_skip1;
  logic [11:0] scan_count;
  logic [1:0]  scan_grade;

  always_comb begin
    scan_count = '0;
    scan_grade = GOOD;
    for (int lane = 0; lane < LANES; lane++) begin
      scan_count = scan_count | ({12{scan_lane == 5'(lane)}} & counts[lane]);
      scan_grade = scan_grade | ({2{scan_lane == 5'(lane)}} & lane_grade[2*lane +: 2]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_lane <= '0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else if (window_end) begin
      scanning <= 1'b1;
      scan_lane <= '0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= scanning;
      fetch_last <= scanning && scan_lane == 5'd17;
      if (scanning) begin
        scan_lane <= scan_lane + 5'd1;
      end
      if (scan_lane == 5'd17) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (scanning) begin
      fetch_lane <= scan_lane;
      fetch_count <= scan_count;
      fetch_good <= scan_grade == GOOD;
      fetch_skip0 <= scan_lane == skip0;
      fetch_skip1 <= scan_lane == skip1;
      fetch_failing <= scan_grade == FAILING && scan_lane != skip0 && scan_lane != skip1;
    end
  end

  // scan, ranking step: lanes come in rising order, so a tie keeps the lower lane ahead
  logic        worst_valid;
  logic [4:0]  worst_lane;
  logic [11:0] worst_count;
  logic        second_valid;
  logic [4:0]  second_lane;
  logic [11:0] second_count;
  logic        spare0_good;
  logic [11:0] spare0_count;
  logic        spare1_good;
  logic [11:0] spare1_count;
  logic        above_worst;
  logic        above_second;

  assign above_worst = !worst_valid || fetch_count > worst_count;
  assign above_second = !second_valid || fetch_count > second_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n || window_end) begin
      worst_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (fetch_valid && fetch_failing) begin
      if (above_worst) begin
        worst_valid <= 1'b1;
        second_valid <= worst_valid;
      end else if (above_second) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_valid && fetch_failing) begin
      if (above_worst) begin
        worst_lane <= fetch_lane;
        worst_count <= fetch_count;
        second_lane <= worst_lane;
        second_count <= worst_count;
      end else if (above_second) begin
        second_lane <= fetch_lane;
        second_count <= fetch_count;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_valid && fetch_skip0) begin
      spare0_good <= fetch_good;
      spare0_count <= fetch_count;
    end
    if (fetch_valid && fetch_skip1) begin
      spare1_good <= fetch_good;
      spare1_count <= fetch_count;
    end
  end

  // placing step: the worst failing lane replaces the good skipped lane with the lower counts, ties to skip1
  logic       place;
  logic       first_is_skip0;
  logic       replace_first;
  logic       replace_second;
  logic       sort;
  logic       changed;
  logic [4:0] slot0;
  logic [4:0] slot1;

  assign first_is_skip0 = spare0_good && (!spare1_good || spare0_count < spare1_count);
  assign replace_first = (spare0_good || spare1_good) && worst_valid;
  assign replace_second = spare0_good && spare1_good && second_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n || window_end) begin
      place <= 1'b0;
      sort <= 1'b0;
    end else begin
      place <= fetch_last;
      sort <= place;
    end
  end

  always_ff @(posedge clk_core) begin
    if (place) begin
      changed <= replace_first;
      if (first_is_skip0) begin
        slot0 <= replace_first ? worst_lane : skip0;
        slot1 <= replace_second ? second_lane : skip1;
      end else begin
        slot0 <= replace_second ? second_lane : skip0;
        slot1 <= replace_first ? worst_lane : skip1;
      end
    end
  end

  // sorting step, {valid, skip1, skip0}
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spare_candidate <= {1'b0, 5'd17, 5'd16};
    end else if (sort) begin
      if (slot0 < slot1) begin
        spare_candidate <= {changed, slot1, slot0};
      end else begin
        spare_candidate <= {changed, slot0, slot1};
      end
    end
  end

endmodule
