// Command crossing proof

module config_crossing_proof #(
  parameter bit LIVENESS = 1,
  parameter int DONE_BOUND = 24,
  parameter int REACH = 0,
  parameter int CLAIM = 0,
  parameter int RESET_GAP = 1
);

  (* anyseq *) logic cfg_clk;
  (* anyseq *) logic core_clk;
  (* anyseq *) logic cfg_reset;
  (* anyseq *) logic core_reset;
  (* anyseq *) logic want_send;
  (* anyseq *) logic pick_watched;
  (* anyseq *) logic core_refuses;

  logic command_send;
  logic [1:0] command_code;
  logic command_done;
  logic command_refused;
  logic [31:0] core_status;
  logic core_command_take;
  logic [1:0] core_command_code;
  logic core_command_refused;

  assign core_command_refused = core_refuses;

  // core_reset_seen of the crossing, connected by the script
  logic core_reset_seen_probe;

  config_crossing u_crossing (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .command_send         (command_send),
    .command_code         (command_code),
    .command_done         (command_done),
    .command_refused      (command_refused),
    .core_status          (core_status),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (core_command_refused),
    .core_status_in       (32'd0)
  );

  // detect clock edges on the global time step
  (* gclk *) logic step;
  logic cfg_clk_last = 0;
  logic core_clk_last = 0;
  logic cfg_edge;
  logic core_edge;

  always @(posedge step) begin
    cfg_clk_last <= cfg_clk;
    core_clk_last <= core_clk;
  end

  assign cfg_edge = cfg_clk & ~cfg_clk_last;
  assign core_edge = core_clk & ~core_clk_last;

  // keep both clocks running, the core clock at least three times faster
  logic [2:0] core_wait = 0;
  logic [4:0] cfg_wait = 0;
  logic [1:0] core_edges = 0;

  always @(posedge step) begin
    core_wait <= core_edge ? 3'd0 : core_wait + 3'd1;
    cfg_wait <= cfg_edge ? 5'd0 : cfg_wait + 5'd1;
    if (cfg_edge) begin
      core_edges <= 0;
    end else if (core_edge && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always @* begin
    assume (core_wait < 3'd4);
    assume (cfg_wait < 5'd24);
    if (cfg_edge) assume (core_edges == 2'd3 && !core_edge);
  end

  // release each reset on an edge of its own clock, after six cfg cycles
  logic cfg_reset_last = 1;
  logic core_reset_last = 1;
  logic [2:0] cfg_reset_length = 0;
  logic [2:0] core_reset_length = 0;

  always @(posedge step) begin
    cfg_reset_last <= cfg_reset;
    core_reset_last <= core_reset;
    if (!cfg_reset) begin
      cfg_reset_length <= 0;
    end else if (cfg_edge && cfg_reset_length != 3'd7) begin
      cfg_reset_length <= cfg_reset_length + 3'd1;
    end
    if (!core_reset) begin
      core_reset_length <= 0;
    end else if (cfg_edge && core_reset_length != 3'd7) begin
      core_reset_length <= core_reset_length + 3'd1;
    end
  end

  always @* begin
    if (cfg_reset_last & ~cfg_reset) assume (cfg_edge && cfg_reset_length >= 3'd6);
    if (core_reset_last & ~core_reset) assume (core_edge && core_reset_length >= 3'd6);
  end

  // hold both resets together at power-up
  logic [2:0] powerup_cfg = 0;
  logic [2:0] powerup_core = 0;
  logic powered;

  assign powered = (powerup_core == 3'd4);

  always @(posedge cfg_clk) begin
    if (powerup_cfg != 3'd4) powerup_cfg <= powerup_cfg + 3'd1;
  end

  always @(posedge core_clk) begin
    if (powerup_cfg == 3'd4 && powerup_core != 3'd4) powerup_core <= powerup_core + 3'd1;
  end

  always @* begin
    if (!powered) begin
      assume (cfg_reset);
      assume (core_reset);
    end
  end

  // drive commands as the register file does
  logic busy = 0;
  logic watched_sent = 0;
  logic watched_busy = 0;

  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      busy <= 0;
      watched_busy <= 0;
      command_send <= 0;
      command_code <= 0;
    end else begin
      command_send <= 0;
      if (!busy && want_send) begin
        busy <= 1;
        command_send <= 1;
        command_code <= (pick_watched && !watched_sent) ? 2'd2 : 2'd1;
        watched_busy <= pick_watched && !watched_sent;
        if (pick_watched) watched_sent <= 1;
      end else if (busy && command_done) begin
        busy <= 0;
        watched_busy <= 0;
      end
    end
  end

  // follow the watched command
  logic watched_take;
  logic [1:0] watched_takes = 0;
  logic watched_refused = 0;
  logic watched_taken_in_run = 0;
  logic watched_take_toggle = 0;
  logic watched_abandoned = 0;
  logic watched_done = 0;

  assign watched_take = core_command_take && core_command_code == 2'd2;

  always @(posedge core_clk) begin
    if (watched_take) begin
      if (watched_takes != 2'd3) watched_takes <= watched_takes + 2'd1;
      watched_refused <= core_command_refused;
      watched_take_toggle <= ~watched_take_toggle;
    end
    if (core_reset) begin
      watched_taken_in_run <= 0;
    end else if (watched_take) begin
      watched_taken_in_run <= 1;
    end
  end

  // count cfg edges of core resets after the last watched take
  // The count samples core_reset as the cfg side's synchronizer does. From
  // the third edge on, the cfg side has seen the reset, so the take counts as
  // aborted until the core takes the command again.
  logic watched_take_cfg = 0;
  logic [1:0] reset_edges_after_take = 0;
  logic watched_voided;

  always @(posedge cfg_clk) begin
    watched_take_cfg <= watched_take_toggle;
    if (watched_take_toggle != watched_take_cfg) begin
      reset_edges_after_take <= core_reset ? 2'd1 : 2'd0;
    end else if (core_reset && reset_edges_after_take != 2'd3) begin
      reset_edges_after_take <= reset_edges_after_take + 2'd1;
    end else if (!core_reset && reset_edges_after_take != 2'd3) begin
      reset_edges_after_take <= 0;
    end
  end

  assign watched_voided = reset_edges_after_take == 2'd3 && watched_take_toggle == watched_take_cfg;

  always @(posedge cfg_clk) begin
    if (cfg_reset && watched_busy) watched_abandoned <= 1;
    if (!cfg_reset && watched_busy && command_done) watched_done <= 1;
  end

  // follow a watched command that a seen core reset voided
  // It stays owed through a later cfg reset, until the core takes it again.
  logic voided_while_busy = 0;
  logic watched_owed;

  always @(posedge cfg_clk) begin
    if (!watched_voided) begin
      voided_while_busy <= 0;
    end else if (watched_busy && !cfg_reset && watched_takes != 2'd0) begin
      voided_while_busy <= 1;
    end
  end

  assign watched_owed = voided_while_busy && watched_voided;

  // count core edges out of reset
  // An edge counts when core_reset was low in the step before it, which is
  // the value that the crossing's core registers sample.
  logic [1:0] core_edges_out = 0;

  always @(posedge step) begin
    if (core_reset) begin
      core_edges_out <= 0;
    end else if (core_edge && !core_reset_last && core_edges_out != 2'd3) begin
      core_edges_out <= core_edges_out + 2'd1;
    end
  end

  // mark a cfg reset that overlaps a core reset while the command is owed
  // Overlapping resets clear both toggles, and so does a cfg reset that
  // begins fewer than RESET_GAP core edges after the core reset. Either
  // excuses the claim on the owed command.
  logic cfg_reset_begins;
  logic cfg_reset_close;
  logic cfg_reset_close_seen = 0;

  assign cfg_reset_begins = cfg_reset && !cfg_reset_last;
  assign cfg_reset_close = cfg_reset_close_seen
                           || (cfg_reset && core_reset)
                           || (cfg_reset_begins && core_edges_out < RESET_GAP);

  always @(posedge step) begin
    cfg_reset_close_seen <= watched_owed && cfg_reset_close;
  end

  // check order and count
  // A CLAIM setting other than 0 keeps one claim alone, so that a run on
  // another version of the crossing shows a trace for that claim.
  always @* begin
    if (powered && CLAIM == 0) begin
      if (core_command_take) assert (!core_reset);
      if (core_command_take) assert (core_command_code != 2'd0);
      if (watched_take) assert (watched_sent);
      if (command_done && !cfg_reset) assert (busy);
      if (command_done && !cfg_reset && watched_busy) assert (command_refused == watched_refused);
    end
    if (powered && (CLAIM == 0 || CLAIM == 1)) begin
      if (command_done) assert (!core_reset_seen_probe);
    end
    if (powered && (CLAIM == 0 || CLAIM == 2)) begin
      if (command_done && !cfg_reset && watched_busy) assert (watched_takes != 2'd0 && !watched_voided);
    end
    if (powered && (CLAIM == 0 || CLAIM == 3)) begin
      if (watched_take) assert (!watched_taken_in_run);
    end
    if (powered && (CLAIM == 0 || CLAIM == 4)) begin
      if (watched_owed && !cfg_reset_close && core_command_take) assert (core_command_code == 2'd2);
    end
    if (powered && CLAIM == 0) begin
      if (watched_owed && !cfg_reset_close) assert (core_edges_out == 2'd0);
    end
  end

  // finish the watched command after the last reset
  logic [4:0] waiting = 0;

  always @(posedge cfg_clk) begin
    if (!LIVENESS || cfg_reset || core_reset || !watched_busy || watched_abandoned || watched_done) begin
      waiting <= 0;
    end else if (waiting != 5'd31) begin
      waiting <= waiting + 5'd1;
    end
  end

  always @* begin
    if (LIVENESS && powered) assert (waiting < DONE_BOUND);
  end

  // reach the interesting cases
  logic core_reset_while_watched = 0;
  logic watched_done_in_core_reset = 0;

  always @(posedge core_clk) begin
    if (core_reset && watched_busy) core_reset_while_watched <= 1;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_reset && watched_busy && command_done && core_reset) watched_done_in_core_reset <= 1;
  end

  // follow a cfg reset that begins after the second take
  logic watched_retaken = 0;
  logic cfg_reset_alone = 0;
  logic cfg_reset_after_retake;
  logic cleared_after_retake = 0;

  always @(posedge core_clk) begin
    if (watched_take && watched_owed) watched_retaken <= 1;
  end

  always @(posedge step) begin
    cfg_reset_alone <= cfg_reset_after_retake;
  end

  assign cfg_reset_after_retake = cfg_reset && !core_reset
                                  && (cfg_reset_alone || (cfg_reset_begins && watched_retaken));

  always @(posedge cfg_clk) begin
    if (cfg_reset_after_retake && core_reset_seen_probe) cleared_after_retake <= 1;
  end

  // Each REACH setting claims that one case can never happen, so that a
  // failing run shows a trace of it.
  always @* begin
    if (powered) begin
      if (REACH == 1) assert (!watched_done);
      if (REACH == 2) assert (!(watched_done && core_reset_while_watched));
      if (REACH == 3) assert (!(watched_abandoned && watched_takes == 2'd1));
      if (REACH == 4) assert (!(watched_abandoned && watched_takes == 2'd0 && !busy && !cfg_reset && !core_reset));
      if (REACH == 5) assert (!(watched_done && watched_takes == 2'd2));
      if (REACH == 6) assert (!watched_done_in_core_reset);
      if (REACH == 7) assert (!cleared_after_retake);
    end
  end

endmodule
