// Formal views of the clock gate and bank macro

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pass the clock through. The bound concerns only registers on the ungated
  // clock, and the gated registers hold data that it does not depend on.
  assign gated_clk = clk;

endmodule

(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
