// Alignment marker detector beside one module's lane station, for the port measurement at link-up.
module lane_marker_detect (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic [287:0] lane_data,
    output logic [17:0]  marker
);

    localparam logic [15:0] MARKER_WORD = 16'hA5C3;

    logic [17:0] match;

    // marker word on each lane
    always_comb begin
        for (int lane = 0; lane < 18; lane++) begin
            match[lane] = lane_data[16*lane +: 16] == MARKER_WORD;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            marker <= '0;
        end else begin
            marker <= match;
        end
    end

endmodule
