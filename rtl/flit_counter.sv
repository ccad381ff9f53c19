// Port-wide flit phase and 32-bit flit number, the link-up measurement, and align_point for the partitions.
// At link-up we collect the marker detectors' hits until all 72 lanes have shown the marker within
// DESKEW_DEPTH cycles, take the flit number from beat 1 on lane 0 of module 0, and load the counter so
// that the next marker reaches the partition pins together with its flit_sync. A module that aligns
// alone gets align_point with the second flit number after its request that is a multiple of 16.
module flit_counter #(
    parameter int STATION_DELAY = 1,   // registers from our outputs to the partition pins
    parameter int LANE_DELAY = 1,      // registers from the detectors' lane_data to the partition pins
    parameter int DESKEW_DEPTH = d2drx_pkg::DESKEW_DEPTH
) (
    input  logic        clk_core,
    input  logic        rst_n,

    input  logic [71:0] marker,
    input  logic [15:0] number_word,

    input  logic        measure,
    input  logic [3:0]  align_request,
    output logic        measured,
    output logic [3:0]  align_issued,
    output logic [15:0] flit_next,
    output logic [15:0] flit_next_margin,
    output logic [31:0] status_flit_number,

    output logic        flit_sync,
    output logic [16:0] flit_number,
    output logic [3:0]  align_point
);

    // Cycles from the virtual flit_sync of the measured marker's flit to the first cycle after the load,
    // which must lie between 2 and 30, so SYNC_DELAY + 2 >= LANE_DELAY.
    localparam int SYNC_DELAY = STATION_DELAY + 1;
    localparam int ELAPSED = 4 + SYNC_DELAY - LANE_DELAY;
    localparam logic [15:0] LOAD_FLITS = 16'(ELAPSED / 2);
    localparam logic [15:0] LOAD_NEXT = 16'((ELAPSED + 1) / 2);
    localparam logic LOAD_PHASE = ELAPSED % 2 == 1;
    localparam logic [2:0] WINDOW_LAST = 3'(DESKEW_DEPTH - 1);

    // counter
    logic [31:0] number;
    logic        phase;
    logic        sync_now;
    logic        boundary;
    logic        load;

    assign sync_now = !phase;
    assign boundary = sync_now & (number[3:0] == 4'd0);
    assign status_flit_number = number;

    // measurement window
    logic        window;
    logic [2:0]  window_count;
    logic [71:0] seen;
    logic [71:0] seen_now;
    logic        any_hit;
    logic        all_seen;
    logic        found;
    logic        found_delayed;
    logic [15:0] beat1;

    assign seen_now = seen | marker;
    assign any_hit = |marker;
    assign all_seen = &seen_now;
    assign load = found_delayed & (beat1[3:0] == 4'd0);

    always_ff @(posedge clk_core) begin
        if (!rst_n | !measure) begin
            window <= 1'b0;
            window_count <= '0;
            seen <= '0;
            found <= 1'b0;
            found_delayed <= 1'b0;
        end else begin
            found <= 1'b0;
            found_delayed <= found;

            if (window) begin
                if (all_seen) begin
                    found <= 1'b1;
                    window <= 1'b0;
                    seen <= '0;
                end else if (window_count == WINDOW_LAST) begin
                    window <= 1'b0;
                    seen <= '0;
                end else begin
                    window_count <= window_count + 3'd1;
                    seen <= seen_now;
                end
            end else if (any_hit & !found & !found_delayed) begin
                if (&marker) begin
                    found <= 1'b1;
                end else begin
                    window <= 1'b1;
                    window_count <= 3'd1;
                    seen <= marker;
                end
            end
        end
    end

    // beat 1 of module 0's lane 0 follows its marker word
    always_ff @(posedge clk_core) begin
        if (measure & marker[0]) begin
            beat1 <= number_word;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            number <= '0;
            phase <= 1'b0;
            flit_next <= '0;
            flit_next_margin <= 16'd2;
        end else if (load) begin
            number <= {16'd0, beat1 + LOAD_FLITS};
            phase <= LOAD_PHASE;
            flit_next <= beat1 + LOAD_NEXT;
            flit_next_margin <= beat1 + LOAD_NEXT + 16'd2;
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
