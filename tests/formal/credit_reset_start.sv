// Start in the first cycle after a core reset

`timescale 1ps/1ps

module credit_reset_lane #(
  parameter int FIELD_WORDS = 768
) (
  input  logic clk,
  input  logic enable,
  input  int   idle_every,
  output logic valid,
  output logic start
);

  int word_index = 0;
  logic idle_previous = 1'b0;

  // send fields back to back, idling for single clocks inside each field
  always @(negedge clk) begin
    if (!enable) begin
      valid <= 1'b0;
      start <= 1'b0;
    end else if (idle_every > 0 && word_index > 0 && word_index % idle_every == 0 && !idle_previous) begin
      valid <= 1'b0;
      idle_previous <= 1'b1;
    end else begin
      valid <= 1'b1;
      start <= word_index == 0;
      idle_previous <= 1'b0;
      word_index <= (word_index == FIELD_WORDS - 1) ? 0 : word_index + 1;
    end
  end

endmodule

module credit_reset_start;

  localparam int SLOT_LENGTH = 384;
  localparam int FIELD_WORDS = 2 * SLOT_LENGTH;
  localparam int AHEAD_WORDS = 4;
  localparam int CHAINS = 2;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [1:0] lane_clk = 2'b00;

  always #500 core_clk = !core_clk;
  always #5000 cfg_clk = !cfg_clk;
  always #1136 lane_clk[0] = !lane_clk[0];

  // Lane 1's clock runs lane_phase ps behind lane 0's.
  int lane_phase = 700;

  initial begin
    void'($value$plusargs("lane_phase=%d", lane_phase));
    #(lane_phase);
    forever #1136 lane_clk[1] = !lane_clk[1];
  end

  // resets as at the top's ports
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset;
  logic cfg_reset;
  logic [1:0] chain_reset_n = 2'b00;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (rst_cfg_n),
    .test_mode  (1'b0),
    .rst_sync_n (cfg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign cfg_reset = !cfg_reset_n;

  always @(posedge core_clk) begin
    chain_reset_n <= {chain_reset_n[0], core_reset_n};
  end

  // send the start through the command crossing
  logic command_send = 1'b0;
  logic command_done;
  logic command_refused;
  logic core_command_take;
  logic [1:0] core_command_code;
  logic core_command_refused;

  config_crossing u_crossing (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .command_send         (command_send),
    .command_code         (2'd1),
    .command_done         (command_done),
    .command_refused      (command_refused),
    .core_status          (),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (core_command_refused),
    .core_status_in       (32'd0)
  );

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
  logic [CHAINS-1:0] chain_marker;
  logic [CHAINS-1:0] chain_credit;
  logic [CHAINS-1:0] chain_flush;
  logic [CHAINS-1:0] chain_elastic_overflow;
  logic [CHAINS-1:0] chain_deskew_overflow;

  sweep_control u_sweep (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (core_command_refused),
    .chain_enable         (8'h03),
    .sector_count         (6'd2),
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
    .ranker_done          (1'b0),
    .ranker_clear         (),
    .ranker_select        (),
    .sweep_running        (),
    .chain_flags          (chain_flags)
  );

  // Lane 1 runs AHEAD_WORDS words ahead of lane 0, so chain 0 paces every
  // advance. Both lanes idle for one clock every idle_every words of a
  // field, and never with idle_every at 0.
  int idle_every = 97;

  initial begin
    void'($value$plusargs("idle_every=%d", idle_every));
  end

  logic [CHAINS-1:0] lane_enable = '0;
  logic [CHAINS-1:0] lane_valid;
  logic [CHAINS-1:0] lane_start;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    credit_reset_lane #(.FIELD_WORDS(FIELD_WORDS)) u_lane (
      .clk        (lane_clk[chain]),
      .enable     (lane_enable[chain]),
      .idle_every (idle_every),
      .valid      (lane_valid[chain]),
      .start      (lane_start[chain])
    );
  end

  // run partitions 0 and 1
  for (genvar chain = 0; chain < CHAINS; chain++) begin : partition
    rxss_chain u_chain (
      .lane_rclk            (lane_clk[chain]),
      .rst_lane_n           (1'b1),
      .lane_valid           (lane_valid[chain]),
      .lane_start           (lane_start[chain]),
      .lane_data            (64'h0203_0405_0607_0809),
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

  wire [5:0] buffer_count [CHAINS];
  wire empty_advance [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : probe
    assign buffer_count[chain] = partition[chain].u_chain.u_deskew.count;
    assign empty_advance[chain] = partition[chain].u_chain.u_control.step
                                & partition[chain].u_chain.u_control.aligned_now
                                & !partition[chain].u_chain.u_control.head_valid;
  end

  // count core cycles from the first one after the top's reset
  int cycle = 0;
  int take_cycle = -1;
  int windows = 0;

  always @(posedge core_clk) begin
    cycle <= core_reset ? 0 : cycle + 1;
  end

  // watch the take, the counts and the partitions' advances
  int excess [CHAINS] = '{0, 0};
  int empty_advances [CHAINS] = '{0, 0};

  always @(negedge core_clk) begin
    if (core_command_take && !core_reset) begin
      take_cycle = cycle;
      $display("credit_reset: start taken in cycle %0d after the core reset", cycle);
    end
    if (take_cycle >= 0 && cycle >= take_cycle && cycle <= take_cycle + 8) begin
      $display("credit_reset: cycle %0d, partition reset %b, aln_credit %b, credit_in %b, guard %0d, top counts %0d %0d",
               cycle, partition[0].u_chain.core_reset, chain_credit, u_sweep.credit_in[CHAINS-1:0],
               u_sweep.guard[0], u_sweep.count[0], u_sweep.count[1]);
    end
    if (u_sweep.close_now) begin
      windows++;
      $display("credit_reset: cycle %0d, window closes, markers %b, top counts %0d %0d, buffers %0d %0d", cycle,
               u_sweep.marker_armed[CHAINS-1:0], u_sweep.count[0], u_sweep.count[1], buffer_count[0], buffer_count[1]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(u_sweep.count[chain]) - int'(buffer_count[chain]) > excess[chain]) begin
        excess[chain] = int'(u_sweep.count[chain]) - int'(buffer_count[chain]);
        $display("credit_reset: cycle %0d, top count of chain %0d is %0d, %0d above its buffer", cycle, chain,
                 u_sweep.count[chain], excess[chain]);
      end
      if (empty_advance[chain]) begin
        if (empty_advances[chain] == 0) begin
          $display("credit_reset: cycle %0d, chain %0d advanced on an empty buffer, top aligned %b, top count %0d",
                   cycle, chain, u_sweep.aligned[chain], u_sweep.count[chain]);
        end
        empty_advances[chain]++;
      end
    end
  end

  // Reset the core for reset_length ps (60 ns by default), send the start
  // send_after cfg cycles into the reset and run a sweep of two fields. Every
  // check below must hold, and the start must be taken in cycle take_expected.
  int failures = 0;
  int reset_length = 60000;
  int send_after = 1;
  int take_expected = 0;
  realtime reset_time;

  initial begin
    void'($value$plusargs("reset_length=%d", reset_length));
    void'($value$plusargs("send_after=%d", send_after));
    void'($value$plusargs("take_expected=%d", take_expected));
    #100000;
    @(negedge cfg_clk);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #300000;

    @(negedge cfg_clk);
    rst_core_n = 1'b0;
    reset_time = $realtime;
    $display("credit_reset: core reset for %0d ps at %0t ps", reset_length, reset_time);
    repeat (send_after) @(negedge cfg_clk);
    command_send = 1'b1;
    @(negedge cfg_clk);
    command_send = 1'b0;
    #(reset_time + reset_length - $realtime);
    rst_core_n = 1'b1;

    // start the lanes 300 ns after the core reset
    #300000;
    lane_enable[1] = 1'b1;
    repeat (AHEAD_WORDS) @(negedge lane_clk[1]);
    lane_enable[0] = 1'b1;

    // wait for the sweep to end
    fork
      wait (windows == 2 && !u_sweep.sweep_armed);
      #(10 * FIELD_WORDS * 2272);
    join_any
    disable fork;
    $display("credit_reset: %0d windows, CHAIN_FLAGS %06h, deskew overflow flags %b, top counts at most %0d %0d above the buffers",
             windows, chain_flags, chain_deskew_overflow, excess[0], excess[1]);

    // check the take, the counts, the advances and the flags
    if (take_cycle != take_expected) begin
      $display("credit_reset: FAIL, the start was taken in cycle %0d, not in cycle %0d", take_cycle, take_expected);
      failures++;
    end
    if (windows != 2 || u_sweep.sweep_armed) begin
      $display("credit_reset: FAIL, the sweep did not run its two fields");
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (excess[chain] > 0) begin
        $display("credit_reset: FAIL, the top's count of chain %0d rose %0d above its buffer", chain, excess[chain]);
        failures++;
      end
      if (empty_advances[chain] > 0) begin
        $display("credit_reset: FAIL, chain %0d was advanced %0d times on an empty buffer", chain, empty_advances[chain]);
        failures++;
      end
    end
    if (chain_flags[7:0] != 8'd0 || chain_deskew_overflow != '0) begin
      $display("credit_reset: FAIL, a chain was skipped or dropped, or a deskew buffer overflowed");
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "credit_reset: %0d checks failed", failures);
    end
    $display("credit_reset: pass, both chains stayed aligned and no count rose above its buffer");
    $finish;
  end

endmodule
