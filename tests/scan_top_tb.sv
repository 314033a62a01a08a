// Scan shift bench, top level

`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS = 12;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_BITS = 32768;
  localparam int REPORT_LIMIT = 5;

  logic core_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic [7:0] lane_rclk = '0;
  logic [7:0] rst_lane_n = '1;
  logic [7:0] lane_valid = '0;
  logic [7:0] lane_start = '0;
  logic [511:0] lane_data = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every clock mux selects scan_clk in shift, so the functional clocks stay low.
  rxss_top dut (.*);

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL, no inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (longest + EXTRA_BITS > MAX_BITS) begin
      $display("scan_shift: FAIL, chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end
  end

  // Drive a random pattern on the falling edge and read scan_out there before the next bit
  logic [CHAINS-1:0] pattern [MAX_BITS];
  int errors [CHAINS];
  int compared [CHAINS];
  int cycle = 0;
  int passed = 0;

  initial begin
    #1;
    $display("scan_shift: rxss_top, %0d chains, longest %0d flops, %0d shift cycles",
             CHAINS, longest, longest + EXTRA_BITS);
    repeat (longest + EXTRA_BITS) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain])) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[cycle - length[chain]][chain] ^ invert[chain]);
            end
          end
        end
      end
      pattern[cycle] = $urandom;
      scan_in = pattern[cycle];
      cycle++;
      if (cycle % 1000 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle);
      end
    end

    // judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        string kind;
        if (invert[chain]) begin
          kind = "inverting";
        end else begin
          kind = "not inverting";
        end
        passed++;
        $display("PASS  chain %0d  %0d flops, %s, %0d bits compared", chain, length[chain], kind,
                 compared[chain]);
      end else begin
        $display("FAIL  chain %0d  %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 errors[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
