// Record crossbar and field descriptor queue

module record_crossbar
  import rxss_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       rec_valid,
  input  logic [7:0][63:0] rec_data,

  input  logic             descriptor_push,
  input  logic [4:0]       descriptor_sector,
  input  logic             descriptor_first,
  input  logic             descriptor_last,

  output logic [7:0]       bank_write_valid,
  output logic [7:0]       bank_address,
  output logic [7:0][63:0] bank_record,
  output logic             bank_first,
  output logic             bank_last,
  output logic [7:0][2:0]  bank_chain,

  output logic             field_written,
  output logic             field_was_last,
  output logic             record_order_error
);

  logic [7:0] stage_a_valid;
  logic [7:0][63:0] stage_a_data;
  logic [7:0] stage_b_valid;
  logic [7:0][63:0] stage_b_data;

  logic [1:0] queue_valid;
  logic [1:0][4:0] queue_sector;
  logic [1:0] queue_first;
  logic [1:0] queue_last;

  logic [2:0] slot;
  logic group_valid;
  logic [7:0] slot_mismatch;
  logic pop;

  logic [4:0] written_delay;
  logic [4:0] last_delay;

  // stage A at the spine edge of each partition
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= '0;
    end else begin
      stage_a_valid <= rec_valid;
    end
  end

  // Register only the record bits that can be non-zero. The partitions drive
  // the reserved bits as constants, which would leave these registers
  // without a timing arc.
  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      stage_a_data[chain] <= rec_data[chain] & RECORD_LIVE_BITS;
    end
  end

  // stage B at the crossbar input
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_b_valid <= '0;
    end else begin
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_data <= stage_a_data;
  end

  // count slots and check the record order
  // The address comes from the count, not from the record, so a record that
  // arrives out of order is still written in sequence and only flagged.
  assign group_valid = stage_b_valid != 8'd0;
  assign pop = group_valid & (slot == 3'd7) & queue_valid[0];

  for (genvar chain = 0; chain < 8; chain++) begin : slot_check
    assign slot_mismatch[chain] = stage_b_valid[chain] & (stage_b_data[chain][2:0] != slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (group_valid) begin
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_order_error <= 1'b0;
    end else if (group_valid & ((slot_mismatch != 8'd0) | ~queue_valid[0])) begin
      record_order_error <= 1'b1;
    end
  end

  // queue field descriptors
  // Entry 0 is the head. A push into a queue that pops in the same cycle
  // lands in the entry that the pop leaves free.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= {descriptor_push & queue_valid[1], queue_valid[1] | descriptor_push};
    end else if (descriptor_push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (queue_valid[1]) begin
        queue_sector[0] <= queue_sector[1];
        queue_first[0] <= queue_first[1];
        queue_last[0] <= queue_last[1];
      end else begin
        queue_sector[0] <= descriptor_sector;
        queue_first[0] <= descriptor_first;
        queue_last[0] <= descriptor_last;
      end
    end else if (descriptor_push & ~queue_valid[0]) begin
      queue_sector[0] <= descriptor_sector;
      queue_first[0] <= descriptor_first;
      queue_last[0] <= descriptor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push & ((pop & queue_valid[1]) | (~pop & queue_valid[0]))) begin
      queue_sector[1] <= descriptor_sector;
      queue_first[1] <= descriptor_first;
      queue_last[1] <= descriptor_last;
    end
  end

  // rotate chain c into bank (c + slot) mod 8
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_valid <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_write_valid[bank] <= stage_b_valid[3'(bank) - slot] & queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      bank_address <= {queue_sector[0], slot};
      bank_first <= queue_first[0];
      bank_last <= queue_last[0];
      for (int bank = 0; bank < 8; bank++) begin
        bank_record[bank] <= stage_b_data[3'(bank) - slot];
        bank_chain[bank] <= 3'(bank) - slot;
      end
    end
  end

  // Report the field once its slot-7 records have passed the SRAM write,
  // four edges after the crossbar output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_delay <= '0;
    end else begin
      written_delay <= {written_delay[3:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    last_delay <= {last_delay[3:0], queue_last[0]};
  end

  assign field_written = written_delay[4];
  assign field_was_last = last_delay[4];

endmodule
