// Elastic buffer with free read words

module elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_valid,
  input  logic        write_start,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_take,
  output logic        read_valid,
  output logic        read_start,
  output logic [63:0] read_data,
  output logic        overflow
);

  // Leave the read side undriven. The proof script drives it from free
  // inputs after flattening, because read_slang drops the anyseq attribute.
  assign read_data = '0;

endmodule
