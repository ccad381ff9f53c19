// Alignment marker detector beside one module's lane station, for the port measurement at link-up.
module lane_marker_detect (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic [287:0] lane_data,
    output logic [17:0]  marker,
    output logic [15:0]  marker_number,
    output logic         marker_number_valid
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
            marker_number_valid <= 1'b0;
        end else begin
            marker <= match;
            marker_number_valid <= marker[0];
        end
    end

    // beat 1 of lane 0 follows its marker word
    always_ff @(posedge clk_core) begin
        if (marker[0]) begin
            marker_number <= lane_data[15:0];
        end
    end

endmodule
