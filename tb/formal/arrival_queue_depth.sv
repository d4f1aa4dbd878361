// Arrival queue depth bound

module arrival_queue_depth
  import rls_pkg::*;
(
  input logic                clk,
  input logic                rst_request,
  input logic                beat_valid,
  input logic                beat_pass,
  input logic [TAG_W-1:0]    beat_tag,
  input logic [BEAT_W-1:0]   beat_offset,
  input logic [STREAM_W-1:0] beat_stream,
  input logic [SLOT_W-1:0]   beat_slot,
  input logic                beat_error,
  input logic [DATA_W-1:0]   beat_data,
  input logic [BEATS-1:0]    bank_read_next,
  input logic [BEATS-1:0]    bank_read_group,
  input logic [TAG_W-1:0]    bank_read_tag
);

  logic [BEATS-1:0] beat_ready;
  logic [BEATS-1:0] read_allowed = '1;
  logic [1:0]       age = 2'd0;
  logic             started;
  logic             rst_n;

  // start from reset, which the unit registers once more
  always_ff @(posedge clk) begin
    if (age != 2'd2)
      age <= age + 2'd1;
  end

  assign started = age == 2'd2;
  assign rst_n = started & rst_request;

  reassembly_buffer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .beat_valid      (beat_valid),
    .beat_pass       (beat_pass),
    .beat_ready      (beat_ready),
    .beat_tag        (beat_tag),
    .beat_offset     (beat_offset),
    .beat_stream     (beat_stream),
    .beat_slot       (beat_slot),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .arrival_valid   (),
    .arrival_tag     (),
    .arrival_offset  (),
    .arrival_stream  (),
    .arrival_slot    (),
    .arrival_error   (),
    .bank_read_next  (bank_read_next),
    .bank_read_group (bank_read_group),
    .bank_read_tag   (bank_read_tag),
    .r_beat_data     ()
  );

  // remember the groups that the releaser said it may read
  always_ff @(posedge clk) begin
    read_allowed <= bank_read_next;
  end

  always_comb begin
    // the releaser reads one bank group a cycle, only a group it named in the
    // cycle before, and the parser pushes a beat only into a group with room
    assume ((bank_read_group & (bank_read_group - 1'b1)) == '0);
    assume ((bank_read_group & ~read_allowed) == '0);
    if (beat_valid)
      assume (beat_ready[beat_offset]);

    // no more than three events ever wait, so entries 3 and 4 stay unused
    if (started)
      assert (dut.event_count <= 3);
  end

  // strengthen the induction with the state that the bound rests on
  logic [BEATS-1:0] first_valid;
  logic [BEATS-1:0] second_valid;
  logic [3:0]       pending;
  logic [BEATS-1:0] room;
  logic [BEATS-1:0] push;

  assign first_valid = {dut.g_bank[3].first_valid, dut.g_bank[2].first_valid, dut.g_bank[1].first_valid,
                        dut.g_bank[0].first_valid};
  assign second_valid = {dut.g_bank[3].second_valid, dut.g_bank[2].second_valid, dut.g_bank[1].second_valid,
                         dut.g_bank[0].second_valid};
  assign push = {dut.g_bank[3].push, dut.g_bank[2].push, dut.g_bank[1].push, dut.g_bank[0].push};
  assign room = {dut.g_bank[3].room, dut.g_bank[2].room, dut.g_bank[1].room, dut.g_bank[0].room};
  assign pending = 4'($countones(first_valid)) + 4'($countones(second_valid)) + 4'($countones(dut.written_valid));

  always_comb begin
    if (started) begin
      assert ((second_valid & ~first_valid) == '0);
      assert ((second_valid & (second_valid - 1'b1)) == '0);
      assert (room == (~second_valid | ~read_allowed));

      // a full queue takes a beat only in a cycle in which it writes
      assert ((push & second_valid & ~dut.write_fire) == '0);
      assert (5'(dut.event_count) + 5'($countones(dut.written_valid)) <= 5'd4);
      assert (5'(dut.event_count) + 5'(pending) <= 5'd5);
    end
  end

endmodule
