// Lane station: one module's lane words and word lock, registered beside its lane pins

module lane_station (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic [287:0] lane_data_in,
  input  logic         lane_ready_in,
  output logic [287:0] lane_data_out,
  output logic         lane_ready_out
);

  // lane words
  always_ff @(posedge clk_core) begin
    lane_data_out <= lane_data_in;
  end

  // word lock
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      lane_ready_out <= 1'b0;
    else
      lane_ready_out <= lane_ready_in;
  end

endmodule
