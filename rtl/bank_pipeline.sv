// Metric bank read-modify-write

module bank_pipeline
  import rxss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [7:0]  address,
  // The slot index in bits 4:0 gives way to the repeat count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        first,
  input  logic        last,
  input  logic [2:0]  chain,

  output logic        rank_valid,
  output logic [63:0] rank_entry,
  output logic [2:0]  rank_chain,
  output logic [4:0]  rank_sector,
  output logic [2:0]  rank_weight,

  input  logic        dump_read,
  input  logic [7:0]  dump_address,
  output logic [63:0] dump_data
);

  logic read_valid;
  logic read_first;
  logic read_last;
  logic [7:0] read_address;
  logic [63:5] read_record;
  logic [2:0] read_chain;

  logic write_pending;
  logic [7:0] write_address;
  logic [63:0] write_entry;

  logic [7:0] dump_address_held;
  logic [DUMP_READ_LATENCY-2:0] dump_pending;

  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_read_data;

  logic stored_valid;
  logic [63:0] stored;
  logic record_good;
  logic [16:0] energy_low;
  logic [16:0] energy_high;
  logic [16:0] energy_high_carry;
  logic energy_carry;
  logic [31:0] energy_sum;
  logic energy_overflow;
  logic peak_larger;
  logic [63:0] first_entry;
  logic [63:0] added_entry;
  logic [63:0] kept_entry;
  logic [63:0] next_entry;

  // drive the SRAM
  // Records of one bank are at least a slot apart and dumps run only
  // between sweeps, so the read, the write and the dump read never meet.
  assign ram_enable = (write_valid & ~first) | write_pending | dump_pending[0];
  assign ram_write = write_pending;
  assign ram_address = write_pending ? write_address : (dump_pending[0] ? dump_address_held : address);

  metric_ram u_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_entry),
    .read_data    (ram_read_data)
  );

  // follow the record past the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      read_first <= first;
      read_last <= last;
      read_address <= address;
      read_record <= record[63:5];
      read_chain <= chain;
    end
  end

  // register the read data
  // The SRAM's clock-to-output and the long read data wires leave too little
  // of the cycle for the add, so the entry is registered next to the adder.
  // The read_* registers hold through this extra stage, because the next
  // record of the bank comes at least a slot later.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stored <= ram_read_data;
    end
  end

  // accumulate
  // The energy sum is split at bit 16 and the upper half is formed with and
  // without the carry, so that one 16-bit add and a select fit in the cycle.
  assign record_good = read_record[7];

  assign energy_low = {1'b0, stored[47:32]} + {1'b0, read_record[47:32]};
  assign energy_high = {1'b0, stored[63:48]} + {1'b0, read_record[63:48]};
  assign energy_high_carry = {1'b0, stored[63:48]} + {1'b0, read_record[63:48]} + 17'd1;
  assign energy_carry = energy_low[16] ? energy_high_carry[16] : energy_high[16];
  assign energy_sum = {energy_low[16] ? energy_high_carry[15:0] : energy_high[15:0], energy_low[15:0]};
  assign energy_overflow = energy_carry;
  assign peak_larger = read_record[31:16] > stored[31:16];

  // first pass: the record with its count in place of the slot
  assign first_entry = {read_record[63:8], read_record[7:5], 4'd0, record_good};

  // later pass, valid record
  assign added_entry[63:32] = energy_overflow ? 32'hffff_ffff : energy_sum;
  assign added_entry[31:16] = peak_larger ? read_record[31:16] : stored[31:16];
  assign added_entry[15:8] = peak_larger ? read_record[15:8] : stored[15:8];
  assign added_entry[7] = 1'b1;
  assign added_entry[6] = stored[6] | read_record[6] | energy_overflow;
  assign added_entry[5] = stored[5] | read_record[5];
  assign added_entry[4:0] = stored[4:0] + 5'd1;

  // later pass, invalid record
  assign kept_entry = {stored[63:6], stored[5] | read_record[5], stored[4:0]};

  always_comb begin
    if (read_first) begin
      next_entry = first_entry;
    end else if (record_good) begin
      next_entry = added_entry;
    end else begin
      next_entry = kept_entry;
    end
  end

  // hold the entry for the write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      write_pending <= stored_valid;
      rank_valid <= stored_valid & read_last & next_entry[7];
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid) begin
      write_address <= read_address;
      write_entry <= next_entry;
      rank_chain <= read_chain;
    end
  end

  assign rank_entry = write_entry;
  assign rank_sector = write_address[7:3];
  assign rank_weight = write_address[2:0];

  // serve dump reads
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_pending <= '0;
    end else begin
      dump_pending <= {dump_pending[DUMP_READ_LATENCY-3:0], dump_read};
    end
  end

  always_ff @(posedge clk) begin
    if (dump_read) begin
      dump_address_held <= dump_address;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_pending[DUMP_READ_LATENCY-2]) begin
      dump_data <= ram_read_data;
    end
  end

endmodule
