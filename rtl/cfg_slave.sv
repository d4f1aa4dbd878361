// Configuration slave

module cfg_slave
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              core_rst_sync_n,
  input  logic                              core_rst_cfg_n,

  // AXI4-Lite slave
  input  logic                              s_axil_awvalid,
  output logic                              s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                       s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              s_axil_wvalid,
  output logic                              s_axil_wready,
  input  logic [31:0]                       s_axil_wdata,
  input  logic [3:0]                        s_axil_wstrb,
  output logic                              s_axil_bvalid,
  input  logic                              s_axil_bready,
  output logic [1:0]                        s_axil_bresp,
  input  logic                              s_axil_arvalid,
  output logic                              s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              s_axil_rvalid,
  input  logic                              s_axil_rready,
  output logic [31:0]                       s_axil_rdata,
  output logic [1:0]                        s_axil_rresp,

  // register access in the core domain
  output logic                              cfg_req,
  output logic                              cfg_req_write,
  output logic [9:0]                        cfg_req_addr,
  output logic [31:0]                       cfg_req_wdata,
  output logic [3:0]                        cfg_req_wstrb,
  input  logic                              cfg_ack,

  // register values for read back
  input  logic                              cfg_enable,
  input  logic                              draining,
  input  logic                              running,
  input  logic [15:0]                       cfg_drain_cycles,
  input  logic [DEST_CREDIT_W-1:0]          credit_init,
  input  logic [31:0]                       cfg_dropped,
  input  logic                              cfg_error_valid,
  input  logic [TAG_W-1:0]                  cfg_error_tag,
  input  logic [NODE_W-1:0]                 cfg_error_node,
  input  logic [ADDR_W-1:0]                 cfg_error_addr,
  input  logic [WINDOWS-1:0]                win_valid,
  input  logic [WINDOWS*(ADDR_W-8)-1:0]     win_base,
  input  logic [WINDOWS*(ADDR_W-8)-1:0]     win_size,
  input  logic [WINDOWS*GRANULE_W-1:0]      win_granule,
  input  logic [WINDOWS*NODE_COUNT_W-1:0]   win_node_count,
  input  logic [WINDOWS*NODE_W-1:0]         win_node_base,
  input  logic [WINDOWS*PORT_W-1:0]         win_port
);

  localparam int WIN_ADDR_W = ADDR_W - 8;

  logic reset_n;

  // re-register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  // transaction sequencing
  // A write is served before a read that was accepted with it. A request is
  // raised only after the core has withdrawn its previous acknowledge, and it
  // stays raised through a core reset, so the core takes it again once it
  // leaves reset and the response follows that access.
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic busy;
  logic launch_write;
  logic launch_read;
  logic complete;

  logic b_pending;
  logic r_pending;

  assign busy = cfg_req || b_pending || r_pending;
  assign launch_write = aw_held && w_held && !busy && !cfg_ack;
  assign launch_read = ar_held && !aw_held && !w_held && !busy && !cfg_ack;
  assign complete = cfg_req && cfg_ack;

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic write_started_next;
  logic busy_next;
  logic accept;

  assign aw_held_next = (aw_held || aw_take) && !launch_write;
  assign w_held_next = (w_held || w_take) && !launch_write;
  assign ar_held_next = (ar_held || ar_take) && !launch_read;
  assign write_started_next = aw_held_next || w_held_next;
  assign busy_next = launch_write || launch_read || cfg_req
                  || (b_pending && !s_axil_bready) || (r_pending && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // ready outputs
  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;
  logic reset_clear_n;

  assign accept = rst_n && core_rst_sync_n && !busy_next;

  always_ff @(posedge clk) begin
    aw_ready_q <= accept && !aw_held_next && (write_started_next || !ar_held_next);
    w_ready_q <= accept && !w_held_next && (write_started_next || !ar_held_next);
    ar_ready_q <= accept && !ar_held_next && !write_started_next;
  end

  // Gate the registered readies with both synchronizer outputs, which fall with their reset inputs, so that
  // no transfer is taken at the first cfg_clk edge of either reset.
  assign reset_clear_n = rst_n && core_rst_cfg_n;
  assign s_axil_awready = aw_ready_q && reset_clear_n;
  assign s_axil_wready = w_ready_q && reset_clear_n;
  assign s_axil_arready = ar_ready_q && reset_clear_n;

  // channel registers
  logic       channel_clk;
  logic [9:0] aw_addr;
  logic [9:0] ar_addr;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (aw_take || w_take || ar_take || launch_write || launch_read || complete),
    .test_enable (test_enable),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      cfg_req_wdata <= s_axil_wdata;
      cfg_req_wstrb <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr[11:2];
    end
    if (launch_write || launch_read) begin
      cfg_req_write <= launch_write;
      cfg_req_addr <= launch_write ? aw_addr : ar_addr;
    end
  end

  // request to the core, held until acknowledged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_req <= 1'b0;
    end else if (launch_write || launch_read) begin
      cfg_req <= 1'b1;
    end else if (complete) begin
      cfg_req <= 1'b0;
    end
  end

  // address decode
  logic                 legal;
  logic                 select_window;
  logic [WINDOW_W-1:0]  window_index;

  assign select_window = cfg_req_addr[9:8] == 2'b00 && (cfg_req_addr[7:6] == 2'b01 || cfg_req_addr[7:6] == 2'b10);
  assign legal = cfg_req_addr < 10'(12'h040 >> 2) || select_window;
  assign window_index = {cfg_req_addr[7], cfg_req_addr[5:3]};

  // read multiplexer
  logic [31:0] read_word;
  logic [31:0] window_word;

  always_comb begin
    window_word = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_index == WINDOW_W'(w)) begin
        case (cfg_req_addr[2:0])
          3'd0: window_word = {win_base[w*WIN_ADDR_W +: 24], 8'd0};
          3'd1: window_word = {16'd0, win_base[w*WIN_ADDR_W+24 +: 16]};
          3'd2: window_word = {win_size[w*WIN_ADDR_W +: 24], 8'd0};
          3'd3: window_word = {16'd0, win_size[w*WIN_ADDR_W+24 +: 16]};
          3'd4: window_word = {win_port[w*PORT_W +: PORT_W], win_node_base[w*NODE_W +: NODE_W], 5'd0,
                               win_node_count[w*NODE_COUNT_W +: NODE_COUNT_W], 4'd0,
                               win_granule[w*GRANULE_W +: GRANULE_W], 7'd0, win_valid[w]};
          default: window_word = '0;
        endcase
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (select_window) begin
      read_word = window_word;
    end else begin
      case ({cfg_req_addr, 2'b00})
        REG_ID: read_word = ID_VALUE;
        REG_CONTROL: read_word = {31'd0, cfg_enable};
        REG_STATUS: read_word = {30'd0, running, draining};
        REG_DRAIN_CYCLES: read_word = {16'd0, cfg_drain_cycles};
        REG_CREDIT_INIT: read_word = {26'd0, credit_init};
        REG_STREAMS: read_word = 32'(STREAMS);
        REG_DROPPED: read_word = cfg_dropped;
        REG_ERR_LOG: read_word = {8'd0, cfg_error_tag, 2'd0, cfg_error_node, 7'd0, cfg_error_valid};
        REG_ERR_ADDR_LO: read_word = cfg_error_addr[31:0];
        REG_ERR_ADDR_HI: read_word = {16'd0, cfg_error_addr[ADDR_W-1:32]};
        default: read_word = '0;
      endcase
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (complete && cfg_req_write) begin
        b_pending <= 1'b1;
      end else if (s_axil_bready) begin
        b_pending <= 1'b0;
      end
      if (complete && !cfg_req_write) begin
        r_pending <= 1'b1;
      end else if (s_axil_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  // drop the valids with the configuration synchronizer, ahead of the local reset
  assign s_axil_bvalid = b_pending && rst_n;
  assign s_axil_rvalid = r_pending && rst_n;

  always_ff @(posedge channel_clk) begin
    if (complete) begin
      s_axil_bresp <= legal ? RESP_OKAY : RESP_SLVERR;
      s_axil_rresp <= legal ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata <= legal ? read_word : '0;
    end
  end

endmodule
