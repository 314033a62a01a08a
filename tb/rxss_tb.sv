// RXSS top-level testbench

module rxss_tb;

  // sizes
  localparam int LANES = 8;
  localparam int MAX_LINES = 131072;
  localparam int MAX_FIELDS = 2048;
  localparam int MAX_EVENTS = 512;
  localparam int REPORT_WORDS = 17;
  localparam int DUMP_WORDS = 4096;

  // clocks
  localparam real LANE_PERIOD_NS = 1000.0 / 440.0;
  localparam real CASE_LINE_NS = 2.272;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real SAMPLES_PER_NS = 4.0 / LANE_PERIOD_NS;
  localparam real WANDER_AMPLITUDE_NS = 0.15;
  localparam real TWO_PI = 6.283185307179586;

  // resets and time-outs
  localparam real POWER_UP_RESET_NS = 100.0;
  localparam real MIN_RESET_NS = 60.0;
  localparam real CORE_RESET_SEEN_NS = 30.0;
  localparam int ACCESS_TIMEOUT_CYCLES = 200;
  localparam real QUIET_NS = 2000.0;
  localparam real STREAM_ORIGIN_NS = 1500.0;
  localparam real OVERFLOW_POLL_NS = 300.0;

  // alignment bounds in entries
  localparam int DESKEW_DEPTH = 16;
  localparam int WINDOW_MARGIN = 4;
  localparam int ALIGNED_SAMPLES = 2 * DESKEW_DEPTH;
  localparam int SKIPPED_SAMPLES = 2 * (DESKEW_DEPTH + WINDOW_MARGIN + 4);

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CHAIN_ENABLE = 8'h03;
  localparam logic [7:0] REG_SECTOR_COUNT = 8'h04;
  localparam logic [7:0] REG_PASS_COUNT = 8'h05;
  localparam logic [7:0] REG_SLOT_LENGTH = 8'h06;
  localparam logic [7:0] REG_WINDOW_START = 8'h07;
  localparam logic [7:0] REG_WINDOW_LENGTH = 8'h08;
  localparam logic [7:0] REG_CHAIN_FLAGS = 8'h09;
  localparam logic [7:0] REG_UNLISTED = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h5258_5353;
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] START_REFUSED_AT_END = 32'd2;
  localparam logic [31:0] COMMAND_DUMP = 32'd2;
  localparam logic [31:0] REFUSAL_BITS = 32'h0000_0F00;

  // A dump entry whose flags word is all ones holds data that no sweep of the case defined.
  localparam logic [31:0] UNKNOWN_WORD = 32'hFFFF_FFFF;

  // event kinds
  localparam int EVENT_END = 0;
  localparam int EVENT_START = 1;
  localparam int EVENT_DUMP = 2;
  localparam int EVENT_WRITE = 3;
  localparam int EVENT_LANE_RESET = 4;
  localparam int EVENT_CORE_RESET = 5;
  localparam int EVENT_CFG_RESET = 6;
  localparam int EVENT_HOLD_READY = 7;
  localparam int EVENT_CHECK_STATUS = 8;
  localparam int EVENT_COMMAND_RESET = 9;
  localparam int EVENT_COMMAND_CFG_RESET = 10;

  // register port outcomes
  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABANDONED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  // ports
  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic [7:0] lane_rclk;
  logic [7:0] rst_lane_n;
  logic [7:0] lane_valid;
  logic [7:0] lane_start;
  logic [511:0] lane_data;
  logic cfg_clk = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
  logic [31:0] res_data;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // lane pins, one driver process each
  logic lane_clock [LANES] = '{default: 1'b0};
  logic lane_reset_n [LANES] = '{default: 1'b0};
  logic [65:0] lane_word [LANES] = '{default: '0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_pins
    assign lane_rclk[lane] = lane_clock[lane];
    assign rst_lane_n[lane] = lane_reset_n[lane];
    assign lane_valid[lane] = lane_word[lane][65];
    assign lane_start[lane] = lane_word[lane][64];
    assign lane_data[64*lane +: 64] = lane_word[lane][63:0];
  end

  rxss_top dut (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .lane_rclk  (lane_rclk),
    .rst_lane_n (rst_lane_n),
    .lane_valid (lane_valid),
    .lane_start (lane_start),
    .lane_data  (lane_data),
    .cfg_clk    (cfg_clk),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "";
  string case_root = "";
  string case_folder = "";
  string case_names [$];
  real case_origin_ns = 0.0;
  int case_index = 0;
  real core_period_ns = 1.0;
  int seed = 1;
  int stall_percent = 0;
  int shown_mismatches = 8;
  int shown_errors = 40;
  int pause_every = 0;
  int fast_lane = -1;
  real fast_period_ns = 1.6;
  bit fast_done = 1'b0;

  // case files
  logic [32:0] setup_file [32];
  logic [32:0] field_file [MAX_FIELDS * LANES];
  logic [32:0] event_file [MAX_EVENTS * 5];
  logic [67:0] lane_file [MAX_LINES];
  logic [32:0] expected_file [DUMP_WORDS];
  logic [65:0] stream [LANES * MAX_LINES];
  logic [31:0] setup [32] = '{default: '0};
  int field_line [MAX_FIELDS * LANES];
  int line_count = 0;
  int field_count = 0;
  int reports_expected = 0;
  int dumps_expected = 0;
  int event_count = 0;
  bit drift = 1'b0;
  logic [7:0] deskew_overflow_expected = 8'h00;
  real skew_ns [LANES] = '{default: 0.0};
  bit status_checked_by_events = 1'b0;

  // lane playback record
  real launch_ns [LANES * MAX_LINES];
  int launch_cycle [LANES * MAX_LINES];
  int lane_line [LANES] = '{default: -1};
  bit lanes_go = 1'b0;
  bit streams_go = 1'b0;
  real lane_first_ns [LANES] = '{default: 0.0};
  event lane0_launched;

  // bookkeeping
  int error_count = 0;
  int core_cycle = 0;
  real core_reset_fell_ns = 0.0;
  bit monitors_on = 1'b0;
  bit ready_held = 1'b0;
  int commands_sent = 0;
  int starts_sent = 0;
  int abandoned_accesses = 0;
  int frame_length = 0;
  logic [31:0] frame_words [DUMP_WORDS];
  int reports_received = 0;
  int dumps_received = 0;
  int frames_dropped = 0;
  bit bench_dump = 1'b0;
  int last_report_cycle = 0;
  int loose_entries = 0;
  int grow_chain = -1;
  bit tolerance_measured = 1'b0;
  int tolerance_samples = 0;
  real start_ack_ns [$];
  event command_reset_ended;

  // sweep that the bench expects to run
  bit sweep_active = 1'b0;
  bit refuse_next_start = 1'b0;
  real sweep_end_ns = 0.0;
  int sweep_first_field = 0;
  int next_field = 0;
  int dumps_taken = 0;

  // register shadow, and the refusal bits 11:8 that the bench can predict
  logic [31:0] shadow [256] = '{default: '0};
  logic [3:0] predicted_refusals = '0;

  // messages
  function automatic void note(input string message);
    $display("[%11.3f ns] %s", $realtime, message);
  endfunction

  // Name a choice through a string variable, since Verilator pads a ternary of literals.
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= shown_errors) begin
      $display("[%11.3f ns] ERROR: %s", $realtime, message);
    end else if (error_count == shown_errors + 1) begin
      $display("[%11.3f ns] ERROR: further errors are counted but not shown", $realtime);
    end
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // Compute every edge from absolute time, so that the wander has zero mean
  // and the long-run rate stays exactly 440 MHz. The first stream line of the
  // lane falls on a rising edge at its own delay plus a small start phase, so
  // that the skew at the ports is the case's skew.
  task automatic run_lane_clock(input int lane);
    real wander_ns;
    real angle;
    real nominal_ns;
    real target_ns;
    real half_ns;
    lane_first_ns[lane] = case_origin_ns + STREAM_ORIGIN_NS + skew_ns[lane] + real'($urandom_range(250, 0)) / 1000.0;
    wander_ns = 2500.0 + real'($urandom_range(2500, 0));
    angle = TWO_PI * real'($urandom_range(999, 0)) / 1000.0;
    nominal_ns = lane_first_ns[lane] - LANE_PERIOD_NS * $floor((lane_first_ns[lane] - case_origin_ns) / LANE_PERIOD_NS)
                 + LANE_PERIOD_NS;
    while (lanes_go) begin
      target_ns = nominal_ns;
      if (drift) begin
        target_ns = nominal_ns + WANDER_AMPLITUDE_NS * $sin(TWO_PI * nominal_ns / wander_ns + angle);
      end
      if (target_ns > $realtime) begin
        #(target_ns - $realtime);
      end
      lane_clock[lane] = ~lane_clock[lane];
      half_ns = LANE_PERIOD_NS / 2.0;
      if (lane == fast_lane && !fast_done) begin
        half_ns = fast_period_ns / 2.0;
      end
      nominal_ns = nominal_ns + half_ns;
    end
    lane_clock[lane] = 1'b0;
  endtask

  // run end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop here, since $finish lets the time step run on.
  task automatic give_up(input string message);
    fail(message);
    finish_run();
    #1;
  endtask

  // case files

  task automatic load_case();
    string path;
    int kind;

    // read setup
    foreach (setup_file[i]) setup_file[i] = {1'b1, 32'h0};
    path = {case_folder, "/setup.hex"};
    $readmemh(path, setup_file);
    foreach (setup_file[i]) begin
      if (setup_file[i][32]) begin
        give_up($sformatf("%s holds fewer than 32 words", path));
      end
      setup[i] = setup_file[i][31:0];
    end
    line_count = int'(setup[14]);
    field_count = int'(setup[15]);
    reports_expected = int'(setup[16]);
    dumps_expected = int'(setup[17]);
    drift = setup[18][0];
    deskew_overflow_expected = setup[19][7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      skew_ns[lane] = real'(setup[6 + lane]) / 1000.0;
    end
    if (line_count < 1 || line_count > MAX_LINES - 4096) begin
      give_up($sformatf("setup.hex asks for %0d lines, the bench holds %0d", line_count, MAX_LINES - 4096));
    end
    if (field_count > MAX_FIELDS) begin
      give_up($sformatf("setup.hex asks for %0d fields, the bench holds %0d", field_count, MAX_FIELDS));
    end
    note($sformatf("case %s: %0d lines, %0d fields, %0d reports, %0d dumps, drift %0d",
                   test_name, line_count, field_count, reports_expected, dumps_expected, drift));
    note($sformatf("enable %02h, sectors %0d, passes %0d, slot %0d, window %0d+%0d",
                   setup[0], setup[1], setup[2], setup[3], setup[4], setup[5]));

    // read lane streams
    for (int lane = 0; lane < LANES; lane++) begin
      for (int line = 0; line < MAX_LINES; line++) begin
        lane_file[line] = {4'b1000, 64'h0};
      end
      path = $sformatf("%s/lane_%0d.hex", case_folder, lane);
      $readmemh(path, lane_file);
      for (int line = 0; line < MAX_LINES; line++) begin
        if (line < line_count) begin
          if (lane_file[line][67:66] != 2'b00) begin
            give_up($sformatf("%s holds %0d lines, not %0d", path, line, line_count));
          end
          stream[lane * MAX_LINES + line] = lane_file[line][65:0];
        end else begin
          stream[lane * MAX_LINES + line] = '0;
        end
      end
    end

    // read fields
    foreach (field_file[i]) field_file[i] = {1'b1, 32'h0};
    if (field_count > 0) begin
      path = {case_folder, "/fields.hex"};
      $readmemh(path, field_file);
    end
    for (int index = 0; index < field_count * LANES; index++) begin
      if (field_file[index][32]) begin
        give_up($sformatf("fields.hex holds %0d words, not %0d", index, field_count * LANES));
      end
      field_line[index] = int'(field_file[index][31:0]);
    end

    // read events up to the end marker
    foreach (event_file[i]) event_file[i] = {1'b1, 32'h0};
    path = {case_folder, "/events.hex"};
    $readmemh(path, event_file);
    event_count = -1;
    for (int index = 0; index < MAX_EVENTS; index++) begin
      if (event_file[5 * index][32]) begin
        give_up("events.hex has no end event");
      end
      kind = int'(event_file[5 * index][31:0]);
      if (kind == EVENT_END) begin
        event_count = index;
        break;
      end
      if (kind > EVENT_COMMAND_CFG_RESET) begin
        give_up($sformatf("event %0d has unknown kind %0d", index, kind));
      end
      if (kind == EVENT_CHECK_STATUS) begin
        status_checked_by_events = 1'b1;
      end
    end
    if (event_count < 0) begin
      give_up($sformatf("events.hex holds more than %0d events", MAX_EVENTS));
    end
    note($sformatf("%0d events", event_count));
  endtask

  function automatic int marker_line(input int field, input int lane);
    return field_line[field * LANES + lane];
  endfunction

  function automatic real marker_ns(input int field, input int lane);
    return launch_ns[lane * MAX_LINES + marker_line(field, lane)];
  endfunction

  // Find the chain whose marker line moves furthest over the case against the others.
  function automatic int growing_chain();
    int growth [LANES];
    int least;
    int best;
    least = 0;
    best = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      growth[lane] = marker_line(field_count - 1, lane) - marker_line(0, lane);
      if (lane == 0 || growth[lane] < least) begin
        least = growth[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (growth[lane] > least && (best < 0 || growth[lane] > growth[best])) begin
        best = lane;
      end
    end
    return best;
  endfunction

  function automatic bit paused_before(input int lane, input int line);
    return pause_every > 0 && line > 0 && line % pause_every == 0 && line < line_count
           && stream[lane * MAX_LINES + line - 1][65] && stream[lane * MAX_LINES + line][65];
  endfunction

  // Give every lane its own processes, since an edge on a variable array index
  // inside an automatic task is not followed by Verilator.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    real drive_ns = 0.0;
    int line = 0;

    // run the clock while the case runs
    initial begin
      forever begin
        wait (lanes_go);
        run_lane_clock(lane);
      end
    end

    initial begin
      forever begin

        // find the edge of the lane's first line
        wait (streams_go);
        drive_ns = 0.1 + real'($urandom_range(700, 0)) / 1000.0;
        line = 0;
        @(posedge lane_clock[lane]);
        while ($realtime < lane_first_ns[lane] - LANE_PERIOD_NS / 2.0) begin
          @(posedge lane_clock[lane]);
        end

        // Present each line a little after its launch edge, inside the lane input window.
        while (streams_go) begin

          // Idle every lane for one clock before the same stream lines, so that the
          // skews stay as the case has them while the elastic buffers run empty.
          // Pause only between two valid lines, since two idle clocks in a row can
          // drop a chain from its field.
          if (paused_before(lane, line)) begin
            #(drive_ns);
            lane_word[lane] = '0;
            @(posedge lane_clock[lane]);
          end
          if (line < MAX_LINES) begin
            launch_ns[lane * MAX_LINES + line] = $realtime;
            launch_cycle[lane * MAX_LINES + line] = core_cycle;
          end
          #(drive_ns);
          lane_word[lane] = (line < line_count) ? stream[lane * MAX_LINES + line] : '0;
          lane_line[lane] = line;
          if (lane == 0) begin
            -> lane0_launched;
          end
          line++;
          @(posedge lane_clock[lane]);
        end
        lane_word[lane] = '0;
      end
    end
  end

  // register port

  typedef enum int {
    OP_WRITE,
    OP_READ_CHECK,
    OP_STATUS_CHECK,
    OP_CHAIN_FLAGS,
    OP_REGISTER_CHECK,
    OP_OVERFLOW_POLL,
    OP_BACK_TO_BACK,
    OP_COMMAND_RESET
  } op_kind_t;

  typedef struct {
    op_kind_t kind;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    int tag;
    string label;
  } register_op_t;

  register_op_t register_queue [$];
  bit register_busy = 1'b0;
  bit port_held = 1'b0;

  function automatic register_op_t make_op(input op_kind_t kind, input logic [7:0] address,
                                           input logic [31:0] value, input logic [31:0] mask,
                                           input int tag, input string label);
    register_op_t op;
    op.kind = kind;
    op.address = address;
    op.value = value;
    op.mask = mask;
    op.tag = tag;
    op.label = label;
    return op;
  endfunction

  function automatic void queue_op(input op_kind_t kind, input logic [7:0] address,
                                   input logic [31:0] value, input logic [31:0] mask,
                                   input int tag, input string label);
    register_queue.push_back(make_op(kind, address, value, mask, tag, label));
  endfunction

  function automatic void set_defaults();
    foreach (shadow[i]) shadow[i] = '0;
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_CHAIN_ENABLE] = 32'hFF;
    shadow[REG_SECTOR_COUNT] = 32'd32;
    shadow[REG_PASS_COUNT] = 32'd1;
    shadow[REG_SLOT_LENGTH] = 32'd384;
    shadow[REG_WINDOW_START] = 32'd256;
    shadow[REG_WINDOW_LENGTH] = 32'd64;
  endfunction

  function automatic bit value_allowed(input logic [7:0] address, input logic [31:0] value);
    case (address)
      REG_CHAIN_ENABLE: return value <= 32'hFF;
      REG_SECTOR_COUNT: return value >= 32'd1 && value <= 32'd32;
      REG_PASS_COUNT: return value >= 32'd1 && value <= 32'd16;
      REG_SLOT_LENGTH: return !value[0] && value >= 32'd384 && value <= 32'd4094;
      REG_WINDOW_START: return !value[0] && value >= 32'd256 && value <= 32'd4094;
      REG_WINDOW_LENGTH: return !value[0] && value >= 32'd2 && value <= 32'd64;
      default: return 1'b1;
    endcase
  endfunction

  // Find the line after the field's last valid word on a lane.
  function automatic int field_end_line(input int field, input int lane);
    int line;
    int words;
    line = marker_line(field, lane);
    words = 0;
    while (words < 2 * int'(shadow[REG_SLOT_LENGTH]) && line < line_count) begin
      words += int'(stream[lane * MAX_LINES + line][65]);
      line++;
    end
    return line;
  endfunction

  function automatic real planned_ns(input int lane, input int line);
    int pauses;
    pauses = 0;
    for (int point = pause_every; pause_every > 0 && point <= line; point += pause_every) begin
      pauses += int'(paused_before(lane, point));
    end
    return lane_first_ns[lane] + real'(line + pauses) * LANE_PERIOD_NS;
  endfunction

  function automatic bit link_busy();
    return frame_length > 0 || res_valid || dumps_taken > dumps_received;
  endfunction

  // Decide whether a start is taken and find the fields of its sweep, so that
  // a dump event knows when the sweep has ended.
  function automatic bit follow_start();
    logic [7:0] enable;
    int first;
    int count;
    int last;
    real latest;
    enable = shadow[REG_CHAIN_ENABLE][7:0];
    if (sweep_active || link_busy() || enable == 8'h00
        || shadow[REG_WINDOW_START] + shadow[REG_WINDOW_LENGTH] > shadow[REG_SLOT_LENGTH]) begin
      return 1'b0;
    end
    count = int'(shadow[REG_SECTOR_COUNT] * shadow[REG_PASS_COUNT]);
    first = -1;
    for (int field = next_field; field < field_count && first < 0; field++) begin
      latest = 0.0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (enable[lane] && stream[lane * MAX_LINES + marker_line(field, lane)][65:64] == 2'b11
            && planned_ns(lane, marker_line(field, lane)) > latest) begin
          latest = planned_ns(lane, marker_line(field, lane));
        end
      end
      if (latest >= $realtime) begin
        first = field;
      end
    end
    sweep_active = 1'b1;
    if (first < 0 || first + count > field_count) begin
      if (!port_held) begin
        note($sformatf("the sweep taken now has only %0d of its %0d fields in the case", field_count - next_field,
                       count));
      end
      sweep_end_ns = 1.0e12;
      return 1'b1;
    end
    last = first + count - 1;
    sweep_first_field = first;
    next_field = first + count;
    sweep_end_ns = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (enable[lane] && planned_ns(lane, field_end_line(last, lane)) > sweep_end_ns) begin
        sweep_end_ns = planned_ns(lane, field_end_line(last, lane));
      end
    end
    note($sformatf("sweep of fields %0d to %0d, the last ends near %0.1f ns", first, last, sweep_end_ns));
    return 1'b1;
  endfunction

  // Follow a write that was acknowledged.
  function automatic void apply_write(input logic [7:0] address, input logic [31:0] value);
    if (address >= REG_CHAIN_ENABLE && address <= REG_WINDOW_LENGTH) begin
      if (value_allowed(address, value)) begin
        shadow[address] = value;
      end else begin
        predicted_refusals[2] = 1'b1;
      end
    end else if (address == REG_STATUS) begin
      predicted_refusals = predicted_refusals & ~value[11:8];
    end else if (address == REG_COMMAND) begin
      if (value == COMMAND_START) begin
        commands_sent++;
        starts_sent++;
        start_ack_ns.push_back($realtime);
        // A start written just before the disarm is refused, although the
        // report has left, so the case marks it and the sweep is not followed.
        if (refuse_next_start) begin
          refuse_next_start = 1'b0;
        end else if (follow_start() && !port_held) begin
          register_queue.push_front(make_op(OP_READ_CHECK, REG_STATUS, 32'h1, 32'h1, 0, "SWEEP_RUNNING after a start"));
        end
      end else if (value == COMMAND_DUMP) begin
        commands_sent++;
        if (!sweep_active && !link_busy()) begin
          dumps_taken++;
          register_queue.push_front(make_op(OP_READ_CHECK, REG_STATUS, 32'h4, 32'h5, 0, "DUMP_LEAVING after a dump"));
        end
      end else begin
        predicted_refusals[3] = 1'b1;
      end
    end
  endfunction

  // Drive one transfer from a falling cfg_clk edge and wait for cfg_ack.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int outcome);
    int waited;
    bit command;
    bit core_reset_since_request;
    waited = 0;
    command = write && address == REG_COMMAND && (data == COMMAND_START || data == COMMAND_DUMP);
    core_reset_since_request = !rst_core_n;
    read_data = '0;
    outcome = ACCESS_TIMEOUT;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (rst_core_n) begin
        core_reset_since_request = 1'b0;
      end
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        outcome = ACCESS_DONE;
        if (command && core_reset_since_request) begin
          fail($sformatf("cfg_ack for command %0d while the core has been in reset since the request", data));
        end

        // The cfg side sees a core reset within 30 ns, and cfg_ack was raised half a cycle ago.
        if (command && !rst_core_n && $realtime - CFG_PERIOD_NS / 2.0 - core_reset_fell_ns > CORE_RESET_SEEN_NS) begin
          fail($sformatf("cfg_ack for command %0d %0.1f ns into a core reset", data,
                         $realtime - CFG_PERIOD_NS / 2.0 - core_reset_fell_ns));
        end
        break;
      end
      if (!rst_cfg_n) begin
        outcome = ACCESS_ABANDONED;
        break;
      end
      if (rst_core_n) begin
        waited++;
      end
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        break;
      end
    end
    cfg_req <= 1'b0;
    if (outcome == ACCESS_TIMEOUT) begin
      fail($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of address %02h", ACCESS_TIMEOUT_CYCLES,
                     pick(write, "a write", "a read"), address));
    end else if (outcome == ACCESS_ABANDONED) begin
      abandoned_accesses++;
      note($sformatf("%s of address %02h abandoned by the cfg reset", pick(write, "write", "read"), address));
    end else if (write) begin
      apply_write(address, data);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output int outcome);
    register_access(1'b0, address, '0, value, outcome);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, output int outcome);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused, outcome);
    if (outcome == ACCESS_DONE && unused != '0) begin
      fail($sformatf("cfg_rdata %08h on a write of address %02h, not zero", unused, address));
    end
  endtask

  function automatic void check_overflow_bits(input logic [31:0] flags, input string when);
    logic [7:0] allowed;
    allowed = (fast_lane >= 0) ? 8'(1 << fast_lane) : 8'h00;
    if ((flags[15:8] & ~allowed) != 8'h00 || (flags[23:16] & ~(allowed | deskew_overflow_expected)) != 8'h00) begin
      fail($sformatf("CHAIN_FLAGS %06h %s: elastic overflow %02h, deskew overflow %02h", flags[23:0], when,
                     flags[15:8], flags[23:16]));
    end
  endfunction

  // Keep cfg_req high over three transfers: a write of an unlisted address,
  // a read of it and a read of ID.
  task automatic back_to_back();
    logic [7:0] address [3];
    logic [31:0] expected [3];
    int index;
    int waited;
    address = '{REG_UNLISTED, REG_UNLISTED, REG_ID};
    expected = '{32'h0, 32'h0, ID_VALUE};
    index = 0;
    waited = 0;
    cfg_we <= 1'b1;
    cfg_addr <= address[0];
    cfg_wdata <= 32'hFFFF_FFFF;
    cfg_req <= 1'b1;
    while (index < 3 && waited < ACCESS_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1) begin
        if (cfg_rdata != expected[index]) begin
          fail($sformatf("back-to-back transfer %0d: cfg_rdata %08h, expected %08h", index, cfg_rdata,
                         expected[index]));
        end
        index++;
        waited = 0;
        if (index < 3) begin
          cfg_we <= 1'b0;
          cfg_addr <= address[index];
          cfg_wdata <= '0;
        end
      end
    end
    cfg_req <= 1'b0;
    if (index < 3) begin
      fail($sformatf("back-to-back transfer %0d got no cfg_ack", index));
    end else begin
      note("three back-to-back transfers served");
    end
  endtask

  task automatic execute(input register_op_t op);
    logic [31:0] value;
    int outcome;
    logic [31:0] programmed [256];
    logic [31:0] defaults [256];
    case (op.kind)
      OP_WRITE: begin
        write_register(op.address, op.value, outcome);
        if (outcome == ACCESS_DONE && op.label != "") begin
          note($sformatf("%s taken", op.label));
        end
      end

      OP_READ_CHECK: begin
        read_register(op.address, value, outcome);
        if (outcome == ACCESS_DONE && (value & op.mask) != (op.value & op.mask)) begin
          fail($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", op.label, op.address,
                         value, op.value, op.mask));
        end else if (outcome == ACCESS_DONE && op.tag != 0) begin
          note($sformatf("%s served", op.label));
        end
      end

      OP_STATUS_CHECK: begin
        read_register(REG_STATUS, value, outcome);
        if (outcome == ACCESS_DONE) begin
          if (value[11:8] != op.value[3:0]) begin
            fail($sformatf("STATUS %08h: refusal bits %1h, expected %1h", value, value[11:8], op.value[3:0]));
          end else begin
            note($sformatf("STATUS refusal bits %1h as expected", value[11:8]));
          end
          if (op.value[3:2] != predicted_refusals[3:2]) begin
            note($sformatf("warning: the case expects refusal bits %1h, the register writes give %1h for bits 11:10",
                           op.value[3:0], predicted_refusals));
          end
          @(negedge cfg_clk);
          write_register(REG_STATUS, REFUSAL_BITS, outcome);
        end
      end

      OP_CHAIN_FLAGS: begin
        read_register(REG_CHAIN_FLAGS, value, outcome);
        if (outcome == ACCESS_DONE) begin
          if (starts_sent != op.tag) begin
            note($sformatf("CHAIN_FLAGS %06h read after the next start, skipped bits not compared", value[23:0]));
          end else if (value[7:0] != op.value[7:0]) begin
            fail($sformatf("CHAIN_FLAGS %06h after %s: skipped chains %02h, expected %02h", value[23:0], op.label,
                           value[7:0], op.value[7:0]));
          end else begin
            note($sformatf("CHAIN_FLAGS %06h after %s", value[23:0], op.label));
          end
          check_overflow_bits(value, {"after ", op.label});
        end
      end

      OP_REGISTER_CHECK: begin
        for (logic [7:0] address = REG_CHAIN_ENABLE; address <= REG_WINDOW_LENGTH; address++) begin
          read_register(address, value, outcome);
          if (outcome != ACCESS_DONE) begin
            break;
          end
          if (value != shadow[address]) begin
            fail($sformatf("%s: address %02h reads %08h, expected %08h", op.label, address, value, shadow[address]));
          end
          @(negedge cfg_clk);
        end
        if (outcome == ACCESS_DONE) begin
          note($sformatf("%s: configuration registers as expected", op.label));
        end
      end

      OP_OVERFLOW_POLL: begin
        read_register(REG_CHAIN_FLAGS, value, outcome);
        if (outcome == ACCESS_DONE && value[8 + fast_lane]) begin
          fast_done = 1'b1;
          note($sformatf("CHAIN_FLAGS %06h: lane %0d elastic buffer overflowed, lane back to 440 MHz", value[23:0],
                         fast_lane));
        end
      end

      OP_BACK_TO_BACK: begin
        back_to_back();
      end

      // cfg_req rises in this time step, so the reset is timed from now
      OP_COMMAND_RESET: begin
        programmed = shadow;
        fork
          begin
            automatic real delay_ns = real'(op.tag) / 1000.0;
            #(delay_ns);
            note($sformatf("core reset %0.1f ns after the request of command %0d", delay_ns, op.value));
            pulse_core_reset(MIN_RESET_NS);
            -> command_reset_ended;
          end
        join_none
        write_register(REG_COMMAND, op.value, outcome);
        if (outcome == ACCESS_DONE) begin
          note($sformatf("%s taken", op.label));
        end

        // The core took the command before a cfg reset abandoned its transfer,
        // so follow it with the configuration programmed before that reset.
        if (outcome == ACCESS_ABANDONED) begin
          note($sformatf("%s abandoned, the core must still execute it", op.label));
          defaults = shadow;
          shadow = programmed;
          apply_write(REG_COMMAND, op.value);
          shadow = defaults;
        end
      end

      default: begin
        fail("unknown register operation");
      end
    endcase
  endtask

  task automatic register_worker();
    register_op_t op;
    forever begin
      @(negedge cfg_clk);
      if (rst_cfg_n && !port_held && register_queue.size() > 0) begin
        register_busy = 1'b1;
        op = register_queue.pop_front();
        execute(op);
      end
      register_busy = register_queue.size() > 0;
    end
  endtask

  // Hold a dump until the report of the sweep that has just ended has left.
  task automatic queue_dump_after_report();
    while (sweep_active) begin
      @(posedge core_clk);
    end
    queue_op(OP_WRITE, REG_COMMAND, COMMAND_DUMP, '0, 0, "dump command");
  endtask

  // resets

  // Check the port right after every reset, ahead of anything queued.
  function automatic void queue_probe(input string label);
    register_queue.push_front(make_op(OP_READ_CHECK, REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1,
                                      {"first access after the ", label}));
  endfunction

  task automatic pulse_lane_reset(input int lane, input real length_ns);
    if (length_ns < MIN_RESET_NS) begin
      note($sformatf("lane %0d reset of %0.1f ns is below the minimum of %0.1f ns", lane, length_ns, MIN_RESET_NS));
    end
    note($sformatf("lane %0d reset for %0.1f ns", lane, length_ns));
    lane_reset_n[lane] = 1'b0;
    #(length_ns);
    lane_reset_n[lane] = 1'b1;
    queue_probe($sformatf("lane %0d reset", lane));
  endtask

  task automatic pulse_core_reset(input real length_ns);
    if (length_ns < MIN_RESET_NS) begin
      note($sformatf("core reset of %0.1f ns is below the minimum of %0.1f ns", length_ns, MIN_RESET_NS));
    end
    note($sformatf("core reset for %0.1f ns, %0d commands sent so far (toggle %0d)", length_ns, commands_sent,
                   commands_sent % 2));
    rst_core_n = 1'b0;
    if (sweep_active) begin
      note($sformatf("sweep of fields %0d on aborted", sweep_first_field));
      sweep_active = 1'b0;
      next_field = sweep_first_field;
    end
    #(length_ns);
    rst_core_n = 1'b1;
    register_queue.push_front(make_op(OP_REGISTER_CHECK, '0, '0, '0, 0, "after the core reset"));
    queue_probe("core reset");
  endtask

  task automatic pulse_cfg_reset(input real length_ns);
    if (length_ns < MIN_RESET_NS) begin
      note($sformatf("cfg reset of %0.1f ns is below the minimum of %0.1f ns", length_ns, MIN_RESET_NS));
    end
    note($sformatf("cfg reset for %0.1f ns, %0d commands sent so far (toggle %0d)", length_ns, commands_sent,
                   commands_sent % 2));
    rst_cfg_n = 1'b0;
    set_defaults();
    predicted_refusals = '0;
    #(length_ns);
    rst_cfg_n = 1'b1;
    register_queue.push_front(make_op(OP_REGISTER_CHECK, '0, '0, '0, 0, "after the cfg reset"));
    queue_probe("cfg reset");
  endtask

  task automatic hold_ready_low(input real length_ns);
    note($sformatf("res_ready held low for %0.1f ns", length_ns));
    ready_held = 1'b1;
    #(length_ns / 2.0);

    // check the status of a frame that waits
    if (res_valid && dumps_taken > dumps_received) begin
      register_queue.push_front(make_op(OP_READ_CHECK, REG_STATUS, 32'h4, 32'h7, 0, "DUMP_LEAVING while stalled"));
    end else if (res_valid) begin
      register_queue.push_front(make_op(OP_READ_CHECK, REG_STATUS, 32'h2, 32'h7, 0, "REPORT_LEAVING while stalled"));
    end
    #(length_ns / 2.0);
    ready_held = 1'b0;
  endtask

  // events

  task automatic play_events();
    int kind;
    int target;
    int field;
    int offset;
    logic [31:0] argument;
    int at_line;
    for (int index = 0; index < event_count; index++) begin
      kind = int'(event_file[5 * index][31:0]);
      target = int'(event_file[5 * index + 1][31:0]);
      field = int'(event_file[5 * index + 2][31:0]);
      offset = int'(event_file[5 * index + 3][31:0]);
      argument = event_file[5 * index + 4][31:0];
      if (field < 0 || field >= field_count) begin
        fail($sformatf("event %0d names field %0d of %0d", index, field, field_count));
        continue;
      end
      at_line = marker_line(field, 0) + offset;
      while (lane_line[0] < at_line) begin
        @(lane0_launched);
      end
      case (kind)
        EVENT_START: begin
          note($sformatf("event %0d: start command, line %0d%s", index, at_line,
                         pick(argument == START_REFUSED_AT_END, ", refused as the sweep ends", "")));
          refuse_next_start = argument == START_REFUSED_AT_END;
          queue_op(OP_WRITE, REG_COMMAND, COMMAND_START, '0, 0, "start command");
        end
        EVENT_DUMP: begin
          if (sweep_active && $realtime >= sweep_end_ns) begin
            note($sformatf("event %0d: dump command once the report has left, line %0d", index, at_line));
            fork
              queue_dump_after_report();
            join_none
          end else begin
            note($sformatf("event %0d: dump command, line %0d", index, at_line));
            queue_op(OP_WRITE, REG_COMMAND, COMMAND_DUMP, '0, 0, "dump command");
          end
        end
        EVENT_WRITE: begin
          note($sformatf("event %0d: write %08h to address %02h, line %0d", index, argument, target, at_line));
          queue_op(OP_WRITE, 8'(target), argument, '0, 0, $sformatf("write of %08h to %02h", argument, target));
        end
        EVENT_LANE_RESET: begin
          if (target < 0 || target >= LANES) begin
            fail($sformatf("event %0d resets lane %0d", index, target));
          end else begin
            automatic int lane = target;
            automatic real length_ns = real'(argument);
            fork
              pulse_lane_reset(lane, length_ns);
            join_none
          end
        end
        EVENT_CORE_RESET: begin
          automatic real length_ns = real'(argument);
          fork
            pulse_core_reset(length_ns);
          join_none
        end
        EVENT_CFG_RESET: begin
          automatic real length_ns = real'(argument);
          fork
            pulse_cfg_reset(length_ns);
          join_none
        end
        EVENT_HOLD_READY: begin
          automatic real length_ns = real'(argument);
          fork
            hold_ready_low(length_ns);
          join_none
        end
        EVENT_CHECK_STATUS: begin
          note($sformatf("event %0d: STATUS check, line %0d", index, at_line));
          queue_op(OP_STATUS_CHECK, REG_STATUS, argument, '0, 0, "");
        end
        EVENT_COMMAND_RESET: begin
          note($sformatf("event %0d: command %0d with a core reset %0d ps after its request, line %0d", index, target,
                         argument, at_line));
          queue_op(OP_COMMAND_RESET, REG_COMMAND, 32'(target), '0, int'(argument),
                   $sformatf("command %0d across a core reset", target));
        end
        EVENT_COMMAND_CFG_RESET: begin
          automatic real gap_ns = real'(argument) / 1000.0;
          note($sformatf("event %0d: cfg reset %0.1f ns after the core reset of that command, line %0d", index,
                         gap_ns, at_line));
          fork
            begin
              @(command_reset_ended);
              #(gap_ns);
              pulse_cfg_reset(MIN_RESET_NS);
            end
          join_none
        end
        default: begin
          fail($sformatf("event %0d has kind %0d", index, kind));
        end
      endcase
    end
  endtask

  // result link

  always @(negedge core_clk) begin
    if (ready_held) begin
      res_ready = 1'b0;
    end else if (stall_percent > 0) begin
      res_ready = $urandom_range(99, 0) >= stall_percent;
    end else begin
      res_ready = 1'b1;
    end
  end

  function automatic bit load_expected(input string name, input int words);
    string path;
    path = $sformatf("%s/%s", case_folder, name);
    foreach (expected_file[i]) expected_file[i] = {1'b1, 32'h0};
    $readmemh(path, expected_file);
    for (int word = 0; word < words; word++) begin
      if (expected_file[word][32]) begin
        fail($sformatf("%s holds %0d words, not %0d", path, word, words));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void compare_report(input int index);
    int mismatches;
    logic [31:0] expected;
    logic [31:0] actual;
    mismatches = 0;
    if (index >= reports_expected) begin
      fail($sformatf("report %0d arrived, the case expects only %0d", index, reports_expected));
      return;
    end
    if (!load_expected($sformatf("report_%0d.hex", index), REPORT_WORDS)) begin
      return;
    end
    for (int word = 0; word < REPORT_WORDS; word++) begin
      expected = expected_file[word][31:0];
      actual = frame_words[word];
      // A chain at a skew between the two bounds may be skipped, which sets its flag.
      if (word == 0 && grow_chain >= 0 && actual[grow_chain]) begin
        expected[grow_chain] = 1'b1;
      end
      if (actual != expected) begin
        mismatches++;
        if (mismatches <= shown_mismatches) begin
          fail($sformatf("report %0d word %0d: expected %08h, got %08h", index, word, expected, actual));
        end
      end
    end
    if (mismatches > shown_mismatches) begin
      fail($sformatf("report %0d: %0d words differ in all", index, mismatches));
    end
    if (mismatches == 0) begin
      note($sformatf("report %0d: all %0d words match, %0d beams, chain flags %02h", index, REPORT_WORDS,
                     frame_words[0][15:12], frame_words[0][7:0]));
    end
    queue_op(OP_CHAIN_FLAGS, REG_CHAIN_FLAGS, {24'h0, frame_words[0][7:0]}, '0, starts_sent,
             $sformatf("report %0d", index));
  endfunction

  // Tell from the case's own delays and lines whether the growing chain's
  // marker of a field lies between the deskew bounds.
  function automatic bit between_bounds(input int field);
    real earliest;
    real lateness;
    if (field >= field_count) begin
      return 1'b0;
    end
    earliest = 1.0e12;
    for (int lane = 0; lane < LANES; lane++) begin
      if (setup[0][lane] && skew_ns[lane] + real'(marker_line(field, lane)) * CASE_LINE_NS < earliest) begin
        earliest = skew_ns[lane] + real'(marker_line(field, lane)) * CASE_LINE_NS;
      end
    end
    lateness = (skew_ns[grow_chain] + real'(marker_line(field, grow_chain)) * CASE_LINE_NS - earliest)
               / (CASE_LINE_NS / 2.0);
    return lateness > real'(DESKEW_DEPTH) && lateness < real'(DESKEW_DEPTH + WINDOW_MARGIN + 4);
  endfunction

  // Decide per field whether the growing chain was aligned, from its dump entries.
  function automatic void measure_tolerance();
    bit aligned [MAX_FIELDS];
    real skew_samples [MAX_FIELDS];
    real earliest;
    int address;
    real limit;
    bit all_below;
    int sectors;
    sectors = int'(shadow[REG_SECTOR_COUNT]);
    if (grow_chain < 0 || field_count == 0 || field_count > sectors) begin
      fail($sformatf("tolerance needs one pass with a growing chain: %0d fields, %0d sectors, chain %0d",
                     field_count, sectors, grow_chain));
      return;
    end
    for (int field = 0; field < field_count; field++) begin
      earliest = marker_ns(field, grow_chain);
      for (int lane = 0; lane < LANES; lane++) begin
        if (setup[0][lane] && marker_ns(field, lane) < earliest) begin
          earliest = marker_ns(field, lane);
        end
      end
      skew_samples[field] = (marker_ns(field, grow_chain) - earliest) * SAMPLES_PER_NS;
      aligned[field] = 1'b1;
      for (int slot = 0; slot < 8; slot++) begin
        address = field * 8 + slot;
        if (!frame_words[(address * LANES + grow_chain) * 2 + 1][7]) begin
          aligned[field] = 1'b0;
        end
      end
      note($sformatf("tolerance field %0d: chain %0d skew %0.1f samples, %s", field, grow_chain,
                     skew_samples[field], pick(aligned[field], "aligned", "skipped")));
      if (!aligned[field] && skew_samples[field] <= real'(ALIGNED_SAMPLES)) begin
        fail($sformatf("field %0d skipped at a skew of %0.1f samples, within the %0d that must align", field,
                       skew_samples[field], ALIGNED_SAMPLES));
      end
      if (aligned[field] && skew_samples[field] >= real'(SKIPPED_SAMPLES)) begin
        fail($sformatf("field %0d aligned at a skew of %0.1f samples, past the %0d that must skip", field,
                       skew_samples[field], SKIPPED_SAMPLES));
      end
    end
    limit = 0.0;
    for (int field = 0; field < field_count; field++) begin
      if (aligned[field] && skew_samples[field] > limit) begin
        all_below = 1'b1;
        for (int other = 0; other < field_count; other++) begin
          if (!aligned[other] && skew_samples[other] <= skew_samples[field]) begin
            all_below = 1'b0;
          end
        end
        if (all_below) begin
          limit = skew_samples[field];
        end
      end
    end
    tolerance_samples = $rtoi(limit);
    tolerance_measured = 1'b1;
  endfunction

  function automatic void compare_dump(input int index);
    int mismatches;
    int entry;
    logic [31:0] expected;
    logic [31:0] actual;
    mismatches = 0;
    if (index >= dumps_expected) begin
      fail($sformatf("dump %0d arrived, the case expects only %0d", index, dumps_expected));
      return;
    end
    if (!load_expected($sformatf("dump_%0d.hex", index), DUMP_WORDS)) begin
      return;
    end
    for (int word = 0; word < DUMP_WORDS; word++) begin
      expected = expected_file[word][31:0];
      actual = frame_words[word];
      entry = word / 2;

      // skip entries that no sweep of the case defined
      if (expected_file[2 * entry + 1][31:0] == UNKNOWN_WORD) begin
        continue;
      end

      // Between the deskew bounds the growing chain may be skipped instead, with
      // chain error and nothing else in its entries.
      if (grow_chain >= 0 && entry % LANES == grow_chain && between_bounds(entry / LANES / 8)
          && frame_words[2 * entry] == 32'h0 && frame_words[2 * entry + 1] == 32'h0000_0020) begin
        if (word % 2 == 1 && expected_file[word][31:0] != 32'h0000_0020) begin
          loose_entries++;
        end
        continue;
      end

      if (actual != expected) begin
        mismatches++;
        if (mismatches <= shown_mismatches) begin
          fail($sformatf("dump %0d word %0d (address %0d, chain %0d, %s): expected %08h, got %08h", index, word,
                         entry / LANES, entry % LANES, pick(word % 2 == 1, "flags", "energy"), expected, actual));
        end
      end
    end
    if (mismatches > shown_mismatches) begin
      fail($sformatf("dump %0d: %0d words differ in all", index, mismatches));
    end
    if (mismatches == 0) begin
      note($sformatf("dump %0d: all %0d words match", index, DUMP_WORDS));
    end
    if (test_name == "tolerance" && index == dumps_expected - 1) begin
      measure_tolerance();
    end
  endfunction

  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [31:0] held_data = '0;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if ($isunknown({res_valid, res_last})) begin
        fail($sformatf("res_valid %b, res_last %b after reset", res_valid, res_last));
      end

      // hold while stalled
      if (held_valid && rst_core_n) begin
        if (!res_valid) begin
          fail("res_valid fell while res_ready was low");
        end else if (res_data != held_data || res_last != held_last) begin
          fail($sformatf("res_data %08h/%b changed to %08h/%b while stalled", held_data, held_last, res_data,
                         res_last));
        end
      end

      // drop a frame cut by the reset
      if (!rst_core_n && frame_length > 0) begin
        note($sformatf("frame of %0d words dropped by the core reset", frame_length));
        frames_dropped++;
        frame_length = 0;
      end

      // collect frames
      if (res_valid && res_ready && rst_core_n) begin
        frame_words[frame_length] = res_data;
        frame_length++;
        if (res_last) begin
          if (frame_length == REPORT_WORDS) begin
            last_report_cycle = core_cycle;
            compare_report(reports_received);
            reports_received++;
            sweep_active = 1'b0;
          end else if (frame_length == DUMP_WORDS && bench_dump) begin
            note("dump of the bench's own command received, contents not compared");
            bench_dump = 1'b0;
          end else if (frame_length == DUMP_WORDS) begin
            compare_dump(dumps_received);
            dumps_received++;
          end else begin
            fail($sformatf("res_last on word %0d of a frame", frame_length - 1));
          end
          frame_length = 0;
        end else if (frame_length == DUMP_WORDS) begin
          fail("no res_last on word 4095 of a frame");
          frame_length = 0;
        end
      end
      held_valid = res_valid && !res_ready;
      held_data = res_data;
      held_last = res_last;
    end
  end

  // Check the link half a cycle into a core reset, so that a reset asserted on
  // a clock edge does not race the sampling.
  logic core_reset_at_edge = 1'b0;

  always @(posedge core_clk) begin
    core_reset_at_edge = !rst_core_n;
  end

  always @(negedge core_clk) begin
    if (monitors_on && res_valid && !rst_core_n && core_reset_at_edge) begin
      fail("res_valid high during the core reset");
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_fell_ns = $realtime;
    #(0.2);
    if (monitors_on && res_valid && !rst_core_n) begin
      fail("res_valid still high 0.2 ns into the core reset");
    end
  end

  // register port monitor

  logic ack_before = 1'b0;
  logic request_at_edge = 1'b0;
  logic cfg_reset_at_edge = 1'b0;

  // Sample the request as the port does, since the driver may drop it at the falling edge.
  always @(posedge cfg_clk) begin
    request_at_edge = cfg_req;
    cfg_reset_at_edge = !rst_cfg_n;
  end

  always @(negedge cfg_clk) begin
    if (monitors_on) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown after reset");
      end
      if (cfg_ack && !request_at_edge) begin
        fail("cfg_ack without cfg_req");
      end
      if (cfg_ack && ack_before) begin
        fail("cfg_ack high for more than one cycle");
      end
      if (cfg_ack && !rst_cfg_n && cfg_reset_at_edge) begin
        fail("cfg_ack during the cfg reset");
      end
    end
    ack_before = cfg_ack;
  end

  // figures

  task automatic workload_figures();
    int last;
    int words_per_field;
    int first_line;
    int last_line;
    int latest_cycle;
    int valid_words;
    real span_ns;
    real rate;
    words_per_field = 2 * int'(setup[3]);
    last = field_count - 1;
    latest_cycle = 0;
    rate = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_line = marker_line(0, lane);
      last_line = marker_line(last, lane) + words_per_field - 1;
      if (launch_cycle[lane * MAX_LINES + last_line] > latest_cycle) begin
        latest_cycle = launch_cycle[lane * MAX_LINES + last_line];
      end
      valid_words = 0;
      for (int line = first_line; line <= last_line; line++) begin
        valid_words += int'(stream[lane * MAX_LINES + line][65]);
      end
      span_ns = launch_ns[lane * MAX_LINES + last_line + 1] - launch_ns[lane * MAX_LINES + first_line];
      rate += 4.0 * real'(valid_words) / span_ns;
      note($sformatf("lane %0d: %0d valid words over %0.1f ns", lane, valid_words, span_ns));
    end
    $display("FIGURE report_cycles %0d", last_report_cycle - latest_cycle);
    $display("FIGURE sustained_gsps %0.3f", error_count == 0 ? rate : 0.0);
  endtask

  // Hold the core in reset while a command crosses, and wait for its cfg_ack.
  task automatic command_in_core_reset(input logic [31:0] command);
    int outcome;
    note($sformatf("command %0d written during a core reset, %0d commands sent so far (toggle %0d)", command,
                   commands_sent, commands_sent % 2));
    rst_core_n = 1'b0;
    sweep_active = 1'b0;
    fork
      begin
        #(3.0 * MIN_RESET_NS);
        rst_core_n = 1'b1;
      end
    join_none
    repeat (4) @(negedge cfg_clk);
    expect_status(32'h8, 32'h8, "in the core reset");
    @(negedge cfg_clk);
    write_register(REG_COMMAND, command, outcome);
    if (outcome == ACCESS_DONE) begin
      note("command acknowledged after the core reset");
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] value;
    int outcome;
    @(negedge cfg_clk);
    read_register(REG_STATUS, value, outcome);
    if (outcome == ACCESS_DONE && (value & mask) != (expected & mask)) begin
      fail($sformatf("STATUS %08h %s, expected %08h under mask %08h", value, label, expected, mask));
    end else if (outcome == ACCESS_DONE) begin
      note($sformatf("STATUS %08h %s", value, label));
    end
  endtask

  // Cover what the case cannot: commands pending across a core reset with the
  // toggle at both values, a frame cut by a core reset, and a transfer cut by
  // a cfg reset.
  task automatic reset_extras();
    logic [31:0] value;
    int outcome;
    int dropped;
    port_held = 1'b1;
    while (register_busy) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    write_register(REG_STATUS, REFUSAL_BITS, outcome);

    // start, executed once after the reset
    command_in_core_reset(COMMAND_START);
    expect_status(32'h0000_0001, 32'h0000_0F0F, "after a start held by a core reset");

    // dump, which also ends that sweep
    bench_dump = 1'b1;
    command_in_core_reset(COMMAND_DUMP);
    expect_status(32'h0000_0004, 32'h0000_0F0F, "after a dump held by a core reset");

    // cut the dump
    dropped = frames_dropped;
    while (frame_length < 1000) begin
      @(posedge core_clk);
    end
    #(0.3);
    note($sformatf("core reset for %0.1f ns while the dump leaves", MIN_RESET_NS));
    rst_core_n = 1'b0;
    #(MIN_RESET_NS);
    rst_core_n = 1'b1;
    bench_dump = 1'b0;
    #(QUIET_NS);
    if (frames_dropped != dropped + 1) begin
      fail("the dump cut by the core reset was not dropped");
    end
    expect_status(32'h0, 32'h0000_0F0F, "after the cut dump");

    // cut a read
    note($sformatf("cfg reset for %0.1f ns during a read", MIN_RESET_NS));
    @(negedge cfg_clk);
    fork
      begin
        @(posedge cfg_clk);
        #(1.0);
        rst_cfg_n = 1'b0;
        set_defaults();
        predicted_refusals = '0;
        #(MIN_RESET_NS);
        rst_cfg_n = 1'b1;
      end
    join_none
    read_register(REG_ID, value, outcome);
    if (outcome != ACCESS_ABANDONED) begin
      fail("a read cut by the cfg reset was acknowledged");
    end
    while (!rst_cfg_n) begin
      @(negedge cfg_clk);
    end
    port_held = 1'b0;
    queue_probe("cfg reset during a read");
    while (register_queue.size() > 0 || register_busy) begin
      @(negedge cfg_clk);
    end

    // move each reset across a start command
    port_held = 1'b1;
    for (int step = 0; step < 16; step++) begin
      reset_during_start(1'b1, 4.0 * real'(step));
    end
    for (int step = 0; step < 16; step++) begin
      reset_during_start(1'b0, 4.0 * real'(step));
    end
    port_held = 1'b0;
  endtask

  // Assert the core or cfg reset some ns after a start request. The start may
  // run or not, but it must never be refused, repeated or invented.
  task automatic reset_during_start(input bit core, input real offset_ns);
    logic [31:0] value;
    int outcome;
    bit taken;
    @(negedge cfg_clk);
    fork
      begin
        #(offset_ns);
        if (core) begin
          rst_core_n = 1'b0;
          sweep_active = 1'b0;
        end else begin
          rst_cfg_n = 1'b0;
          set_defaults();
          predicted_refusals = '0;
        end
        #(MIN_RESET_NS);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    join_none
    write_register(REG_COMMAND, COMMAND_START, outcome);
    taken = outcome == ACCESS_DONE;
    while (!rst_core_n || !rst_cfg_n) begin
      @(negedge cfg_clk);
    end
    if (core && !taken) begin
      fail($sformatf("start %0.1f ns before a core reset got no cfg_ack", offset_ns));
    end

    // let the status cross, then read it
    repeat (6) @(negedge cfg_clk);
    read_register(REG_STATUS, value, outcome);
    if (outcome == ACCESS_DONE) begin
      note($sformatf("%s reset %0.1f ns into a start: start %s, STATUS %08h", pick(core, "core", "cfg"), offset_ns,
                     pick(taken, "acknowledged", "abandoned"), value));
      if (value[11:8] != 4'h0 || value[3:1] != 3'b000) begin
        fail($sformatf("STATUS %08h after a reset %0.1f ns into a start", value, offset_ns));
      end
      if (!core && offset_ns == 0.0 && value[0]) begin
        fail("a start cut by a cfg reset in its first cycle was executed");
      end
    end

    // end a sweep that the start left running
    if (value[0]) begin
      @(negedge cfg_clk);
      rst_core_n = 1'b0;
      sweep_active = 1'b0;
      #(MIN_RESET_NS);
      rst_core_n = 1'b1;
      repeat (6) @(negedge cfg_clk);
    end
  endtask

  // Return every record of the bench to its state at power-up, ahead of the next case.
  function automatic void clear_case();
    lane_line = '{default: -1};
    ready_held = 1'b0;
    commands_sent = 0;
    starts_sent = 0;
    abandoned_accesses = 0;
    frame_length = 0;
    reports_received = 0;
    dumps_received = 0;
    frames_dropped = 0;
    bench_dump = 1'b0;
    last_report_cycle = 0;
    loose_entries = 0;
    grow_chain = -1;
    tolerance_measured = 1'b0;
    tolerance_samples = 0;
    start_ack_ns.delete();
    sweep_active = 1'b0;
    refuse_next_start = 1'b0;
    sweep_end_ns = 0.0;
    sweep_first_field = 0;
    next_field = 0;
    dumps_taken = 0;
    predicted_refusals = '0;
    status_checked_by_events = 1'b0;
    fast_done = 1'b0;
    port_held = 1'b0;
    held_valid = 1'b0;
    set_defaults();
  endfunction

  // Stop the streams and the lane clocks, then hold every reset, so that the
  // next case starts from the same state as the first.
  task automatic end_case();
    streams_go = 1'b0;
    #(4.0 * LANE_PERIOD_NS);
    lanes_go = 1'b0;
    #(4.0 * LANE_PERIOD_NS);
    monitors_on = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset_n[lane] = 1'b0;
    end
  endtask

  // Split a list of case names at its commas.
  function automatic void split_names(input string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > first) begin
          case_names.push_back(list.substr(first, index - 1));
        end
        first = index + 1;
      end
    end
  endfunction

  // Play one case from power-up and check it as a run of its own.
  task automatic run_case();
    int errors_before;
    errors_before = error_count;
    clear_case();
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, res_ready stalls %0d%%, lane pause every %0d lines, core period %0.3f ns",
                   test_name, seed, stall_percent, pause_every, core_period_ns));

    load_case();
    if (test_name == "tolerance") begin
      grow_chain = growing_chain();
      note($sformatf("chain %0d has the growing skew", grow_chain));
    end

    // start the lanes and the watchdog
    lanes_go = 1'b1;
    watchdog_ns = 20000.0 + 1.5 * real'(line_count) * LANE_PERIOD_NS + real'(dumps_expected) * 20000.0;
    for (int index = 0; index < event_count; index++) begin
      if (int'(event_file[5 * index][31:0]) == EVENT_HOLD_READY) begin
        watchdog_ns += real'(event_file[5 * index + 4][31:0]);
      end
    end
    fork
      begin
        automatic int watched = case_index;
        #(watchdog_ns);
        if (case_index == watched) begin
          give_up($sformatf("watchdog: run not finished after %0.0f ns, %0d of %0d reports and %0d of %0d dumps",
                            watchdog_ns, reports_received, reports_expected, dumps_received, dumps_expected));
        end
      end
    join_none

    // Assert every reset together, the minimum length in reset_all.
    #(test_name == "reset_all" ? MIN_RESET_NS : POWER_UP_RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset_n[lane] = 1'b1;
    end
    note("resets released");
    monitors_on = 1'b1;

    // check reset values
    queue_op(OP_READ_CHECK, REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0, "first access after power-up");
    queue_op(OP_READ_CHECK, REG_UNLISTED, 32'h0, 32'hFFFF_FFFF, 0, "unlisted address");
    queue_op(OP_READ_CHECK, REG_STATUS, 32'h0, 32'hFFFF_FFFF, 0, "STATUS after power-up");
    queue_op(OP_READ_CHECK, REG_CHAIN_FLAGS, 32'h0, 32'hFFFF_FFFF, 0, "CHAIN_FLAGS after power-up");
    queue_op(OP_READ_CHECK, REG_COMMAND, 32'h0, 32'hFFFF_FFFF, 0, "COMMAND reads zero");
    queue_op(OP_BACK_TO_BACK, '0, '0, '0, 0, "");
    queue_op(OP_REGISTER_CHECK, '0, '0, '0, 0, "after power-up");

    // program the sweep
    for (int index = 0; index < 6; index++) begin
      queue_op(OP_WRITE, REG_CHAIN_ENABLE + 8'(index), setup[index], '0, 0, "");
    end
    queue_op(OP_REGISTER_CHECK, '0, '0, '0, 0, "after programming");
    while (register_queue.size() > 0 || register_busy) begin
      @(negedge cfg_clk);
    end

    // play the streams and the events
    if ($realtime > case_origin_ns + STREAM_ORIGIN_NS - 100.0) begin
      give_up($sformatf("programming ran until %0.1f ns, past the stream start", $realtime - case_origin_ns));
    end
    streams_go = 1'b1;
    #(case_origin_ns + STREAM_ORIGIN_NS - $realtime);
    note("streams start");
    if (fast_lane >= 0) begin
      fork
        watch_overflow();
      join_none
    end
    play_events();
    note("all events applied");

    // wait for every frame
    while (lane_line[0] < line_count || reports_received < reports_expected || dumps_received < dumps_expected
           || register_queue.size() > 0 || register_busy) begin
      #(100.0);
    end
    note($sformatf("%0d reports and %0d dumps received, waiting %0.0f ns for stray frames", reports_received,
                   dumps_received, QUIET_NS));
    #(QUIET_NS);
    if (frame_length > 0) begin
      fail($sformatf("a frame of %0d words is still open", frame_length));
    end

    if (test_name == "resets") begin
      reset_extras();
    end

    // check the final state
    queue_op(OP_READ_CHECK, REG_STATUS, {20'h0, predicted_refusals, 8'h0},
             status_checked_by_events ? 32'h0000_100F : 32'h0000_1F0F, 0, "STATUS at the end");
    queue_op(OP_REGISTER_CHECK, '0, '0, '0, 0, "at the end");
    while (register_queue.size() > 0 || register_busy) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    read_final_flags();
    for (int index = 0; index < start_ack_ns.size(); index++) begin
      check_start_margin(start_ack_ns[index]);
    end
    if (abandoned_accesses > 0) begin
      note($sformatf("%0d accesses abandoned by cfg resets", abandoned_accesses));
    end
    if (loose_entries > 0) begin
      note($sformatf("%0d entries of chain %0d skipped where the case has them aligned", loose_entries, grow_chain));
    end

    // print figures
    if (test_name == "workload" && stall_percent == 0 && pause_every == 0 && field_count > 0
        && reports_received > 0) begin
      workload_figures();
    end
    if (test_name == "tolerance") begin
      if (tolerance_measured) begin
        $display("FIGURE deskew_tolerance %0d", tolerance_samples);
      end else begin
        fail("deskew tolerance not measured");
      end
    end
    note($sformatf("%0d reports, %0d dumps, %0d frames dropped by resets, %0d core cycles", reports_received,
                   dumps_received, frames_dropped, core_cycle));
    note($sformatf("case %s: %s", test_name,
                   pick(error_count == errors_before, "pass", $sformatf("%0d errors", error_count - errors_before))));
  endtask

  // main sequence

  real watchdog_ns = 0.0;

  initial begin

    // A run plays the cases of +tests=a,b,c one after another, each from a
    // full reset, and fails if any of them fails.
    if ($value$plusargs("tests=%s", test_name)) begin
      split_names(test_name);
    end else if ($value$plusargs("test=%s", test_name)) begin
      case_names.push_back(test_name);
    end else begin
      case_names.push_back("workload");
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("show=%d", shown_mismatches));
    void'($value$plusargs("pause=%d", pause_every));
    shown_errors = shown_errors + shown_mismatches;
    void'($value$plusargs("fast_lane=%d", fast_lane));
    void'($value$plusargs("fast_period_ns=%f", fast_period_ns));
    if (case_names.size() == 0) begin
      give_up("+tests names no case");
    end
    if (fast_lane >= LANES || (fast_lane >= 0 && (fast_period_ns <= 1.0 || fast_period_ns >= LANE_PERIOD_NS))) begin
      give_up($sformatf("fast lane %0d at %0.3f ns is not usable", fast_lane, fast_period_ns));
    end
    fork
      register_worker();
    join_none

    // Start each case on a whole cfg_clk period. With the 1 ns core period
    // every case then sees the clocks in the phases of a run of its own.
    for (case_index = 0; case_index < case_names.size(); case_index++) begin
      test_name = case_names[case_index];
      case_folder = {case_root, "/", test_name};
      if (case_index > 0) begin
        end_case();
        case_origin_ns = CFG_PERIOD_NS * $ceil($realtime / CFG_PERIOD_NS);
        #(case_origin_ns - $realtime);
      end
      run_case();
    end
    if (case_names.size() > 1) begin
      note($sformatf("%0d cases played, %0d errors in all", case_names.size(), error_count));
    end
    finish_run();
  end

  // Run the fast lane until its overflow flag shows.
  task automatic watch_overflow();
    note($sformatf("lane %0d runs at %0.1f MHz", fast_lane, 1000.0 / fast_period_ns));
    while (!fast_done && lane_line[0] < line_count) begin
      queue_op(OP_OVERFLOW_POLL, REG_CHAIN_FLAGS, '0, '0, 0, "");
      #(OVERFLOW_POLL_NS);
    end
  endtask

  task automatic read_final_flags();
    logic [31:0] flags;
    int outcome;
    read_register(REG_CHAIN_FLAGS, flags, outcome);
    if (outcome != ACCESS_DONE) begin
      return;
    end
    note($sformatf("CHAIN_FLAGS %06h at the end", flags[23:0]));
    check_overflow_bits(flags, "at the end");
    if (fast_lane >= 0 && !flags[8 + fast_lane]) begin
      fail($sformatf("CHAIN_FLAGS %06h: lane %0d ran fast and shows no elastic overflow", flags[23:0], fast_lane));
    end
    if ((flags[23:16] & deskew_overflow_expected) != deskew_overflow_expected) begin
      fail($sformatf("CHAIN_FLAGS %06h: deskew overflow %02h, expected at least %02h", flags[23:0], flags[23:16],
                     deskew_overflow_expected));
    end
  endtask

  // Warn when the first field after a start comes less than 100 ns after its cfg_ack.
  function automatic void check_start_margin(input real ack_ns);
    real earliest;
    for (int field = 0; field < field_count; field++) begin
      earliest = marker_ns(field, 0);
      for (int lane = 1; lane < LANES; lane++) begin
        if (marker_ns(field, lane) < earliest) begin
          earliest = marker_ns(field, lane);
        end
      end
      if (earliest > ack_ns) begin
        if (earliest - ack_ns < 100.0) begin
          note($sformatf("warning: field %0d reaches the lanes %0.1f ns after the start ack at %0.1f ns",
                         field, earliest - ack_ns, ack_ns));
        end
        break;
      end
    end
  endfunction

endmodule
