// Read reassembly buffer

module reassembly_buffer
  import rls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // read beats from the RX parser
  input  logic                beat_valid,
  input  logic                beat_pass,
  output logic [BEATS-1:0]    beat_ready,
  input  logic [TAG_W-1:0]    beat_tag,
  input  logic [BEAT_W-1:0]   beat_offset,
  input  logic [STREAM_W-1:0] beat_stream,
  input  logic [SLOT_W-1:0]   beat_slot,
  input  logic                beat_error,
  input  logic [DATA_W-1:0]   beat_data,

  // arrival events to the releaser
  output logic                arrival_valid,
  output logic [TAG_W-1:0]    arrival_tag,
  output logic [BEAT_W-1:0]   arrival_offset,
  output logic [STREAM_W-1:0] arrival_stream,
  output logic [SLOT_W-1:0]   arrival_slot,
  output logic                arrival_error,

  // reads from the releaser
  input  logic [BEATS-1:0]    bank_read_group,
  input  logic [TAG_W-1:0]    bank_read_tag,

  // groups that the releaser may read in the next cycle
  input  logic [BEATS-1:0]    bank_read_next,

  // read data to the R queue
  output logic [DATA_W-1:0]   r_beat_data
);

  localparam int MACRO_W = 128;
  localparam int MACROS = DATA_W / MACRO_W;
  localparam int EVENTS = 5;
  localparam int EVENT_PTR_W = $clog2(EVENTS);

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic                error;
    logic [DATA_W-1:0]   data;
  } write_entry_t;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [BEAT_W-1:0]   offset;
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic                error;
  } arrival_t;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  write_entry_t beat_entry;

  assign beat_entry = '{
    tag: beat_tag,
    stream: beat_stream,
    slot: beat_slot,
    error: beat_error,
    data: beat_data
  };

  // bank groups, one per beat offset, each with a two-entry write queue
  logic [BEATS-1:0] write_fire;
  logic [BEATS-1:0] written_valid;
  arrival_t         written [BEATS];
  logic [DATA_W-1:0] read_chain [BEATS+1];

  assign read_chain[0] = '0;

  for (genvar g = 0; g < BEATS; g++) begin : g_bank
    write_entry_t      first;
    write_entry_t      second;
    logic              first_valid;
    logic              second_valid;
    logic              push;
    logic              push_second;
    logic              second_valid_next;
    logic              room;
    logic              first_load;
    logic              first_clk;
    logic              second_clk;
    logic              read_hit;
    logic              macro_enable;
    logic [TAG_W-1:0]  macro_addr;
    logic [DATA_W-1:0] macro_rdata;
    logic              read_pending;
    logic              data_valid;
    logic [DATA_W-1:0] data;
    logic              data_clk;

    // a read in the group takes the cycle, and the write waits
    assign read_hit = bank_read_group[g];
    assign write_fire[g] = first_valid && !read_hit;

    // The parser pushes only while the queue has room. A full queue has room
    // when its write is sure to fire, and the new beat then follows the second
    // entry as it moves up. A beat that failed its check is loaded into a free
    // entry but never marked valid.
    assign push = beat_valid && beat_offset == BEAT_W'(g);
    assign push_second = first_valid && (!write_fire[g] || second_valid);
    assign first_load = (write_fire[g] && second_valid) || (push && !push_second);
    assign second_valid_next = (second_valid && !write_fire[g]) || (push && push_second && beat_pass);
    assign beat_ready[g] = room;

    // Register the room from the next state and the releaser's possible reads,
    // so that the parser never sees the read decision itself.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        room <= 1'b1;
      end else begin
        first_valid <= second_valid || push_second || (push && beat_pass);
        second_valid <= second_valid_next;
        room <= !second_valid_next || !bank_read_next[g];
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (push && push_second),
      .test_enable (test_enable),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= second_valid ? second : beat_entry;
    end

    always_ff @(posedge second_clk) begin
      second <= beat_entry;
    end

    // hold each written beat's event for a cycle before the arrival queue,
    // so that the read decision does not reach the queue's insert logic
    arrival_t written_event;
    logic     written_clk;

    clock_gate u_written_gate (
      .clk         (clk),
      .enable      (write_fire[g]),
      .test_enable (test_enable),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      written_event <= '{
        tag: first.tag,
        offset: BEAT_W'(g),
        stream: first.stream,
        slot: first.slot,
        error: first.error
      };
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        written_valid[g] <= 1'b0;
      end else begin
        written_valid[g] <= write_fire[g];
      end
    end

    assign written[g] = written_event;

    // four macros of 128 bits form the beat
    assign macro_enable = read_hit || write_fire[g];
    assign macro_addr = read_hit ? bank_read_tag : first.tag;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      sram_256x128 u_ram (
        .clk    (clk),
        .enable (macro_enable),
        .write  (write_fire[g]),
        .addr   (macro_addr),
        .wdata  (first.data[m*MACRO_W +: MACRO_W]),
        .rdata  (macro_rdata[m*MACRO_W +: MACRO_W])
      );
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_pending <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        read_pending <= read_hit;
        data_valid <= read_pending;
      end
    end

    // Capture read data straight out of the macros, and clear it in the cycle
    // after and during reset, so the chain needs no valid gate on its 512 wires.
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_pending | data_valid | !reset_n),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= macro_rdata & {DATA_W{read_pending}};
    end

    assign read_chain[g+1] = read_chain[g] | data;
  end

  assign r_beat_data = read_chain[BEATS];

  // Arrival events leave one a cycle from entry 0 after the beat is in its
  // macros. Beats enter the groups at most one a cycle and only a group that
  // is read holds its write, so no more than five events are ever waiting.
  logic [BEAT_W-1:0]      rank [BEATS];
  logic [EVENT_PTR_W:0]   fire_count;
  arrival_t               event_entry [EVENTS+1];
  logic [EVENTS:0]        event_valid;
  logic [EVENT_PTR_W:0]   event_count;
  logic [EVENT_PTR_W:0]   event_kept;

  always_comb begin
    fire_count = '0;
    for (int g = 0; g < BEATS; g++) begin
      rank[g] = fire_count[BEAT_W-1:0];
      fire_count = fire_count + (EVENT_PTR_W + 1)'(written_valid[g]);
    end
  end

  // events behind entry 0 move up a place each cycle
  assign event_kept = event_count - (EVENT_PTR_W + 1)'(event_valid[0]);
  assign event_entry[EVENTS] = '0;
  assign event_valid[EVENTS] = 1'b0;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [EVENT_PTR_W:0] position;
    logic [BEATS-1:0]     hit;
    logic                 shift;
    logic                 event_clk;
    arrival_t             record;
    arrival_t             stored;

    assign position = (EVENT_PTR_W + 1)'(e) - event_kept;
    assign shift = event_valid[e+1];

    always_comb begin
      record = event_entry[e+1] & {$bits(arrival_t){shift}};
      for (int g = 0; g < BEATS; g++) begin
        hit[g] = written_valid[g] && (EVENT_PTR_W + 1)'(rank[g]) == position;
        record = record | (written[g] & {$bits(arrival_t){hit[g]}});
      end
    end

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (shift || hit != '0),
      .test_enable (test_enable),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      stored <= record;
    end

    assign event_entry[e] = stored;
    assign event_valid[e] = event_count > (EVENT_PTR_W + 1)'(e);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_kept + fire_count;
    end
  end

  assign arrival_valid = event_valid[0];
  assign arrival_tag = event_entry[0].tag;
  assign arrival_offset = event_entry[0].offset;
  assign arrival_stream = event_entry[0].stream;
  assign arrival_slot = event_entry[0].slot;
  assign arrival_error = event_entry[0].error;

endmodule
