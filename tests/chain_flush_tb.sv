// Lane reset flush bench, partition level

module chain_flush_tb;

  localparam real LANE_PERIOD_NS = 1000.0 / 440.0;
  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 1500.0;
  localparam int FIELD_WORDS = 768;
  localparam int FIELD_ENTRIES = 1536;
  localparam int LANE_RESETS = 8;
  localparam int FLUSH_LIMIT_CYCLES = 8;

  logic lane_rclk = 1'b0;
  logic rst_lane_n = 1'b0;
  logic lane_valid = 1'b0;
  logic lane_start = 1'b0;
  logic [63:0] lane_data = '0;
  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic ctl_enable = 1'b1;
  logic [11:0] ctl_slot_length = 12'd384;
  logic [11:0] ctl_window_start = 12'd256;
  logic [6:0] ctl_window_length = 7'd64;
  logic aln_arm = 1'b0;
  logic aln_start = 1'b0;
  logic aln_skip = 1'b0;
  logic aln_advance = 1'b0;
  logic aln_marker;
  logic aln_credit;
  logic aln_flush;
  logic rec_valid;
  logic [63:0] rec_data;
  logic sts_elastic_overflow;
  logic sts_deskew_overflow;
  logic sts_lane_reset;

  rxss_chain dut (.*);

  // clocks
  real core_period_ns = 1.0;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(0.37);
    forever begin
      #(LANE_PERIOD_NS / 2.0);
      lane_rclk = ~lane_rclk;
    end
  end

  // stream lane words with a start marker every field
  logic streaming = 1'b0;
  int word_count = 0;

  always @(posedge lane_rclk) begin
    lane_valid <= streaming;
    lane_start <= streaming && word_count % FIELD_WORDS == 0;
    lane_data <= {$urandom, $urandom};
    if (streaming) begin
      word_count <= word_count + 1;
    end
  end

  // Act as the top's alignment control for one chain. A flush clears the
  // credit count and drops the chain, and the field then runs on without
  // credits, as it does at the top for the other chains.
  logic running = 1'b0;
  int credits = 0;
  int advances = 0;
  bit started = 1'b0;
  bit dropped = 1'b0;

  always @(negedge core_clk) begin
    aln_start <= 1'b0;
    aln_advance <= 1'b0;
    aln_arm <= running;
    if (!running) begin
      credits = 0;
      started = 1'b0;
      dropped = 1'b0;
    end else begin
      if (aln_flush) begin
        credits = 0;
        dropped = started;
      end else if (aln_credit) begin
        credits++;
      end
      if (!started && aln_marker) begin
        aln_start <= 1'b1;
        started = 1'b1;
        advances = 0;
      end else if (started && (dropped || credits > 0)) begin
        aln_advance <= 1'b1;
        if (!dropped) begin
          credits--;
        end
        advances++;
        if (advances == FIELD_ENTRIES) begin
          started = 1'b0;
          dropped = 1'b0;
        end
      end
    end
  end

  // watch aln_flush
  int error_count = 0;
  int cycle = 0;
  int flush_cycles = 0;
  int reset_cycle = -1;
  bit flush_before = 1'b0;
  bit checking = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("[%11.3f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  // count fields and records
  int starts = 0;
  int records = 0;

  always @(negedge core_clk) begin
    starts += int'(aln_start);
    records += int'(rec_valid);
  end

  // Sample on the falling edge, where the partition's outputs are settled.
  always @(negedge core_clk) begin
    cycle++;
    if (checking && aln_flush) begin
      flush_cycles++;
      if (flush_before) begin
        fail("aln_flush high for a second cycle, not a pulse");
      end
      if (reset_cycle < 0) begin
        fail("aln_flush with no lane reset and no deskew overflow");
      end else if (cycle - reset_cycle > FLUSH_LIMIT_CYCLES) begin
        fail($sformatf("aln_flush %0d cycles after the lane reset, more than %0d", cycle - reset_cycle,
                       FLUSH_LIMIT_CYCLES));
      end
    end
    flush_before = aln_flush;
  end

  // Reset the lane at a new phase of the field each time.
  task automatic lane_reset(input int index);
    int flushes_before;
    flushes_before = flush_cycles;
    #(real'($urandom_range(3000, 0)) / 1000.0);
    rst_lane_n = 1'b0;
    reset_cycle = cycle;
    #(RESET_NS);
    rst_lane_n = 1'b1;
    #(SETTLE_NS);
    reset_cycle = -1;
    if (flush_cycles - flushes_before != 1) begin
      fail($sformatf("lane reset %0d gave %0d cycles of aln_flush, expected one pulse", index,
                     flush_cycles - flushes_before));
    end else begin
      $display("[%11.3f ns] lane reset %0d: one aln_flush pulse", $realtime, index);
    end
  endtask

  initial begin
    fork
      begin
        #(200000.0);
        fail("watchdog: bench not finished");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up, then fields
    #(100.0);
    @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_lane_n = 1'b1;
    #(100.0);
    streaming = 1'b1;
    running = 1'b1;
    checking = 1'b1;
    #(SETTLE_NS);

    // reset the lane across the field
    for (int index = 0; index < LANE_RESETS; index++) begin
      #(real'($urandom_range(FIELD_WORDS, 0)) * LANE_PERIOD_NS);
      lane_reset(index);
    end
    $display("[%11.3f ns] %0d fields started, %0d records", $realtime, starts, records);
    if (starts < LANE_RESETS) begin
      fail($sformatf("only %0d fields started", starts));
    end
    if (sts_deskew_overflow || sts_elastic_overflow) begin
      fail($sformatf("overflow flags %b%b, the bench keeps up with the lane", sts_elastic_overflow,
                     sts_deskew_overflow));
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
