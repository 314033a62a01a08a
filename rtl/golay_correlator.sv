// Golay correlator

module golay_correlator #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic                      in_valid,
  input  logic [15:0]               in_sample0,
  input  logic [15:0]               in_sample1,
  input  logic [TAG_WIDTH-1:0]      in_tag,
  output logic                      out_valid,
  output logic signed [16:0]        out_c0_i,
  output logic signed [16:0]        out_c0_q,
  output logic signed [16:0]        out_c1_i,
  output logic signed [16:0]        out_c1_q,
  output logic [TAG_WIDTH-1:0]      out_tag
);

  logic [8:1] stage_valid;
  logic [8:1][TAG_WIDTH-1:0] stage_tag;
  logic signed [15:0] sum_lane0 [2];
  logic signed [15:0] sum_lane1 [2];

  // shift valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], in_valid};
    end
  end

  // gate each stage on the valid bit of its input
  // The delay lines hold nearly 8,000 bits that may shift only with a valid
  // entry. Gating their clocks replaces a hold multiplexer on every bit.
  logic [8:1] stage_enable;
  logic [8:1] stage_clk;

  assign stage_enable = {stage_valid[7:1], in_valid};

  for (genvar stage = 1; stage <= 8; stage++) begin : gate
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // carry tags with their entries
  always_ff @(posedge stage_clk[1]) begin
    stage_tag[1] <= in_tag;
  end

  for (genvar stage = 2; stage <= 8; stage++) begin : tag_delay
    always_ff @(posedge stage_clk[stage]) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  // Signals named nb or na hold the negated stage output (nb1 = -b1). The
  // sign is chosen per stage so that every stage is one two-input add or
  // subtract, where the plain recursion would need -a - b in some of them.
  // Stage k values are sums of 2^k samples with weights of +1 and -1 and are
  // kept in 8 + k bits. That width holds -2^(7+k) but not +2^(7+k), which
  // only an all-negative weight set could reach, and none of the stored
  // signals has one.
  for (genvar part = 0; part < 2; part++) begin : component

    // stage 1: one-sample delay, crossing lanes, weight -1
    logic signed [7:0] x_lane0;
    logic signed [7:0] x_lane1;
    logic signed [7:0] x_previous;
    logic signed [8:0] a1 [2];
    logic signed [8:0] nb1 [2];

    assign x_lane0 = in_sample0[8*part +: 8];
    assign x_lane1 = in_sample1[8*part +: 8];

    always_ff @(posedge stage_clk[1]) begin
      x_previous <= x_lane1;
      a1[0] <= 9'(x_previous) - 9'(x_lane0);
      nb1[0] <= 9'(x_previous) + 9'(x_lane0);
      a1[1] <= 9'(x_lane0) - 9'(x_lane1);
      nb1[1] <= 9'(x_lane0) + 9'(x_lane1);
    end

    // stage 2: delay 8, weight -1
    logic [3:0][1:0][8:0] nb1_line;
    logic signed [8:0] nb1_delayed [2];
    logic signed [9:0] na2 [2];
    logic signed [9:0] b2 [2];

    assign nb1_delayed[0] = nb1_line[3][0];
    assign nb1_delayed[1] = nb1_line[3][1];

    always_ff @(posedge stage_clk[2]) begin
      nb1_line <= {nb1_line[2:0], nb1[1], nb1[0]};
      for (int lane = 0; lane < 2; lane++) begin
        na2[lane] <= 10'(a1[lane]) + 10'(nb1_delayed[lane]);
        b2[lane] <= 10'(nb1_delayed[lane]) - 10'(a1[lane]);
      end
    end

    // stage 3: delay 2, weight -1
    logic [1:0][9:0] b2_line;
    logic signed [9:0] b2_delayed [2];
    logic signed [10:0] a3 [2];
    logic signed [10:0] b3 [2];

    assign b2_delayed[0] = b2_line[0];
    assign b2_delayed[1] = b2_line[1];

    always_ff @(posedge stage_clk[3]) begin
      b2_line <= {b2[1], b2[0]};
      for (int lane = 0; lane < 2; lane++) begin
        a3[lane] <= 11'(na2[lane]) + 11'(b2_delayed[lane]);
        b3[lane] <= 11'(na2[lane]) - 11'(b2_delayed[lane]);
      end
    end

    // stage 4: delay 4, weight -1
    logic [1:0][1:0][10:0] b3_line;
    logic signed [10:0] b3_delayed [2];
    logic signed [11:0] a4 [2];
    logic signed [11:0] nb4 [2];

    assign b3_delayed[0] = b3_line[1][0];
    assign b3_delayed[1] = b3_line[1][1];

    always_ff @(posedge stage_clk[4]) begin
      b3_line <= {b3_line[0], b3[1], b3[0]};
      for (int lane = 0; lane < 2; lane++) begin
        a4[lane] <= 12'(b3_delayed[lane]) - 12'(a3[lane]);
        nb4[lane] <= 12'(a3[lane]) + 12'(b3_delayed[lane]);
      end
    end

    // stage 5: delay 16, weight +1
    logic [7:0][1:0][11:0] nb4_line;
    logic signed [11:0] nb4_delayed [2];
    logic signed [12:0] a5 [2];
    logic signed [12:0] b5 [2];

    assign nb4_delayed[0] = nb4_line[7][0];
    assign nb4_delayed[1] = nb4_line[7][1];

    always_ff @(posedge stage_clk[5]) begin
      nb4_line <= {nb4_line[6:0], nb4[1], nb4[0]};
      for (int lane = 0; lane < 2; lane++) begin
        a5[lane] <= 13'(a4[lane]) - 13'(nb4_delayed[lane]);
        b5[lane] <= 13'(a4[lane]) + 13'(nb4_delayed[lane]);
      end
    end

    // stage 6: delay 32, weight -1
    logic [15:0][1:0][12:0] b5_line;
    logic signed [12:0] b5_delayed [2];
    logic signed [13:0] a6 [2];
    logic signed [13:0] nb6 [2];

    assign b5_delayed[0] = b5_line[15][0];
    assign b5_delayed[1] = b5_line[15][1];

    always_ff @(posedge stage_clk[6]) begin
      b5_line <= {b5_line[14:0], b5[1], b5[0]};
      for (int lane = 0; lane < 2; lane++) begin
        a6[lane] <= 14'(b5_delayed[lane]) - 14'(a5[lane]);
        nb6[lane] <= 14'(a5[lane]) + 14'(b5_delayed[lane]);
      end
    end

    // stage 7: delay 64, weight -1
    logic [31:0][1:0][13:0] nb6_line;
    logic signed [13:0] nb6_delayed [2];
    logic signed [14:0] na7 [2];
    logic signed [14:0] b7 [2];

    assign nb6_delayed[0] = nb6_line[31][0];
    assign nb6_delayed[1] = nb6_line[31][1];

    always_ff @(posedge stage_clk[7]) begin
      nb6_line <= {nb6_line[30:0], nb6[1], nb6[0]};
      for (int lane = 0; lane < 2; lane++) begin
        na7[lane] <= 15'(a6[lane]) + 15'(nb6_delayed[lane]);
        b7[lane] <= 15'(nb6_delayed[lane]) - 15'(a6[lane]);
      end
    end

    // complementary sum: delay y_a by 128 and add y_b
    logic [63:0][1:0][14:0] na7_line;
    logic signed [14:0] na7_delayed [2];
    logic signed [15:0] sum [2];

    assign na7_delayed[0] = na7_line[63][0];
    assign na7_delayed[1] = na7_line[63][1];

    always_ff @(posedge stage_clk[8]) begin
      na7_line <= {na7_line[62:0], na7[1], na7[0]};
      for (int lane = 0; lane < 2; lane++) begin
        sum[lane] <= 16'(b7[lane]) - 16'(na7_delayed[lane]);
      end
    end

    assign sum_lane0[part] = sum[0];
    assign sum_lane1[part] = sum[1];

  end

  // drive outputs
  assign out_valid = stage_valid[8];
  assign out_tag = stage_tag[8];
  assign out_c0_i = 17'(sum_lane0[0]);
  assign out_c0_q = 17'(sum_lane0[1]);
  assign out_c1_i = 17'(sum_lane1[0]);
  assign out_c1_q = 17'(sum_lane1[1]);

endmodule
