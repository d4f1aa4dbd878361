// Write retirement

module write_retire
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // issue events
  input  logic                    wr_issue_valid,
  input  logic [TTAG_W-1:0]       wr_issue_ttag,
  input  logic                    wr_issue_last,
  input  logic                    wr_issue_error,
  input  logic [1:0]              wr_issue_resp,
  input  logic [ID_W-1:0]         wr_issue_id,
  input  logic                    wr_issue_group,
  input  logic [NODE_W-1:0]       wr_issue_node,
  input  logic [4:0]              wr_issue_packets,

  // write acknowledges
  input  logic                    ack_valid,
  input  logic [TAG_W-1:0]        ack_tag,
  input  logic                    ack_error,

  // retirement
  output logic                    wr_tag_free_valid,
  output logic [TAG_W-1:0]        wr_tag_free_tag,
  output logic                    wr_burst_done_valid,
  output logic [STREAM_W-1:0]     wr_burst_done_stream,
  output logic                    wr_burst_done_group,

  // B queue
  output logic                    b_valid,
  output logic [ID_W-1:0]         b_id,
  output logic [1:0]              b_resp,
  input  logic                    b_credit
);

  // context word: requester, stream and destination low, burst flags high
  localparam int CONTEXT_W = 34;
  localparam int LOW_W = ID_W + STREAM_W + 5 + NODE_W;
  localparam int HIGH_W = 1 + 1 + 1 + 2;
  localparam int WORD_W = HIGH_W + LOW_W;
  localparam int LINK_W = TAG_W + 1;

  logic reset_n;

  // re-register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // issue event fields
  /* verilator lint_off UNUSEDSIGNAL */
  ttag_t                issue_ttag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_W-1:0]     issue_tag;
  logic [STREAM_W-1:0]  issue_stream;
  logic [WORD_W-1:0]    issue_word;

  assign issue_ttag = ttag_t'(wr_issue_ttag);
  assign issue_tag = issue_ttag.tag;
  assign issue_stream = issue_ttag.stream;
  assign issue_word = {wr_issue_resp, wr_issue_error, wr_issue_last, wr_issue_group,
                       wr_issue_node, wr_issue_packets, issue_stream, wr_issue_id};

  // per-stream state
  logic [STREAMS-1:0]             stream_valid;
  logic [STREAMS-1:0]             stream_busy;
  logic [STREAMS-1:0]             head_acked;
  logic [STREAMS-1:0]             head_last;
  logic [STREAMS-1:0]             burst_error;
  logic [STREAMS-1:0][TAG_W-1:0]  head_tag;
  logic [STREAMS-1:0][TAG_W-1:0]  tail_tag;

  // acknowledge and error bits per tag
  logic [WR_TAGS-1:0] tag_acked;
  logic [WR_TAGS-1:0] tag_error;

  // walker pipeline: grant, SRAM read, SRAM data, retire
  logic                    read_valid;
  logic [STREAM_W-1:0]     read_stream;
  logic [TAG_W-1:0]        read_tag;
  logic                    read_last;

  logic                    data_valid;
  logic [STREAM_W-1:0]     data_stream;
  logic [TAG_W-1:0]        data_tag;
  logic                    data_last;
  logic                    data_is_tail;
  logic                    data_next_known;
  logic [LINK_W-1:0]       data_next;
  logic                    data_ack_error;
  logic                    data_context_hit;
  logic [WORD_W-1:0]       data_context_forward;
  logic                    data_link_hit;
  logic [LINK_W-1:0]       data_link_forward;

  logic                    retire_valid;
  logic [STREAM_W-1:0]     retire_stream;
  logic [TAG_W-1:0]        retire_tag;
  logic                    retire_last;
  logic                    retire_is_tail;
  logic [LINK_W-1:0]       retire_next;
  logic                    retire_ack_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0]       retire_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // SRAM write buffers, entry 0 the older
  logic [1:0]              context_count;
  logic [1:0][TAG_W-1:0]   context_buffer_addr;
  logic [1:0][WORD_W-1:0] context_buffer_data;
  logic [1:0]              link_count;
  logic [1:0][TAG_W-1:0]   link_buffer_addr;
  logic [1:0][LINK_W-1:0]  link_buffer_data;

  // B queue credits
  logic [1:0]              b_credit_count;

  // acknowledge lookups for a new head
  logic issue_acked;
  logic next_acked;

  assign issue_acked = tag_acked[issue_tag] | (ack_valid && ack_tag == issue_tag) | wr_issue_error;
  assign next_acked = tag_acked[retire_next[TAG_W-1:0]] | (ack_valid && ack_tag == retire_next[TAG_W-1:0]);

  // acknowledge and error bits
  // A retired tag is cleared here and never at issue, so an acknowledge that
  // arrives ahead of its issue event stays recorded until the tag is walked.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_acked <= '0;
      tag_error <= '0;
    end else begin
      for (int t = 0; t < WR_TAGS; t++) begin
        if (retire_valid && retire_tag == TAG_W'(t)) begin
          tag_acked[t] <= 1'b0;
          tag_error[t] <= 1'b0;
        end else begin
          if ((ack_valid && ack_tag == TAG_W'(t)) || (wr_issue_valid && wr_issue_error && issue_tag == TAG_W'(t))) begin
            tag_acked[t] <= 1'b1;
          end
          if ((ack_valid && ack_error && ack_tag == TAG_W'(t)) || (wr_issue_valid && wr_issue_error && issue_tag == TAG_W'(t))) begin
            tag_error[t] <= 1'b1;
          end
        end
      end
    end
  end

  // buffer room for the read that a grant starts
  // A read blocks the buffer drain, so a grant is allowed only when one more
  // issue event still fits in both buffers during the read cycle.
  logic context_pop;
  logic link_pop;
  logic walk_allowed;

  assign context_pop = !read_valid && context_count != 2'd0;
  assign link_pop = !read_valid && link_count != 2'd0;
  assign walk_allowed = (3'(context_count) + 3'(wr_issue_valid) - 3'(context_pop) <= 3'd1)
                     && (3'(link_count) + 3'(wr_issue_valid) - 3'(link_pop) <= 3'd1);

  // round-robin grant
  logic [STREAMS-1:0]     request;
  logic [STREAMS-1:0]     masked_request;
  logic [STREAMS-1:0]     grant_onehot;
  logic [STREAMS-1:0]     round_robin_mask;
  logic [STREAM_W-1:0]    grant_stream;
  logic [TAG_W-1:0]       grant_tag;
  logic                   grant_last;

  assign request = stream_valid & head_acked & ~stream_busy & (~head_last | {STREAMS{b_credit_count != 2'd0}});
  assign masked_request = request & round_robin_mask;

  always_comb begin
    grant_onehot = '0;
    if (walk_allowed) begin
      if (masked_request != '0) begin
        grant_onehot = masked_request & (~masked_request + 1'b1);
      end else begin
        grant_onehot = request & (~request + 1'b1);
      end
    end
  end

  always_comb begin
    grant_stream = '0;
    grant_tag = '0;
    grant_last = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      grant_stream |= grant_onehot[s] ? STREAM_W'(s) : '0;
      grant_tag |= grant_onehot[s] ? head_tag[s] : '0;
      grant_last |= grant_onehot[s] & head_last[s];
    end
  end

  // advance the pointer past the granted stream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin_mask <= '1;
    end else if (grant_onehot != '0) begin
      round_robin_mask <= ~((grant_onehot << 1) - 1'b1);
    end
  end

  // count B credits, taken at the grant of a burst's last packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_credit_count <= 2'(B_QUEUE_DEPTH);
    end else begin
      b_credit_count <= b_credit_count - 2'(grant_onehot != '0 && grant_last) + 2'(b_credit);
    end
  end

  // grant to read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_onehot != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_onehot != '0) begin
      read_stream <= grant_stream;
      read_tag <= grant_tag;
      read_last <= grant_last;
    end
  end

  // read stage: tail test, late append and buffer forwarding
  // Until the head is the stream's tail its link is in a buffer or the SRAM.
  // An append that lands while the walked tag is still the tail writes that
  // link too late for the read, so its tag is taken straight from the event.
  logic [TAG_W-1:0]   read_stream_tail;
  logic               read_is_tail;
  logic               read_append;
  logic               read_context_hit;
  logic [WORD_W-1:0]  read_context_forward;
  logic               read_link_hit;
  logic [LINK_W-1:0]  read_link_forward;

  always_comb begin
    read_stream_tail = '0;
    for (int s = 0; s < STREAMS; s++) begin
      read_stream_tail |= read_stream == STREAM_W'(s) ? tail_tag[s] : '0;
    end
  end

  assign read_is_tail = read_stream_tail == read_tag;
  assign read_append = wr_issue_valid && issue_stream == read_stream && read_is_tail;

  // forward the newer buffer entry first
  always_comb begin
    read_context_hit = 1'b0;
    read_context_forward = context_buffer_data[0];
    if (context_count == 2'd2 && context_buffer_addr[1] == read_tag) begin
      read_context_hit = 1'b1;
      read_context_forward = context_buffer_data[1];
    end else if (context_count != 2'd0 && context_buffer_addr[0] == read_tag) begin
      read_context_hit = 1'b1;
    end
  end

  always_comb begin
    read_link_hit = 1'b0;
    read_link_forward = link_buffer_data[0];
    if (link_count == 2'd2 && link_buffer_addr[1] == read_tag) begin
      read_link_hit = 1'b1;
      read_link_forward = link_buffer_data[1];
    end else if (link_count != 2'd0 && link_buffer_addr[0] == read_tag) begin
      read_link_hit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_stream <= read_stream;
      data_tag <= read_tag;
      data_last <= read_last;
      data_is_tail <= read_is_tail && !read_append;
      data_next_known <= read_append;
      data_next <= {wr_issue_last, issue_tag};
      data_ack_error <= tag_error[read_tag];
      data_context_hit <= read_context_hit;
      data_context_forward <= read_context_forward;
      data_link_hit <= read_link_hit;
      data_link_forward <= read_link_forward;
    end
  end

  // data stage: SRAM or forwarded word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CONTEXT_W-1:0] context_rdata;
  logic [31:0]            link_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   data_append;
  logic [LINK_W-1:0]      data_link;

  assign data_append = wr_issue_valid && issue_stream == data_stream && data_is_tail;

  always_comb begin
    if (data_append) begin
      data_link = {wr_issue_last, issue_tag};
    end else if (data_next_known) begin
      data_link = data_next;
    end else if (data_link_hit) begin
      data_link = data_link_forward;
    end else begin
      data_link = link_rdata[LINK_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      retire_stream <= data_stream;
      retire_tag <= data_tag;
      retire_last <= data_last;
      retire_is_tail <= data_is_tail && !data_append;
      retire_next <= data_link;
      retire_ack_error <= data_ack_error;
      retire_word <= data_context_hit ? data_context_forward : {context_rdata[CONTEXT_W+HIGH_W-1:CONTEXT_W], context_rdata[LOW_W-1:0]};
    end
  end

  // retire stage: burst response
  logic [ID_W-1:0]  retire_id;
  logic             retire_group;
  logic             retire_local_error;
  logic [1:0]       retire_local_resp;
  logic             retire_burst_error;
  logic [1:0]       retire_resp;

  assign retire_id = retire_word[ID_W-1:0];
  assign retire_group = retire_word[LOW_W];
  assign retire_local_error = retire_word[LOW_W+2];
  assign retire_local_resp = retire_word[LOW_W+4:LOW_W+3];

  always_comb begin
    retire_burst_error = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      retire_burst_error |= retire_stream == STREAM_W'(s) && burst_error[s];
    end
  end

  always_comb begin
    if (retire_local_error) begin
      retire_resp = retire_local_resp;
    end else if (retire_burst_error || retire_ack_error) begin
      retire_resp = RESP_SLVERR;
    end else begin
      retire_resp = RESP_OKAY;
    end
  end

  // retirement outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_tag_free_valid <= 1'b0;
      wr_burst_done_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      wr_tag_free_valid <= retire_valid;
      wr_burst_done_valid <= retire_valid && retire_last;
      b_valid <= retire_valid && retire_last;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      wr_tag_free_tag <= retire_tag;
      wr_burst_done_stream <= retire_stream;
      wr_burst_done_group <= retire_group;
      b_id <= retire_id;
      b_resp <= retire_resp;
    end
  end

  // per-stream head, tail and flags
  logic link_write_blocked;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic stream_clk;
    logic append_here;
    logic retire_here;
    logic ack_here;
    logic update;

    assign append_here = wr_issue_valid && issue_stream == STREAM_W'(s);
    assign retire_here = retire_valid && retire_stream == STREAM_W'(s);
    assign ack_here = ack_valid && stream_valid[s] && head_tag[s] == ack_tag;
    assign update = append_here || retire_here || ack_here || grant_onehot[s] || !reset_n;

    clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (test_enable),
      .gated_clk   (stream_clk)
    );

    logic             valid_q;
    logic             busy_q;
    logic             acked_q;
    logic             last_q;
    logic             error_q;
    logic [TAG_W-1:0] head_q;
    logic [TAG_W-1:0] tail_q;

    always_ff @(posedge stream_clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        busy_q <= 1'b0;
        acked_q <= 1'b0;
        last_q <= 1'b0;
        error_q <= 1'b0;
      end else begin
        if (grant_onehot[s]) begin
          busy_q <= 1'b1;
        end
        if (ack_here) begin
          acked_q <= 1'b1;
        end

        // step the head, or reload it from an append in the same cycle
        if (retire_here) begin
          busy_q <= 1'b0;
          error_q <= !retire_last && (error_q || retire_ack_error);
          if (!retire_is_tail) begin
            head_q <= retire_next[TAG_W-1:0];
            last_q <= retire_next[TAG_W];
            acked_q <= next_acked;
          end else if (append_here) begin
            head_q <= issue_tag;
            last_q <= wr_issue_last;
            acked_q <= issue_acked;
          end else begin
            valid_q <= 1'b0;
          end
        end else if (append_here && !valid_q) begin
          valid_q <= 1'b1;
          head_q <= issue_tag;
          last_q <= wr_issue_last;
          acked_q <= issue_acked;
        end

        if (append_here) begin
          tail_q <= issue_tag;
        end
      end
    end

    assign stream_valid[s] = valid_q;
    assign stream_busy[s] = busy_q;
    assign head_acked[s] = acked_q;
    assign head_last[s] = last_q;
    assign burst_error[s] = error_q;
    assign head_tag[s] = head_q;
    assign tail_tag[s] = tail_q;
  end

  // link write on append to a stream with writes outstanding
  logic                issue_stream_valid;
  logic [TAG_W-1:0]    issue_stream_tail;
  logic                link_push;

  always_comb begin
    issue_stream_valid = 1'b0;
    issue_stream_tail = '0;
    for (int s = 0; s < STREAMS; s++) begin
      issue_stream_valid |= issue_stream == STREAM_W'(s) && stream_valid[s];
      issue_stream_tail |= issue_stream == STREAM_W'(s) ? tail_tag[s] : '0;
    end
  end

  assign link_write_blocked = retire_valid && retire_is_tail && retire_stream == issue_stream;
  assign link_push = wr_issue_valid && issue_stream_valid && !link_write_blocked;

  // context write buffer
  logic buffer_clk;
  logic buffer_update;

  assign buffer_update = wr_issue_valid || context_pop || link_pop;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_update),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_count <= 2'd0;
      link_count <= 2'd0;
    end else begin
      context_count <= context_count + 2'(wr_issue_valid) - 2'(context_pop);
      link_count <= link_count + 2'(link_push) - 2'(link_pop);
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (context_pop) begin
      context_buffer_addr[0] <= context_buffer_addr[1];
      context_buffer_data[0] <= context_buffer_data[1];
    end
    if (wr_issue_valid) begin
      if (context_count - 2'(context_pop) == 2'd0) begin
        context_buffer_addr[0] <= issue_tag;
        context_buffer_data[0] <= issue_word;
      end else begin
        context_buffer_addr[1] <= issue_tag;
        context_buffer_data[1] <= issue_word;
      end
    end
  end

  // link write buffer
  always_ff @(posedge buffer_clk) begin
    if (link_pop) begin
      link_buffer_addr[0] <= link_buffer_addr[1];
      link_buffer_data[0] <= link_buffer_data[1];
    end
    if (link_push) begin
      if (link_count - 2'(link_pop) == 2'd0) begin
        link_buffer_addr[0] <= issue_stream_tail;
        link_buffer_data[0] <= {wr_issue_last, issue_tag};
      end else begin
        link_buffer_addr[1] <= issue_stream_tail;
        link_buffer_data[1] <= {wr_issue_last, issue_tag};
      end
    end
  end

  // context SRAMs
  logic [2*CONTEXT_W-1:0] context_wdata;
  logic [TAG_W-1:0]       context_addr;
  logic [TAG_W-1:0]       link_addr;

  assign context_wdata = {CONTEXT_W'(context_buffer_data[0][WORD_W-1:LOW_W]), CONTEXT_W'(context_buffer_data[0][LOW_W-1:0])};
  assign context_addr = read_valid ? read_tag : context_buffer_addr[0];
  assign link_addr = read_valid ? read_tag : link_buffer_addr[0];

  sram_256x34 u_context_low (
    .clk    (clk),
    .enable (read_valid || context_pop),
    .write  (!read_valid),
    .addr   (context_addr),
    .wdata  (context_wdata[CONTEXT_W-1:0]),
    .rdata  (context_rdata[CONTEXT_W-1:0])
  );

  sram_256x34 u_context_high (
    .clk    (clk),
    .enable (read_valid || context_pop),
    .write  (!read_valid),
    .addr   (context_addr),
    .wdata  (context_wdata[2*CONTEXT_W-1:CONTEXT_W]),
    .rdata  (context_rdata[2*CONTEXT_W-1:CONTEXT_W])
  );

  // order links
  sram_256x32 u_link (
    .clk    (clk),
    .enable (read_valid || link_pop),
    .write  (!read_valid),
    .addr   (link_addr),
    .wdata  (32'(link_buffer_data[0])),
    .rdata  (link_rdata)
  );

endmodule
