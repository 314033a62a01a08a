// Window energy and peak

module energy_unit
  import rxss_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               ctl_enable,
  input  logic               in_valid,
  input  logic signed [16:0] in_c0_i,
  input  logic signed [16:0] in_c0_q,
  input  logic signed [16:0] in_c1_i,
  input  logic signed [16:0] in_c1_q,
  input  logic [7:0]         in_tag,
  output logic               rec_valid,
  output logic [63:0]        rec_data
);

  logic [5:1] window_valid;
  logic [6:1][7:0] window_tag;
  logic window_done;

  // track window entries through the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
      window_done <= 1'b0;
    end else begin
      window_valid <= {window_valid[4:1], in_valid & in_tag[TAG_MEMBER]};
      window_done <= window_valid[5] & window_tag[5][TAG_LAST];
    end
  end

  always_ff @(posedge clk) begin
    window_tag <= {window_tag[5:1], in_tag};
  end

  // register the C pair
  // The correlator is placed in the middle of the partition and this unit
  // along its spine edge, so the C bus gets a cycle of its own.
  logic signed [16:0] component [4];

  always_ff @(posedge clk) begin
    component[0] <= in_c0_i;
    component[1] <= in_c0_q;
    component[2] <= in_c1_i;
    component[3] <= in_c1_q;
  end

  // split each component into a signed high part and a low byte
  logic signed [8:0] high [4];
  logic [7:0] low [4];

  for (genvar index = 0; index < 4; index++) begin : split
    assign high[index] = component[index][16:8];
    assign low[index] = component[index][7:0];
  end

  // form the partial squares
  // A component never exceeds 32768 in magnitude, so the high part lies in
  // -128 to +128 and its square fits 15 bits.
  logic [14:0] high_square [4];
  logic [15:0] low_square [4];
  logic signed [15:0] middle [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      high_square[index] <= 15'(high[index] * high[index]);
      low_square[index] <= low[index] * low[index];
      middle[index] <= 16'(high[index] * signed'({1'b0, low[index]}));
    end
  end

  // add the I and Q parts of each tap
  logic [31:0] outer_sum [2];
  logic signed [16:0] middle_sum [2];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 2; tap++) begin
      outer_sum[tap] <= 32'({high_square[2*tap], low_square[2*tap]})
                        + 32'({high_square[2*tap+1], low_square[2*tap+1]});
      middle_sum[tap] <= 17'(middle[2*tap]) + 17'(middle[2*tap+1]);
    end
  end

  // complete the tap power
  // The sum is taken modulo 2^32, which is exact because the power lies in
  // 0 to 2^31.
  logic [31:0] power [2];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 2; tap++) begin
      power[tap] <= outer_sum[tap] + 32'(signed'({middle_sum[tap], 9'd0}));
    end
  end

  // combine the two taps of the entry
  logic [32:0] entry_energy;
  logic [31:0] entry_peak;
  logic entry_lane;

  always_ff @(posedge clk) begin
    entry_energy <= 33'(power[0]) + 33'(power[1]);
    entry_lane <= power[1] > power[0];
    entry_peak <= (power[1] > power[0]) ? power[1] : power[0];
  end

  // accumulate energy and track the peak
  // The sum is kept in two halves of 19 bits. The carry out of the low half
  // enters the high half with the next entry and the record stage adds the
  // last one, which keeps a 38-bit carry chain out of the loop. The first
  // entry of a window clears the running values through the adder operands.
  logic [18:0] energy_low;
  logic [18:0] energy_high;
  logic energy_carry;
  logic [31:0] peak_power;
  logic [5:0] peak_tap;
  logic [4:0] entry_offset;
  logic window_first;
  logic [18:0] low_base;
  logic [18:0] high_base;
  logic carry_in;
  logic [4:0] entry_index;
  logic peak_replace;

  assign window_first = window_tag[5][TAG_FIRST];
  assign low_base = window_first ? '0 : energy_low;
  assign high_base = window_first ? '0 : energy_high;
  assign carry_in = energy_carry & ~window_first;
  assign entry_index = window_first ? '0 : entry_offset;
  assign peak_replace = window_first | (entry_peak > peak_power);

  always_ff @(posedge clk) begin
    if (window_valid[5]) begin
      {energy_carry, energy_low} <= 20'(low_base) + 20'(entry_energy[18:0]);
      energy_high <= high_base + 19'(entry_energy[32:19]) + 19'(carry_in);
      entry_offset <= entry_index + 5'd1;
      if (peak_replace) begin
        peak_power <= entry_peak;
        peak_tap <= {entry_index, entry_lane};
      end
    end
  end

  // assemble the record
  logic [18:0] energy_top;
  logic record_good;
  logic [7:0] record_flags;
  logic [55:0] record_measure;

  assign energy_top = energy_high + 19'(energy_carry);
  assign record_good = window_tag[6][TAG_GOOD];
  assign record_flags = {record_good,
                         window_tag[6][TAG_CLIP] & record_good,
                         ctl_enable & ~record_good,
                         2'b00,
                         window_tag[6][TAG_SLOT_MSB:TAG_SLOT_LSB]};
  assign record_measure = record_good
                          ? {4'd0, energy_top, energy_low[18:10], peak_power[31:16], 2'd0, peak_tap}
                          : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= window_done;
    end
  end

  // A record cut off by a reset must not change the held record either.
  always_ff @(posedge clk) begin
    if (window_done && !rst) begin
      rec_data <= {record_measure, record_flags};
    end
  end

endmodule
