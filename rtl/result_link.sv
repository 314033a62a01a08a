// Result link framing

module result_link
  import rxss_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              report_ready,
  input  logic [16:0][31:0] report_words,

  input  logic              dump_go,
  output logic              dump_read,
  output logic [7:0]        dump_address,
  input  logic [7:0][63:0]  dump_data,

  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [31:0]       res_data,

  output logic              link_busy,
  output logic              report_leaving,
  output logic              dump_leaving
);

  logic [31:0] word [17];
  logic [4:0] report_index;
  logic word_valid;
  logic line_full;
  logic [3:0] line_word;
  logic [DUMP_READ_LATENCY-1:0] read_flight;

  logic start_report;
  logic start_dump;
  logic capture;
  logic advance;
  logic available;
  logic load;
  logic [2:0] line_bank;
  logic [4:0] source_index;
  logic source_last;
  logic frame_end;

  assign link_busy = report_leaving | dump_leaving;
  assign start_report = report_ready & ~link_busy;
  assign start_dump = dump_go & ~link_busy;
  assign capture = read_flight[DUMP_READ_LATENCY-1];

  // choose the next word
  // The dump line is stored as read, bank by bank, and the rotation of the
  // bank address is undone on the way out.
  assign line_bank = line_word[3:1] + dump_address[2:0];
  assign source_index = report_leaving ? report_index : {1'b0, line_bank, line_word[0]};
  assign source_last = report_leaving ? (report_index == 5'd16) : ((dump_address == 8'd255) & (line_word == 4'd15));
  assign available = (report_leaving & (report_index != 5'd17)) | (dump_leaving & line_full);
  assign advance = ~word_valid | res_ready;
  assign load = advance & available;
  assign frame_end = word_valid & res_ready & res_last;

  // track the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      report_leaving <= 1'b0;
      dump_leaving <= 1'b0;
    end else if (start_report) begin
      report_leaving <= 1'b1;
    end else if (start_dump) begin
      dump_leaving <= 1'b1;
    end else if (frame_end) begin
      report_leaving <= 1'b0;
      dump_leaving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_index <= '0;
    end else if (start_report) begin
      report_index <= '0;
    end else if (load & report_leaving) begin
      report_index <= report_index + 5'd1;
    end
  end

  // read the banks one address at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_read <= 1'b0;
      dump_address <= '0;
      line_full <= 1'b0;
      line_word <= '0;
      read_flight <= '0;
    end else begin
      dump_read <= 1'b0;
      read_flight <= DUMP_READ_LATENCY'({read_flight, dump_read});
      if (start_dump) begin
        dump_read <= 1'b1;
        dump_address <= '0;
        line_full <= 1'b0;
      end else if (capture) begin
        line_full <= 1'b1;
        line_word <= '0;
      end else if (load & dump_leaving) begin
        line_word <= line_word + 4'd1;
        if (line_word == 4'd15) begin
          line_full <= 1'b0;
          if (dump_address != 8'd255) begin
            dump_read <= 1'b1;
            dump_address <= dump_address + 8'd1;
          end
        end
      end
    end
  end

  // store the report or the dump line
  logic [15:0][31:0] line_words;

  for (genvar bank = 0; bank < 8; bank++) begin : g_line
    assign line_words[2 * bank] = dump_data[bank][63:32];
    assign line_words[2 * bank + 1] = dump_data[bank][31:0];
  end

  always_ff @(posedge clk) begin
    if (start_report) begin
      for (int index = 0; index < 17; index++) begin
        word[index] <= report_words[index];
      end
    end else if (capture) begin
      for (int index = 0; index < 16; index++) begin
        word[index] <= line_words[index];
      end
    end
  end

  // drive the link
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (advance) begin
      word_valid <= available;
      res_last <= available & source_last;
    end
  end

  // Gate the valid with the reset, which asserts asynchronously, so that the
  // frame is dropped in the cycle in which a core reset begins.
  assign res_valid = word_valid & ~rst;

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= word[source_index];
    end
  end

endmodule
