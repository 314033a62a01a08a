// SRAM model with one watched word

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Keep one word at a free fixed address, and read any value elsewhere.
  (* anyconst *) logic [7:0] watched;
  (* anyseq *) logic [63:0] other;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == watched) begin
        word <= wd_in;
      end
      rd_out <= (addr_in == watched) ? word : other;
    end
  end

endmodule
