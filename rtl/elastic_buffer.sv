// Lane to core elastic buffer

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

  localparam int DEPTH = 8;

  logic [64:0] storage [DEPTH];
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_sync;
  logic [3:0] read_gray_sync;
  logic full;
  logic write_enable;
  logic write_overflow;

  // synchronize pointers bit by bit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gray_bit
    sync_cell u_write_gray_sync (
      .clk      (read_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
    sync_cell u_read_gray_sync (
      .clk      (write_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );
  end

  // write side
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_enable = write_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
      write_overflow <= 1'b0;
    end else begin
      if (write_enable) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_valid & full) begin
        write_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= {write_start, write_data};
    end
  end

  // read side
  assign read_valid = read_gray != write_gray_sync;
  assign read_binary_next = read_binary + 4'd1;
  assign {read_start, read_data} = storage[read_binary[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take & read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // bring the sticky overflow flag to the core
  sync_cell u_overflow_sync (
    .clk      (read_clk),
    .data_in  (write_overflow),
    .data_out (overflow)
  );

endmodule
