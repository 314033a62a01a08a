// Deskew skip on a full buffer, by induction

module deskew_skip_induction_proof #(
  parameter int RESET_CYCLES = 60,
  parameter int LANE_RESET_CYCLES = 60,
  parameter bit REACH_FULL_WRITE = 0
) (
  input logic clock
);

  localparam int ROWS = 34;

  // Every time step is a core cycle. The lane side of the partition is left
  // out, because the elastic buffer model hands the deskew buffer its words.
  logic core_clk;

  assign core_clk = clock;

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

  // The script drives the elastic buffer model's read side from these, so
  // the deskew buffer sees any word with any start flag in any cycle.
  (* anyseq *) logic word_valid;
  (* anyseq *) logic word_start;

  // Chains 1 to 7 are free, but show a marker only where chain 0 could.
  (* anyseq *) logic [7:1] other_marker;
  (* anyseq *) logic [7:1] other_credit;
  (* anyseq *) logic [7:1] other_flush;
  (* anyseq *) logic [7:1] other_elastic_overflow;
  (* anyseq *) logic [7:1] other_deskew_overflow;

  // carry the core reset to the partition through the top's two registers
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

  // hold every lane reset for the minimum too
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

  // Keep the other chains' counts from wrapping. A count never exceeds its
  // buffer of 34 entries, which the claims below show for chain 0.
  always @* begin
    for (int chain = 1; chain < 8; chain++) begin
      if (t_counts[6*chain +: 6] >= 6'd62) assume (!other_credit[chain]);
    end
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
  logic marker_allowed = 1'b0;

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

  // run partition 0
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
    .aln_skip             (aln_skip[0]),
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

  // partition probes, connected by the script after flattening
  logic p_core_reset;
  logic p_lane_reset_previous;
  logic p_arm;
  logic p_skip;
  logic p_advance;
  logic [11:0] p_slot_length;
  logic [1:0] d_write_state;
  logic [13:0] d_entry_index;
  logic [13:0] d_field_last;
  logic [13:0] d_discard_last;
  logic [5:0] d_count;
  logic [5:0] d_write_pointer;
  logic [5:0] d_read_pointer;
  logic d_entry_marker;
  logic d_write_request;
  logic d_write_enable;
  logic d_full;
  logic d_head_marker;
  logic c_field_running;
  logic c_aligned;
  logic c_in_field;
  logic c_step;
  logic [11:0] c_tap;
  logic [2:0] c_slot;
  logic [11:0] c_slot_last_tap;

  // top probes
  logic [5:0] t_count_down;
  logic t_clear;
  logic t_take;
  logic [7:0] t_credit_in;
  logic [7:0] t_flush_in;
  logic [7:0] t_aligned;
  logic [7:0] t_skip_now;
  logic t_start_go;
  logic t_sweep_armed;
  logic t_sweep_running;
  logic t_window_open;
  logic t_close_now;
  logic t_field_running;
  logic [13:0] t_remaining;
  logic [7:0] t_enable_mask;
  logic [2:0] chain_guard;
  logic t_advance_now;
  logic [7:0] t_blocking;
  logic [7:0] t_overflow_in;
  logic [7:0] t_overflow_previous;
  logic [23:0] t_stall;
  logic [23:0] t_guard;
  logic [47:0] t_counts;

  always @(posedge core_clk) begin
    marker_allowed <= !c_in_field;
  end

  // Model the marker bits of the storage rows. The script cuts the head
  // marker from the clock-gated rows, so the model has one clock, and the
  // head marker follows this copy, which a row takes when its gate opens.
  logic [ROWS-1:0] marker_rows = '0;
  logic [ROWS-1:0] row_written;

  assign row_written = {{(ROWS-1){1'b0}}, d_write_enable} << d_write_pointer;

  always @(posedge core_clk) begin
    marker_rows <= (marker_rows & ~row_written)
                 | (row_written & {ROWS{d_entry_marker && d_write_state == 2'd1}});
  end

  always @* begin
    assume (d_head_marker == |(marker_rows & ({{(ROWS-1){1'b0}}, 1'b1} << d_read_pointer)));
  end

  // count the cycles of a running field without an advance
  logic [3:0] idle_cycles = 4'd0;

  always @(posedge core_clk) begin
    if (t_field_running && !t_advance_now) begin
      idle_cycles <= idle_cycles + 4'd1;
    end else begin
      idle_cycles <= 4'd0;
    end
  end

  // count the cycles since the top's last field and its last start
  logic [3:0] since_field = 4'd0;
  logic start_1 = 1'b0;
  logic start_2 = 1'b0;

  always @(posedge core_clk) begin
    if (top_reset) begin
      since_field <= 4'd15;
    end else if (t_field_running) begin
      since_field <= 4'd0;
    end else if (since_field != 4'd15) begin
      since_field <= since_field + 4'd1;
    end
    start_1 <= t_start_go;
    start_2 <= start_1;
  end

  // delay the top's view by the spine registers
  logic take_counted_1 = 1'b0;
  logic take_counted_2 = 1'b0;
  logic flush_1 = 1'b0;
  logic flush_2 = 1'b0;
  logic aligned_1 = 1'b0;
  logic aligned_2 = 1'b0;
  logic in_field_1 = 1'b0;
  logic in_field_2 = 1'b0;
  logic close_1 = 1'b0;
  logic close_2 = 1'b0;

  logic armed_1 = 1'b0;
  logic armed_2 = 1'b0;
  logic quiet_1 = 1'b0;

  always @(posedge core_clk) begin
    armed_1 <= armed;
    armed_2 <= armed_1;
    quiet_1 <= quiet;
    take_counted_1 <= t_take && !t_clear;
    take_counted_2 <= take_counted_1;
    flush_1 <= t_flush_in[0];
    flush_2 <= flush_1;
    aligned_1 <= t_aligned[0];
    aligned_2 <= aligned_1;
    in_field_1 <= c_in_field;
    in_field_2 <= in_field_1;
    close_1 <= t_close_now;
    close_2 <= close_1;
  end

  // derive the counts that the claims compare
  logic quiet;
  logic armed;
  logic flush_near;
  logic [5:0] top_count;
  logic [7:0] top_total;
  logic [14:0] field_entries;
  logic [14:0] top_field_entries;
  logic [14:0] steps;
  logic [14:0] advances_sent;
  logic [10:0] half_slot;

  assign quiet = !top_reset && chain_reset_n == 2'b11 && !p_core_reset;
  assign armed = t_enable_mask[0] && t_sweep_armed;
  assign flush_near = chain_flush || t_flush_in[0] || flush_1 || flush_2;
  assign top_count = t_count_down + 6'd1;
  assign top_total = {2'b00, top_count} + {7'd0, t_credit_in[0]} + {7'd0, chain_credit}
                   + {7'd0, take_counted_1} + {7'd0, take_counted_2};
  assign field_entries = {1'b0, p_slot_length, 2'b00};
  assign top_field_entries = {1'b0, ctl_slot_length, 2'b00};
  assign half_slot = p_slot_length[11:1];
  assign steps = (c_slot[0] ? {4'd0, half_slot} : 15'd0)
               + (c_slot[1] ? {3'd0, half_slot, 1'b0} : 15'd0)
               + (c_slot[2] ? {2'd0, half_slot, 2'b00} : 15'd0)
               + {4'd0, c_tap[11:1]};
  assign advances_sent = top_field_entries - {1'b0, t_remaining};

  logic [14:0] in_flight;

  assign in_flight = {14'd0, aln_advance[0]} + {14'd0, p_advance};

  // claims in every cycle
  always @* begin
    // the other chains' counts never wrap
    for (int chain = 1; chain < 8; chain++) begin
      assert (!(t_counts[6*chain +: 6] == 6'd63 && t_credit_in[chain]));
    end

    // a lane reset holds the buffer empty
    assert (!p_lane_reset_previous || (d_count == 6'd0 && d_write_state == 2'd0 && !c_aligned));

    // a flush has emptied the buffer
    assert (!chain_flush || (d_count == 6'd0 && (d_write_state == 2'd0 || d_write_state == 2'd3)));

    // an overflow reaches the top after its flush
    assert (!(t_overflow_in[0] && !t_overflow_previous[0]) || flush_1);

    // a field never waits more than DROP_CYCLES for an advance
    assert (idle_cycles <= 4'd8);

    // configuration within range
    assert (ctl_slot_length == 12'd0 || (ctl_slot_length >= 12'd384 && ctl_slot_length <= 12'd4094 && !ctl_slot_length[0]));
    assert (p_slot_length == 12'd0 || (p_slot_length >= 12'd384 && p_slot_length <= 12'd4094 && !p_slot_length[0]));

    // buffer state
    assert (d_count <= 6'(ROWS));
    assert (d_write_pointer < 6'(ROWS) && d_read_pointer < 6'(ROWS));
    assert ((d_count == 6'(ROWS) ? 6'd0 : d_count)
         == ((d_write_pointer >= d_read_pointer) ? d_write_pointer - d_read_pointer
                                                 : d_write_pointer + 6'(ROWS) - d_read_pointer));
    assert (!(d_write_state == 2'd0) || d_count == 6'd0);
    assert (!(d_write_state == 2'd3) || d_count == 6'd0);
    assert (!(d_write_state == 2'd0 || d_write_state == 2'd1) || d_entry_index == 14'd0);
    assert (!(d_write_state == 2'd2) || (d_entry_index >= 14'd1 && d_entry_index <= d_field_last));
    assert (!(d_write_state == 2'd3) || d_entry_index <= d_discard_last);

    // partition field
    assert (!c_aligned || c_field_running);
    assert (c_field_running || (c_tap == 12'd0 && c_slot == 3'd0));
    assert (!c_tap[0] && c_tap <= c_slot_last_tap);

    // the top's field
    assert (!t_sweep_armed || t_sweep_running);
    assert (!t_sweep_running || ctl_slot_length != 12'd0);
    assert (!t_field_running || t_sweep_armed);
    assert (!t_window_open || (t_sweep_armed && since_field >= 4'd5));
    assert (!(t_field_running && since_field != 4'd0) || (close_1 && {1'b0, t_remaining} == top_field_entries));
    assert (!t_aligned[0] || (t_field_running && armed && chain_guard == 3'd0));
    assert (!t_window_open || (!t_field_running && !c_in_field && !in_field_1 && !in_field_2 && !c_field_running));
    assert (!t_field_running || (t_remaining != 14'd0 && {1'b0, t_remaining} <= top_field_entries));
  end

  // reset values once a core reset has reached the partition
  always @* begin
    if ((top_reset && reset_cycles >= 7'd4) || (!top_reset && !quiet)) begin
      assert (!t_field_running && !c_field_running && !c_aligned && !p_arm);
      assert (d_count == 6'd0 && d_write_state == 2'd0);
    end
    if (top_reset && reset_cycles >= 7'd4) begin
      assert (!t_sweep_armed && !t_window_open && t_aligned == 8'd0 && chain_guard == 3'd0 && since_field == 4'd15);
    end
  end

  // claims once the resets have passed
  always @* begin
    if (quiet) begin
      // arm on its way to the partition
      assert (aln_arm[0] == armed_1);
      if (quiet_1) assert (p_arm == armed_2);
      if (p_arm && !aln_arm[0]) assert (since_field == 4'd1 && !t_sweep_armed);
      if (!p_arm && aln_arm[0]) assert (start_2 || !quiet_1);
      if (start_1) assert (chain_guard == 3'd2 && !t_window_open && !t_field_running);
      if (start_2) assert (chain_guard == 3'd1 && !t_field_running);

      // configuration copies
      if (t_field_running || c_field_running) begin
        assert (p_slot_length == ctl_slot_length && p_slot_length != 12'd0);
        assert (c_slot_last_tap == p_slot_length - 12'd2);
        assert (d_field_last == {p_slot_length, 2'b00} - 14'd1);
        assert (d_discard_last == {1'b0, p_slot_length, 1'b0} - 14'd1);
      end

      // field sync
      if (!t_field_running && since_field <= 4'd1) assert (c_field_running);
      if (t_field_running) begin
        assert (advances_sent == steps + in_flight);
        if (!close_1 && !close_2) assert (c_field_running);
      end else if (c_field_running) begin
        assert (steps + in_flight == field_entries && in_flight != 15'd0);
      end else begin
        assert (in_flight == 15'd0);
      end

      // alignment
      // A start can reach the partition just after an overflow emptied the
      // buffer, so the chain stays aligned on an empty buffer until its
      // next advance.
      if (!flush_near && c_field_running) begin
        assert (c_aligned == aligned_2 || (c_aligned && d_write_state == 2'd3 && d_count == 6'd0));
      end
      if (c_aligned && d_write_state == 2'd3) begin
        assert (in_flight != 15'd0 || {10'd0, d_entry_index} <= {10'd0, idle_cycles} + 14'd3);
      end

      // skip on its way to the partition, then an empty buffer
      if (chain_guard == 3'd6) assert (aln_skip[0]);
      if (chain_guard == 3'd5) assert (p_skip);
      // A lane reset that ends just after the skip lets the partition write
      // while the guard still drops its credits, so the count can fall up
      // to three entries below the buffer.
      if (chain_guard != 3'd0 && chain_guard <= 3'd4 && !start_1 && !start_2) begin
        assert (d_count <= 6'd4 - {3'd0, chain_guard});
      end
      if (start_2) assert (d_count == 6'd0);

      // credit count
      if (armed && chain_guard == 3'd0 && !flush_near) begin
        assert (top_total <= {2'b00, d_count} && {2'b00, d_count} <= top_total + 8'd3);
      end

      // buffer contents
      if (!(c_field_running && c_aligned)) begin
        assert (d_write_state == 2'd2 ? {8'd0, d_count} == d_entry_index : d_count == 6'd0);
      end else begin
        assert ((d_write_state == 2'd2 && {9'd0, d_count} + steps == {1'b0, d_entry_index})
             || (d_write_state == 2'd2 && {9'd0, d_count} + steps == field_entries + {1'b0, d_entry_index})
             || (d_write_state == 2'd1 && {9'd0, d_count} + steps == field_entries)
             || (d_write_state == 2'd3 && d_count == 6'd0 && (!aligned_2 || flush_near)));
      end
    end
  end

  // Every chain that blocks the advance has blocked since the last one,
  // because no chain loses its last credit without an advance.
  for (genvar chain = 0; chain < 8; chain++) begin : stall_claim
    always @* begin
      if (t_field_running && t_blocking[chain]) assert ({1'b0, t_stall[3*chain +: 3]} == idle_cycles);
      if (t_aligned[chain]) assert (t_field_running && t_enable_mask[chain] && t_guard[3*chain +: 3] == 3'd0);

      // A guard set by a skip runs out before the next window opens.
      if (t_guard[3*chain +: 3] >= 3'd2) begin
        assert (t_field_running || {2'b00, t_guard[3*chain +: 3]} + {1'b0, since_field} <= 5'd6 || (start_1 && t_guard[3*chain +: 3] == 3'd2));
      end
    end
  end

  // marker rows
  for (genvar row = 0; row < ROWS; row++) begin : row_claim
    logic [5:0] offset;
    logic marker_expected;

    assign offset = (6'(row) >= d_read_pointer) ? 6'(row) - d_read_pointer : 6'(row) + 6'(ROWS) - d_read_pointer;
    assign marker_expected = d_write_state == 2'd2 && d_entry_index <= {8'd0, d_count}
                          && {8'd0, offset} == {8'd0, d_count} - d_entry_index;

    always @* begin
      if (offset < d_count) assert (marker_rows[row] == marker_expected);
    end
  end

  // The mutant counts an overflow where the RTL does not only in a cycle
  // with a skip, a write request, a full buffer and the chain armed.
  // REACH_FULL_WRITE drops the skip, so the task shows a full write.
  always @* begin
    if (REACH_FULL_WRITE) begin
      assert (!(d_write_request && d_full && p_arm));
    end else begin
      assert (!(p_skip && d_write_request && d_full && p_arm));
    end
  end

endmodule
