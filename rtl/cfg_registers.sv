// Configuration registers

module cfg_registers
  import rls_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // register access from the configuration slave
  input  logic                              cfg_req,
  input  logic                              cfg_req_write,
  input  logic [9:0]                        cfg_req_addr,
  input  logic [31:0]                       cfg_req_wdata,
  input  logic [3:0]                        cfg_req_wstrb,
  output logic                              cfg_ack,

  // dropped responses
  input  logic [1:0]                        response_dropped,

  // read error log
  input  logic                              error_log_valid,
  input  logic [TAG_W-1:0]                  error_log_tag,
  input  logic [NODE_W-1:0]                 error_log_node,
  input  logic [ADDR_W-1:0]                 error_log_addr,

  // window table
  output logic [WINDOWS-1:0]                win_valid,
  output logic [WINDOWS*(ADDR_W-8)-1:0]     win_base,
  output logic [WINDOWS*(ADDR_W-8)-1:0]     win_size,
  output logic [WINDOWS*GRANULE_W-1:0]      win_granule,
  output logic [WINDOWS*NODE_COUNT_W-1:0]   win_node_count,
  output logic [WINDOWS*NODE_W-1:0]         win_node_base,
  output logic [WINDOWS*PORT_W-1:0]         win_port,

  // start of operation
  output logic [DEST_CREDIT_W-1:0]          credit_init,
  output logic                              pool_load,
  output logic                              running,
  output logic                              draining,

  // read back
  output logic                              cfg_enable,
  output logic [15:0]                       cfg_drain_cycles,
  output logic [31:0]                       cfg_dropped,
  output logic                              cfg_error_valid,
  output logic [TAG_W-1:0]                  cfg_error_tag,
  output logic [NODE_W-1:0]                 cfg_error_node,
  output logic [ADDR_W-1:0]                 cfg_error_addr
);

  localparam int WIN_ADDR_W = ADDR_W - 8;

  // Register the request from the configuration clock before decoding it. The cfg side holds it stable until the
  // acknowledge, so the decode runs between two core registers.
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  always_ff @(posedge clk) begin
    request_valid <= cfg_req;
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
    request_wstrb <= cfg_req_wstrb;
  end


  logic reset_n;

  // re-register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // take each request once and hold the acknowledge until it is withdrawn
  logic take;
  logic take_write;

  assign take = request_valid && !cfg_ack && reset_n;
  assign take_write = take && request_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (!request_valid) begin
      cfg_ack <= 1'b0;
    end
  end

  // write decode
  logic [31:0]          byte_mask;
  logic                 select_control;
  logic                 select_error;
  logic                 select_drain;
  logic                 select_credit;
  logic                 select_window;
  logic [WINDOW_W-1:0]  window_index;
  logic [2:0]           window_field;

  assign byte_mask = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
  assign select_control = request_addr == REG_CONTROL[11:2];
  assign select_error = request_addr == REG_ERR_LOG[11:2];
  assign select_drain = request_addr == REG_DRAIN_CYCLES[11:2];
  assign select_credit = request_addr == REG_CREDIT_INIT[11:2];
  assign select_window = request_addr[9:8] == 2'b00 && (request_addr[7:6] == 2'b01 || request_addr[7:6] == 2'b10);
  assign window_index = {request_addr[7], request_addr[5:3]};
  assign window_field = request_addr[2:0];

  // merge the written bytes into a register word
  function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word, input logic [31:0] mask);
    merge = (old_word & ~mask) | (new_word & mask);
  endfunction

  // configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_write || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  logic [WINDOWS-1:0][WIN_ADDR_W-1:0]    base;
  logic [WINDOWS-1:0][WIN_ADDR_W-1:0]    size;
  logic [WINDOWS-1:0][GRANULE_W-1:0]     granule;
  logic [WINDOWS-1:0][NODE_COUNT_W-1:0]  node_count;
  logic [WINDOWS-1:0][NODE_W-1:0]        node_base;
  logic [WINDOWS-1:0][PORT_W-1:0]        port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                           control_word;
  logic [31:0]                           drain_word;
  logic [31:0]                           credit_word;
  logic [31:0]                           window_control_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign control_word = merge({31'd0, cfg_enable}, request_wdata, byte_mask);
  assign drain_word = merge({16'd0, cfg_drain_cycles}, request_wdata, byte_mask);
  assign credit_word = merge({26'd0, credit_init}, request_wdata, byte_mask);

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_drain_cycles <= DRAIN_CYCLES_RESET;
      credit_init <= CREDIT_INIT_RESET;
    end else if (take_write) begin
      if (select_control) begin
        cfg_enable <= control_word[0];
      end
      if (select_drain) begin
        cfg_drain_cycles <= drain_word[15:0];
      end
      if (select_credit) begin
        credit_init <= credit_word[DEST_CREDIT_W-1:0];
      end
    end
  end

  // window fields, one register word each
  always_comb begin
    window_control_word = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_index == WINDOW_W'(w)) begin
        window_control_word = merge({port[w], node_base[w], 5'd0, node_count[w], 4'd0, granule[w], 7'd0, win_valid[w]}, request_wdata, byte_mask);
      end
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic                    write_here;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]             base_low_word;
    logic [31:0]             base_high_word;
    logic [31:0]             size_low_word;
    logic [31:0]             size_high_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIN_ADDR_W-1:0]   base_q;
    logic [WIN_ADDR_W-1:0]   size_q;
    logic                    valid_q;
    logic [GRANULE_W-1:0]    granule_q;
    logic [NODE_COUNT_W-1:0] node_count_q;
    logic [NODE_W-1:0]       node_base_q;
    logic [PORT_W-1:0]       port_q;

    assign write_here = take_write && select_window && window_index == WINDOW_W'(w);
    assign base_low_word = merge({base_q[23:0], 8'd0}, request_wdata, byte_mask);
    assign base_high_word = merge({16'd0, base_q[WIN_ADDR_W-1:24]}, request_wdata, byte_mask);
    assign size_low_word = merge({size_q[23:0], 8'd0}, request_wdata, byte_mask);
    assign size_high_word = merge({16'd0, size_q[WIN_ADDR_W-1:24]}, request_wdata, byte_mask);

    always_ff @(posedge config_clk) begin
      if (!reset_n) begin
        base_q <= '0;
        size_q <= '0;
        valid_q <= 1'b0;
        granule_q <= '0;
        node_count_q <= '0;
        node_base_q <= '0;
        port_q <= '0;
      end else if (write_here) begin
        case (window_field)
          3'd0: base_q[23:0] <= base_low_word[31:8];
          3'd1: base_q[WIN_ADDR_W-1:24] <= base_high_word[15:0];
          3'd2: size_q[23:0] <= size_low_word[31:8];
          3'd3: size_q[WIN_ADDR_W-1:24] <= size_high_word[15:0];
          3'd4: begin
            valid_q <= window_control_word[0];
            granule_q <= window_control_word[11:8];
            node_count_q <= window_control_word[18:16];
            node_base_q <= window_control_word[29:24];
            port_q <= window_control_word[31:30];
          end
          default: ;
        endcase
      end
    end

    assign base[w] = base_q;
    assign size[w] = size_q;
    assign win_valid[w] = valid_q;
    assign granule[w] = granule_q;
    assign node_count[w] = node_count_q;
    assign node_base[w] = node_base_q;
    assign port[w] = port_q;
  end

  assign win_base = base;
  assign win_size = size;
  assign win_granule = granule;
  assign win_node_count = node_count;
  assign win_node_base = node_base;
  assign win_port = port;

  // drain after the reset release
  // The count starts at one so that draining lasts DRAIN_CYCLES cycles. It is
  // compared with the live register, so a smaller value written during the
  // drain ends it early, and once ended the drain stays ended until the next
  // core reset.
  logic        drain_clk;
  logic [15:0] drain_count;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!reset_n) begin
      drain_count <= 16'd1;
      draining <= 1'b1;
    end else if (drain_count >= cfg_drain_cycles) begin
      draining <= 1'b0;
    end else begin
      drain_count <= drain_count + 16'd1;
    end
  end

  // start of operation
  // The pools load once per core reset, one cycle ahead of running. A later
  // ENABLE toggle pauses issue without a reload, because the credits of the
  // packets in flight would otherwise be counted twice.
  logic start_ready;
  logic pools_loaded;

  assign start_ready = cfg_enable && !draining;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pools_loaded <= 1'b0;
      pool_load <= 1'b0;
      running <= 1'b0;
    end else begin
      pools_loaded <= pools_loaded || start_ready;
      pool_load <= start_ready && !pools_loaded;
      running <= start_ready && pools_loaded;
    end
  end

  // dropped responses, saturating
  logic        dropped_clk;
  logic [32:0] dropped_sum;

  assign dropped_sum = {1'b0, cfg_dropped} + 33'(response_dropped);

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (response_dropped != 2'd0 || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!reset_n) begin
      cfg_dropped <= '0;
    end else if (dropped_sum[32]) begin
      cfg_dropped <= '1;
    end else begin
      cfg_dropped <= dropped_sum[31:0];
    end
  end

  // read error log: hold the first error until software clears it
  logic error_clk;
  logic error_clear;
  logic error_capture;

  assign error_clear = take_write && select_error && request_wstrb[0] && request_wdata[0];
  assign error_capture = error_log_valid && !cfg_error_valid;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_capture || error_clear || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!reset_n) begin
      cfg_error_valid <= 1'b0;
    end else if (error_clear) begin
      cfg_error_valid <= 1'b0;
    end else if (error_capture) begin
      cfg_error_valid <= 1'b1;
    end
  end

  always_ff @(posedge error_clk) begin
    if (!reset_n) begin
      cfg_error_tag <= '0;
      cfg_error_node <= '0;
      cfg_error_addr <= '0;
    end else if (error_capture && !error_clear) begin
      cfg_error_tag <= error_log_tag;
      cfg_error_node <= error_log_node;
      cfg_error_addr <= error_log_addr;
    end
  end

endmodule
