// Reset outcome bench, partition level

`timescale 1ns / 1ps

module reset_chain_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LANE_PERIOD_NS = 1000.0 / 440.0;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real RESET_NS = 60.0;
  localparam real IDLE_NS = 3000.0;
  localparam real RUN_NS = 3000.0;
  localparam int FIELD_WORDS = 768;
  localparam int FIELD_ENTRIES = 1536;
  localparam int REPORT_LIMIT = 10;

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
  logic streaming = 1'b0;
  logic running = 1'b0;

  rxss_chain dut (.*);

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  initial begin
    #0.37;
    forever begin
      #(LANE_PERIOD_NS / 2) lane_rclk = ~lane_rclk;
    end
  end

  // stream lane words with a start marker every field
  int word_count = 0;

  always @(posedge lane_rclk) begin
    lane_valid <= streaming;
    lane_start <= streaming && word_count % FIELD_WORDS == 0;
    lane_data <= {$urandom, $urandom};
    if (streaming) begin
      word_count <= word_count + 1;
    end
  end

  // Act as the top's alignment control, one chain alone, with inputs changed on the falling edge
  int credits = 0;
  int advances = 0;
  bit started = 0;

  always @(negedge core_clk) begin
    aln_start <= 1'b0;
    aln_advance <= 1'b0;
    aln_arm <= running;
    if (!running || aln_flush === 1'b1) begin
      credits = 0;
      started = 0;
    end else begin
      if (aln_credit === 1'b1) begin
        credits++;
      end
      if (!started && aln_marker === 1'b1) begin
        aln_start <= 1'b1;
        started = 1;
        advances = 0;
      end else if (started && credits > 0) begin
        aln_advance <= 1'b1;
        credits--;
        advances++;
        if (advances == FIELD_ENTRIES) begin
          started = 0;
        end
      end
    end
  end

  // monitor the control outputs
  logic checking = 1'b0;
  string phase = "power-up";
  int unknown_count = 0;
  int phase_unknowns = 0;
  int failures = 0;
  int passes = 0;
  int records = 0;
  int credit_pulses = 0;

  // Reduce with XOR, because Icarus gives $isunknown of a concatenation as 1.
  always @(negedge core_clk) begin
    if (checking && (^{aln_marker, aln_credit, aln_flush, rec_valid, sts_elastic_overflow,
                       sts_deskew_overflow, sts_lane_reset}) === 1'bx) begin
      unknown_count++;
      phase_unknowns++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("reset_check: %0.1f ns, %s: marker %b credit %b flush %b rec_valid %b sts %b%b%b",
                 $realtime, phase, aln_marker, aln_credit, aln_flush, rec_valid,
                 sts_elastic_overflow, sts_deskew_overflow, sts_lane_reset);
      end
    end
    if (rec_valid === 1'b1) begin
      records++;
    end
    if (aln_credit === 1'b1) begin
      credit_pulses++;
    end
  end

  task automatic close_phase(input string name);
    if (phase_unknowns == 0) begin
      $display("PASS  %-20s control outputs known, %0d credits, %0d records", name, credit_pulses, records);
      passes++;
    end else begin
      $display("FAIL  %-20s %0d samples unknown", name, phase_unknowns);
      failures++;
    end
    phase_unknowns = 0;
    records = 0;
    credit_pulses = 0;
  endtask

  // The partition takes rst_core_n as a synchronous input, so it changes on the falling edge.
  task automatic core_reset(input real length_ns);
    @(negedge core_clk);
    rst_core_n = 1'b0;
    #(length_ns);
    @(negedge core_clk);
    rst_core_n = 1'b1;
  endtask

  initial begin
    $display("reset_check: rxss_chain, every reset held %0.0f ns from an unknown start", RESET_NS);

    // power-up, both resets together
    fork
      core_reset(RESET_NS);
      #(RESET_NS) rst_lane_n = 1'b1;
    join
    checking = 1'b1;
    #(IDLE_NS);
    close_phase("power-up");

    // run, then the core reset alone
    phase = "core reset";
    streaming = 1'b1;
    running = 1'b1;
    #(RUN_NS);
    core_reset(RESET_NS);
    #(IDLE_NS);
    close_phase("core reset alone");

    // run, then the lane reset alone
    phase = "lane reset";
    #(RUN_NS);
    rst_lane_n = 1'b0;
    #(RESET_NS);
    rst_lane_n = 1'b1;
    #(IDLE_NS);
    close_phase("lane reset alone");

    $display("reset_check: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
