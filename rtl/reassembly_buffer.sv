// Read reassembly buffer

module reassembly_buffer
  import rls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // read beats from the RX parser
  input  logic                beat_valid,
  output logic                beat_ready,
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
  input  logic                bank_read_valid,
  input  logic [TAG_W-1:0]    bank_read_tag,
  input  logic [BEAT_W-1:0]   bank_read_offset,

  // read data to the R queue
  output logic [DATA_W-1:0]   r_beat_data
);

  localparam int MACRO_W = 128;
  localparam int MACROS = DATA_W / MACRO_W;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // write queue, one beat in order
  logic                queue_valid;
  logic [TAG_W-1:0]    queue_tag;
  logic [BEAT_W-1:0]   queue_offset;
  logic [STREAM_W-1:0] queue_stream;
  logic [SLOT_W-1:0]   queue_slot;
  logic                queue_error;
  logic [DATA_W-1:0]   queue_data;
  logic queue_load;
  logic write_fire;
  logic queue_clk;

  // a read in the beat's bank group takes the cycle
  assign write_fire = queue_valid && !(bank_read_valid && bank_read_offset == queue_offset);
  assign beat_ready = !queue_valid || write_fire;
  assign queue_load = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= queue_load || (queue_valid && !write_fire);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_tag <= beat_tag;
    queue_offset <= beat_offset;
    queue_stream <= beat_stream;
    queue_slot <= beat_slot;
    queue_error <= beat_error;
    queue_data <= beat_data;
  end

  // arrival event once the beat is written
  assign arrival_valid = write_fire;
  assign arrival_tag = queue_tag;
  assign arrival_offset = queue_offset;
  assign arrival_stream = queue_stream;
  assign arrival_slot = queue_slot;
  assign arrival_error = queue_error;

  // bank groups, one per beat offset
  logic [DATA_W-1:0] read_chain [BEATS+1];

  assign read_chain[0] = '0;

  for (genvar g = 0; g < BEATS; g++) begin : g_bank
    logic              read_hit;
    logic              write_hit;
    logic              macro_enable;
    logic [TAG_W-1:0]  macro_addr;
    logic [DATA_W-1:0] macro_rdata;
    logic              read_pending;
    logic              data_valid;
    logic [DATA_W-1:0] data;
    logic              data_clk;

    assign read_hit = bank_read_valid && bank_read_offset == BEAT_W'(g);
    assign write_hit = write_fire && queue_offset == BEAT_W'(g);
    assign macro_enable = read_hit || write_hit;
    assign macro_addr = read_hit ? bank_read_tag : queue_tag;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      sram_256x128 u_ram (
        .clk    (clk),
        .enable (macro_enable),
        .write  (write_hit),
        .addr   (macro_addr),
        .wdata  (queue_data[m*MACRO_W +: MACRO_W]),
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

    // capture read data straight out of the macros
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= macro_rdata;
    end

    assign read_chain[g+1] = read_chain[g] | (data & {DATA_W{data_valid}});
  end

  assign r_beat_data = read_chain[BEATS];

endmodule
