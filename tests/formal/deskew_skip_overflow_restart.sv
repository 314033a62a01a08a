// Deskew skip on a full buffer after a quick restart

`timescale 1ps/1ps

module restart_lane #(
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

module deskew_skip_overflow_restart;

  localparam int SLOT_LENGTH = 1024;
  localparam int FIELD_WORDS = 2 * SLOT_LENGTH;
  localparam int AHEAD_WORDS = 4;

  logic core_clk = 1'b0;
  logic [1:0] lane_clk = 2'b00;

  always #500 core_clk = !core_clk;

  // Run both lanes at 440 MHz, lane 1 1.2 ns behind lane 0. The skip meets
  // a write only at some lane phases, and at 0.9 ns it comes a cycle early.
  always #1136 lane_clk[0] = !lane_clk[0];

  initial begin
    #1200;
    forever #1136 lane_clk[1] = !lane_clk[1];
  end

  // resets and commands, driven on the falling edge
  logic top_reset = 1'b1;
  logic lane_reset = 1'b1;
  logic [1:0] chain_reset_n = 2'b00;
  logic core_command_take = 1'b0;
  logic [5:0] sector_count = 6'd1;
  logic ranker_done = 1'b0;
  logic [1:0] lane_enable = 2'b00;

  always @(posedge core_clk) begin
    chain_reset_n <= {chain_reset_n[0], !top_reset};
  end

  // run the top's sweep control with chains 0 and 1
  logic [7:0] aln_arm;
  logic [7:0] aln_start;
  logic [7:0] aln_skip;
  logic [7:0] aln_advance;
  logic [7:0] ctl_enable;
  logic [11:0] ctl_slot_length;
  logic [11:0] ctl_window_start;
  logic [6:0] ctl_window_length;
  logic [23:0] chain_flags;
  logic [1:0] chain_marker;
  logic [1:0] chain_credit;
  logic [1:0] chain_flush;
  logic [1:0] chain_elastic_overflow;
  logic [1:0] chain_deskew_overflow;

  sweep_control u_sweep (
    .clk                  (core_clk),
    .rst                  (top_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (2'd1),
    .core_command_refused (),
    .chain_enable         (8'h03),
    .sector_count         (sector_count),
    .pass_count           (5'd1),
    .slot_length          (12'(SLOT_LENGTH)),
    .window_start         (12'd256),
    .window_length        (7'd64),
    .link_busy            (1'b0),
    .dump_go              (),
    .aln_marker           ({6'd0, chain_marker}),
    .aln_credit           ({6'd0, chain_credit}),
    .aln_flush            ({6'd0, chain_flush}),
    .sts_elastic_overflow ({6'd0, chain_elastic_overflow}),
    .sts_deskew_overflow  ({6'd0, chain_deskew_overflow}),
    .aln_arm              (aln_arm),
    .aln_start            (aln_start),
    .aln_skip             (aln_skip),
    .aln_advance          (aln_advance),
    .ctl_enable           (ctl_enable),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .descriptor_push      (),
    .descriptor_sector    (),
    .descriptor_first     (),
    .descriptor_last      (),
    .field_written        (1'b0),
    .field_was_last       (1'b0),
    .ranker_done          (ranker_done),
    .ranker_clear         (),
    .ranker_select        (),
    .sweep_running        (),
    .chain_flags          (chain_flags)
  );

  // Lane 1 starts AHEAD_WORDS words ahead of lane 0, well inside the skew
  // bound. Lane 0 idles for single clocks at two words near the end of the
  // second sweep's first field.
  logic [1:0] lane_valid;
  logic [1:0] lane_start;

  restart_lane #(.FIELD_WORDS(FIELD_WORDS)) u_lane_0 (
    .clk         (lane_clk[0]),
    .enable      (lane_enable[0]),
    .idle_field  (2),
    .first_idle  (FIELD_WORDS - 10),
    .second_idle (FIELD_WORDS - 6),
    .valid       (lane_valid[0]),
    .start       (lane_start[0])
  );

  restart_lane #(.FIELD_WORDS(FIELD_WORDS)) u_lane_1 (
    .clk         (lane_clk[1]),
    .enable      (lane_enable[1]),
    .idle_field  (-1),
    .first_idle  (-1),
    .second_idle (-1),
    .valid       (lane_valid[1]),
    .start       (lane_start[1])
  );

  // run partitions 0 and 1 with the RTL elastic buffer
  for (genvar chain = 0; chain < 2; chain++) begin : partition
    rxss_chain u_chain (
      .lane_rclk            (lane_clk[chain]),
      .rst_lane_n           (!lane_reset),
      .lane_valid           (lane_valid[chain]),
      .lane_start           (lane_start[chain]),
      .lane_data            (64'h0101_0101_0101_0101),
      .core_clk             (core_clk),
      .rst_core_n           (chain_reset_n[1]),
      .scan_clk             (1'b0),
      .scan_en              (1'b0),
      .test_mode            (1'b0),
      .scan_in              (4'd0),
      .scan_out             (),
      .ctl_enable           (ctl_enable[chain]),
      .ctl_slot_length      (ctl_slot_length),
      .ctl_window_start     (ctl_window_start),
      .ctl_window_length    (ctl_window_length),
      .aln_arm              (aln_arm[chain]),
      .aln_start            (aln_start[chain]),
      .aln_skip             (aln_skip[chain]),
      .aln_advance          (aln_advance[chain]),
      .aln_marker           (chain_marker[chain]),
      .aln_credit           (chain_credit[chain]),
      .aln_flush            (chain_flush[chain]),
      .rec_valid            (),
      .rec_data             (),
      .sts_elastic_overflow (chain_elastic_overflow[chain]),
      .sts_deskew_overflow  (chain_deskew_overflow[chain]),
      .sts_lane_reset       ()
    );
  end

  wire [5:0] buffer_count = partition[0].u_chain.u_deskew.count;
  wire [5:0] top_count = u_sweep.count[0];

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // watch chain 0 in the partition and the top
  logic aligned_previous = 1'b0;
  logic reached = 1'b0;
  int excess = 0;

  always @(posedge core_clk) begin
    aligned_previous <= partition[0].u_chain.u_control.aligned;
  end

  always @(negedge core_clk) begin
    if (aligned_previous && !partition[0].u_chain.u_control.aligned && partition[0].u_chain.u_control.field_running) begin
      $display("restart: cycle %0d, partition drops chain 0 with an empty buffer, top aligned %0d, top count %0d",
               cycle, u_sweep.aligned[0], top_count);
    end
    if (u_sweep.close_now) begin
      $display("restart: cycle %0d, window closes, markers %b, chain 0 buffer %0d entries", cycle,
               u_sweep.marker_armed[1:0], buffer_count);
    end
    if (partition[0].u_chain.u_deskew.skip && partition[0].u_chain.u_deskew.arm) begin
      $display("restart: cycle %0d, skip of chain 0 with %0d entries, write request %0d", cycle, buffer_count,
               partition[0].u_chain.u_deskew.write_request);
    end
    if (partition[0].u_chain.u_deskew.overflow_event) begin
      $display("restart: cycle %0d, deskew overflow of chain 0 counted", cycle);
    end
    if (partition[0].u_chain.u_deskew.skip && partition[0].u_chain.u_deskew.write_request
        && partition[0].u_chain.u_deskew.full && partition[0].u_chain.u_deskew.arm) begin
      reached <= 1'b1;
    end
    if (int'(top_count) - int'(buffer_count) > excess) begin
      excess <= int'(top_count) - int'(buffer_count);
      $display("restart: cycle %0d, top count %0d above the buffer's %0d entries", cycle, top_count, buffer_count);
    end
  end

  // run a sweep of one sector, then one of two sectors started as the first
  // ends, and expect every field of both chains aligned
  int disarm_cycle;
  int take_after = 1;

  initial begin
    repeat (80) @(negedge core_clk);
    top_reset = 1'b0;
    lane_reset = 1'b0;
    repeat (20) @(negedge core_clk);

    // take the first start and finish its beam report early
    core_command_take = 1'b1;
    @(negedge core_clk);
    core_command_take = 1'b0;
    repeat (4) @(negedge core_clk);
    ranker_done = 1'b1;
    @(negedge core_clk);
    ranker_done = 1'b0;

    // start the lanes 200 ns after the start
    repeat (200) @(negedge core_clk);
    lane_enable[1] = 1'b1;
    repeat (AHEAD_WORDS) @(negedge lane_clk[1]);
    lane_enable[0] = 1'b1;

    // take the second start take_after cycles after the first disarmed cycle
    void'($value$plusargs("take_after=%d", take_after));
    while (u_sweep.sweep_armed) @(negedge core_clk);
    disarm_cycle = cycle;
    sector_count = 6'd2;
    repeat (take_after) @(negedge core_clk);
    core_command_take = 1'b1;
    @(negedge core_clk);
    core_command_take = 1'b0;
    if (!u_sweep.sweep_armed) begin
      $display("restart: FAIL, the second start was not taken in cycle %0d", disarm_cycle + take_after);
      $fatal(1);
    end
    repeat (3) @(negedge core_clk);
    $display("restart: cycle %0d, chains disarmed in cycle %0d and armed again, chain 0 buffer %0d entries, top count %0d",
             cycle, disarm_cycle, buffer_count, top_count);

    repeat (7 * FIELD_WORDS) @(negedge core_clk);
    $display("restart: deskew overflow flags %b, CHAIN_FLAGS %06h, top count at most %0d above the buffer",
             chain_deskew_overflow, chain_flags, excess);

    // check the credit count, the skip and the flags
    if (excess > 0) begin
      $display("restart: FAIL, the top's count of chain 0 rose %0d above its buffer", excess);
      $fatal(1);
    end
    if (reached) begin
      $display("restart: FAIL, a skip met a write into a full buffer");
      $fatal(1);
    end
    if (chain_flags[7:0] != 8'd0 || chain_deskew_overflow != 2'b00) begin
      $display("restart: FAIL, a chain was skipped or dropped, or a deskew buffer overflowed");
      $fatal(1);
    end
    $display("restart: the count never rose above the buffer, no skip met a full buffer, and both chains stayed aligned");
    $finish;
  end

endmodule
