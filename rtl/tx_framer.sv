// TX flit framer

module tx_framer
  import rls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // header from issue
  input  logic                 frame_valid,
  input  logic                 frame_write,
  input  logic [NODE_W-1:0]    frame_node,
  input  logic [PORT_W-1:0]    frame_port,
  input  logic [ADDR_W-1:0]    frame_addr,
  input  logic [BEAT_W-1:0]    frame_beat,
  input  logic [BEAT_W-1:0]    frame_count,
  input  logic [TTAG_W-1:0]    frame_tag,
  output logic                 frame_rd_ready,
  output logic                 frame_wr_ready,

  // W buffer head
  input  logic [DATA_W-1:0]    w_head_data,
  input  logic [STRB_W-1:0]    w_head_strb,
  output logic                 w_pop,

  // TX flit link
  output logic                 tx_valid,
  input  logic                 tx_credit,
  output logic                 tx_hdr_valid,
  output logic [1:0]           tx_hdr_type,
  output logic [NODE_W-1:0]    tx_hdr_node,
  output logic [PORT_W-1:0]    tx_hdr_port,
  output logic [ADDR_W-1:0]    tx_hdr_addr,
  output logic [BEAT_W-1:0]    tx_hdr_beat,
  output logic [BEAT_W-1:0]    tx_hdr_count,
  output logic [TTAG_W-1:0]    tx_hdr_tag,
  output logic                 tx_data_valid,
  output logic [DATA_W-1:0]    tx_data,
  output logic [STRB_W-1:0]    tx_strb,
  output logic                 tx_data_last
);

  localparam int DEPTH = 4;
  localparam int INDEX_W = $clog2(DEPTH);

  typedef struct packed {
    logic [NODE_W-1:0] node;
    logic [PORT_W-1:0] port;
    logic [ADDR_W-1:0] addr;
    logic [BEAT_W-1:0] beat;
    logic [BEAT_W-1:0] count;
    logic [TTAG_W-1:0] tag;
  } header_t;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // ------------------------------------------------------------------
  // Header queues, index 0 for reads and 1 for writes; an arriving header
  // is offered at once when its queue is empty

  header_t    arriving;
  logic [1:0] arriving_valid;
  logic [1:0] candidate_valid;
  header_t    candidate [2];
  logic [1:0] used;
  logic [1:0] header_ready;

  assign arriving = '{node: frame_node, port: frame_port, addr: frame_addr, beat: frame_beat,
                      count: frame_count, tag: frame_tag};
  assign arriving_valid = {frame_valid & frame_write, frame_valid & ~frame_write};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [INDEX_W:0]   count;
    logic [INDEX_W:0]   count_next;
    logic [INDEX_W-1:0] write_ptr;
    logic [INDEX_W-1:0] read_ptr;
    logic               push;
    logic               pop;
    logic               ready_q;
    header_t            entry [DEPTH];

    assign candidate_valid[q] = (count != '0) | arriving_valid[q];
    assign candidate[q] = (count != '0) ? entry[read_ptr] : arriving;
    assign pop = used[q] & (count != '0);
    assign push = arriving_valid[q] & ~(used[q] & (count == '0));
    assign count_next = count + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        count <= '0;
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        count <= count_next;
        write_ptr <= write_ptr + INDEX_W'(push);
        read_ptr <= read_ptr + INDEX_W'(pop);
      end
    end

    // leave room for the header already issued and one more
    always_ff @(posedge clk) begin
      ready_q <= rst_n & (count_next <= (INDEX_W+1)'(DEPTH - 2));
    end

    assign header_ready[q] = ready_q & rst_n;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_ptr == i[INDEX_W-1:0])),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      header_t header;

      always_ff @(posedge entry_clk) begin
        header <= arriving;
      end

      assign entry[i] = header;
    end
  end

  assign frame_rd_ready = header_ready[0];
  assign frame_wr_ready = header_ready[1];

  // ------------------------------------------------------------------
  // Flit assembly

  logic [TX_CREDIT_W-1:0] credits;
  logic                   can_send;
  logic [BEAT_W-1:0]      beats_left;
  logic                   write_open;
  logic                   write_start;
  logic                   send_data;
  logic                   send_write_header;
  logic                   send_read_header;
  logic                   send;
  logic                   data_last;

  assign can_send = credits != '0;
  assign write_open = beats_left != '0;
  assign write_start = ~write_open & candidate_valid[1];
  assign send_data = can_send & (write_open | write_start);
  assign send_write_header = can_send & write_start;

  // a read header takes any flit whose header slot is free
  assign send_read_header = can_send & ~write_start & candidate_valid[0];
  assign send = send_data | send_read_header;
  assign used = {send_write_header, send_read_header};
  assign w_pop = send_data;
  assign data_last = write_open ? (beats_left == 2'd1) : (candidate[1].count == '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credits <= '0;
      beats_left <= '0;
    end else begin
      credits <= credits + TX_CREDIT_W'(tx_credit) - TX_CREDIT_W'(send);
      if (send_write_header) begin
        beats_left <= candidate[1].count;
      end else if (send_data) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // TX flit registers: the first beside the framer, the second at the east
  // edge. The W data crosses the die in two cycles, because one cycle of
  // wire from the west band to the east edge missed 680 ps after global route.

  logic    valid_q;
  logic    hdr_valid_q;
  logic    data_valid_q;
  logic    hdr_clk;
  logic    data_clk;
  header_t header_q;
  logic [1:0]        hdr_type_q;
  logic [DATA_W-1:0] data_q;
  logic [STRB_W-1:0] strb_q;
  logic              data_last_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= 1'b0;
      hdr_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      valid_q <= send;
      hdr_valid_q <= send_write_header | send_read_header;
      data_valid_q <= send_data;
    end
  end

  clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (send_write_header | send_read_header),
    .test_enable (test_enable),
    .gated_clk   (hdr_clk)
  );

  clock_gate u_data_gate (.clk(clk), .enable(send_data), .test_enable(test_enable), .gated_clk(data_clk));

  always_ff @(posedge hdr_clk) begin
    header_q <= send_write_header ? candidate[1] : candidate[0];
    hdr_type_q <= send_write_header ? HDR_WRITE : HDR_READ;
  end

  always_ff @(posedge data_clk) begin
    data_q <= w_head_data;
    strb_q <= w_head_strb;
    data_last_q <= data_last;
  end

  // second flit register, behind the TX ports
  logic edge_hdr_clk;
  logic edge_data_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tx_valid <= 1'b0;
      tx_hdr_valid <= 1'b0;
      tx_data_valid <= 1'b0;
    end else begin
      tx_valid <= valid_q;
      tx_hdr_valid <= hdr_valid_q;
      tx_data_valid <= data_valid_q;
    end
  end

  clock_gate u_edge_hdr_gate (
    .clk         (clk),
    .enable      (hdr_valid_q),
    .test_enable (test_enable),
    .gated_clk   (edge_hdr_clk)
  );

  clock_gate u_edge_data_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (test_enable),
    .gated_clk   (edge_data_clk)
  );

  always_ff @(posedge edge_hdr_clk) begin
    tx_hdr_type <= hdr_type_q;
    tx_hdr_node <= header_q.node;
    tx_hdr_port <= header_q.port;
    tx_hdr_addr <= header_q.addr;
    tx_hdr_beat <= header_q.beat;
    tx_hdr_count <= header_q.count;
    tx_hdr_tag <= header_q.tag;
  end

  always_ff @(posedge edge_data_clk) begin
    tx_data <= data_q;
    tx_strb <= strb_q;
    tx_data_last <= data_last_q;
  end

endmodule
