// Sideband boundary: an input register on receive and a registered skid buffer on transmit.
module sideband_port (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        core_active,

    input  logic        sb_rx_valid,
    input  logic [31:0] sb_rx_data,
    output logic        sb_rx_ready,
    output logic        rx_valid,
    output logic [31:0] rx_data,
    output logic        rx_active,

    input  logic        tx_valid,
    input  logic [31:0] tx_data,
    output logic        tx_ready,
    output logic        sb_tx_valid,
    output logic [31:0] sb_tx_data,
    input  logic        sb_tx_ready
);

    // The sequencer takes a message every cycle, so the receive side needs no skid entry.
    // core_active falls at once when rst_core_n asserts, so it gates sb_rx_ready but no register here.
    // A message offered on that edge is captured anyway, and rx_active, core_active sampled on the same
    // edge, lets the sequencer drop it. rx_active feeds only the sequencer's decode_valid register.
    logic receive_open;
    logic receive_take;

    assign sb_rx_ready = receive_open & core_active;
    assign receive_take = sb_rx_valid & receive_open;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            receive_open <= 1'b0;
            rx_valid <= 1'b0;
        end else begin
            receive_open <= 1'b1;
            rx_valid <= receive_take;
        end
    end

    always_ff @(posedge clk_core) begin
        if (receive_take) begin
            rx_data <= sb_rx_data;
        end
    end

    always_ff @(posedge clk_core) begin
        rx_active <= core_active;
    end

    // transmit skid buffer
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        transmit_take;
    logic        output_free;

    assign tx_ready = !skid_valid;
    assign transmit_take = tx_valid & tx_ready;
    assign output_free = !sb_tx_valid | sb_tx_ready;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            sb_tx_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            sb_tx_valid <= skid_valid | transmit_take;
            skid_valid <= 1'b0;
        end else if (transmit_take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (output_free & skid_valid) begin
            sb_tx_data <= skid_data;
        end else if (output_free & transmit_take) begin
            sb_tx_data <= tx_data;
        end
    end

    // The skid word is read only while skid_valid is set, and nothing is taken then, so it loads on
    // every take: sb_tx_ready then reaches only the output register's enables.
    always_ff @(posedge clk_core) begin
        if (transmit_take) begin
            skid_data <= tx_data;
        end
    end

endmodule
