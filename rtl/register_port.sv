// AXI4-Lite register port of d2drx, on clk_reg, with every configuration register of the spine.
// We take each address and data beat into a holding register and serve one access at a time; a read and a
// write that wait together are served alternately, the write first after reset. Spine registers answer in
// one cycle. Reads of core-side registers and of module windows go through register_bridge, and any access
// to them answers SLVERR while the core is in reset, including one whose read was in flight.
module register_port (
  input  logic         clk_reg,
  input  logic         clk_core,
  input  logic         reg_reset_n,
  input  logic         reg_active,
  input  logic         core_reset_n,
  input  logic         core_reset_early_n,

  // AXI4-Lite slave
  input  logic         reg_awvalid,
  output logic         reg_awready,
  input  logic [15:2]  reg_awaddr,
  input  logic         reg_wvalid,
  output logic         reg_wready,
  // bits 30:24 hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   reg_wstrb,
  output logic         reg_bvalid,
  input  logic         reg_bready,
  output logic [1:0]   reg_bresp,
  input  logic         reg_arvalid,
  output logic         reg_arready,
  input  logic [15:2]  reg_araddr,
  output logic         reg_rvalid,
  input  logic         reg_rready,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_rresp,
  output logic         reg_irq,

  // sequencer and flit counter
  output logic         ctrl_link_enable,
  output logic         ctrl_auto_repair,
  output logic [15:0]  ctrl_repair_lead,
  output logic         repair_command_valid,
  output logic [1:0]   repair_command_module,
  output logic [9:0]   repair_command_map,
  input  logic         repair_command_taken,
  output logic [3:0]   retrain_command_valid,
  input  logic [3:0]   retrain_command_taken,
  input  logic [7:0]   status_module_state,
  input  logic         status_port_aligned,
  input  logic [3:0]   status_given_up,
  input  logic [31:0]  status_flit_number,
  input  logic [30:0]  status_repair,
  input  logic [15:0]  status_sideband_errors,
  input  logic [3:0]   event_window_end,
  input  logic [3:0]   event_started,
  input  logic [3:0]   event_stopped,
  input  logic [3:0]   event_repair_applied,
  input  logic [3:0]   event_repair_failed,

  // module register buses
  output logic [3:0]   bus_valid,
  output logic [9:0]   bus_addr,
  output logic         bus_epoch,
  input  logic [3:0]   bus_ready,
  input  logic [3:0]   bus_rvalid,
  input  logic [127:0] bus_rdata,
  input  logic [3:0]   bus_error,
  input  logic [3:0]   bus_repoch,

  // module configuration, module m at [width*m +: width]
  output logic [15:0]  cfg_window_exp,
  output logic [3:0]   cfg_log_enable,
  output logic [31:0]  cfg_corr_marginal,
  output logic [31:0]  cfg_corr_failing,
  output logic [15:0]  cfg_uncorr_marginal,
  output logic [15:0]  cfg_uncorr_failing
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] IDENTITY = 32'h4432_5258;

  // address map
  typedef struct packed {
    logic       spine;
    logic [2:0] spine_index;
    logic       module_config;
    logic [1:0] config_module;
    logic       config_threshold;
    logic       core_status;
    logic [3:0] window_module;
  } decode_t;

  function automatic decode_t decode(input logic [15:2] address);
    decode_t result;
    result.spine = (address[15:5] == 11'd0) & (address[4:2] != 3'd7);
    result.spine_index = address[4:2];
    result.module_config = (address[15:6] == 10'h004) & ~address[3];
    result.config_module = address[5:4];
    result.config_threshold = address[2];
    result.core_status = address[15:4] == 12'h002;
    result.window_module[0] = address[15:12] == 4'd1;
    result.window_module[1] = address[15:12] == 4'd2;
    result.window_module[2] = address[15:12] == 4'd3;
    result.window_module[3] = address[15:12] == 4'd4;
    return result;
  endfunction

  // holding registers
  logic         write_address_held;
  logic [15:2]  write_address;
  logic         write_data_held;
  logic         write_go;
  logic [23:0]  write_data;
  logic [3:0]   write_strobe;
  logic         read_address_held;
  logic [15:2]  read_address;
  logic         awready;
  logic         wready;
  logic         arready;

  logic         write_address_take;
  logic         write_data_take;
  logic         read_address_take;
  logic         write_address_held_next;
  logic         write_data_held_next;
  logic         read_address_held_next;

  // service
  logic         bvalid;
  logic         rvalid;
  logic         core_request;
  logic         prefer_read;
  logic         idle;
  logic         write_waiting;
  logic         read_waiting;
  logic         serve_write;
  logic         serve_read;
  logic         write_done;
  logic         read_done;
  decode_t      write_decode;
  decode_t      read_decode;
  logic         write_module_window;
  logic         write_word_mapped;
  logic         core_in_reset;

  assign reg_awready = awready & reg_active;
  assign reg_wready = wready & reg_active;
  assign reg_arready = arready & reg_active;
  assign reg_bvalid = bvalid & reg_active;
  assign reg_rvalid = rvalid & reg_active;

  // reg_active falls at once when rst_reg_n asserts, so it gates the port's outputs and no register.
  // A transfer counted here on the first edge after that is never seen at the port, and the register
  // reset one edge later clears whatever it set.
  assign write_address_take = reg_awvalid & awready;
  assign write_data_take = reg_wvalid & wready;
  assign read_address_take = reg_arvalid & arready;
  assign write_done = bvalid & reg_bready;
  assign read_done = rvalid & reg_rready;

  assign core_in_reset = ~core_reset_early_n;
  assign idle = ~bvalid & ~rvalid & ~core_request;
  assign write_waiting = write_address_held & write_data_held;
  assign read_waiting = read_address_held;
  assign serve_write = idle & write_waiting & (~read_waiting | ~prefer_read);
  assign serve_read = idle & read_waiting & (~write_waiting | prefer_read);
  assign write_decode = decode(write_address);
  assign read_decode = decode(read_address);
  assign write_module_window = |write_decode.window_module;

  // module words LANE 0 to 17, 0x20 to 0x27, the log and the snapshot
  assign write_word_mapped = (write_address[11:6] == 6'd0)
                           | (write_address[11:3] == 9'h008)
                           | (write_address[11:5] == 7'h04)
                           | (write_address[11:10] != 2'd0);

  assign write_address_held_next = write_address_take | (write_address_held & ~serve_write);
  assign write_data_held_next = write_data_take | (write_data_held & ~serve_write);
  assign read_address_held_next = read_address_take | (read_address_held & ~serve_read);

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      awready <= ~write_address_held_next;
      wready <= ~write_data_held_next;
      arready <= ~read_address_held_next;
      prefer_read <= prefer_read ^ (idle & write_waiting & read_waiting);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_address_take) begin
      write_address <= reg_awaddr;
    end
    if (write_data_take) begin
      write_go <= reg_wdata[31];
      write_data <= reg_wdata[23:0];
      write_strobe <= reg_wstrb;
    end
    if (read_address_take) begin
      read_address <= reg_araddr;
    end
  end

  // register values
  logic [1:0]  control;
  logic [19:0] irq_status;
  logic [19:0] irq_enable;
  logic [15:0] repair_lead;
  logic [11:0] repair_fields;
  logic        repair_go;
  logic [3:0]  retrain_pending;
  logic [31:0] repair_command_value;
  logic [31:0] window_value [4];
  logic [31:0] threshold_value [4];

  assign repair_command_value = {repair_go, 19'd0, repair_fields};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      window_value[m] = {27'd0, cfg_log_enable[m], cfg_window_exp[4*m +: 4]};
      threshold_value[m] = {8'd0, cfg_uncorr_failing[4*m +: 4], cfg_uncorr_marginal[4*m +: 4],
                            cfg_corr_failing[8*m +: 8], cfg_corr_marginal[8*m +: 8]};
    end
  end

  // write data under the strobes
  logic [23:0] strobe_mask;
  logic [23:0] written_ones;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      strobe_mask[8*k +: 8] = {8{write_strobe[k]}};
    end
  end

  assign written_ones = write_data & strobe_mask;

  // register writes
  logic        write_spine;
  logic        write_control;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_repair_lead;
  logic        write_repair_command;
  logic        write_retrain_command;
  logic [1:0]  control_merged;
  logic [19:0] irq_enable_merged;
  logic [15:0] repair_lead_merged;
  logic [11:0] repair_fields_merged;
  logic        repair_go_written;
  logic [19:0] event_hold;
  logic        repair_taken;
  logic [3:0]  retrain_taken;

  assign write_spine = serve_write & write_decode.spine;
  assign write_control = write_spine & (write_decode.spine_index == 3'd1);
  assign write_irq_status = write_spine & (write_decode.spine_index == 3'd2);
  assign write_irq_enable = write_spine & (write_decode.spine_index == 3'd3);
  assign write_repair_lead = write_spine & (write_decode.spine_index == 3'd4);
  assign write_repair_command = write_spine & (write_decode.spine_index == 3'd5);
  assign write_retrain_command = write_spine & (write_decode.spine_index == 3'd6);

  assign control_merged = (control & ~strobe_mask[1:0]) | written_ones[1:0];
  assign irq_enable_merged = (irq_enable & ~strobe_mask[19:0]) | written_ones[19:0];
  assign repair_lead_merged = (repair_lead & ~strobe_mask[15:0]) | written_ones[15:0];
  assign repair_fields_merged = (repair_fields & ~strobe_mask[11:0]) | written_ones[11:0];
  assign repair_go_written = write_go & write_strobe[3];

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      control <= 2'd0;
      irq_enable <= 20'd0;
      repair_lead <= 16'd64;
      repair_fields <= 12'd0;
    end else begin
      if (write_control) begin
        control <= control_merged;
      end
      if (write_irq_enable) begin
        irq_enable <= irq_enable_merged;
      end
      if (write_repair_lead) begin
        repair_lead <= repair_lead_merged;
      end
      // fields stay as sent while a command is pending
      if (write_repair_command & ~repair_go) begin
        repair_fields <= repair_fields_merged;
      end
    end
  end

  // interrupt status
  // An event sets its bit even in the cycle in which a write clears it.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      irq_status <= 20'd0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~written_ones[19:0]) | event_hold;
    end else begin
      irq_status <= irq_status | event_hold;
    end
  end

  // commands
  // A pending command is dropped by a core reset, since the sequencer restarts from down. A request written
  // in the cycle in which its predecessor is taken merges with it, because the acknowledgement holds until
  // the command clears.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n || core_in_reset) begin
      repair_go <= 1'b0;
      retrain_pending <= 4'd0;
    end else begin
      repair_go <= (repair_go & ~repair_taken) | (write_repair_command & repair_go_written);
      retrain_pending <= (retrain_pending & ~retrain_taken) | ({4{write_retrain_command}} & written_ones[3:0]);
    end
  end

  // module configuration
  for (genvar m = 0; m < 4; m++) begin : config_registers
    logic        write_window;
    logic        write_threshold;
    logic [4:0]  window_merged;
    logic [23:0] threshold_merged;

    assign write_window = serve_write & write_decode.module_config & (write_decode.config_module == m)
                        & ~write_decode.config_threshold;
    assign write_threshold = serve_write & write_decode.module_config & (write_decode.config_module == m)
                           & write_decode.config_threshold;
    assign window_merged = (window_value[m][4:0] & ~strobe_mask[4:0]) | written_ones[4:0];
    assign threshold_merged = (threshold_value[m][23:0] & ~strobe_mask) | written_ones;

    always_ff @(posedge clk_reg) begin
      if (!reg_reset_n) begin
        cfg_window_exp[4*m +: 4] <= 4'd10;
        cfg_log_enable[m] <= 1'b1;
        cfg_corr_marginal[8*m +: 8] <= 8'd16;
        cfg_corr_failing[8*m +: 8] <= 8'd64;
        cfg_uncorr_marginal[4*m +: 4] <= 4'd1;
        cfg_uncorr_failing[4*m +: 4] <= 4'd4;
      end else begin
        if (write_window) begin
          cfg_window_exp[4*m +: 4] <= window_merged[3:0];
          cfg_log_enable[m] <= window_merged[4];
        end
        if (write_threshold) begin
          cfg_corr_marginal[8*m +: 8] <= threshold_merged[7:0];
          cfg_corr_failing[8*m +: 8] <= threshold_merged[15:8];
          cfg_uncorr_marginal[4*m +: 4] <= threshold_merged[19:16];
          cfg_uncorr_failing[4*m +: 4] <= threshold_merged[23:20];
        end
      end
    end
  end

  // write response
  logic [1:0] write_response;

  always_comb begin
    if (write_decode.spine | write_decode.module_config) begin
      write_response = OKAY;
    end else if ((write_decode.core_status | write_module_window) & core_in_reset) begin
      write_response = SLVERR;
    end else if (write_decode.core_status | (write_module_window & write_word_mapped)) begin
      write_response = OKAY;
    end else begin
      write_response = DECERR;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      bvalid <= 1'b0;
      reg_bresp <= OKAY;
    end else if (serve_write) begin
      bvalid <= 1'b1;
      reg_bresp <= write_response;
    end else if (write_done) begin
      bvalid <= 1'b0;
    end
  end

  // read of a spine register
  logic [31:0] local_value;
  logic        local_read;
  logic        core_read;

  always_comb begin
    case (read_decode.spine_index)
      3'd0: local_value = IDENTITY;
      3'd1: local_value = {30'd0, control};
      3'd2: local_value = {12'd0, irq_status};
      3'd3: local_value = {12'd0, irq_enable};
      3'd4: local_value = {16'd0, repair_lead};
      3'd5: local_value = repair_command_value;
      default: local_value = {28'd0, retrain_pending};
    endcase
    if (read_decode.module_config & read_decode.config_threshold) begin
      local_value = threshold_value[read_decode.config_module];
    end else if (read_decode.module_config) begin
      local_value = window_value[read_decode.config_module];
    end
  end

  assign local_read = read_decode.spine | read_decode.module_config;
  assign core_read = read_decode.core_status | (|read_decode.window_module);

  // read response
  logic         core_request_spine;
  logic [3:0]   core_request_module;
  logic [9:0]   core_request_word;
  logic         core_response_valid;
  logic [31:0]  core_response_data;
  logic         core_response_error;

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      rvalid <= 1'b0;
      core_request <= 1'b0;
      reg_rdata <= 32'd0;
      reg_rresp <= OKAY;
    end else if (serve_read & local_read) begin
      rvalid <= 1'b1;
      reg_rdata <= local_value;
      reg_rresp <= OKAY;
    end else if (serve_read & core_read & ~core_in_reset) begin
      core_request <= 1'b1;
    end else if (serve_read) begin
      rvalid <= 1'b1;
      reg_rdata <= 32'd0;
      reg_rresp <= core_read ? SLVERR : DECERR;
    end else if (core_request & core_in_reset) begin
      // the core reset asserted while the read was in flight
      rvalid <= 1'b1;
      core_request <= 1'b0;
      reg_rdata <= 32'd0;
      reg_rresp <= SLVERR;
    end else if (core_request & core_response_valid) begin
      rvalid <= 1'b1;
      core_request <= 1'b0;
      reg_rdata <= core_response_data;
      reg_rresp <= core_response_error ? DECERR : OKAY;
    end else if (read_done) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (serve_read) begin
      core_request_spine <= read_decode.core_status;
      core_request_module <= read_decode.window_module;
      core_request_word <= read_address[11:2];
    end
  end

  // interrupt
  logic irq;

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  assign reg_irq = irq & reg_active;

  // steady outputs
  assign ctrl_link_enable = control[0];
  assign ctrl_auto_repair = control[1];
  assign ctrl_repair_lead = (repair_lead[15:5] == 11'd0) ? 16'd32 : repair_lead;
  assign repair_command_module = repair_fields[1:0];
  assign repair_command_map = repair_fields[11:2];

  // core clock side
  register_bridge u_bridge (
    .clk_core              (clk_core),
    .core_reset_n          (core_reset_n),
    .reg_reset_n           (reg_reset_n),
    .request               (core_request),
    .request_spine         (core_request_spine),
    .request_module        (core_request_module),
    .request_word          (core_request_word),
    .response_valid        (core_response_valid),
    .response_data         (core_response_data),
    .response_error        (core_response_error),
    .repair_pending        (repair_go),
    .repair_taken          (repair_taken),
    .repair_command_valid  (repair_command_valid),
    .repair_command_taken  (repair_command_taken),
    .retrain_pending       (retrain_pending),
    .retrain_taken         (retrain_taken),
    .retrain_command_valid (retrain_command_valid),
    .retrain_command_taken (retrain_command_taken),
    .status_module_state   (status_module_state),
    .status_port_aligned   (status_port_aligned),
    .status_given_up       (status_given_up),
    .status_flit_number    (status_flit_number),
    .status_repair         (status_repair),
    .status_sideband_errors(status_sideband_errors),
    .events                ({event_repair_failed, event_repair_applied, event_stopped, event_started, event_window_end}),
    .event_hold            (event_hold),
    .bus_valid             (bus_valid),
    .bus_addr              (bus_addr),
    .bus_epoch             (bus_epoch),
    .bus_ready             (bus_ready),
    .bus_rvalid            (bus_rvalid),
    .bus_rdata             (bus_rdata),
    .bus_error             (bus_error),
    .bus_repoch            (bus_repoch)
  );

endmodule
