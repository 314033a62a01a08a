// ASAP7 cells for the wrapper modules

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule

module clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);
  wire select_n;

  // Keep the mux as two fixed cells so that case analysis on select leaves exactly one clock arc.
  INVx1_ASAP7_75t_L u_select_inv (.A(select), .Y(select_n));
  AO22x1_ASAP7_75t_L u_mux (.A1(clk0), .A2(select_n), .B1(clk1), .B2(select), .Y(clk_out));
endmodule

module sync_cell (
  input  clk,
  input  data_in,
  output data_out
);
  wire stage1_qn;
  wire stage1_q;
  wire data_out_n;

  // Each stage has only QN and is read through an inverter, so that both hold the RTL's value under
  // its name. A second stage fed from the first one's QN directly gives the same output, but holds
  // the inverse of the RTL's stage2, which the layout-to-RTL comparison reads as another next state.
  DFFHQNx1_ASAP7_75t_L stage1 (.CLK(clk), .D(data_in), .QN(stage1_qn));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_qn), .Y(stage1_q));
  DFFHQNx1_ASAP7_75t_L stage2 (.CLK(clk), .D(stage1_q), .QN(data_out_n));
  INVx1_ASAP7_75t_L u_stage2_inv (.A(data_out_n), .Y(data_out));
endmodule

module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n
);
  wire one;
  wire stage1_qn;
  wire stage1_q;
  wire stage2_qn;
  wire stage2_q;
  wire test_mode_n;

  // Tie the constant through a cell so that hilomap leaves the structure alone.
  TIEHIx1_ASAP7_75t_L u_one (.H(one));

  // Both stages clear on RESETN and have only QN, so each is read through an inverter.
  // A stage set instead, with its QN taken as the true value, holds the inverse of the
  // RTL's register under the same name, and the layout-to-RTL comparison reads a set for a reset.
  DFFASRHQNx1_ASAP7_75t_L stage1 (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage1_qn));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_qn), .Y(stage1_q));
  DFFASRHQNx1_ASAP7_75t_L stage2 (.CLK(clk), .D(stage1_q), .RESETN(rst_n), .SETN(one), .QN(stage2_qn));
  INVx1_ASAP7_75t_L u_stage2_inv (.A(stage2_qn), .Y(stage2_q));

  // test bypass
  INVx1_ASAP7_75t_L u_test_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_test_mux (.A1(stage2_q), .A2(test_mode_n), .B1(rst_n), .B2(test_mode), .Y(rst_sync_n));
endmodule

module lockup_latch (
  input  clk,
  input  data_in,
  output data_out
);
  DLLx1_ASAP7_75t_L u_latch (.CLK(clk), .D(data_in), .Q(data_out));
endmodule
