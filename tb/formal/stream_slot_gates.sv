// Stream slot clock gates

module stream_slot_gates
  import rls_pkg::*;
(
  input logic                 rst_request,
  input logic [1:0]           ar_held_valid,
  input logic [1:0][ID_W-1:0] ar_held_id,
  input logic [1:0]           aw_held_valid,
  input logic [1:0][ID_W-1:0] aw_held_id,
  input logic                 ar_lookup_valid,
  input logic [ID_W-1:0]      ar_lookup_id,
  input logic                 ar_lookup_fence,
  input logic                 aw_lookup_valid,
  input logic [ID_W-1:0]      aw_lookup_id,
  input logic                 aw_lookup_fence,
  input logic                 rd_burst_done_valid,
  input logic [STREAM_W-1:0]  rd_burst_done_stream,
  input logic                 wr_burst_done_valid,
  input logic [STREAM_W-1:0]  wr_burst_done_stream,
  input logic                 wr_burst_done_group
);

  localparam int STREAMS = 16;

  typedef struct packed {
    logic                 ar_grant;
    logic [STREAM_W-1:0]  ar_slot;
    logic                 ar_group;
    logic                 aw_grant;
    logic [STREAM_W-1:0]  aw_slot;
    logic                 aw_group;
    logic [2*STREAMS-1:0] hold;
  } table_out_t;

  logic       clk;
  logic [1:0] age = 2'd0;
  logic       started;
  logic       rst_n;
  table_out_t gated_out;
  table_out_t open_out;

  core_clock u_clock (.clk (clk));

  // reset both tables in the first two cycles
  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  assign started = age == 2'd3;
  assign rst_n = age >= 2'd2 && rst_request;

  // one table as built, one with every slot gate held open
  stream_table #(.STREAMS (STREAMS)) gated (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .ar_held_valid        (ar_held_valid),
    .ar_held_id           (ar_held_id),
    .aw_held_valid        (aw_held_valid),
    .aw_held_id           (aw_held_id),
    .ar_lookup_valid      (ar_lookup_valid),
    .ar_lookup_id         (ar_lookup_id),
    .ar_lookup_fence      (ar_lookup_fence),
    .ar_lookup_grant      (gated_out.ar_grant),
    .ar_lookup_slot       (gated_out.ar_slot),
    .ar_lookup_group      (gated_out.ar_group),
    .aw_lookup_valid      (aw_lookup_valid),
    .aw_lookup_id         (aw_lookup_id),
    .aw_lookup_fence      (aw_lookup_fence),
    .aw_lookup_grant      (gated_out.aw_grant),
    .aw_lookup_slot       (gated_out.aw_slot),
    .aw_lookup_group      (gated_out.aw_group),
    .rd_burst_done_valid  (rd_burst_done_valid),
    .rd_burst_done_stream (rd_burst_done_stream),
    .wr_burst_done_valid  (wr_burst_done_valid),
    .wr_burst_done_stream (wr_burst_done_stream),
    .wr_burst_done_group  (wr_burst_done_group),
    .stream_hold          (gated_out.hold)
  );

  stream_table #(.STREAMS (STREAMS)) open (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b1),
    .ar_held_valid        (ar_held_valid),
    .ar_held_id           (ar_held_id),
    .aw_held_valid        (aw_held_valid),
    .aw_held_id           (aw_held_id),
    .ar_lookup_valid      (ar_lookup_valid),
    .ar_lookup_id         (ar_lookup_id),
    .ar_lookup_fence      (ar_lookup_fence),
    .ar_lookup_grant      (open_out.ar_grant),
    .ar_lookup_slot       (open_out.ar_slot),
    .ar_lookup_group      (open_out.ar_group),
    .aw_lookup_valid      (aw_lookup_valid),
    .aw_lookup_id         (aw_lookup_id),
    .aw_lookup_fence      (aw_lookup_fence),
    .aw_lookup_grant      (open_out.aw_grant),
    .aw_lookup_slot       (open_out.aw_slot),
    .aw_lookup_group      (open_out.aw_group),
    .rd_burst_done_valid  (rd_burst_done_valid),
    .rd_burst_done_stream (rd_burst_done_stream),
    .wr_burst_done_valid  (wr_burst_done_valid),
    .wr_burst_done_stream (wr_burst_done_stream),
    .wr_burst_done_group  (wr_burst_done_group),
    .stream_hold          (open_out.hold)
  );

  always_comb begin
    if (started)
      assert (gated_out == open_out);
  end

  // strengthen the induction with the slot state, and the ID of every valid slot
  always_comb begin
    if (started)
      assert (gated.rst_q == open.rst_q);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_slot
    always_comb begin
      if (started) begin
        assert (gated.slot_valid[s] == open.slot_valid[s]);
        assert (gated.g_slot[s].reads == open.g_slot[s].reads);
        assert (gated.g_slot[s].writes == open.g_slot[s].writes);
        assert (gated.g_slot[s].group == open.g_slot[s].group);
        assert (gated.g_slot[s].hold == open.g_slot[s].hold);
        if (gated.slot_valid[s])
          assert (gated.g_slot[s].id == open.g_slot[s].id);
      end
    end
  end

endmodule
