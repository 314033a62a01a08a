// Chain partition

module rxss_chain #(
  parameter int DESKEW_DEPTH = rxss_pkg::DESKEW_DEPTH
) (
  input  logic        lane_rclk,
  input  logic        rst_lane_n,
  input  logic        lane_valid,
  input  logic        lane_start,
  input  logic [63:0] lane_data,
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        ctl_enable,
  input  logic [11:0] ctl_slot_length,
  input  logic [11:0] ctl_window_start,
  input  logic [6:0]  ctl_window_length,
  input  logic        aln_arm,
  input  logic        aln_start,
  input  logic        aln_skip,
  input  logic        aln_advance,
  output logic        aln_marker,
  output logic        aln_credit,
  output logic        aln_flush,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        sts_elastic_overflow,
  output logic        sts_deskew_overflow,
  output logic        sts_lane_reset
);

  // As rxss_pkg::BUFFER_DEPTH, at this partition's DESKEW_DEPTH
  localparam int BUFFER_DEPTH = DESKEW_DEPTH + 18;

  logic lane_clk;
  logic lane_rst_n;
  logic lane_rst;
  logic lane_reset_core_n;
  logic core_reset;
  logic lane_reset_seen;
  logic lane_reset_previous;
  logic buffer_reset;
  logic capture_valid;
  logic capture_start;
  logic [63:0] capture_data;
  logic word_valid;
  logic word_start;
  logic [63:0] word_data;
  logic word_take;
  logic elastic_overflow;
  logic arm;
  logic start;
  logic skip;
  logic advance;
  logic enable;
  logic [11:0] slot_length;
  logic [11:0] window_start;
  logic [6:0] window_length;
  logic credit;
  logic overflow_event;
  logic deskew_overflow;
  logic head_valid;
  logic head_marker;
  logic [31:0] head_data;
  logic pop;
  logic feed_valid;
  logic [15:0] feed_sample0;
  logic [15:0] feed_sample1;
  logic [7:0] feed_tag;
  logic correlator_valid;
  logic signed [16:0] correlator_c0_i;
  logic signed [16:0] correlator_c0_q;
  logic signed [16:0] correlator_c1_i;
  logic signed [16:0] correlator_c1_q;
  logic [7:0] correlator_tag;

  // Scan chains are stitched by the flow, and the only test control used
  // here is test_mode. scan_en and scan_in stay unconnected until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // select the lane clock
  clock_mux u_lane_clock_mux (
    .clk0    (lane_rclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (lane_clk)
  );

  // A core reset also resets the lane side, so that both sides of the
  // elastic buffer are flushed together.
  reset_sync u_lane_reset_sync (
    .clk        (lane_clk),
    .rst_n      (rst_lane_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_rst_n)
  );

  assign lane_rst = ~lane_rst_n;

  // see the lane reset in the core
  reset_sync u_lane_reset_core_sync (
    .clk        (core_clk),
    .rst_n      (rst_lane_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_core_n)
  );

  // register core resets locally
  always_ff @(posedge core_clk) begin
    core_reset <= ~rst_core_n;
    lane_reset_seen <= ~lane_reset_core_n;
    lane_reset_previous <= lane_reset_seen;
  end

  assign buffer_reset = core_reset | lane_reset_seen;

  // register spine inputs
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arm <= 1'b0;
      start <= 1'b0;
      skip <= 1'b0;
      advance <= 1'b0;
    end else begin
      arm <= aln_arm;
      start <= aln_start;
      skip <= aln_skip;
      advance <= aln_advance;
    end
  end

  always_ff @(posedge core_clk) begin
    enable <= ctl_enable;
    slot_length <= ctl_slot_length;
    window_start <= ctl_window_start;
    window_length <= ctl_window_length;
  end

  // lane side
  lane_capture u_capture (
    .clk           (lane_clk),
    .rst           (lane_rst),
    .lane_valid    (lane_valid),
    .lane_start    (lane_start),
    .lane_data     (lane_data),
    .capture_valid (capture_valid),
    .capture_start (capture_start),
    .capture_data  (capture_data)
  );

  elastic_buffer u_elastic (
    .write_clk   (lane_clk),
    .write_rst   (lane_rst),
    .write_valid (capture_valid),
    .write_start (capture_start),
    .write_data  (capture_data),
    .read_clk    (core_clk),
    .read_rst    (buffer_reset),
    .read_take   (word_take),
    .read_valid  (word_valid),
    .read_start  (word_start),
    .read_data   (word_data),
    .overflow    (elastic_overflow)
  );

  // core side
  deskew_buffer #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_deskew (
    .clk            (core_clk),
    .rst            (buffer_reset),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_start     (word_start),
    .word_data      (word_data),
    .word_take      (word_take),
    .arm            (arm),
    .skip           (skip),
    .slot_length    (slot_length),
    .credit         (credit),
    .overflow_event (overflow_event),
    .overflow       (deskew_overflow),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_data      (head_data),
    .pop            (pop)
  );

  chain_control u_control (
    .clk            (core_clk),
    .rst            (core_reset),
    .arm            (arm),
    .start          (start),
    .skip           (skip),
    .advance        (advance),
    .lane_reset     (lane_reset_seen),
    .overflow_event (overflow_event),
    .slot_length    (slot_length),
    .window_start   (window_start),
    .window_length  (window_length),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_data      (head_data),
    .pop            (pop),
    .marker         (aln_marker),
    .feed_valid     (feed_valid),
    .feed_sample0   (feed_sample0),
    .feed_sample1   (feed_sample1),
    .feed_tag       (feed_tag)
  );

  golay_correlator u_correlator (
    .clk        (core_clk),
    .rst        (core_reset),
    .test_mode  (test_mode),
    .in_valid   (feed_valid),
    .in_sample0 (feed_sample0),
    .in_sample1 (feed_sample1),
    .in_tag     (feed_tag),
    .out_valid  (correlator_valid),
    .out_c0_i   (correlator_c0_i),
    .out_c0_q   (correlator_c0_q),
    .out_c1_i   (correlator_c1_i),
    .out_c1_q   (correlator_c1_q),
    .out_tag    (correlator_tag)
  );

  energy_unit u_energy (
    .clk        (core_clk),
    .rst        (core_reset),
    .ctl_enable (enable),
    .in_valid   (correlator_valid),
    .in_c0_i    (correlator_c0_i),
    .in_c0_q    (correlator_c0_q),
    .in_c1_i    (correlator_c1_i),
    .in_c1_q    (correlator_c1_q),
    .in_tag     (correlator_tag),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data)
  );

  // Register the alignment outputs. An overflow flushes the buffer without
  // the top knowing, so it is reported on aln_flush like a lane reset to
  // keep the top's credit count equal to the buffer contents.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aln_credit <= 1'b0;
      aln_flush <= 1'b0;
      sts_elastic_overflow <= 1'b0;
      sts_deskew_overflow <= 1'b0;
      sts_lane_reset <= 1'b0;
    end else begin
      aln_credit <= credit;
      aln_flush <= (lane_reset_seen & ~lane_reset_previous) | overflow_event;
      sts_elastic_overflow <= elastic_overflow;
      sts_deskew_overflow <= deskew_overflow;
      sts_lane_reset <= lane_reset_seen;
    end
  end

endmodule
