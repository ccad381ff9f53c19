// Alignment marker detector beside one module's lane station, for the port measurement at link-up.
module lane_marker_detect (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic [287:0] lane_data,
    input  logic         lane_ready,
    output logic [17:0]  marker
);

    localparam logic [15:0] MARKER_WORD = 16'hA5C3;

    logic [17:0] match;
    logic [17:0] match_before;

    // marker word on each lane
    always_comb begin
        for (int lane = 0; lane < 18; lane++) begin
            match[lane] = lane_data[16*lane +: 16] == MARKER_WORD;
        end
    end

    // A real marker never follows another on its lane, so a lane stuck on the marker word counts once.
    // A module without lock is left out of the measurement.
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            match_before <= '0;
            marker <= '0;
        end else begin
            match_before <= match;
            marker <= match & ~match_before & {18{lane_ready}};
        end
    end

endmodule
