// Formal views of the clock gate and the core clock

// The latch holds the enable while the clock is high, as in the kit's gate.
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg open;

  always @* begin
    if (!clk)
      open = enable | test_enable;
  end

  assign gated_clk = clk & open;

endmodule

// one core clock edge in every solver step
module core_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
