// Register port and map

module register_file
  import rxss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        command_send,
  output logic [1:0]  command_code,
  input  logic        command_done,
  input  logic        command_refused,
  // Bits 7:5 carry no status.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] core_status,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]  chain_enable,
  output logic [5:0]  sector_count,
  output logic [4:0]  pass_count,
  output logic [11:0] slot_length,
  output logic [11:0] window_start,
  output logic [6:0]  window_length
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACK,
    PORT_COMMAND
  } port_state_t;

  port_state_t state;

  logic [11:8] sticky;
  logic [11:8] sticky_set;
  logic [11:8] sticky_clear;

  // decode the request
  logic request;
  logic write;
  logic value_ok;
  logic command_ok;
  logic [31:0] read_value;

  assign request = (state == PORT_IDLE) & cfg_req;
  assign write = request & cfg_we;

  always_comb begin
    case (cfg_addr)
      ADDR_CHAIN_ENABLE:  value_ok = (cfg_wdata[31:8] == '0);
      ADDR_SECTOR_COUNT:  value_ok = (cfg_wdata >= 32'd1) & (cfg_wdata <= 32'd32);
      ADDR_PASS_COUNT:    value_ok = (cfg_wdata >= 32'd1) & (cfg_wdata <= 32'd16);
      ADDR_SLOT_LENGTH:   value_ok = ~cfg_wdata[0] & (cfg_wdata >= 32'd384) & (cfg_wdata <= 32'd4094);
      ADDR_WINDOW_START:  value_ok = ~cfg_wdata[0] & (cfg_wdata >= 32'd256) & (cfg_wdata <= 32'd4094);
      ADDR_WINDOW_LENGTH: value_ok = ~cfg_wdata[0] & (cfg_wdata >= 32'd2) & (cfg_wdata <= 32'd64);
      default:            value_ok = 1'b1;
    endcase
  end

  assign command_ok = (cfg_wdata == 32'd1) | (cfg_wdata == 32'd2);

  always_comb begin
    case (cfg_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_STATUS:        read_value = {19'd0, core_status[4], sticky, 4'd0, core_status[3:0]};
      ADDR_CHAIN_ENABLE:  read_value = {24'd0, chain_enable};
      ADDR_SECTOR_COUNT:  read_value = {26'd0, sector_count};
      ADDR_PASS_COUNT:    read_value = {27'd0, pass_count};
      ADDR_SLOT_LENGTH:   read_value = {20'd0, slot_length};
      ADDR_WINDOW_START:  read_value = {20'd0, window_start};
      ADDR_WINDOW_LENGTH: read_value = {25'd0, window_length};
      ADDR_CHAIN_FLAGS:   read_value = {8'd0, core_status[31:8]};
      default:            read_value = '0;
    endcase
  end

  // sequence the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      command_send <= 1'b0;
      command_code <= '0;
    end else begin
      command_send <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (write & (cfg_addr == ADDR_COMMAND) & command_ok) begin
            state <= PORT_COMMAND;
            command_send <= 1'b1;
            command_code <= cfg_wdata[1:0];
          end else if (request) begin
            state <= PORT_ACK;
          end
        end
        PORT_COMMAND: begin
          if (command_done) begin
            state <= PORT_ACK;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Gate the acknowledge with the reset, which asserts asynchronously, so that
  // no cfg_ack is seen in the cycle in which a reset begins.
  assign cfg_ack = (state == PORT_ACK) & ~rst;

  // register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (request & ~cfg_we) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // write the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_enable <= 8'hFF;
      sector_count <= 6'd32;
      pass_count <= 5'd1;
      slot_length <= 12'd384;
      window_start <= 12'd256;
      window_length <= 7'd64;
    end else if (write & value_ok) begin
      case (cfg_addr)
        ADDR_CHAIN_ENABLE:  chain_enable <= cfg_wdata[7:0];
        ADDR_SECTOR_COUNT:  sector_count <= cfg_wdata[5:0];
        ADDR_PASS_COUNT:    pass_count <= cfg_wdata[4:0];
        ADDR_SLOT_LENGTH:   slot_length <= cfg_wdata[11:0];
        ADDR_WINDOW_START:  window_start <= cfg_wdata[11:0];
        ADDR_WINDOW_LENGTH: window_length <= cfg_wdata[6:0];
        default:            ;
      endcase
    end
  end

  // collect the sticky refusals
  // A new refusal and a clearing write of the same bit can meet in one
  // cycle. The set is applied last so that the refusal is kept.
  assign sticky_set[STATUS_START_REFUSED] = (state == PORT_COMMAND) & command_done & command_refused & (command_code == COMMAND_START);
  assign sticky_set[STATUS_DUMP_REFUSED] = (state == PORT_COMMAND) & command_done & command_refused & (command_code == COMMAND_DUMP);
  assign sticky_set[STATUS_VALUE_REFUSED] = write & ~value_ok;
  assign sticky_set[STATUS_COMMAND_REFUSED] = write & (cfg_addr == ADDR_COMMAND) & ~command_ok;
  assign sticky_clear = (write & (cfg_addr == ADDR_STATUS)) ? cfg_wdata[11:8] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

endmodule
