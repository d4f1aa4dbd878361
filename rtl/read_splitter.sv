// Read burst splitter

module read_splitter
  import rls_pkg::*;
#(
  parameter int STREAMS = 64,
  parameter int AR_MAP_W = 80
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_enable,

  // window table
  input  logic [WINDOWS-1:0]                             win_valid,
  input  logic [WINDOWS-1:0][ADDR_W-9:0]                 win_base,
  input  logic [WINDOWS-1:0][ADDR_W-9:0]                 win_size,
  input  logic [WINDOWS-1:0][GRANULE_W-1:0]              win_granule,
  input  logic [WINDOWS-1:0][NODE_COUNT_W-1:0]           win_node_count,
  input  logic [WINDOWS-1:0][NODE_W-1:0]                 win_node_base,
  input  logic [WINDOWS-1:0][PORT_W-1:0]                 win_port,
  output logic [WINDOWS-1:0][ADDR_W-8:0]                 win_limit,

  // lookup of the AR head
  input  logic [ID_W-1:0]                                ar_lookup_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                              ar_lookup_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LEN_W-1:0]                               ar_lookup_len,
  input  logic [2:0]                                     ar_lookup_size,
  input  logic [1:0]                                     ar_lookup_burst,
  input  logic                                           ar_lookup_grant,
  input  logic [STREAM_W-1:0]                            ar_lookup_slot,
  input  logic                                           ar_lookup_group,

  // mapped burst, written into the AR queue one cycle after its lookup
  output logic                                           ar_map_valid,
  output logic [STREAM_W-1:0]                            ar_map_slot,
  output logic                                           ar_map_group,
  output logic [AR_MAP_W-1:0]                            ar_map,

  // AR queue
  input  logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_valid,
  input  logic [AR_QUEUE_DEPTH-1:0][STREAM_W-1:0]        ar_queue_slot,
  input  logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_group,
  input  logic [AR_QUEUE_DEPTH-1:0][AR_MAP_W-1:0]        ar_queue_map,
  input  logic [AR_QUEUE_DEPTH-1:0][AR_QUEUE_DEPTH-1:0]  ar_queue_older,
  output logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_take,

  // stream state
  input  logic [2*STREAMS-1:0]                           stream_hold,
  input  logic [STREAMS-1:0][SLOT_W:0]                   rd_window_used,
  output logic                                           rd_reserve_valid,
  output logic [STREAM_W-1:0]                            rd_reserve_stream,
  output logic [4:0]                                     rd_reserve_packets,

  // packet to issue
  output logic                                           rd_pkt_valid,
  output logic [STREAM_W-1:0]                            rd_pkt_stream,
  output logic [ID_W-1:0]                                rd_pkt_id,
  output logic [NODE_W-1:0]                              rd_pkt_node,
  output logic [NODES-1:0]                               rd_pkt_node_select,
  output logic [PORT_W-1:0]                              rd_pkt_port,
  output logic [ADDR_W-1:0]                              rd_pkt_addr,
  output logic [BEAT_W-1:0]                              rd_pkt_beat,
  output logic [BEAT_W-1:0]                              rd_pkt_count,
  output logic                                           rd_pkt_last,
  output logic                                           rd_pkt_error,
  output logic [1:0]                                     rd_pkt_resp,
  output logic [LEN_W-1:0]                               rd_pkt_len,
  input  logic                                           rd_pkt_take
);

  localparam int HI_W = ADDR_W - 8;
  localparam int LIMIT_PART_W = 14;
  localparam int HOLD_INDEX_W = $clog2(2 * STREAMS);
  localparam int STREAM_INDEX_W = $clog2(STREAMS);

  typedef struct packed {
    logic [ID_W-1:0]         id;
    logic [LEN_W-1:0]        len;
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
  } burst_map_t;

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
    logic [LEN_W-1:0]    len;
  } packet_t;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // ------------------------------------------------------------------
  // Window limits, shared with the write splitter

  // Add base and size in two cycles: the low and middle thirds first, then the top third with the carries. A
  // window is written well before the B of its configuration write, and bursts looked up after that B see the
  // new limit.
  logic [WINDOWS-1:0][LIMIT_PART_W-1:0] limit_low;
  logic [WINDOWS-1:0][LIMIT_PART_W-1:0] limit_middle;
  logic [WINDOWS-1:0]                   limit_low_carry;
  logic [WINDOWS-1:0]                   limit_middle_carry;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic top_carry;

      {limit_low_carry[w], limit_low[w]} <= {1'b0, win_base[w][LIMIT_PART_W-1:0]}
                                          + {1'b0, win_size[w][LIMIT_PART_W-1:0]};
      {limit_middle_carry[w], limit_middle[w]} <= {1'b0, win_base[w][2*LIMIT_PART_W-1:LIMIT_PART_W]}
                                                + {1'b0, win_size[w][2*LIMIT_PART_W-1:LIMIT_PART_W]};
      top_carry = limit_middle_carry[w] | (limit_low_carry[w] & (&limit_middle[w]));
      win_limit[w][LIMIT_PART_W-1:0] <= limit_low[w];
      win_limit[w][2*LIMIT_PART_W-1:LIMIT_PART_W] <= limit_middle[w] + LIMIT_PART_W'(limit_low_carry[w]);
      win_limit[w][HI_W:2*LIMIT_PART_W] <= {1'b0, win_base[w][HI_W-1:2*LIMIT_PART_W]}
                                         + {1'b0, win_size[w][HI_W-1:2*LIMIT_PART_W]}
                                         + (HI_W-2*LIMIT_PART_W+1)'(top_carry);
    end
  end

  // ------------------------------------------------------------------
  // Window compare on the burst start (lookup cycle)

  logic [HI_W-1:0]      start_hi;
  logic [5:0]           page_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]       page_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           end_block;
  logic [WINDOWS-1:0]   start_in;
  logic [WINDOWS-1:0]   end_in;
  logic [WINDOWS-1:0]   window_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]       block_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 bad_form;

  assign start_hi = ar_lookup_addr[ADDR_W-1:8];
  assign page_beat = ar_lookup_addr[11:6];

  // a legal burst stays in its 4 KB page, so its last block differs from the first only in bits 3:0
  assign page_sum = {3'b000, page_beat} + {1'b0, ar_lookup_len};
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

  assign block_sum = {{(LEN_W-1){1'b0}}, ar_lookup_addr[7:6]} + {1'b0, ar_lookup_len};

  // a burst that crosses a 4 KB page breaks the AXI4 rules and is refused with SLVERR
  assign bad_form = (ar_lookup_size != 3'd6) | (ar_lookup_burst != 2'b01) | (page_sum[LEN_W:6] != '0);

  // ------------------------------------------------------------------
  // Map stage: window fields and offset of the chosen window

  logic                  map_clk;
  logic [ID_W-1:0]       map_id;
  logic [LEN_W-1:0]      map_len;
  logic [BEAT_W-1:0]     map_beat;
  logic [HI_W-1:0]       map_start;
  logic [WINDOWS-1:0]    map_window;
  logic [WINDOWS-1:0]    map_end_in;
  logic                  map_bad;
  logic [4:0]            map_block_packets;
  logic [1:0]            map_resp;
  logic [4:0]            map_packets;
  burst_map_t            mapped;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ar_map_valid <= 1'b0;
    end else begin
      ar_map_valid <= ar_lookup_grant;
    end
  end

  clock_gate u_map_gate (.clk(clk), .enable(ar_lookup_grant), .test_enable(test_enable), .gated_clk(map_clk));

  always_ff @(posedge map_clk) begin
    ar_map_slot <= ar_lookup_slot;
    ar_map_group <= ar_lookup_group;
    map_id <= ar_lookup_id;
    map_len <= ar_lookup_len;
    map_beat <= ar_lookup_addr[7:6];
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
    mapped = '0;
    mapped.id = map_id;
    mapped.len = map_len;
    mapped.beat = map_beat;
    mapped.resp = map_resp;
    mapped.packets = map_packets;
    for (int w = 0; w < WINDOWS; w++) begin
      if (map_window[w]) begin
        base = base | win_base[w];
        mapped.granule = mapped.granule | win_granule[w];
        mapped.nodes = mapped.nodes | win_node_count[w];
        mapped.node_base = mapped.node_base | win_node_base[w];
        mapped.port = mapped.port | win_port[w];
      end
    end
    mapped.offset = map_start - base;

    // first packet's node, so that the burst stage only steps it
    mask = ~(NODE_W'('1) << mapped.nodes);
    mapped.node_index = NODE_W'(mapped.offset >> mapped.granule) & mask;
    mapped.node = mapped.node_base + mapped.node_index;
  end

  assign ar_map = mapped;

  // ------------------------------------------------------------------
  // AR queue readiness, registered: window space and no fence hold

  logic [AR_QUEUE_DEPTH-1:0] ready;
  logic [AR_QUEUE_DEPTH-1:0] ready_next;
  logic [AR_QUEUE_DEPTH-1:0] free_first;
  logic                      map_ready;
  burst_map_t                entry_map [AR_QUEUE_DEPTH];

  // the mapped burst goes into the lowest free entry, behind every valid one
  assign free_first = ~ar_queue_valid & (ar_queue_valid + 1'b1);

  // window space counts the reservation that is not yet in the occupancy
  always_comb begin
    logic [SLOT_W:0] used;
    logic [4:0]      pending;
    logic            room;
    logic            held;
    logic            behind_any;

    used = rd_window_used[STREAM_INDEX_W'(ar_map_slot)];
    pending = (rd_reserve_valid && rd_reserve_stream == ar_map_slot) ? rd_reserve_packets : 5'd0;
    room = ({1'b0, used} + {2'b00, pending} + {2'b00, map_packets}) <= 7'(SLOTS);
    held = stream_hold[HOLD_INDEX_W'({ar_map_slot, ar_map_group})];
    behind_any = 1'b0;
    for (int j = 0; j < AR_QUEUE_DEPTH; j++) begin
      behind_any = behind_any | (ar_queue_valid[j] & (ar_queue_slot[j] == ar_map_slot));
    end
    map_ready = room & ~held & ~behind_any;
  end

  always_comb begin
    for (int i = 0; i < AR_QUEUE_DEPTH; i++) begin
      logic [SLOT_W:0] used;
      logic [4:0]      pending;
      logic            room;
      logic            held;
      logic            behind_own_stream;

      entry_map[i] = ar_queue_map[i];
      used = rd_window_used[STREAM_INDEX_W'(ar_queue_slot[i])];
      pending = (rd_reserve_valid && rd_reserve_stream == ar_queue_slot[i]) ? rd_reserve_packets : 5'd0;
      room = ({1'b0, used} + {2'b00, pending} + {2'b00, entry_map[i].packets}) <= 7'(SLOTS);
      held = stream_hold[HOLD_INDEX_W'({ar_queue_slot[i], ar_queue_group[i]})];
      behind_own_stream = 1'b0;
      for (int j = 0; j < AR_QUEUE_DEPTH; j++) begin
        behind_own_stream = behind_own_stream
                          | (ar_queue_valid[j] & ar_queue_older[i][j] & (ar_queue_slot[j] == ar_queue_slot[i]));
      end
      if (ar_map_valid && free_first[i]) begin
        ready_next[i] = map_ready;
      end else begin
        ready_next[i] = ar_queue_valid[i] & room & ~held & ~behind_own_stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready <= '0;
    end else begin
      ready <= ready_next & ~ar_queue_take;
    end
  end

  // ------------------------------------------------------------------
  // AR queue choice: oldest ready burst

  logic                      burst_valid;
  logic                      select_enable;
  logic                      emit;
  logic                      packet_last;
  logic [AR_QUEUE_DEPTH-1:0] eligible;
  logic [AR_QUEUE_DEPTH-1:0] take;

  // a ready bit implies a valid entry, because the take clears it
  assign eligible = ready;

  always_comb begin
    for (int i = 0; i < AR_QUEUE_DEPTH; i++) begin
      take[i] = eligible[i] & ~|(eligible & ar_queue_older[i]);
    end
  end

  assign select_enable = ~burst_valid | (emit & packet_last);
  assign ar_queue_take = select_enable ? take : '0;

  // ------------------------------------------------------------------
  // Burst in progress

  logic                  load;
  logic                  burst_clk;
  burst_map_t            chosen_map;
  logic [STREAM_W-1:0]   chosen_stream;
  /* verilator lint_off UNUSEDSIGNAL */
  burst_map_t            burst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STREAM_W-1:0]   burst_stream;
  logic [LEN_W-1:0]      burst_left;
  logic [2:0]            span;
  logic [2:0]            packet_beats;
  logic                  packet_error;
  logic [NODE_W-1:0]     node_mask;
  logic                  granule_end;
  logic [NODE_W-1:0]     node_index_next;
  logic [NODE_W-1:0]     node_next;
  logic [NODES-1:0]      node_select;
  logic [HI_W-1:0]       inner_mask;
  logic [HI_W-1:0]       remote_hi;
  packet_t               packet;

  assign load = |ar_queue_take;

  always_comb begin
    chosen_map = '0;
    chosen_stream = '0;
    for (int i = 0; i < AR_QUEUE_DEPTH; i++) begin
      if (take[i]) begin
        chosen_map = chosen_map | entry_map[i];
        chosen_stream = chosen_stream | ar_queue_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      burst_valid <= 1'b0;
      rd_reserve_valid <= 1'b0;
    end else begin
      if (select_enable) begin
        burst_valid <= load;
      end
      rd_reserve_valid <= load;
    end
  end

  clock_gate u_burst_gate (.clk(clk), .enable(load | emit), .test_enable(test_enable), .gated_clk(burst_clk));

  // burst_left counts the beats still to send, less one
  always_ff @(posedge burst_clk) begin
    if (load) begin
      burst <= chosen_map;
      burst_stream <= chosen_stream;
      burst_left <= chosen_map.len;
      rd_reserve_stream <= chosen_stream;
      rd_reserve_packets <= chosen_map.packets;
    end else begin
      burst.beat <= '0;
      burst.offset <= burst.offset + 1'b1;
      burst.node_index <= node_index_next;
      burst.node <= node_next;
      burst_left <= burst_left - LEN_W'(span);
    end
  end

  // packet shape
  assign packet_error = burst.resp != RESP_OKAY;
  assign span = 3'd4 - {1'b0, burst.beat};
  assign packet_last = packet_error | (burst_left < LEN_W'(span));
  assign packet_beats = packet_last ? {1'b0, burst_left[1:0]} + 3'd1 : span;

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
    packet.stream = burst_stream;
    packet.id = burst.id;
    packet.last = packet_last;
    packet.error = packet_error;
    packet.resp = burst.resp;
    packet.len = burst.len;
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

  assign emit = burst_valid & ~tail_valid;
  assign head_write = (~head_valid | rd_pkt_take) & (tail_valid | emit);
  assign tail_write = emit & head_valid & ~rd_pkt_take;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~rd_pkt_take) | tail_valid | emit;
      tail_valid <= (tail_valid & ~rd_pkt_take) | tail_write;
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

  assign rd_pkt_valid = head_valid;
  assign rd_pkt_stream = head.stream;
  assign rd_pkt_id = head.id;
  assign rd_pkt_node = head.node;
  assign rd_pkt_node_select = head.node_select;
  assign rd_pkt_port = head.port;
  assign rd_pkt_addr = head.addr;
  assign rd_pkt_beat = head.beat;
  assign rd_pkt_count = head.count;
  assign rd_pkt_last = head.last;
  assign rd_pkt_error = head.error;
  assign rd_pkt_resp = head.resp;
  assign rd_pkt_len = head.len;

endmodule
