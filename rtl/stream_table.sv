// Stream slot table

module stream_table
  import rls_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // requests accepted at the pins and not yet looked up
  input  logic [1:0]            ar_held_valid,
  input  logic [1:0][ID_W-1:0]  ar_held_id,
  input  logic [1:0]            aw_held_valid,
  input  logic [1:0][ID_W-1:0]  aw_held_id,

  // read lookup
  input  logic                  ar_lookup_valid,
  input  logic [ID_W-1:0]       ar_lookup_id,
  input  logic                  ar_lookup_fence,
  output logic                  ar_lookup_grant,
  output logic [STREAM_W-1:0]   ar_lookup_slot,
  output logic                  ar_lookup_group,

  // write lookup
  input  logic                  aw_lookup_valid,
  input  logic [ID_W-1:0]       aw_lookup_id,
  input  logic                  aw_lookup_fence,
  output logic                  aw_lookup_grant,
  output logic [STREAM_W-1:0]   aw_lookup_slot,
  output logic                  aw_lookup_group,

  // completed bursts
  input  logic                  rd_burst_done_valid,
  input  logic [STREAM_W-1:0]   rd_burst_done_stream,
  input  logic                  wr_burst_done_valid,
  input  logic [STREAM_W-1:0]   wr_burst_done_stream,
  input  logic                  wr_burst_done_group,

  // fence hold per slot and group, bit 2 * slot + group
  output logic [2*STREAMS-1:0]  stream_hold
);

  // Bursts per stream and channel stay below 512: 256 tags, 8 queued reads and the bursts in the pipeline.
  // The arrival window does not bound the reads, because it frees a slot before the RLAST beat is queued.
  localparam int READS_W = 9;
  localparam int WRITES_W = 9;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // slot state
  logic [STREAMS-1:0]               slot_valid;
  logic [STREAMS-1:0][ID_W-1:0]     slot_id;
  logic [STREAMS-1:0]               slot_idle;
  logic [STREAMS-1:0]               slot_group;
  logic [STREAMS-1:0][1:0]          slot_hold;

  // Match both IDs against every slot. The lookup valid comes late and is applied only with the grant and the
  // new-ID test.
  logic [STREAMS-1:0] ar_hit_vector;
  logic [STREAMS-1:0] aw_hit_vector;
  logic [STREAMS-1:0] hold_vector;
  logic [STREAMS-1:0] group_vector;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      ar_hit_vector[s] = slot_valid[s] & (slot_id[s] == ar_lookup_id);
      aw_hit_vector[s] = slot_valid[s] & (slot_id[s] == aw_lookup_id);
      hold_vector[s] = |slot_hold[s];
      group_vector[s] = slot_group[s];
    end
  end

  // find the lowest free slot
  logic [STREAMS-1:0] free_first;
  logic               free_any;

  assign free_first = ~slot_valid & (slot_valid + 1'b1);

  assign free_any = ~&slot_valid;

  // grant the lookups
  logic               ar_hit;
  logic               aw_hit;
  logic               ar_new;
  logic               aw_new;
  logic               same_id;
  logic               table_full_stop;
  logic               ar_waits_for_slot;
  logic               aw_fence_stall;
  logic               ar_fence_stall;
  logic [STREAMS-1:0] ar_slot_vector;
  logic [STREAMS-1:0] aw_slot_vector;
  logic               ar_group_now;
  logic               aw_group_now;

  // keep the slot of an ID whose request waits ahead of lookup
  logic [STREAMS-1:0] held_vector;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      held_vector[s] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        held_vector[s] = held_vector[s] | (ar_held_valid[h] & (slot_id[s] == ar_held_id[h]));
        held_vector[s] = held_vector[s] | (aw_held_valid[h] & (slot_id[s] == aw_held_id[h]));
      end
    end
  end

  assign ar_hit = |ar_hit_vector;
  assign aw_hit = |aw_hit_vector;
  assign ar_new = ar_lookup_valid & ~ar_hit;
  assign aw_new = aw_lookup_valid & ~aw_hit;
  assign same_id = ar_lookup_id == aw_lookup_id;

  // a new ID with no free slot stops both channels until a slot drains
  assign table_full_stop = (ar_new | aw_new) & ~free_any;

  // two new IDs in one cycle: the write takes the slot, the read waits a cycle
  assign ar_waits_for_slot = ar_new & aw_new & ~same_id;

  assign ar_slot_vector = ar_hit ? ar_hit_vector : free_first;
  assign aw_slot_vector = aw_hit ? aw_hit_vector : free_first;

  assign aw_fence_stall = aw_lookup_fence & |(aw_hit_vector & hold_vector);
  assign aw_lookup_grant = aw_lookup_valid & ~table_full_stop & ~aw_fence_stall;
  assign ar_fence_stall = ar_lookup_fence & |(ar_hit_vector & hold_vector);
  assign ar_lookup_grant = ar_lookup_valid & ~table_full_stop & ~ar_waits_for_slot & ~ar_fence_stall;

  // The port offers an AR and an AW of one ID in one cycle only when neither carries the fence bit, so a pair
  // granted together joins the slot's current group.
  assign aw_group_now = |(aw_hit_vector & group_vector);
  assign ar_group_now = |(ar_hit_vector & group_vector);
  assign aw_lookup_group = aw_group_now ^ aw_lookup_fence;
  assign ar_lookup_group = ar_group_now ^ ar_lookup_fence;

  // encode the slot numbers
  always_comb begin
    ar_lookup_slot = '0;
    aw_lookup_slot = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (ar_slot_vector[s]) begin
        ar_lookup_slot = ar_lookup_slot | STREAM_W'(s);
      end
      if (aw_slot_vector[s]) begin
        aw_lookup_slot = aw_lookup_slot | STREAM_W'(s);
      end
    end
  end

  // per-slot update
  for (genvar s = 0; s < STREAMS; s++) begin : g_slot
    logic               ar_select;
    logic               aw_select;
    logic               allocate;
    logic               rd_done;
    logic               wr_done;
    logic               release_slot;
    logic               slot_enable;
    logic               slot_clk;
    logic [1:0]         hold_set;

    assign ar_select = ar_lookup_grant & ar_slot_vector[s];
    assign aw_select = aw_lookup_grant & aw_slot_vector[s];
    assign allocate = (ar_select | aw_select) & ~slot_valid[s];
    assign rd_done = rd_burst_done_valid & (rd_burst_done_stream == STREAM_W'(s));
    assign wr_done = wr_burst_done_valid & (wr_burst_done_stream == STREAM_W'(s));
    assign release_slot = slot_valid[s] & slot_idle[s] & ~hold_vector[s] & ~held_vector[s];
    assign hold_set[0] = (aw_select & aw_lookup_fence & ~aw_lookup_group)
                       | (ar_select & ar_lookup_fence & ~ar_lookup_group);
    assign hold_set[1] = (aw_select & aw_lookup_fence & aw_lookup_group)
                       | (ar_select & ar_lookup_fence & ar_lookup_group);
    assign slot_enable = rst_q | ar_select | aw_select | rd_done | wr_done | hold_vector[s];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        slot_valid[s] <= 1'b0;
      end else if (allocate) begin
        slot_valid[s] <= 1'b1;
      end else if (release_slot) begin
        slot_valid[s] <= 1'b0;
      end
    end

    clock_gate u_gate (.clk(clk), .enable(slot_enable), .test_enable(test_enable), .gated_clk(slot_clk));

    logic [ID_W-1:0]          id;
    logic [READS_W-1:0]       reads;
    logic [READS_W-1:0]       reads_left;
    logic                     group;
    logic [1:0][WRITES_W-1:0] writes;
    logic [1:0][WRITES_W-1:0] writes_left;
    logic [1:0]               write_select;
    logic [1:0]               hold;

    // A free slot takes the ID of the lookup that would allocate it; it is read only once the slot is valid.
    always_ff @(posedge slot_clk) begin
      if (!slot_valid[s]) begin
        id <= aw_new ? aw_lookup_id : ar_lookup_id;
      end
    end

    // the completions are known early, so each count is formed for both outcomes of the late grant
    assign reads_left = rd_done ? reads - 1'b1 : reads;

    for (genvar g = 0; g < 2; g++) begin : g_group
      assign writes_left[g] = (wr_done & (wr_burst_done_group == g[0])) ? writes[g] - 1'b1 : writes[g];
      assign write_select[g] = aw_select & (aw_lookup_group == g[0]);
    end

    always_ff @(posedge slot_clk) begin
      if (rst_q) begin
        reads <= '0;
        group <= 1'b0;
        writes <= '0;
        hold <= '0;
      end else begin
        reads <= ar_select ? reads_left + 1'b1 : reads_left;
        if (aw_select) begin
          group <= aw_lookup_group;
        end
        if (ar_select) begin
          group <= ar_lookup_group;
        end
        for (int g = 0; g < 2; g++) begin
          writes[g] <= write_select[g] ? writes_left[g] + 1'b1 : writes_left[g];
          hold[g] <= hold_set[g] | (hold[g] & (writes[~g[0]] != '0));
        end
      end
    end

    assign slot_id[s] = id;
    assign slot_idle[s] = (reads == '0) & (writes[0] == '0) & (writes[1] == '0);
    assign slot_group[s] = group;
    assign slot_hold[s] = hold;

    assign stream_hold[2*s] = slot_hold[s][0];
    assign stream_hold[2*s+1] = slot_hold[s][1];
  end

endmodule
