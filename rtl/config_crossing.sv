// Command and status crossing

module config_crossing (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        command_send,
  input  logic [1:0]  command_code,
  output logic        command_done,
  output logic        command_refused,
  output logic [31:0] core_status,

  input  logic        core_clk,
  input  logic        core_reset,
  output logic        core_command_take,
  output logic [1:0]  core_command_code,
  input  logic        core_command_refused,
  input  logic [31:0] core_status_in
);

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_LOAD,
    LINK_HOLD,
    LINK_FLIGHT,
    LINK_ANSWER
  } link_state_t;

  link_state_t state;

  logic request_toggle;
  logic [1:0] command_hold;
  logic send_pending;
  logic answer_toggle;
  logic answer_refused;
  logic answer_aborted;

  logic answer_seen;
  logic refused_seen;
  logic aborted_seen;
  logic answer_void;
  logic core_reset_seen;
  logic request_seen;
  logic cfg_reset_seen;

  // synchronize into cfg_clk
  sync_cell u_answer_sync (
    .clk      (cfg_clk),
    .data_in  (answer_toggle),
    .data_out (answer_seen)
  );

  sync_cell u_refused_sync (
    .clk      (cfg_clk),
    .data_in  (answer_refused),
    .data_out (refused_seen)
  );

  sync_cell u_aborted_sync (
    .clk      (cfg_clk),
    .data_in  (answer_aborted),
    .data_out (aborted_seen)
  );

  sync_cell u_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // synchronize into core_clk
  sync_cell u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  sync_cell u_cfg_reset_sync (
    .clk      (core_clk),
    .data_in  (cfg_reset),
    .data_out (cfg_reset_seen)
  );

  // send one command at a time
  // The toggle and the code survive a cfg reset unless the core is seen in
  // reset too. A command already sent is then still executed exactly once.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= LINK_IDLE;
      send_pending <= 1'b0;
      if (core_reset_seen) begin
        request_toggle <= 1'b0;
        command_hold <= '0;
      end
    end else begin
      if (command_send) begin
        send_pending <= 1'b1;
      end
      case (state)
        LINK_IDLE: begin
          if ((command_send | send_pending) & (request_toggle == answer_seen)) begin
            command_hold <= command_code;
            send_pending <= 1'b0;
            state <= LINK_LOAD;
          end
        end
        LINK_LOAD: begin
          state <= LINK_HOLD;
        end
        LINK_HOLD: begin
          request_toggle <= ~request_toggle;
          state <= LINK_FLIGHT;
        end
        LINK_FLIGHT: begin
          if (answer_seen == request_toggle) begin
            state <= LINK_ANSWER;
          end
        end
        LINK_ANSWER: begin
          if (answer_void) begin
            request_toggle <= ~request_toggle;
            state <= LINK_FLIGHT;
          end else begin
            state <= LINK_IDLE;
          end
        end
        default: begin
          state <= LINK_IDLE;
        end
      endcase
    end
  end

  // report the answer
  // The refusal and abort bits change in the same core cycle as the answer
  // toggle, so they are read one cfg cycle after the toggle to cover
  // synchronizer spread. An answer seen with the core in reset, or followed
  // by a core reset before the answer was read, may belong to a command that
  // the reset aborted, so the command is sent again at once. The core holds
  // it through its reset and takes it in its first cycle after the reset, so
  // the command waits in the toggle and not in the cfg side's state, and a
  // cfg reset after the core reset has ended does not lose it.
  assign answer_void = aborted_seen | core_reset_seen;
  assign command_done = (state == LINK_ANSWER) & ~answer_void;
  assign command_refused = refused_seen;

  // take the command in the core
  // A mismatch that carries code 0 comes from a toggle cleared in a reset of
  // both sides. It realigns the toggle and takes nothing.
  logic command_waiting;

  assign command_waiting = request_seen ^ answer_toggle;
  assign core_command_take = command_waiting & ~core_reset & (command_hold != 2'd0);
  assign core_command_code = command_hold;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      answer_aborted <= 1'b1;
      if (cfg_reset_seen) begin
        answer_toggle <= request_seen;
        answer_refused <= 1'b0;
      end
    end else if (command_waiting) begin
      answer_toggle <= request_seen;
      answer_refused <= core_command_take & core_command_refused;
      answer_aborted <= 1'b0;
    end
  end

  // synchronize the status bits
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_status
    sync_cell u_status_sync (
      .clk      (cfg_clk),
      .data_in  (core_status_in[bit_index]),
      .data_out (core_status[bit_index])
    );
  end

endmodule
