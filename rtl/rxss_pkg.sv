// RXSS shared constants

package rxss_pkg;

  // correlator
  // The latency is read by the testbench, not by the RTL.
  /* verilator lint_off UNUSEDPARAM */
  localparam int CORRELATOR_LATENCY = 8;
  /* verilator lint_on UNUSEDPARAM */

  // chain tag fields
  localparam int TAG_MEMBER = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int TAG_SLOT_LSB = 3;
  localparam int TAG_SLOT_MSB = 5;
  localparam int TAG_GOOD = 6;
  localparam int TAG_CLIP = 7;

  // chain partition sizes
  // Some of these are read only by the top, so a partition lint run would
  // report them unused.
  /* verilator lint_off UNUSEDPARAM */
  localparam int DESKEW_DEPTH = 16;
  localparam int WINDOW_MARGIN = 4;
  localparam int DROP_CYCLES = 8;
  // Marker entry, DESKEW_DEPTH + WINDOW_MARGIN behind it, 6 entries of the
  // start round trip and DROP_CYCLES - 1 of a lane stopping right after a
  // start on the window's count (specification, Sizes and margins).
  localparam int BUFFER_DEPTH = DESKEW_DEPTH + 18;
  /* verilator lint_on UNUSEDPARAM */

  // metric banks
  // A dump read returns its entry this many cycles after dump_read, behind
  // the input register, the SRAM and the output register of the bank.
  localparam int DUMP_READ_LATENCY = 3;

  // register map and result frames
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CHAIN_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_SECTOR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h05;
  localparam logic [7:0] ADDR_SLOT_LENGTH = 8'h06;
  localparam logic [7:0] ADDR_WINDOW_START = 8'h07;
  localparam logic [7:0] ADDR_WINDOW_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_CHAIN_FLAGS = 8'h09;
  localparam logic [31:0] BLOCK_ID = 32'h52585353;
  localparam int STATUS_START_REFUSED = 8;
  localparam int STATUS_DUMP_REFUSED = 9;
  localparam int STATUS_VALUE_REFUSED = 10;
  localparam int STATUS_COMMAND_REFUSED = 11;
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_DUMP = 2'd2;
  localparam int ENTRY_SATURATED = 6;
  localparam int ENTRY_CHAIN_ERROR = 5;
  localparam logic [7:0] REPORT_HEADER = 8'h52;
  /* verilator lint_on UNUSEDPARAM */

  // record bits that can be non-zero: energy below 2^28, peak delay below 64,
  // flags 7:5 and slot 2:0
  localparam logic [63:0] RECORD_LIVE_BITS = 64'h0FFF_FFFF_FFFF_3FE7;

endpackage
