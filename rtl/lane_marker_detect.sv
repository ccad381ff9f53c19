// Alignment marker detector beside one module's lane station, for the port measurement at link-up.
module lane_marker_detect #(
    parameter int DESKEW_DEPTH = d2drx_pkg::DESKEW_DEPTH
) (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [287:0] lane_data,
    input  logic         lane_ready,
    output logic [17:0]  marker
);

    localparam logic [15:0] MARKER_WORD = 16'hA5C3;
    localparam int AGE_BITS = $clog2(DESKEW_DEPTH + 1);

    logic [17:0]                match;
    logic [17:0]                recent;
    logic [17:0][AGE_BITS-1:0]  quiet_left;
    logic                       quiet_enable;
    logic                       quiet_clock;

    // marker word on each lane
    always_comb begin
        for (int lane = 0; lane < 18; lane++) begin
            match[lane] = lane_data[16*lane +: 16] == MARKER_WORD;
            recent[lane] = quiet_left[lane] != '0;
        end
    end

    // cycles left until each lane's last marker word is DESKEW_DEPTH cycles old
    // The counters move only near a marker word, so their clock is gated off in traffic.
    assign quiet_enable = !rst_n | (match != '0) | (recent != '0);

    clock_gate u_quiet_gate (
        .clk        (clk_core),
        .enable     (quiet_enable),
        .test_enable(scan_en),
        .gated_clk  (quiet_clock)
    );

    always_ff @(posedge quiet_clock) begin
        for (int lane = 0; lane < 18; lane++) begin
            if (!rst_n)
                quiet_left[lane] <= '0;
            else if (match[lane])
                quiet_left[lane] <= AGE_BITS'(DESKEW_DEPTH);
            else if (recent[lane])
                quiet_left[lane] <= quiet_left[lane] - 1'b1;
        end
    end

    // A real marker comes 32 cycles after the last one on its lane, so a marker word within
    // DESKEW_DEPTH cycles of another is a lane stuck on training words and does not count.
    // A module without lock is left out of the measurement.
    always_ff @(posedge clk_core) begin
        if (!rst_n)
            marker <= '0;
        else
            marker <= match & ~recent & {18{lane_ready}};
    end

endmodule
