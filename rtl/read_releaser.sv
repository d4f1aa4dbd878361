// Read releaser

module read_releaser
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // read issue events
  input  logic                rd_issue_valid,
  input  logic [TTAG_W-1:0]   rd_issue_ttag,
  input  logic [BEAT_W-1:0]   rd_issue_beat,
  input  logic [BEAT_W-1:0]   rd_issue_count,
  input  logic                rd_issue_last,
  input  logic                rd_issue_error,
  input  logic [1:0]          rd_issue_resp,
  input  logic [LEN_W-1:0]    rd_issue_len,
  input  logic [ID_W-1:0]     rd_issue_id,
  input  logic [NODE_W-1:0]   rd_issue_node,
  input  logic [ADDR_W-1:0]   rd_issue_addr,
  output logic                rd_issue_room,

  // arrival events from the reassembly buffer
  input  logic                arrival_valid,
  input  logic [TAG_W-1:0]    arrival_tag,
  input  logic [BEAT_W-1:0]   arrival_offset,
  input  logic [STREAM_W-1:0] arrival_stream,
  input  logic [SLOT_W-1:0]   arrival_slot,
  input  logic                arrival_error,

  // reads of the reassembly buffer, one bank group at a time
  output logic [BEATS-1:0]    bank_read_next,
  output logic [BEATS-1:0]    bank_read_group,
  output logic [TAG_W-1:0]    bank_read_tag,

  // R beats
  output logic                r_beat_valid,
  output logic [ID_W-1:0]     r_beat_id,
  output logic [1:0]          r_beat_resp,
  output logic                r_beat_last,
  input  logic                r_credit,

  // retirement events
  output logic                rd_tag_free_valid,
  output logic [TAG_W-1:0]    rd_tag_free_tag,
  output logic                rd_packet_done_valid,
  output logic [STREAM_W-1:0] rd_packet_done_stream,
  output logic                rd_burst_done_valid,
  output logic [STREAM_W-1:0] rd_burst_done_stream,

  // error log: a beat that the fabric returned with its error bit
  output logic                error_log_valid,
  output logic [TAG_W-1:0]    error_log_tag,
  output logic [NODE_W-1:0]   error_log_node,
  output logic [ADDR_W-1:0]   error_log_addr
);

  localparam int WINDOW_BITS = SLOTS * BEATS;
  localparam int CREDIT_W = $clog2(R_QUEUE_DEPTH + 1);
  localparam int GROUP_TAGS = 16;
  localparam int TAG_GROUPS = RD_TAGS / GROUP_TAGS;

  // order link word, one per read tag
  typedef struct packed {
    logic [LEN_W-1:0]  len;
    logic              error;
    logic [BEAT_W-1:0] count;
    logic [BEAT_W-1:0] beat;
    logic [TAG_W-1:0]  tag;
  } link_t;

  // read context, low macro
  typedef struct packed {
    logic [LEN_W-1:0]    len;
    logic [1:0]          resp;
    logic                error;
    logic                last;
    logic [BEAT_W-1:0]   count;
    logic [BEAT_W-1:0]   beat;
    logic [STREAM_W-1:0] stream;
    logic [ID_W-1:0]     id;
  } context_t;

  // read context, high macro
  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [NODE_W-1:0] node;
  } context_log_t;

  // context fields that an R beat needs
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic            last;
    logic [1:0]      resp;
  } beat_context_t;

  // bit s is set when any bit below s is set, in log2(STREAMS) levels
  function automatic logic [STREAMS-1:0] below(input logic [STREAMS-1:0] bits);
    logic [STREAMS-1:0] seen;
    seen = bits << 1;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // issue event, whose generation only the RX parser checks
  // verilator lint_off UNUSEDSIGNAL
  ttag_t issue;
  // verilator lint_on UNUSEDSIGNAL
  logic [STREAMS-1:0] issue_hit;
  link_t issue_link;
  context_t issue_context;
  context_log_t issue_log;

  assign issue = rd_issue_ttag;

  for (genvar s = 0; s < STREAMS; s++) begin : g_issue_hit
    assign issue_hit[s] = rd_issue_valid && issue.stream == STREAM_W'(s);
  end

  assign issue_link = '{
    len: rd_issue_len,
    error: rd_issue_error,
    count: rd_issue_count,
    beat: rd_issue_beat,
    tag: issue.tag
  };

  assign issue_context = '{
    len: rd_issue_len,
    resp: rd_issue_resp,
    error: rd_issue_error,
    last: rd_issue_last,
    count: rd_issue_count,
    beat: rd_issue_beat,
    stream: issue.stream,
    id: rd_issue_id
  };

  assign issue_log = '{
    addr: rd_issue_addr,
    node: rd_issue_node
  };

  // per-stream state
  logic [STREAMS-1:0]     head_valid;
  logic [STREAMS-1:0]     follow_pending;
  logic [STREAMS-1:0]     head_error;
  logic [STREAMS-1:0]     idle;
  logic [SLOT_W-1:0]      head_slot [STREAMS];
  logic [TAG_W-1:0]       head_tag [STREAMS];
  logic [BEAT_W-1:0]      head_beat [STREAMS];
  logic [BEAT_W-1:0]      head_end [STREAMS];
  logic [LEN_W-1:0]       head_left [STREAMS];
  logic [SLOT_W-1:0]      ahead [STREAMS];
  logic [TAG_W-1:0]       tail_tag [STREAMS];
  logic [WINDOW_BITS-1:0] arrival [STREAMS];

  // ready stage
  logic [STREAMS-1:0] ready;
  logic [STREAMS-1:0] ready_ends;
  logic [1:0]         ready_more [STREAMS];
  logic [LEN_W-1:0]   stream_more [STREAMS];
  logic [LEN_W-1:0]   stream_run_left [STREAMS];
  logic [STREAMS-1:0] stream_more_any;

  // grant
  logic [STREAMS-1:0]   priority_mask;
  logic [STREAMS-1:0]   request;
  logic [STREAMS-1:0]   request_after;
  logic [STREAMS-1:0]   pick;
  logic [STREAMS-1:0]   grant;
  logic                 arbiter_enable;
  logic                 grant_valid;
  logic [STREAM_W-1:0]  grant_stream;
  logic [TAG_W-1:0]     grant_tag;
  logic [BEAT_W-1:0]    grant_beat;
  logic [SLOT_W-1:0]    grant_slot;
  logic                 grant_error;
  logic                 grant_ends;
  logic                 grant_ahead;
  logic [LEN_W-1:0]     grant_run_left;
  logic                 grant_more_any;

  // run of beats after a grant
  logic                run_valid;
  logic [STREAM_W-1:0] run_stream;
  logic [TAG_W-1:0]    run_tag;
  logic [BEAT_W-1:0]   run_beat;
  logic [LEN_W-1:0]    run_left;
  logic                run_zero;
  logic                run_ends;
  logic                run_continue;
  logic                emit;

  // release stage
  logic                release_valid;
  logic [BEATS-1:0]    release_group;
  logic [STREAM_W-1:0] release_stream;
  logic [TAG_W-1:0]    release_tag;
  logic [BEAT_W-1:0]   release_beat;
  logic                release_zero;
  logic                release_first;
  logic                room_read;
  logic                release_end;

  // R queue credits
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_ok;

  // follow and free
  logic                follow_valid;
  logic                follow_link;
  logic [STREAM_W-1:0] follow_stream;
  logic [TAG_W-1:0]    follow_tag;
  logic                follow_create;
  logic                follow_served;

  // slot clear
  logic                clear_valid;
  logic [STREAM_W-1:0] clear_stream;
  logic [SLOT_W-1:0]   clear_slot;

  // link port
  logic                link_read;
  logic                link_request;
  logic [TAG_W-1:0]    link_request_addr;
  logic [1:0]          link_count;
  logic [TAG_W-1:0]    link_buffer_addr [2];
  link_t               link_buffer_data [2];
  logic                link_pop;
  logic                link_direct;
  logic                link_push;
  logic                link_macro_enable;
  logic                link_macro_write;
  logic [TAG_W-1:0]    link_macro_addr;
  link_t               link_macro_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]         link_macro_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic                link_forward_hit;
  link_t               link_forward;
  logic                link_pending;
  logic [STREAM_W-1:0] link_pending_stream;
  logic                link_pending_hit;
  link_t               link_pending_forward;
  logic                link_load_valid;
  logic [STREAM_W-1:0] link_load_stream;
  logic                link_load_hit;
  link_t               link_load_forward;
  link_t               link_data;
  link_t               link_word;

  // context port
  logic                context_read;
  logic [1:0]          context_count;
  logic [1:0]          context_count_next;
  logic [TAG_W-1:0]    context_buffer_addr [2];
  context_t            context_buffer_data [2];
  context_log_t        context_buffer_log [2];
  context_log_t        context_log_forward;
  context_log_t        fetch_log_forward;
  context_log_t        beat_log_data;
  context_log_t        beat_log_forward;
  context_log_t        beat_log;
  logic [TAG_W-1:0]    fetch_tag;
  logic [TAG_W-1:0]    out_tag;
  logic                context_pop;
  logic                context_direct;
  logic                context_push;
  logic                context_macro_write;
  logic [TAG_W-1:0]    context_macro_addr;
  context_t            context_macro_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]         context_macro_rdata;
  logic [63:0]         context_log_rdata;
  context_t            context_word;
  // verilator lint_on UNUSEDSIGNAL
  logic                context_forward_hit;
  beat_context_t       context_forward;

  // fetch and output stages
  logic                fetch_valid;
  logic                fetch_context;
  logic [STREAM_W-1:0] fetch_stream;
  logic                fetch_zero;
  logic                fetch_end;
  logic                fetch_error;
  logic                fetch_hit;
  beat_context_t       fetch_forward;
  beat_context_t       beat_context_data;
  logic                beat_context_hit;
  beat_context_t       beat_context_forward;
  beat_context_t       beat_context;
  logic                out_valid;
  logic [STREAM_W-1:0] out_stream;
  logic                out_zero;
  logic                out_end;
  logic                out_error;

  // beat error flags per tag
  logic [BEATS-1:0] beat_error [RD_TAGS];

  // window decodes shared by every stream
  logic [WINDOW_BITS-1:0] set_select;
  logic [SLOTS-1:0]       clear_select;

  always_comb begin
    set_select = '0;
    set_select[{arrival_slot, arrival_offset}] = 1'b1;
    clear_select = '0;
    clear_select[clear_slot] = 1'b1;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic window_clk;
    logic [WINDOW_BITS-1:0] window;
    logic set_hit;
    logic clear_hit;
    logic [BEATS-1:0] nibble;
    logic [BEATS-1:0] shifted;
    logic [BEAT_W-1:0] span;
    logic [BEATS-1:0] present;
    logic complete;
    logic done;
    logic advance;
    logic link_hit;
    logic event_load;
    logic event_behind;
    logic follow_start;

    // arrival bits
    assign set_hit = arrival_valid && arrival_stream == STREAM_W'(s);
    assign clear_hit = clear_valid && clear_stream == STREAM_W'(s);

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (set_hit || clear_hit || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!reset_n) begin
        window <= '0;
      end else begin
        for (int k = 0; k < WINDOW_BITS; k++) begin
          window[k] <= (window[k] && !(clear_hit && clear_select[k / BEATS]))
                       || (set_hit && set_select[k]);
        end
      end
    end

    assign arrival[s] = window;

    // head packet's arrived run
    assign nibble = arrival[s][head_slot[s] * BEATS +: BEATS];
    assign shifted = nibble >> head_beat[s];
    assign span = head_end[s] - head_beat[s];

    assign present[0] = shifted[0];
    assign present[1] = present[0] && shifted[1] && span >= 2'd1;
    assign present[2] = present[1] && shifted[2] && span >= 2'd2;
    assign present[3] = present[2] && shifted[3] && span == 2'd3;
    assign complete = (present[1] || span < 2'd1)
                      && (present[2] || span < 2'd2)
                      && (present[3] || span != 2'd3);

    // A granted stream is not ready in the next cycle, because its ready bit
    // was computed from the head before the grant.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ready[s] <= 1'b0;
      end else begin
        ready[s] <= head_valid[s] && (head_error[s] || present[0]) && !grant[s];
      end
      ready_ends[s] <= head_error[s] || complete;
      ready_more[s] <= head_error[s] ? 2'd0 : 2'(present[1]) + 2'(present[2]) + 2'(present[3]);
    end

    // run length after a grant, formed per stream ahead of the pick
    assign stream_more[s] = head_error[s] ? head_left[s] : LEN_W'(ready_more[s]);
    assign stream_run_left[s] = stream_more[s] - 1'b1;
    assign stream_more_any[s] = stream_more[s] != '0;

    // head and window pointers
    assign idle[s] = !head_valid[s] && !follow_pending[s];
    assign done = grant[s] && ready_ends[s];
    assign advance = grant[s] && !ready_ends[s];
    assign link_hit = link_load_valid && link_load_stream == STREAM_W'(s);
    assign event_load = issue_hit[s] && (idle[s] || (done && ahead[s] == '0));
    assign event_behind = issue_hit[s] && !event_load;
    assign follow_start = done && ahead[s] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[s] <= 1'b0;
        follow_pending[s] <= 1'b0;
        ahead[s] <= '0;
        head_slot[s] <= '0;
      end else begin
        head_valid[s] <= event_load || link_hit || (head_valid[s] && !done);
        follow_pending[s] <= follow_start || (follow_pending[s] && !link_hit);
        ahead[s] <= ahead[s] - SLOT_W'(follow_start) + SLOT_W'(event_behind);
        if (event_load) begin
          head_slot[s] <= issue.slot;
        end else if (done) begin
          head_slot[s] <= head_slot[s] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (event_load) begin
        head_tag[s] <= issue.tag;
        head_beat[s] <= rd_issue_beat;
        head_end[s] <= rd_issue_beat + rd_issue_count;
        head_error[s] <= rd_issue_error;
        head_left[s] <= rd_issue_len;
      end else if (link_hit) begin
        head_tag[s] <= link_word.tag;
        head_beat[s] <= link_word.beat;
        head_end[s] <= link_word.beat + link_word.count;
        head_error[s] <= link_word.error;
        head_left[s] <= link_word.len;
      end else if (advance) begin
        head_beat[s] <= head_beat[s] + ready_more[s] + 1'b1;
      end
      if (issue_hit[s]) begin
        tail_tag[s] <= issue.tag;
      end
    end
  end

  // round-robin over ready streams, the streams after the last grant first
  assign request = ready;
  assign request_after = request & priority_mask;
  assign pick = request_after != '0 ? request_after & ~below(request_after) : request & ~below(request);

  assign arbiter_enable = !run_valid && credit_ok;
  assign grant_valid = arbiter_enable && request != '0;
  assign grant = pick & {STREAMS{arbiter_enable}};

  // granted stream's head
  always_comb begin
    grant_stream = '0;
    grant_tag = '0;
    grant_beat = '0;
    grant_slot = '0;
    grant_error = 1'b0;
    grant_ends = 1'b0;
    grant_ahead = 1'b0;
    grant_run_left = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (pick[s]) begin
        grant_run_left = grant_run_left | stream_run_left[s];
        grant_stream = grant_stream | STREAM_W'(s);
        grant_tag = grant_tag | head_tag[s];
        grant_beat = grant_beat | head_beat[s];
        grant_slot = grant_slot | head_slot[s];
        grant_error = grant_error | head_error[s];
        grant_ends = grant_ends | ready_ends[s];
        grant_ahead = grant_ahead | (ahead[s] != '0);
      end
    end
  end

  assign grant_more_any = |(pick & stream_more_any);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else begin
      if (grant_valid) begin
        priority_mask <= below(pick);
      end
    end
  end

  // run engine and release stage
  assign credit_ok = credit_count != '0;
  assign run_continue = run_valid && credit_ok;
  assign emit = grant_valid || run_continue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 1'b0;
      release_valid <= 1'b0;
      release_group <= '0;
      release_first <= 1'b0;
      room_read <= 1'b0;
    end else begin
      if (grant_valid) begin
        run_valid <= grant_more_any;
      end else if (run_continue) begin
        run_valid <= run_left != '0;
      end
      release_valid <= emit;
      for (int b = 0; b < BEATS; b++) begin
        release_group[b] <= (grant_valid && !grant_error && grant_beat == BEAT_W'(b))
                            || (run_continue && !run_zero && run_beat == BEAT_W'(b));
      end
      release_first <= grant_valid;
      room_read <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      run_stream <= grant_stream;
      run_tag <= grant_tag;
      run_beat <= grant_beat + 1'b1;
      run_left <= grant_run_left;
      run_zero <= grant_error;
      run_ends <= grant_ends;
      release_stream <= grant_stream;
      release_tag <= grant_tag;
      release_beat <= grant_beat;
      release_zero <= grant_error;
      release_end <= grant_ends && !grant_more_any;
    end else if (run_continue) begin
      run_beat <= run_beat + 1'b1;
      run_left <= run_left - 1'b1;
      release_stream <= run_stream;
      release_tag <= run_tag;
      release_beat <= run_beat;
      release_zero <= run_zero;
      release_end <= run_ends && run_left == '0;
    end
  end

  assign bank_read_group = release_group;
  assign bank_read_tag = release_tag;

  // Name the groups that the next cycle may read, the run's next beat or any
  // ready stream's head beat. A group outside the set writes in that cycle, so
  // its full write queue can take a beat.
  logic [BEATS-1:0] ready_groups;

  always_comb begin
    ready_groups = '0;
    for (int b = 0; b < BEATS; b++) begin
      for (int s = 0; s < STREAMS; s++) begin
        ready_groups[b] = ready_groups[b] | (ready[s] && !head_error[s] && head_beat[s] == BEAT_W'(b));
      end
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : g_read_next
    assign bank_read_next[b] = credit_ok && (run_valid ? !run_zero && run_beat == BEAT_W'(b) : ready_groups[b]);
  end

  // every beat from grant to the R queue holds a credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= CREDIT_W'(R_QUEUE_DEPTH);
    end else begin
      credit_count <= credit_count - CREDIT_W'(emit) + CREDIT_W'(r_credit);
    end
  end

  // follow the link and free the tag once the packet's reads are done
  assign follow_create = grant_valid && grant_ends;
  assign follow_served = follow_valid && !run_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      follow_valid <= 1'b0;
      clear_valid <= 1'b0;
      rd_tag_free_valid <= 1'b0;
    end else begin
      follow_valid <= follow_create || (follow_valid && !follow_served);
      clear_valid <= follow_create;
      rd_tag_free_valid <= follow_served;
    end
  end

  always_ff @(posedge clk) begin
    if (follow_create) begin
      follow_link <= grant_ahead;
      follow_stream <= grant_stream;
      follow_tag <= grant_tag;
      clear_stream <= grant_stream;
      clear_slot <= grant_slot;
    end
    if (follow_served) begin
      rd_tag_free_tag <= follow_tag;
    end
  end

  assign rd_packet_done_valid = clear_valid;
  assign rd_packet_done_stream = clear_stream;

  // link write from the stream's previous tail
  always_comb begin
    link_request = 1'b0;
    link_request_addr = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (issue_hit[s]) begin
        link_request = link_request | !idle[s];
        link_request_addr = link_request_addr | tail_tag[s];
      end
    end
  end

  // link port, read first, writes wait in two entries
  assign link_read = follow_served && follow_link;
  assign link_pop = !link_read && link_count != 2'd0;
  assign link_direct = !link_read && link_count == 2'd0 && link_request;
  assign link_push = link_request && !link_direct;

  assign link_macro_enable = link_read || link_pop || link_direct;
  assign link_macro_write = link_pop || link_direct;
  assign link_macro_addr = link_read ? follow_tag : (link_pop ? link_buffer_addr[0] : link_request_addr);
  assign link_macro_wdata = link_pop ? link_buffer_data[0] : issue_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_count <= 2'd0;
    end else begin
      link_count <= link_count + 2'(link_push) - 2'(link_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (link_pop) begin
      link_buffer_addr[0] <= link_buffer_addr[1];
      link_buffer_data[0] <= link_buffer_data[1];
    end
    if (link_push) begin
      if (link_count - 2'(link_pop) == 2'd0) begin
        link_buffer_addr[0] <= link_request_addr;
        link_buffer_data[0] <= issue_link;
      end else begin
        link_buffer_addr[1] <= link_request_addr;
        link_buffer_data[1] <= issue_link;
      end
    end
  end

  always_comb begin
    link_forward_hit = 1'b0;
    link_forward = link_buffer_data[0];
    if (link_count != 2'd0 && link_buffer_addr[0] == follow_tag) begin
      link_forward_hit = 1'b1;
    end
    if (link_count == 2'd2 && link_buffer_addr[1] == follow_tag) begin
      link_forward_hit = 1'b1;
      link_forward = link_buffer_data[1];
    end
  end

  sram_256x32 u_link_ram (
    .clk    (clk),
    .enable (link_macro_enable),
    .write  (link_macro_write),
    .addr   (link_macro_addr),
    .wdata  ({(32 - $bits(link_t))'(0), link_macro_wdata}),
    .rdata  (link_macro_rdata)
  );

  // link read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
      link_load_valid <= 1'b0;
    end else begin
      link_pending <= link_read;
      link_load_valid <= link_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read) begin
      link_pending_stream <= follow_stream;
      link_pending_hit <= link_forward_hit;
      link_pending_forward <= link_forward;
    end
    if (link_pending) begin
      link_data <= link_macro_rdata[$bits(link_t)-1:0];
      link_load_stream <= link_pending_stream;
      link_load_hit <= link_pending_hit;
      link_load_forward <= link_pending_forward;
    end
  end

  assign link_word = link_load_hit ? link_load_forward : link_data;

  // context port, read first, writes wait in two entries
  // a first beat is always a valid one
  assign context_read = release_first;
  assign context_pop = !context_read && context_count != 2'd0;
  assign context_direct = !context_read && context_count == 2'd0 && rd_issue_valid;
  assign context_push = rd_issue_valid && !context_direct;
  assign context_count_next = context_count + 2'(context_push) - 2'(context_pop);

  assign context_macro_write = context_pop || context_direct;
  assign context_macro_addr = context_read ? release_tag : (context_pop ? context_buffer_addr[0] : issue.tag);
  assign context_macro_wdata = context_pop ? context_buffer_data[0] : issue_context;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_count <= 2'd0;
    end else begin
      context_count <= context_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (context_pop) begin
      context_buffer_addr[0] <= context_buffer_addr[1];
      context_buffer_data[0] <= context_buffer_data[1];
      context_buffer_log[0] <= context_buffer_log[1];
    end
    if (context_push) begin
      if (context_count - 2'(context_pop) == 2'd0) begin
        context_buffer_addr[0] <= issue.tag;
        context_buffer_data[0] <= issue_context;
        context_buffer_log[0] <= issue_log;
      end else begin
        context_buffer_addr[1] <= issue.tag;
        context_buffer_data[1] <= issue_context;
        context_buffer_log[1] <= issue_log;
      end
    end
  end

  always_comb begin
    context_forward_hit = 1'b0;
    context_log_forward = context_buffer_log[0];
    context_forward = '{
      id: context_buffer_data[0].id,
      last: context_buffer_data[0].last,
      resp: context_buffer_data[0].resp
    };
    if (context_count != 2'd0 && context_buffer_addr[0] == release_tag) begin
      context_forward_hit = 1'b1;
    end
    if (context_count == 2'd2 && context_buffer_addr[1] == release_tag) begin
      context_forward_hit = 1'b1;
      context_log_forward = context_buffer_log[1];
      context_forward = '{
        id: context_buffer_data[1].id,
        last: context_buffer_data[1].last,
        resp: context_buffer_data[1].resp
      };
    end
  end

  sram_256x64 u_context_ram (
    .clk    (clk),
    .enable (context_read || context_macro_write),
    .write  (context_macro_write),
    .addr   (context_macro_addr),
    .wdata  ({(64 - $bits(context_t))'(0), context_macro_wdata}),
    .rdata  (context_macro_rdata)
  );

  assign context_word = context_macro_rdata[$bits(context_t)-1:0];

  // Hold back the next read packet while either write buffer may be full
  // after this cycle. Reads take the ports whenever they come, so the
  // packet's link and context writes must find room. Every read packet is
  // counted as a link write, and a link read is assumed in every cycle.
  // The room is registered both with and without a read packet issued in
  // this cycle, and the issue event picks one, so that the issue stage's
  // grant waits for a single select. The next context count is formed again
  // from room_read, a copy of release_first that feeds nothing else, because
  // release_first reaches the context port's selects through a large tree.
  logic [1:0] link_count_next;
  logic [1:0] room_context_next;
  logic       room_after_issue;
  logic       room_without_issue;

  assign link_count_next = link_count + 2'(link_push) - 2'(link_pop);
  assign room_context_next = context_count + 2'(rd_issue_valid && (room_read || context_count != 2'd0))
                             - 2'(!room_read && context_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_after_issue <= 1'b1;
      room_without_issue <= 1'b1;
    end else begin
      room_after_issue <= link_count_next == 2'd0 && (!grant_valid || room_context_next == 2'd0);
      room_without_issue <= link_count_next != 2'd2 && (!grant_valid || room_context_next != 2'd2);
    end
  end

  assign rd_issue_room = rd_issue_valid ? room_after_issue : room_without_issue;

  // the log half shares the context port, read with every context read
  sram_256x64 u_context_log_ram (
    .clk    (clk),
    .enable (context_read || context_macro_write),
    .write  (context_macro_write),
    .addr   (context_macro_addr),
    .wdata  ({(64 - $bits(context_log_t))'(0), context_pop ? context_buffer_log[0] : issue_log}),
    .rdata  (context_log_rdata)
  );

  // beat error flags, written with the arrival bit
  logic [GROUP_TAGS-1:0] arrival_low;

  always_comb begin
    for (int i = 0; i < GROUP_TAGS; i++) begin
      arrival_low[i] = arrival_tag[3:0] == 4'(i);
    end
  end

  for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_error_group
    logic error_clk;
    logic group_hit;

    assign group_hit = arrival_valid && arrival_tag[TAG_W-1:4] == 4'(g);

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (group_hit),
      .test_enable (test_enable),
      .gated_clk   (error_clk)
    );

    for (genvar i = 0; i < GROUP_TAGS; i++) begin : g_tag
      localparam int TAG = g * GROUP_TAGS + i;

      logic [BEATS-1:0] flags;

      always_ff @(posedge error_clk) begin
        if (group_hit && arrival_low[i]) begin
          flags[arrival_offset] <= arrival_error;
        end
      end

      assign beat_error[TAG] = flags;
    end
  end

  // fetch stage: SRAM read, error flag lookup
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_context <= 1'b0;
    end else begin
      fetch_valid <= release_valid;
      fetch_context <= context_read;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      fetch_stream <= release_stream;
      fetch_zero <= release_zero;
      fetch_end <= release_end;
      fetch_error <= beat_error[release_tag][release_beat];
      fetch_tag <= release_tag;
    end
    if (context_read) begin
      fetch_hit <= context_forward_hit;
      fetch_forward <= context_forward;
      fetch_log_forward <= context_log_forward;
    end
  end

  // capture the context straight out of the macro, held for the run
  always_ff @(posedge clk) begin
    if (fetch_context) begin
      beat_context_data <= '{
        id: context_word.id,
        last: context_word.last,
        resp: context_word.resp
      };
      beat_context_hit <= fetch_hit;
      beat_context_forward <= fetch_forward;
      beat_log_data <= context_log_rdata[$bits(context_log_t)-1:0];
      beat_log_forward <= fetch_log_forward;
    end
  end

  assign beat_log = beat_context_hit ? beat_log_forward : beat_log_data;

  assign beat_context = beat_context_hit ? beat_context_forward : beat_context_data;

  // output stage, aligned with the bank read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      out_stream <= fetch_stream;
      out_zero <= fetch_zero;
      out_end <= fetch_end;
      out_error <= fetch_error;
      out_tag <= fetch_tag;
    end
  end

  assign r_beat_valid = out_valid;
  assign r_beat_id = beat_context.id;
  assign r_beat_resp = out_zero ? beat_context.resp : (out_error ? RESP_SLVERR : RESP_OKAY);
  assign r_beat_last = out_end && beat_context.last;
  assign rd_burst_done_valid = out_valid && out_end && beat_context.last;
  assign rd_burst_done_stream = out_stream;

  // log a beat that the fabric returned in error; error bursts have no node or address
  assign error_log_valid = out_valid && !out_zero && out_error;
  assign error_log_tag = out_tag;
  assign error_log_node = beat_log.node;
  assign error_log_addr = beat_log.addr;

endmodule
