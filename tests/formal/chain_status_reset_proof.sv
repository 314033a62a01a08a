// Partition status reset under the core reset rule

module chain_status_reset_proof #(
  parameter int RESET_CYCLES = 60,
  parameter bit REACH = 0
);

  // run the core clock on the global time step
  (* gclk *) logic step;
  logic core_clk = 1'b0;

  always @(posedge step) begin
    core_clk <= !core_clk;
  end

  // Let the lane clock hold each level for one to three steps, a period of
  // 1 to 3 core cycles with any phase. This covers the nominal 2.272 and a
  // lane fast enough to overflow the elastic buffer.
  (* anyseq *) logic lane_toggle;
  logic lane_rclk = 1'b0;
  logic [1:0] lane_level_steps = 2'd0;

  always @(posedge step) begin
    if (lane_level_steps == 2'd2 || lane_toggle) begin
      lane_rclk <= !lane_rclk;
      lane_level_steps <= 2'd0;
    end else begin
      lane_level_steps <= lane_level_steps + 2'd1;
    end
  end

  // free lane and spine inputs
  (* anyseq *) logic rst_lane_n;
  (* anyseq *) logic lane_valid;
  (* anyseq *) logic lane_start;
  (* anyseq *) logic [63:0] lane_data;
  (* anyseq *) logic ctl_enable;
  (* anyseq *) logic [11:0] ctl_slot_length;
  (* anyseq *) logic [11:0] ctl_window_start;
  (* anyseq *) logic [6:0] ctl_window_length;
  (* anyseq *) logic aln_arm;
  (* anyseq *) logic aln_start;
  (* anyseq *) logic aln_skip;
  (* anyseq *) logic aln_advance;
  (* anyseq *) logic core_reset_next;

  // Carry the top's core reset to the partition pin through the two
  // registers of the top, starting in reset as at power-up.
  logic top_reset = 1'b1;
  logic [1:0] chain_reset_n = 2'b00;

  always @(posedge core_clk) begin
    top_reset <= core_reset_next;
    chain_reset_n <= {chain_reset_n[0], !top_reset};
  end

  // hold every core reset for the specification's minimum
  logic [6:0] reset_cycles = 7'd0;

  always @(posedge core_clk) begin
    if (!top_reset) begin
      reset_cycles <= 7'd0;
    end else if (reset_cycles != 7'd127) begin
      reset_cycles <= reset_cycles + 7'd1;
    end
  end

  always @* begin
    if (top_reset && reset_cycles < 7'(RESET_CYCLES)) assume (core_reset_next);
  end

  // run the partition
  rxss_chain u_chain (
    .lane_rclk            (lane_rclk),
    .rst_lane_n           (rst_lane_n),
    .lane_valid           (lane_valid),
    .lane_start           (lane_start),
    .lane_data            (lane_data),
    .core_clk             (core_clk),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (1'b0),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (4'd0),
    .scan_out             (),
    .ctl_enable           (ctl_enable),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm),
    .aln_start            (aln_start),
    .aln_skip             (aln_skip),
    .aln_advance          (aln_advance),
    .aln_marker           (),
    .aln_credit           (),
    .aln_flush            (),
    .rec_valid            (),
    .rec_data             (),
    .sts_elastic_overflow (),
    .sts_deskew_overflow  (),
    .sts_lane_reset       ()
  );

  // The script connects these to the partition's core_reset register and
  // to the output of its elastic overflow synchronizer.
  logic core_reset_probe;
  logic elastic_overflow_probe;

  // The mutant loads elastic_overflow into sts_elastic_overflow in a cycle
  // of core_reset instead of 0, and the top reads the register in the next
  // cycle unless it is in reset itself.
  logic core_reset_last = 1'b1;
  logic elastic_overflow_last = 1'b0;

  always @(posedge core_clk) begin
    core_reset_last <= core_reset_probe;
    elastic_overflow_last <= elastic_overflow_probe;
  end

  // REACH claims that the flag never stands during a core reset, and its
  // failing trace shows the case that the mutant passes on.
  always @* begin
    if (REACH) begin
      assert (!(core_reset_probe && elastic_overflow_probe));
    end else if (!top_reset && core_reset_last) begin
      assert (!elastic_overflow_last);
    end
  end

endmodule
