// Deskew buffer held-word equivalence

module deskew_held_upper_proof #(
  parameter int BUFFER_DEPTH = rxss_pkg::BUFFER_DEPTH
);

  // run the core clock on the global time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // drive the inputs from registers, as the partition does
  (* anyseq *) logic rst_next;
  (* anyseq *) logic word_valid_next;
  (* anyseq *) logic word_start_next;
  (* anyseq *) logic [63:0] word_data_next;
  (* anyseq *) logic arm_next;
  (* anyseq *) logic skip_next;
  (* anyseq *) logic [11:0] slot_length_next;
  (* anyseq *) logic pop_next;

  // Hold test_mode low. In mode shift every row gate is forced open and
  // each row takes the unpacker's entry whether it is valid or not.
  logic test_mode;
  assign test_mode = 1'b0;

  logic rst = 1'b1;
  logic word_valid = 1'b0;
  logic word_start = 1'b0;
  logic [63:0] word_data = '0;
  logic arm = 1'b0;
  logic skip = 1'b0;
  logic [11:0] slot_length = '0;
  logic pop = 1'b0;

  always @(posedge clk) begin
    rst <= rst_next;
    word_valid <= word_valid_next;
    word_start <= word_start_next;
    word_data <= word_data_next;
    arm <= arm_next;
    skip <= skip_next;
    slot_length <= slot_length_next;
    pop <= pop_next;
  end

  // compare the unit with its mutant
  logic word_take [2];
  logic credit [2];
  logic overflow_event [2];
  logic overflow [2];
  logic head_valid [2];
  logic head_marker [2];
  logic [31:0] head_data [2];

  deskew_buffer #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_start     (word_start),
    .word_data      (word_data),
    .word_take      (word_take[0]),
    .arm            (arm),
    .skip           (skip),
    .slot_length    (slot_length),
    .credit         (credit[0]),
    .overflow_event (overflow_event[0]),
    .overflow       (overflow[0]),
    .head_valid     (head_valid[0]),
    .head_marker    (head_marker[0]),
    .head_data      (head_data[0]),
    .pop            (pop)
  );

  deskew_buffer_mutant #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_start     (word_start),
    .word_data      (word_data),
    .word_take      (word_take[1]),
    .arm            (arm),
    .skip           (skip),
    .slot_length    (slot_length),
    .credit         (credit[1]),
    .overflow_event (overflow_event[1]),
    .overflow       (overflow[1]),
    .head_valid     (head_valid[1]),
    .head_marker    (head_marker[1]),
    .head_data      (head_data[1]),
    .pop            (pop)
  );

  // check every output in every time step
  always @* begin
    assert (word_take[0] == word_take[1]);
    assert (credit[0] == credit[1]);
    assert (overflow_event[0] == overflow_event[1]);
    assert (overflow[0] == overflow[1]);
    assert (head_valid[0] == head_valid[1]);
    assert (head_marker[0] == head_marker[1]);
    assert (head_data[0] == head_data[1]);
  end

endmodule
