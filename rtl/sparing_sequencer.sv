// Sparing and retrain sequencer: trains, starts and repairs the four modules together with the far die.
// A received message passes a decode stage, which checks an answer against its module's outstanding
// request and whether its flit N still leaves time to load the map, and then an action stage, which
// updates the module and writes the partition commands. Each module has one request slot and one
// answer slot, and the transmit arbiter sends answers before requests, lower modules first.
module sparing_sequencer #(
    parameter int STATION_DELAY = 1    // registers from our outputs to the partition pins
) (
    input  logic        clk_core,
    input  logic        rst_n,

    input  logic        ctrl_link_enable,
    input  logic        ctrl_auto_repair,
    input  logic [15:0] ctrl_repair_lead,
    input  logic        repair_command_valid,
    input  logic [1:0]  repair_command_module,
    input  logic [9:0]  repair_command_map,
    output logic        repair_command_taken,
    input  logic [3:0]  retrain_command_valid,
    output logic [3:0]  retrain_command_taken,

    output logic [7:0]  status_module_state,
    output logic        status_port_aligned,
    output logic [3:0]  status_given_up,
    output logic [30:0] status_repair,
    output logic [15:0] status_sideband_errors,
    output logic [3:0]  event_started,
    output logic [3:0]  event_stopped,
    output logic [3:0]  event_repair_applied,
    output logic [3:0]  event_repair_failed,

    input  logic        rx_valid,
    input  logic        rx_active,
    input  logic [31:0] rx_data,
    output logic        tx_valid,
    output logic [31:0] tx_data,
    input  logic        tx_ready,

    input  logic [15:0] flit_next,
    input  logic [15:0] flit_next_margin,
    input  logic        measured,
    input  logic [3:0]  align_issued,
    output logic        measure,
    output logic [3:0]  align_request,

    output logic [3:0]  align_start,
    output logic [39:0] repair_map,
    output logic [63:0] repair_flit,
    output logic [3:0]  repair_load,
    input  logic [3:0]  align_done,
    input  logic [71:0] align_fail,
    input  logic [3:0]  repair_applied,
    input  logic [43:0] spare_candidate,
    input  logic [3:0]  window_end,
    input  logic [3:0]  phy_rx_ready
);

    localparam logic [3:0] OP_TRAIN_REQ = 4'h1;
    localparam logic [3:0] OP_TRAIN_ACK = 4'h2;
    localparam logic [3:0] OP_REPAIR_REQ = 4'h4;
    localparam logic [3:0] OP_START_REQ = 4'h5;
    localparam logic [3:0] OP_ACK = 4'h6;
    localparam logic [3:0] OP_REFUSE = 4'h7;

    localparam logic [9:0] DEFAULT_MAP = {5'd17, 5'd16};

    // A loaded map can take effect until its flit N is SYNC_DELAY + 1 flits behind flit_next.
    localparam logic [15:0] HOLD_FLITS = 16'(STATION_DELAY + 3);

    typedef enum logic [2:0] {
        DOWN     = 3'd0,
        TRAIN    = 3'd1,   // training exchange
        ALIGN    = 3'd2,   // exchange complete, alignment
        START    = 3'd3,   // aligned, start exchange
        STARTING = 3'd4,   // start acknowledged, waiting for flit N
        RUN      = 3'd5
    } state_t;

    typedef enum logic [1:0] {
        IDLE        = 2'd0,
        QUEUED      = 2'd1,
        OUTSTANDING = 2'd2
    } slot_t;

    typedef enum logic [1:0] {
        KIND_TRAIN  = 2'd0,
        KIND_REPAIR = 2'd1,
        KIND_START  = 2'd2
    } kind_t;

    localparam logic [2:0] RESULT_PENDING = 3'd1;
    localparam logic [2:0] RESULT_APPLIED = 3'd2;
    localparam logic [2:0] RESULT_REFUSED = 3'd3;
    localparam logic [2:0] RESULT_DROPPED = 3'd4;
    localparam logic [2:0] RESULT_LATE = 3'd5;
    localparam logic [2:0] RESULT_SPARED = 3'd6;

    // configuration in the core domain
    logic        link_enable;
    logic        auto_repair;
    logic [15:0] lead;
    logic [15:0] proposal;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            link_enable <= 1'b0;
            auto_repair <= 1'b0;
            lead <= 16'd32;
            proposal <= '0;
        end else begin
            link_enable <= ctrl_link_enable;
            auto_repair <= ctrl_auto_repair;
            lead <= ctrl_repair_lead < 16'd32 ? 16'd32 : ctrl_repair_lead;
            proposal <= flit_next + lead;
        end
    end

    // timers: 256-cycle ticks for timeouts and the quiet time, 32-cycle ticks for the candidate
    logic [7:0] prescaler;
    logic       tick;
    logic       short_tick;
    logic       quiet;
    logic [1:0] quiet_count;

    assign tick = prescaler == 8'hFF;
    assign short_tick = prescaler[4:0] == 5'h1F;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            prescaler <= '0;
            quiet <= 1'b1;
            quiet_count <= '0;
        end else begin
            prescaler <= prescaler + 8'd1;
            if (tick) begin
                quiet_count <= quiet_count + 2'd1;
                if (quiet_count == 2'd3) begin
                    quiet <= 1'b0;
                end
            end
        end
    end

    // decode stage
    logic        decode_valid;
    logic [3:0]  decode_opcode;
    logic [1:0]  decode_module;
    logic [25:0] decode_payload;
    logic        decode_match;
    logic        decode_timely;
    logic [15:0] decode_hold;

    logic [25:0] request_payload [4];
    logic [15:0] time_left;

    assign time_left = rx_data[15:0] - flit_next_margin;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= rx_valid & rx_active;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rx_valid) begin
            decode_opcode <= rx_data[31:28];
            decode_module <= rx_data[27:26];
            decode_payload <= rx_data[25:0];
            decode_match <= rx_data[25:0] == request_payload[rx_data[27:26]];
            decode_timely <= time_left < 16'h8000;
            decode_hold <= rx_data[15:0] + HOLD_FLITS;
        end
    end

    // module registers
    state_t      state [4];
    slot_t       request_state [4];
    kind_t       request_kind [4];
    logic [1:0]  request_age [4];
    logic [3:0]  answer_owed;
    logic [9:0]  agreed [4];
    logic [3:0]  busy;
    logic [15:0] busy_until [4];
    logic [1:0]  fail_count [4];
    logic [17:0] fail_mask [4];
    logic [3:0]  align_wait;
    logic [3:0]  stopped_last;
    logic [3:0]  repair_waiting;
    logic [1:0]  candidate_arm [4];
    logic [9:0]  start_map [4];
    logic [3:0]  spared;
    logic [3:0]  given_up;
    logic [4:0]  apply_holdoff [4];

    // next values
    state_t      state_next [4];
    slot_t       request_state_next [4];
    kind_t       request_kind_next [4];
    logic [25:0] request_payload_next [4];
    logic [1:0]  request_age_next [4];
    logic [3:0]  answer_owed_next;
    logic [9:0]  agreed_next [4];
    logic [3:0]  busy_next;
    logic [1:0]  fail_count_next [4];
    logic [17:0] fail_mask_next [4];
    logic [3:0]  align_wait_next;
    logic [3:0]  repair_waiting_next;
    logic [1:0]  candidate_arm_next [4];
    logic [9:0]  start_map_next [4];
    logic [3:0]  spared_next;
    logic [3:0]  given_up_next;

    logic [3:0]  stop;
    logic [3:0]  load;
    logic [3:0]  unexpected;
    logic [3:0]  started;
    logic [3:0]  stopped;
    logic [3:0]  applied;
    logic [3:0]  failed;
    logic [3:0]  fourth_failure;
    logic [3:0]  result_write;
    logic [2:0]  result_value [4];
    logic [3:0]  repair_queued;
    logic [3:0]  spared_load;

    // shared requests into the modules
    logic [3:0]  sent_answer;
    logic [3:0]  sent_request;
    logic [3:0]  retrain_go;
    logic        port_aligned;
    logic        any_active;
    logic [3:0]  repair_ready;
    logic [3:0]  command_queue;
    logic [3:0]  command_drop;
    logic [3:0]  command_refuse;
    logic [3:0]  auto_queue;
    logic [3:0]  active;
    logic [3:0]  candidate_fresh;

    // commands from the register port
    logic [2:0]  command_history;
    logic [2:0]  retrain_history [4];
    logic        command_go;
    logic        command_map_ok;
    logic        command_take;
    logic [3:0]  command_target;

    assign command_go = repair_command_valid & (command_history == 3'd0);
    assign command_map_ok = (repair_command_map[4:0] < repair_command_map[9:5]) & (repair_command_map[9:5] <= 5'd17);
    assign command_target = 4'b0001 << repair_command_module;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            repair_ready[m] = (state[m] == RUN) & (request_state[m] == IDLE) & !busy[m] & !repair_waiting[m]
                              & !(decode_valid & (decode_module == 2'(m)));
            retrain_go[m] = retrain_command_valid[m] & (retrain_history[m] == 3'd0);
            active[m] = (state[m] == START) | (state[m] == STARTING) | (state[m] == RUN);
            candidate_fresh[m] = spare_candidate[11*m + 10] & (spare_candidate[11*m +: 10] != agreed[m]);
        end
    end

    assign any_active = active != 4'd0;

    always_comb begin
        command_queue = '0;
        command_drop = '0;
        command_refuse = '0;
        command_take = 1'b0;
        if (command_go) begin
            if (!command_map_ok) begin
                command_refuse = command_target;
                command_take = 1'b1;
            end else if (state[repair_command_module] != RUN) begin
                command_drop = command_target;
                command_take = 1'b1;
            end else if (repair_ready[repair_command_module]) begin
                command_queue = command_target;
                command_take = 1'b1;
            end
        end
    end

    // automatic repair: the lowest ready module whose candidate is valid and not the agreed map, when no
    // command is queued
    always_comb begin
        auto_queue = '0;
        for (int m = 3; m >= 0; m--) begin
            if ((candidate_arm[m] == 2'd2) & candidate_fresh[m] & repair_ready[m] & (command_queue == 4'd0)) begin
                auto_queue = 4'b0001 << m;
            end
        end
    end

    // transmit arbiter
    logic       transmit_free;
    logic [3:0] queued;

    assign transmit_free = !tx_valid | tx_ready;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            queued[m] = request_state[m] == QUEUED;
        end
        sent_answer = '0;
        sent_request = '0;
        if (transmit_free) begin
            for (int m = 3; m >= 0; m--) begin
                if (answer_owed[m]) begin
                    sent_answer = 4'b0001 << m;
                end
            end
            if (answer_owed == 4'd0) begin
                for (int m = 3; m >= 0; m--) begin
                    if (queued[m]) begin
                        sent_request = 4'b0001 << m;
                    end
                end
            end
        end
    end

    // failed lanes of an alignment, the agreed map's skips, and the start map that spares the failed lanes
    logic [17:0] failed_lanes [4];
    logic [17:0] agreed_skips [4];
    logic [3:0]  two_at_most;
    logic [9:0]  spared_map [4];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic [17:0] rest;
            logic [4:0]  low;
            logic [4:0]  high;

            failed_lanes[m] = align_fail[18*m +: 18];
            agreed_skips[m] = (18'd1 << agreed[m][4:0]) | (18'd1 << agreed[m][9:5]);
            rest = failed_lanes[m] & (failed_lanes[m] - 18'd1);
            two_at_most[m] = (rest & (rest - 18'd1)) == 18'd0;

            low = '0;
            high = '0;
            for (int lane = 17; lane >= 0; lane--) begin
                if (failed_lanes[m][lane]) begin
                    low = 5'(lane);
                end
                if (rest[lane]) begin
                    high = 5'(lane);
                end
            end

            // one failed lane pairs with the agreed map's lower skip
            if (rest != 18'd0) begin
                spared_map[m] = {high, low};
            end else if (low < agreed[m][4:0]) begin
                spared_map[m] = {agreed[m][4:0], low};
            end else begin
                spared_map[m] = {low, agreed[m][4:0]};
            end
        end
    end

    // action stage, one module at a time
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic here;
            logic train_outstanding;
            logic repair_outstanding;

            here = decode_valid & (decode_module == 2'(m));

            state_next[m] = state[m];
            request_state_next[m] = request_state[m];
            request_kind_next[m] = request_kind[m];
            request_payload_next[m] = request_payload[m];
            request_age_next[m] = request_age[m];
            answer_owed_next[m] = answer_owed[m];
            agreed_next[m] = agreed[m];
            busy_next[m] = busy[m];
            fail_count_next[m] = fail_count[m];
            fail_mask_next[m] = fail_mask[m];
            align_wait_next[m] = align_wait[m];
            repair_waiting_next[m] = repair_waiting[m];
            candidate_arm_next[m] = candidate_arm[m];
            start_map_next[m] = start_map[m];
            spared_next[m] = spared[m];
            given_up_next[m] = given_up[m];
            spared_load[m] = 1'b0;
            stop[m] = 1'b0;
            load[m] = 1'b0;
            unexpected[m] = 1'b0;
            started[m] = 1'b0;
            applied[m] = 1'b0;
            failed[m] = 1'b0;
            fourth_failure[m] = 1'b0;
            result_write[m] = 1'b0;
            result_value[m] = RESULT_DROPPED;
            repair_queued[m] = 1'b0;

            // transmit
            if (sent_answer[m]) begin
                answer_owed_next[m] = 1'b0;
            end
            if (sent_request[m]) begin
                request_state_next[m] = OUTSTANDING;
                request_age_next[m] = '0;
            end

            // timeout of an outstanding request
            if ((request_state[m] == OUTSTANDING) & tick) begin
                request_age_next[m] = request_age[m] + 2'd1;
                if (request_age[m] == 2'd3) begin
                    request_state_next[m] = IDLE;
                    if (request_kind[m] != KIND_TRAIN) begin
                        stop[m] = 1'b1;
                        state_next[m] = TRAIN;
                    end
                    if (request_kind[m] == KIND_REPAIR) begin
                        failed[m] = 1'b1;
                        result_write[m] = 1'b1;
                    end
                end
            end

            // loaded map has passed the partition
            if (busy[m] & (flit_next == busy_until[m])) begin
                busy_next[m] = 1'b0;
            end

            // candidate two short ticks after a window end
            if (window_end[m] & auto_repair & (apply_holdoff[m] == 5'd0)) begin
                candidate_arm_next[m] = 2'd1;
            end else if ((candidate_arm[m] == 2'd1) & short_tick) begin
                candidate_arm_next[m] = 2'd2;
            end else if ((candidate_arm[m] == 2'd2) & (!candidate_fresh[m] | auto_queue[m])) begin
                candidate_arm_next[m] = 2'd0;
            end
            if (repair_applied[m]) begin
                candidate_arm_next[m] = 2'd0;
            end

            // partition
            if (align_issued[m] & !stopped_last[m]) begin
                align_wait_next[m] = 1'b1;
            end
            // A failure that the agreed map skips counts as clean, and one that repeats on at most two
            // lanes is spared by the start map. Others are retrained, and the fourth in a row gives up.
            if (align_done[m] & align_wait[m]) begin
                align_wait_next[m] = 1'b0;
                if ((failed_lanes[m] & ~agreed_skips[m]) == 18'd0) begin
                    state_next[m] = START;
                    fail_count_next[m] = '0;
                    start_map_next[m] = agreed[m];
                    spared_next[m] = 1'b0;
                end else if ((fail_count[m] != 2'd0) & ((failed_lanes[m] & ~fail_mask[m]) == 18'd0) & two_at_most[m]) begin
                    state_next[m] = START;
                    fail_count_next[m] = '0;
                    start_map_next[m] = spared_map[m];
                    spared_next[m] = 1'b1;
                end else begin
                    stop[m] = 1'b1;
                    fail_mask_next[m] = failed_lanes[m];
                    fail_count_next[m] = fail_count[m] + 2'd1;
                    fourth_failure[m] = fail_count[m] == 2'd3;
                    if (fourth_failure[m] & ((active & ~(4'b0001 << m)) != 4'd0)) begin
                        state_next[m] = DOWN;
                        given_up_next[m] = 1'b1;
                    end else begin
                        state_next[m] = TRAIN;
                    end
                end
            end
            if (repair_applied[m]) begin
                if (state[m] == STARTING) begin
                    state_next[m] = RUN;
                    started[m] = 1'b1;
                end else if (repair_waiting[m]) begin
                    repair_waiting_next[m] = 1'b0;
                    applied[m] = 1'b1;
                    result_write[m] = 1'b1;
                    result_value[m] = RESULT_APPLIED;
                end
            end

            // local reasons to stop
            if (!phy_rx_ready[m] & (state[m] != DOWN) & (state[m] != TRAIN)) begin
                stop[m] = 1'b1;
                state_next[m] = TRAIN;
            end
            if (retrain_go[m]) begin
                stop[m] = 1'b1;
                state_next[m] = link_enable ? TRAIN : DOWN;
                fail_count_next[m] = '0;
            end
            if ((state[m] == DOWN) & link_enable & !quiet & !retrain_go[m] & !given_up[m]) begin
                stop[m] = 1'b1;
                state_next[m] = TRAIN;
            end

            // received message
            train_outstanding = (request_kind[m] == KIND_TRAIN) & ((request_state[m] == OUTSTANDING) | sent_request[m]);
            repair_outstanding = (request_kind[m] != KIND_TRAIN) & (request_state[m] == OUTSTANDING) & decode_match;
            if (here) begin
                case (decode_opcode)
                    OP_TRAIN_REQ: begin
                        unexpected[m] = answer_owed[m];
                        answer_owed_next[m] = 1'b1;
                        stop[m] = 1'b1;
                        if ((request_state[m] == QUEUED) & !sent_request[m]) begin
                            request_state_next[m] = IDLE;
                            if (request_kind[m] == KIND_REPAIR) begin
                                failed[m] = 1'b1;
                                result_write[m] = 1'b1;
                            end
                        end
                        if (state[m] != DOWN) begin
                            if (!link_enable) begin
                                state_next[m] = DOWN;
                            end else if (train_outstanding) begin
                                state_next[m] = TRAIN;
                            end else begin
                                state_next[m] = ALIGN;
                            end
                        end
                    end
                    OP_TRAIN_ACK: begin
                        if ((request_kind[m] == KIND_TRAIN) & (request_state[m] == OUTSTANDING)) begin
                            request_state_next[m] = IDLE;
                            if (state_next[m] == TRAIN) begin
                                state_next[m] = ALIGN;
                            end
                        end else begin
                            unexpected[m] = 1'b1;
                        end
                    end
                    OP_ACK: begin
                        if (repair_outstanding) begin
                            request_state_next[m] = IDLE;
                            agreed_next[m] = decode_payload[25:16];
                            if (!decode_timely) begin
                                if (state[m] != DOWN) begin
                                    stop[m] = 1'b1;
                                    state_next[m] = link_enable ? TRAIN : DOWN;
                                end
                                if (request_kind[m] == KIND_REPAIR) begin
                                    failed[m] = 1'b1;
                                    result_write[m] = 1'b1;
                                    result_value[m] = RESULT_LATE;
                                end
                            end else if (request_kind[m] == KIND_REPAIR) begin
                                if ((state_next[m] == RUN) & !stop[m]) begin
                                    load[m] = 1'b1;
                                    repair_waiting_next[m] = 1'b1;
                                end else begin
                                    failed[m] = 1'b1;
                                    result_write[m] = 1'b1;
                                end
                            end else if ((state_next[m] == START) & !stop[m]) begin
                                load[m] = 1'b1;
                                state_next[m] = STARTING;
                                spared_load[m] = spared[m];
                            end
                        end else begin
                            unexpected[m] = 1'b1;
                        end
                    end
                    OP_REFUSE: begin
                        if (repair_outstanding) begin
                            request_state_next[m] = IDLE;
                            if (request_kind[m] == KIND_REPAIR) begin
                                failed[m] = 1'b1;
                                result_write[m] = 1'b1;
                                result_value[m] = (state[m] == RUN) ? RESULT_REFUSED : RESULT_DROPPED;
                            end
                        end else begin
                            unexpected[m] = 1'b1;
                        end
                    end
                    default: begin
                        unexpected[m] = 1'b1;
                    end
                endcase
            end

            // stopping cancels an alignment and a repair in progress
            if (stop[m]) begin
                align_wait_next[m] = 1'b0;
                if (repair_waiting[m]) begin
                    repair_waiting_next[m] = 1'b0;
                    failed[m] = 1'b1;
                    result_write[m] = 1'b1;
                    result_value[m] = RESULT_DROPPED;
                end
            end
            if (load[m]) begin
                busy_next[m] = 1'b1;
            end

            // new request into an idle slot
            if ((request_state[m] == IDLE) & !here & !stop[m] & (state_next[m] == state[m])) begin
                if ((state[m] == TRAIN) & phy_rx_ready[m] & !quiet) begin
                    request_state_next[m] = QUEUED;
                    request_kind_next[m] = KIND_TRAIN;
                    request_payload_next[m] = {8'd0, failed_lanes[m]};
                end else if (state[m] == START) begin
                    request_state_next[m] = QUEUED;
                    request_kind_next[m] = KIND_START;
                    request_payload_next[m] = {start_map[m], proposal};
                end else if (command_queue[m]) begin
                    request_state_next[m] = QUEUED;
                    request_kind_next[m] = KIND_REPAIR;
                    request_payload_next[m] = {repair_command_map, proposal};
                    repair_queued[m] = 1'b1;
                end else if (auto_queue[m]) begin
                    request_state_next[m] = QUEUED;
                    request_kind_next[m] = KIND_REPAIR;
                    request_payload_next[m] = {spare_candidate[11*m +: 10], proposal};
                    repair_queued[m] = 1'b1;
                end
            end
            if ((command_queue[m] | auto_queue[m]) & !repair_queued[m]) begin
                failed[m] = 1'b1;
            end

            // a module that gave up returns on a retrain command, with link enable cleared, or once no
            // module is starting or running
            if (retrain_go[m] | !link_enable | !any_active) begin
                given_up_next[m] = 1'b0;
            end

            // A start that applies in the cycle of a stop counts as running, since the partition has
            // already taken the start map.
            stopped[m] = (((state[m] == RUN) | started[m]) & (state_next[m] != RUN)) | fourth_failure[m];
        end
    end

    // A window end that comes within 32 cycles after a map applies may close a window whose last flit
    // was read before the switch, and its candidate would then be graded on the old map.
    always_ff @(posedge clk_core) begin
        for (int m = 0; m < 4; m++) begin
            if (!rst_n) begin
                apply_holdoff[m] <= '0;
            end else if (repair_applied[m]) begin
                apply_holdoff[m] <= 5'd31;
            end else if (apply_holdoff[m] != 5'd0) begin
                apply_holdoff[m] <= apply_holdoff[m] - 5'd1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            for (int m = 0; m < 4; m++) begin
                state[m] <= DOWN;
                request_state[m] <= IDLE;
                request_kind[m] <= KIND_TRAIN;
                request_payload[m] <= '0;
                request_age[m] <= '0;
                agreed[m] <= DEFAULT_MAP;
                busy_until[m] <= '0;
                fail_count[m] <= '0;
                fail_mask[m] <= '0;
                candidate_arm[m] <= '0;
                start_map[m] <= DEFAULT_MAP;
            end
            answer_owed <= '0;
            spared <= '0;
            given_up <= '0;
            busy <= '0;
            align_wait <= '0;
            stopped_last <= '0;
            repair_waiting <= '0;
        end else begin
            for (int m = 0; m < 4; m++) begin
                state[m] <= state_next[m];
                request_state[m] <= request_state_next[m];
                request_kind[m] <= request_kind_next[m];
                request_payload[m] <= request_payload_next[m];
                request_age[m] <= request_age_next[m];
                agreed[m] <= agreed_next[m];
                if (load[m]) begin
                    busy_until[m] <= decode_hold;
                end
                fail_count[m] <= fail_count_next[m];
                fail_mask[m] <= fail_mask_next[m];
                candidate_arm[m] <= candidate_arm_next[m];
                start_map[m] <= start_map_next[m];
            end
            answer_owed <= answer_owed_next;
            spared <= spared_next;
            given_up <= given_up_next;
            busy <= busy_next;
            align_wait <= align_wait_next;
            stopped_last <= stop;
            repair_waiting <= repair_waiting_next;
        end
    end

    // partition commands
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            align_start <= '0;
            repair_load <= '0;
            repair_map <= {4{DEFAULT_MAP}};
            repair_flit <= '0;
        end else begin
            align_start <= stop;
            repair_load <= load;
            for (int m = 0; m < 4; m++) begin
                if (load[m]) begin
                    repair_map[10*m +: 10] <= decode_payload[25:16];
                    repair_flit[16*m +: 16] <= decode_payload[15:0];
                end
            end
        end
    end

    // transmit message register
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_data <= '0;
        end else if (transmit_free) begin
            tx_valid <= (sent_answer != 4'd0) | (sent_request != 4'd0);
            for (int m = 0; m < 4; m++) begin
                if (sent_answer[m]) begin
                    tx_data <= {OP_TRAIN_ACK, 2'(m), 26'd0};
                end
                if (sent_request[m]) begin
                    case (request_kind[m])
                        KIND_REPAIR: tx_data <= {OP_REPAIR_REQ, 2'(m), request_payload[m]};
                        KIND_START: tx_data <= {OP_START_REQ, 2'(m), request_payload[m]};
                        default: tx_data <= {OP_TRAIN_REQ, 2'(m), request_payload[m]};
                    endcase
                end
            end
        end
    end

    // port alignment: once every module with lock has completed its training exchange
    logic       active_before;
    logic       lone_failure;
    logic       drop_pending;
    logic       settled;
    logic       measure_ready;
    logic [3:0] aligning;
    logic [3:0] waiting;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            aligning[m] = state[m] == ALIGN;
            waiting[m] = !aligning[m] & phy_rx_ready[m] & !given_up[m];
        end
    end

    // A TRAIN_ACK still owed to a module with lock drops measure, so the flit counter's 32-cycle wait
    // starts again from that exchange even when the measurement was already under way.
    assign measure_ready = !port_aligned & link_enable & (busy == 4'd0) & (align_wait == 4'd0)
                           & (aligning != 4'd0) & (waiting == 4'd0) & ((answer_owed & phy_rx_ready) == 4'd0);

    always_comb begin
        lone_failure = 1'b0;
        for (int m = 0; m < 4; m++) begin
            if (fourth_failure[m] & ((active & ~(4'b0001 << m)) == 4'd0)) begin
                lone_failure = 1'b1;
            end
            // A far TRAIN_REQ leaves a module in ALIGN. Its request drops until our TRAIN_ACK is sent, so
            // the flit counter's wait starts again from that exchange.
            align_request[m] = (state[m] == ALIGN) & !busy[m] & !align_wait[m] & !answer_owed[m]
                               & ((port_aligned & !drop_pending) | measure);
        end
    end

    // The phase is dropped only from a pending drop, which holds off new lone alignments, once no
    // alignment is issued or waits for its result. An alignment that passes in the meantime proves the
    // phase and number, and its module starts, so the phase is kept: dropped under a running module, it
    // would hold every later training off both the measurement and a lone alignment. The drop never
    // follows its event in the same cycle, since an alignment issued then shows only a cycle later.
    assign settled = !any_active & (align_wait == 4'd0) & (align_issued == 4'd0);

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            port_aligned <= 1'b0;
            drop_pending <= 1'b0;
            active_before <= 1'b0;
            measure <= 1'b0;
        end else begin
            active_before <= any_active;
            measure <= measure_ready & !measured;
            if (measured) begin
                port_aligned <= 1'b1;
                drop_pending <= 1'b0;
            end else if (drop_pending | lone_failure | (active_before & !any_active)) begin
                if (any_active) begin
                    drop_pending <= 1'b0;
                end else if (settled & drop_pending) begin
                    port_aligned <= 1'b0;
                    drop_pending <= 1'b0;
                end else begin
                    drop_pending <= 1'b1;
                end
            end
        end
    end

    // register-port handshakes: taken is held two cycles, and a third passes before the next take
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            command_history <= '0;
            for (int m = 0; m < 4; m++) begin
                retrain_history[m] <= '0;
            end
        end else begin
            command_history <= {command_history[1:0], command_take};
            for (int m = 0; m < 4; m++) begin
                retrain_history[m] <= {retrain_history[m][1:0], retrain_go[m]};
            end
        end
    end

    assign repair_command_taken = command_history[0] | command_history[1];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            retrain_command_taken[m] = retrain_history[m][0] | retrain_history[m][1];
        end
    end

    // status and events
    logic [1:0]  repair_module;
    logic [9:0]  repair_status_map;
    logic [15:0] repair_status_flit;
    logic [2:0]  repair_result;
    logic [15:0] errors;

    assign status_repair = {repair_result, repair_status_flit, repair_status_map, repair_module};
    assign status_sideband_errors = errors;
    assign status_port_aligned = port_aligned;
    assign status_given_up = given_up;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            case (state[m])
                DOWN: status_module_state[2*m +: 2] = 2'd0;
                TRAIN, ALIGN: status_module_state[2*m +: 2] = 2'd1;
                START, STARTING: status_module_state[2*m +: 2] = 2'd2;
                default: status_module_state[2*m +: 2] = 2'd3;
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            repair_module <= '0;
            repair_status_map <= '0;
            repair_status_flit <= '0;
            repair_result <= '0;
            errors <= '0;
            event_started <= '0;
            event_stopped <= '0;
            event_repair_applied <= '0;
            event_repair_failed <= '0;
        end else begin
            if ((unexpected != 4'd0) & (errors != 16'hFFFF)) begin
                errors <= errors + 16'd1;
            end

            if (command_take) begin
                repair_module <= repair_command_module;
                repair_status_map <= repair_command_map;
                repair_status_flit <= proposal;
                if (command_refuse != 4'd0) begin
                    repair_result <= RESULT_REFUSED;
                end else if (command_drop != 4'd0) begin
                    repair_result <= RESULT_DROPPED;
                end else if (repair_queued != 4'd0) begin
                    repair_result <= RESULT_PENDING;
                end else begin
                    repair_result <= RESULT_DROPPED;
                end
            end else if (repair_queued != 4'd0) begin
                for (int m = 0; m < 4; m++) begin
                    if (repair_queued[m]) begin
                        repair_module <= 2'(m);
                        repair_status_map <= spare_candidate[11*m +: 10];
                        repair_status_flit <= proposal;
                        repair_result <= RESULT_PENDING;
                    end
                end
            end else if (spared_load != 4'd0) begin
                for (int m = 0; m < 4; m++) begin
                    if (spared_load[m]) begin
                        repair_module <= 2'(m);
                        repair_status_map <= decode_payload[25:16];
                        repair_status_flit <= decode_payload[15:0];
                        repair_result <= RESULT_SPARED;
                    end
                end
            end else if (result_write[repair_module]) begin
                repair_result <= result_value[repair_module];
            end

            event_started <= started;
            event_stopped <= stopped;
            event_repair_applied <= applied;
            event_repair_failed <= failed | command_drop | command_refuse;
        end
    end

endmodule
