// Read-only register slave on the partition's register bus, for counts, status and both memories.
// We take one request at a time and answer it with exactly one response that carries the request's epoch. A register
// is answered in the cycle after the request is taken; a memory word is requested from the memory's owner, which
// grants the port when its own write does not win it, and the word is taken in the cycle after the grant.
module module_registers (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         bus_valid,
  input  logic [9:0]   bus_addr,
  input  logic         bus_epoch,
  output logic         bus_ready,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,
  output logic         bus_repoch,

  input  logic [215:0] lane_counts,
  input  logic [35:0]  lane_grade,
  input  logic [11:0]  window_number,
  input  logic [13:0]  codeword_count,
  input  logic [13:0]  crc_fail_count,
  input  logic [10:0]  spare_candidate,

  input  logic [7:0]   log_next_entry,
  input  logic [15:0]  log_written,
  input  logic [15:0]  log_drops,
  output logic         log_drops_clear,

  input  logic [1:0]   status_state,
  input  logic [17:0]  status_align_fail,
  input  logic [9:0]   status_map,
  input  logic [9:0]   status_pending_map,
  input  logic         status_pending,
  input  logic [7:0]   status_pending_flit,

  output logic         snapshot_read_request,
  output logic [5:0]   snapshot_read_entry,
  input  logic         snapshot_read_grant,
  input  logic [255:0] snapshot_read_data,

  output logic         log_read_request,
  output logic [7:0]   log_read_entry,
  input  logic         log_read_grant,
  input  logic [31:0]  log_read_data
);

  localparam int LANES = 18;

  // request held from acceptance to response
  logic [9:0] address;
  logic       waiting;
  logic       data_due;
  logic       accept;
  logic       register_space;
  logic       granted;
  logic       answer_register;
  logic       waiting_next;
  logic       data_due_next;

  assign accept = bus_valid & bus_ready;
  assign register_space = address[9:8] == 2'b00;
  assign snapshot_read_request = waiting & address[9];
  assign log_read_request = waiting & (address[9:8] == 2'b01);
  assign snapshot_read_entry = address[8:3];
  assign log_read_entry = address[7:0];
  assign granted = (snapshot_read_request & snapshot_read_grant) | (log_read_request & log_read_grant);
  assign answer_register = waiting & register_space;
  assign log_drops_clear = answer_register & (address == 10'h026);

  assign waiting_next = accept | (waiting & ~answer_register & ~granted);
  assign data_due_next = granted;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      data_due <= 1'b0;
      bus_ready <= 1'b0;
    end else begin
      waiting <= waiting_next;
      data_due <= data_due_next;
      bus_ready <= ~waiting_next & ~data_due_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      address <= '0;
      bus_repoch <= 1'b0;
    end else if (accept) begin
      address <= bus_addr;
      bus_repoch <= bus_epoch;
    end
  end

  // register values
  logic [31:0] register_value;
  logic        register_mapped;

  always_comb begin
    register_value = '0;
    register_mapped = address[9:3] == 7'b0000100;

    for (int lane = 0; lane < LANES; lane++) begin
      logic hit;
      logic skipped;
      hit = address == 10'(lane);
      skipped = status_map[4:0] == 5'(lane) || status_map[9:5] == 5'(lane);
      register_mapped = register_mapped | hit;
      register_value = register_value | ({32{hit}} & {17'd0, skipped, lane_grade[2*lane +: 2], lane_counts[12*lane +: 12]});
    end

    case (address)
      10'h020: register_value = {6'd0, status_align_fail, 6'd0, status_state};
      10'h021: register_value = {status_pending_flit, 3'd0, status_pending, status_pending_map, status_map};
      10'h022: register_value = {20'd0, window_number};
      10'h023: register_value = {18'd0, codeword_count};
      10'h024: register_value = {18'd0, crc_fail_count};
      10'h025: register_value = {8'd0, log_written, log_next_entry};
      10'h026: register_value = {16'd0, log_drops};
      10'h027: register_value = {21'd0, spare_candidate};
      default: register_value = register_value;
    endcase
  end

  // response
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bus_rvalid <= 1'b0;
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else begin
      bus_rvalid <= answer_register | data_due;
      if (answer_register) begin
        bus_rdata <= register_value;
        bus_error <= ~register_mapped;
      end else if (data_due) begin
        bus_rdata <= address[9] ? snapshot_read_data[32*address[2:0] +: 32] : log_read_data;
        bus_error <= 1'b0;
      end
    end
  end

endmodule
