// Port-wide flit phase and 32-bit flit number, the link-up measurement, and align_point for the partitions.
// At link-up the first marker opens an observation of one marker period plus the deskew window, in which
// each lane counts with its first marker, and which ends early once all 72 lanes have arrived. The span of DESKEW_DEPTH cycles that holds the most lanes gives
// the latest arrival, and lanes 0 and 1 of every module in that span vote on the flit number. The counter
// is then loaded so that a later marker reaches the partition pins together with its flit_sync. A module
// that aligns alone gets align_point with the second flit number after its request that is a multiple of 16.
module flit_counter #(
    parameter int STATION_DELAY = 1,   // registers from our outputs to the partition pins
    parameter int LANE_DELAY = 1,      // registers from the detectors' lane_data to the partition pins
    parameter int DESKEW_DEPTH = d2drx_pkg::DESKEW_DEPTH
) (
    input  logic         clk_core,
    input  logic         rst_n,

    input  logic [71:0]  marker,
    input  logic [127:0] number_words,   // lanes 0 and 1 of each module, lane 0 first

    input  logic         measure,
    input  logic [3:0]   align_request,
    output logic         measured,
    output logic [3:0]   align_issued,
    output logic [15:0]  flit_next,
    output logic [15:0]  flit_next_margin,
    output logic [31:0]  status_flit_number,

    output logic         flit_sync,
    output logic [16:0]  flit_number,
    output logic [3:0]   align_point
);

    // Cycles from the virtual flit_sync of the measured marker's flit to the first cycle after the load,
    // with the latest arrival two cycles before the first decision stage. The measurement adds the age of
    // the latest arrival at that stage. The sum must be at least 2, so SYNC_DELAY + 2 >= LANE_DELAY.
    localparam int SYNC_DELAY = STATION_DELAY + 1;
    localparam int ELAPSED = 4 + SYNC_DELAY - LANE_DELAY;
    localparam int OBSERVE_CYCLES = 32 + DESKEW_DEPTH - 1;
    localparam int MIN_LANES = 16;
    localparam int CANDIDATES = 8;

    // counter
    logic [31:0] number;
    logic        phase;
    logic        sync_now;
    logic        boundary;
    logic        load;

    assign sync_now = !phase;
    assign boundary = sync_now & (number[3:0] == 4'd0);
    assign status_flit_number = number;

    // settling after the training exchanges
    logic [4:0] settle_count;
    logic       settled;

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure) begin
            settle_count <= '0;
            settled <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 5'd1;
            settled <= settle_count == 5'd31;
        end
    end

    // observation: each lane counts once, with its first marker
    logic        observing;
    logic [5:0]  observe_count;
    logic        deciding;
    logic        opening;
    logic        closing;
    logic [71:0] seen;
    logic [71:0] arrivals;
    logic [6:0]  arrival_count;

    // An observation opens only on a marker that follows DESKEW_DEPTH cycles without one, so it starts
    // at the head of a marker train. Opened in the middle of one, the train's late lanes would count
    // there and its early lanes only in the next train, and no span would hold the whole train.
    logic [3:0] quiet_cycles;

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure | (marker != '0)) begin
            quiet_cycles <= '0;
        end else if (quiet_cycles != 4'(DESKEW_DEPTH)) begin
            quiet_cycles <= quiet_cycles + 4'd1;
        end
    end

    assign opening = settled & !observing & !deciding & (marker != '0) & (quiet_cycles == 4'(DESKEW_DEPTH));
    // Once every lane has arrived no span can gain, so the observation ends there.
    assign closing = observing & ((observe_count == 6'(OBSERVE_CYCLES - 1)) | (&(seen | marker)));
    assign arrivals = opening ? marker : (observing ? marker & ~seen : '0);

    always_comb begin
        arrival_count = '0;
        for (int lane = 0; lane < 72; lane++) begin
            arrival_count = arrival_count + 7'(arrivals[lane]);
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure) begin
            observing <= 1'b0;
            observe_count <= '0;
            seen <= '0;
        end else if (opening) begin
            observing <= 1'b1;
            observe_count <= 6'd1;
            seen <= marker;
        end else if (observing) begin
            observing <= !closing;
            observe_count <= observe_count + 6'd1;
            seen <= seen | marker;
        end
    end

    // best span of DESKEW_DEPTH cycles, ties to the earlier one
    // Ages count cycles back from the current cycle and saturate well above any age that is compared.
    // The opening cycle starts from empty history.
    logic [DESKEW_DEPTH-2:0][6:0] recent;
    logic [DESKEW_DEPTH-2:0][6:0] recent_in;
    logic [6:0] tail_sum;
    logic [6:0] span_sum;
    logic [5:0] last_age;
    logic [5:0] latest_now;
    logic [6:0] best_count;
    logic [6:0] best_in;
    logic [5:0] best_latest;
    logic [5:0] best_end;
    logic       better;

    function automatic logic [5:0] older(input logic [5:0] age);
        return (age == 6'h3F) ? age : age + 6'd1;
    endfunction

    assign recent_in = opening ? '0 : recent;
    assign best_in = opening ? '0 : best_count;
    assign span_sum = (opening ? 7'd0 : tail_sum) + arrival_count;
    assign latest_now = (arrival_count != '0) ? 6'd0 : last_age;
    assign better = span_sum > best_in;

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure) begin
            recent <= '0;
            tail_sum <= '0;
            last_age <= 6'h3F;
            best_count <= '0;
            best_latest <= 6'h3F;
            best_end <= 6'h3F;
        end else if (opening | observing) begin
            recent <= {recent_in[DESKEW_DEPTH-3:0], arrival_count};
            tail_sum <= span_sum - recent_in[DESKEW_DEPTH-2];
            last_age <= older(latest_now);
            if (better) begin
                best_count <= span_sum;
                best_latest <= older(latest_now);
                best_end <= 6'd1;
            end else begin
                best_latest <= older(best_latest);
                best_end <= older(best_end);
            end
        end else if (deciding) begin
            best_latest <= older(best_latest);
            best_end <= older(best_end);
        end
    end

    // flit number candidates: beat 1 follows the marker word on lanes 0 and 1 of each module
    logic [CANDIDATES-1:0][15:0] beat1;
    logic [CANDIDATES-1:0][5:0]  candidate_age;

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
        localparam int LANE = 18 * (candidate / 2) + candidate % 2;

        always_ff @(posedge clk_core) begin
            if (!rst_n | !measure | (opening & !arrivals[LANE])) begin
                candidate_age[candidate] <= 6'h3F;
            end else if (arrivals[LANE]) begin
                candidate_age[candidate] <= 6'd1;
                beat1[candidate] <= number_words[16*candidate +: 16];
            end else begin
                candidate_age[candidate] <= older(candidate_age[candidate]);
            end
        end
    end

    // decision: qualify the candidates in the span, count agreements, choose and load
    logic [2:0]                  stage;
    logic [CANDIDATES-1:0]       qualified;
    logic [CANDIDATES-1:0][2:0]  agreements;
    logic                        enough_lanes;
    logic [5:0]                  latest_age;
    logic [15:0]                 chosen_number;
    logic                        chosen_valid;

    assign deciding = stage != 3'd0;

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure) begin
            stage <= '0;
        end else begin
            stage <= {stage[1:0], closing};
        end
    end

    // stage 1: a candidate qualifies when it arrived in the span with a number that is a multiple of 16
    always_ff @(posedge clk_core) begin
        if (stage[0]) begin
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                qualified[candidate] <= (candidate_age[candidate] >= best_end)
                                        & ({1'b0, candidate_age[candidate]} < {1'b0, best_end} + 7'(DESKEW_DEPTH))
                                        & (beat1[candidate][3:0] == 4'd0);
            end
            enough_lanes <= best_count >= 7'(MIN_LANES);
            latest_age <= best_latest;
        end
    end

    // stage 2: agreements of each qualified candidate with the others
    logic [CANDIDATES-1:0][2:0] agreement_count;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            agreement_count[candidate] = '0;
            for (int other = 0; other < CANDIDATES; other++) begin
                if (other != candidate && qualified[other] && beat1[other] == beat1[candidate]) begin
                    agreement_count[candidate] = agreement_count[candidate] + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (stage[1]) begin
            agreements <= agreement_count;
        end
    end

    // stage 3: the number held by the most qualified candidates, the lowest on a tie
    always_comb begin
        logic [2:0] most;
        logic       found;
        logic       single;
        most = '0;
        found = 1'b0;
        chosen_number = beat1[0];
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            if (qualified[candidate] && (!found || agreements[candidate] > most)) begin
                most = agreements[candidate];
                found = 1'b1;
                chosen_number = beat1[candidate];
            end
        end
        single = $countones(qualified) == 1;
        chosen_valid = stage[2] & enough_lanes & found & ((most != '0) | single);
    end

    // latest_age is the latest arrival's age at stage 1, and the load comes two cycles later
    assign load = chosen_valid;

    logic [5:0]  load_cycles;
    logic [6:0]  load_rounded;
    logic [15:0] load_flits;
    logic [15:0] load_next;

    assign load_cycles = 6'(ELAPSED) + latest_age;
    assign load_flits = 16'(load_cycles[5:1]);
    assign load_rounded = {1'b0, load_cycles} + 7'd1;
    assign load_next = 16'(load_rounded[6:1]);

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            number <= '0;
            phase <= 1'b0;
            flit_next <= '0;
            flit_next_margin <= 16'd2;
        end else if (load) begin
            number <= {16'd0, chosen_number + load_flits};
            phase <= load_cycles[0];
            flit_next <= chosen_number + load_next;
            flit_next_margin <= chosen_number + load_next + 16'd2;
        end else begin
            phase <= !phase;
            if (phase) begin
                number <= number + 32'd1;
            end
            flit_next <= number[15:0] + 16'd1;
            flit_next_margin <= number[15:0] + 16'd3;
        end
    end

    // align_point: port modules at the marker after the measured one, a lone module at its second boundary
    logic [3:0] waited;
    logic [3:0] issue;

    assign issue = {4{boundary & !load}} & waited & align_request;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            waited <= '0;
        end else begin
            for (int module_index = 0; module_index < 4; module_index++) begin
                if (!align_request[module_index] | issue[module_index]) begin
                    waited[module_index] <= 1'b0;
                end else if (load) begin
                    waited[module_index] <= 1'b1;
                end else if (boundary & !measure) begin
                    waited[module_index] <= 1'b1;
                end
            end
        end
    end

    // outputs
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            flit_sync <= 1'b0;
            align_point <= '0;
            align_issued <= '0;
            measured <= 1'b0;
        end else begin
            flit_sync <= sync_now;
            align_point <= issue;
            align_issued <= issue;
            measured <= load;
        end
    end

    always_ff @(posedge clk_core) begin
        if (sync_now) begin
            flit_number <= number[16:0];
        end
    end

endmodule
