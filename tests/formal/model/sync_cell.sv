// Bit synchronizer with arrival uncertainty

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  (* anyseq *) logic late;
  logic previous;
  logic stage1;
  logic stage2;

  // Let a change that arrived during the last cycle slip by one more cycle,
  // as a flip-flop that goes metastable can resolve either way.
  always_ff @(posedge clk) begin
    previous <= data_in;
    if (!(late && data_in != previous)) begin
      stage1 <= data_in;
    end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
