// Deskew skip on a full buffer, full top

`timescale 1ps/1ps

module top_restart_lane #(
  parameter int FIELD_WORDS = 2048
) (
  input  logic clk,
  input  logic enable,
  input  int   idle_field,
  input  int   first_idle,
  input  int   second_idle,
  output logic valid,
  output logic start
);

  int field = 0;
  int word_index = 0;
  logic idle_previous = 1'b0;

  // send fields back to back, idling alone at the two given words
  always @(negedge clk) begin
    if (!enable) begin
      valid <= 1'b0;
      start <= 1'b0;
    end else if (field == idle_field && (word_index == first_idle || word_index == second_idle) && !idle_previous) begin
      valid <= 1'b0;
      idle_previous <= 1'b1;
    end else begin
      valid <= 1'b1;
      start <= word_index == 0;
      idle_previous <= 1'b0;
      if (word_index == FIELD_WORDS - 1) begin
        word_index <= 0;
        field <= field + 1;
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

endmodule

module deskew_skip_top_restart;

  localparam int SLOT_LENGTH = 1024;
  localparam int FIELD_WORDS = 2 * SLOT_LENGTH;
  localparam int AHEAD_WORDS = 4;

  // The lane and core clocks repeat their common pattern every 284 ns
  // (lcm of 2.272 ns and 1 ns). The lanes start two such periods later than
  // in the simulation of sweep_control with two partitions, so that the
  // first start's cfg_ack comes 100 ns before the first marker, and every
  // later core cycle is that simulation's cycle plus 568.
  localparam int LANE_SHIFT_PS = 568_000;

  // The cfg clock is asynchronous to the core clock. Its phase and the cfg
  // edge that samples the second start place the take, and some phase hits
  // any given core cycle.
  localparam int CFG_PERIOD_PS = 10_000;

  int cfg_phase_ps;
  int second_start_edge;

  initial begin
    if (!$value$plusargs("cfg_phase_ps=%d", cfg_phase_ps)) cfg_phase_ps = 6_000;
    if (!$value$plusargs("second_start_edge=%d", second_start_edge)) second_start_edge = 551;
  end

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [1:0] lane_clk = 2'b00;

  always #500 core_clk = !core_clk;

  initial begin
    #(cfg_phase_ps);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_PS / 2);
    end
  end

  // run both lanes at 440 MHz, lane 1 1.2 ns behind lane 0
  always #1136 lane_clk[0] = !lane_clk[0];

  initial begin
    #1200;
    forever #1136 lane_clk[1] = !lane_clk[1];
  end

  // count core cycles and cfg edges
  int cycle = 0;
  int cfg_edge = -1;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // top ports
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_lane_n = 8'h00;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic res_valid;
  logic res_last;
  logic [31:0] res_data;
  logic [1:0] lane_enable = 2'b00;
  logic [1:0] lane_valid;
  logic [1:0] lane_start;
  logic [11:0] scan_out;

  // Count lane 0's stream lines as the case files do, one per lane clock.
  int lane_line = 0;

  always @(negedge lane_clk[0]) begin
    if (lane_enable[0]) lane_line <= lane_line + 1;
  end

  always @(posedge lane_clk[0]) begin
    if (lane_valid[0] && lane_start[0]) begin
      $display("restart top: lane 0 marker at line %0d, %0d ps", lane_line - 1, $time);
    end
  end

  top_restart_lane #(.FIELD_WORDS(FIELD_WORDS)) u_lane_0 (
    .clk         (lane_clk[0]),
    .enable      (lane_enable[0]),
    .idle_field  (2),
    .first_idle  (FIELD_WORDS - 10),
    .second_idle (FIELD_WORDS - 6),
    .valid       (lane_valid[0]),
    .start       (lane_start[0])
  );

  top_restart_lane #(.FIELD_WORDS(FIELD_WORDS)) u_lane_1 (
    .clk         (lane_clk[1]),
    .enable      (lane_enable[1]),
    .idle_field  (-1),
    .first_idle  (-1),
    .second_idle (-1),
    .valid       (lane_valid[1]),
    .start       (lane_start[1])
  );

  // Lanes 2 to 7 are disabled in CHAIN_ENABLE. Their clocks run, with no data.
  rxss_top u_top (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .cfg_clk    (cfg_clk),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .lane_rclk  ({{6{lane_clk[0]}}, lane_clk}),
    .rst_lane_n (rst_lane_n),
    .lane_valid ({6'd0, lane_valid}),
    .lane_start ({6'd0, lane_start}),
    .lane_data  ({384'd0, {2{64'h0101_0101_0101_0101}}}),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  wire [5:0] buffer_count = u_top.u_chain_0.u_deskew.count;
  wire [5:0] top_count = u_top.u_sweep.count[0];

  // register port transfer, from a falling cfg edge to cfg_ack
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int first_edge;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    first_edge = cfg_edge + 1;
    $display("restart top: cfg_req raised at %0d ps, lane 0 line %0d", $time, lane_line);
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) break;
    end
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    $display("restart top: cfg edges %0d to %0d, %s address %02h data %08h, cfg_ack seen at %0d ps, core cycle %0d",
             first_edge, cfg_edge, write ? "write" : "read", address, write ? data : read_data, $time, cycle);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
    @(negedge cfg_clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
    @(negedge cfg_clk);
  endtask

  // watch the first disarm, the takes, and chain 0 in the partition and the top
  int disarm_cycle = -1;
  int take_cycle [$];
  logic armed_previous = 1'b0;
  logic aligned_previous = 1'b0;
  logic reached = 1'b0;

  always @(posedge core_clk) begin
    armed_previous <= u_top.u_sweep.sweep_armed;
    aligned_previous <= u_top.u_chain_0.u_control.aligned;
  end

  always @(negedge core_clk) begin
    if (armed_previous && !u_top.u_sweep.sweep_armed) begin
      if (disarm_cycle < 0) disarm_cycle = cycle;
      $display("restart top: cycle %0d, chains disarmed, sweep running %0d, report done %0d, link busy %0d",
               cycle, u_top.u_sweep.sweep_running, u_top.u_sweep.report_done, u_top.u_sweep.link_busy);
    end
    if (u_top.u_sweep.core_command_take) begin
      take_cycle.push_back(cycle);
      $display("restart top: cycle %0d, command %0d taken, refused %0d", cycle, u_top.u_sweep.core_command_code,
               u_top.u_sweep.core_command_refused);
    end
    if (u_top.u_sweep.ranker_done) begin
      $display("restart top: cycle %0d, beam report copied", cycle);
    end
    if (u_top.u_sweep.field_written && u_top.u_sweep.field_was_last) begin
      $display("restart top: cycle %0d, field written, %0d advances of the field left", cycle,
               u_top.u_sweep.field_running ? u_top.u_sweep.remaining : 0);
    end
    if (aligned_previous && !u_top.u_chain_0.u_control.aligned && u_top.u_chain_0.u_control.field_running) begin
      $display("restart top: cycle %0d, partition drops chain 0 with an empty buffer, top aligned %0d, top count %0d",
               cycle, u_top.u_sweep.aligned[0], top_count);
    end
    if (u_top.u_sweep.close_now) begin
      $display("restart top: cycle %0d, window closes, markers %b, chain 0 buffer %0d entries, top count %0d", cycle,
               u_top.u_sweep.marker_armed[1:0], buffer_count, top_count);
    end
    if (u_top.u_chain_0.u_deskew.skip && u_top.u_chain_0.u_deskew.arm) begin
      $display("restart top: cycle %0d, skip of chain 0 with %0d entries, write request %0d", cycle, buffer_count,
               u_top.u_chain_0.u_deskew.write_request);
    end
    if (u_top.u_chain_0.u_deskew.overflow_event) begin
      $display("restart top: cycle %0d, deskew overflow of chain 0 counted", cycle);
    end
    if (u_top.u_chain_0.u_deskew.skip && u_top.u_chain_0.u_deskew.write_request
        && u_top.u_chain_0.u_deskew.full && u_top.u_chain_0.u_deskew.arm) begin
      reached <= 1'b1;
    end
  end

  // collect the result frames
  logic [31:0] frame [$];
  logic [31:0] description;
  string words;
  int reports = 0;
  int dumps = 0;
  int lost_entries = 0;

  always @(posedge core_clk) begin
    if (res_valid) begin
      frame.push_back(res_data);
      if (res_last && frame.size() == 17) begin
        $display("restart top: cycle %0d, report %0d received, header %08h, %0d advances of the field left", cycle,
                 reports, frame[0], u_top.u_sweep.field_running ? u_top.u_sweep.remaining : 0);
        words = "";
        foreach (frame[index]) words = {words, $sformatf(" %08h", frame[index])};
        $display("restart top:   words%s", words);
        frame.delete();
        reports++;
      end else if (res_last) begin
        $display("restart top: cycle %0d, dump of %0d words received", cycle, frame.size());
        for (int chain = 0; chain < 2; chain++) begin
          for (int sector = 0; sector < 2; sector++) begin
            words = "";
            for (int weight = 0; weight < 8; weight++) begin
              words = {words, $sformatf(" %08h_%08h", frame[2 * (8 * (8 * sector + weight) + chain)],
                                        frame[2 * (8 * (8 * sector + weight) + chain) + 1])};
            end
            $display("restart top:   chain %0d sector %0d:%s", chain, sector, words);
          end
        end
        for (int address = 0; address < 16; address++) begin
          description = frame[2 * (8 * address) + 1];
          if (!description[7]) begin
            lost_entries++;
          end
        end
        frame.delete();
        dumps++;
      end
    end
  end

  // lanes start at fixed times, independent of the cfg clock
  initial begin
    #(306_000 + LANE_SHIFT_PS);
    lane_enable[1] = 1'b1;
    repeat (AHEAD_WORDS) @(negedge lane_clk[1]);
    lane_enable[0] = 1'b1;
  end

  // program the port, run a sweep of one sector and then one of two sectors
  logic [31:0] value;
  logic [31:0] flags;
  logic [31:0] start_status;
  int second_take_cycle;

  initial begin
    #80_000;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = 8'hff;
    repeat (3) @(negedge cfg_clk);

    write_register(8'h03, 32'h0000_0003);
    write_register(8'h04, 32'd1);
    write_register(8'h06, 32'(SLOT_LENGTH));
    write_register(8'h07, 32'd256);
    write_register(8'h08, 32'd64);
    write_register(8'h01, 32'd1);
    if ($time + 100_000 > 306_000 + LANE_SHIFT_PS) begin
      $display("restart top: FAIL, cfg_ack of the first start less than 100 ns before the lanes start");
      $fatal(1);
    end

    // The configuration may be written while a sweep runs.
    write_register(8'h04, 32'd2);

    // Write the second start so that cfg edge second_start_edge samples it.
    while (cfg_edge < second_start_edge - 1) @(negedge cfg_clk);
    write_register(8'h01, 32'd1);
    read_register(8'h02, start_status);
    $display("restart top: STATUS %08h after the second start, START_REFUSED %0d", start_status, start_status[8]);

    // let the second sweep end and its report leave
    while (reports < 2 && cycle < 30_000) @(negedge cfg_clk);
    read_register(8'h09, flags);
    $display("restart top: CHAIN_FLAGS %06h, deskew overflow flags %02b", flags[23:0], flags[17:16]);

    // dump the banks once the sweep has ended, to show chain 0's entries
    do read_register(8'h02, value); while (value[2:0] != 3'd0 && cycle < 40_000);
    write_register(8'h01, 32'd2);
    while (dumps < 1 && cycle < 40_000) @(negedge cfg_clk);

    if (take_cycle.size() < 2) begin
      $display("restart top: FAIL, %0d commands taken", take_cycle.size());
      $fatal(1);
    end
    second_take_cycle = take_cycle[1];
    if (second_take_cycle != disarm_cycle + 1 || start_status[8]) begin
      $display("restart top: FAIL, second start taken in cycle %0d, chains disarmed in cycle %0d", second_take_cycle,
               disarm_cycle);
      $fatal(1);
    end
    $display("restart top: second start taken in cycle %0d, the cycle after the chains were disarmed",
             second_take_cycle);

    // With +fixed the credit count must keep chain 0 aligned in every field.
    if ($test$plusargs("fixed")) begin
      if (reached || flags[23:0] != 24'd0 || lost_entries != 0) begin
        $display("restart top: FAIL, skip on a full buffer %0d, CHAIN_FLAGS %06h, %0d of chain 0's 16 entries not valid",
                 reached, flags[23:0], lost_entries);
        $fatal(1);
      end
      $display("restart top: chain 0 aligned in every field, CHAIN_FLAGS 000000, all 16 entries valid");
      $finish;
    end
    if (!reached) begin
      $display("restart top: FAIL, no skip met a write into a full buffer");
      $fatal(1);
    end
    if ($test$plusargs("mutant") != flags[16]) begin
      $display("restart top: FAIL, the deskew overflow flag of chain 0 is %0d", flags[16]);
      $fatal(1);
    end
    $display("restart top: a skip met a write into a full buffer, and the overflow flag is %0d as expected", flags[16]);
    if (lost_entries != 8 || flags[7:0] != 8'h01) begin
      $display("restart top: FAIL, %0d of chain 0's 16 entries not valid, skipped chains %02h", lost_entries,
               flags[7:0]);
      $fatal(1);
    end
    $display("restart top: chain 0 skipped in sector 1 of the second sweep, its 8 entries there not valid");
    $finish;
  end

endmodule
