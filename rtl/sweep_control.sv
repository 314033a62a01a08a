// Sweep sequencing and chain alignment

module sweep_control
  import rxss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        core_command_take,
  input  logic [1:0]  core_command_code,
  output logic        core_command_refused,

  input  logic [7:0]  chain_enable,
  input  logic [5:0]  sector_count,
  input  logic [4:0]  pass_count,
  input  logic [11:0] slot_length,
  input  logic [11:0] window_start,
  input  logic [6:0]  window_length,

  input  logic        link_busy,
  output logic        dump_go,

  input  logic [7:0]  aln_marker,
  input  logic [7:0]  aln_credit,
  input  logic [7:0]  aln_flush,
  input  logic [7:0]  sts_elastic_overflow,
  input  logic [7:0]  sts_deskew_overflow,

  output logic [7:0]  aln_arm,
  output logic [7:0]  aln_start,
  output logic [7:0]  aln_skip,
  output logic [7:0]  aln_advance,
  output logic [7:0]  ctl_enable,
  output logic [11:0] ctl_slot_length,
  output logic [11:0] ctl_window_start,
  output logic [6:0]  ctl_window_length,

  output logic        descriptor_push,
  output logic [4:0]  descriptor_sector,
  output logic        descriptor_first,
  output logic        descriptor_last,

  input  logic        field_written,
  input  logic        field_was_last,
  input  logic        ranker_done,
  output logic        ranker_clear,
  output logic        ranker_select,

  output logic        sweep_running,
  output logic [23:0] chain_flags
);

  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);
  localparam int STALL_WIDTH = $clog2(DROP_CYCLES);
  localparam logic [COUNT_WIDTH-1:0] WINDOW_LIMIT = COUNT_WIDTH'(1 + DESKEW_DEPTH + WINDOW_MARGIN);
  localparam logic [STALL_WIDTH-1:0] STALL_LAST = STALL_WIDTH'(DROP_CYCLES - 1);

  // Credits still in flight when a chain is skipped are ignored for this
  // many cycles. They cover the two register stages each way and the
  // partition's own write pipeline, and the partition discards half a field
  // after a skip, so no real credit falls inside.
  localparam int GUARD_CYCLES = 6;
  localparam int GUARD_WIDTH = $clog2(GUARD_CYCLES + 1);

  // The partition flushes its buffer two cycles after the top disarms it,
  // and the credits of its last writes arrive two cycles later again. A
  // start taken in the cycle after the disarm would count them, so the count
  // is held clear for two cycles after a start. The first credit of the new
  // sweep arrives later than that.
  localparam int START_GUARD_CYCLES = 2;

  logic [7:0] marker_in;
  logic [7:0] credit_in;
  logic [7:0] flush_in;
  logic [7:0] elastic_overflow_in;
  logic [7:0] deskew_overflow_in;
  logic [7:0] deskew_overflow_previous;

  logic start_request;
  logic dump_request;
  logic link_or_sweep_busy;
  logic window_fits;
  logic start_refused;
  logic start_go;

  logic [7:0] enable_mask;
  logic [5:0] sweep_sectors;
  logic [4:0] sweep_passes;
  logic sweep_armed;
  logic more_fields;
  logic report_done;
  logic [1:0] fields_in_flight;
  logic final_written;
  logic [4:0] sector_index;
  logic [4:0] pass_index;
  logic last_sector;
  logic last_pass;

  logic [7:0] armed;
  logic [7:0] marker_armed;
  logic window_open;
  logic open_now;
  logic all_marked;
  logic timeout;
  logic close_now;

  logic field_running;
  logic [13:0] remaining;
  logic [7:0] aligned;
  logic [7:0] blocking;
  logic advance_now;
  logic last_advance;
  logic [7:0] overflow_rise;
  logic [7:0] starting;
  logic [7:0] stall_drop;
  logic [7:0] drop;
  logic [7:0] skip_now;

  logic [COUNT_WIDTH-1:0] count [8];
  logic [7:0] count_zero;
  logic [7:0] count_full;
  logic [GUARD_WIDTH-1:0] guard [8];
  logic [STALL_WIDTH-1:0] stall [8];

  // register partition outputs at the spine edge
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_in <= '0;
      credit_in <= '0;
      flush_in <= '0;
      elastic_overflow_in <= '0;
      deskew_overflow_in <= '0;
      deskew_overflow_previous <= '0;
    end else begin
      marker_in <= aln_marker;
      credit_in <= aln_credit;
      flush_in <= aln_flush;
      elastic_overflow_in <= sts_elastic_overflow;
      deskew_overflow_in <= sts_deskew_overflow;
      deskew_overflow_previous <= deskew_overflow_in;
    end
  end

  // decide on a command
  // The configuration values come straight from the cfg registers. They are
  // stable while a command is in flight, so the window check below is only
  // bounded by the crossing's max delay, never sampled while it changes.
  assign start_request = core_command_take & (core_command_code == 2'd1);
  assign dump_request = core_command_take & (core_command_code == 2'd2);
  assign link_or_sweep_busy = sweep_running | link_busy;
  assign window_fits = ({1'b0, window_start} + {6'd0, window_length}) <= {1'b0, slot_length};
  assign start_refused = link_or_sweep_busy | (chain_enable == 8'd0) | ~window_fits;
  assign start_go = start_request & ~start_refused;
  assign core_command_refused = (start_request & start_refused) | (dump_request & link_or_sweep_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_go <= 1'b0;
      ranker_clear <= 1'b0;
    end else begin
      dump_go <= dump_request & ~link_or_sweep_busy;
      ranker_clear <= start_go;
    end
  end

  // latch the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_mask <= '0;
      sweep_sectors <= '0;
      sweep_passes <= '0;
      ctl_slot_length <= '0;
      ctl_window_start <= '0;
      ctl_window_length <= '0;
    end else if (start_go) begin
      enable_mask <= chain_enable;
      sweep_sectors <= sector_count;
      sweep_passes <= pass_count;
      ctl_slot_length <= slot_length;
      ctl_window_start <= window_start;
      ctl_window_length <= window_length;
    end
  end

  assign ctl_enable = enable_mask;

  // run the sweep
  // The chains are disarmed after the last advance of the last field, so
  // that a following field cannot fill and overflow a deskew buffer while
  // the report is selected. The sweep itself ends only when the report is
  // copied and no advance is left.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_running <= 1'b0;
      sweep_armed <= 1'b0;
      more_fields <= 1'b0;
      report_done <= 1'b0;
    end else if (start_go) begin
      sweep_running <= 1'b1;
      sweep_armed <= 1'b1;
      more_fields <= 1'b1;
      report_done <= 1'b0;
    end else begin
      if (close_now & last_sector & last_pass) begin
        more_fields <= 1'b0;
      end
      if (last_advance & ~more_fields) begin
        sweep_armed <= 1'b0;
      end
      if (ranker_done) begin
        report_done <= 1'b1;
      end
      if (~sweep_armed & (report_done | ranker_done)) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // count sectors and passes
  assign last_sector = ({1'b0, sector_index} + 6'd1) == sweep_sectors;
  assign last_pass = (pass_index + 5'd1) == sweep_passes;

  always_ff @(posedge clk) begin
    if (rst | start_go) begin
      sector_index <= '0;
      pass_index <= '0;
    end else if (close_now) begin
      if (last_sector) begin
        sector_index <= '0;
        pass_index <= pass_index + 5'd1;
      end else begin
        sector_index <= sector_index + 5'd1;
      end
    end
  end

  // push the field descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_push <= 1'b0;
    end else begin
      descriptor_push <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      descriptor_sector <= sector_index;
      descriptor_first <= pass_index == 5'd0;
      descriptor_last <= last_pass;
    end
  end

  // open and close the marker window
  assign armed = enable_mask & {8{sweep_armed}};
  assign marker_armed = marker_in & armed;
  assign open_now = more_fields & ~field_running & ~window_open & (marker_armed != 8'd0);
  assign all_marked = (marker_armed | ~armed) == 8'hff;

  // The limit is taken on every chain that shows its marker, so the window
  // closes on the chain that holds the most entries, whichever chain's
  // marker came first and whichever chain was reset inside the window.
  assign timeout = (marker_armed & count_full) != 8'd0;
  assign close_now = window_open & (all_marked | timeout);

  always_ff @(posedge clk) begin
    if (rst | ~sweep_armed) begin
      window_open <= 1'b0;
    end else if (open_now) begin
      window_open <= 1'b1;
    end else if (close_now) begin
      window_open <= 1'b0;
    end
  end

  // advance in lockstep
  assign blocking = aligned & count_zero;
  assign advance_now = field_running & (blocking == 8'd0);
  assign last_advance = advance_now & (remaining == 14'd1);

  always_ff @(posedge clk) begin
    if (rst | ~sweep_armed) begin
      field_running <= 1'b0;
    end else if (close_now) begin
      field_running <= 1'b1;
    end else if (last_advance) begin
      field_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      remaining <= {ctl_slot_length, 2'b00};
    end else if (advance_now) begin
      remaining <= remaining - 14'd1;
    end
  end

  // drop chains that stall or flush
  // A flush in the closing cycle has already emptied the buffer behind the
  // marker, so the chain is dropped with the start instead of being started
  // with no credit and stalling the field for DROP_CYCLES.
  assign overflow_rise = deskew_overflow_in & ~deskew_overflow_previous;
  assign starting = {8{close_now}} & marker_armed;
  assign drop = (aligned | starting) & (stall_drop | flush_in | overflow_rise);
  assign skip_now = ({8{close_now}} & ~marker_armed) | (aligned & stall_drop);

  always_ff @(posedge clk) begin
    if (rst | ~sweep_armed) begin
      aligned <= '0;
    end else if (close_now) begin
      aligned <= marker_armed & ~drop;
    end else if (last_advance) begin
      aligned <= '0;
    end else begin
      aligned <= aligned & ~drop;
    end
  end

  // keep a credit count per chain
  for (genvar chain = 0; chain < 8; chain++) begin : chain_credit
    logic clear;
    logic take;
    logic [COUNT_WIDTH-1:0] count_up;
    logic [COUNT_WIDTH-1:0] count_down;

    assign count_zero[chain] = count[chain] == '0;
    assign count_full[chain] = count[chain] >= WINDOW_LIMIT;
    assign stall_drop[chain] = blocking[chain] & (stall[chain] == STALL_LAST);
    assign take = advance_now & aligned[chain];
    assign count_up = count[chain] + 1'b1;
    assign count_down = count[chain] - 1'b1;

    // A flush also discards a credit of the same cycle, because the
    // partition's buffer reset wins over the write it came from.
    assign clear = ~armed[chain] | flush_in[chain] | skip_now[chain] | (guard[chain] != '0);

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        count[chain] <= '0;
      end else if (credit_in[chain] & ~take) begin
        count[chain] <= count_up;
      end else if (take & ~credit_in[chain]) begin
        count[chain] <= count_down;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        guard[chain] <= '0;
      end else if (skip_now[chain]) begin
        guard[chain] <= GUARD_WIDTH'(GUARD_CYCLES);
      end else if (start_go) begin
        guard[chain] <= GUARD_WIDTH'(START_GUARD_CYCLES);
      end else if (guard[chain] != '0) begin
        guard[chain] <= guard[chain] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | ~blocking[chain]) begin
        stall[chain] <= '0;
      end else begin
        stall[chain] <= stall[chain] + 1'b1;
      end
    end
  end

  // register the alignment outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      aln_arm <= '0;
      aln_start <= '0;
      aln_skip <= '0;
      aln_advance <= '0;
    end else begin
      aln_arm <= armed;
      aln_start <= {8{close_now}} & marker_armed;
      aln_skip <= skip_now;
      aln_advance <= {8{advance_now}};
    end
  end

  // select the beams after the last field
  // The descriptor carries only the pass flags, so the sweep's final field
  // is found by counting fields between their start and their bank write.
  // The queue holds two, which bounds the count.
  always_ff @(posedge clk) begin
    if (rst | start_go) begin
      fields_in_flight <= '0;
    end else if (descriptor_push & ~field_written) begin
      fields_in_flight <= fields_in_flight + 2'd1;
    end else if (field_written & ~descriptor_push) begin
      fields_in_flight <= fields_in_flight - 2'd1;
    end
  end

  assign final_written = field_written & field_was_last & ~more_fields & ~descriptor_push & (fields_in_flight == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ranker_select <= 1'b0;
    end else begin
      ranker_select <= final_written & sweep_running;
    end
  end

  // collect chain flags
  always_ff @(posedge clk) begin
    if (rst | start_go) begin
      chain_flags[7:0] <= '0;
    end else begin
      chain_flags[7:0] <= chain_flags[7:0] | (skip_now & enable_mask) | drop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_flags[23:8] <= '0;
    end else begin
      chain_flags[15:8] <= elastic_overflow_in;
      chain_flags[23:16] <= deskew_overflow_in;
    end
  end

endmodule
