// Remote load/store initiator

module rls_initiator
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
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

endmodule
