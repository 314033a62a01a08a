// Scan lockup latch

module lockup_latch (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // pass data while the clock is low
  always_latch begin
    if (!clk) begin
      data_out = data_in;
    end
  end

endmodule
