// Field sequencing and correlator feed

module chain_control
  import rxss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        arm,
  input  logic        start,
  input  logic        skip,
  input  logic        advance,
  input  logic        lane_reset,
  input  logic        overflow_event,
  input  logic [11:0] slot_length,
  input  logic [11:0] window_start,
  input  logic [6:0]  window_length,
  input  logic        head_valid,
  input  logic        head_marker,
  input  logic [31:0] head_data,
  output logic        pop,
  output logic        marker,
  output logic        feed_valid,
  output logic [15:0] feed_sample0,
  output logic [15:0] feed_sample1,
  output logic [7:0]  feed_tag
);

  logic [11:0] slot_last_tap;
  logic [11:0] window_last;
  logic field_running;
  logic aligned;
  logic [11:0] tap;
  logic [2:0] slot;
  logic begin_field;
  logic in_field;
  logic aligned_now;
  logic step;
  logic slot_end;
  logic field_end;
  logic feed_member;
  logic feed_first;
  logic feed_last;
  logic [2:0] feed_slot;
  logic feed_good;
  logic feed_slot_start;
  logic clip_now;
  logic clip_slot;
  logic clip_accum;

  // derive slot and window limits
  always_ff @(posedge clk) begin
    slot_last_tap <= slot_length - 12'd2;
    window_last <= window_start + {5'd0, window_length} - 12'd2;
  end

  // A chain starts aligned only if it showed its marker and still has an
  // entry. Skip and lane reset drop it at once, while an overflow drops it
  // from the next cycle because the head is still valid until the flush.
  assign begin_field = ~field_running & (start | skip);
  assign in_field = field_running | begin_field;
  assign aligned_now = ((field_running & aligned) | (~field_running & start & marker)) & ~skip & ~lane_reset;
  assign step = advance & in_field;
  assign pop = step & aligned_now & head_valid;
  assign slot_end = tap == slot_last_tap;
  assign field_end = slot_end & (slot == 3'd7);

  // track the field
  always_ff @(posedge clk) begin
    if (rst) begin
      field_running <= 1'b0;
      aligned <= 1'b0;
    end else if (step & field_end) begin
      field_running <= 1'b0;
      aligned <= 1'b0;
    end else if (in_field) begin
      field_running <= 1'b1;
      aligned <= aligned_now & ~overflow_event & ~(step & ~head_valid);
    end else begin
      aligned <= 1'b0;
    end
  end

  // count taps and slots of each advance
  always_ff @(posedge clk) begin
    if (rst | ~in_field) begin
      tap <= '0;
      slot <= '0;
    end else if (step) begin
      if (slot_end) begin
        tap <= '0;
        slot <= slot + 3'd1;
      end else begin
        tap <= tap + 12'd2;
      end
    end
  end

  // show the marker while waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      marker <= 1'b0;
    end else begin
      marker <= ~in_field & arm & head_valid & head_marker;
    end
  end

  // register the entry and its tag
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      feed_sample0 <= pop ? head_data[15:0] : '0;
      feed_sample1 <= pop ? head_data[31:16] : '0;
      feed_member <= (tap >= window_start) & (tap <= window_last);
      feed_first <= tap == window_start;
      feed_last <= tap == window_last;
      feed_slot <= slot;
      feed_good <= pop;
      feed_slot_start <= tap == '0;
    end
  end

  // accumulate the clip flag over the slot
  assign clip_now = feed_sample0[7:0] == 8'h80
                  | feed_sample0[7:0] == 8'h7f
                  | feed_sample0[15:8] == 8'h80
                  | feed_sample0[15:8] == 8'h7f
                  | feed_sample1[7:0] == 8'h80
                  | feed_sample1[7:0] == 8'h7f
                  | feed_sample1[15:8] == 8'h80
                  | feed_sample1[15:8] == 8'h7f;
  assign clip_slot = clip_now | (clip_accum & ~feed_slot_start);

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      clip_accum <= clip_slot;
    end
  end

  // assemble the tag
  always_comb begin
    feed_tag = '0;
    feed_tag[TAG_MEMBER] = feed_member;
    feed_tag[TAG_FIRST] = feed_first;
    feed_tag[TAG_LAST] = feed_last;
    feed_tag[TAG_SLOT_MSB:TAG_SLOT_LSB] = feed_slot;
    feed_tag[TAG_GOOD] = feed_good;
    feed_tag[TAG_CLIP] = clip_slot;
  end

endmodule
