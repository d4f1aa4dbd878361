// AXI4 slave port

module axi_slave_port
  import rls_pkg::*;
#(
  parameter int AR_MAP_W = 80
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_enable,
  input  logic                                           running,

  // write address
  input  logic                                           s_axi_awvalid,
  output logic                                           s_axi_awready,
  input  logic [ID_W-1:0]                                s_axi_awid,
  input  logic [ADDR_W-1:0]                              s_axi_awaddr,
  input  logic [LEN_W-1:0]                               s_axi_awlen,
  input  logic [2:0]                                     s_axi_awsize,
  input  logic [1:0]                                     s_axi_awburst,
  input  logic                                           s_axi_awuser,

  // write data
  input  logic                                           s_axi_wvalid,
  output logic                                           s_axi_wready,
  input  logic [DATA_W-1:0]                              s_axi_wdata,
  input  logic [STRB_W-1:0]                              s_axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                           s_axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // write response
  output logic                                           s_axi_bvalid,
  input  logic                                           s_axi_bready,
  output logic [ID_W-1:0]                                s_axi_bid,
  output logic [1:0]                                     s_axi_bresp,

  // read address
  input  logic                                           s_axi_arvalid,
  output logic                                           s_axi_arready,
  input  logic [ID_W-1:0]                                s_axi_arid,
  input  logic [ADDR_W-1:0]                              s_axi_araddr,
  input  logic [LEN_W-1:0]                               s_axi_arlen,
  input  logic [2:0]                                     s_axi_arsize,
  input  logic [1:0]                                     s_axi_arburst,
  input  logic                                           s_axi_aruser,

  // read data
  output logic                                           s_axi_rvalid,
  input  logic                                           s_axi_rready,
  output logic [ID_W-1:0]                                s_axi_rid,
  output logic [DATA_W-1:0]                              s_axi_rdata,
  output logic [1:0]                                     s_axi_rresp,
  output logic                                           s_axi_rlast,

  // requests held ahead of lookup, head and skid
  output logic [1:0]                                     ar_held_valid,
  output logic [1:0][ID_W-1:0]                           ar_held_id,
  output logic [1:0]                                     aw_held_valid,
  output logic [1:0][ID_W-1:0]                           aw_held_id,

  // read lookup
  output logic                                           ar_lookup_valid,
  output logic [ID_W-1:0]                                ar_lookup_id,
  output logic [ADDR_W-1:0]                              ar_lookup_addr,
  output logic [LEN_W-1:0]                               ar_lookup_len,
  output logic [2:0]                                     ar_lookup_size,
  output logic [1:0]                                     ar_lookup_burst,
  output logic                                           ar_lookup_fence,
  input  logic                                           ar_lookup_grant,

  // mapped burst for the AR queue
  input  logic                                           ar_map_valid,
  input  logic [STREAM_W-1:0]                            ar_map_slot,
  input  logic                                           ar_map_group,
  input  logic [AR_MAP_W-1:0]                            ar_map,

  // AR queue
  output logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_valid,
  output logic [AR_QUEUE_DEPTH-1:0][STREAM_W-1:0]        ar_queue_slot,
  output logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_group,
  output logic [AR_QUEUE_DEPTH-1:0][AR_MAP_W-1:0]        ar_queue_map,
  output logic [AR_QUEUE_DEPTH-1:0][AR_QUEUE_DEPTH-1:0]  ar_queue_older,
  input  logic [AR_QUEUE_DEPTH-1:0]                      ar_queue_take,

  // write lookup
  output logic                                           aw_lookup_valid,
  output logic [ID_W-1:0]                                aw_lookup_id,
  output logic [ADDR_W-1:0]                              aw_lookup_addr,
  output logic [LEN_W-1:0]                               aw_lookup_len,
  output logic [2:0]                                     aw_lookup_size,
  output logic [1:0]                                     aw_lookup_burst,
  output logic                                           aw_lookup_fence,
  input  logic                                           aw_lookup_grant,
  input  logic                                           aw_space,

  // W buffer
  output logic                                           w_push,
  output logic [DATA_W-1:0]                              w_head_data,
  output logic [STRB_W-1:0]                              w_head_strb,
  input  logic                                           w_pop,
  input  logic                                           w_drop,

  // R beats
  input  logic                                           r_beat_valid,
  input  logic [ID_W-1:0]                                r_beat_id,
  input  logic [1:0]                                     r_beat_resp,
  input  logic                                           r_beat_last,
  input  logic [DATA_W-1:0]                              r_beat_data,
  output logic                                           r_credit,

  // B responses
  input  logic                                           b_valid,
  input  logic [ID_W-1:0]                                b_id,
  input  logic [1:0]                                     b_resp,
  output logic                                           b_credit
);

  localparam int AX_W = ID_W + ADDR_W + LEN_W + 3 + 2 + 1;
  localparam int W_W = DATA_W + STRB_W;
  localparam int R_W = ID_W + 2 + 1 + DATA_W;
  localparam int R_BUFFER_DEPTH = R_QUEUE_DEPTH - 1;
  localparam int W_INDEX_W = $clog2(W_BUFFER_DEPTH);
  localparam int R_INDEX_W = $clog2(R_BUFFER_DEPTH);

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // a head that waits for a request of its ID on the other channel
  logic ar_order_wait;
  logic aw_order_wait;

  // ------------------------------------------------------------------
  // AR input register with skid entry

  logic            ar_ready_q;
  logic            ar_head_valid;
  logic            ar_skid_valid;
  logic [AX_W-1:0] ar_head;
  logic [AX_W-1:0] ar_skid;
  logic [AX_W-1:0] ar_pins;
  logic            ar_accept;
  logic            ar_pop;
  logic            ar_head_write;
  logic            ar_skid_write;
  logic            ar_head_clk;
  logic            ar_skid_clk;

  assign s_axi_arready = ar_ready_q;
  assign ar_accept = s_axi_arvalid & s_axi_arready;
  assign ar_pop = ar_lookup_grant;
  assign ar_pins = {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_aruser};
  assign ar_head_write = (~ar_head_valid | ar_pop) & (ar_skid_valid | ar_accept);
  assign ar_skid_write = ar_accept & ar_head_valid & ~ar_pop;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ar_head_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      ar_head_valid <= ar_skid_valid | (ar_head_valid & ~ar_pop) | ar_accept;
      ar_skid_valid <= (ar_skid_valid & ~ar_pop) | ar_skid_write;
    end
  end

  // ready follows the synchronizer output so that it rises with the local reset release
  always_ff @(posedge clk) begin
    ar_ready_q <= rst_n & ~((ar_skid_valid & ~ar_pop) | ar_skid_write);
  end

  clock_gate u_ar_head_gate (.clk(clk), .enable(ar_head_write), .test_enable(test_enable), .gated_clk(ar_head_clk));
  clock_gate u_ar_skid_gate (.clk(clk), .enable(ar_skid_write), .test_enable(test_enable), .gated_clk(ar_skid_clk));

  always_ff @(posedge ar_head_clk) begin
    ar_head <= ar_skid_valid ? ar_skid : ar_pins;
  end

  always_ff @(posedge ar_skid_clk) begin
    ar_skid <= ar_pins;
  end

  // ------------------------------------------------------------------
  // AR queue

  logic [AR_QUEUE_DEPTH-1:0] ar_free_first;
  logic [AR_QUEUE_DEPTH-1:0] ar_entry_write;
  logic [3:0]                ar_queue_count;
  logic                      ar_room;

  // find the lowest free entry
  assign ar_free_first = ~ar_queue_valid & (ar_queue_valid + 1'b1);

  // count the entries in a register so that the room test needs no adder
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ar_queue_count <= '0;
    end else begin
      ar_queue_count <= ar_queue_count + 4'(ar_map_valid) - 4'(|ar_queue_take);
    end
  end

  // a granted lookup is written one cycle later, after its map stage, so keep room for the one in it
  assign ar_room = (ar_queue_count < 4'(AR_QUEUE_DEPTH - 1))
                 | ((ar_queue_count == 4'(AR_QUEUE_DEPTH - 1)) & ~ar_map_valid);

  assign ar_lookup_valid = ar_head_valid & running & ar_room & ~ar_order_wait;
  assign ar_held_valid = {ar_skid_valid, ar_head_valid};
  assign ar_held_id = {ar_skid[AX_W-1 -: ID_W], ar_head[AX_W-1 -: ID_W]};
  assign {ar_lookup_id, ar_lookup_addr, ar_lookup_len, ar_lookup_size, ar_lookup_burst, ar_lookup_fence} = ar_head;
  assign ar_entry_write = ar_map_valid ? ar_free_first : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ar_queue_valid <= '0;
    end else begin
      ar_queue_valid <= (ar_queue_valid & ~ar_queue_take) | ar_entry_write;
    end
  end

  // age matrix: older[i][j] is set when entry j was written before entry i
  always_ff @(posedge clk) begin
    for (int i = 0; i < AR_QUEUE_DEPTH; i++) begin
      for (int j = 0; j < AR_QUEUE_DEPTH; j++) begin
        if (ar_entry_write[i]) begin
          ar_queue_older[i][j] <= ar_queue_valid[j] & ~ar_queue_take[j];
        end else if (ar_entry_write[j]) begin
          ar_queue_older[i][j] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < AR_QUEUE_DEPTH; i++) begin : g_ar_entry
    logic entry_clk;

    logic [STREAM_W-1:0] slot;
    logic                group;
    logic [AR_MAP_W-1:0] map;

    clock_gate u_gate (.clk(clk), .enable(ar_entry_write[i]), .test_enable(test_enable), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      slot <= ar_map_slot;
      group <= ar_map_group;
      map <= ar_map;
    end

    assign ar_queue_slot[i] = slot;
    assign ar_queue_group[i] = group;
    assign ar_queue_map[i] = map;
  end

  // ------------------------------------------------------------------
  // AW input register with skid entry

  logic            aw_ready_q;
  logic            aw_head_valid;
  logic            aw_skid_valid;
  logic [AX_W-1:0] aw_head;
  logic [AX_W-1:0] aw_skid;
  logic [AX_W-1:0] aw_pins;
  logic            aw_accept;
  logic            aw_pop;
  logic            aw_head_write;
  logic            aw_skid_write;
  logic            aw_head_clk;
  logic            aw_skid_clk;

  assign s_axi_awready = aw_ready_q;
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign aw_pop = aw_lookup_grant;
  assign aw_pins = {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awuser};
  assign aw_head_write = (~aw_head_valid | aw_pop) & (aw_skid_valid | aw_accept);
  assign aw_skid_write = aw_accept & aw_head_valid & ~aw_pop;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      aw_head_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      aw_head_valid <= aw_skid_valid | (aw_head_valid & ~aw_pop) | aw_accept;
      aw_skid_valid <= (aw_skid_valid & ~aw_pop) | aw_skid_write;
    end
  end

  always_ff @(posedge clk) begin
    aw_ready_q <= rst_n & ~((aw_skid_valid & ~aw_pop) | aw_skid_write);
  end

  clock_gate u_aw_head_gate (.clk(clk), .enable(aw_head_write), .test_enable(test_enable), .gated_clk(aw_head_clk));
  clock_gate u_aw_skid_gate (.clk(clk), .enable(aw_skid_write), .test_enable(test_enable), .gated_clk(aw_skid_clk));

  always_ff @(posedge aw_head_clk) begin
    aw_head <= aw_skid_valid ? aw_skid : aw_pins;
  end

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= aw_pins;
  end

  assign aw_lookup_valid = aw_head_valid & running & aw_space & ~aw_order_wait;
  assign aw_held_valid = {aw_skid_valid, aw_head_valid};
  assign aw_held_id = {aw_skid[AX_W-1 -: ID_W], aw_head[AX_W-1 -: ID_W]};
  assign {aw_lookup_id, aw_lookup_addr, aw_lookup_len, aw_lookup_size, aw_lookup_burst, aw_lookup_fence} = aw_head;

  // ------------------------------------------------------------------
  // Lookup order of one ID across the AR and AW channels

  // Fence groups are set at lookup, so a head is not offered while a request of its ID on the other channel,
  // accepted before it, is still held and either of the two carries the fence bit. An AW counts before an AR
  // of the same cycle. Held entries take tags 0 and 1 in turn and keep them from skid to head, and each tag
  // has a row with a bit for each tag of the other channel that was accepted before it.
  logic            ar_head_tag;
  logic            ar_next_tag;
  logic            aw_head_tag;
  logic            aw_next_tag;
  logic [1:0]      ar_tag_held;
  logic [1:0]      aw_tag_held;
  logic [1:0]      ar_tag_next;
  logic [1:0]      aw_tag_next;
  logic [1:0][1:0] ar_after;
  logic [1:0][1:0] aw_after;

  // the head's tag advances as it is looked up, the next tag as a request is accepted
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ar_head_tag <= 1'b0;
      ar_next_tag <= 1'b0;
      aw_head_tag <= 1'b0;
      aw_next_tag <= 1'b0;
    end else begin
      ar_head_tag <= ar_head_tag ^ ar_pop;
      ar_next_tag <= ar_next_tag ^ ar_accept;
      aw_head_tag <= aw_head_tag ^ aw_pop;
      aw_next_tag <= aw_next_tag ^ aw_accept;
    end
  end

  assign ar_tag_held[0] = ar_head_tag ? ar_skid_valid : ar_head_valid;
  assign ar_tag_held[1] = ar_head_tag ? ar_head_valid : ar_skid_valid;
  assign aw_tag_held[0] = aw_head_tag ? aw_skid_valid : aw_head_valid;
  assign aw_tag_held[1] = aw_head_tag ? aw_head_valid : aw_skid_valid;
  assign ar_tag_next = {ar_next_tag, ~ar_next_tag};
  assign aw_tag_next = {aw_next_tag, ~aw_next_tag};

  // Write the row of the next tag, which no held entry has, whenever the ready is high, so that the rows take
  // nothing from the pins. A bit for a request that was not accepted, or that was looked up in that cycle,
  // names a tag that is not held and is cleared a cycle later, before the tag can be held again. A row is
  // written before its tag is held, so it carries no reset.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      ar_after[t] <= (ar_ready_q & ar_tag_next[t]) ? aw_tag_held | (aw_tag_next & {2{aw_ready_q}})
                                                    : ar_after[t] & aw_tag_held;
      aw_after[t] <= (aw_ready_q & aw_tag_next[t]) ? ar_tag_held : aw_after[t] & ar_tag_held;
    end
  end

  // compare each head with the other channel's entries that came before it
  logic [1:0] ar_head_after;
  logic [1:0] aw_head_after;
  logic       heads_conflict;
  logic       ar_head_aw_skid_conflict;
  logic       aw_head_ar_skid_conflict;

  assign ar_head_after = ar_head_tag ? ar_after[1] : ar_after[0];
  assign aw_head_after = aw_head_tag ? aw_after[1] : aw_after[0];
  assign heads_conflict = (ar_held_id[0] == aw_held_id[0]) & (ar_head[0] | aw_head[0]);
  assign ar_head_aw_skid_conflict = (ar_held_id[0] == aw_held_id[1]) & (ar_head[0] | aw_skid[0]);
  assign aw_head_ar_skid_conflict = (aw_held_id[0] == ar_held_id[1]) & (aw_head[0] | ar_skid[0]);
  assign ar_order_wait = (ar_head_after[aw_head_tag] & aw_head_valid & heads_conflict)
                       | (ar_head_after[~aw_head_tag] & aw_skid_valid & ar_head_aw_skid_conflict);
  assign aw_order_wait = (aw_head_after[ar_head_tag] & ar_head_valid & heads_conflict)
                       | (aw_head_after[~ar_head_tag] & ar_skid_valid & aw_head_ar_skid_conflict);

  // ------------------------------------------------------------------
  // W input register and W buffer: seven entries at the west edge and the
  // head register, which is placed midway to the TX flit register

  localparam int W_ARRAY_DEPTH = W_BUFFER_DEPTH - 1;
  localparam int W_ARRAY_INDEX_W = $clog2(W_ARRAY_DEPTH);

  logic                       w_ready_q;
  logic                       w_in_valid;
  logic [W_W-1:0]             w_in;
  logic                       w_accept;
  logic                       w_in_clk;
  logic [W_INDEX_W:0]         w_count;
  logic [W_INDEX_W:0]         w_count_next;
  logic [W_ARRAY_INDEX_W:0]   w_array_count;
  logic [W_ARRAY_INDEX_W-1:0] w_write_ptr;
  logic [W_ARRAY_INDEX_W-1:0] w_read_ptr;
  logic                       w_remove;
  logic                       w_head_valid;
  logic                       w_head_remove;
  logic                       w_array_discard;
  logic                       w_head_load;
  logic                       w_array_read;
  logic                       w_head_clk;
  logic [W_W-1:0]             w_head;
  logic [W_W-1:0]             w_entry [W_ARRAY_DEPTH];

  assign s_axi_wready = w_ready_q;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign w_push = w_in_valid & (w_count != W_BUFFER_DEPTH[W_INDEX_W:0]);
  assign w_remove = w_pop | w_drop;
  assign w_count_next = w_count + {{W_INDEX_W{1'b0}}, w_push} - {{W_INDEX_W{1'b0}}, w_remove};

  // A drop can come before a pushed beat has reached the head register; it then discards the oldest
  // array entry instead.
  assign w_head_remove = w_remove & w_head_valid;
  assign w_array_discard = w_remove & ~w_head_valid;
  assign w_head_load = (~w_head_valid | w_head_remove) & (w_array_count != '0) & ~w_array_discard;
  assign w_array_read = w_head_load | w_array_discard;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      w_in_valid <= 1'b0;
      w_count <= '0;
      w_array_count <= '0;
      w_write_ptr <= '0;
      w_read_ptr <= '0;
      w_head_valid <= 1'b0;
    end else begin
      w_in_valid <= (w_in_valid & ~w_push) | w_accept;
      w_count <= w_count_next;
      w_array_count <= w_array_count + (W_ARRAY_INDEX_W+1)'(w_push) - (W_ARRAY_INDEX_W+1)'(w_array_read);
      if (w_push) begin
        w_write_ptr <= (w_write_ptr == W_ARRAY_INDEX_W'(W_ARRAY_DEPTH - 1)) ? '0 : w_write_ptr + 1'b1;
      end
      if (w_array_read) begin
        w_read_ptr <= (w_read_ptr == W_ARRAY_INDEX_W'(W_ARRAY_DEPTH - 1)) ? '0 : w_read_ptr + 1'b1;
      end
      w_head_valid <= (w_head_valid & ~w_head_remove) | w_head_load;
    end
  end

  // take a beat only when the input register is sure to drain next cycle
  always_ff @(posedge clk) begin
    w_ready_q <= rst_n & ~(((w_in_valid & ~w_push) | w_accept) & (w_count_next == W_BUFFER_DEPTH[W_INDEX_W:0]));
  end

  clock_gate u_w_in_gate (.clk(clk), .enable(w_accept), .test_enable(test_enable), .gated_clk(w_in_clk));

  always_ff @(posedge w_in_clk) begin
    w_in <= {s_axi_wdata, s_axi_wstrb};
  end

  for (genvar i = 0; i < W_ARRAY_DEPTH; i++) begin : g_w_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (w_push & (w_write_ptr == i[W_ARRAY_INDEX_W-1:0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [W_W-1:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= w_in;
    end

    assign w_entry[i] = beat;
  end

  clock_gate u_w_head_gate (.clk(clk), .enable(w_head_load), .test_enable(test_enable), .gated_clk(w_head_clk));

  always_ff @(posedge w_head_clk) begin
    w_head <= w_entry[w_read_ptr];
  end

  assign {w_head_data, w_head_strb} = w_head;

  // ------------------------------------------------------------------
  // R queue: input register, output register and six entries behind it

  // The read beat crosses from the bank columns to the west edge in two
  // cycles. One cycle missed 680 ps after global route.
  logic           r_in_valid;
  logic [R_W-1:0] r_in;
  logic           r_in_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      r_in_valid <= 1'b0;
    end else begin
      r_in_valid <= r_beat_valid;
    end
  end

  clock_gate u_r_in_gate (.clk(clk), .enable(r_beat_valid), .test_enable(test_enable), .gated_clk(r_in_clk));

  always_ff @(posedge r_in_clk) begin
    r_in <= {r_beat_id, r_beat_resp, r_beat_last, r_beat_data};
  end

  logic                 r_head_valid;
  logic [R_W-1:0]       r_head;
  logic                 r_handshake;
  logic                 r_head_write;
  logic                 r_head_clk;
  logic [R_INDEX_W:0]   r_count;
  logic [R_INDEX_W-1:0] r_write_ptr;
  logic [R_INDEX_W-1:0] r_read_ptr;
  logic                 r_queued;
  logic                 r_unload;
  logic                 r_credit_q;
  logic [R_W-1:0]       r_beat;
  logic [R_W-1:0]       r_entry [R_BUFFER_DEPTH];

  assign r_beat = r_in;
  assign r_handshake = s_axi_rvalid & s_axi_rready;

  // s_axi_rready arrives late, so every update below is formed for both outcomes of the handshake and
  // the handshake only selects
  logic                 r_stored;
  logic                 r_head_write_held;
  logic                 r_head_write_taken;
  logic                 r_queued_held;
  logic                 r_queued_taken;
  logic                 r_unload_held;
  logic [R_INDEX_W:0]   r_count_held;
  logic [R_INDEX_W:0]   r_count_taken;
  logic [R_INDEX_W-1:0] r_write_ptr_next;
  logic [R_INDEX_W-1:0] r_read_ptr_next;

  assign r_stored = r_count != '0;
  assign r_head_write_held = ~r_head_valid & (r_stored | r_in_valid);
  assign r_head_write_taken = r_stored | r_in_valid;
  assign r_head_write = r_handshake ? r_head_write_taken : r_head_write_held;
  assign r_queued_held = r_in_valid & (r_head_valid | r_stored);
  assign r_queued_taken = r_in_valid & r_stored;
  assign r_unload_held = r_head_write_held & r_stored;
  assign r_queued = r_handshake ? r_queued_taken : r_queued_held;
  assign r_unload = r_handshake ? r_stored : r_unload_held;
  assign r_count_held = r_count + {{R_INDEX_W{1'b0}}, r_queued_held} - {{R_INDEX_W{1'b0}}, r_unload_held};
  assign r_count_taken = r_count + {{R_INDEX_W{1'b0}}, r_queued_taken} - {{R_INDEX_W{1'b0}}, r_stored};
  assign r_write_ptr_next = (r_write_ptr == R_INDEX_W'(R_BUFFER_DEPTH - 1)) ? '0 : r_write_ptr + 1'b1;
  assign r_read_ptr_next = (r_read_ptr == R_INDEX_W'(R_BUFFER_DEPTH - 1)) ? '0 : r_read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      r_head_valid <= 1'b0;
      r_count <= '0;
      r_write_ptr <= '0;
      r_read_ptr <= '0;
      r_credit_q <= 1'b0;
    end else begin
      r_head_valid <= (r_head_valid & ~r_handshake) | r_stored | r_in_valid;
      r_count <= r_handshake ? r_count_taken : r_count_held;
      if (r_queued) begin
        r_write_ptr <= r_write_ptr_next;
      end
      if (r_unload) begin
        r_read_ptr <= r_read_ptr_next;
      end
      r_credit_q <= r_handshake;
    end
  end

  // write every arriving beat at the tail and advance only if it stays there
  for (genvar i = 0; i < R_BUFFER_DEPTH; i++) begin : g_r_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (r_in_valid & (r_write_ptr == i[R_INDEX_W-1:0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [R_W-1:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= r_beat;
    end

    assign r_entry[i] = beat;
  end

  // The head's source is kept one-hot in registers, formed a cycle ahead for
  // both outcomes of the handshake, and copied so that each copy drives about
  // 66 bits. Decoding the count and pointer in the cycle of the load missed
  // 680 ps by 89 ps after placement.
  localparam int R_PICKS = R_BUFFER_DEPTH + 1;
  localparam int R_PICK_COPIES = 8;

  logic [R_INDEX_W-1:0] r_pick_ptr_held;
  logic [R_INDEX_W-1:0] r_pick_ptr_taken;
  logic [R_PICKS-1:0]   r_pick_held;
  logic [R_PICKS-1:0]   r_pick_taken;
  logic [R_PICKS-1:0]   r_pick [R_PICK_COPIES];
  logic [R_W-1:0]       r_head_next;

  assign r_pick_ptr_held = r_unload_held ? r_read_ptr_next : r_read_ptr;
  assign r_pick_ptr_taken = r_stored ? r_read_ptr_next : r_read_ptr;

  always_comb begin
    for (int i = 0; i < R_BUFFER_DEPTH; i++) begin
      r_pick_held[i] = (r_count_held != '0) && (r_pick_ptr_held == R_INDEX_W'(i));
      r_pick_taken[i] = (r_count_taken != '0) && (r_pick_ptr_taken == R_INDEX_W'(i));
    end
    r_pick_held[R_BUFFER_DEPTH] = r_count_held == '0;
    r_pick_taken[R_BUFFER_DEPTH] = r_count_taken == '0;
  end

  for (genvar c = 0; c < R_PICK_COPIES; c++) begin : g_r_pick
    always_ff @(posedge clk) begin
      if (rst_q) begin
        r_pick[c] <= R_PICKS'(1) << R_BUFFER_DEPTH;
      end else begin
        r_pick[c] <= r_handshake ? r_pick_taken : r_pick_held;
      end
    end
  end

  // select the head's source bit by bit from the copy of its slice
  always_comb begin
    for (int b = 0; b < R_W; b++) begin
      r_head_next[b] = r_pick[b * R_PICK_COPIES / R_W][R_BUFFER_DEPTH] & r_beat[b];
      for (int i = 0; i < R_BUFFER_DEPTH; i++) begin
        r_head_next[b] = r_head_next[b] | (r_pick[b * R_PICK_COPIES / R_W][i] & r_entry[i][b]);
      end
    end
  end

  clock_gate u_r_head_gate (.clk(clk), .enable(r_head_write), .test_enable(test_enable), .gated_clk(r_head_clk));

  always_ff @(posedge r_head_clk) begin
    r_head <= r_head_next;
  end

  assign s_axi_rvalid = r_head_valid;
  assign {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata} = r_head;
  assign r_credit = r_credit_q & rst_n;

  // ------------------------------------------------------------------
  // B queue: output register and one entry behind it

  logic            b_head_valid;
  logic [ID_W+1:0] b_head;
  logic            b_spare_valid;
  logic [ID_W+1:0] b_spare;
  logic            b_handshake;
  logic            b_credit_q;

  assign b_handshake = s_axi_bvalid & s_axi_bready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      b_head_valid <= 1'b0;
      b_spare_valid <= 1'b0;
      b_credit_q <= 1'b0;
    end else begin
      b_head_valid <= (b_head_valid & ~b_handshake) | b_spare_valid | b_valid;
      b_spare_valid <= b_valid & ((b_head_valid & ~b_handshake) | b_spare_valid)
                     | (b_spare_valid & ~b_handshake);
      b_credit_q <= b_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (~b_head_valid | b_handshake) begin
      b_head <= b_spare_valid ? b_spare : {b_id, b_resp};
    end
    if (b_valid) begin
      b_spare <= {b_id, b_resp};
    end
  end

  assign s_axi_bvalid = b_head_valid;
  assign {s_axi_bid, s_axi_bresp} = b_head;
  assign b_credit = b_credit_q & rst_n;

endmodule
