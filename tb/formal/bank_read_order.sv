// Bank reads of the read releaser

module bank_read_order
  import rls_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                rd_issue_valid,
  input logic [TTAG_W-1:0]   rd_issue_ttag,
  input logic [BEAT_W-1:0]   rd_issue_beat,
  input logic [BEAT_W-1:0]   rd_issue_count,
  input logic                rd_issue_last,
  input logic                rd_issue_error,
  input logic [1:0]          rd_issue_resp,
  input logic [LEN_W-1:0]    rd_issue_len,
  input logic [ID_W-1:0]     rd_issue_id,
  input logic [NODE_W-1:0]   rd_issue_node,
  input logic [ADDR_W-1:0]   rd_issue_addr,
  input logic                arrival_valid,
  input logic [TAG_W-1:0]    arrival_tag,
  input logic [BEAT_W-1:0]   arrival_offset,
  input logic [STREAM_W-1:0] arrival_stream,
  input logic [SLOT_W-1:0]   arrival_slot,
  input logic                arrival_error,
  input logic                r_credit
);

  logic [BEATS-1:0] bank_read_next;
  logic [BEATS-1:0] bank_read_group;
  logic [BEATS-1:0] read_allowed;
  logic             started = 1'b0;

  read_releaser #(.STREAMS (16)) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .rd_issue_valid        (rd_issue_valid),
    .rd_issue_ttag         (rd_issue_ttag),
    .rd_issue_beat         (rd_issue_beat),
    .rd_issue_count        (rd_issue_count),
    .rd_issue_last         (rd_issue_last),
    .rd_issue_error        (rd_issue_error),
    .rd_issue_resp         (rd_issue_resp),
    .rd_issue_len          (rd_issue_len),
    .rd_issue_id           (rd_issue_id),
    .rd_issue_node         (rd_issue_node),
    .rd_issue_addr         (rd_issue_addr),
    .rd_issue_room         (),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_offset        (arrival_offset),
    .arrival_stream        (arrival_stream),
    .arrival_slot          (arrival_slot),
    .arrival_error         (arrival_error),
    .bank_read_next        (bank_read_next),
    .bank_read_group       (bank_read_group),
    .bank_read_tag         (),
    .r_beat_valid          (),
    .r_beat_id             (),
    .r_beat_resp           (),
    .r_beat_last           (),
    .r_credit              (r_credit),
    .rd_tag_free_valid     (),
    .rd_tag_free_tag       (),
    .rd_packet_done_valid  (),
    .rd_packet_done_stream (),
    .rd_burst_done_valid   (),
    .rd_burst_done_stream  (),
    .error_log_valid       (),
    .error_log_tag         (),
    .error_log_node        (),
    .error_log_addr        ()
  );

  // remember the groups named for the next cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_allowed <= bank_read_next;
  end

  // one group a cycle, and only a group named in the cycle before
  always_comb begin
    if (started) begin
      assert ((bank_read_group & (bank_read_group - 1'b1)) == '0);
      assert ((bank_read_group & ~read_allowed) == '0);
    end
  end

endmodule
