// Behavioural views of the kit's macros and clock gate for standalone simulation

module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [127:0]      wd_in,
  output logic [127:0]      rd_out
);

  logic [127:0] mem [0:255];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [63:0]      wd_in,
  output logic [63:0]      rd_out
);

  logic [63:0] mem [0:255];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x34 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [33:0]      wd_in,
  output logic [33:0]      rd_out
);

  logic [33:0] mem [0:255];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [31:0]      wd_in,
  output logic [31:0]      rd_out
);

  logic [31:0] mem [0:255];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
