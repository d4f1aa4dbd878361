// Top-level testbench of rls_initiator

module rls_initiator_tb;

  import rls_pkg::*;
  import rls_model_pkg::*;
  import rls_tb_pkg::*;

  localparam int NEVER = 32'h7FFF_FFFF;

  // address windows
  localparam bit [47:0] WIN0_BASE = 48'h0100_0000_0000;
  localparam bit [47:0] WIN0_SIZE = 48'h0000_0100_0000;
  localparam bit [47:0] WIN1_BASE = 48'h0200_0000_0000;
  localparam bit [47:0] WIN1_SIZE = 48'h0000_0010_0000;
  localparam bit [47:0] WIN2_BASE = 48'h0300_0000_0000;
  localparam bit [47:0] WIN2_SIZE = 48'h0000_0000_1800;
  localparam bit [47:0] WIN3_BASE = 48'h0400_0000_0000;
  localparam bit [47:0] WIN3_SIZE = 48'h0000_0010_0000;
  localparam bit [47:0] WIN4_BASE = 48'h0500_0000_0000;
  localparam bit [47:0] WIN4_SIZE = 48'h0000_0100_0000;
  localparam bit [47:0] UNMAPPED = 48'h0F00_0000_0000;
  localparam int SLOW_NODE = 50;

  // clocks and resets
  real period_ns = 0.68;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // scan
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // AXI4 slave
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [ID_W-1:0] s_axi_awid = '0;
  logic [ADDR_W-1:0] s_axi_awaddr = '0;
  logic [LEN_W-1:0] s_axi_awlen = '0;
  logic [2:0] s_axi_awsize = '0;
  logic [1:0] s_axi_awburst = '0;
  logic s_axi_awuser = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [DATA_W-1:0] s_axi_wdata = '0;
  logic [STRB_W-1:0] s_axi_wstrb = '0;
  logic s_axi_wlast = 1'b0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [ID_W-1:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [ID_W-1:0] s_axi_arid = '0;
  logic [ADDR_W-1:0] s_axi_araddr = '0;
  logic [LEN_W-1:0] s_axi_arlen = '0;
  logic [2:0] s_axi_arsize = '0;
  logic [1:0] s_axi_arburst = '0;
  logic s_axi_aruser = 1'b0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [ID_W-1:0] s_axi_rid;
  logic [DATA_W-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;

  // TX flit link
  logic tx_valid;
  logic tx_credit = 1'b0;
  logic tx_hdr_valid;
  logic [1:0] tx_hdr_type;
  logic [NODE_W-1:0] tx_hdr_node;
  logic [PORT_W-1:0] tx_hdr_port;
  logic [ADDR_W-1:0] tx_hdr_addr;
  logic [BEAT_W-1:0] tx_hdr_beat;
  logic [BEAT_W-1:0] tx_hdr_count;
  logic [TTAG_W-1:0] tx_hdr_tag;
  logic tx_data_valid;
  logic [DATA_W-1:0] tx_data;
  logic [STRB_W-1:0] tx_strb;
  logic tx_data_last;

  // RX flit link
  logic rx_valid = 1'b0;
  logic rx_credit;
  logic rx_rd_valid = 1'b0;
  logic [TTAG_W-1:0] rx_rd_tag = '0;
  logic [BEAT_W-1:0] rx_rd_beat = '0;
  logic rx_rd_error = 1'b0;
  logic [DATA_W-1:0] rx_rd_data = '0;
  logic rx_ack_valid = 1'b0;
  logic [TTAG_W-1:0] rx_ack_tag = '0;
  logic rx_ack_error = 1'b0;
  logic rx_cr_valid = 1'b0;
  logic [NODE_W-1:0] rx_cr_node = '0;

  // AXI4-Lite
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  rls_initiator dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awuser   (s_axi_awuser),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_aruser   (s_axi_aruser),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .tx_valid       (tx_valid),
    .tx_credit      (tx_credit),
    .tx_hdr_valid   (tx_hdr_valid),
    .tx_hdr_type    (tx_hdr_type),
    .tx_hdr_node    (tx_hdr_node),
    .tx_hdr_port    (tx_hdr_port),
    .tx_hdr_addr    (tx_hdr_addr),
    .tx_hdr_beat    (tx_hdr_beat),
    .tx_hdr_count   (tx_hdr_count),
    .tx_hdr_tag     (tx_hdr_tag),
    .tx_data_valid  (tx_data_valid),
    .tx_data        (tx_data),
    .tx_strb        (tx_strb),
    .tx_data_last   (tx_data_last),
    .rx_valid       (rx_valid),
    .rx_credit      (rx_credit),
    .rx_rd_valid    (rx_rd_valid),
    .rx_rd_tag      (rx_rd_tag),
    .rx_rd_beat     (rx_rd_beat),
    .rx_rd_error    (rx_rd_error),
    .rx_rd_data     (rx_rd_data),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_tag     (rx_ack_tag),
    .rx_ack_error   (rx_ack_error),
    .rx_cr_valid    (rx_cr_valid),
    .rx_cr_node     (rx_cr_node),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // run state

  string test_name = "workload";
  string test_list [$];
  int cycle = 0;
  int errors = 0;
  int test_start = 0;
  int watchdog_limit = 20000;
  string waiting_for = "start";
  event step_done;

  // reset tracking
  int core_reset_edges = 0;
  int core_reset_grace = 4;
  int rx_credits_after_release = 0;
  int core_release_step = -NEVER;
  int core_release_cfg_edge = -NEVER;
  int arready_rise_step = -1;
  int lite_ready_rise_step = -1;
  int cfg_reset_edges = 0;
  int cfg_release_step = -NEVER;
  int issue_allowed_step = NEVER;
  int pause_from = NEVER;
  int pause_until = NEVER;
  int drain_setting = 3000;

  // fabric settings
  int lat_min = 100;
  int lat_max = 400;
  int beat_jitter = 16;
  int beat_spacing = 0;
  int credit_lat_min = 20;
  int credit_lat_max = 120;
  int slow_credit_lat = 0;
  int hold_until_step = 0;
  int tx_return_delay = 2;
  int pool_size = 16;
  int stream_slots = 16;

  // link layer settings
  bit rx_oldest_first = 0;
  int rx_skip_percent = 0;

  // master settings
  int rready_percent = 100;
  int bready_percent = 100;
  int w_gap_percent = 0;
  bit random_strobes = 0;
  bit defer_model = 0;

  // per-packet rules by AXI address
  typedef struct {
    bit is_write;
    bit [47:0] low;
    bit [47:0] high;
    int latency;
  } latency_rule_t;

  typedef struct {
    bit is_write;
    bit [47:0] addr;
  } error_rule_t;

  localparam int INJECT_STALE = 0;
  localparam int INJECT_DUPLICATE = 1;

  typedef struct {
    int kind;
    bit is_write;
    bit [47:0] addr;
  } inject_rule_t;

  latency_rule_t latency_rules [$];
  error_rule_t error_rules [$];
  inject_rule_t inject_rules [$];

  // statistics
  int expected_dropped = 0;
  int injected_sent = 0;
  int duplicates_left = 0;
  int duplicates_planned = 0;
  bit [3:0] duplicated_beats [256];
  bit duplicated_acks [256];
  int request_latency_max = 0;
  int response_latency_max = 0;
  int reads_in_fabric = 0;
  int writes_in_fabric = 0;
  int reads_in_fabric_max = 0;
  int writes_in_fabric_max = 0;
  int node_busy [64];
  int node_busy_max [64];
  int fence_checks = 0;
  bit measuring = 0;
  int measure_start = 0;
  int measure_r_beats = 0;
  int measure_w_beats = 0;
  int measure_r_idle = 0;
  int measure_rx_starved = 0;
  int measure_rx_no_credit = 0;
  int measure_tx_no_credit = 0;
  int measure_ar_waiting = 0;
  int measure_ar_empty = 0;
  longint measure_reads_in_fabric = 0;
  longint measure_rx_turnaround = 0;
  int measure_rx_returns = 0;
  int rx_flit_steps [$];
  int rx_turnaround_min = NEVER;
  int r_beats_total = 0;
  int w_beats_total = 0;
  int burst_serial = 0;

  // reporting

  function automatic void note(string message);
    $display("[%6d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 12)
      $display("[%6d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0 && model_error_count_ok()) begin
      note($sformatf("done after %0d cycles", cycle));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic bit model_error_count_ok();
    return rls_model_pkg::error_count == 0;
  endfunction

  // cfg_clk divides core_clk by two, rising edges aligned

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns * 0.5ns);
      core_clk = 1'b0;
    end
  end

  // AXI4 master state

  tb_burst ar_queue [$];
  tb_burst aw_queue [$];
  tb_burst w_queue [$];
  tb_burst ar_current;
  tb_burst aw_current;
  bit w_presenting = 0;
  tb_burst rd_active [256][$];
  tb_burst wr_active [256][$];
  tb_burst read_open [$];
  tb_burst write_open [$];
  tb_burst fence_barrier [256][$];
  bit [511:0] r_held_data [256][$];
  bit [1:0] r_held_resp [256][$];
  bit r_held_last [256][$];
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  int writes_open [256];

  // model calls waiting for windows
  tb_burst deferred_burst [$];
  int deferred_beat [$];

  // stream slots seen on TX
  int stream_reads [128];
  bit stream_fenced [128];
  bit stream_write_error [128];
  int stream_writes [128];
  int stream_writes_peak [128];
  int fabric_pending [256];
  int bind_stream [256];
  bit bind_valid [256];
  int stream_owner [128];
  bit counting_slot_uses = 0;
  int slot_uses [128][SLOTS];

  // fabric state

  tb_response wheel [4096][$];
  tb_response ready_beats [$];
  tb_response ready_acks [$];
  tb_response ready_credits [$];
  tb_packet read_tags [256];
  tb_packet write_tags [256];
  bit generation_seen [2][256];
  bit [3:0] generation_last [2][256];
  int tag_uses [2][256];
  bit [31:0] slot_busy [128];
  tb_packet write_packet;
  int tx_credits_held = 0;
  int tx_credit_due [$];
  int rx_credits = 0;
  int abandoned_left = 0;

  // helpers

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic tb_burst make_burst(bit is_write, int id, bit [47:0] addr, int len, bit fence,
                                         int size, int burst_type);
    tb_burst b;

    b = new();
    b.serial = burst_serial++;
    b.is_write = is_write;
    b.id = id;
    b.addr = addr;
    b.len = len;
    b.fence = fence;
    b.size = size;
    b.burst_type = burst_type;
    b.present_step = cycle + 1;
    return b;
  endfunction

  // queue a read burst
  function automatic tb_burst read_burst(int id, bit [47:0] addr, int len, bit fence = 0,
                                         int size = 6, int burst_type = 1);
    tb_burst b;

    b = make_burst(0, id, addr, len, fence, size, burst_type);
    ar_queue.push_back(b);
    reads_outstanding++;
    return b;
  endfunction

  // queue a write burst and its W beats; a negative delay sends W first
  function automatic tb_burst write_burst(int id, bit [47:0] addr, int len, bit fence = 0,
                                          int size = 6, int burst_type = 1, int w_delay = 0);
    tb_burst b;

    b = make_burst(1, id, addr, len, fence, size, burst_type);
    b.w_delay = w_delay;
    if (w_delay < 0) begin
      b.w_step = b.present_step;
      b.present_step -= w_delay;
    end
    for (int i = 0; i <= len; i++) begin
      b.wdata.push_back(random_beat());
      b.wstrb.push_back(random_strobes ? {$urandom, $urandom} : '1);
    end
    aw_queue.push_back(b);
    w_queue.push_back(b);
    writes_outstanding++;
    writes_open[id]++;
    return b;
  endfunction

  function automatic bit quiet();
    return reads_outstanding == 0 && writes_outstanding == 0;
  endfunction

  // step every port between rising edges

  always @(negedge core_clk) begin
    cycle++;
    reset_step();
    master_step();
    fabric_tx_step();
    fabric_rx_step();
    if (cfg_clk)
      lite_step();
    else if (lite_direct)
      direct_step();
    if (cycle - test_start >= watchdog_limit) begin
      error($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
      finish_run();
    end
    if (errors > 12)
      finish_run();
    -> step_done;
  end

  // check outputs around resets
  function automatic void reset_step();
    bit core_quiet;
    bit lite_quiet;

    if (!core_rst_n)
      core_reset_edges++;
    if (!cfg_rst_n)
      cfg_reset_edges++;
    core_quiet = !core_rst_n ? core_reset_edges >= core_reset_grace : cycle <= core_release_step + 2;
    lite_quiet = !cfg_rst_n ? cfg_reset_edges >= 2 : cycle <= cfg_release_step + 4;
    lite_quiet |= !core_rst_n ? core_reset_edges >= 4 : cycle <= core_release_step + 1;
    if (core_quiet && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 ||
                       rx_credit !== 1'b0))
      error($sformatf("core reset: arready %b awready %b wready %b rx_credit %b, expected all low",
                      s_axi_arready, s_axi_awready, s_axi_wready, rx_credit));
    if (!core_rst_n && core_reset_edges >= core_reset_grace &&
        (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0 || tx_valid !== 1'b0))
      error($sformatf("core reset: rvalid %b bvalid %b tx_valid %b, expected all low", s_axi_rvalid,
                      s_axi_bvalid, tx_valid));

    // note when the readies first rise after a release
    if (core_rst_n && arready_rise_step < 0 && s_axi_arready === 1'b1)
      arready_rise_step = cycle;
    if (cfg_rst_n && cfg_clk && lite_ready_rise_step < 0 && s_axil_arready === 1'b1)
      lite_ready_rise_step = cycle;

    // check the RX credits after release
    if (core_rst_n && cycle == core_release_step + 12 && rx_credits_after_release < RX_QUEUE_DEPTH)
      error($sformatf("%0d RX credits returned in the 12 cycles after the release, expected %0d",
                      rx_credits_after_release, RX_QUEUE_DEPTH));
    if (cfg_clk && lite_quiet && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 ||
                                  s_axil_arready !== 1'b0))
      error($sformatf("reset: s_axil awready %b wready %b arready %b, expected all low",
                      s_axil_awready, s_axil_wready, s_axil_arready));
  endfunction

  // AXI4 master

  function automatic void master_step();
    bit ar_fire;
    bit aw_fire;
    bit w_fire;
    bit r_fire;
    bit b_fire;
    tb_burst b;

    if (!core_rst_n) begin
      s_axi_arvalid = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_rready = 0;
      s_axi_bready = 0;
      return;
    end

    // drive response readies
    s_axi_rready = chance(rready_percent);
    s_axi_bready = chance(bready_percent);

    // drive AR
    if (ar_current == null && ready_to_present(ar_queue))
      ar_current = ar_queue.pop_front();
    s_axi_arvalid = ar_current != null;
    if (ar_current != null) begin
      s_axi_arid = ar_current.id[7:0];
      s_axi_araddr = ar_current.addr;
      s_axi_arlen = ar_current.len[7:0];
      s_axi_arsize = ar_current.size[2:0];
      s_axi_arburst = ar_current.burst_type[1:0];
      s_axi_aruser = ar_current.fence;
    end

    // drive AW
    if (aw_current == null && ready_to_present(aw_queue)) begin
      aw_current = aw_queue.pop_front();
      if (aw_current.w_step < 0)
        aw_current.w_step = cycle + aw_current.w_delay;
    end
    s_axi_awvalid = aw_current != null;
    if (aw_current != null) begin
      s_axi_awid = aw_current.id[7:0];
      s_axi_awaddr = aw_current.addr;
      s_axi_awlen = aw_current.len[7:0];
      s_axi_awsize = aw_current.size[2:0];
      s_axi_awburst = aw_current.burst_type[1:0];
      s_axi_awuser = aw_current.fence;
    end

    // drive W in AW order
    if (!w_presenting && w_ready_to_present() && !chance(w_gap_percent))
      w_presenting = 1;
    s_axi_wvalid = w_presenting;
    if (w_presenting) begin
      b = w_queue[0];
      s_axi_wdata = b.wdata[b.w_next];
      s_axi_wstrb = b.wstrb[b.w_next];
      s_axi_wlast = b.w_next == b.len;
    end

    // find transfers at the coming edge
    aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    if (measuring) begin
      measure_ar_waiting += s_axi_arvalid && !ar_fire;
      measure_ar_empty += !s_axi_arvalid;
    end
    w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
    b_fire = s_axi_bready && s_axi_bvalid === 1'b1;

    // take AW before AR of the same cycle
    if (aw_fire) begin
      accept_burst(aw_current);
      aw_current = null;
    end
    if (ar_fire) begin
      accept_burst(ar_current);
      ar_current = null;
    end
    if (w_fire)
      w_beat_done();
    if (b_fire)
      b_done();
    if (r_fire)
      r_done();
  endfunction

  // Test the size before touching an element, because Verilator may evaluate both
  // sides of && and an empty queue yields a null handle.
  function automatic bit ready_to_present(tb_burst queue [$]);
    if (queue.size() == 0)
      return 0;
    return queue[0].present_step <= cycle;
  endfunction

  function automatic bit w_ready_to_present();
    if (w_queue.size() == 0)
      return 0;
    return w_queue[0].w_step >= 0 && w_queue[0].w_step <= cycle;
  endfunction

  function automatic void accept_burst(tb_burst b);
    b.accept_step = cycle;
    b.w_early = b.w_next;
    if (b.is_write)
      wr_active[b.id].push_back(b);
    else
      rd_active[b.id].push_back(b);

    // collect the writes ahead of a fence
    if (b.fence) begin
      fence_barrier[b.id].delete();
      for (int i = 0; i < wr_active[b.id].size(); i++)
        if (wr_active[b.id][i] != b && wr_active[b.id][i].response_step < 0)
          fence_barrier[b.id].push_back(wr_active[b.id][i]);
    end
    for (int i = 0; i < fence_barrier[b.id].size(); i++)
      if (fence_barrier[b.id][i].response_step < 0)
        b.barrier.push_back(fence_barrier[b.id][i]);

    if (defer_model) begin
      deferred_burst.push_back(b);
      deferred_beat.push_back(-1);
    end
    else
      model_accept(b);
  endfunction

  // map the burst and tell the model
  function automatic void model_accept(tb_burst b);
    b.packets = map_burst(b.addr, b.len, b.size, b.burst_type);
    b.error = b.packets[0].error;
    if (b.is_write) begin
      push_write(b.id, b.addr, b.len, b.size, b.burst_type);
      for (int i = 0; i < b.w_early; i++)
        check_model(push_w(b.wdata[i], b.wstrb[i]));
    end
    else
      push_read(b.id, b.addr, b.len, b.size, b.burst_type);
    if (b.error)
      return;
    b.unissued = b.packets.size();
    b.acks_left = b.packets.size();
    foreach (b.packets[p]) begin
      b.issued.push_back(0);
      b.fabric.push_back(null);
    end
    fabric_pending[b.id]++;
    if (b.is_write)
      write_open.push_back(b);
    else
      read_open.push_back(b);
  endfunction

  function automatic void model_flush();
    tb_burst b;
    int beat;

    defer_model = 0;
    while (deferred_burst.size() > 0) begin
      b = deferred_burst.pop_front();
      beat = deferred_beat.pop_front();
      if (beat < 0)
        model_accept(b);
      else
        check_model(push_w(b.wdata[beat], b.wstrb[beat]));
    end
  endfunction

  function automatic void check_model(bit ok);
    if (!ok)
      error(rls_model_pkg::last_error);
  endfunction

  function automatic void w_beat_done();
    tb_burst b;

    b = w_queue[0];
    w_presenting = 0;
    if (measuring)
      measure_w_beats++;
    w_beats_total++;
    // keep a beat ahead of its AW for the model
    if (b.accept_step < 0)
      b.w_next++;
    else if (defer_model) begin
      deferred_burst.push_back(b);
      deferred_beat.push_back(b.w_next);
      b.w_next++;
    end
    else begin
      b.w_next++;
      check_model(push_w(b.wdata[b.w_next - 1], b.wstrb[b.w_next - 1]));
    end
    if (b.w_next > b.len)
      void'(w_queue.pop_front());
  endfunction

  function automatic void b_done();
    tb_burst b;
    int id;

    id = int'(s_axi_bid);
    check_model(check_b(id, s_axi_bresp));
    if (wr_active[id].size() == 0)
      return;
    b = wr_active[id].pop_front();
    writes_open[id]--;
    if (!b.error && b.acks_left > 0)
      error($sformatf("B of ID %0d (burst at 0x%0h) before the fabric acknowledged %0d of its packets",
                      id, b.addr, b.acks_left));
    if (!b.error)
      foreach (b.fabric[p]) begin
        stream_writes[b.fabric[p].ttag[14:8]]--;
        duplicate_ack(b.fabric[p]);
      end
    b.response_step = cycle;
    writes_outstanding--;
  endfunction

  // Hold R beats per ID and pass them to the model a packet at a time. Its scoreboard
  // follows one packet at a time, while R beats of different IDs interleave.
  function automatic void hold_r(int id, bit [511:0] data, bit [1:0] resp, bit last);
    r_held_data[id].push_back(data);
    r_held_resp[id].push_back(resp);
    r_held_last[id].push_back(last);
  endfunction

  function automatic void release_r(int id);
    while (r_held_data[id].size() > 0)
      check_model(check_r(id, r_held_data[id].pop_front(), r_held_resp[id].pop_front(),
                          r_held_last[id].pop_front()));
  endfunction

  function automatic void r_done();
    tb_burst b;
    tb_packet packet;
    int id;
    int beat;
    int offset;
    int latency;
    bit packet_end;

    id = int'(s_axi_rid);
    if (measuring)
      measure_r_beats++;
    r_beats_total++;
    hold_r(id, s_axi_rdata, s_axi_rresp, s_axi_rlast);
    if (rd_active[id].size() == 0) begin
      release_r(id);
      return;
    end
    b = rd_active[id][0];
    beat = b.beats_done;
    packet_end = b.error || s_axi_rlast || beat >= b.len;
    foreach (b.packets[p])
      packet_end |= beat == b.packets[p].last;
    if (packet_end)
      release_r(id);

    // check the beat arrived and measure it
    if (!b.error) begin
      foreach (b.packets[p])
        if (beat >= b.packets[p].first && beat <= b.packets[p].last)
          packet = b.fabric[p];
      if (packet == null)
        error($sformatf("R beat %0d of ID %0d before its packet left on TX", beat, id));
      else begin
        offset = beat - b.packets[packet.index].first;
        if (packet.sent_step[offset] < 0)
          error($sformatf("R beat %0d of ID %0d before its response beat arrived", beat, id));
        else begin
          latency = cycle - (packet.sent_step[offset] + 1);
          if (latency > response_latency_max)
            response_latency_max = latency;
        end
        if (beat == b.packets[packet.index].last)
          duplicate_read(packet);
      end
    end

    b.beats_done++;
    if (b.beats_done > b.len) begin
      void'(rd_active[id].pop_front());
      b.response_step = cycle;
      reads_outstanding--;
    end
  endfunction

  // fabric, TX side

  function automatic void fabric_tx_step();
    if (!core_rst_n) begin
      tx_credit = 0;
      return;
    end

    if (tx_valid === 1'b1) begin
      if (tx_hdr_valid !== 1'b1 && tx_data_valid !== 1'b1)
        error("tx_valid without a header or data slot");
      if (tx_credits_held <= 0)
        error("flit sent without a TX credit");
      else
        tx_credits_held--;
      tx_credit_due.push_back(cycle + tx_return_delay);
      if (tx_hdr_valid === 1'b1) begin
        if (cycle < issue_allowed_step)
          error($sformatf("packet issued before the block runs (allowed from cycle %0d)", issue_allowed_step));
        if (cycle >= pause_from && cycle < pause_until)
          error("packet issued while CONTROL.ENABLE is 0");
        if (tx_hdr_addr[5:0] != 0)
          error($sformatf("header address 0x%0h is not beat aligned", tx_hdr_addr));
        if (abandoned_left > 0)
          error($sformatf("packet issued while %0d responses of abandoned packets are still in the fabric",
                          abandoned_left));
        case (tx_hdr_type)
          HDR_READ: read_header();
          HDR_WRITE: write_header();
          default: error($sformatf("header type %0d", tx_hdr_type));
        endcase
      end
      if (tx_data_valid === 1'b1)
        write_beat();
      else if (write_packet != null)
        error("write packet beats not in consecutive flits");
    end
    else if (tx_hdr_valid === 1'b1 || tx_data_valid === 1'b1)
      error("header or data slot valid without tx_valid");

    // return link credits
    tx_credit = 0;
    if (tx_credit_due.size() > 0 && tx_credit_due[0] <= cycle) begin
      void'(tx_credit_due.pop_front());
      tx_credit = 1;
      tx_credits_held++;
    end
  endfunction

  // match a header to the oldest unissued packet
  function automatic bit match_packet(bit is_write, output tb_burst found, output int index);
    tb_burst b;
    model_packet_t p;

    found = null;
    index = -1;

    // expect writes in AW order
    if (is_write && write_open.size() > 0) begin
      b = write_open[0];
      foreach (b.packets[k])
        if (!b.issued[k]) begin
          p = b.packets[k];
          if (p.node == int'(tx_hdr_node) && p.port == int'(tx_hdr_port) && p.addr == tx_hdr_addr &&
              p.beat == int'(tx_hdr_beat) && p.count == int'(tx_hdr_count)) begin
            found = b;
            index = k;
            return 1;
          end
          error($sformatf("write packet node %0d addr 0x%0h out of AW order, expected node %0d addr 0x%0h of ID %0d",
                          tx_hdr_node, tx_hdr_addr, p.node, p.addr, b.id));
          break;
        end
    end
    for (int i = 0; i < (is_write ? write_open.size() : read_open.size()); i++) begin
      b = is_write ? write_open[i] : read_open[i];
      foreach (b.packets[k]) begin
        p = b.packets[k];
        if (!b.issued[k] && p.node == int'(tx_hdr_node) && p.port == int'(tx_hdr_port) &&
            p.addr == tx_hdr_addr && p.beat == int'(tx_hdr_beat) && p.count == int'(tx_hdr_count)) begin
          found = b;
          index = k;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // check order, fences, stream slots and node buffers
  function automatic void header_common(tb_burst b, int index, tb_packet packet);
    int stream;
    int latency;

    b.issued[index] = 1;
    b.fabric[index] = packet;
    b.unissued--;
    b.unfinished++;
    if (b.unissued == 0) begin
      if (b.is_write) begin
        foreach (write_open[i])
          if (write_open[i] == b) begin
            write_open.delete(i);
            break;
          end
      end
      else begin
        foreach (read_open[i])
          if (read_open[i] == b) begin
            read_open.delete(i);
            break;
          end
      end
    end

    // measure the request latency
    if (b.first_flit_step < 0) begin
      b.first_flit_step = cycle;
      latency = cycle - (b.accept_step + 1);
      if (latency > request_latency_max)
        request_latency_max = latency;
    end

    // check the fence barrier
    if (b.fence)
      stream_fenced[int'(packet.ttag[14:8])] = 1;
    foreach (b.barrier[i]) begin
      fence_checks++;
      if (!b.barrier[i].error && (b.barrier[i].last_ack_step < 0 || b.barrier[i].last_ack_step + 1 >= cycle))
        error($sformatf("ID %0d packet at 0x%0h left before the acknowledge of the write at 0x%0h ahead of its fence",
                        b.id, b.addr + 48'(b.packets[index].first * 64), b.barrier[i].addr));
    end

    // check stream slots
    stream = int'(packet.ttag[14:8]);
    if (bind_valid[b.id] && bind_stream[b.id] != stream)
      error($sformatf("ID %0d moved from stream %0d to %0d while busy with %0d reads and %0d writes open, %0d of them not yet through the fabric",
                      b.id, bind_stream[b.id], stream, rd_active[b.id].size(), wr_active[b.id].size(),
                      fabric_pending[b.id]));
    if (stream_owner[stream] >= 0 && stream_owner[stream] != b.id)
      error($sformatf("stream %0d used by ID %0d while ID %0d is busy on it", stream, b.id,
                      stream_owner[stream]));
    if (bind_valid[b.id] && stream_owner[bind_stream[b.id]] == b.id)
      stream_owner[bind_stream[b.id]] = -1;
    bind_valid[b.id] = 1;
    bind_stream[b.id] = stream;
    stream_owner[stream] = b.id;

    // check the node buffer
    node_busy[packet.node]++;
    if (node_busy[packet.node] > node_busy_max[packet.node])
      node_busy_max[packet.node] = node_busy[packet.node];
    if (node_busy[packet.node] > pool_size)
      error($sformatf("node %0d holds %0d packets, its pool is %0d", packet.node, node_busy[packet.node],
                      pool_size));
  endfunction

  function automatic int packet_latency(tb_burst b, int index, bit is_write);
    bit [47:0] addr;

    addr = b.addr + 48'(b.packets[index].first * 64);
    foreach (latency_rules[i])
      if (latency_rules[i].is_write == is_write && addr >= latency_rules[i].low && addr < latency_rules[i].high)
        return latency_rules[i].latency;
    return $urandom_range(lat_min, lat_max);
  endfunction

  function automatic bit injected(int kind, tb_burst b, int index, bit is_write);
    bit [47:0] addr;

    addr = b.addr + 48'(b.packets[index].first * 64);
    foreach (inject_rules[i])
      if (inject_rules[i].kind == kind && inject_rules[i].is_write == is_write &&
          inject_rules[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic bit error_beat(bit is_write, bit [47:0] addr);
    foreach (error_rules[i])
      if (error_rules[i].is_write == is_write && error_rules[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic void schedule(tb_response response, int due);
    if (hold_until_step > cycle && due < hold_until_step)
      due = hold_until_step + $urandom_range(0, 200);
    if (due <= cycle)
      due = cycle + 1;
    if (due > cycle + 4000)
      due = cycle + 4000;
    wheel[due % 4096].push_back(response);
  endfunction

  function automatic tb_response new_response(int kind, tb_packet packet, int beat);
    tb_response response;

    response = new();
    response.kind = kind;
    response.packet = packet;
    response.ttag = packet.ttag;
    response.beat = beat;
    response.offset = packet.beat + beat;
    response.node = packet.node;
    if (kind == RESPONSE_BEAT) begin
      response.error = packet.error[beat];
      response.data = packet.data[beat];
    end
    else if (kind == RESPONSE_ACK)
      response.error = packet.error[0];
    return response;
  endfunction

  // copy a response with the previous generation
  function automatic tb_response stale_copy(tb_response live);
    tb_response copy;

    copy = new();
    copy.kind = live.kind;
    copy.ttag = live.ttag;
    copy.ttag[23:20] = live.ttag[23:20] - 4'd1;
    copy.beat = live.beat;
    copy.offset = live.offset;
    copy.error = 0;
    copy.data = ~live.data;
    copy.droppable = 1;
    return copy;
  endfunction

  // Send each response of a finished packet once more. The packet's R beats or its
  // burst's B are already out, so the tag is free or carries a newer generation.
  function automatic void duplicate_read(tb_packet packet);
    tb_response copy;

    if (duplicates_left <= 0)
      return;
    for (int i = 0; i <= packet.count; i++) begin
      copy = new();
      copy.kind = RESPONSE_BEAT;
      copy.ttag = packet.ttag;
      copy.beat = i;
      copy.offset = packet.beat + i;
      copy.error = 0;
      copy.data = ~packet.data[i];
      copy.droppable = 1;
      schedule(copy, cycle + $urandom_range(2, 60));
      duplicated_beats[packet.ttag[7:0]][copy.offset] = 1;
      duplicates_planned++;
      duplicates_left--;
    end
  endfunction

  function automatic void duplicate_ack(tb_packet packet);
    tb_response copy;

    if (duplicates_left <= 0 || packet == null)
      return;
    copy = new();
    copy.kind = RESPONSE_ACK;
    copy.ttag = packet.ttag;
    copy.error = 0;
    copy.droppable = 1;
    schedule(copy, cycle + $urandom_range(2, 60));
    duplicated_acks[packet.ttag[7:0]] = 1;
    duplicates_planned++;
    duplicates_left--;
  endfunction

  function automatic void credit_return(tb_packet packet);
    tb_response credit;
    int latency;

    credit = new();
    credit.kind = RESPONSE_CREDIT;
    credit.node = packet.node;
    latency = packet.node == SLOW_NODE && slow_credit_lat > 0 ? slow_credit_lat
                                                              : $urandom_range(credit_lat_min, credit_lat_max);
    if (hold_until_step > cycle)
      wheel[(cycle + latency) % 4096].push_back(credit);
    else
      schedule(credit, cycle + latency);
  endfunction

  // each allocation of a tag advances its generation by one
  function automatic void check_generation(bit is_write, int tag, bit [3:0] generation);
    string kind;

    kind = "read";
    if (is_write)
      kind = "write";
    if (generation_seen[is_write][tag] && generation != generation_last[is_write][tag] + 4'd1)
      error($sformatf("%s tag %0d sent with generation %0d after %0d", kind, tag, generation,
                      generation_last[is_write][tag]));
    generation_seen[is_write][tag] = 1;
    generation_last[is_write][tag] = generation;
    tag_uses[is_write][tag]++;
  endfunction

  function automatic void clear_tag_history();
    foreach (tag_uses[kind, tag]) begin
      generation_seen[kind][tag] = 0;
      tag_uses[kind][tag] = 0;
    end
    foreach (stream_reads[s]) begin
      stream_reads[s] = 0;
      stream_writes[s] = 0;
    end
  endfunction

  // report how far the run spread over tags and stream slots
  function automatic void report_spread();
    int reused [2];
    int least;

    reused = '{0, 0};
    foreach (tag_uses[kind, tag])
      reused[kind] += tag_uses[kind][tag] >= 2;
    least = NEVER;
    for (int s = 0; s < stream_slots; s++)
      if (stream_reads[s] < least)
        least = stream_reads[s];
    note($sformatf("tags allocated twice or more: %0d read, %0d write; fewest read packets on a stream slot %0d",
                   reused[0], reused[1], least));
  endfunction

  function automatic void read_header();
    tb_burst b;
    tb_packet packet;
    tb_response response;
    int index;
    int tag;
    int stream;
    int slot;
    int latency;
    bit [47:0] beat_addr;

    tag = int'(tx_hdr_tag[7:0]);
    stream = int'(tx_hdr_tag[14:8]);
    slot = int'(tx_hdr_tag[19:15]);
    if (read_tags[tag] != null)
      error($sformatf("read tag %0d reused while its packet is outstanding", tag));
    check_generation(0, tag, tx_hdr_tag[23:20]);
    stream_reads[stream]++;
    if (counting_slot_uses)
      slot_uses[stream][slot]++;
    if (!match_packet(0, b, index)) begin
      error($sformatf("read header node %0d port %0d addr 0x%0h beat %0d count %0d matches no request",
                      tx_hdr_node, tx_hdr_port, tx_hdr_addr, tx_hdr_beat, tx_hdr_count));
      return;
    end
    if (slot_busy[stream][slot])
      error($sformatf("stream %0d arrival slot %0d reused while outstanding", stream, slot));
    slot_busy[stream][slot] = 1;

    packet = new();
    packet.burst = b;
    packet.index = index;
    packet.is_write = 0;
    packet.ttag = tx_hdr_tag;
    packet.node = int'(tx_hdr_node);
    packet.port = int'(tx_hdr_port);
    packet.addr = tx_hdr_addr;
    packet.beat = int'(tx_hdr_beat);
    packet.count = int'(tx_hdr_count);
    packet.responses_left = packet.count + 1;
    for (int i = 0; i < 4; i++) begin
      packet.sent_step[i] = -1;
      packet.data[i] = 0;
      packet.error[i] = 0;
    end
    for (int i = 0; i <= packet.count; i++) begin
      packet.data[i] = mem_read(packet.node, packet.addr + 48'(i * 64));
      beat_addr = b.addr + 48'((b.packets[index].first + i) * 64);
      packet.error[i] = error_beat(0, beat_addr);
    end
    check_model(fabric_read(packet.node, packet.port, packet.addr, packet.beat, packet.count,
                            packet.data, packet.error));
    header_common(b, index, packet);
    read_tags[tag] = packet;
    reads_in_fabric++;
    if (reads_in_fabric > reads_in_fabric_max)
      reads_in_fabric_max = reads_in_fabric;

    // schedule beats in any order
    latency = packet_latency(b, index, 0);
    for (int i = 0; i <= packet.count; i++) begin
      response = new_response(RESPONSE_BEAT, packet, i);
      schedule(response, cycle + latency + (beat_spacing > 0 ? i * beat_spacing : $urandom_range(0, beat_jitter)));
      if (injected(INJECT_STALE, b, index, 0))
        schedule(stale_copy(response), cycle + 10 + i);
    end
    credit_return(packet);
  endfunction

  function automatic void write_header();
    tb_burst b;
    tb_packet packet;
    int index;
    int tag;
    int stream;

    tag = int'(tx_hdr_tag[7:0]);
    if (write_packet != null)
      error("write header before the last beat of the previous write packet");
    if (tx_data_valid !== 1'b1)
      error("write header without its first beat");
    if (tx_hdr_tag[19:15] != 0)
      error($sformatf("write header slot field %0d, expected zero", tx_hdr_tag[19:15]));
    if (write_tags[tag] != null)
      error($sformatf("write tag %0d reused while its packet is outstanding", tag));
    check_generation(1, tag, tx_hdr_tag[23:20]);
    stream = int'(tx_hdr_tag[14:8]);
    stream_writes[stream]++;
    if (stream_writes[stream] > stream_writes_peak[stream])
      stream_writes_peak[stream] = stream_writes[stream];

    packet = new();
    packet.is_write = 1;
    packet.ttag = tx_hdr_tag;
    packet.node = int'(tx_hdr_node);
    packet.port = int'(tx_hdr_port);
    packet.addr = tx_hdr_addr;
    packet.beat = int'(tx_hdr_beat);
    packet.count = int'(tx_hdr_count);
    packet.responses_left = 1;
    for (int i = 0; i < 4; i++) begin
      packet.sent_step[i] = -1;
      packet.data[i] = 0;
      packet.wstrb[i] = 0;
      packet.error[i] = 0;
    end
    write_packet = packet;
    if (!match_packet(1, b, index)) begin
      error($sformatf("write header node %0d port %0d addr 0x%0h beat %0d count %0d matches no request",
                      tx_hdr_node, tx_hdr_port, tx_hdr_addr, tx_hdr_beat, tx_hdr_count));
      return;
    end
    packet.burst = b;
    packet.index = index;
    header_common(b, index, packet);
    write_tags[tag] = packet;
    writes_in_fabric++;
    if (writes_in_fabric > writes_in_fabric_max)
      writes_in_fabric_max = writes_in_fabric;
  endfunction

  function automatic void write_beat();
    tb_packet packet;
    tb_response response;
    bit last;
    bit [47:0] beat_addr;

    packet = write_packet;
    if (packet == null) begin
      error("write beat outside a write packet");
      return;
    end
    packet.data[packet.wbeats] = tx_data;
    packet.wstrb[packet.wbeats] = tx_strb;
    packet.wbeats++;
    last = packet.wbeats == packet.count + 1;
    if (tx_data_last !== last)
      error($sformatf("tx_data_last %b on beat %0d of a %0d-beat write packet", tx_data_last,
                      packet.wbeats - 1, packet.count + 1));
    if (!last)
      return;
    write_packet = null;
    if (packet.burst == null)
      return;

    // check, write and acknowledge the packet
    for (int i = 0; i <= packet.count; i++) begin
      beat_addr = packet.burst.addr + 48'((packet.burst.packets[packet.index].first + i) * 64);
      packet.error[0] |= error_beat(1, beat_addr);
    end
    if (packet.error[0] && packet.index < packet.burst.packets.size() - 1)
      stream_write_error[int'(packet.ttag[14:8])] = 1;
    check_model(fabric_write(packet.node, packet.port, packet.addr, packet.beat, packet.count,
                             packet.data, packet.wstrb, packet.error[0]));
    response = new_response(RESPONSE_ACK, packet, 0);
    schedule(response, cycle + packet_latency(packet.burst, packet.index, 1));
    if (injected(INJECT_STALE, packet.burst, packet.index, 1))
      schedule(stale_copy(response), cycle + 10);
    credit_return(packet);
  endfunction

  // fabric, RX side

  // take one of the oldest few
  function automatic tb_response take(int kind);
    tb_response response;
    int count;
    int pick;

    count = kind == RESPONSE_BEAT ? ready_beats.size() : ready_acks.size();
    if (count == 0)
      return null;

    // in an ordered link, the oldest and now and then any other
    if (rx_oldest_first)
      pick = count > 1 && chance(rx_skip_percent) ? $urandom_range(1, count - 1) : 0;
    else
      pick = $urandom_range(0, count > 16 ? 15 : count - 1);
    if (kind == RESPONSE_BEAT) begin
      response = ready_beats[pick];
      ready_beats.delete(pick);
    end
    else begin
      response = ready_acks[pick];
      ready_acks.delete(pick);
    end
    return response;
  endfunction

  function automatic void fabric_rx_step();
    bit returned;

    // count a returned credit from the next cycle
    returned = core_rst_n && rx_credit === 1'b1;
    send_flit();
    if (returned) begin
      rx_credits++;
      rx_credits_after_release++;

      // measure the credit turnaround
      if (rx_credits_after_release > RX_QUEUE_DEPTH && rx_flit_steps.size() > 0) begin
        if (measuring) begin
          measure_rx_turnaround += cycle - rx_flit_steps[0];
          measure_rx_returns++;
        end
        if (cycle - rx_flit_steps[0] < rx_turnaround_min)
          rx_turnaround_min = cycle - rx_flit_steps[0];
        void'(rx_flit_steps.pop_front());
      end
      if (rx_credits > RX_QUEUE_DEPTH)
        error($sformatf("the block returned %0d RX credits, its queue holds %0d", rx_credits,
                        RX_QUEUE_DEPTH));
    end
  endfunction

  function automatic void send_flit();
    tb_response beat;
    tb_response ack;
    tb_response credit;
    int slot;

    // collect responses due
    slot = cycle % 4096;
    for (int i = 0; i < wheel[slot].size(); i++)
      case (wheel[slot][i].kind)
        RESPONSE_BEAT: ready_beats.push_back(wheel[slot][i]);
        RESPONSE_ACK: ready_acks.push_back(wheel[slot][i]);
        default: ready_credits.push_back(wheel[slot][i]);
      endcase
    wheel[slot].delete();

    rx_valid = 0;
    rx_rd_valid = 0;
    rx_ack_valid = 0;
    rx_cr_valid = 0;

    // count where the read stream waits
    if (measuring) begin
      measure_rx_starved += ready_beats.size() == 0;
      measure_rx_no_credit += ready_beats.size() > 0 && rx_credits == 0;
      measure_tx_no_credit += tx_credits_held == 0;
      measure_r_idle += s_axi_rvalid !== 1'b1;
      measure_reads_in_fabric += reads_in_fabric;
    end
    if (!core_rst_n || rx_credits == 0)
      return;

    // send a beat, an acknowledge and a credit
    beat = take(RESPONSE_BEAT);
    ack = take(RESPONSE_ACK);
    if (ready_credits.size() > 0)
      credit = ready_credits.pop_front();
    if (beat == null && ack == null && credit == null)
      return;
    rx_valid = 1;
    rx_credits--;
    rx_flit_steps.push_back(cycle);
    if (beat != null) begin
      rx_rd_valid = 1;
      rx_rd_tag = beat.ttag;
      rx_rd_beat = beat.offset[1:0];
      rx_rd_error = beat.error;
      rx_rd_data = beat.data;
      response_sent(beat);
    end
    if (ack != null) begin
      rx_ack_valid = 1;
      rx_ack_tag = ack.ttag;
      rx_ack_error = ack.error;
      response_sent(ack);
    end
    if (credit != null) begin
      rx_cr_valid = 1;
      rx_cr_node = credit.node[5:0];
      node_busy[credit.node]--;
    end
  endfunction

  function automatic void response_sent(tb_response response);
    tb_packet packet;
    tb_burst b;
    tb_response copy;

    if (response.droppable) begin
      expected_dropped++;
      if (response.packet == null)
        injected_sent++;
    end
    packet = response.packet;
    if (packet == null)
      return;
    if (packet.abandoned) begin
      abandoned_left--;
      return;
    end
    packet.sent_step[response.beat] = cycle;
    packet.responses_left--;
    b = packet.burst;
    if (response.kind == RESPONSE_ACK && b != null) begin
      b.acks_left--;
      if (b.acks_left == 0)
        b.last_ack_step = cycle;
    end
    if (packet.responses_left > 0)
      return;

    // retire the packet
    if (packet.is_write) begin
      write_tags[packet.ttag[7:0]] = null;
      writes_in_fabric--;
    end
    else begin
      read_tags[packet.ttag[7:0]] = null;
      slot_busy[packet.ttag[14:8]][packet.ttag[19:15]] = 0;
      reads_in_fabric--;
    end
    if (b == null)
      return;
    if (injected(INJECT_DUPLICATE, b, packet.index, packet.is_write)) begin
      copy = new();
      copy.kind = response.kind;
      copy.ttag = response.ttag;
      copy.beat = response.beat;
      copy.offset = response.offset;
      copy.error = 0;
      copy.data = ~response.data;
      copy.droppable = 1;
      copy.node = response.node;
      schedule(copy, cycle + 150);
    end
    b.unfinished--;
    if (b.unissued == 0 && b.unfinished == 0) begin
      fabric_pending[b.id]--;
      if (fabric_pending[b.id] == 0) begin
        bind_valid[b.id] = 0;
        if (stream_owner[bind_stream[b.id]] == b.id)
          stream_owner[bind_stream[b.id]] = -1;
      end
    end
  endfunction

  // reset the crossbar port and the link layer with the block

  function automatic void abandon_all();
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    ar_current = null;
    aw_current = null;
    w_presenting = 0;
    read_open.delete();
    write_open.delete();
    deferred_burst.delete();
    deferred_beat.delete();
    foreach (rd_active[id]) begin
      rd_active[id].delete();
      wr_active[id].delete();
      r_held_data[id].delete();
      r_held_resp[id].delete();
      r_held_last[id].delete();
      fence_barrier[id].delete();
      fabric_pending[id] = 0;
      bind_valid[id] = 0;
      writes_open[id] = 0;
    end
    foreach (stream_owner[s]) begin
      stream_owner[s] = -1;
      slot_busy[s] = 0;
    end
    reads_outstanding = 0;
    writes_outstanding = 0;

    // drop a partial write packet
    if (write_packet != null) begin
      if (write_packet.burst != null)
        node_busy[write_packet.node]--;
      write_tags[write_packet.ttag[7:0]] = null;
      write_packet = null;
    end

    // mark responses in flight as dropped
    foreach (read_tags[t]) begin
      if (read_tags[t] != null)
        abandon_packet(read_tags[t]);
      if (write_tags[t] != null)
        abandon_packet(write_tags[t]);
      read_tags[t] = null;
      write_tags[t] = null;
    end
    reads_in_fabric = 0;
    writes_in_fabric = 0;
    foreach (wheel[slot])
      for (int i = 0; i < wheel[slot].size(); i++)
        wheel[slot][i].droppable |= wheel[slot][i].kind != RESPONSE_CREDIT;
    foreach (ready_beats[i])
      ready_beats[i].droppable = 1;
    foreach (ready_acks[i])
      ready_acks[i].droppable = 1;

    tx_credit_due.delete();
    tx_credits_held = 0;
    rx_credits = 0;
    rx_credits_after_release = 0;
    rx_flit_steps.delete();
    expected_dropped = 0;
    issue_allowed_step = NEVER;
    clear_tag_history();
    model_reset();
  endfunction

  function automatic void abandon_packet(tb_packet packet);
    packet.abandoned = 1;
    packet.burst = null;
    abandoned_left += packet.responses_left;
  endfunction

  // AXI4-Lite master

  bit lite_busy = 0;
  bit lite_is_write = 0;
  bit [11:0] lite_addr = 0;
  bit [31:0] lite_wdata = 0;
  bit [31:0] lite_rdata = 0;
  bit [1:0] lite_resp = 0;
  bit lite_aw_done = 0;
  bit lite_w_done = 0;
  bit lite_abandoned = 0;
  int lite_present_step = 0;
  int lite_accept_step = -1;
  int lite_w_step = 0;
  int lite_aw_step = 0;

  // a read raced against the write in progress
  bit race_busy = 0;
  bit race_ar_done = 0;
  int race_present_step = 0;
  int race_accept_step = -1;
  int race_done_step = -1;
  bit [11:0] race_addr = 0;
  bit [31:0] race_rdata = 0;
  bit [1:0] race_resp = 0;

  function automatic void lite_step();
    if (lite_direct)
      return;
    if (!cfg_rst_n) begin
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      s_axil_bready = 0;
      s_axil_rready = 0;
      if (lite_busy) begin
        lite_abandoned = 1;
        lite_busy = 0;
      end
      return;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    if (!lite_busy && !race_busy && (s_axil_rvalid === 1'b1 || s_axil_bvalid === 1'b1))
      error($sformatf("AXI4-Lite rvalid %b bvalid %b with no access outstanding", s_axil_rvalid,
                      s_axil_bvalid));
    if (race_busy)
      race_step();
    if (!lite_busy || cycle < lite_present_step)
      return;

    if (lite_is_write) begin
      s_axil_awvalid = !lite_aw_done && cycle >= lite_aw_step;
      s_axil_awaddr = lite_addr;
      s_axil_wvalid = !lite_w_done && cycle >= lite_w_step;
      s_axil_wdata = lite_wdata;
      s_axil_wstrb = 4'hF;
      s_axil_bready = lite_aw_done && lite_w_done;
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        lite_resp = s_axil_bresp;
        lite_busy = 0;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        lite_aw_done = 1;
        lite_accept_step = cycle;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        lite_w_done = 1;
    end
    else begin
      s_axil_arvalid = !lite_aw_done;
      s_axil_araddr = lite_addr;
      s_axil_rready = lite_aw_done;
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        lite_rdata = s_axil_rdata;
        lite_resp = s_axil_rresp;
        lite_busy = 0;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        lite_aw_done = 1;
        lite_accept_step = cycle;
      end
    end
  endfunction

  // drive the raced read alongside the write
  function automatic void race_step();
    if (cycle < race_present_step)
      return;
    s_axil_arvalid = !race_ar_done;
    s_axil_araddr = race_addr;
    s_axil_rready = race_ar_done;
    if (s_axil_rready && s_axil_rvalid === 1'b1) begin
      race_rdata = s_axil_rdata;
      race_resp = s_axil_rresp;
      race_done_step = cycle;
      race_busy = 0;
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      race_ar_done = 1;
      race_accept_step = cycle;
    end
  endfunction

  // Present a write and a read of one register, the read ar_delay cycles and the W
  // data w_delay cycles after the start, and AW aw_delay cycles after it. With AW
  // presented no later than the read, the write is taken first and the read returns
  // the written value. Otherwise the read may return either value.
  task automatic lite_race(bit [11:0] addr, bit [31:0] data, int ar_delay, int w_delay, int aw_delay = 0);
    bit [31:0] unused;
    bit [31:0] old_data;
    bit [1:0] resp;
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    int start;

    void'(reg_expected(addr, old_data, expect_resp));
    while (!cfg_clk)
      @(step_done);
    start = cycle + 2;
    lite_start(1, addr, data, start);
    lite_w_step = start + w_delay;
    lite_aw_step = start + aw_delay;
    race_addr = addr;
    race_ar_done = 0;
    race_accept_step = -1;
    race_done_step = -1;
    race_present_step = start + ar_delay;
    race_busy = 1;
    lite_finish(unused, resp);
    lite_w_step = 0;
    lite_aw_step = 0;
    reg_write(addr, data);
    waiting_for = "the raced AXI4-Lite read";
    while (race_busy)
      @(step_done);
    void'(reg_expected(addr, expect_data, expect_resp));
    note($sformatf("write to 0x%03h with AW, W and its read presented after %0d, %0d and %0d cycles: AW accepted at %0d, read at %0d, read 0x%08h",
                   addr, aw_delay, w_delay, ar_delay, lite_accept_step, race_accept_step, race_rdata));
    if (ar_delay < aw_delay && race_rdata == old_data)
      expect_data = old_data;
    if (resp != expect_resp || race_resp != expect_resp || race_rdata != expect_data)
      error($sformatf("write of 0x%08h raced by a read: B resp %0d, read 0x%08h resp %0d, expected 0x%08h",
                      data, resp, race_rdata, race_resp, expect_data));
  endtask

  task automatic lite_start(bit is_write, bit [11:0] addr, bit [31:0] data, int present_step = 0);
    while (lite_busy)
      @(step_done);
    lite_is_write = is_write;
    lite_addr = addr;
    lite_wdata = data;
    lite_aw_done = 0;
    lite_w_done = 0;
    lite_abandoned = 0;
    lite_accept_step = -1;
    lite_present_step = present_step;
    lite_busy = 1;
  endtask

  task automatic lite_finish(output bit [31:0] data, output bit [1:0] resp);
    string saved;

    saved = waiting_for;
    waiting_for = $sformatf("AXI4-Lite access to 0x%03h", lite_addr);
    while (lite_busy)
      @(step_done);
    waiting_for = saved;
    data = lite_rdata;
    resp = lite_resp;
  endtask

  task automatic lite_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    bit [1:0] resp;

    lite_start(1, addr, data);
    lite_finish(unused, resp);
    void'(reg_expected(addr, expect_data, expect_resp));
    if (resp != expect_resp)
      error($sformatf("AXI4-Lite write 0x%03h: resp %0d, expected %0d", addr, resp, expect_resp));
    reg_write(addr, data);
  endtask

  task automatic lite_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit [31:0] expect_data;
    bit [1:0] expect_resp;

    lite_start(0, addr, 0);
    lite_finish(data, resp);
    if (!reg_expected(addr, expect_data, expect_resp)) begin
      if (resp != 0)
        error($sformatf("AXI4-Lite read 0x%03h: resp %0d", addr, resp));
      return;
    end
    if (resp != expect_resp || data != expect_data)
      error($sformatf("AXI4-Lite read 0x%03h: 0x%08h resp %0d, expected 0x%08h resp %0d", addr, data, resp,
                      expect_data, expect_resp));
  endtask

  // AXI4-Lite master driven and checked just before each cfg_clk edge, for resets
  // asserted between edges, where lite_step would see a handshake the edge refuses

  bit lite_direct = 0;
  int lite_edge = 0;
  int reset_edges_checked = 0;
  bit direct_aw = 0;
  bit direct_w = 0;
  bit direct_ar = 0;
  bit [11:0] direct_addr = 0;
  bit [31:0] direct_wdata = 0;
  int direct_aw_edge = -1;
  int direct_w_edge = -1;
  int direct_ar_edge = -1;
  int direct_responses = 0;
  int direct_response_edge = -1;
  bit [1:0] direct_resp = 0;
  bit [31:0] direct_rdata = 0;

  function automatic void direct_step();
    bit in_reset;

    lite_edge++;
    in_reset = !cfg_rst_n || !core_rst_n;
    reset_edges_checked += in_reset;

    // check the slave's outputs at this edge
    if (in_reset && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      error($sformatf("cfg_clk edge %0d, cfg_rst_n %b core_rst_n %b: s_axil awready %b wready %b arready %b, expected all low",
                      lite_edge, cfg_rst_n, core_rst_n, s_axil_awready, s_axil_wready, s_axil_arready));
    if (!cfg_rst_n && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      error($sformatf("cfg_clk edge %0d of a cfg reset: s_axil bvalid %b rvalid %b, expected both low", lite_edge,
                      s_axil_bvalid, s_axil_rvalid));

    // present the transfers and take every response outside a cfg reset
    s_axil_awvalid = direct_aw;
    s_axil_awaddr = direct_addr;
    s_axil_wvalid = direct_w;
    s_axil_wdata = direct_wdata;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = direct_ar;
    s_axil_araddr = direct_addr;
    s_axil_bready = cfg_rst_n;
    s_axil_rready = cfg_rst_n;
    if (direct_aw && s_axil_awready === 1'b1) begin
      direct_aw = 0;
      direct_aw_edge = lite_edge;
    end
    if (direct_w && s_axil_wready === 1'b1) begin
      direct_w = 0;
      direct_w_edge = lite_edge;
    end
    if (direct_ar && s_axil_arready === 1'b1) begin
      direct_ar = 0;
      direct_ar_edge = lite_edge;
    end
    if (cfg_rst_n && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)) begin
      direct_responses += (s_axil_bvalid === 1'b1) + (s_axil_rvalid === 1'b1);
      direct_response_edge = lite_edge;
      direct_resp = s_axil_bvalid === 1'b1 ? s_axil_bresp : s_axil_rresp;
      direct_rdata = s_axil_rdata;
    end
  endfunction

  // present the parts of an access from the next edge
  function automatic void direct_present(bit aw, bit w, bit ar, bit [11:0] addr, bit [31:0] data);
    direct_addr = addr;
    direct_wdata = data;
    direct_aw = aw;
    direct_w = w;
    direct_ar = ar;
    direct_aw_edge = -1;
    direct_w_edge = -1;
    direct_ar_edge = -1;
  endfunction

  task automatic direct_wait_response(int count, string what);
    int start;

    start = cycle;
    waiting_for = what;
    while (direct_responses < count && cycle - start < 400)
      @(step_done);
    if (direct_responses < count)
      error($sformatf("no response to %s in 400 cycles", what));
  endtask

  // write and read back a register, checking both responses
  task automatic direct_write_read(bit [11:0] addr, bit [31:0] data);
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    int count;

    count = direct_responses;
    direct_present(1, 1, 0, addr, data);
    direct_wait_response(count + 1, "a write after the reset");
    if (direct_resp != 0)
      error($sformatf("write of 0x%03h after the reset: resp %0d", addr, direct_resp));
    reg_write(addr, data);
    direct_present(0, 0, 1, addr, 0);
    direct_wait_response(count + 2, "a read after the reset");
    void'(reg_expected(addr, expect_data, expect_resp));
    if (direct_resp != expect_resp || direct_rdata != expect_data)
      error($sformatf("read of 0x%03h after the reset: 0x%08h resp %0d, expected 0x%08h resp %0d", addr,
                      direct_rdata, direct_resp, expect_data, expect_resp));
  endtask

  // run helpers

  task automatic steps(int count);
    repeat (count)
      @(step_done);
  endtask

  task automatic wait_quiet(int limit, string what);
    int start;

    start = cycle;
    waiting_for = what;
    while (!quiet() && cycle - start < limit)
      @(step_done);
    if (!quiet())
      error($sformatf("%s: %0d reads and %0d writes still open after %0d cycles", what, reads_outstanding,
                      writes_outstanding, limit));
    foreach (r_held_data[id])
      release_r(id);
    check_model(all_done());
    waiting_for = "";
  endtask

  task automatic core_reset(int length);
    core_rst_n = 0;
    core_reset_edges = 0;
    core_reset_grace = 1;
    abandon_all();
    steps(length);
    core_rst_n = 1;
    core_release_step = cycle;
    core_release_cfg_edge = cfg_clk ? cycle + 2 : cycle + 1;
    arready_rise_step = -1;
    link_release();
  endtask

  // return the link buffer depth from the fourth edge after release
  function automatic void link_release();
    for (int i = 0; i < 16; i++)
      tx_credit_due.push_back(core_release_step + 3 + i);
  endfunction

  // release both resets after a cfg_clk edge
  task automatic power_on();
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    steps(8);
    while (!cfg_clk)
      @(step_done);
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_release_step = cycle;
    cfg_release_step = cycle;
    link_release();
    model_reset();
  endtask

  task automatic set_window(int w, bit [47:0] base, bit [47:0] size, int granule, int nodes, int node_base,
                            int port);
    bit [11:0] addr;

    addr = 12'h100 + 12'(w * 32);
    lite_write(addr, {base[31:8], 8'd0});
    lite_write(addr + 12'h004, {16'd0, base[47:32]});
    lite_write(addr + 12'h008, {size[31:8], 8'd0});
    lite_write(addr + 12'h00C, {16'd0, size[47:32]});
    lite_write(addr + 12'h010, {2'(port), 6'(node_base), 5'd0, 3'(nodes), 4'd0, 4'(granule), 7'd0, 1'b1});
  endtask

  task automatic standard_windows();
    set_window(0, WIN0_BASE, WIN0_SIZE, 0, 4, 0, 1);
    set_window(1, WIN1_BASE, WIN1_SIZE, 4, 2, 20, 2);
    set_window(2, WIN2_BASE, WIN2_SIZE, 1, 0, 40, 3);
  endtask

  // set ENABLE and wait for RUNNING
  task automatic enable(int credit_init = 16);
    bit [31:0] status;
    int start;

    lite_write(REG_CREDIT_INIT, credit_init);
    pool_size = credit_init;
    issue_allowed_step = cycle + 1;
    if (issue_allowed_step < core_release_step + drain_setting)
      issue_allowed_step = core_release_step + drain_setting;
    lite_write(REG_CONTROL, 1);
    start = cycle;
    waiting_for = "STATUS.RUNNING";
    status = 0;
    while (!status[1]) begin
      lite_read(REG_STATUS, status);
      if (cycle - start > drain_setting + 2000) begin
        error($sformatf("STATUS 0x%0h: RUNNING not set %0d cycles after ENABLE", status, cycle - start));
        return;
      end
    end
    note($sformatf("running, STATUS 0x%0h", status));
  endtask

  // learn the stream slots, which the model takes from here
  task automatic read_streams();
    bit [31:0] value;
    bit [1:0] resp;

    lite_start(0, REG_STREAMS, 0);
    lite_finish(value, resp);
    stream_slots = int'(value[6:0]);
    if (resp != 0 || value[31:7] != 0 || stream_slots < 16 || stream_slots > 80)
      error($sformatf("STREAMS 0x%08h resp %0d, expected 16 to 80", value, resp));
    rls_model_pkg::streams = stream_slots;
  endtask

  // program and start the block
  task automatic bring_up(int drain = 40, int credit_init = 16);
    bit [31:0] value;

    waiting_for = "AXI4-Lite after reset";
    lite_write(REG_DRAIN_CYCLES, drain);
    drain_setting = drain;
    lite_read(REG_ID, value);
    read_streams();
    standard_windows();
    enable(credit_init);
  endtask

  function automatic void measure_begin();
    measuring = 1;
    measure_start = cycle;
    measure_r_beats = 0;
    measure_w_beats = 0;
    measure_r_idle = 0;
    measure_rx_starved = 0;
    measure_rx_no_credit = 0;
    measure_tx_no_credit = 0;
    measure_ar_waiting = 0;
    measure_ar_empty = 0;
    measure_reads_in_fabric = 0;
    measure_rx_turnaround = 0;
    measure_rx_returns = 0;
  endfunction

  function automatic real gbps(int beats, int cycles);
    return 64.0 * beats / (cycles * period_ns);
  endfunction

  // report the measured rates
  function automatic void measure_end(string prefix, bit check_read, bit check_write);
    int cycles;
    real read_rate;
    real write_rate;

    measuring = 0;
    cycles = cycle - measure_start;
    read_rate = gbps(measure_r_beats, cycles);
    write_rate = gbps(measure_w_beats, cycles);
    note($sformatf("window of %0d cycles: %0d R beats, %0d W beats", cycles, measure_r_beats, measure_w_beats));
    note($sformatf("cycles without RVALID %0d, without a beat due in the fabric %0d, beats due but no RX credit %0d, no TX credit %0d; %0d read packets in the fabric on average",
                   measure_r_idle, measure_rx_starved, measure_rx_no_credit, measure_tx_no_credit,
                   int'(measure_reads_in_fabric / cycles)));
    note($sformatf("AR presented and not taken in %0d cycles, not presented in %0d", measure_ar_waiting,
                   measure_ar_empty));
    if (measure_rx_returns > 0)
      note($sformatf("RX credit returned %0.1f cycles after its flit on average",
                     real'(measure_rx_turnaround) / measure_rx_returns));
    if (check_read) begin
      $display("FIGURE %sread_gbps %0.2f", prefix, read_rate);
      if (read_rate < 94.0)
        error($sformatf("read rate %0.3f GB/s, goal 94.0", read_rate));
    end
    if (check_write) begin
      $display("FIGURE %swrite_gbps %0.2f", prefix, write_rate);
      if (write_rate < 94.0)
        error($sformatf("write rate %0.3f GB/s, goal 94.0", write_rate));
    end
  endfunction

  function automatic void clear_rules();
    latency_rules.delete();
    error_rules.delete();
    inject_rules.delete();
  endfunction

  function automatic void add_latency(bit is_write, bit [47:0] low, bit [47:0] high, int latency);
    latency_rule_t rule;

    rule.is_write = is_write;
    rule.low = low;
    rule.high = high;
    rule.latency = latency;
    latency_rules.push_back(rule);
  endfunction

  function automatic void add_error(bit is_write, bit [47:0] addr);
    error_rule_t rule;

    rule.is_write = is_write;
    rule.addr = addr;
    error_rules.push_back(rule);
  endfunction

  function automatic void add_injection(int kind, bit is_write, bit [47:0] addr);
    inject_rule_t rule;

    rule.kind = kind;
    rule.is_write = is_write;
    rule.addr = addr;
    inject_rules.push_back(rule);
  endfunction

  // compare DROPPED with the responses sent to be dropped
  task automatic check_dropped();
    bit [31:0] value;

    steps(40);
    lite_read(REG_DROPPED, value);
    note($sformatf("DROPPED %0d, expected %0d", value, expected_dropped));
    if (value != expected_dropped)
      error($sformatf("DROPPED %0d, expected %0d", value, expected_dropped));
  endtask

  // traffic generators

  bit feeding = 0;

  // keep AR and AW busy
  task automatic feed_bulk(int first_id, int ids, bit reads, bit writes, int bytes = 4096,
                           bit consecutive = 0);
    int read_turn;
    int write_turn;
    int len;
    bit [47:0] offset;

    read_turn = 0;
    write_turn = 0;
    len = bytes / 64 - 1;
    while (feeding) begin
      if (reads && ar_queue.size() < 2) begin
        if (consecutive)
          offset = 48'(read_turn) * 48'(bytes) % WIN0_SIZE;
        else
          offset = 48'(read_turn % ids) * 48'h4_0000 + 48'($urandom_range(0, 63)) * 48'h1000;
        void'(read_burst(first_id + read_turn % ids, WIN0_BASE + offset, len));
        read_turn++;
      end
      if (writes && aw_queue.size() < 2) begin
        offset = 48'h80_0000 + 48'(write_turn % ids) * 48'h4_0000 + 48'($urandom_range(0, 63)) * 48'h1000;
        void'(write_burst(first_id + write_turn % ids, WIN0_BASE + offset, len));
        write_turn++;
      end
      @(step_done);
    end
  endtask

  // runs

  // sustained workload
  task automatic run_workload();
    int ids;

    watchdog_limit = 12000;
    lat_min = 100;
    lat_max = 600;
    power_on();
    bring_up();
    ids = stream_slots < 24 ? stream_slots : 24;
    note($sformatf("traffic from %0d IDs, 4 KB bursts to 16 nodes", ids));
    feeding = 1;
    fork
      feed_bulk(64, ids, 1, 1);
    join_none
    steps(1500);
    measure_begin();
    steps(3000);
    measure_end("", 1, 1);
    feeding = 0;
    wait_quiet(4000, "workload to finish");
  endtask

  // Keep 4 KB reads of consecutive pages queued from ids IDs, with every beat and
  // destination credit returned latency cycles after its header, and measure R over
  // 20,000 cycles after 2,000 of warm-up.
  task automatic run_read_rate(int ids, int latency, int skip_percent, string prefix);
    int waits;
    int beats;
    int cycles;

    watchdog_limit = 26000;
    lat_min = latency;
    lat_max = latency;
    beat_jitter = 0;
    credit_lat_min = latency;
    credit_lat_max = latency;
    rx_oldest_first = 1;
    rx_skip_percent = skip_percent;
    power_on();
    bring_up(40, 16);
    note($sformatf("4 KB reads of consecutive pages from %0d IDs, beats and credits %0d cycles after the header, a beat other than the oldest in %0d%% of flits",
                   ids, latency, skip_percent));
    feeding = 1;
    fork
      feed_bulk(0, ids, 1, 0, 4096, 1);
    join_none

    // measure after the warm-up
    steps(2000);
    note("measuring");
    measure_begin();
    steps(20000);
    waits = measure_rx_no_credit;
    beats = measure_r_beats;
    cycles = cycle - measure_start;
    measure_end(prefix, 1, 0);
    note($sformatf("%0.4f R beats a cycle, %0d cycles with a ready beat waiting for an RX credit",
                   real'(beats) / cycles, waits));
    $display("FIGURE %srx_credit_waits %0d", prefix, waits);

    // check that the reads stayed queued
    if (measure_ar_empty > 0)
      error($sformatf("AR not presented in %0d cycles of the window", measure_ar_empty));
    feeding = 0;
    wait_quiet(4000, "reads");
  endtask

  // core reset in mid-traffic
  task automatic run_core_reset();
    tb_burst first_read;
    tb_burst first_write;
    bit [31:0] value;
    bit [1:0] resp;

    watchdog_limit = 9000;
    lat_min = 100;
    lat_max = 800;
    power_on();
    bring_up();
    feeding = 1;
    fork
      feed_bulk(16, 8, 1, 1, 1024);
    join_none
    steps(600);
    feeding = 0;
    note($sformatf("core reset with %0d read and %0d write packets in the fabric", reads_in_fabric,
                   writes_in_fabric));
    lite_start(0, REG_ID, 0);
    core_reset(6);

    // present an access at the first accepting edge
    defer_model = 1;
    first_read = read_burst(80, WIN0_BASE + 48'h10_0000, 3);
    first_read.present_step = core_release_step + 1;
    first_write = write_burst(81, WIN0_BASE + 48'h90_0000, 3);
    first_write.present_step = core_release_step + 1;
    steps(4);
    if (first_read.accept_step != core_release_step + 3 || first_write.accept_step != core_release_step + 3)
      error($sformatf("released at cycle %0d, ARREADY first high in cycle %0d, AR accepted at %0d and AW at %0d, expected both at %0d (fourth edge after release)",
                      core_release_step, arready_rise_step, first_read.accept_step, first_write.accept_step,
                      core_release_step + 3));

    // finish the AXI4-Lite read presented in reset
    lite_finish(value, resp);
    if (value != ID_VALUE || resp != 0)
      error($sformatf("ID read across the core reset gave 0x%08h resp %0d", value, resp));
    if (lite_accept_step < 0 || lite_accept_step >= core_release_cfg_edge + 6)
      error($sformatf("AXI4-Lite read accepted at cycle %0d, later than the fourth cfg_clk edge (cycle %0d)",
                      lite_accept_step, core_release_cfg_edge + 6));
    lite_read(REG_STATUS, value);
    note($sformatf("STATUS 0x%0h during the drain", value));
    if (value[1:0] != 2'b01)
      error($sformatf("STATUS 0x%0h during the drain, expected DRAINING alone", value));

    // program the block during the drain
    lite_write(REG_DRAIN_CYCLES, 1200);
    drain_setting = 1200;
    standard_windows();
    model_flush();
    enable();
    if (abandoned_left > 0)
      error($sformatf("%0d responses of abandoned packets still in the fabric", abandoned_left));
    wait_quiet(3000, "accesses after the core reset");
    if (expected_dropped == 0)
      error("no response to an abandoned packet arrived after the reset");
    check_dropped();

    // run traffic again
    feeding = 1;
    fork
      feed_bulk(16, 8, 1, 1, 1024);
    join_none
    steps(300);
    feeding = 0;
    wait_quiet(3000, "traffic after the core reset");
  endtask

  // cfg reset in mid-traffic
  task automatic run_cfg_reset();
    bit [31:0] value;
    bit [1:0] resp;
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    int beats_before;
    int release_step;

    watchdog_limit = 6000;
    lat_min = 100;
    lat_max = 300;
    power_on();
    bring_up();
    feeding = 1;
    fork
      feed_bulk(32, 8, 1, 1, 1024);
    join_none
    steps(400);

    // reset during an AXI4-Lite read
    lite_start(0, 12'h110, 0);
    steps(1);
    while (!cfg_clk)
      @(step_done);
    beats_before = r_beats_total + w_beats_total;
    cfg_rst_n = 0;
    cfg_reset_edges = 0;
    note("cfg reset");
    steps(10);
    note(lite_abandoned ? "the AXI4-Lite read was cut by the reset" : "the AXI4-Lite read finished first");
    cfg_rst_n = 1;
    cfg_release_step = cycle;
    release_step = cycle;
    lite_ready_rise_step = -1;

    // read another register at the first accepting edge
    lite_start(0, REG_CONTROL, 0, release_step + 2);
    lite_finish(value, resp);
    if (lite_accept_step != release_step + 6)
      error($sformatf("released at cycle %0d, s_axil_arready first high in cycle %0d, read accepted at %0d, expected %0d",
                      release_step, lite_ready_rise_step, lite_accept_step, release_step + 6));
    void'(reg_expected(REG_CONTROL, expect_data, expect_resp));
    if (resp != expect_resp || value != expect_data)
      error($sformatf("CONTROL after the cfg reset: 0x%08h resp %0d, expected 0x%08h", value, resp,
                      expect_data));
    if (r_beats_total + w_beats_total == beats_before)
      error("no AXI4 traffic moved across the cfg reset");
    note($sformatf("%0d AXI4 beats moved across the cfg reset", r_beats_total + w_beats_total - beats_before));

    // check the configuration kept
    for (int a = 'h100; a < 'h114; a += 4) begin
      lite_read(a[11:0], value);
    end
    lite_read(REG_CONTROL, value);
    lite_read(REG_DRAIN_CYCLES, value);
    steps(300);
    feeding = 0;
    wait_quiet(3000, "traffic after the cfg reset");
    check_dropped();
  endtask

  // AXI4-Lite slave in resets asserted 50 ps after a core_clk edge

  localparam int AROUND_AW = 0;
  localparam int AROUND_W = 1;
  localparam int AROUND_AW_W = 2;
  localparam int AROUND_AR = 3;
  localparam int AROUND_WRITE_TAKEN = 4;
  localparam int AROUND_READ_TAKEN = 5;

  task automatic run_lite_reset();
    int release_edge;
    int write_trip;
    int read_trip;
    int rounds;
    int count;
    int power_on_edges;
    int arounds [6] = '{AROUND_WRITE_TAKEN, AROUND_AR, AROUND_AW_W, AROUND_READ_TAKEN, AROUND_AW, AROUND_W};

    watchdog_limit = 30000;
    lite_direct = 1;
    power_on();

    // read ID from the first cycle after power-on
    release_edge = lite_edge;
    count = direct_responses;
    direct_present(0, 0, 1, REG_ID, 0);
    direct_wait_response(count + 1, "ID after power-on");
    note($sformatf("ID read after power-on taken at cfg_clk edge %0d after the release", direct_ar_edge - release_edge));
    if (direct_ar_edge != release_edge + 4 || direct_rdata != ID_VALUE || direct_resp != 0)
      error($sformatf("ID read after power-on taken at cfg_clk edge %0d after the release with 0x%08h resp %0d, expected edge 4 and 0x%08h",
                      direct_ar_edge - release_edge, direct_rdata, direct_resp, ID_VALUE));

    // measure the round trip of a write and a read on the idle slave
    direct_present(1, 1, 0, 12'h1E0, 32'h5A5A_5A00);
    direct_wait_response(count + 2, "a write before the resets");
    reg_write(12'h1E0, 32'h5A5A_5A00);
    write_trip = direct_response_edge - (direct_aw_edge > direct_w_edge ? direct_aw_edge : direct_w_edge);
    direct_present(0, 0, 1, 12'h1E0, 0);
    direct_wait_response(count + 3, "a read before the resets");
    read_trip = direct_response_edge - direct_ar_edge;
    note($sformatf("responses %0d cfg_clk edges after the write's last handshake and %0d after the read's", write_trip,
                   read_trip));

    // present each transfer in the reset, or take one up to its response's edge before it
    rounds = 0;
    power_on_edges = reset_edges_checked;
    foreach (arounds[k])
      for (int core = 0; core < 2; core++)
        for (int delay = 0; delay < (arounds[k] == AROUND_WRITE_TAKEN ? write_trip :
                                     arounds[k] == AROUND_READ_TAKEN ? read_trip : 1); delay++)
          for (int aligned = 0; aligned < 2; aligned++) begin
            lite_reset_round(core, arounds[k], aligned, delay);
            rounds++;
          end
    note($sformatf("%0d rounds, readies checked at %0d cfg_clk edges in reset after power-on", rounds,
                   reset_edges_checked - power_on_edges));
    if (reset_edges_checked - power_on_edges != rounds * 5)
      error($sformatf("%0d cfg_clk edges checked in reset, expected %0d", reset_edges_checked - power_on_edges,
                      rounds * 5));
    lite_direct = 0;
  endtask

  // Assert one reset 50 ps after a core_clk edge, on a rising edge of cfg_clk or
  // between two, with a transfer presented from the first edge of the reset or an
  // access taken delay edges before. Hold it for 10 core cycles and release it 50 ps
  // after an edge in the same phase.
  task automatic lite_reset_round(bit core, int around, bit aligned, int delay);
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] old_data;
    bit [1:0] expect_resp;
    bit is_write;
    bit taken_before;
    int count;
    int release_edge;
    int checked;
    string reset_name;
    string phase;
    string what;

    addr = 12'h1E0;
    void'(reg_expected(addr, old_data, expect_resp));
    data = {~old_data[31:8] ^ 24'($urandom_range(0, 255)), 8'd0};
    is_write = around != AROUND_AR && around != AROUND_READ_TAKEN;
    taken_before = around >= AROUND_WRITE_TAKEN;
    reset_name = "cfg";
    if (core)
      reset_name = "core";
    phase = "between cfg_clk edges";
    if (aligned)
      phase = "on a cfg_clk edge";
    case (around)
      AROUND_AW: what = "AW presented";
      AROUND_W: what = "W presented";
      AROUND_AW_W: what = "AW and W presented";
      AROUND_AR: what = "AR presented";
      AROUND_WRITE_TAKEN: what = $sformatf("a write in flight, delay %0d", delay);
      default: what = $sformatf("a read in flight, delay %0d", delay);
    endcase
    note($sformatf("%s reset 50 ps after a core_clk edge %s, %s", reset_name, phase, what));
    count = direct_responses;

    // take the access, or wait for the step before an edge
    if (taken_before) begin
      direct_present(is_write, is_write, !is_write, addr, data);
      waiting_for = "the access before the reset";
      while (direct_aw || direct_w || direct_ar)
        @(step_done);
      repeat (delay)
        @(posedge cfg_clk);
    end
    else
      while (cfg_clk)
        @(step_done);

    // assert the reset
    @(posedge cfg_clk);
    if (!aligned)
      @(posedge core_clk);
    #50ps;
    if (core) begin
      core_rst_n = 0;
      core_reset_edges = 0;
      core_reset_grace = 1;
      abandon_all();
    end
    else begin
      cfg_rst_n = 0;
      cfg_reset_edges = 0;
    end
    checked = reset_edges_checked;
    if (!taken_before)
      direct_present(around == AROUND_AW || around == AROUND_AW_W, around == AROUND_W || around == AROUND_AW_W,
                     around == AROUND_AR, addr, data);

    // hold it for 10 core cycles
    repeat (10)
      @(posedge core_clk);
    #50ps;
    if (core) begin
      core_rst_n = 1;
      core_release_step = cycle + 1;
      core_release_cfg_edge = cfg_clk ? cycle + 2 : cycle + 1;
      arready_rise_step = -1;
      link_release();
    end
    else begin
      cfg_rst_n = 1;
      cfg_release_step = cycle + 1;
    end
    release_edge = lite_edge;
    if (reset_edges_checked - checked != 5)
      error($sformatf("%0d cfg_clk edges checked in the reset, expected 5", reset_edges_checked - checked));

    if (!core)
      cfg_reset_release(addr, data, old_data, is_write, taken_before, count, release_edge);
    else
      core_reset_release(addr, data, old_data, is_write, taken_before, delay, count, release_edge);
  endtask

  // After a cfg reset the master drops what it presented, reads the register from the
  // first cycle after the release and expects no other response.
  task automatic cfg_reset_release(bit [11:0] addr, bit [31:0] data, bit [31:0] old_data, bit is_write,
                                    bit taken_before, int count, int release_edge);
    direct_present(0, 0, 1, addr, 0);
    direct_wait_response(count + 1, "the read after the cfg reset");
    if (direct_ar_edge != release_edge + 4)
      error($sformatf("read after the cfg reset taken at cfg_clk edge %0d after the release, expected 4",
                      direct_ar_edge - release_edge));
    if (direct_resp != 0 || !(direct_rdata == old_data || taken_before && is_write && direct_rdata == data))
      error($sformatf("read of 0x%03h after the cfg reset: 0x%08h resp %0d, expected 0x%08h%s", addr, direct_rdata,
                      direct_resp, old_data, taken_before && is_write ? " or the write's data" : ""));
    if (direct_rdata == data)
      reg_write(addr, data);

    // no response for the transfer cut by the reset
    steps(40);
    if (direct_responses != count + 1)
      error($sformatf("%0d AXI4-Lite responses after the cfg reset, expected 1 for the read", direct_responses - count));
    direct_write_read(addr, data ^ 32'h0101_0100);
  endtask

  // After a core reset the master keeps presenting and adds the missing half of a
  // write. The slave takes the access by the fourth cfg_clk edge after the release,
  // and a write then holds its data in the reset register file. A write taken before
  // the reset completes once, and after the release when the reset came with its
  // handshake's edge, since its request cannot have crossed by then.
  task automatic core_reset_release(bit [11:0] addr, bit [31:0] data, bit [31:0] old_data, bit is_write,
                                     bit taken_before, int delay, int count, int release_edge);
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    bit [31:0] reset_data;
    int last_taken;
    bit after_release;

    void'(reg_expected(addr, reset_data, expect_resp));
    if (!taken_before) begin
      direct_aw = is_write && direct_aw_edge < 0;
      direct_w = is_write && direct_w_edge < 0;
      direct_ar = !is_write && direct_ar_edge < 0;
    end
    direct_wait_response(count + 1, "the access across the core reset");
    after_release = direct_response_edge > release_edge;
    if (!after_release && (!taken_before || delay == 0))
      error($sformatf("response at cfg_clk edge %0d, before the core reset was released at %0d", direct_response_edge,
                      release_edge));
    if (!taken_before) begin
      last_taken = is_write ? (direct_aw_edge > direct_w_edge ? direct_aw_edge : direct_w_edge) : direct_ar_edge;
      if (last_taken > release_edge + 4)
        error($sformatf("access taken at cfg_clk edge %0d after the core reset was released, expected by the fourth",
                        last_taken - release_edge));
    end
    if (direct_resp != 0)
      error($sformatf("access across the core reset: resp %0d", direct_resp));
    if (!is_write && direct_rdata != reset_data && !(taken_before && direct_rdata == old_data))
      error($sformatf("read across the core reset: 0x%08h, expected the reset value 0x%08h", direct_rdata, reset_data));
    steps(40);
    if (direct_responses != count + 1)
      error($sformatf("%0d AXI4-Lite responses after the core reset, expected 1", direct_responses - count));

    // read back the register
    direct_present(0, 0, 1, addr, 0);
    direct_wait_response(count + 2, "the read back after the core reset");
    if (direct_resp != 0 || is_write && after_release && direct_rdata != data ||
        is_write && direct_rdata != data && direct_rdata != reset_data || !is_write && direct_rdata != reset_data)
      error($sformatf("read back of 0x%03h after the core reset: 0x%08h resp %0d, written 0x%08h, reset value 0x%08h",
                      addr, direct_rdata, direct_resp, data, reset_data));
    if (direct_rdata == data)
      reg_write(addr, data);
  endtask

  // stale and duplicated responses
  task automatic run_stale();
    bit [47:0] stale_read;
    bit [47:0] duplicate_read;
    bit [47:0] stale_write;
    bit [47:0] duplicate_write;

    watchdog_limit = 16000;
    lat_min = 100;
    lat_max = 300;
    power_on();
    bring_up();
    stale_read = WIN0_BASE + 48'h70_1000;
    duplicate_read = WIN0_BASE + 48'h70_2000;
    stale_write = WIN0_BASE + 48'hF0_1000;
    duplicate_write = WIN0_BASE + 48'hF0_2000;
    add_latency(0, stale_read, stale_read + 256, 400);
    add_latency(1, stale_write, stale_write + 256, 400);
    add_injection(INJECT_STALE, 0, stale_read);
    add_injection(INJECT_DUPLICATE, 0, duplicate_read);
    add_injection(INJECT_STALE, 1, stale_write);
    add_injection(INJECT_DUPLICATE, 1, duplicate_write);

    note("stale and duplicated responses among live traffic");
    void'(read_burst(1, stale_read, 3));
    void'(read_burst(2, duplicate_read, 3));
    void'(write_burst(3, stale_write, 3));
    void'(write_burst(4, duplicate_write, 3));
    feeding = 1;
    fork
      feed_bulk(48, 6, 1, 1, 1024);
    join_none
    steps(800);
    feeding = 0;
    wait_quiet(3000, "live traffic");

    // fill every tag twice, the first time with duplicates
    for (int round = 0; round < 2; round++)
      every_tag(round == 0);
    reused_arrival_slots();
    steps(200);
    note($sformatf("%0d stale or duplicated responses sent, %0d of them duplicates of finished packets",
                   injected_sent, duplicates_planned));
    if (injected_sent != 4 + 1 + 1 + 1 + duplicates_planned)
      error($sformatf("%0d injected responses sent, planned %0d", injected_sent, 7 + duplicates_planned));
    check_dropped();
  endtask

  // Hold the responses until all 256 read and write tags are out, then return them.
  // Read packets are four beats, so the duplicates reach every tag and beat offset.
  task automatic every_tag(bit duplicates);
    int missing_beats;
    int missing_acks;

    if (duplicates)
      note("256 read and 256 write packets with responses held, each response sent again after its R or B");
    else
      note("256 read and 256 write packets with responses held");
    reads_in_fabric_max = 0;
    writes_in_fabric_max = 0;
    duplicates_left = duplicates ? 2 * RD_TAGS * 4 : 0;
    hold_until_step = cycle + 700;
    for (int i = 0; i < 64; i++)
      void'(read_burst(16 + i % 16, WIN0_BASE + 48'h30_0000 + 48'(i) * 48'h400, 15));
    for (int i = 0; i < 256; i++)
      void'(write_burst(16 + i % 16, WIN0_BASE + 48'hB0_0000 + 48'(i) * 48'h100, 0));
    wait_quiet(4000, "held responses");
    duplicates_left = 0;
    if (reads_in_fabric_max != RD_TAGS || writes_in_fabric_max != WR_TAGS)
      error($sformatf("outstanding packets peaked at %0d reads and %0d writes, expected %0d and %0d",
                      reads_in_fabric_max, writes_in_fabric_max, RD_TAGS, WR_TAGS));
    if (!duplicates)
      return;

    missing_beats = 0;
    missing_acks = 0;
    foreach (duplicated_beats[tag]) begin
      missing_beats += 4 - $countones(duplicated_beats[tag]);
      missing_acks += !duplicated_acks[tag];
    end
    note($sformatf("duplicates sent for all but %0d read tag beats and %0d write tags", missing_beats,
                   missing_acks));
    if (missing_beats > 0 || missing_acks > 0)
      error("the duplicates did not reach every tag");
  endtask

  // Take every arrival slot of every stream slot twice, with one four-beat read of
  // each ID at a time, so that each read heads its stream before its beats arrive.
  // On the second turn the slot held a finished packet's beats before, and the beats
  // arrive in order and far apart, so a beat released before it arrives reaches R
  // ahead of its RX flit. Two writes of each ID stay open throughout, so that the ID
  // keeps its stream slot.
  task automatic reused_arrival_slots();
    localparam int FIRST_ID = 128;
    bit [47:0] base;
    int busy;
    int short_slots;

    note($sformatf("two turns through the 32 arrival slots of each of the %0d stream slots, one read at a time",
                   stream_slots));
    base = WIN0_BASE + 48'h7C_0000;
    add_latency(0, base, base + 48'h4_0000, 24);
    foreach (slot_uses[s, k])
      slot_uses[s][k] = 0;

    // keep each ID on its own stream slot
    keeping = 1;
    fork
      while (keeping) begin
        for (int i = 0; i < stream_slots; i++)
          if (writes_open[FIRST_ID + i] < 2)
            void'(write_burst(FIRST_ID + i, WIN0_BASE + 48'hFC_0000 + 48'(i) * 48'h1000 +
                              48'($urandom_range(0, 15)) * 48'h100, 0));
        @(step_done);
      end
    join_none
    waiting_for = "a stream slot for every ID";
    do begin
      @(step_done);
      busy = 0;
      for (int i = 0; i < stream_slots; i++)
        busy += bind_valid[FIRST_ID + i];
    end while (busy < stream_slots);

    counting_slot_uses = 1;
    arrival_turn(FIRST_ID, base, 0);
    beat_spacing = 20;
    arrival_turn(FIRST_ID, base, 1);
    beat_spacing = 0;
    counting_slot_uses = 0;
    keeping = 0;
    wait_quiet(3000, "reads through the arrival slots");

    // check that every arrival slot was taken twice
    short_slots = 0;
    for (int s = 0; s < stream_slots; s++)
      for (int k = 0; k < SLOTS; k++)
        short_slots += slot_uses[s][k] < 2;
    note($sformatf("arrival slots taken fewer than twice: %0d of %0d", short_slots, stream_slots * SLOTS));
    if (short_slots > 0)
      error("an arrival slot was not taken twice by a read that headed its stream");
  endtask

  // send each ID's next read once its previous one has returned, 32 reads an ID
  task automatic arrival_turn(int first_id, bit [47:0] base, int turn);
    tb_burst current [$];
    int sent [$];
    int finished;

    for (int i = 0; i < stream_slots; i++) begin
      current.push_back(null);
      sent.push_back(0);
    end
    waiting_for = $sformatf("turn %0d through the arrival slots", turn + 1);
    do begin
      finished = 0;
      for (int i = 0; i < stream_slots; i++) begin
        if (current[i] != null && current[i].response_step < 0)
          continue;
        if (sent[i] == SLOTS) begin
          finished++;
          continue;
        end
        current[i] = read_burst(first_id + i, base + 48'(i) * 48'h1000 + 48'(turn * 8 + sent[i] % 8) * 48'h100, 3);
        sent[i]++;
      end
      @(step_done);
    end while (finished < stream_slots);
    note($sformatf("turn %0d through the arrival slots done", turn + 1));
  endtask

  // full stream table
  task automatic run_streams_full();
    bit [31:0] value;
    int streams_count;
    int busy;
    tb_burst newcomer;
    int start;

    watchdog_limit = 20000;
    lat_min = 300;
    lat_max = 500;
    power_on();
    bring_up();
    streams_count = stream_slots;
    note($sformatf("STREAMS %0d", streams_count));

    // keep two writes open per ID
    feeding = 1;
    fork
      while (feeding) begin
        for (int id = 0; id < streams_count; id++)
          if (writes_open[id] < 2)
            void'(write_burst(id, WIN0_BASE + 48'(id) * 48'h1_0000 + 48'($urandom_range(0, 255)) * 48'h100, 0));
        @(step_done);
      end
    join_none

    // wait for every slot
    start = cycle;
    waiting_for = "every stream slot busy";
    do begin
      @(step_done);
      busy = 0;
      for (int id = 0; id < streams_count; id++)
        busy += bind_valid[id];
    end while (busy < streams_count && cycle - start < 3000);
    note($sformatf("%0d of %0d stream slots busy", busy, streams_count));
    if (busy < streams_count)
      error("the stream slots never all filled");

    // add a new ID
    newcomer = read_burst(200, WIN0_BASE + 48'hF0_0000, 3);
    start = cycle;
    waiting_for = "the new ID";
    while (newcomer.response_step < 0 && cycle - start < 4000)
      @(step_done);
    if (newcomer.response_step < 0)
      error("the new ID never completed while the stream slots were busy");
    else
      note($sformatf("new ID completed after %0d cycles", newcomer.response_step - start));
    feeding = 0;
    wait_quiet(3000, "busy IDs to drain");
    deep_writes();
  endtask

  // keep two reads open on each ID in keepers
  bit keeping = 0;
  tb_burst keepers [$];

  task automatic keep_slots();
    while (keeping) begin
      for (int i = 0; i < keepers.size(); i++)
        if (keepers[i].response_step >= 0)
          keepers[i] = read_burst(keepers[i].id, WIN0_BASE + 48'h20_0000 + 48'(keepers[i].id) * 48'h1000 +
                                  48'($urandom_range(0, 63)) * 48'h40, 0);
      @(step_done);
    end
  endtask

  // Take each stream slot in turn with an ID that keeps more than 128 write bursts
  // outstanding, then sends a fenced read once they have all left on TX, so that it
  // waits for the writes still open. Each ID keeps its slot afterwards with two reads
  // always open, so the next ID takes the next slot.
  task automatic deep_writes();
    bit [47:0] base;
    tb_burst round [$];
    tb_burst fenced;
    int shallow;
    int waited;

    note($sformatf("140 single-beat writes on one ID, for each of the %0d stream slots in turn",
                   stream_slots));
    base = WIN0_BASE + 48'h40_0000;
    add_latency(1, base, base + 48'h40_0000, 200);
    keepers.delete();
    waited = 0;
    keeping = 1;
    fork
      keep_slots();
    join_none

    // start the next ID once enough tags are free for all of its writes
    for (int s = 0; s < stream_slots; s++) begin
      round.delete();
      for (int i = 0; i < 140; i++)
        round.push_back(write_burst(100 + s, base + 48'(s) * 48'h1_0000 + 48'(i) * 48'h100, 0));
      waiting_for = $sformatf("the writes of ID %0d to leave", 100 + s);
      while (round[round.size() - 1].first_flit_step < 0)
        @(step_done);
      fenced = read_burst(100 + s, base + 48'(s) * 48'h1_0000, 0, 1);
      for (int k = 0; k < 2; k++)
        keepers.push_back(read_burst(100 + s, WIN0_BASE + 48'h20_0000 + 48'(100 + s) * 48'h1000, 0));
      waiting_for = $sformatf("the writes of ID %0d", 100 + s);
      while (round[round.size() - 1].first_flit_step < 0 || round[45].response_step < 0)
        @(step_done);
      note($sformatf("ID %0d on stream slot %0d, %0d write bursts between TX and B at most", 100 + s,
                     bind_stream[100 + s], stream_writes_peak[bind_stream[100 + s]]));
      waited += fenced.barrier.size() > 128;
    end
    keeping = 0;
    wait_quiet(4000, "deep writes");

    // A burst counts from its header on TX to its B, so allow for a few B responses
    // formed and not yet taken.
    shallow = 0;
    for (int s = 0; s < stream_slots; s++)
      shallow += stream_writes_peak[s] < 136;
    note($sformatf("stream slots that never held 136 write bursts between TX and B: %0d", shallow));
    if (shallow > 0)
      error("a stream slot never held 136 write bursts between TX and B");
    note($sformatf("fenced reads behind more than 128 open writes of their ID: %0d of %0d", waited, stream_slots));
    if (waited != stream_slots)
      error("a fenced read had 128 or fewer writes of its ID ahead of it");
  endtask

  // error bursts and error responses
  task automatic run_errors();
    tb_burst b;
    bit [31:0] value;
    bit [31:0] expect_data;
    bit [1:0] expect_resp;
    bit [1:0] resp;
    bit [47:0] written;
    model_packet_list_t logged;

    watchdog_limit = 7000;
    lat_min = 100;
    lat_max = 300;
    power_on();
    bring_up();

    // send mapped then unmapped bursts
    note("mapped burst followed by an unmapped one of the same ID");
    add_latency(0, WIN0_BASE + 48'h4000, WIN0_BASE + 48'h5000, 500);
    add_latency(1, WIN0_BASE + 48'h90_4000, WIN0_BASE + 48'h90_5000, 500);
    void'(read_burst(3, WIN0_BASE + 48'h4000, 63));
    void'(read_burst(3, UNMAPPED, 15));
    written = WIN0_BASE + 48'h90_4000;
    void'(write_burst(4, written, 63));
    void'(write_burst(4, UNMAPPED + 48'h1000, 7));
    void'(write_burst(4, WIN0_BASE + 48'h90_6000, 3));

    // inject beat and acknowledge errors
    note("error on one read beat and on one write acknowledge");
    add_error(0, WIN0_BASE + 48'h8000 + 48'd6 * 64);
    void'(read_burst(5, WIN0_BASE + 48'h8000, 15));
    add_error(1, WIN0_BASE + 48'h90_8000 + 48'd5 * 64);
    void'(write_burst(6, WIN0_BASE + 48'h90_8000, 15));

    // send unsupported forms
    note("unsupported AxSIZE and AxBURST");
    void'(read_burst(7, WIN0_BASE + 48'hA000, 3, 0, 5));
    void'(write_burst(7, WIN0_BASE + 48'h90_A000, 1, 0, 5));
    void'(read_burst(7, WIN0_BASE + 48'hB000, 3, 0, 6, 0));
    void'(write_burst(7, WIN0_BASE + 48'h90_B000, 3, 0, 6, 2));

    // send long and window-leaving bursts
    note("long read error bursts and bursts leaving their window");
    void'(read_burst(8, UNMAPPED, 63));
    void'(read_burst(9, WIN0_BASE + 48'hC000, 255, 0, 0));
    void'(read_burst(10, WIN2_BASE + WIN2_SIZE - 48'h400, 23));
    void'(write_burst(10, WIN2_BASE + WIN2_SIZE - 48'h100, 7));
    void'(read_burst(10, WIN2_BASE, 15));

    // cross a 4 KB boundary
    note("bursts across a 4 KB boundary");
    void'(read_burst(12, WIN0_BASE + 48'hDF00, 7));
    void'(write_burst(12, WIN0_BASE + 48'h90_DF00, 7));
    wait_quiet(4000, "error bursts");

    // read back the writes
    note("read back through the block");
    void'(read_burst(11, written, 63));
    void'(read_burst(11, WIN0_BASE + 48'h90_8000, 15));
    wait_quiet(2000, "read back");

    // check the error log against the packet that carried the error beat
    note("error log");
    logged = map_burst(WIN0_BASE + 48'h8000, 15, 6, 1);
    lite_read(REG_ERR_LOG, value);
    if (value[0] !== 1'b1 || value[13:8] !== 6'(logged[1].node))
      error($sformatf("ERR_LOG 0x%08h, expected VALID and node %0d", value, logged[1].node));
    lite_read(REG_ERR_ADDR_LO, value);
    if (value !== logged[1].addr[31:0])
      error($sformatf("ERR_ADDR_LO 0x%08h, expected 0x%08h", value, logged[1].addr[31:0]));
    lite_read(REG_ERR_ADDR_HI, value);
    if (value !== {16'd0, logged[1].addr[47:32]})
      error($sformatf("ERR_ADDR_HI 0x%08h, expected 0x%08h", value, logged[1].addr[47:32]));
    lite_write(REG_ERR_LOG, 1);
    lite_read(REG_ERR_LOG, value);
    if (value[0] !== 1'b0)
      error($sformatf("ERR_LOG 0x%08h after clearing VALID", value));

    // check register map errors
    void'(reg_expected(12'h040, expect_data, expect_resp));
    lite_start(0, 12'h040, 0);
    lite_finish(value, resp);
    if (resp != expect_resp || resp != 2'b10)
      error($sformatf("read of 0x040 gave resp %0d, expected SLVERR", resp));
    lite_write(REG_TIMEOUT_TICK, 5);
    lite_read(REG_TIMEOUT_TICK, value);

    // race reads against writes of an unused window
    lite_race(12'h1E0, 32'hA5A5_5A00, 0, 0);
    lite_race(12'h1E0, 32'h1234_5600, 2, 8);
    lite_race(12'h1E8, 32'h0F0F_0F00, 0, 6);
    lite_race(12'h1E8, 32'hF0F0_F000, 0, 0, 6);
    lite_write(REG_ID, 0);
    lite_read(REG_ID, value);
    check_dropped();
  endtask

  // Quick read errors during a train of error bursts. A read issued while the
  // releaser reads a context in every cycle waits in a write buffer, and its
  // error beat can be released before that context reaches the SRAM. The delay
  // before the quick reads moves them along the train, because their place in
  // it depends on the pipeline depths.
  task automatic run_quick_error();
    localparam int TRAIN_IDS = 12;
    localparam int TRAIN_DEPTH = 4;
    localparam int ROUNDS = 16;
    localparam bit [47:0] QUICK_BASE = WIN0_BASE + 48'h40_0000;
    tb_burst errored;
    tb_packet packet;
    bit [31:0] value;
    bit [47:0] quick;

    watchdog_limit = 20000;
    beat_jitter = 0;
    power_on();
    bring_up();
    add_latency(0, QUICK_BASE, QUICK_BASE + 48'h10_0000, 1);
    note($sformatf("%0d rounds of %0d error bursts held back by RREADY, then two reads answered a cycle after their header",
                   ROUNDS, TRAIN_IDS * TRAIN_DEPTH));

    for (int round = 0; round < ROUNDS; round++) begin
      // queue the error bursts while R waits
      rready_percent = 0;
      for (int k = 0; k < TRAIN_DEPTH; k++)
        for (int id = 0; id < TRAIN_IDS; id++)
          void'(read_burst(100 + id, UNMAPPED + 48'((k * TRAIN_IDS + id) * 64), 0));
      steps(200);

      // release R, then send the quick reads, the second with its beat in error
      rready_percent = 100;
      steps(round);
      quick = QUICK_BASE + 48'(round) * 48'h1100;
      add_error(0, quick + 48'h40);
      void'(read_burst(120, quick, 0));
      errored = read_burst(121, quick + 48'h40, 0);
      wait_quiet(2000, "quick reads");

      // compare the log with the errored packet's header
      packet = errored.fabric[0];
      if (packet == null) begin
        error($sformatf("round %0d: the errored read never left on TX", round));
        continue;
      end
      lite_read(REG_ERR_LOG, value);
      if (value[0] !== 1'b1 || value[13:8] !== 6'(packet.node) || value[23:16] !== packet.ttag[7:0])
        error($sformatf("round %0d: ERR_LOG 0x%08h, expected VALID, node %0d and tag %0d", round, value,
                        packet.node, packet.ttag[7:0]));
      lite_read(REG_ERR_ADDR_LO, value);
      if (value !== packet.addr[31:0])
        error($sformatf("round %0d: ERR_ADDR_LO 0x%08h, expected 0x%08h", round, value, packet.addr[31:0]));
      lite_read(REG_ERR_ADDR_HI, value);
      if (value !== {16'd0, packet.addr[47:32]})
        error($sformatf("round %0d: ERR_ADDR_HI 0x%08h, expected 0x%08h", round, value, packet.addr[47:32]));
      note($sformatf("round %0d: error of tag %0d from node %0d at 0x%0h checked in the log", round,
                     packet.ttag[7:0], packet.node, packet.addr));
      lite_write(REG_ERR_LOG, 1);
    end
  endtask

  // same-ID and fenced reads at full rate
  task automatic run_same_id();
    int turn;

    watchdog_limit = 13000;
    lat_min = 100;
    lat_max = 600;
    power_on();
    bring_up();
    note("8 KB reads as two bursts of one ID, and fenced reads");
    feeding = 1;
    fork
      begin
        turn = 0;
        while (feeding) begin
          if (ar_queue.size() < 2) begin
            if (turn % 4 == 3)
              fenced_pair(12 + (turn / 4) % 4);
            else
              same_id_pair(turn % 12);
            turn++;
          end
          @(step_done);
        end
      end
    join_none
    steps(1500);
    measure_begin();
    steps(3000);
    measure_end("same_id_", 1, 0);
    feeding = 0;
    wait_quiet(4000, "same-ID reads");
    note($sformatf("%0d fenced packets checked against earlier writes", fence_checks));
    if (fence_checks == 0)
      error("no fenced packet waited for a write");
    queue_ages(0);
    queue_ages(1);
  endtask

  // Fill the AR queue with eight reads of one ID behind a fence and release them
  // together, so that the read splitter must take them oldest first. The queue fills
  // its lowest free entry, so in the reversed case the ID's reads are placed from the
  // top entry down: seven fenced reads of other IDs hold the entries below, and they
  // leave one at a time from the top as their writes are acknowledged.
  task automatic queue_ages(bit reversed);
    localparam int HOLDER_ID = 200;
    localparam int ID = 210;
    bit [47:0] write_base;
    bit [47:0] read_base;
    tb_burst held [8];
    tb_burst holders [7];
    tb_burst gate;
    tb_burst holder_writes [7];
    int order_errors;
    string placing;

    placing = reversed ? "from the top entry down" : "from the bottom entry up";
    note($sformatf("eight reads of one ID released together from the AR queue, placed %s", placing));
    write_base = WIN0_BASE + 48'hF4_0000 + (reversed ? 48'h1_0000 : 48'h0);
    read_base = WIN0_BASE + 48'h74_0000 + (reversed ? 48'h1_0000 : 48'h0);

    // writes that the fences wait for, acknowledged from the top holder down
    add_latency(1, write_base, write_base + 48'h1000, reversed ? 420 : 150);
    gate = write_burst(ID, write_base, 0);
    if (reversed)
      for (int k = 0; k < 7; k++) begin
        add_latency(1, write_base + 48'h1000 + 48'(k) * 48'h100, write_base + 48'h1100 + 48'(k) * 48'h100,
                    320 - 30 * k);
        holder_writes[k] = write_burst(HOLDER_ID + k, write_base + 48'h1000 + 48'(k) * 48'h100, 0);
      end
    waiting_for = "the writes ahead of the fences";
    while (gate.first_flit_step < 0 || (reversed && holder_writes[6].first_flit_step < 0))
      @(step_done);

    // fill the queue
    if (reversed) begin
      for (int k = 0; k < 7; k++)
        holders[k] = read_burst(HOLDER_ID + k, read_base + 48'h8000 + 48'(k) * 48'h100, 3, 1);
      held[7] = read_burst(ID, read_base + 48'h700, 3, 1);
      for (int k = 6; k >= 0; k--) begin
        waiting_for = $sformatf("the fenced read of ID %0d to leave", HOLDER_ID + k);
        while (holders[k].first_flit_step < 0)
          @(step_done);
        if (gate.last_ack_step >= 0)
          error("the fence of the queued reads was released before the queue was filled");
        held[k] = read_burst(ID, read_base + 48'(k) * 48'h100, 3);
      end
    end
    else begin
      held[0] = read_burst(ID, read_base, 3, 1);
      for (int k = 1; k < 8; k++)
        held[k] = read_burst(ID, read_base + 48'(k) * 48'h100, 3);
    end
    waiting_for = "the queued reads";
    while (held[reversed ? 0 : 7].accept_step < 0)
      @(step_done);
    if (gate.last_ack_step >= 0 || held[reversed ? 7 : 0].first_flit_step >= 0)
      error("the fence of the queued reads was released before the queue was filled");
    wait_quiet(3000, "the queued reads");

    // check that the reads left in AR order
    order_errors = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        if (held[a].accept_step < held[b].accept_step && held[a].first_flit_step > held[b].first_flit_step ||
            held[b].accept_step < held[a].accept_step && held[b].first_flit_step > held[a].first_flit_step)
          order_errors++;
    note($sformatf("fence released at %0d, reads sent from %0d to %0d, %0d pairs out of AR order",
                   gate.last_ack_step, held[reversed ? 7 : 0].first_flit_step,
                   held[reversed ? 0 : 7].first_flit_step, order_errors));
    if (order_errors > 0)
      error($sformatf("%0d pairs of reads of ID %0d left the AR queue out of AR order", order_errors, ID));
  endtask

  function automatic void same_id_pair(int id);
    bit [47:0] base;

    base = WIN0_BASE + 48'(id) * 48'h4_0000 + 48'($urandom_range(0, 31)) * 48'h2000;
    void'(read_burst(id, base, 63));
    void'(read_burst(id, base + 48'h1000, 63));
  endfunction

  // write, then read back behind a fence
  function automatic void fenced_pair(int id);
    bit [47:0] base;

    base = WIN0_BASE + 48'h80_0000 + 48'(id) * 48'h4_0000 + 48'($urandom_range(0, 63)) * 48'h1000;
    void'(write_burst(id, base, 3));
    void'(read_burst(id, base, 63, 1));
  endfunction

  // late and gappy W data
  task automatic run_write_gaps();
    tb_burst late;
    tb_burst other_write;
    tb_burst reads [$];
    tb_burst read_five;
    tb_burst write_five;
    tb_burst ar_new;
    tb_burst aw_new;
    int done_before;

    watchdog_limit = 8000;
    lat_min = 100;
    lat_max = 300;
    power_on();
    bring_up();

    // send W data late
    note("W data 500 cycles after its AW");
    late = write_burst(20, WIN0_BASE + 48'h90_0000, 15, 0, 6, 1, 500);
    other_write = write_burst(22, WIN0_BASE + 48'h91_0000, 3);
    for (int i = 0; i < 6; i++)
      reads.push_back(read_burst(21 + i % 4, WIN0_BASE + 48'(i) * 48'h1000, 15));
    waiting_for = "late W beats";
    while (late.w_next == 0)
      @(step_done);
    done_before = 0;
    foreach (reads[i])
      done_before += reads[i].response_step >= 0;
    note($sformatf("%0d of 6 reads completed before the late W data", done_before));
    if (done_before < 6)
      error("reads of other IDs waited for late W data");
    wait_quiet(2000, "late writes");

    // keep a slot under a waiting write
    note("read and late write of one ID, then a new ID");
    read_five = read_burst(5, WIN0_BASE + 48'h2_0000, 3);
    write_five = write_burst(5, WIN0_BASE + 48'h92_0000, 3, 0, 6, 1, 700);
    write_five.present_step = read_five.present_step;
    while (read_five.response_step < 0)
      @(step_done);
    void'(read_burst(9, WIN0_BASE + 48'h3_0000, 3));
    wait_quiet(2000, "ID 5 and ID 9");

    // present new IDs in one cycle
    note("AR and AW of new IDs in the same cycle");
    ar_new = read_burst(30, WIN0_BASE + 48'h4_0000, 7);
    aw_new = write_burst(31, WIN0_BASE + 48'h93_0000, 7);
    aw_new.present_step = ar_new.present_step;
    wait_quiet(2000, "IDs 30 and 31");
    if (ar_new.accept_step != aw_new.accept_step)
      error($sformatf("AR accepted at %0d and AW at %0d, not in one cycle", ar_new.accept_step,
                      aw_new.accept_step));
    ar_new = read_burst(32, WIN0_BASE + 48'h5_0000, 7);
    aw_new = write_burst(32, WIN0_BASE + 48'h94_0000, 7);
    aw_new.present_step = ar_new.present_step;
    wait_quiet(2000, "ID 32");
    if (ar_new.accept_step != aw_new.accept_step)
      error($sformatf("AR and AW of ID 32 accepted at %0d and %0d", ar_new.accept_step, aw_new.accept_step));

    // send W ahead of AW
    note("W beats 40 cycles ahead of their AW");
    aw_new = write_burst(33, WIN0_BASE + 48'h95_0000, 3, 0, 6, 1, -40);
    wait_quiet(2000, "W ahead of AW");
    if (aw_new.w_early != 4)
      error($sformatf("%0d of 4 W beats taken ahead of their AW", aw_new.w_early));

    // add random W gaps
    note("random W gaps with reads alongside");
    w_gap_percent = 40;
    random_strobes = 1;
    feeding = 1;
    fork
      feed_bulk(64, 4, 1, 1, 2048);
    join_none
    steps(1200);
    feeding = 0;
    wait_quiet(3000, "gappy writes");
  endtask

  // random RREADY, then full rate
  task automatic run_rready();
    watchdog_limit = 9000;
    lat_min = 100;
    lat_max = 600;
    power_on();
    bring_up();
    note("RREADY and BREADY at random");
    rready_percent = 50;
    bready_percent = 50;
    feeding = 1;
    fork
      feed_bulk(0, 16, 1, 0);
    join_none
    steps(1500);
    note("RREADY held high");
    rready_percent = 100;
    bready_percent = 100;
    steps(600);
    measure_begin();
    steps(2500);
    measure_end("rready_", 1, 0);
    feeding = 0;
    wait_quiet(3000, "reads");
  endtask

  // credit and tag exhaustion
  task automatic run_exhaustion();
    int start;
    int beats_before;

    watchdog_limit = 9000;
    lat_min = 100;
    lat_max = 300;
    power_on();
    waiting_for = "AXI4-Lite after reset";
    lite_write(REG_DRAIN_CYCLES, 40);
    drain_setting = 40;
    standard_windows();
    set_window(3, WIN3_BASE, WIN3_SIZE, 0, 0, SLOW_NODE, 0);
    set_window(4, WIN4_BASE, WIN4_SIZE, 0, 6, 0, 1);
    read_streams();
    enable(12);

    // starve one node, one channel at a time
    slow_credit_lat = 300;
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("%s to node %0d, which returns credits after 300 cycles; %s elsewhere",
                     phase == 0 ? "writes" : "reads", SLOW_NODE, phase == 0 ? "reads" : "writes"));
      node_busy_max[SLOW_NODE] = 0;
      feeding = 1;
      fork
        feed_bulk(8, 8, phase == 0, phase == 1, 1024);
      join_none
      steps(300);
      for (int id = 0; id < 4; id++)
        if (phase == 0)
          void'(write_burst(4 + id, WIN3_BASE + 48'h8_0000 + 48'(id) * 48'h1000, 15));
        else
          void'(read_burst(id, WIN3_BASE + 48'(id) * 48'h1000, 15));
      steps(40);
      beats_before = phase == 0 ? r_beats_total : w_beats_total;
      steps(400);
      beats_before = (phase == 0 ? r_beats_total : w_beats_total) - beats_before;
      note($sformatf("node %0d peaked at %0d packets; %0d %s beats meanwhile", SLOW_NODE,
                     node_busy_max[SLOW_NODE], beats_before, phase == 0 ? "R" : "W"));
      if (node_busy_max[SLOW_NODE] != 12)
        error($sformatf("node %0d peaked at %0d packets, expected its pool of 12", SLOW_NODE,
                        node_busy_max[SLOW_NODE]));
      if (beats_before < 200)
        error($sformatf("only %0d beats of the other channel in 400 cycles while node %0d was out of credits",
                        beats_before, SLOW_NODE));
      feeding = 0;
      wait_quiet(4000, "credit exhaustion");
    end

    // clear ENABLE while the node is starved
    note($sformatf("CONTROL.ENABLE cleared for 150 cycles while node %0d is out of credits", SLOW_NODE));
    for (int id = 0; id < 4; id++)
      void'(write_burst(4 + id, WIN3_BASE + 48'h8_0000 + 48'(id) * 48'h1000, 15));
    waiting_for = "the slow node's pool to run out";
    while (node_busy[SLOW_NODE] < 12)
      @(step_done);
    lite_write(REG_CONTROL, 0);
    pause_from = cycle + 4;
    pause_until = NEVER;
    steps(150);
    pause_until = cycle;
    lite_write(REG_CONTROL, 1);
    wait_quiet(4000, "writes after ENABLE is set again");
    slow_credit_lat = 0;

    // hold responses until the tags run out
    note("responses held for 1,500 cycles, 300 reads and 300 writes");
    reads_in_fabric_max = 0;
    writes_in_fabric_max = 0;
    hold_until_step = cycle + 1500;
    for (int i = 0; i < 300; i++) begin
      void'(read_burst(16 + i % 12, WIN4_BASE + 48'(i) * 48'h100 + 48'($urandom_range(0, 3)) * 48'h40, 0));
      void'(write_burst(32 + i % 4, WIN4_BASE + 48'h80_0000 + 48'(i) * 48'h100, 0));
    end
    start = cycle;
    while (cycle < hold_until_step)
      @(step_done);
    note($sformatf("%0d read and %0d write packets outstanding at most", reads_in_fabric_max,
                   writes_in_fabric_max));
    if (reads_in_fabric_max != RD_TAGS || writes_in_fabric_max != WR_TAGS)
      error($sformatf("outstanding packets peaked at %0d reads and %0d writes, expected %0d and %0d",
                      reads_in_fabric_max, writes_in_fabric_max, RD_TAGS, WR_TAGS));
    wait_quiet(3000, "tag exhaustion");
    check_dropped();
  endtask

  // fixed latencies
  task automatic run_latency();
    tb_burst b;

    watchdog_limit = 4000;
    lat_min = 40;
    lat_max = 40;
    beat_jitter = 0;
    power_on();
    bring_up();
    note("single requests on an idle block");
    for (int i = 0; i < 4; i++) begin
      b = read_burst(1, WIN0_BASE + 48'(i) * 48'h1100, 0);
      wait_quiet(500, "idle read");
      steps(20);
      b = write_burst(2, WIN0_BASE + 48'h90_0000 + 48'(i) * 48'h1100, i == 3 ? 3 : 0);
      wait_quiet(500, "idle write");
      steps(20);
    end

    // space beats so each heads its stream
    beat_spacing = 20;
    b = read_burst(3, WIN0_BASE + 48'h8000, 3);
    wait_quiet(500, "spaced beats");
    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE response_latency_cycles %0d", response_latency_max);
    $display("FIGURE rx_credit_turnaround_cycles %0d", rx_turnaround_min);
    if (request_latency_max > 8)
      error($sformatf("request to flit took %0d cycles, bound 8", request_latency_max));
    if (response_latency_max > 10)
      error($sformatf("response beat to R took %0d cycles, bound 10", response_latency_max));
  endtask

  // fences
  task automatic run_fence();
    tb_burst w1;
    tb_burst w2;
    tb_burst held;
    tb_burst later;
    tb_burst other;
    tb_burst w3;
    tb_burst fenced_write;
    tb_burst same_aw;
    tb_burst same_ar;
    tb_burst free_fence;
    int start;

    watchdog_limit = 13000;
    lat_min = 100;
    lat_max = 200;
    power_on();
    bring_up();
    add_latency(1, WIN0_BASE + 48'h90_0000, WIN0_BASE + 48'hA0_0000, 600);

    note("fenced read behind slow writes of its ID");
    w1 = write_burst(7, WIN0_BASE + 48'h90_0000, 3);
    w2 = write_burst(7, WIN0_BASE + 48'h91_0000, 7);
    held = read_burst(7, WIN0_BASE + 48'h90_0000, 3, 1);
    held.present_step += 30;
    later = read_burst(7, WIN0_BASE + 48'h1000, 3);
    other = read_burst(8, WIN0_BASE + 48'h2000, 3);

    note("fenced write behind a slow write of its ID");
    w3 = write_burst(9, WIN0_BASE + 48'h92_0000, 3);
    fenced_write = write_burst(9, WIN0_BASE + 48'h93_0000, 3, 1);
    fenced_write.present_step += 30;

    wait_quiet(3000, "fenced requests");
    if (other.response_step < 0 || other.response_step > w1.response_step)
      error("a read of another ID waited for the fence");
    if (held.barrier.size() != 2 || later.barrier.size() != 2 || fenced_write.barrier.size() != 1)
      error("fence barriers not formed as expected");

    note("AW and fenced AR of one ID in the same cycle");
    same_aw = write_burst(11, WIN0_BASE + 48'h94_0000, 3);
    same_ar = read_burst(11, WIN0_BASE + 48'h94_0000, 3, 1);
    same_ar.present_step = same_aw.present_step;
    wait_quiet(2000, "same-cycle AW and AR");
    if (same_ar.accept_step != same_aw.accept_step)
      error($sformatf("AW accepted at %0d and AR at %0d, not in one cycle", same_aw.accept_step,
                      same_ar.accept_step));
    if (same_ar.barrier.size() != 1)
      error("the fenced AR did not wait for the AW accepted with it");

    note("AR and AW of one ID in the same cycle without a fence, and a fence with nothing to wait for");
    same_aw = write_burst(12, WIN0_BASE + 48'h95_0000, 3);
    same_ar = read_burst(12, WIN0_BASE + 48'h3000, 3);
    same_ar.present_step = same_aw.present_step;
    start = cycle;
    free_fence = read_burst(13, WIN0_BASE + 48'h4000, 3, 1);
    wait_quiet(2000, "unfenced same-cycle pair");
    if (free_fence.first_flit_step - free_fence.accept_step > 20)
      error($sformatf("a fence with no earlier write held its read for %0d cycles",
                      free_fence.first_flit_step - free_fence.accept_step));
    fence_behind_waiting_writes();
    every_slot_fence();
    note($sformatf("%0d packet checks against fence barriers", fence_checks));
    if (fence_checks < 4)
      error("too few fenced packets were checked");
  endtask

  // Stall the AW channel behind a write whose W data comes late, queue writes of other
  // IDs and then one of the fence's ID behind it, and present the fenced read once that
  // write is accepted. Each round puts one more write in between, until the fence's
  // write is no longer accepted before the late W data, so the rounds before that one
  // leave it in every place that an AW can wait in ahead of lookup.
  task automatic fence_behind_waiting_writes();
    bit [47:0] base;
    tb_burst late;
    tb_burst target;
    tb_burst fenced;
    bit fits;
    int places;

    note("fenced reads behind a write of their ID that waits for the late W data of another");
    places = 0;
    for (int between = 0; between < 8; between++) begin
      base = WIN0_BASE + 48'hE0_0000 + 48'(between) * 48'h1_0000;
      add_latency(1, base, base + 48'h1_0000, 200);
      late = write_burst(50, base, 3, 0, 6, 1, 120);
      for (int i = 0; i < between; i++)
        void'(write_burst(51 + i, base + 48'(i + 1) * 48'h1000, 0));
      target = write_burst(60 + between, base + 48'h8000, 3);
      fenced = read_burst(60 + between, WIN0_BASE + 48'h5000 + 48'(between) * 48'h100, 3, 1);
      fenced.present_step = NEVER;
      waiting_for = $sformatf("the write of ID %0d", 60 + between);
      while (target.accept_step < 0)
        @(step_done);
      fenced.present_step = cycle + 1;
      while (fenced.accept_step < 0)
        @(step_done);

      // the round counts if both were accepted while the late W data held the AW channel
      fits = late.w_next == 0;
      if (fenced.barrier.size() != 1)
        error($sformatf("fenced read of ID %0d has %0d writes ahead of its fence, expected 1", 60 + between,
                        fenced.barrier.size()));
      wait_quiet(3000, "fenced read behind a waiting write");
      note($sformatf("%0d writes in between: write of ID %0d accepted at %0d, fenced read at %0d, late W from %0d, read left at %0d after the write's acknowledge at %0d",
                     between, 60 + between, target.accept_step, fenced.accept_step, late.w_step,
                     fenced.first_flit_step, target.last_ack_step));
      if (!fits)
        break;
      places++;
    end
    note($sformatf("the fence's write waited ahead of lookup with 0 to %0d writes in between", places - 1));
    if (places < 2 || places == 8)
      error($sformatf("%0d rounds with the fence's write accepted before the late W data, expected 2 to 7", places));
  endtask

  // Keep every stream slot busy with a slow read of its own ID. Then give each ID a
  // write whose W data comes late and whose first packet is acknowledged with an
  // error, a fenced read behind it and a plain write after the fence, and later the
  // same with a fenced write. The fenced read is presented once the write has left
  // on TX.
  task automatic every_slot_fence();
    bit [47:0] holder_base;
    bit [47:0] base;
    tb_burst holders [$];
    tb_burst first;
    tb_burst fenced;
    int missing_fence;
    int missing_error;

    note($sformatf("fences and write acknowledge errors on all %0d stream slots", stream_slots));
    holder_base = WIN0_BASE + 48'h60_0000;
    add_latency(0, holder_base, holder_base + 48'h1_0000, 2900);
    add_latency(1, WIN0_BASE + 48'hC0_0000, WIN0_BASE + 48'hD0_0000, 80);
    for (int s = 0; s < stream_slots; s++)
      holders.push_back(read_burst(40 + s, holder_base + 48'(s) * 48'h100, 0));
    waiting_for = "a slow read on every stream slot";
    while (holders[holders.size() - 1].first_flit_step < 0)
      @(step_done);

    for (int turn = 0; turn < 2 * stream_slots; turn++) begin
      base = WIN0_BASE + 48'hC0_0000 + 48'(turn) * 48'h2000;
      add_error(1, base + 48'h40);
      first = write_burst(40 + turn % stream_slots, base, 15, 0, 6, 1, 30);
      if (turn < stream_slots) begin
        fenced = read_burst(40 + turn, base + 48'h1000, 3, 1);
        fenced.present_step = NEVER;
        while (first.first_flit_step < 0)
          @(step_done);
        fenced.present_step = cycle + 1;
        while (fenced.accept_step < 0)
          @(step_done);
      end
      else
        fenced = write_burst(40 + turn % stream_slots, base + 48'h1000, 3, 1);
      void'(write_burst(40 + turn % stream_slots, base + 48'h1800, 3));
      steps(80);
    end
    wait_quiet(4000, "fences on every stream slot");

    missing_fence = 0;
    missing_error = 0;
    for (int s = 0; s < stream_slots; s++) begin
      missing_fence += !stream_fenced[s];
      missing_error += !stream_write_error[s];
    end
    note($sformatf("stream slots without a fenced packet %0d, without an error on a packet before the last %0d",
                   missing_fence, missing_error));
    if (missing_fence > 0 || missing_error > 0)
      error("fences or write errors missed a stream slot");
  endtask

  // Fence order across the AR and AW channels. Each arrangement pins its handshakes
  // to rising edges of core_clk numbered as from time zero with the power-on release
  // in cycle 9, and the ones after the first start from a core reset released in the
  // same cfg_clk phase, so that every arrangement meets the block in the same state.

  localparam int POWER_ON_RELEASE = 9;

  int edge_shift = 0;
  tb_burst pinned [$];
  int pinned_edge [$];

  // present a burst so that its handshake falls on the given edge
  function automatic void pin(tb_burst b, int number);
    b.present_step = edge_shift + number - 1;
    pinned.push_back(b);
    pinned_edge.push_back(number);
  endfunction

  function automatic int edge_of(int step);
    return step < 0 ? -1 : step + 1 - edge_shift;
  endfunction

  function automatic void check_pinned();
    foreach (pinned[i])
      if (pinned[i].accept_step != edge_shift + pinned_edge[i] - 1)
        error($sformatf("%s of ID %0d taken at edge %0d, pinned to %0d", pinned[i].is_write ? "AW" : "AR",
                        pinned[i].id, edge_of(pinned[i].accept_step), pinned_edge[i]));
  endfunction

  function automatic string kind_name(tb_burst b);
    string name;

    name = "read";
    if (b.is_write)
      name = "write";
    return name;
  endfunction

  // last acknowledge edge among the writes a request waits for
  function automatic int barrier_ack_edge(tb_burst b);
    int last;

    last = -1;
    foreach (b.barrier[i])
      if (b.barrier[i].last_ack_step > last)
        last = b.barrier[i].last_ack_step;
    return edge_of(last);
  endfunction

  task automatic run_fence_order();
    localparam int ARRANGEMENTS = 7;
    int errors_before;

    watchdog_limit = 16000;
    lat_min = 100;
    lat_max = 100;
    power_on();

    // hold the writes of the holder IDs, acknowledge every other write after 200 cycles
    add_latency(1, WIN0_BASE + 48'hF0_0000, WIN0_BASE + 48'hF1_0000, 600);
    add_latency(1, WIN0_BASE, WIN0_BASE + WIN0_SIZE, 200);

    for (int arrangement = 0; arrangement < ARRANGEMENTS; arrangement++) begin
      if (arrangement > 0) begin
        while (!cfg_clk)
          @(step_done);
        core_reset(8);
      end
      edge_shift = core_release_step - POWER_ON_RELEASE;
      bring_up();
      if (edge_of(cycle) >= 236)
        error($sformatf("the block ran from edge %0d, too late for the pinned handshakes", edge_of(cycle)));
      errors_before = errors;
      fence_arrangement(arrangement);
      note($sformatf("arrangement %0d: %0d errors", arrangement, errors - errors_before));
    end
    note($sformatf("%0d packet checks against fence barriers", fence_checks));
  endtask

  task automatic fence_arrangement(int arrangement);
    bit [47:0] base;
    tb_burst early;
    tb_burst first;
    tb_burst fenced;
    tb_burst later;
    tb_burst holders [8];
    int fenced_barrier;
    int later_barrier;

    base = WIN0_BASE + 48'h98_0000 + 48'(arrangement) * 48'h1_0000;
    pinned.delete();
    pinned_edge.delete();
    early = null;

    // a fenced AW taken before a read of its ID
    if (arrangement <= 3) begin
      case (arrangement)
        0: note("case a: writes of IDs 9 and 20 ahead, then ID 5 writes, a fenced write and a read");
        1: note("ID 5 writes a plain and a fenced write, then reads, with no other write ahead");
        2: note("ID 5 writes with W data 60 cycles late, then a plain and a fenced write, and reads");
        default: note("case a with the read of ID 5 fenced too");
      endcase
      if (arrangement == 0 || arrangement == 3) begin
        pin(write_burst(9, base, 7), 267);
        pin(write_burst(20, base + 48'h1000, 0, 1), 268);
      end
      if (arrangement == 2) begin
        early = write_burst(5, base + 48'h1000, 3, 0, 6, 1, 60);
        pin(early, 266);
      end
      first = write_burst(5, base + 48'h2000, 0);
      pin(first, 269);
      fenced = write_burst(5, base + 48'h3000, 0, 1);
      pin(fenced, 270);
      later = read_burst(5, base + 48'h2000, 0, arrangement == 3);
      pin(later, 272);
      fenced_barrier = arrangement == 2 ? 2 : 1;
      later_barrier = arrangement >= 2 ? 2 : 1;
    end

    // a fenced AR taken before a write of its ID
    else begin
      case (arrangement)
        4: note("case b: writes of IDs 10 to 12 ahead with ID 10's W data late, then ID 7 writes, a fenced read and a write");
        5: note("ID 7 writes with W data 60 cycles late, then a write, a fenced read and a write");
        default: note("eight fenced reads of other IDs fill the AR queue, then ID 7 writes, a fenced read and a write");
      endcase
      // present ID 10's W data 59 cycles after its AW, which puts ID 7's first write on TX at edge 338
      if (arrangement == 4) begin
        pin(write_burst(10, base, 3, 0, 6, 1, 59), 258);
        pin(write_burst(11, base + 48'h1000, 3), 259);
        pin(write_burst(12, base + 48'h2000, 3), 260);
      end
      if (arrangement == 5) begin
        early = write_burst(7, base, 3, 0, 6, 1, 60);
        pin(early, 258);
      end
      if (arrangement == 6)
        for (int k = 0; k < 8; k++) begin
          pin(write_burst(100 + k, WIN0_BASE + 48'hF0_0000 + 48'(k) * 48'h100, 0), 236 + k);
          holders[k] = read_burst(100 + k, WIN0_BASE + 48'h40_0000 + 48'(k) * 48'h100, 0, 1);
          pin(holders[k], 244 + k);
        end
      first = write_burst(7, base + 48'h4000, 3);
      pin(first, 261);
      fenced = read_burst(7, base + 48'h4000, 0, 1);
      pin(fenced, 263);
      later = write_burst(7, base + 48'h5000, 3);
      pin(later, 265);
      fenced_barrier = arrangement == 5 ? 2 : 1;
      later_barrier = fenced_barrier;
    end

    wait_quiet(3000, "the fenced requests");
    check_pinned();

    // confirm the scoreboard held the later request behind the writes before the fence
    if (fenced.barrier.size() != fenced_barrier || later.barrier.size() != later_barrier)
      error($sformatf("fence barriers of %0d and %0d writes, expected %0d and %0d", fenced.barrier.size(),
                      later.barrier.size(), fenced_barrier, later_barrier));
    note($sformatf("write of ID %0d before the fence left at edge %0d, fenced %s at %0d, later %s at %0d, the writes before the fence acknowledged at %0d",
                   first.id, edge_of(first.first_flit_step), kind_name(fenced), edge_of(fenced.first_flit_step),
                   kind_name(later), edge_of(later.first_flit_step), barrier_ack_edge(later)));
    if (arrangement == 6)
      note($sformatf("held reads of the AR queue left from edge %0d", edge_of(holders[0].first_flit_step)));
  endtask

  // runs of several tests

  // split the +test value at its commas
  function automatic void split_tests(string names);
    int start;

    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic bit fabric_empty();
    if (ready_beats.size() > 0 || ready_acks.size() > 0 || ready_credits.size() > 0)
      return 0;
    foreach (wheel[slot])
      if (wheel[slot].size() > 0)
        return 0;
    return 1;
  endfunction

  // every setting and record back to its value at time zero
  function automatic void default_settings();
    watchdog_limit = 20000;
    waiting_for = "start";
    core_reset_edges = 0;
    core_reset_grace = 4;
    rx_credits_after_release = 0;
    core_release_step = -NEVER;
    core_release_cfg_edge = -NEVER;
    arready_rise_step = -1;
    lite_ready_rise_step = -1;
    cfg_reset_edges = 0;
    cfg_release_step = -NEVER;
    issue_allowed_step = NEVER;
    pause_from = NEVER;
    pause_until = NEVER;
    drain_setting = 3000;

    // fabric and master
    lat_min = 100;
    lat_max = 400;
    beat_jitter = 16;
    beat_spacing = 0;
    credit_lat_min = 20;
    credit_lat_max = 120;
    slow_credit_lat = 0;
    hold_until_step = 0;
    tx_return_delay = 2;
    pool_size = 16;
    stream_slots = 16;
    rready_percent = 100;
    bready_percent = 100;
    w_gap_percent = 0;
    random_strobes = 0;
    defer_model = 0;
    rx_oldest_first = 0;
    rx_skip_percent = 0;
    lite_direct = 0;
    clear_rules();

    // statistics
    expected_dropped = 0;
    injected_sent = 0;
    duplicates_left = 0;
    duplicates_planned = 0;
    foreach (duplicated_beats[tag]) begin
      duplicated_beats[tag] = 0;
      duplicated_acks[tag] = 0;
    end
    request_latency_max = 0;
    response_latency_max = 0;
    reads_in_fabric_max = 0;
    writes_in_fabric_max = 0;
    foreach (node_busy[n]) begin
      node_busy[n] = 0;
      node_busy_max[n] = 0;
    end
    fence_checks = 0;
    measuring = 0;
    rx_turnaround_min = NEVER;
    r_beats_total = 0;
    w_beats_total = 0;
    foreach (stream_fenced[s]) begin
      stream_fenced[s] = 0;
      stream_write_error[s] = 0;
      stream_writes_peak[s] = 0;
    end
    counting_slot_uses = 0;
    foreach (slot_uses[s, k])
      slot_uses[s][k] = 0;

    // AXI4-Lite master and traffic
    lite_busy = 0;
    lite_aw_done = 0;
    lite_w_done = 0;
    lite_abandoned = 0;
    lite_present_step = 0;
    lite_accept_step = -1;
    lite_w_step = 0;
    lite_aw_step = 0;
    race_busy = 0;
    feeding = 0;
    keeping = 0;
    keepers.delete();
  endfunction

  // Wait for the fabric to deliver what it still holds, then put both resets
  // on. The next test releases them as at power-on.
  task automatic restart_bench();
    int start;

    test_start = cycle;
    watchdog_limit = 20000;
    start = cycle;
    waiting_for = "the fabric to empty";
    while (!fabric_empty() && cycle - start < 4096)
      @(step_done);
    if (!fabric_empty())
      error("the fabric still held responses 4096 cycles after the test");
    core_rst_n = 0;
    cfg_rst_n = 0;
    abandon_all();
    default_settings();
  endtask

  // main

  initial begin
    int errors_before;

    foreach (stream_owner[s]) begin
      stream_owner[s] = -1;
      slot_busy[s] = 0;
    end
    foreach (node_busy[n]) begin
      node_busy[n] = 0;
      node_busy_max[n] = 0;
    end
    foreach (fabric_pending[id]) begin
      fabric_pending[id] = 0;
      bind_valid[id] = 0;
      bind_stream[id] = 0;
      writes_open[id] = 0;
    end
    foreach (read_tags[t]) begin
      read_tags[t] = null;
      write_tags[t] = null;
    end
    ar_current = null;
    aw_current = null;
    write_packet = null;
    clear_tag_history();
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    test_name = test_list[0];
    note($sformatf("core_clk %0.3f ns, cfg_clk %0.3f ns", period_ns, 2 * period_ns));

    // run each test from its own reset
    foreach (test_list[t]) begin
      if (t > 0)
        restart_bench();
      test_name = test_list[t];
      test_start = cycle;
      errors_before = errors;
      run_test(test_name);
      report_spread();
      if (test_list.size() > 1)
        note($sformatf("test finished after %0d cycles with %0d errors", cycle - test_start, errors - errors_before));
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "lite_reset": run_lite_reset();
      "stale": run_stale();
      "streams_full": run_streams_full();
      "errors": run_errors();
      "quick_error": run_quick_error();
      "same_id": run_same_id();
      "write_gaps": run_write_gaps();
      "rready": run_rready();
      "read_rate": run_read_rate(16, 50, 20, "rate_");
      "read_rate_ordered": run_read_rate(8, 200, 0, "rate_ordered_");
      "exhaustion": run_exhaustion();
      "latency": run_latency();
      "fence": run_fence();
      "fence_order": run_fence_order();
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
