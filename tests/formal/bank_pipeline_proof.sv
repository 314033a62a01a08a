// Metric bank address and energy proofs

module bank_pipeline_proof #(
  parameter int CHECK = 0,
  parameter bit MOVING = 0,
  parameter int PASSES = 16
);

  localparam int SPACING = 8;

  // run the core clock on the global time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // drive the inputs from registers, as the crossbar does
  (* anyseq *) logic rst_next;
  (* anyseq *) logic write_valid_next;
  (* anyseq *) logic [7:0] address_next;
  (* anyseq *) logic [63:0] record_next;
  (* anyseq *) logic first_next;
  (* anyseq *) logic last_next;
  (* anyseq *) logic [2:0] chain_next;
  (* anyseq *) logic dump_read_next;
  (* anyseq *) logic [7:0] dump_address_next;

  logic rst = 1'b1;
  logic write_valid = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] record = '0;
  logic first = 1'b0;
  logic last = 1'b0;
  logic [2:0] chain = '0;
  logic dump_read = 1'b0;
  logic [7:0] dump_address = '0;

  always @(posedge clk) begin
    rst <= rst_next;
    write_valid <= write_valid_next;
    address <= address_next;
    record <= record_next;
    first <= first_next;
    last <= last_next;
    chain <= chain_next;
    dump_read <= dump_read_next;
    dump_address <= dump_address_next;
  end

  bank_pipeline u_bank (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (write_valid),
    .address      (address),
    .record       (record),
    .first        (first),
    .last         (last),
    .chain        (chain),
    .rank_valid   (),
    .rank_entry   (),
    .rank_chain   (),
    .rank_sector  (),
    .rank_weight  (),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    ()
  );

  // count cycles since the last record and the last dump read
  logic [3:0] since_write = 4'd15;
  logic [3:0] since_dump = 4'd15;

  always @(posedge clk) begin
    since_write <= write_valid ? 4'd0 : (since_write == 4'd15 ? 4'd15 : since_write + 4'd1);
    since_dump <= dump_read ? 4'd0 : (since_dump == 4'd15 ? 4'd15 : since_dump + 4'd1);
  end

  // Space the records of the bank by at least SPACING cycles (a slot is at
  // least 192), and keep dump reads away from them, as dumps run only
  // between sweeps. The crossbar moves the address only with a new record.
  logic [7:0] address_last = '0;

  always @(posedge clk) begin
    address_last <= address;
  end

  always @* begin
    if (write_valid) assume (since_write >= 4'(SPACING - 1) && since_dump >= 4'(SPACING));
    if (dump_read) assume (since_write >= 4'(SPACING));
    if (!MOVING && !write_valid && since_write < 4'(SPACING)) assume (address == address_last);
  end

  // The script connects these to registers of the pipeline and the SRAM model.
  logic write_pending_probe;
  logic [1:0] dump_pending_probe;
  logic [7:0] write_address_probe;
  logic stored_valid_probe;
  logic read_first_probe;
  logic record_good_probe;
  logic [7:0] read_address_probe;
  logic energy_overflow_probe;
  logic [7:0] watched_probe;

  // check the write address
  // The mutant takes the address from the dump or record input instead of
  // write_address while a write is pending, so the two must agree there.
  always @* begin
    if (CHECK == 0 && write_pending_probe) begin
      assert (!dump_pending_probe[0]);
      assert (address == write_address_probe);
    end
  end

  // Count the records of the watched address since its first-pass record,
  // and give each record the 28-bit energy that the crossbar passes on. A
  // core reset aborts the sweep, and the next sweep begins with a first pass.
  logic [4:0] passes = 5'd0;

  always @(posedge clk) begin
    if (rst) begin
      passes <= 5'd0;
    end else if (write_valid && address == watched_probe) begin
      passes <= first ? 5'd1 : passes + 5'd1;
    end
  end

  always @* begin
    if (CHECK == 1 && write_valid) begin
      assume (record[63:60] == 4'd0);
      if (address == watched_probe && !first) assume (passes != 5'd0 && passes < 5'(PASSES));
    end
  end

  // check the saturation
  // The mutant changes the saturated energy, so the sum must never reach
  // 2^32 in an entry that a later pass adds to.
  always @* begin
    if (CHECK == 1 && stored_valid_probe && read_address_probe == watched_probe && !read_first_probe
        && record_good_probe) begin
      assert (!energy_overflow_probe);
    end
  end

endmodule
