// Remote load/store initiator package

package rls_pkg;

  // AXI4 slave
  localparam int ADDR_W = 48;
  localparam int ID_W = 8;
  localparam int LEN_W = 8;
  localparam int DATA_W = 512;
  localparam int STRB_W = 64;

  // fabric
  localparam int NODE_W = 6;
  localparam int NODES = 64;
  localparam int PORT_W = 2;

  // window table
  localparam int WINDOWS = 16;
  localparam int WINDOW_W = 4;
  localparam int GRANULE_W = 4;
  localparam int NODE_COUNT_W = 3;

  // tags, streams and arrival windows
  localparam int TAG_W = 8;
  localparam int RD_TAGS = 256;
  localparam int WR_TAGS = 256;
  localparam int STREAM_W = 7;
  localparam int SLOT_W = 5;
  localparam int SLOTS = 32;
  localparam int GEN_W = 4;
  localparam int BEAT_W = 2;
  localparam int BEATS = 4;
  localparam int TTAG_W = GEN_W + SLOT_W + STREAM_W + TAG_W;

  // transaction tag, echoed by the fabric
  typedef struct packed {
    logic [GEN_W-1:0] gen;
    logic [SLOT_W-1:0] slot;
    logic [STREAM_W-1:0] stream;
    logic [TAG_W-1:0] tag;
  } ttag_t;

  // header types
  localparam logic [1:0] HDR_READ = 2'd0;
  localparam logic [1:0] HDR_WRITE = 2'd1;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // link credits
  localparam int RX_QUEUE_DEPTH = 8;
  localparam int TX_CREDIT_W = 6;
  localparam int DEST_CREDIT_W = 6;

  // AXI4 slave queues
  localparam int AR_QUEUE_DEPTH = 8;
  localparam int W_BUFFER_DEPTH = 8;
  localparam int R_QUEUE_DEPTH = 7;
  localparam int B_QUEUE_DEPTH = 2;

  // configuration registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DRAIN_CYCLES = 12'h00C;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h010;
  localparam logic [11:0] REG_STREAMS = 12'h014;
  localparam logic [11:0] REG_DROPPED = 12'h018;
  localparam logic [11:0] REG_TIMEOUT_TICK = 12'h020;
  localparam logic [11:0] REG_RD_TIMEOUTS = 12'h024;
  localparam logic [11:0] REG_WR_TIMEOUTS = 12'h028;
  localparam logic [11:0] REG_ERR_LOG = 12'h030;
  localparam logic [11:0] REG_ERR_ADDR_LO = 12'h034;
  localparam logic [11:0] REG_ERR_ADDR_HI = 12'h038;
  localparam logic [11:0] REG_WINDOW_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h524C_5301;
  localparam logic [15:0] DRAIN_CYCLES_RESET = 16'd3000;
  localparam logic [DEST_CREDIT_W-1:0] CREDIT_INIT_RESET = 6'd16;

endpackage
