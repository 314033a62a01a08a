// Deskew overflow in the cycle of a skip

module deskew_skip_overflow_proof #(
  parameter int RESET_CYCLES = 60,
  parameter int LANE_RESET_CYCLES = 60,
  parameter bit FREE_SKIP = 0,
  parameter bit REACH_OVERFLOW = 0,
  parameter bit REACH_SKIP_WRITE = 0,
  parameter bit COUNT_ONLY = 0,
  parameter bit ONE_CLOCK = 0
) (
  input logic clock
);

  // Run the core clock on the global time step. With ONE_CLOCK the core
  // clock is the input clock and every time step is a core cycle, for a
  // script that leaves no gated clock or latch in the model.
  (* gclk *) logic step;
  logic core_clk;
  logic core_clk_divided = 1'b0;

  always @(posedge step) begin
    core_clk_divided <= !core_clk_divided;
  end

  assign core_clk = ONE_CLOCK ? clock : core_clk_divided;

  // free spine and command inputs
  (* anyseq *) logic core_reset_next;
  (* anyseq *) logic lane_reset_next;
  (* anyseq *) logic core_command_take;
  (* anyseq *) logic [1:0] core_command_code;
  (* anyseq *) logic [7:0] chain_enable;
  (* anyseq *) logic [5:0] sector_count;
  (* anyseq *) logic [4:0] pass_count;
  (* anyseq *) logic [11:0] slot_length;
  (* anyseq *) logic [11:0] window_start;
  (* anyseq *) logic [6:0] window_length;
  (* anyseq *) logic link_busy;
  (* anyseq *) logic field_written;
  (* anyseq *) logic field_was_last;
  (* anyseq *) logic ranker_done;
  (* anyseq *) logic extra_skip;

  // The script drives the elastic buffer model's read side from these, so
  // the deskew buffer sees any word with any start flag in any cycle. That
  // covers every lane timing, idle clock and missing or early marker.
  (* anyseq *) logic word_valid;
  (* anyseq *) logic word_start;
  (* anyseq *) logic word_overflow;

  // Chains 1 to 7 are free but for one rule. Every partition begins its
  // field at the same start or skip and counts the same advances, so each
  // one hides its marker in the same cycles as chain 0, while its field runs.
  (* anyseq *) logic [7:1] other_marker;
  (* anyseq *) logic [7:1] other_credit;
  (* anyseq *) logic [7:1] other_flush;
  (* anyseq *) logic [7:1] other_elastic_overflow;
  (* anyseq *) logic [7:1] other_deskew_overflow;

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

  // Change the lane reset on core clock edges only and hold it for the
  // specification's minimum too. A lane reset of a few cycles lets the top
  // keep a chain aligned that its partition has already given up.
  logic lane_reset = 1'b0;
  logic [6:0] lane_reset_cycles = 7'd0;

  always @(posedge core_clk) begin
    lane_reset <= lane_reset_next;
    if (!lane_reset) begin
      lane_reset_cycles <= 7'd0;
    end else if (lane_reset_cycles != 7'd127) begin
      lane_reset_cycles <= lane_reset_cycles + 7'd1;
    end
  end

  always @* begin
    if (lane_reset && lane_reset_cycles < 7'(LANE_RESET_CYCLES)) assume (lane_reset_next);
  end

  // keep the registers within their ranges
  always @* begin
    assume (sector_count >= 6'd1 && sector_count <= 6'd32);
    assume (pass_count >= 5'd1 && pass_count <= 5'd16);
    assume (slot_length >= 12'd384 && slot_length <= 12'd4094 && !slot_length[0]);
    assume (window_start >= 12'd256 && window_start <= 12'd4094 && !window_start[0]);
    assume (window_length >= 7'd2 && window_length <= 7'd64 && !window_length[0]);
  end

  // run the top's sweep control
  logic [7:0] aln_arm;
  logic [7:0] aln_start;
  logic [7:0] aln_skip;
  logic [7:0] aln_advance;
  logic [7:0] ctl_enable;
  logic [11:0] ctl_slot_length;
  logic [11:0] ctl_window_start;
  logic [6:0] ctl_window_length;
  logic chain_marker;
  logic chain_credit;
  logic chain_flush;
  logic chain_elastic_overflow;
  logic chain_deskew_overflow;

  sweep_control u_sweep (
    .clk                  (core_clk),
    .rst                  (top_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (),
    .chain_enable         (chain_enable),
    .sector_count         (sector_count),
    .pass_count           (pass_count),
    .slot_length          (slot_length),
    .window_start         (window_start),
    .window_length        (window_length),
    .link_busy            (link_busy),
    .dump_go              (),
    .aln_marker           ({other_marker & {7{marker_allowed}}, chain_marker}),
    .aln_credit           ({other_credit, chain_credit}),
    .aln_flush            ({other_flush, chain_flush}),
    .sts_elastic_overflow ({other_elastic_overflow, chain_elastic_overflow}),
    .sts_deskew_overflow  ({other_deskew_overflow, chain_deskew_overflow}),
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
    .field_written        (field_written),
    .field_was_last       (field_was_last),
    .ranker_done          (ranker_done),
    .ranker_clear         (),
    .ranker_select        (),
    .sweep_running        (),
    .chain_flags          ()
  );

  // show the other markers only where chain 0 could show its own
  logic in_field_probe;
  logic marker_allowed = 1'b0;

  always @(posedge core_clk) begin
    marker_allowed <= !in_field_probe;
  end

  // FREE_SKIP lets a skip reach the partition in any cycle, as if the top
  // had no marker window.
  logic chain_skip;

  assign chain_skip = aln_skip[0] | (FREE_SKIP & extra_skip);

  // run partition 0 with its lane words from the elastic buffer model
  rxss_chain u_chain (
    .lane_rclk            (1'b0),
    .rst_lane_n           (!lane_reset),
    .lane_valid           (1'b0),
    .lane_start           (1'b0),
    .lane_data            (64'd0),
    .core_clk             (core_clk),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (1'b0),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (4'd0),
    .scan_out             (),
    .ctl_enable           (ctl_enable[0]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[0]),
    .aln_start            (aln_start[0]),
    .aln_skip             (chain_skip),
    .aln_advance          (aln_advance[0]),
    .aln_marker           (chain_marker),
    .aln_credit           (chain_credit),
    .aln_flush            (chain_flush),
    .rec_valid            (),
    .rec_data             (),
    .sts_elastic_overflow (chain_elastic_overflow),
    .sts_deskew_overflow  (chain_deskew_overflow),
    .sts_lane_reset       ()
  );

  // The script connects these to the deskew buffer's inputs and write
  // decision, and to the field flag of the chain control, after flattening.
  logic skip_probe;
  logic arm_probe;
  logic write_request_probe;
  logic full_probe;

  // The script connects these to the top's credit count of chain 0 (read
  // back from its decrement), its registered credit and flush, its take and
  // clear, and to the partition's pop and deskew buffer count.
  logic [5:0] top_count_down_probe;
  logic credit_in_probe;
  logic flush_in_probe;
  logic take_probe;
  logic clear_probe;
  logic pop_probe;
  logic [5:0] buffer_count_probe;

  // delay the take and the flush by the pipeline to the partition
  logic [1:0] take_delayed = 2'b00;
  logic [1:0] clear_delayed = 2'b00;
  logic [1:0] flush_delayed = 2'b00;

  always @(posedge core_clk) begin
    take_delayed <= {take_delayed[0], take_probe};
    clear_delayed <= {clear_delayed[0], clear_probe};
    flush_delayed <= {flush_delayed[0], flush_in_probe};
  end

  // The top never counts more entries than the partition holds. Its side
  // adds the credits in flight, unless the count is being cleared, and the
  // takes that the partition has not popped yet. A flush empties the buffer
  // first and is excused until the top has cleared its count.
  logic [5:0] top_count;
  logic [7:0] top_total;
  logic flush_pending;

  assign top_count = top_count_down_probe + 6'd1;
  assign top_total = {2'b00, top_count} + {7'd0, credit_in_probe & !clear_probe}
                   + {7'd0, chain_credit & !clear_probe} + {7'd0, take_delayed[0]} + {7'd0, take_delayed[1]};
  assign flush_pending = chain_flush | flush_in_probe | (flush_delayed != 2'b00);

  // With ONE_CLOCK the script cuts the deskew buffer's head marker from its
  // clock-gated storage rows, and it follows this model of their marker bits
  // instead. A row is written in the cycle in which its clock gate opens, and
  // holds its bit otherwise.
  logic write_enable_probe;
  logic [4:0] write_pointer_probe;
  logic [4:0] read_pointer_probe;
  logic entry_marker_probe;
  logic [1:0] write_state_probe;
  logic [31:0] marker_rows = '0;
  logic [31:0] row_written;
  logic head_marker_model;
  logic head_marker_probe;

  // Select the row with a mask rather than an if, because the script
  // connects the probes only after proc, which leaves an if on a probe
  // without its condition.
  assign row_written = {31'd0, write_enable_probe} << write_pointer_probe;

  always @(posedge core_clk) begin
    marker_rows <= (marker_rows & ~row_written)
                 | (row_written & {32{entry_marker_probe && write_state_probe == 2'd1}});
  end

  assign head_marker_model = marker_rows[read_pointer_probe];

  always @* begin
    if (ONE_CLOCK) assume (head_marker_probe == head_marker_model);
  end

  // The mutant counts an overflow where the RTL does not only in a cycle
  // with a skip, a write request, a full buffer and the chain armed.
  always @* begin
    if (REACH_OVERFLOW) begin
      assert (!(write_request_probe && full_probe && arm_probe));
    end else if (REACH_SKIP_WRITE) begin
      assert (!(skip_probe && write_request_probe && arm_probe));
    end else if (!FREE_SKIP) begin
      // Besides the count, every entry that the partition pops was taken by
      // the top two cycles before, in a cycle that did not clear its count.
      if (!top_reset && !flush_pending) assert (top_total <= {2'b00, buffer_count_probe});
      assert (!pop_probe || (take_delayed[1] && !clear_delayed[1]));
      if (!COUNT_ONLY) assert (!(skip_probe && write_request_probe && full_probe && arm_probe));
    end else begin
      assert (!(skip_probe && write_request_probe && full_probe && arm_probe));
    end
  end

endmodule
