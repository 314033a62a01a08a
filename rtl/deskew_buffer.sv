// Word unpacker and deskew buffer

module deskew_buffer #(
  parameter int BUFFER_DEPTH = 34
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        word_valid,
  input  logic        word_start,
  input  logic [63:0] word_data,
  output logic        word_take,
  input  logic        arm,
  input  logic        skip,
  input  logic [11:0] slot_length,
  output logic        credit,
  output logic        overflow_event,
  output logic        overflow,
  output logic        head_valid,
  output logic        head_marker,
  output logic [31:0] head_data,
  input  logic        pop
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ROW = POINTER_WIDTH'(BUFFER_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(BUFFER_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FILL,
    DISCARD
  } write_state_t;

  logic [63:0] held_data;
  logic held_start;
  logic held_valid;
  logic held_upper;
  logic entry_valid;
  logic entry_marker;
  logic [31:0] entry_data;
  write_state_t write_state;
  logic [13:0] entry_index;
  logic [13:0] field_last;
  logic [13:0] discard_last;
  logic write_request;
  logic write_enable;
  logic full;
  logic flush;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [32:0] storage [BUFFER_DEPTH];

  // take a new word when the held one is used up next cycle
  assign word_take = word_valid & (~held_valid | held_upper);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_upper <= 1'b0;
    end else if (word_take) begin
      held_valid <= 1'b1;
      held_upper <= 1'b0;
    end else if (held_valid & held_upper) begin
      held_valid <= 1'b0;
      held_upper <= 1'b0;
    end else if (held_valid) begin
      held_upper <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      held_data <= word_data;
      held_start <= word_start;
    end
  end

  // split the held word into entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_marker <= 1'b0;
    end else begin
      entry_valid <= held_valid;
      entry_marker <= held_valid & held_start & ~held_upper;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= held_upper ? held_data[63:32] : held_data[31:0];
  end

  // derive field lengths in entries
  always_ff @(posedge clk) begin
    field_last <= {slot_length, 2'b00} - 14'd1;
    discard_last <= {1'b0, slot_length, 1'b0} - 14'd1;
  end

  // decide whether the entry is written
  assign full = count == FULL_COUNT;
  assign write_request = entry_valid & ((write_state == SEARCH & entry_marker) | write_state == FILL);
  assign write_enable = write_request & ~full & arm & ~skip;
  assign overflow_event = write_request & full & arm & ~skip;
  assign credit = write_enable;
  assign flush = ~arm | skip | overflow_event;

  // step the write side through the field
  always_ff @(posedge clk) begin
    if (rst | ~arm) begin
      write_state <= IDLE;
      entry_index <= '0;
    end else if (skip | overflow_event) begin
      write_state <= DISCARD;
      entry_index <= '0;
    end else begin
      case (write_state)
        IDLE: begin
          write_state <= SEARCH;
        end
        SEARCH: begin
          if (entry_valid & entry_marker) begin
            write_state <= FILL;
            entry_index <= 14'd1;
          end
        end
        FILL: begin
          if (entry_valid) begin
            if (entry_index == field_last) begin
              write_state <= SEARCH;
              entry_index <= '0;
            end else begin
              entry_index <= entry_index + 14'd1;
            end
          end
        end
        DISCARD: begin
          if (entry_valid) begin
            if (entry_index == discard_last) begin
              write_state <= SEARCH;
              entry_index <= '0;
            end else begin
              entry_index <= entry_index + 14'd1;
            end
          end
        end
        default: begin
          write_state <= IDLE;
        end
      endcase
    end
  end

  // keep the sticky overflow flag
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end
  end

  // move pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= (write_pointer == LAST_ROW) ? '0 : write_pointer + 1'b1;
      end
      if (pop & head_valid) begin
        read_pointer <= (read_pointer == LAST_ROW) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write_enable) - COUNT_WIDTH'(pop & head_valid);
    end
  end

  // Clock each storage row only when it is written. A row is written about
  // once per BUFFER_DEPTH cycles, so the gate removes the hold mux of every
  // bit and almost all of the storage clock power. The test enable is
  // test_mode rather than scan_en, because test_mode is static and keeps the
  // free scan_en net off the enable timing of every gate.
  for (genvar row = 0; row < BUFFER_DEPTH; row++) begin : storage_row
    logic row_clk;
    logic [32:0] row_entry;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_enable & (write_pointer == POINTER_WIDTH'(row))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= {entry_marker & (write_state == SEARCH), entry_data};
    end

    assign storage[row] = row_entry;
  end

  // present the head entry
  assign head_valid = count != '0;
  assign {head_marker, head_data} = storage[read_pointer];

endmodule
