// Ports of the gate-level rls_initiator

// clocks, resets and scan
logic         core_clk;
logic         cfg_clk;
logic         core_rst_n;
logic         cfg_rst_n;
logic         scan_en;
logic [31:0]  scan_in;
wire  [31:0]  scan_out;

// AXI4 slave
logic         s_axi_awvalid;
wire          s_axi_awready;
logic [7:0]   s_axi_awid;
logic [47:0]  s_axi_awaddr;
logic [7:0]   s_axi_awlen;
logic [2:0]   s_axi_awsize;
logic [1:0]   s_axi_awburst;
logic         s_axi_awuser;
logic         s_axi_wvalid;
wire          s_axi_wready;
logic [511:0] s_axi_wdata;
logic [63:0]  s_axi_wstrb;
logic         s_axi_wlast;
wire          s_axi_bvalid;
logic         s_axi_bready;
wire  [7:0]   s_axi_bid;
wire  [1:0]   s_axi_bresp;
logic         s_axi_arvalid;
wire          s_axi_arready;
logic [7:0]   s_axi_arid;
logic [47:0]  s_axi_araddr;
logic [7:0]   s_axi_arlen;
logic [2:0]   s_axi_arsize;
logic [1:0]   s_axi_arburst;
logic         s_axi_aruser;
wire          s_axi_rvalid;
logic         s_axi_rready;
wire  [7:0]   s_axi_rid;
wire  [511:0] s_axi_rdata;
wire  [1:0]   s_axi_rresp;
wire          s_axi_rlast;

// TX flit link
wire          tx_valid;
logic         tx_credit;
wire          tx_hdr_valid;
wire  [1:0]   tx_hdr_type;
wire  [5:0]   tx_hdr_node;
wire  [1:0]   tx_hdr_port;
wire  [47:0]  tx_hdr_addr;
wire  [1:0]   tx_hdr_beat;
wire  [1:0]   tx_hdr_count;
wire  [23:0]  tx_hdr_tag;
wire          tx_data_valid;
wire  [511:0] tx_data;
wire  [63:0]  tx_strb;
wire          tx_data_last;

// RX flit link
logic         rx_valid;
wire          rx_credit;
logic         rx_rd_valid;
logic [23:0]  rx_rd_tag;
logic [1:0]   rx_rd_beat;
logic         rx_rd_error;
logic [511:0] rx_rd_data;
logic         rx_ack_valid;
logic [23:0]  rx_ack_tag;
logic         rx_ack_error;
logic         rx_cr_valid;
logic [5:0]   rx_cr_node;

// AXI4-Lite slave
logic         s_axil_awvalid;
wire          s_axil_awready;
logic [11:0]  s_axil_awaddr;
logic         s_axil_wvalid;
wire          s_axil_wready;
logic [31:0]  s_axil_wdata;
logic [3:0]   s_axil_wstrb;
wire          s_axil_bvalid;
logic         s_axil_bready;
wire  [1:0]   s_axil_bresp;
logic         s_axil_arvalid;
wire          s_axil_arready;
logic [11:0]  s_axil_araddr;
wire          s_axil_rvalid;
logic         s_axil_rready;
wire  [31:0]  s_axil_rdata;
wire  [1:0]   s_axil_rresp;

rls_initiator u_dut (.*);

// Hold every functional input at 0
task automatic idle_inputs();
  {s_axi_awvalid, s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awuser} = '0;
  {s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_bready} = '0;
  {s_axi_arvalid, s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_aruser} = '0;
  s_axi_rready = 1'b0;
  tx_credit = 1'b0;
  {rx_valid, rx_rd_valid, rx_rd_tag, rx_rd_beat, rx_rd_error, rx_rd_data} = '0;
  {rx_ack_valid, rx_ack_tag, rx_ack_error, rx_cr_valid, rx_cr_node} = '0;
  {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_bready} = '0;
  {s_axil_arvalid, s_axil_araddr, s_axil_rready} = '0;
endtask
