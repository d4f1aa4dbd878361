// RX flit parser

module rx_parser
  import rls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // RX flit link
  input  logic                rx_valid,
  output logic                rx_credit,
  input  logic                rx_rd_valid,
  input  logic [TTAG_W-1:0]   rx_rd_tag,
  input  logic [BEAT_W-1:0]   rx_rd_beat,
  input  logic                rx_rd_error,
  input  logic [DATA_W-1:0]   rx_rd_data,
  input  logic                rx_ack_valid,
  input  logic [TTAG_W-1:0]   rx_ack_tag,
  input  logic                rx_ack_error,
  input  logic                rx_cr_valid,
  input  logic [NODE_W-1:0]   rx_cr_node,

  // issue events
  input  logic                rd_issue_valid,
  input  logic [TTAG_W-1:0]   rd_issue_ttag,
  input  logic [BEAT_W-1:0]   rd_issue_beat,
  input  logic [BEAT_W-1:0]   rd_issue_count,
  input  logic                rd_issue_error,
  input  logic                wr_issue_valid,
  input  logic [TTAG_W-1:0]   wr_issue_ttag,
  input  logic                wr_issue_error,

  input  logic                draining,

  // destination credits
  output logic                dest_credit_valid,
  output logic [NODE_W-1:0]   dest_credit_node,

  // write acknowledges
  output logic                ack_valid,
  output logic [TAG_W-1:0]    ack_tag,
  output logic                ack_error,

  output logic [1:0]          response_dropped,

  // read beats to the bank group write queues
  output logic                beat_valid,
  output logic                beat_pass,
  input  logic [BEATS-1:0]    beat_ready,
  output logic [TAG_W-1:0]    beat_tag,
  output logic [BEAT_W-1:0]   beat_offset,
  output logic [STREAM_W-1:0] beat_stream,
  output logic [SLOT_W-1:0]   beat_slot,
  output logic                beat_error,
  output logic [DATA_W-1:0]   beat_data
);

  localparam int STORE_DEPTH = RX_QUEUE_DEPTH - 1;
  localparam int STORE_PTR_W = $clog2(STORE_DEPTH);
  localparam int GROUP_TAGS = 16;
  localparam int TAG_GROUPS = RD_TAGS / GROUP_TAGS;

  // the acknowledge needs only its tag and generation
  typedef struct packed {
    logic              rd_valid;
    logic [TTAG_W-1:0] rd_tag;
    logic [BEAT_W-1:0] rd_beat;
    logic              rd_error;
    logic [DATA_W-1:0] rd_data;
    logic              ack_valid;
    logic [GEN_W-1:0]  ack_gen;
    logic [TAG_W-1:0]  ack_tag;
    logic              ack_error;
  } rx_entry_t;

  logic reset_n;
  logic accept_n;

  // Keep a separate copy of the reset for the flit input, so that the queue's push logic does not wait on the
  // reset's fan-out.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    accept_n <= rst_n;
  end

  // verilator lint_off UNUSEDSIGNAL
  ttag_t rx_ack;
  // verilator lint_on UNUSEDSIGNAL
  rx_entry_t flit;
  logic flit_valid;

  assign rx_ack = rx_ack_tag;
  assign flit_valid = rx_valid && accept_n;

  assign flit = '{
    rd_valid: rx_rd_valid,
    rd_tag: rx_rd_tag,
    rd_beat: rx_rd_beat,
    rd_error: rx_rd_error,
    rd_data: rx_rd_data,
    ack_valid: rx_ack_valid,
    ack_gen: rx_ack.gen,
    ack_tag: rx_ack.tag,
    ack_error: rx_ack_error
  };

  // destination credits bypass the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dest_credit_valid <= 1'b0;
    end else begin
      dest_credit_valid <= rx_valid && rx_cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && rx_cr_valid) begin
      dest_credit_node <= rx_cr_node;
    end
  end

  // RX queue: a head register and the entries behind it, written from the pins
  rx_entry_t head;
  logic head_valid;
  logic head_load;
  logic head_clk;
  logic dequeue;
  rx_entry_t store [STORE_DEPTH];
  logic [STORE_PTR_W-1:0] write_ptr;
  logic [STORE_PTR_W-1:0] read_ptr;
  logic [STORE_PTR_W:0]   store_count;
  logic [STORE_PTR_W:0]   store_count_next;
  logic [STORE_PTR_W-1:0] read_ptr_next;
  logic [STORE_DEPTH-1:0] store_head;
  logic store_empty;
  logic store_push;
  logic store_pop;
  rx_entry_t store_out;
  assign head_load = !head_valid || dequeue;
  assign store_pop = head_load && !store_empty;
  assign store_push = flit_valid && !(head_load && store_empty);

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    rx_entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push && write_ptr == STORE_PTR_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= flit;
    end

    assign store[e] = entry;
  end

  assign store_count_next = store_count + (STORE_PTR_W + 1)'(store_push) - (STORE_PTR_W + 1)'(store_pop);
  assign read_ptr_next = !store_pop ? read_ptr
                         : read_ptr == STORE_PTR_W'(STORE_DEPTH - 1) ? '0 : read_ptr + 1'b1;

  // The head's source is kept one-hot in registers, because it selects
  // every bit of the wide entry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      store_count <= '0;
      store_empty <= 1'b1;
      store_head <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_ptr <= write_ptr == STORE_PTR_W'(STORE_DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      read_ptr <= read_ptr_next;
      store_count <= store_count_next;
      store_empty <= store_count_next == '0;
      for (int e = 0; e < STORE_DEPTH; e++) begin
        store_head[e] <= store_count_next != '0 && read_ptr_next == STORE_PTR_W'(e);
      end
      head_valid <= !head_load || !store_empty || flit_valid;
    end
  end

  always_comb begin
    store_out = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_out = store_out | (store[e] & {$bits(rx_entry_t){store_head[e]}});
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && (!store_empty || flit_valid)),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= store_empty ? flit : store_out;
  end

  // leave the queue when the beat's bank group has room
  assign dequeue = head_valid && (!head.rd_valid || beat_ready[head.rd_beat]);

  // RX credit as the entry leaves, the full queue depth after reset
  logic [STORE_PTR_W:0] credit_owed;
  logic credit_send;

  assign credit_send = dequeue || credit_owed != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= (STORE_PTR_W + 1)'(RX_QUEUE_DEPTH);
      rx_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed - (STORE_PTR_W + 1)'(!dequeue && credit_owed != '0);
      rx_credit <= credit_send;
    end
  end

  // tag decodes
  ttag_t head_rd;
  // verilator lint_off UNUSEDSIGNAL
  ttag_t rd_issue;
  ttag_t wr_issue;
  // verilator lint_on UNUSEDSIGNAL
  logic [BEATS-1:0] issue_mask;
  logic [BEATS-1:0] head_beat_bit;
  logic [TAG_GROUPS-1:0] head_rd_high;
  logic [GROUP_TAGS-1:0] head_rd_low;
  logic [TAG_GROUPS-1:0] head_ack_high;
  logic [GROUP_TAGS-1:0] head_ack_low;

  assign rd_issue = rd_issue_ttag;
  assign wr_issue = wr_issue_ttag;
  assign head_rd = head.rd_tag;

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      issue_mask[b] = !rd_issue_error
                      && 3'(b) >= {1'b0, rd_issue_beat}
                      && 3'(b) <= {1'b0, rd_issue_beat} + {1'b0, rd_issue_count};
      head_beat_bit[b] = head.rd_beat == BEAT_W'(b);
    end
    for (int i = 0; i < TAG_GROUPS; i++) begin
      head_rd_high[i] = head_rd.tag[TAG_W-1:4] == 4'(i);
      head_ack_high[i] = head.ack_tag[TAG_W-1:4] == 4'(i);
    end
    for (int i = 0; i < GROUP_TAGS; i++) begin
      head_rd_low[i] = head_rd.tag[3:0] == 4'(i);
      head_ack_low[i] = head.ack_tag[3:0] == 4'(i);
    end
  end

  // Issue events update the tag state one cycle after they arrive, decoded
  // in a register, so that the update meets the period. No response to the
  // packet can reach the RX queue that early.
  logic [TAG_GROUPS-1:0] rd_issue_high;
  logic [GROUP_TAGS-1:0] rd_issue_low;
  logic [GEN_W-1:0]      rd_issue_gen;
  logic [BEATS-1:0]      rd_issue_mask;
  logic [TAG_GROUPS-1:0] wr_issue_high;
  logic [GROUP_TAGS-1:0] wr_issue_low;
  logic [GEN_W-1:0]      wr_issue_gen;
  logic                  wr_issue_expect;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_issue_high <= '0;
      wr_issue_high <= '0;
    end else begin
      for (int i = 0; i < TAG_GROUPS; i++) begin
        rd_issue_high[i] <= rd_issue_valid && rd_issue.tag[TAG_W-1:4] == 4'(i);
        wr_issue_high[i] <= wr_issue_valid && wr_issue.tag[TAG_W-1:4] == 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue_valid) begin
      for (int i = 0; i < GROUP_TAGS; i++) begin
        rd_issue_low[i] <= rd_issue.tag[3:0] == 4'(i);
      end
      rd_issue_gen <= rd_issue.gen;
      rd_issue_mask <= issue_mask;
    end
    if (wr_issue_valid) begin
      for (int i = 0; i < GROUP_TAGS; i++) begin
        wr_issue_low[i] <= wr_issue.tag[3:0] == 4'(i);
      end
      wr_issue_gen <= wr_issue.gen;
      wr_issue_expect <= !wr_issue_error;
    end
  end

  // A passed beat or acknowledge clears its expected bit one cycle later, so
  // a copy of it that is checked in that cycle is caught by a compare.
  logic                  clear_valid;
  logic [TAG_W-1:0]      clear_tag;
  logic [BEATS-1:0]      clear_beat;
  logic [TAG_GROUPS-1:0] clear_high;
  logic [GROUP_TAGS-1:0] clear_low;
  logic [TAG_GROUPS-1:0] ack_high;
  logic [GROUP_TAGS-1:0] ack_low;

  // check generation and expected beat
  logic [GEN_W-1:0] read_gen [RD_TAGS];
  logic [BEATS-1:0] read_expect [RD_TAGS];
  logic [GEN_W-1:0] write_gen [WR_TAGS];
  logic [WR_TAGS-1:0] write_expect;
  logic rd_pass;
  logic ack_pass;
  logic beat_take;
  logic ack_take;

  assign rd_pass = head.rd_valid
                   && !draining
                   && read_gen[head_rd.tag] == head_rd.gen
                   && (read_expect[head_rd.tag] & head_beat_bit) != '0
                   && !(clear_valid && clear_tag == head_rd.tag && clear_beat == head_beat_bit);
  assign ack_pass = head.ack_valid
                    && !draining
                    && write_gen[head.ack_tag] == head.ack_gen
                    && write_expect[head.ack_tag]
                    && !(ack_valid && ack_tag == head.ack_tag);

  assign beat_take = dequeue && rd_pass;
  assign ack_take = dequeue && ack_pass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue && head.rd_valid) begin
      clear_tag <= head_rd.tag;
      clear_beat <= head_beat_bit;
      clear_high <= head_rd_high;
      clear_low <= head_rd_low;
    end
    if (dequeue && head.ack_valid) begin
      ack_high <= head_ack_high;
      ack_low <= head_ack_low;
    end
  end

  // per-tag generation and expected beats
  for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_tag_group
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (!reset_n || rd_issue_high[g] || (clear_valid && clear_high[g])),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (!reset_n || wr_issue_high[g] || (ack_valid && ack_high[g])),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    for (genvar i = 0; i < GROUP_TAGS; i++) begin : g_tag
      localparam int TAG = g * GROUP_TAGS + i;

      logic [GEN_W-1:0] tag_read_gen;
      logic [BEATS-1:0] tag_read_expect;
      logic [GEN_W-1:0] tag_write_gen;
      logic             tag_write_expect;

      always_ff @(posedge read_clk) begin
        if (!reset_n) begin
          tag_read_expect <= '0;
        end else if (rd_issue_high[g] && rd_issue_low[i]) begin
          tag_read_gen <= rd_issue_gen;
          tag_read_expect <= rd_issue_mask;
        end else if (clear_valid && clear_high[g] && clear_low[i]) begin
          tag_read_expect <= tag_read_expect & ~clear_beat;
        end
      end

      always_ff @(posedge write_clk) begin
        if (!reset_n) begin
          tag_write_expect <= 1'b0;
        end else if (wr_issue_high[g] && wr_issue_low[i]) begin
          tag_write_gen <= wr_issue_gen;
          tag_write_expect <= wr_issue_expect;
        end else if (ack_valid && ack_high[g] && ack_low[i]) begin
          tag_write_expect <= 1'b0;
        end
      end

      assign read_gen[TAG] = tag_read_gen;
      assign read_expect[TAG] = tag_read_expect;
      assign write_gen[TAG] = tag_write_gen;
      assign write_expect[TAG] = tag_write_expect;
    end
  end

  // read beat to its bank group; the check result follows as beat_pass
  assign beat_valid = dequeue && head.rd_valid;
  assign beat_pass = rd_pass;
  assign beat_tag = head_rd.tag;
  assign beat_offset = head.rd_beat;
  assign beat_stream = head_rd.stream;
  assign beat_slot = head_rd.slot;
  assign beat_error = head.rd_error;
  assign beat_data = head.rd_data;

  // acknowledges, and the drop count a cycle after the check
  logic beat_checked;
  logic ack_checked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= 1'b0;
      beat_checked <= 1'b0;
      ack_checked <= 1'b0;
      response_dropped <= 2'd0;
    end else begin
      ack_valid <= ack_take;
      beat_checked <= dequeue && head.rd_valid;
      ack_checked <= dequeue && head.ack_valid;
      response_dropped <= {1'b0, beat_checked && !clear_valid} + {1'b0, ack_checked && !ack_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue && head.ack_valid) begin
      ack_tag <= head.ack_tag;
      ack_error <= head.ack_error;
    end
  end

endmodule
