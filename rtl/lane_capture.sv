// Lane input registers

module lane_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_valid,
  input  logic        lane_start,
  input  logic [63:0] lane_data,
  output logic        capture_valid,
  output logic        capture_start,
  output logic [63:0] capture_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_start <= lane_start;
    capture_data <= lane_data;
  end

endmodule
