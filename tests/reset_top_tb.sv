// Reset outcome bench, top level

`timescale 1ns / 1ps

module reset_top_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real LANE_PERIOD_NS = 1000.0 / 440.0;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real RESET_NS = 60.0;
  localparam real IDLE_NS = 3000.0;
  localparam real RUN_NS = 3000.0;
  localparam int FIELD_WORDS = 768;
  localparam int ACCESS_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b1;
  logic [31:0] res_data;
  logic [7:0] lane_rclk = '0;
  logic [7:0] rst_lane_n = '0;
  logic [7:0] lane_valid = '0;
  logic [7:0] lane_start = '0;
  logic [511:0] lane_data = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic streaming = 1'b0;

  rxss_top dut (.*);

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Give every lane its own phase and stream words with a start marker every field
  for (genvar lane = 0; lane < 8; lane++) begin : lane_source
    int word_count = 0;

    initial begin
      #(0.29 * lane);
      forever begin
        #(LANE_PERIOD_NS / 2) lane_rclk[lane] = ~lane_rclk[lane];
      end
    end

    always @(posedge lane_rclk[lane]) begin
      if (streaming) begin
        lane_valid[lane] <= 1'b1;
        lane_start[lane] <= word_count % FIELD_WORDS == 0;
        lane_data[64 * lane +: 64] <= {$urandom, $urandom};
        word_count <= word_count + 1;
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_start[lane] <= 1'b0;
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
  int acks = 0;
  int result_words = 0;

  // count traffic
  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      acks++;
    end
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      result_words++;
    end
  end

  // Reduce with XOR, because Icarus gives $isunknown of a concatenation as 1.
  always @(negedge core_clk) begin
    if (checking && (^{cfg_ack, res_valid, res_last, scan_out}) === 1'bx) begin
      unknown_count++;
      phase_unknowns++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("reset_check: %0.1f ns, %s: cfg_ack %b res_valid %b res_last %b scan_out %b",
                 $realtime, phase, cfg_ack, res_valid, res_last, scan_out);
      end
    end
  end

  // register port
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    int cycles;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= address;
    cfg_wdata <= value;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT_CYCLES);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    if (cfg_ack !== 1'b1) begin
      $display("reset_check: write of 0x%02h got no cfg_ack in %0d cycles", address, cycles);
      phase_unknowns++;
    end
  endtask

  task automatic close_phase(input string name);
    if (phase_unknowns == 0) begin
      $display("PASS  %-20s control outputs known, %0d acks, %0d result words", name, acks, result_words);
      passes++;
    end else begin
      $display("FAIL  %-20s %0d samples unknown or transfers lost", name, phase_unknowns);
      failures++;
    end
    phase_unknowns = 0;
    acks = 0;
    result_words = 0;
  endtask

  task automatic start_sweep();
    write_register(8'h04, 32'd2);
    write_register(8'h01, 32'd1);
  endtask

  initial begin
    $display("reset_check: rxss_top, every reset held %0.0f ns from an unknown start", RESET_NS);

    // power-up, every reset together
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = '1;
    checking = 1'b1;
    #(IDLE_NS);
    close_phase("power-up");

    // run, then the core reset alone
    phase = "core reset";
    streaming = 1'b1;
    start_sweep();
    #(RUN_NS);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    #(IDLE_NS);
    close_phase("core reset alone");

    // run, then the cfg reset alone
    phase = "cfg reset";
    start_sweep();
    #(RUN_NS);
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_cfg_n = 1'b1;
    #(IDLE_NS);
    close_phase("cfg reset alone");

    // run, then one lane reset alone
    phase = "lane 3 reset";
    write_register(8'h02, 32'h0000_0F00);
    #(RUN_NS);
    rst_lane_n[3] = 1'b0;
    #(RESET_NS);
    rst_lane_n[3] = 1'b1;
    #(IDLE_NS);
    close_phase("lane 3 reset alone");

    $display("reset_check: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
