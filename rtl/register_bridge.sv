// Core-clock side of the register port.
// We carry one read at a time to the spine status or to one module's register bus and hold its answer until
// the register side drops the request. A module's response whose epoch is not the current one is dropped,
// and an answer that no request waits for clears in the next cycle. Events are stretched to two core cycles
// and command acknowledgements are held, because the register clock samples only every other core edge.
module register_bridge (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         reg_reset_n,

  input  logic         request,
  input  logic         request_spine,
  input  logic [3:0]   request_module,
  input  logic [9:0]   request_word,
  output logic         response_valid,
  output logic [31:0]  response_data,
  output logic         response_error,

  input  logic         repair_pending,
  output logic         repair_taken,
  output logic         repair_command_valid,
  input  logic         repair_command_taken,
  input  logic [3:0]   retrain_pending,
  output logic [3:0]   retrain_taken,
  output logic [3:0]   retrain_command_valid,
  input  logic [3:0]   retrain_command_taken,

  input  logic [7:0]   status_module_state,
  input  logic         status_port_aligned,
  input  logic [3:0]   status_given_up,
  input  logic [31:0]  status_flit_number,
  input  logic [30:0]  status_repair,
  input  logic [15:0]  status_sideband_errors,

  input  logic [19:0]  events,
  output logic [19:0]  event_hold,

  output logic [3:0]   bus_valid,
  output logic [9:0]   bus_addr,
  output logic         bus_epoch,
  input  logic [3:0]   bus_ready,
  input  logic [3:0]   bus_rvalid,
  input  logic [127:0] bus_rdata,
  input  logic [3:0]   bus_error,
  input  logic [3:0]   bus_repoch
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } bridge_state_t;

  bridge_state_t state;
  logic [3:0]    target;
  logic          epoch;
  logic          reg_reset_seen;

  // epoch
  // It toggles on each release of the register reset. A core reset sets it to 0, and then no response can
  // be in flight.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reg_reset_seen <= 1'b1;
      epoch <= 1'b0;
    end else begin
      reg_reset_seen <= reg_reset_n;
      epoch <= epoch ^ (reg_reset_n & ~reg_reset_seen);
    end
  end

  // spine status
  logic [31:0] status_value;

  always_comb begin
    case (request_word[1:0])
      2'd0: status_value = {19'd0, status_given_up, status_port_aligned, status_module_state};
      2'd1: status_value = status_flit_number;
      2'd2: status_value = {1'b0, status_repair};
      default: status_value = {16'd0, status_sideband_errors};
    endcase
  end

  // response of the module in access, registered first because it comes from the partition's edge
  logic        selected_rvalid;
  logic        arrived;
  logic        arrived_error;
  logic        arrived_epoch;
  logic [31:0] arrived_data;
  logic        response_current;

  assign selected_rvalid = |(target & bus_rvalid);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= selected_rvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    arrived_error <= |(target & bus_error);
    arrived_epoch <= |(target & bus_repoch);
    arrived_data <= bus_rdata[31:0] & {32{target[0]}}
                  | bus_rdata[63:32] & {32{target[1]}}
                  | bus_rdata[95:64] & {32{target[2]}}
                  | bus_rdata[127:96] & {32{target[3]}};
  end

  assign response_current = arrived_epoch == epoch;

  // access
  logic start;

  assign start = (state == IDLE) & request;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      state <= IDLE;
      bus_valid <= 4'd0;
      response_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start & request_spine) begin
            state <= DONE;
            response_valid <= 1'b1;
          end else if (start) begin
            state <= ISSUE;
            bus_valid <= request_module;
          end
        end
        ISSUE: begin
          if (|(bus_valid & bus_ready)) begin
            state <= WAIT;
            bus_valid <= 4'd0;
          end
        end
        WAIT: begin
          if (arrived & response_current) begin
            state <= DONE;
            response_valid <= 1'b1;
          end else if (arrived) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            response_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // access fields, loaded in every idle cycle so that their enable does not wait for the request
  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      target <= request_module;
      bus_addr <= request_word;
      bus_epoch <= epoch;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      response_data <= status_value;
      response_error <= 1'b0;
    end else if ((state == WAIT) & arrived) begin
      response_data <= arrived_data;
      response_error <= arrived_error;
    end
  end

  // command acknowledgements
  // Each is held while its command is pending, which withdraws the command valid at once; it clears once
  // the register side has seen it and dropped the command.
  assign repair_command_valid = repair_pending & ~repair_taken;
  assign retrain_command_valid = retrain_pending & ~retrain_taken;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      repair_taken <= 1'b0;
      retrain_taken <= 4'd0;
    end else begin
      repair_taken <= repair_pending & (repair_taken | repair_command_taken);
      retrain_taken <= retrain_pending & (retrain_taken | retrain_command_taken);
    end
  end

  // event stretch
  logic [19:0] event_last;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_last <= 20'd0;
      event_hold <= 20'd0;
    end else begin
      event_last <= events;
      event_hold <= events | event_last;
    end
  end

endmodule
