// Remote load/store initiator

module rls_initiator
  import rls_pkg::*;
#(
  parameter int STREAMS = 16
) (
  // clocks and resets
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,

  // scan
  input  logic                 scan_en,
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out,

  // AXI4 slave, write address
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [ID_W-1:0]      s_axi_awid,
  input  logic [ADDR_W-1:0]    s_axi_awaddr,
  input  logic [LEN_W-1:0]     s_axi_awlen,
  input  logic [2:0]           s_axi_awsize,
  input  logic [1:0]           s_axi_awburst,
  input  logic                 s_axi_awuser,

  // AXI4 slave, write data
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [DATA_W-1:0]    s_axi_wdata,
  input  logic [STRB_W-1:0]    s_axi_wstrb,
  input  logic                 s_axi_wlast,

  // AXI4 slave, write response
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [ID_W-1:0]      s_axi_bid,
  output logic [1:0]           s_axi_bresp,

  // AXI4 slave, read address
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [ID_W-1:0]      s_axi_arid,
  input  logic [ADDR_W-1:0]    s_axi_araddr,
  input  logic [LEN_W-1:0]     s_axi_arlen,
  input  logic [2:0]           s_axi_arsize,
  input  logic [1:0]           s_axi_arburst,
  input  logic                 s_axi_aruser,

  // AXI4 slave, read data
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [ID_W-1:0]      s_axi_rid,
  output logic [DATA_W-1:0]    s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rlast,

  // TX flit link
  output logic                 tx_valid,
  input  logic                 tx_credit,
  output logic                 tx_hdr_valid,
  output logic [1:0]           tx_hdr_type,
  output logic [NODE_W-1:0]    tx_hdr_node,
  output logic [PORT_W-1:0]    tx_hdr_port,
  output logic [ADDR_W-1:0]    tx_hdr_addr,
  output logic [BEAT_W-1:0]    tx_hdr_beat,
  output logic [BEAT_W-1:0]    tx_hdr_count,
  output logic [TTAG_W-1:0]    tx_hdr_tag,
  output logic                 tx_data_valid,
  output logic [DATA_W-1:0]    tx_data,
  output logic [STRB_W-1:0]    tx_strb,
  output logic                 tx_data_last,

  // RX flit link
  input  logic                 rx_valid,
  output logic                 rx_credit,
  input  logic                 rx_rd_valid,
  input  logic [TTAG_W-1:0]    rx_rd_tag,
  input  logic [BEAT_W-1:0]    rx_rd_beat,
  input  logic                 rx_rd_error,
  input  logic [DATA_W-1:0]    rx_rd_data,
  input  logic                 rx_ack_valid,
  input  logic [TTAG_W-1:0]    rx_ack_tag,
  input  logic                 rx_ack_error,
  input  logic                 rx_cr_valid,
  input  logic [NODE_W-1:0]    rx_cr_node,

  // AXI4-Lite configuration slave
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  output logic [1:0]           s_axil_bresp,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  input  logic [11:0]          s_axil_araddr,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp
);

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_rst_sync_n)
  );

  // Give each port edge its own synchronizer for the handshake gating, so that its output stays local to the
  // edge and away from the units' reset tree.
  logic west_rst_sync_n;
  logic east_rst_sync_n;

  reset_sync u_west_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (west_rst_sync_n)
  );

  reset_sync u_east_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (east_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .sync_rst_n (cfg_rst_sync_n)
  );

  // The AXI4-Lite readies are gated with the core reset through a synchronizer on cfg_clk. The core domain's
  // output, launched on a core_clk edge between two cfg_clk edges, would have 80 ps left to the pins.
  logic core_rst_cfg_n;

  reset_sync u_cfg_core_reset (
    .clk        (cfg_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_rst_cfg_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration
  logic                               cfg_req;
  logic                               cfg_req_write;
  logic [9:0]                         cfg_req_addr;
  logic [31:0]                        cfg_req_wdata;
  logic [3:0]                         cfg_req_wstrb;
  logic                               cfg_ack;
  logic [1:0]                         response_dropped;
  logic [WINDOWS-1:0]                 win_valid;
  logic [WINDOWS*(ADDR_W-8)-1:0]      win_base;
  logic [WINDOWS*(ADDR_W-8)-1:0]      win_size;
  logic [WINDOWS*GRANULE_W-1:0]       win_granule;
  logic [WINDOWS*NODE_COUNT_W-1:0]    win_node_count;
  logic [WINDOWS*NODE_W-1:0]          win_node_base;
  logic [WINDOWS*PORT_W-1:0]          win_port;
  logic [WINDOWS-1:0][ADDR_W-8:0]     win_limit;
  logic [DEST_CREDIT_W-1:0]           credit_init;
  logic                               pool_load;
  logic                               running;
  logic                               draining;
  logic                               cfg_enable;
  logic [15:0]                        cfg_drain_cycles;
  logic [31:0]                        cfg_dropped;
  logic                               error_log_valid;
  logic [TAG_W-1:0]                   error_log_tag;
  logic [NODE_W-1:0]                  error_log_node;
  logic [ADDR_W-1:0]                  error_log_addr;
  logic                               cfg_error_valid;
  logic [TAG_W-1:0]                   cfg_error_tag;
  logic [NODE_W-1:0]                  cfg_error_node;
  logic [ADDR_W-1:0]                  cfg_error_addr;

  // AXI4 lookups and queues
  localparam int AR_MAP_W = 92;
  logic [1:0]                             ar_held_valid;
  logic [1:0][ID_W-1:0]                   ar_held_id;
  logic [1:0]                             aw_held_valid;
  logic [1:0][ID_W-1:0]                   aw_held_id;
  logic                                   ar_lookup_valid;
  logic [ID_W-1:0]                        ar_lookup_id;
  logic [ADDR_W-1:0]                      ar_lookup_addr;
  logic [LEN_W-1:0]                       ar_lookup_len;
  logic [2:0]                             ar_lookup_size;
  logic [1:0]                             ar_lookup_burst;
  logic                                   ar_lookup_fence;
  logic                                   ar_lookup_grant;
  logic [STREAM_W-1:0]                    ar_lookup_slot;
  logic                                   ar_lookup_group;
  logic                                   ar_map_valid;
  logic [STREAM_W-1:0]                    ar_map_slot;
  logic                                   ar_map_group;
  logic [AR_MAP_W-1:0]                    ar_map;
  logic [AR_QUEUE_DEPTH-1:0]              ar_queue_valid;
  logic [AR_QUEUE_DEPTH-1:0][STREAM_W-1:0] ar_queue_slot;
  logic [AR_QUEUE_DEPTH-1:0]              ar_queue_group;
  logic [AR_QUEUE_DEPTH-1:0][AR_MAP_W-1:0] ar_queue_map;
  logic [AR_QUEUE_DEPTH-1:0][AR_QUEUE_DEPTH-1:0] ar_queue_older;
  logic [AR_QUEUE_DEPTH-1:0]              ar_queue_take;
  logic                                   aw_lookup_valid;
  logic [ID_W-1:0]                        aw_lookup_id;
  logic [ADDR_W-1:0]                      aw_lookup_addr;
  logic [LEN_W-1:0]                       aw_lookup_len;
  logic [2:0]                             aw_lookup_size;
  logic [1:0]                             aw_lookup_burst;
  logic                                   aw_lookup_fence;
  logic                                   aw_lookup_grant;
  logic [STREAM_W-1:0]                    aw_lookup_slot;
  logic                                   aw_lookup_group;
  logic                                   aw_space;
  logic [2*STREAMS-1:0]                   stream_hold;
  logic                                   w_push;
  logic                                   w_pop;
  logic                                   w_drop;
  logic [DATA_W-1:0]                      w_head_data;
  logic [STRB_W-1:0]                      w_head_strb;

  // packets to issue
  logic                               rd_reserve_valid;
  logic [STREAM_W-1:0]                rd_reserve_stream;
  logic [4:0]                         rd_reserve_packets;
  logic [STREAMS-1:0][SLOT_W:0]       rd_window_used;
  logic                               rd_pkt_valid;
  logic [STREAM_W-1:0]                rd_pkt_stream;
  logic [ID_W-1:0]                    rd_pkt_id;
  logic [NODE_W-1:0]                  rd_pkt_node;
  logic [NODES-1:0]                   rd_pkt_node_select;
  logic [PORT_W-1:0]                  rd_pkt_port;
  logic [ADDR_W-1:0]                  rd_pkt_addr;
  logic [BEAT_W-1:0]                  rd_pkt_beat;
  logic [BEAT_W-1:0]                  rd_pkt_count;
  logic                               rd_pkt_last;
  logic                               rd_pkt_error;
  logic [1:0]                         rd_pkt_resp;
  logic [LEN_W-1:0]                   rd_pkt_len;
  logic                               rd_pkt_take;
  logic                               wr_pkt_valid;
  logic [STREAM_W-1:0]                wr_pkt_stream;
  logic [ID_W-1:0]                    wr_pkt_id;
  logic [NODE_W-1:0]                  wr_pkt_node;
  logic [NODES-1:0]                   wr_pkt_node_select;
  logic [PORT_W-1:0]                  wr_pkt_port;
  logic [ADDR_W-1:0]                  wr_pkt_addr;
  logic [BEAT_W-1:0]                  wr_pkt_beat;
  logic [BEAT_W-1:0]                  wr_pkt_count;
  logic                               wr_pkt_last;
  logic                               wr_pkt_error;
  logic [1:0]                         wr_pkt_resp;
  logic                               wr_pkt_group;
  logic [4:0]                         wr_pkt_packets;
  logic                               wr_pkt_take;

  // flit headers
  logic                               frame_rd_ready;
  logic                               frame_wr_ready;
  logic                               frame_valid;
  logic                               frame_write;
  logic [NODE_W-1:0]                  frame_node;
  logic [PORT_W-1:0]                  frame_port;
  logic [ADDR_W-1:0]                  frame_addr;
  logic [BEAT_W-1:0]                  frame_beat;
  logic [BEAT_W-1:0]                  frame_count;
  logic [TTAG_W-1:0]                  frame_tag;

  // issue events
  logic                               rd_issue_valid;
  logic [TTAG_W-1:0]                  rd_issue_ttag;
  logic [BEAT_W-1:0]                  rd_issue_beat;
  logic [BEAT_W-1:0]                  rd_issue_count;
  logic                               rd_issue_last;
  logic                               rd_issue_error;
  logic [1:0]                         rd_issue_resp;
  logic [LEN_W-1:0]                   rd_issue_len;
  logic [ID_W-1:0]                    rd_issue_id;
  logic [NODE_W-1:0]                  rd_issue_node;
  logic [ADDR_W-1:0]                  rd_issue_addr;
  logic                               rd_issue_room;
  logic                               wr_issue_valid;
  logic [TTAG_W-1:0]                  wr_issue_ttag;
  logic                               wr_issue_last;
  logic                               wr_issue_error;
  logic [1:0]                         wr_issue_resp;
  logic [ID_W-1:0]                    wr_issue_id;
  logic                               wr_issue_group;
  logic [NODE_W-1:0]                  wr_issue_node;
  logic [4:0]                         wr_issue_packets;

  // retirement events
  logic                               rd_tag_free_valid;
  logic [TAG_W-1:0]                   rd_tag_free_tag;
  logic                               rd_packet_done_valid;
  logic [STREAM_W-1:0]                rd_packet_done_stream;
  logic                               rd_burst_done_valid;
  logic [STREAM_W-1:0]                rd_burst_done_stream;
  logic                               wr_tag_free_valid;
  logic [TAG_W-1:0]                   wr_tag_free_tag;
  logic                               wr_burst_done_valid;
  logic [STREAM_W-1:0]                wr_burst_done_stream;
  logic                               wr_burst_done_group;

  // response paths
  logic                               dest_credit_valid;
  logic [NODE_W-1:0]                  dest_credit_node;
  logic                               ack_valid;
  logic [TAG_W-1:0]                   ack_tag;
  logic                               ack_error;
  logic                               beat_valid;
  logic                               beat_pass;
  logic [BEATS-1:0]                   beat_ready;
  logic [TAG_W-1:0]                   beat_tag;
  logic [BEAT_W-1:0]                  beat_offset;
  logic [STREAM_W-1:0]                beat_stream;
  logic [SLOT_W-1:0]                  beat_slot;
  logic                               beat_error;
  logic [DATA_W-1:0]                  beat_data;
  logic                               arrival_valid;
  logic [TAG_W-1:0]                   arrival_tag;
  logic [BEAT_W-1:0]                  arrival_offset;
  logic [STREAM_W-1:0]                arrival_stream;
  logic [SLOT_W-1:0]                  arrival_slot;
  logic                               arrival_error;
  logic [BEATS-1:0]                   bank_read_group;
  logic [TAG_W-1:0]                   bank_read_tag;
  logic [BEATS-1:0]                   bank_read_next;
  logic                               r_beat_valid;
  logic [ID_W-1:0]                    r_beat_id;
  logic [1:0]                         r_beat_resp;
  logic                               r_beat_last;
  logic [DATA_W-1:0]                  r_beat_data;
  logic                               r_credit;
  logic                               b_valid;
  logic [ID_W-1:0]                    b_id;
  logic [1:0]                         b_resp;
  logic                               b_credit;

  // unit outputs that the reset forces low at once
  logic                               port_awready;
  logic                               port_wready;
  logic                               port_arready;
  logic                               port_rvalid;
  logic                               port_bvalid;
  logic                               port_tx_valid;
  logic                               port_tx_hdr_valid;
  logic                               port_tx_data_valid;
  logic                               port_rx_credit;

  // Gate handshake outputs with the synchronizer, whose output falls as the reset input does, so that no port
  // takes or offers a transfer in the cycles before the units see their re-registered reset.
  assign s_axi_awready = port_awready & west_rst_sync_n;
  assign s_axi_wready = port_wready & west_rst_sync_n;
  assign s_axi_arready = port_arready & west_rst_sync_n;
  assign s_axi_rvalid = port_rvalid & west_rst_sync_n;
  assign s_axi_bvalid = port_bvalid & west_rst_sync_n;
  assign tx_valid = port_tx_valid & east_rst_sync_n;
  assign tx_hdr_valid = port_tx_hdr_valid & east_rst_sync_n;
  assign tx_data_valid = port_tx_data_valid & east_rst_sync_n;
  assign rx_credit = port_rx_credit & east_rst_sync_n;

  // AXI4 slave port
  axi_slave_port #(
    .AR_MAP_W (AR_MAP_W)
  ) u_axi_slave_port (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .running          (running),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (port_awready),
    .s_axi_awid       (s_axi_awid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awlen      (s_axi_awlen),
    .s_axi_awsize     (s_axi_awsize),
    .s_axi_awburst    (s_axi_awburst),
    .s_axi_awuser     (s_axi_awuser),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (port_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wlast      (s_axi_wlast),
    .s_axi_bvalid     (port_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (port_arready),
    .s_axi_arid       (s_axi_arid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arlen      (s_axi_arlen),
    .s_axi_arsize     (s_axi_arsize),
    .s_axi_arburst    (s_axi_arburst),
    .s_axi_aruser     (s_axi_aruser),
    .s_axi_rvalid     (port_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rid        (s_axi_rid),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rlast      (s_axi_rlast),
    .ar_held_valid    (ar_held_valid),
    .ar_held_id       (ar_held_id),
    .aw_held_valid    (aw_held_valid),
    .aw_held_id       (aw_held_id),
    .ar_lookup_valid  (ar_lookup_valid),
    .ar_lookup_id     (ar_lookup_id),
    .ar_lookup_addr   (ar_lookup_addr),
    .ar_lookup_len    (ar_lookup_len),
    .ar_lookup_size   (ar_lookup_size),
    .ar_lookup_burst  (ar_lookup_burst),
    .ar_lookup_fence  (ar_lookup_fence),
    .ar_lookup_grant  (ar_lookup_grant),
    .ar_map_valid     (ar_map_valid),
    .ar_map_slot      (ar_map_slot),
    .ar_map_group     (ar_map_group),
    .ar_map           (ar_map),
    .ar_queue_valid   (ar_queue_valid),
    .ar_queue_slot    (ar_queue_slot),
    .ar_queue_group   (ar_queue_group),
    .ar_queue_map     (ar_queue_map),
    .ar_queue_older   (ar_queue_older),
    .ar_queue_take    (ar_queue_take),
    .aw_lookup_valid  (aw_lookup_valid),
    .aw_lookup_id     (aw_lookup_id),
    .aw_lookup_addr   (aw_lookup_addr),
    .aw_lookup_len    (aw_lookup_len),
    .aw_lookup_size   (aw_lookup_size),
    .aw_lookup_burst  (aw_lookup_burst),
    .aw_lookup_fence  (aw_lookup_fence),
    .aw_lookup_grant  (aw_lookup_grant),
    .aw_space         (aw_space),
    .w_push           (w_push),
    .w_head_data      (w_head_data),
    .w_head_strb      (w_head_strb),
    .w_pop            (w_pop),
    .w_drop           (w_drop),
    .r_beat_valid     (r_beat_valid),
    .r_beat_id        (r_beat_id),
    .r_beat_resp      (r_beat_resp),
    .r_beat_last      (r_beat_last),
    .r_beat_data      (r_beat_data),
    .r_credit         (r_credit),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .b_credit         (b_credit)
  );

  // stream slots and fences
  stream_table #(
    .STREAMS (STREAMS)
  ) u_stream_table (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_en),
    .ar_held_valid        (ar_held_valid),
    .ar_held_id           (ar_held_id),
    .aw_held_valid        (aw_held_valid),
    .aw_held_id           (aw_held_id),
    .ar_lookup_valid      (ar_lookup_valid),
    .ar_lookup_id         (ar_lookup_id),
    .ar_lookup_fence      (ar_lookup_fence),
    .ar_lookup_grant      (ar_lookup_grant),
    .ar_lookup_slot       (ar_lookup_slot),
    .ar_lookup_group      (ar_lookup_group),
    .aw_lookup_valid      (aw_lookup_valid),
    .aw_lookup_id         (aw_lookup_id),
    .aw_lookup_fence      (aw_lookup_fence),
    .aw_lookup_grant      (aw_lookup_grant),
    .aw_lookup_slot       (aw_lookup_slot),
    .aw_lookup_group      (aw_lookup_group),
    .rd_burst_done_valid  (rd_burst_done_valid),
    .rd_burst_done_stream (rd_burst_done_stream),
    .wr_burst_done_valid  (wr_burst_done_valid),
    .wr_burst_done_stream (wr_burst_done_stream),
    .wr_burst_done_group  (wr_burst_done_group),
    .stream_hold          (stream_hold)
  );

  // read splitter
  read_splitter #(
    .STREAMS  (STREAMS),
    .AR_MAP_W (AR_MAP_W)
  ) u_read_splitter (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .win_valid          (win_valid),
    .win_base           (win_base),
    .win_size           (win_size),
    .win_granule        (win_granule),
    .win_node_count     (win_node_count),
    .win_node_base      (win_node_base),
    .win_port           (win_port),
    .win_limit          (win_limit),
    .ar_lookup_id       (ar_lookup_id),
    .ar_lookup_addr     (ar_lookup_addr),
    .ar_lookup_len      (ar_lookup_len),
    .ar_lookup_size     (ar_lookup_size),
    .ar_lookup_burst    (ar_lookup_burst),
    .ar_lookup_grant    (ar_lookup_grant),
    .ar_lookup_slot     (ar_lookup_slot),
    .ar_lookup_group    (ar_lookup_group),
    .ar_map_valid       (ar_map_valid),
    .ar_map_slot        (ar_map_slot),
    .ar_map_group       (ar_map_group),
    .ar_map             (ar_map),
    .ar_queue_valid     (ar_queue_valid),
    .ar_queue_slot      (ar_queue_slot),
    .ar_queue_group     (ar_queue_group),
    .ar_queue_map       (ar_queue_map),
    .ar_queue_older     (ar_queue_older),
    .ar_queue_take      (ar_queue_take),
    .stream_hold        (stream_hold),
    .rd_window_used     (rd_window_used),
    .rd_reserve_valid   (rd_reserve_valid),
    .rd_reserve_stream  (rd_reserve_stream),
    .rd_reserve_packets (rd_reserve_packets),
    .rd_pkt_valid       (rd_pkt_valid),
    .rd_pkt_stream      (rd_pkt_stream),
    .rd_pkt_id          (rd_pkt_id),
    .rd_pkt_node        (rd_pkt_node),
    .rd_pkt_node_select (rd_pkt_node_select),
    .rd_pkt_port        (rd_pkt_port),
    .rd_pkt_addr        (rd_pkt_addr),
    .rd_pkt_beat        (rd_pkt_beat),
    .rd_pkt_count       (rd_pkt_count),
    .rd_pkt_last        (rd_pkt_last),
    .rd_pkt_error       (rd_pkt_error),
    .rd_pkt_resp        (rd_pkt_resp),
    .rd_pkt_len         (rd_pkt_len),
    .rd_pkt_take        (rd_pkt_take)
  );

  // write splitter
  write_splitter #(
    .STREAMS (STREAMS)
  ) u_write_splitter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .win_valid       (win_valid),
    .win_base        (win_base),
    .win_granule     (win_granule),
    .win_node_count  (win_node_count),
    .win_node_base   (win_node_base),
    .win_port        (win_port),
    .win_limit       (win_limit),
    .aw_lookup_id    (aw_lookup_id),
    .aw_lookup_addr  (aw_lookup_addr),
    .aw_lookup_len   (aw_lookup_len),
    .aw_lookup_size  (aw_lookup_size),
    .aw_lookup_burst (aw_lookup_burst),
    .aw_lookup_grant (aw_lookup_grant),
    .aw_lookup_slot  (aw_lookup_slot),
    .aw_lookup_group (aw_lookup_group),
    .aw_space        (aw_space),
    .w_push          (w_push),
    .w_pop           (w_pop),
    .w_drop          (w_drop),
    .stream_hold     (stream_hold),
    .wr_pkt_valid    (wr_pkt_valid),
    .wr_pkt_stream   (wr_pkt_stream),
    .wr_pkt_id       (wr_pkt_id),
    .wr_pkt_node     (wr_pkt_node),
    .wr_pkt_node_select (wr_pkt_node_select),
    .wr_pkt_port     (wr_pkt_port),
    .wr_pkt_addr     (wr_pkt_addr),
    .wr_pkt_beat     (wr_pkt_beat),
    .wr_pkt_count    (wr_pkt_count),
    .wr_pkt_last     (wr_pkt_last),
    .wr_pkt_error    (wr_pkt_error),
    .wr_pkt_resp     (wr_pkt_resp),
    .wr_pkt_group    (wr_pkt_group),
    .wr_pkt_packets  (wr_pkt_packets),
    .wr_pkt_take     (wr_pkt_take)
  );

  // credits, tags and issue
  issue_stage #(
    .STREAMS (STREAMS)
  ) u_issue_stage (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .test_enable           (scan_en),
    .running               (running),
    .pool_load             (pool_load),
    .credit_init           (credit_init),
    .dest_credit_valid     (dest_credit_valid),
    .dest_credit_node      (dest_credit_node),
    .rd_pkt_valid          (rd_pkt_valid),
    .rd_pkt_stream         (rd_pkt_stream),
    .rd_pkt_id             (rd_pkt_id),
    .rd_pkt_node           (rd_pkt_node),
    .rd_pkt_node_select    (rd_pkt_node_select),
    .rd_pkt_port           (rd_pkt_port),
    .rd_pkt_addr           (rd_pkt_addr),
    .rd_pkt_beat           (rd_pkt_beat),
    .rd_pkt_count          (rd_pkt_count),
    .rd_pkt_last           (rd_pkt_last),
    .rd_pkt_error          (rd_pkt_error),
    .rd_pkt_resp           (rd_pkt_resp),
    .rd_pkt_len            (rd_pkt_len),
    .rd_pkt_take           (rd_pkt_take),
    .rd_issue_room         (rd_issue_room),
    .wr_pkt_valid          (wr_pkt_valid),
    .wr_pkt_stream         (wr_pkt_stream),
    .wr_pkt_id             (wr_pkt_id),
    .wr_pkt_node           (wr_pkt_node),
    .wr_pkt_node_select    (wr_pkt_node_select),
    .wr_pkt_port           (wr_pkt_port),
    .wr_pkt_addr           (wr_pkt_addr),
    .wr_pkt_beat           (wr_pkt_beat),
    .wr_pkt_count          (wr_pkt_count),
    .wr_pkt_last           (wr_pkt_last),
    .wr_pkt_error          (wr_pkt_error),
    .wr_pkt_resp           (wr_pkt_resp),
    .wr_pkt_group          (wr_pkt_group),
    .wr_pkt_packets        (wr_pkt_packets),
    .wr_pkt_take           (wr_pkt_take),
    .rd_reserve_valid      (rd_reserve_valid),
    .rd_reserve_stream     (rd_reserve_stream),
    .rd_reserve_packets    (rd_reserve_packets),
    .rd_packet_done_valid  (rd_packet_done_valid),
    .rd_packet_done_stream (rd_packet_done_stream),
    .rd_window_used        (rd_window_used),
    .rd_tag_free_valid     (rd_tag_free_valid),
    .rd_tag_free_tag       (rd_tag_free_tag),
    .wr_tag_free_valid     (wr_tag_free_valid),
    .wr_tag_free_tag       (wr_tag_free_tag),
    .rd_issue_valid        (rd_issue_valid),
    .rd_issue_ttag         (rd_issue_ttag),
    .rd_issue_beat         (rd_issue_beat),
    .rd_issue_count        (rd_issue_count),
    .rd_issue_last         (rd_issue_last),
    .rd_issue_error        (rd_issue_error),
    .rd_issue_resp         (rd_issue_resp),
    .rd_issue_len          (rd_issue_len),
    .rd_issue_id           (rd_issue_id),
    .rd_issue_node         (rd_issue_node),
    .rd_issue_addr         (rd_issue_addr),
    .wr_issue_valid        (wr_issue_valid),
    .wr_issue_ttag         (wr_issue_ttag),
    .wr_issue_last         (wr_issue_last),
    .wr_issue_error        (wr_issue_error),
    .wr_issue_resp         (wr_issue_resp),
    .wr_issue_id           (wr_issue_id),
    .wr_issue_group        (wr_issue_group),
    .wr_issue_node         (wr_issue_node),
    .wr_issue_packets      (wr_issue_packets),
    .frame_rd_ready        (frame_rd_ready),
    .frame_wr_ready        (frame_wr_ready),
    .frame_valid           (frame_valid),
    .frame_write           (frame_write),
    .frame_node            (frame_node),
    .frame_port            (frame_port),
    .frame_addr            (frame_addr),
    .frame_beat            (frame_beat),
    .frame_count           (frame_count),
    .frame_tag             (frame_tag)
  );

  // TX flits
  tx_framer u_tx_framer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .frame_valid    (frame_valid),
    .frame_write    (frame_write),
    .frame_node     (frame_node),
    .frame_port     (frame_port),
    .frame_addr     (frame_addr),
    .frame_beat     (frame_beat),
    .frame_count    (frame_count),
    .frame_tag      (frame_tag),
    .frame_rd_ready (frame_rd_ready),
    .frame_wr_ready (frame_wr_ready),
    .w_head_data    (w_head_data),
    .w_head_strb    (w_head_strb),
    .w_pop          (w_pop),
    .tx_valid       (port_tx_valid),
    .tx_credit      (tx_credit),
    .tx_hdr_valid   (port_tx_hdr_valid),
    .tx_hdr_type    (tx_hdr_type),
    .tx_hdr_node    (tx_hdr_node),
    .tx_hdr_port    (tx_hdr_port),
    .tx_hdr_addr    (tx_hdr_addr),
    .tx_hdr_beat    (tx_hdr_beat),
    .tx_hdr_count   (tx_hdr_count),
    .tx_hdr_tag     (tx_hdr_tag),
    .tx_data_valid  (port_tx_data_valid),
    .tx_data        (tx_data),
    .tx_strb        (tx_strb),
    .tx_data_last   (tx_data_last)
  );

  // RX flits
  rx_parser u_rx_parser (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (scan_en),
    .rx_valid          (rx_valid),
    .rx_credit         (port_rx_credit),
    .rx_rd_valid       (rx_rd_valid),
    .rx_rd_tag         (rx_rd_tag),
    .rx_rd_beat        (rx_rd_beat),
    .rx_rd_error       (rx_rd_error),
    .rx_rd_data        (rx_rd_data),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_tag        (rx_ack_tag),
    .rx_ack_error      (rx_ack_error),
    .rx_cr_valid       (rx_cr_valid),
    .rx_cr_node        (rx_cr_node),
    .rd_issue_valid    (rd_issue_valid),
    .rd_issue_ttag     (rd_issue_ttag),
    .rd_issue_beat     (rd_issue_beat),
    .rd_issue_count    (rd_issue_count),
    .rd_issue_error    (rd_issue_error),
    .wr_issue_valid    (wr_issue_valid),
    .wr_issue_ttag     (wr_issue_ttag),
    .wr_issue_error    (wr_issue_error),
    .draining          (draining),
    .dest_credit_valid (dest_credit_valid),
    .dest_credit_node  (dest_credit_node),
    .ack_valid         (ack_valid),
    .ack_tag           (ack_tag),
    .ack_error         (ack_error),
    .response_dropped  (response_dropped),
    .beat_valid        (beat_valid),
    .beat_pass         (beat_pass),
    .beat_ready        (beat_ready),
    .beat_tag          (beat_tag),
    .beat_offset       (beat_offset),
    .beat_stream       (beat_stream),
    .beat_slot         (beat_slot),
    .beat_error        (beat_error),
    .beat_data         (beat_data)
  );

  // reassembly SRAMs
  reassembly_buffer u_reassembly_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .beat_valid       (beat_valid),
    .beat_pass        (beat_pass),
    .beat_ready       (beat_ready),
    .beat_tag         (beat_tag),
    .beat_offset      (beat_offset),
    .beat_stream      (beat_stream),
    .beat_slot        (beat_slot),
    .beat_error       (beat_error),
    .beat_data        (beat_data),
    .arrival_valid    (arrival_valid),
    .arrival_tag      (arrival_tag),
    .arrival_offset   (arrival_offset),
    .arrival_stream   (arrival_stream),
    .arrival_slot     (arrival_slot),
    .arrival_error    (arrival_error),
    .bank_read_group  (bank_read_group),
    .bank_read_tag    (bank_read_tag),
    .bank_read_next   (bank_read_next),
    .r_beat_data      (r_beat_data)
  );

  // read release
  read_releaser #(
    .STREAMS (STREAMS)
  ) u_read_releaser (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .test_enable           (scan_en),
    .rd_issue_valid        (rd_issue_valid),
    .rd_issue_ttag         (rd_issue_ttag),
    .rd_issue_beat         (rd_issue_beat),
    .rd_issue_count        (rd_issue_count),
    .rd_issue_last         (rd_issue_last),
    .rd_issue_error        (rd_issue_error),
    .rd_issue_resp         (rd_issue_resp),
    .rd_issue_len          (rd_issue_len),
    .rd_issue_id           (rd_issue_id),
    .rd_issue_node         (rd_issue_node),
    .rd_issue_addr         (rd_issue_addr),
    .rd_issue_room         (rd_issue_room),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_offset        (arrival_offset),
    .arrival_stream        (arrival_stream),
    .arrival_slot          (arrival_slot),
    .arrival_error         (arrival_error),
    .bank_read_next        (bank_read_next),
    .bank_read_group       (bank_read_group),
    .bank_read_tag         (bank_read_tag),
    .r_beat_valid          (r_beat_valid),
    .r_beat_id             (r_beat_id),
    .r_beat_resp           (r_beat_resp),
    .r_beat_last           (r_beat_last),
    .r_credit              (r_credit),
    .rd_tag_free_valid     (rd_tag_free_valid),
    .rd_tag_free_tag       (rd_tag_free_tag),
    .rd_packet_done_valid  (rd_packet_done_valid),
    .rd_packet_done_stream (rd_packet_done_stream),
    .rd_burst_done_valid   (rd_burst_done_valid),
    .rd_burst_done_stream  (rd_burst_done_stream),
    .error_log_valid       (error_log_valid),
    .error_log_tag         (error_log_tag),
    .error_log_node        (error_log_node),
    .error_log_addr        (error_log_addr)
  );

  // write retirement
  write_retire #(
    .STREAMS (STREAMS)
  ) u_write_retire (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_en),
    .wr_issue_valid       (wr_issue_valid),
    .wr_issue_ttag        (wr_issue_ttag),
    .wr_issue_last        (wr_issue_last),
    .wr_issue_error       (wr_issue_error),
    .wr_issue_resp        (wr_issue_resp),
    .wr_issue_id          (wr_issue_id),
    .wr_issue_group       (wr_issue_group),
    .wr_issue_node        (wr_issue_node),
    .wr_issue_packets     (wr_issue_packets),
    .ack_valid            (ack_valid),
    .ack_tag              (ack_tag),
    .ack_error            (ack_error),
    .wr_tag_free_valid    (wr_tag_free_valid),
    .wr_tag_free_tag      (wr_tag_free_tag),
    .wr_burst_done_valid  (wr_burst_done_valid),
    .wr_burst_done_stream (wr_burst_done_stream),
    .wr_burst_done_group  (wr_burst_done_group),
    .b_valid              (b_valid),
    .b_id                 (b_id),
    .b_resp               (b_resp),
    .b_credit             (b_credit)
  );

  // configuration registers
  cfg_registers u_cfg_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .cfg_req          (cfg_req),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_wstrb    (cfg_req_wstrb),
    .cfg_ack          (cfg_ack),
    .response_dropped (response_dropped),
    .error_log_valid  (error_log_valid),
    .error_log_tag    (error_log_tag),
    .error_log_node   (error_log_node),
    .error_log_addr   (error_log_addr),
    .win_valid        (win_valid),
    .win_base         (win_base),
    .win_size         (win_size),
    .win_granule      (win_granule),
    .win_node_count   (win_node_count),
    .win_node_base    (win_node_base),
    .win_port         (win_port),
    .credit_init      (credit_init),
    .pool_load        (pool_load),
    .running          (running),
    .draining         (draining),
    .cfg_enable       (cfg_enable),
    .cfg_drain_cycles (cfg_drain_cycles),
    .cfg_dropped      (cfg_dropped),
    .cfg_error_valid  (cfg_error_valid),
    .cfg_error_tag    (cfg_error_tag),
    .cfg_error_node   (cfg_error_node),
    .cfg_error_addr   (cfg_error_addr)
  );

  // AXI4-Lite slave
  cfg_slave #(
    .STREAMS (STREAMS)
  ) u_cfg_slave (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_sync_n),
    .test_enable      (scan_en),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_cfg_n   (core_rst_cfg_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .cfg_req          (cfg_req),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_wstrb    (cfg_req_wstrb),
    .cfg_ack          (cfg_ack),
    .cfg_enable       (cfg_enable),
    .draining         (draining),
    .running          (running),
    .cfg_drain_cycles (cfg_drain_cycles),
    .credit_init      (credit_init),
    .cfg_dropped      (cfg_dropped),
    .cfg_error_valid  (cfg_error_valid),
    .cfg_error_tag    (cfg_error_tag),
    .cfg_error_node   (cfg_error_node),
    .cfg_error_addr   (cfg_error_addr),
    .win_valid        (win_valid),
    .win_base         (win_base),
    .win_size         (win_size),
    .win_granule      (win_granule),
    .win_node_count   (win_node_count),
    .win_node_base    (win_node_base),
    .win_port         (win_port)
  );

endmodule
