// Packet issue: credits, tags and read windows

module issue_stage
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           running,

  // destination credits
  input  logic                           pool_load,
  input  logic [DEST_CREDIT_W-1:0]       credit_init,
  input  logic                           dest_credit_valid,
  input  logic [NODE_W-1:0]              dest_credit_node,

  // read packet
  input  logic                           rd_pkt_valid,
  input  logic [STREAM_W-1:0]            rd_pkt_stream,
  input  logic [ID_W-1:0]                rd_pkt_id,
  input  logic [NODE_W-1:0]              rd_pkt_node,
  input  logic [NODES-1:0]               rd_pkt_node_select,
  input  logic [PORT_W-1:0]              rd_pkt_port,
  input  logic [ADDR_W-1:0]              rd_pkt_addr,
  input  logic [BEAT_W-1:0]              rd_pkt_beat,
  input  logic [BEAT_W-1:0]              rd_pkt_count,
  input  logic                           rd_pkt_last,
  input  logic                           rd_pkt_error,
  input  logic [1:0]                     rd_pkt_resp,
  input  logic [LEN_W-1:0]               rd_pkt_len,
  output logic                           rd_pkt_take,
  input  logic                           rd_issue_room,

  // write packet
  input  logic                           wr_pkt_valid,
  input  logic [STREAM_W-1:0]            wr_pkt_stream,
  input  logic [ID_W-1:0]                wr_pkt_id,
  input  logic [NODE_W-1:0]              wr_pkt_node,
  input  logic [NODES-1:0]               wr_pkt_node_select,
  input  logic [PORT_W-1:0]              wr_pkt_port,
  input  logic [ADDR_W-1:0]              wr_pkt_addr,
  input  logic [BEAT_W-1:0]              wr_pkt_beat,
  input  logic [BEAT_W-1:0]              wr_pkt_count,
  input  logic                           wr_pkt_last,
  input  logic                           wr_pkt_error,
  input  logic [1:0]                     wr_pkt_resp,
  input  logic                           wr_pkt_group,
  input  logic [4:0]                     wr_pkt_packets,
  output logic                           wr_pkt_take,

  // read windows
  input  logic                           rd_reserve_valid,
  input  logic [STREAM_W-1:0]            rd_reserve_stream,
  input  logic [4:0]                     rd_reserve_packets,
  input  logic                           rd_packet_done_valid,
  input  logic [STREAM_W-1:0]            rd_packet_done_stream,
  output logic [STREAMS-1:0][SLOT_W:0]   rd_window_used,

  // returned tags
  input  logic                           rd_tag_free_valid,
  input  logic [TAG_W-1:0]               rd_tag_free_tag,
  input  logic                           wr_tag_free_valid,
  input  logic [TAG_W-1:0]               wr_tag_free_tag,

  // read issue events
  output logic                           rd_issue_valid,
  output logic [TTAG_W-1:0]              rd_issue_ttag,
  output logic [BEAT_W-1:0]              rd_issue_beat,
  output logic [BEAT_W-1:0]              rd_issue_count,
  output logic                           rd_issue_last,
  output logic                           rd_issue_error,
  output logic [1:0]                     rd_issue_resp,
  output logic [LEN_W-1:0]               rd_issue_len,
  output logic [ID_W-1:0]                rd_issue_id,
  output logic [NODE_W-1:0]              rd_issue_node,
  output logic [ADDR_W-1:0]              rd_issue_addr,

  // write issue events
  output logic                           wr_issue_valid,
  output logic [TTAG_W-1:0]              wr_issue_ttag,
  output logic                           wr_issue_last,
  output logic                           wr_issue_error,
  output logic [1:0]                     wr_issue_resp,
  output logic [ID_W-1:0]                wr_issue_id,
  output logic                           wr_issue_group,
  output logic [NODE_W-1:0]              wr_issue_node,
  output logic [4:0]                     wr_issue_packets,

  // header to the TX framer
  input  logic                           frame_rd_ready,
  input  logic                           frame_wr_ready,
  output logic                           frame_valid,
  output logic                           frame_write,
  output logic [NODE_W-1:0]              frame_node,
  output logic [PORT_W-1:0]              frame_port,
  output logic [ADDR_W-1:0]              frame_addr,
  output logic [BEAT_W-1:0]              frame_beat,
  output logic [BEAT_W-1:0]              frame_count,
  output logic [TTAG_W-1:0]              frame_tag
);

  localparam int TAGS = 256;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = TAGS / GROUP_SIZE;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int GEN_GROUP = 16;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // ------------------------------------------------------------------
  // Tag pools, index 0 for reads and 1 for writes

  logic [1:0]                    tag_returned;
  logic [1:0][TAG_W-1:0]         tag_returned_tag;
  logic [1:0]                    tag_allocate;
  logic [1:0]                    tag_ready;
  logic [1:0][TAG_W-1:0]         tag_next;
  logic [1:0][GEN_W-1:0]         tag_generation;

  assign tag_returned = {wr_tag_free_valid, rd_tag_free_valid};
  assign tag_returned_tag = {wr_tag_free_tag, rd_tag_free_tag};

  for (genvar t = 0; t < 2; t++) begin : g_tags
    logic [TAGS-1:0]          free_map;
    logic [GROUPS-1:0]        group_any;
    logic [GROUPS-1:0]        group_first;
    logic [GROUP_W-1:0]       group_index;
    logic                     search_valid;
    logic [GROUP_W-1:0]       search_group;
    logic [GROUP_SIZE-1:0]    group_bits;
    logic [GROUP_SIZE-1:0]    bit_first;
    logic [GROUP_W-1:0]       bit_index;
    logic [TAG_W-1:0]         found_tag;
    logic                     found_any;
    logic                     claim;
    logic [1:0]               ready_valid;
    logic [1:0][TAG_W-1:0]    ready_tag;
    logic                     stay_valid;
    logic [TAG_W-1:0]         stay_tag;
    logic [GEN_W-1:0]         generation [TAGS];

    // search in two cycles: pick a group of 16 with a free tag, then the lowest free tag in it
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    assign group_first = group_any & (~group_any + 1'b1);

    always_comb begin
      group_index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          group_index = group_index | GROUP_W'(g);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        search_valid <= 1'b0;
        search_group <= '0;
      end else begin
        search_valid <= |group_any;
        search_group <= group_index;
      end
    end

    // the group may have emptied since it was picked; the search then skips a cycle
    assign group_bits = free_map[search_group*GROUP_SIZE +: GROUP_SIZE];
    assign bit_first = group_bits & (~group_bits + 1'b1);

    always_comb begin
      bit_index = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (bit_first[i]) begin
          bit_index = bit_index | GROUP_W'(i);
        end
      end
    end

    assign found_any = search_valid & |group_bits;
    assign found_tag = {search_group, bit_index};

    // refill the two ready tags from registered state only
    assign claim = found_any & ~ready_valid[1];

    // clear the claimed bit from the one-hot pick, without encoding it first
    always_ff @(posedge clk) begin
      if (rst_q) begin
        free_map <= '1;
      end else begin
        for (int i = 0; i < TAGS; i++) begin
          if (claim && search_group == GROUP_W'(i / GROUP_SIZE) && bit_first[i % GROUP_SIZE]) begin
            free_map[i] <= 1'b0;
          end else if (tag_returned[t] && tag_returned_tag[t] == TAG_W'(i)) begin
            free_map[i] <= 1'b1;
          end
        end
      end
    end

    // the head tag after this cycle's allocation
    assign stay_valid = tag_allocate[t] ? ready_valid[1] : ready_valid[0];
    assign stay_tag = tag_allocate[t] ? ready_tag[1] : ready_tag[0];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        ready_valid <= '0;
      end else begin
        ready_valid[0] <= stay_valid | claim;
        ready_valid[1] <= (ready_valid[1] & ~tag_allocate[t]) | (stay_valid & claim);
      end
    end

    always_ff @(posedge clk) begin
      ready_tag[0] <= stay_valid ? stay_tag : found_tag;
      if (claim) begin
        ready_tag[1] <= found_tag;
      end
    end

    assign tag_ready[t] = ready_valid[0];
    assign tag_next[t] = ready_tag[0];

    // generation per tag, advanced at each allocation
    assign tag_generation[t] = generation[ready_tag[0]] + 1'b1;

    // Write the advanced generation one cycle after the allocation. The tag cannot be allocated again
    // before it is freed, which takes far longer.
    logic                 advance_valid;
    logic [TAG_W-1:0]     advance_tag;
    logic [GEN_W-1:0]     advance_generation;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        advance_valid <= 1'b0;
      end else begin
        advance_valid <= tag_allocate[t];
      end
    end

    always_ff @(posedge clk) begin
      if (tag_allocate[t]) begin
        advance_tag <= ready_tag[0];
        advance_generation <= tag_generation[t];
      end
    end

    for (genvar g = 0; g < TAGS / GEN_GROUP; g++) begin : g_generation
      logic                  group_clk;
      logic [GEN_GROUP-1:0][GEN_W-1:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst_q | (advance_valid & (advance_tag[TAG_W-1:4] == g[TAG_W-5:0]))),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int i = 0; i < GEN_GROUP; i++) begin
          if (rst_q) begin
            value[i] <= '0;
          end else if (advance_valid && advance_tag[3:0] == 4'(i)) begin
            value[i] <= advance_generation;
          end
        end
      end

      for (genvar i = 0; i < GEN_GROUP; i++) begin : g_value
        assign generation[g * GEN_GROUP + i] = value[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // Destination credit pools

  logic [NODES-1:0][DEST_CREDIT_W-1:0] pool;
  logic [NODES-1:0]                    pool_nonzero;
  logic                                credit_take;
  logic                                grant_rd;
  logic                                grant_wr;

  assign credit_take = (grant_rd & ~rd_pkt_error) | (grant_wr & ~wr_pkt_error);

  // Read, test, decrement and refill in one cycle so back-to-back packets see the new count. The refilled
  // count and its decrement are formed ahead, so the late grant only selects between them. The splitters
  // send the destination one-hot, and all zero for an error packet, which takes no credit.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pool <= '0;
      pool_nonzero <= '0;
    end else begin
      for (int d = 0; d < NODES; d++) begin
        logic [DEST_CREDIT_W-1:0] refilled;
        logic [DEST_CREDIT_W-1:0] taken;
        logic                     take;

        refilled = pool[d] + DEST_CREDIT_W'(dest_credit_valid & (dest_credit_node == NODE_W'(d)));
        taken = refilled - 1'b1;
        take = (grant_rd & rd_pkt_node_select[d]) | (grant_wr & wr_pkt_node_select[d]);
        if (pool_load) begin
          pool[d] <= credit_init;
          pool_nonzero[d] <= credit_init != '0;
        end else begin
          pool[d] <= take ? taken : refilled;
          pool_nonzero[d] <= take ? (taken != '0) : (refilled != '0);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Arbitration between the splitters

  logic rd_can;
  logic wr_can;
  logic prefer_read;

  assign rd_can = rd_pkt_valid & running & tag_ready[0] & rd_issue_room
                & (rd_pkt_error | (|(pool_nonzero & rd_pkt_node_select) & frame_rd_ready));
  assign wr_can = wr_pkt_valid & running & tag_ready[1]
                & (wr_pkt_error | (|(pool_nonzero & wr_pkt_node_select) & frame_wr_ready));
  assign grant_rd = rd_can & (~wr_can | prefer_read);
  assign grant_wr = wr_can & ~grant_rd;
  assign rd_pkt_take = grant_rd;
  assign wr_pkt_take = grant_wr;
  assign tag_allocate = {grant_wr, grant_rd};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prefer_read <= 1'b0;
    end else if (grant_rd || grant_wr) begin
      prefer_read <= grant_wr;
    end
  end

  // ------------------------------------------------------------------
  // Read window per stream: occupancy and next arrival slot

  logic [STREAMS-1:0][SLOT_W-1:0] next_slot;

  for (genvar s = 0; s < STREAMS; s++) begin : g_window
    logic reserve;
    logic done;
    logic issue;
    logic window_clk;

    assign reserve = rd_reserve_valid & (rd_reserve_stream == STREAM_W'(s));
    assign done = rd_packet_done_valid & (rd_packet_done_stream == STREAM_W'(s));
    assign issue = grant_rd & (rd_pkt_stream == STREAM_W'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst_q | reserve | done | issue),
      .test_enable (test_enable),
      .gated_clk   (window_clk)
    );

    logic [SLOT_W:0]   used;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W:0]   used_added;
    logic [SLOT_W:0]   used_kept;

    // a burst reserves all of its packets when the read splitter takes it
    assign used_added = done ? used + (SLOT_W+1)'(rd_reserve_packets) - 1'b1 : used + (SLOT_W+1)'(rd_reserve_packets);
    assign used_kept = done ? used - 1'b1 : used;

    always_ff @(posedge window_clk) begin
      if (rst_q) begin
        used <= '0;
        slot <= '0;
      end else begin
        used <= reserve ? used_added : used_kept;
        slot <= slot + SLOT_W'(issue);
      end
    end

    assign rd_window_used[s] = used;
    assign next_slot[s] = slot;
  end

  // ------------------------------------------------------------------
  // Issue events and header

  ttag_t rd_ttag;
  ttag_t wr_ttag;
  logic  rd_event_clk;
  logic  wr_event_clk;
  logic  frame_clk;

  assign rd_ttag = '{gen: tag_generation[0], slot: next_slot[rd_pkt_stream], stream: rd_pkt_stream, tag: tag_next[0]};
  assign wr_ttag = '{gen: tag_generation[1], slot: '0, stream: wr_pkt_stream, tag: tag_next[1]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rd_issue_valid <= 1'b0;
      wr_issue_valid <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      rd_issue_valid <= grant_rd;
      wr_issue_valid <= grant_wr;
      frame_valid <= credit_take;
    end
  end

  clock_gate u_rd_event_gate (.clk(clk), .enable(grant_rd), .test_enable(test_enable), .gated_clk(rd_event_clk));
  clock_gate u_wr_event_gate (.clk(clk), .enable(grant_wr), .test_enable(test_enable), .gated_clk(wr_event_clk));
  clock_gate u_frame_gate (.clk(clk), .enable(credit_take), .test_enable(test_enable), .gated_clk(frame_clk));

  always_ff @(posedge rd_event_clk) begin
    rd_issue_ttag <= rd_ttag;
    rd_issue_beat <= rd_pkt_beat;
    rd_issue_count <= rd_pkt_count;
    rd_issue_last <= rd_pkt_last;
    rd_issue_error <= rd_pkt_error;
    rd_issue_resp <= rd_pkt_resp;
    rd_issue_len <= rd_pkt_len;
    rd_issue_id <= rd_pkt_id;
    rd_issue_node <= rd_pkt_node;
    rd_issue_addr <= rd_pkt_addr;
  end

  always_ff @(posedge wr_event_clk) begin
    wr_issue_ttag <= wr_ttag;
    wr_issue_last <= wr_pkt_last;
    wr_issue_error <= wr_pkt_error;
    wr_issue_resp <= wr_pkt_resp;
    wr_issue_id <= wr_pkt_id;
    wr_issue_group <= wr_pkt_group;
    wr_issue_node <= wr_pkt_node;
    wr_issue_packets <= wr_pkt_packets;
  end

  always_ff @(posedge frame_clk) begin
    frame_write <= grant_wr;
    frame_node <= grant_wr ? wr_pkt_node : rd_pkt_node;
    frame_port <= grant_wr ? wr_pkt_port : rd_pkt_port;
    frame_addr <= grant_wr ? wr_pkt_addr : rd_pkt_addr;
    frame_beat <= grant_wr ? wr_pkt_beat : rd_pkt_beat;
    frame_count <= grant_wr ? wr_pkt_count : rd_pkt_count;
    frame_tag <= grant_wr ? wr_ttag : rd_ttag;
  end

endmodule
