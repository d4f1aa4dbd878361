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

  // read beats to the reassembly buffer
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [TAG_W-1:0]    beat_tag,
  output logic [BEAT_W-1:0]   beat_offset,
  output logic [STREAM_W-1:0] beat_stream,
  output logic [SLOT_W-1:0]   beat_slot,
  output logic                beat_error,
  output logic [DATA_W-1:0]   beat_data
);

  localparam int QUEUE_PTR_W = $clog2(RX_QUEUE_DEPTH);
  localparam int GROUP_TAGS = 16;
  localparam int TAG_GROUPS = RD_TAGS / GROUP_TAGS;

  typedef struct packed {
    logic               rd_valid;
    logic [TTAG_W-1:0]  rd_tag;
    logic [BEAT_W-1:0]  rd_beat;
    logic               rd_error;
    logic [DATA_W-1:0]  rd_data;
    logic               ack_valid;
    logic [TTAG_W-1:0]  ack_tag;
    logic               ack_error;
  } rx_entry_t;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // flit register at the east edge
  logic        flit_valid;
  logic        flit_cr_valid;
  logic [NODE_W-1:0] flit_cr_node;
  rx_entry_t   flit;
  logic        flit_clk;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
      flit_cr_valid <= 1'b0;
    end else begin
      flit_valid <= rx_valid;
      flit_cr_valid <= rx_valid & rx_cr_valid;
    end
  end

  always_ff @(posedge flit_clk) begin
    flit.rd_valid <= rx_rd_valid;
    flit.rd_tag <= rx_rd_tag;
    flit.rd_beat <= rx_rd_beat;
    flit.rd_error <= rx_rd_error;
    flit.rd_data <= rx_rd_data;
    flit.ack_valid <= rx_ack_valid;
    flit.ack_tag <= rx_ack_tag;
    flit.ack_error <= rx_ack_error;
    flit_cr_node <= rx_cr_node;
  end

  // destination credits bypass the queue
  assign dest_credit_valid = flit_cr_valid;
  assign dest_credit_node = flit_cr_node;

  // RX queue
  rx_entry_t queue [RX_QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] write_ptr;
  logic [QUEUE_PTR_W-1:0] read_ptr;
  logic [QUEUE_PTR_W:0]   queue_count;
  rx_entry_t head;
  logic head_present;
  logic dequeue;

  for (genvar e = 0; e < RX_QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    rx_entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (flit_valid && write_ptr == QUEUE_PTR_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= flit;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (flit_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (dequeue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_PTR_W{1'b0}}, flit_valid} - {{QUEUE_PTR_W{1'b0}}, dequeue};
    end
  end

  assign head = queue[read_ptr];
  assign head_present = queue_count != '0;

  // hold the flit until its read beat can enter the write queue
  assign dequeue = head_present && (!head.rd_valid || beat_ready);

  // tag state copies
  logic [GEN_W-1:0] read_gen [RD_TAGS];
  logic [BEATS-1:0] read_expect [RD_TAGS];
  logic [GEN_W-1:0] write_gen [WR_TAGS];
  logic [WR_TAGS-1:0] write_expect;

  ttag_t head_rd;
  // verilator lint_off UNUSEDSIGNAL
  ttag_t rd_issue;
  ttag_t wr_issue;
  ttag_t head_ack;
  // verilator lint_on UNUSEDSIGNAL
  logic [BEATS-1:0] issue_mask;
  logic [BEATS-1:0] head_beat_bit;
  logic rd_pass;
  logic ack_pass;
  logic beat_take;
  logic ack_take;

  assign rd_issue = rd_issue_ttag;
  assign wr_issue = wr_issue_ttag;
  assign head_rd = head.rd_tag;
  assign head_ack = head.ack_tag;

  // beats expected from an issued packet
  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      issue_mask[b] = !rd_issue_error
                      && 3'(b) >= {1'b0, rd_issue_beat}
                      && 3'(b) <= {1'b0, rd_issue_beat} + {1'b0, rd_issue_count};
      head_beat_bit[b] = head.rd_beat == BEAT_W'(b);
    end
  end

  // check generation and expected beat
  assign rd_pass = head.rd_valid
                   && !draining
                   && read_gen[head_rd.tag] == head_rd.gen
                   && (read_expect[head_rd.tag] & head_beat_bit) != '0;
  assign ack_pass = head.ack_valid
                    && !draining
                    && write_gen[head_ack.tag] == head_ack.gen
                    && write_expect[head_ack.tag];

  assign beat_take = dequeue && rd_pass;
  assign ack_take = dequeue && ack_pass;

  for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_tag_group
    logic read_clk;
    logic write_clk;
    logic read_enable;
    logic write_enable;

    assign read_enable = !reset_n
                         || (rd_issue_valid && rd_issue.tag[TAG_W-1:4] == 4'(g))
                         || (beat_take && head_rd.tag[TAG_W-1:4] == 4'(g));
    assign write_enable = !reset_n
                          || (wr_issue_valid && wr_issue.tag[TAG_W-1:4] == 4'(g))
                          || (ack_take && head_ack.tag[TAG_W-1:4] == 4'(g));

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    for (genvar i = 0; i < GROUP_TAGS; i++) begin : g_tag
      localparam logic [TAG_W-1:0] TAG = TAG_W'(g * GROUP_TAGS + i);

      logic [GEN_W-1:0] tag_read_gen;
      logic [BEATS-1:0] tag_read_expect;
      logic [GEN_W-1:0] tag_write_gen;
      logic             tag_write_expect;

      always_ff @(posedge read_clk) begin
        if (!reset_n) begin
          tag_read_expect <= '0;
        end else if (rd_issue_valid && rd_issue.tag == TAG) begin
          tag_read_gen <= rd_issue.gen;
          tag_read_expect <= issue_mask;
        end else if (beat_take && head_rd.tag == TAG) begin
          tag_read_expect <= tag_read_expect & ~head_beat_bit;
        end
      end

      always_ff @(posedge write_clk) begin
        if (!reset_n) begin
          tag_write_expect <= 1'b0;
        end else if (wr_issue_valid && wr_issue.tag == TAG) begin
          tag_write_gen <= wr_issue.gen;
          tag_write_expect <= !wr_issue_error;
        end else if (ack_take && head_ack.tag == TAG) begin
          tag_write_expect <= 1'b0;
        end
      end

      assign read_gen[TAG] = tag_read_gen;
      assign read_expect[TAG] = tag_read_expect;
      assign write_gen[TAG] = tag_write_gen;
      assign write_expect[TAG] = tag_write_expect;
    end
  end

  // read beat to the write queue
  assign beat_valid = head_present && rd_pass;
  assign beat_tag = head_rd.tag;
  assign beat_offset = head.rd_beat;
  assign beat_stream = head_rd.stream;
  assign beat_slot = head_rd.slot;
  assign beat_error = head.rd_error;
  assign beat_data = head.rd_data;

  // acknowledges and drop count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= 1'b0;
      response_dropped <= 2'd0;
    end else begin
      ack_valid <= ack_take;
      response_dropped <= {1'b0, dequeue && head.rd_valid && !rd_pass}
                          + {1'b0, dequeue && head.ack_valid && !ack_pass};
    end
  end

  always_ff @(posedge clk) begin
    if (ack_take) begin
      ack_tag <= head_ack.tag;
      ack_error <= head.ack_error;
    end
  end

  // RX credit return, the full queue depth after reset
  logic [QUEUE_PTR_W:0] credit_owed;
  logic credit_send;

  assign credit_send = credit_owed != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= (QUEUE_PTR_W + 1)'(RX_QUEUE_DEPTH);
      rx_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed - {{QUEUE_PTR_W{1'b0}}, credit_send} + {{QUEUE_PTR_W{1'b0}}, dequeue};
      rx_credit <= credit_send;
    end
  end

endmodule
