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
  localparam int HOLD_INDEX_W = $clog2(2 * STREAMS);

  typedef struct packed {
    logic [ID_W-1:0]         id;
    logic [LEN_W-1:0]        len;
    logic [BEAT_W-1:0]       beat;
    logic [HI_W-1:0]         offset;
    logic [GRANULE_W-1:0]    granule;
    logic [NODE_COUNT_W-1:0] nodes;
    logic [NODE_W-1:0]       node_base;
    logic [PORT_W-1:0]       port;
    logic [1:0]              resp;
    logic [4:0]              packets;
  } burst_map_t;

  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [ID_W-1:0]     id;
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
  // Window compare on the burst start (lookup cycle)

  // keep each window's end in a register so the compare needs no adder
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      win_limit[w] <= {1'b0, win_base[w]} + {1'b0, win_size[w]};
    end
  end

  logic [HI_W:0]                 start_hi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HI_W+2:0]               end_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HI_W:0]                 end_hi;
  logic [WINDOWS-1:0][HI_W:0]    window_offset;
  logic [WINDOWS-1:0]            start_in;
  logic [WINDOWS-1:0]            end_in;
  logic [WINDOWS-1:0]            window_first;
  logic                          window_hit;
  logic                          window_end_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]                block_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W:0]                page_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          bad_form;
  burst_map_t                    lookup_map;

  assign start_hi = {1'b0, ar_lookup_addr[ADDR_W-1:8]};
  assign end_beat = {1'b0, ar_lookup_addr[ADDR_W-1:6]} + (HI_W+3)'(ar_lookup_len);
  assign end_hi = end_beat[HI_W+2:2];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_offset[w] = start_hi - {1'b0, win_base[w]};
      start_in[w] = win_valid[w] & ~window_offset[w][HI_W] & (start_hi < win_limit[w]);
      end_in[w] = end_hi < win_limit[w];
    end
  end

  // lowest window wins
  assign window_first = start_in & (~start_in + 1'b1);

  assign window_hit = |start_in;
  assign window_end_ok = |(window_first & end_in);

  // beats of the burst counted from its first 256-byte block and its first 4 KB page
  assign block_sum = {{(LEN_W-1){1'b0}}, ar_lookup_addr[7:6]} + {1'b0, ar_lookup_len};
  assign page_sum = {3'b000, ar_lookup_addr[11:6]} + {1'b0, ar_lookup_len};

  // a burst that crosses a 4 KB page breaks the AXI4 rules and is refused with SLVERR
  assign bad_form = (ar_lookup_size != 3'd6) | (ar_lookup_burst != 2'b01) | (page_sum[LEN_W:6] != '0);

  always_comb begin
    lookup_map = '0;
    lookup_map.id = ar_lookup_id;
    lookup_map.len = ar_lookup_len;
    lookup_map.beat = ar_lookup_addr[7:6];
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_first[w]) begin
        lookup_map.offset = lookup_map.offset | window_offset[w][HI_W-1:0];
        lookup_map.granule = lookup_map.granule | win_granule[w];
        lookup_map.nodes = lookup_map.nodes | win_node_count[w];
        lookup_map.node_base = lookup_map.node_base | win_node_base[w];
        lookup_map.port = lookup_map.port | win_port[w];
      end
    end
    if (bad_form) begin
      lookup_map.resp = RESP_SLVERR;
      lookup_map.packets = 5'd1;
    end else if (!window_hit || !window_end_ok) begin
      lookup_map.resp = RESP_DECERR;
      lookup_map.packets = 5'd1;
    end else begin
      lookup_map.resp = RESP_OKAY;
      lookup_map.packets = block_sum[6:2] + 5'd1;
    end
  end

  assign ar_map = lookup_map;

  // ------------------------------------------------------------------
  // AR queue choice: oldest burst whose stream can proceed

  logic                      burst_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  burst_map_t                burst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STREAM_W-1:0]       burst_stream;
  logic [LEN_W:0]            burst_remaining;
  logic                      burst_clk;
  logic                      select_enable;
  logic                      emit;
  logic                      packet_last;
  logic [AR_QUEUE_DEPTH-1:0] eligible;
  logic [AR_QUEUE_DEPTH-1:0] take;
  burst_map_t                entry_map [AR_QUEUE_DEPTH];

  always_comb begin
    for (int i = 0; i < AR_QUEUE_DEPTH; i++) begin
      logic [SLOT_W:0] used;
      logic            room;
      logic            held;
      logic            behind_own_stream;
      logic            just_reserved;

      entry_map[i] = ar_queue_map[i];
      used = rd_window_used[ar_queue_slot[i]];
      room = ({1'b0, used} + {2'b00, entry_map[i].packets}) <= 7'(SLOTS);
      held = stream_hold[HOLD_INDEX_W'({ar_queue_slot[i], ar_queue_group[i]})];
      behind_own_stream = 1'b0;
      for (int j = 0; j < AR_QUEUE_DEPTH; j++) begin
        behind_own_stream = behind_own_stream
                          | (ar_queue_valid[j] & ar_queue_older[i][j] & (ar_queue_slot[j] == ar_queue_slot[i]));
      end

      // the reservation made last cycle is not yet in the occupancy
      just_reserved = rd_reserve_valid & (rd_reserve_stream == ar_queue_slot[i]);
      eligible[i] = ar_queue_valid[i] & room & ~held & ~behind_own_stream & ~just_reserved;
    end
  end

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
  burst_map_t            chosen_map;
  logic [STREAM_W-1:0]   chosen_stream;
  logic [2:0]            span;
  logic [2:0]            packet_beats;
  logic                  packet_error;
  logic [NODE_W-1:0]     node_mask;
  logic [NODE_W-1:0]     node_index;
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

  always_ff @(posedge burst_clk) begin
    if (load) begin
      burst <= chosen_map;
      burst_stream <= chosen_stream;
      burst_remaining <= {1'b0, chosen_map.len} + 1'b1;
      rd_reserve_stream <= chosen_stream;
      rd_reserve_packets <= chosen_map.packets;
    end else begin
      burst.beat <= '0;
      burst.offset <= burst.offset + 1'b1;
      burst_remaining <= burst_remaining - {{(LEN_W-2){1'b0}}, packet_beats};
    end
  end

  // packet shape
  assign packet_error = burst.resp != RESP_OKAY;
  assign span = 3'd4 - {1'b0, burst.beat};
  assign packet_last = packet_error | (burst_remaining <= {{(LEN_W-2){1'b0}}, span});
  assign packet_beats = packet_last ? burst_remaining[2:0] : span;

  // node index and remote address: the index bits above the granule are taken out of the offset
  assign node_mask = ~(NODE_W'('1) << burst.nodes);
  assign node_index = NODE_W'(burst.offset >> burst.granule) & node_mask;
  assign inner_mask = ~(HI_W'('1) << burst.granule);
  assign remote_hi = ((burst.offset >> burst.nodes) & ~inner_mask) | (burst.offset & inner_mask);

  always_comb begin
    packet = '0;
    packet.stream = burst_stream;
    packet.id = burst.id;
    packet.last = packet_last;
    packet.error = packet_error;
    packet.resp = burst.resp;
    packet.len = burst.len;
    if (!packet_error) begin
      packet.node = burst.node_base + node_index;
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
  assign rd_pkt_port = head.port;
  assign rd_pkt_addr = head.addr;
  assign rd_pkt_beat = head.beat;
  assign rd_pkt_count = head.count;
  assign rd_pkt_last = head.last;
  assign rd_pkt_error = head.error;
  assign rd_pkt_resp = head.resp;
  assign rd_pkt_len = head.len;

endmodule
