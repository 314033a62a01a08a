// Scan flop in shift

// Two scan flops share the clock and SI and take any two D values. With SE held at 1, as in mode
// shift, their outputs must agree at every step. SHIFT = 0 leaves SE free, where they can differ.
module scan_flop_shift_proof #(
  parameter bit SHIFT = 1'b1
) (
  input  logic clk,
  input  logic scan_enable,
  input  logic scan_in,
  input  logic data_a,
  input  logic data_b,
  output logic same
);

  logic select;
  logic out_a;
  logic out_b;

  assign select = SHIFT ? 1'b1 : scan_enable;

  `SCAN_FLOP flop_a (.CLK(clk), .D(data_a), .SE(select), .SI(scan_in), .QN(out_a));
  `SCAN_FLOP flop_b (.CLK(clk), .D(data_b), .SE(select), .SI(scan_in), .QN(out_b));

  assign same = out_a == out_b;

endmodule
