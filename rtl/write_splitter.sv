// Write burst splitter

module write_splitter
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  // window table
  input  logic [WINDOWS-1:0]                    win_valid,
  input  logic [WINDOWS-1:0][ADDR_W-9:0]        win_base,
  input  logic [WINDOWS-1:0][GRANULE_W-1:0]     win_granule,
  input  logic [WINDOWS-1:0][NODE_COUNT_W-1:0]  win_node_count,
  input  logic [WINDOWS-1:0][NODE_W-1:0]        win_node_base,
  input  logic [WINDOWS-1:0][PORT_W-1:0]        win_port,
  input  logic [WINDOWS-1:0][ADDR_W-8:0]        win_limit,

  // lookup of the AW head
  input  logic [ID_W-1:0]                       aw_lookup_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                     aw_lookup_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LEN_W-1:0]                      aw_lookup_len,
  input  logic [2:0]                            aw_lookup_size,
  input  logic [1:0]                            aw_lookup_burst,
  input  logic                                  aw_lookup_grant,
  input  logic [STREAM_W-1:0]                   aw_lookup_slot,
  input  logic                                  aw_lookup_group,
  output logic                                  aw_space,

  // W buffer
  input  logic                                  w_push,
  input  logic                                  w_pop,
  output logic                                  w_drop,

  // fence hold per slot and group
  input  logic [2*STREAMS-1:0]                  stream_hold,

  // packet to issue
  output logic                                  wr_pkt_valid,
  output logic [STREAM_W-1:0]                   wr_pkt_stream,
  output logic [ID_W-1:0]                       wr_pkt_id,
  output logic [NODE_W-1:0]                     wr_pkt_node,
  output logic [NODES-1:0]                      wr_pkt_node_select,
  output logic [PORT_W-1:0]                     wr_pkt_port,
  output logic [ADDR_W-1:0]                     wr_pkt_addr,
  output logic [BEAT_W-1:0]                     wr_pkt_beat,
  output logic [BEAT_W-1:0]                     wr_pkt_count,
  output logic                                  wr_pkt_last,
  output logic                                  wr_pkt_error,
  output logic [1:0]                            wr_pkt_resp,
  output logic                                  wr_pkt_group,
  output logic [4:0]                            wr_pkt_packets,
  input  logic                                  wr_pkt_take
);

  localparam int HI_W = ADDR_W - 8;
  localparam int HOLD_INDEX_W = $clog2(2 * STREAMS);
  localparam int BEATS_W = $clog2(W_BUFFER_DEPTH) + 1;

  typedef struct packed {
    logic [STREAM_W-1:0]     stream;
    logic                    group;
    logic [ID_W-1:0]         id;
    logic [LEN_W:0]          remaining;
    logic [BEAT_W-1:0]       beat;
    logic [HI_W-1:0]         offset;
    logic [GRANULE_W-1:0]    granule;
    logic [NODE_COUNT_W-1:0] nodes;
    logic [NODE_W-1:0]       node_base;
    logic [NODE_W-1:0]       node_index;
    logic [NODE_W-1:0]       node;
    logic [PORT_W-1:0]       port;
    logic [1:0]              resp;
    logic [4:0]              packets;
  } burst_t;

  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [ID_W-1:0]     id;
    logic [NODES-1:0]    node_select;
    logic [NODE_W-1:0]   node;
    logic [PORT_W-1:0]   port;
    logic [ADDR_W-1:0]   addr;
    logic [BEAT_W-1:0]   beat;
    logic [BEAT_W-1:0]   count;
    logic                last;
    logic                error;
    logic [1:0]          resp;
    logic                group;
    logic [4:0]          packets;
  } packet_t;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // ------------------------------------------------------------------
  // Window compare on the burst start (lookup cycle)

  logic [HI_W-1:0]    start_hi;
  logic [5:0]         page_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]     page_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         end_block;
  logic [WINDOWS-1:0] start_in;
  logic [WINDOWS-1:0] end_in;
  logic [WINDOWS-1:0] window_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]     block_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               bad_form;

  assign start_hi = aw_lookup_addr[ADDR_W-1:8];
  assign page_beat = aw_lookup_addr[11:6];

  // a legal burst stays in its 4 KB page, so its last block differs from the first only in bits 3:0
  assign page_sum = {3'b000, page_beat} + {1'b0, aw_lookup_len};
  assign end_block = page_sum[5:2];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic high_below;
      logic high_equal;

      high_below = {1'b0, start_hi[HI_W-1:4]} < win_limit[w][HI_W:4];
      high_equal = {1'b0, start_hi[HI_W-1:4]} == win_limit[w][HI_W:4];
      start_in[w] = win_valid[w] & (start_hi >= win_base[w])
                  & (high_below | (high_equal & (start_hi[3:0] < win_limit[w][3:0])));
      end_in[w] = high_below | (high_equal & (end_block < win_limit[w][3:0]));
    end
  end

  // lowest window wins
  assign window_first = start_in & (~start_in + 1'b1);

  assign block_sum = {{(LEN_W-1){1'b0}}, aw_lookup_addr[7:6]} + {1'b0, aw_lookup_len};

  // a burst that crosses a 4 KB page breaks the AXI4 rules and is refused with SLVERR
  assign bad_form = (aw_lookup_size != 3'd6) | (aw_lookup_burst != 2'b01) | (page_sum[LEN_W:6] != '0);

  // ------------------------------------------------------------------
  // Map stage: window fields and offset of the chosen window

  logic                map_valid;
  logic                map_clk;
  logic [STREAM_W-1:0] map_stream;
  logic                map_group;
  logic [ID_W-1:0]     map_id;
  logic [LEN_W-1:0]    map_len;
  logic [BEAT_W-1:0]   map_beat;
  logic [HI_W-1:0]     map_start;
  logic [WINDOWS-1:0]  map_window;
  logic [WINDOWS-1:0]  map_end_in;
  logic                map_bad;
  logic [4:0]          map_block_packets;
  logic [1:0]          map_resp;
  logic [4:0]          map_packets;
  logic                map_move;
  burst_t              arriving;

  clock_gate u_map_gate (.clk(clk), .enable(aw_lookup_grant), .test_enable(test_enable), .gated_clk(map_clk));

  always_ff @(posedge map_clk) begin
    map_stream <= aw_lookup_slot;
    map_group <= aw_lookup_group;
    map_id <= aw_lookup_id;
    map_len <= aw_lookup_len;
    map_beat <= aw_lookup_addr[7:6];
    map_start <= start_hi;
    map_window <= window_first;
    map_end_in <= end_in;
    map_bad <= bad_form;
    map_block_packets <= block_sum[6:2] + 5'd1;
  end

  // Decide the response here rather than at lookup. The end test needs the chosen window, which comes late
  // out of the compare.
  always_comb begin
    if (map_bad) begin
      map_resp = RESP_SLVERR;
      map_packets = 5'd1;
    end else if (!(|(map_window & map_end_in))) begin
      map_resp = RESP_DECERR;
      map_packets = 5'd1;
    end else begin
      map_resp = RESP_OKAY;
      map_packets = map_block_packets;
    end
  end

  always_comb begin
    logic [HI_W-1:0]   base;
    logic [NODE_W-1:0] mask;

    base = '0;
    arriving = '0;
    arriving.stream = map_stream;
    arriving.group = map_group;
    arriving.id = map_id;
    arriving.remaining = {1'b0, map_len} + 1'b1;
    arriving.beat = map_beat;
    arriving.resp = map_resp;
    arriving.packets = map_packets;
    for (int w = 0; w < WINDOWS; w++) begin
      if (map_window[w]) begin
        base = base | win_base[w];
        arriving.granule = arriving.granule | win_granule[w];
        arriving.nodes = arriving.nodes | win_node_count[w];
        arriving.node_base = arriving.node_base | win_node_base[w];
        arriving.port = arriving.port | win_port[w];
      end
    end
    arriving.offset = map_start - base;

    // first packet's node, so that the burst stage only steps it
    mask = ~(NODE_W'('1) << arriving.nodes);
    arriving.node_index = NODE_W'(arriving.offset >> arriving.granule) & mask;
    arriving.node = arriving.node_base + arriving.node_index;
  end

  // ------------------------------------------------------------------
  // Burst in progress and one waiting behind it, in AW order

  logic   burst_valid;
  logic   next_valid;
  burst_t burst;
  burst_t next_burst;
  logic   burst_free;
  logic   burst_write;
  logic   next_write;
  logic   burst_clk;
  logic   next_clk;
  logic   burst_done;
  logic   emit;
  logic   packet_last;
  logic   dropping;
  logic   held;

  // the map stage always moves on while the next register is empty
  assign aw_space = ~map_valid | ~next_valid;
  assign burst_done = emit & packet_last;
  assign burst_free = ~burst_valid | burst_done;
  assign map_move = map_valid & (~next_valid | burst_free);
  assign next_write = map_move & (next_valid | ~burst_free);
  assign burst_write = emit | w_drop | (~burst_valid & (next_valid | map_valid));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      map_valid <= 1'b0;
      burst_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      map_valid <= (map_valid & ~map_move) | aw_lookup_grant;
      burst_valid <= (burst_valid & ~burst_done) | next_valid | map_valid;
      next_valid <= (next_valid & ~burst_free) | next_write;
    end
  end

  clock_gate u_burst_gate (.clk(clk), .enable(burst_write), .test_enable(test_enable), .gated_clk(burst_clk));
  clock_gate u_next_gate (.clk(clk), .enable(next_write), .test_enable(test_enable), .gated_clk(next_clk));

  always_ff @(posedge next_clk) begin
    next_burst <= arriving;
  end

  // ------------------------------------------------------------------
  // W beats in the buffer: available to claim, and claimed but not yet sent

  logic [BEATS_W-1:0] beats_available;
  logic [BEATS_W-1:0] beats_owed;
  logic [BEATS_W-1:0] claimed;
  logic [2:0]         span;
  logic [2:0]         packet_beats;
  logic               packet_error;
  logic               pkt_space;

  assign packet_error = burst.resp != RESP_OKAY;
  assign span = 3'd4 - {1'b0, burst.beat};
  assign packet_last = packet_error | (burst.remaining <= {{(LEN_W-2){1'b0}}, span});
  assign packet_beats = packet_last ? burst.remaining[2:0] : span;
  assign held = stream_hold[HOLD_INDEX_W'({burst.stream, burst.group})];

  // an error burst drops its beats from the buffer head once every claimed beat has left
  assign dropping = burst_valid & packet_error & (burst.remaining != '0);
  assign w_drop = dropping & (beats_owed == '0) & (beats_available != '0);

  assign emit = burst_valid & pkt_space & ~held
              & (packet_error ? (burst.remaining == '0)
                              : (beats_available >= BEATS_W'(packet_beats)));
  assign claimed = (emit & ~packet_error) ? BEATS_W'(packet_beats) : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beats_available <= '0;
      beats_owed <= '0;
    end else begin
      beats_available <= beats_available + BEATS_W'(w_push) - claimed - BEATS_W'(w_drop);
      beats_owed <= beats_owed + claimed - BEATS_W'(w_pop);
    end
  end

  always_ff @(posedge burst_clk) begin
    if (burst_free) begin
      burst <= next_valid ? next_burst : arriving;
    end else if (w_drop) begin
      burst.remaining <= burst.remaining - 1'b1;
    end else begin
      burst.beat <= '0;
      burst.offset <= burst.offset + 1'b1;
      burst.node_index <= node_index_next;
      burst.node <= node_next;
      burst.remaining <= burst.remaining - {{(LEN_W-2){1'b0}}, packet_beats};
    end
  end

  // ------------------------------------------------------------------
  // Packet address, node and remote address

  logic [NODE_W-1:0] node_mask;
  logic [HI_W-1:0]   inner_mask;
  logic              granule_end;
  logic [NODE_W-1:0] node_index_next;
  logic [NODE_W-1:0] node_next;
  logic [NODES-1:0]  node_select;
  logic [HI_W-1:0]   remote_hi;
  packet_t           packet;

  // step the node when the next packet starts a new granule
  assign node_mask = ~(NODE_W'('1) << burst.nodes);
  assign inner_mask = ~(HI_W'('1) << burst.granule);
  assign granule_end = (burst.offset & inner_mask) == inner_mask;
  assign node_index_next = granule_end ? (burst.node_index + 1'b1) & node_mask : burst.node_index;
  assign node_next = burst.node_base + node_index_next;

  // remote address: the index bits above the granule are taken out of the offset
  assign remote_hi = ((burst.offset >> burst.nodes) & ~inner_mask) | (burst.offset & inner_mask);

  always_comb begin
    node_select = '0;
    node_select[burst.node] = 1'b1;
  end

  always_comb begin
    packet = '0;
    packet.stream = burst.stream;
    packet.id = burst.id;
    packet.last = packet_last;
    packet.error = packet_error;
    packet.resp = burst.resp;
    packet.group = burst.group;
    packet.packets = burst.packets;
    if (!packet_error) begin
      packet.node_select = node_select;
      packet.node = burst.node;
      packet.port = burst.port;
      packet.addr = {remote_hi, burst.beat, 6'b000000};
      packet.beat = burst.beat;
      packet.count = BEAT_W'(packet_beats - 3'd1);
    end
  end

  // ------------------------------------------------------------------
  // Packet queue of two toward issue

  logic    head_valid;
  logic    tail_valid;
  packet_t head;
  packet_t tail;
  logic    head_write;
  logic    tail_write;
  logic    head_clk;
  logic    tail_clk;

  assign pkt_space = ~tail_valid;
  assign head_write = (~head_valid | wr_pkt_take) & (tail_valid | emit);
  assign tail_write = emit & head_valid & ~wr_pkt_take;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~wr_pkt_take) | tail_valid | emit;
      tail_valid <= (tail_valid & ~wr_pkt_take) | tail_write;
    end
  end

  clock_gate u_head_gate (.clk(clk), .enable(head_write), .test_enable(test_enable), .gated_clk(head_clk));
  clock_gate u_tail_gate (.clk(clk), .enable(tail_write), .test_enable(test_enable), .gated_clk(tail_clk));

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : packet;
  end

  always_ff @(posedge tail_clk) begin
    tail <= packet;
  end

  assign wr_pkt_valid = head_valid;
  assign wr_pkt_stream = head.stream;
  assign wr_pkt_id = head.id;
  assign wr_pkt_node = head.node;
  assign wr_pkt_node_select = head.node_select;
  assign wr_pkt_port = head.port;
  assign wr_pkt_addr = head.addr;
  assign wr_pkt_beat = head.beat;
  assign wr_pkt_count = head.count;
  assign wr_pkt_last = head.last;
  assign wr_pkt_error = head.error;
  assign wr_pkt_resp = head.resp;
  assign wr_pkt_group = head.group;
  assign wr_pkt_packets = head.packets;

endmodule
