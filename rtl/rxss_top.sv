// RXSS top

module rxss_top (
  input  logic         core_clk,
  input  logic         rst_core_n,

  input  logic         cfg_clk,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic [7:0]   lane_rclk,
  input  logic [7:0]   rst_lane_n,
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_start,
  input  logic [511:0] lane_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset;
  logic cfg_reset;
  logic [1:0] chain_reset_n;

  logic command_send;
  logic [1:0] command_code;
  logic command_done;
  logic command_refused;
  logic [31:0] core_status;
  logic [7:0] chain_enable;
  logic [5:0] sector_count;
  logic [4:0] pass_count;
  logic [11:0] slot_length;
  logic [11:0] window_start;
  logic [6:0] window_length;

  logic core_command_take;
  logic [1:0] core_command_code;
  logic core_command_refused;
  logic [31:0] core_status_in;

  logic [7:0] aln_arm;
  logic [7:0] aln_start;
  logic [7:0] aln_skip;
  logic [7:0] aln_advance;
  logic [7:0] aln_marker;
  logic [7:0] aln_credit;
  logic [7:0] aln_flush;
  logic [7:0] ctl_enable;
  logic [11:0] ctl_slot_length;
  logic [11:0] ctl_window_start;
  logic [6:0] ctl_window_length;
  logic [7:0] rec_valid;
  logic [7:0][63:0] rec_data;
  logic [7:0] sts_elastic_overflow;
  logic [7:0] sts_deskew_overflow;
  logic [7:0][3:0] chain_scan_in;
  logic [7:0][3:0] chain_scan_out;

  logic descriptor_push;
  logic [4:0] descriptor_sector;
  logic descriptor_first;
  logic descriptor_last;
  logic field_written;
  logic field_was_last;
  logic record_order_error;
  logic sweep_running;
  logic [23:0] chain_flags;
  logic dump_go;
  logic link_busy;
  logic report_leaving;
  logic dump_leaving;

  logic [7:0] bank_write_valid;
  logic [7:0] bank_address;
  logic [7:0][63:0] bank_record;
  logic bank_first;
  logic bank_last;
  logic [7:0][2:0] bank_chain;

  logic [7:0] rank_valid;
  logic [7:0][63:0] rank_entry;
  logic [7:0][2:0] rank_chain;
  logic [7:0][4:0] rank_sector;
  logic [7:0][2:0] rank_weight;
  logic ranker_clear;
  logic ranker_select;
  logic ranker_done;
  logic report_ready;
  logic [16:0][31:0] report_words;

  logic dump_read;
  logic [7:0] dump_address;
  logic [7:0][63:0] dump_data;

  // clocks
  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clock)
  );

  // resets
  reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clock),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign cfg_reset = ~cfg_reset_n;

  // carry the core reset to the partitions
  always_ff @(posedge core_clock) begin
    chain_reset_n <= {chain_reset_n[0], core_reset_n};
  end

  // register port
  register_file u_registers (
    .clk             (cfg_clock),
    .rst             (cfg_reset),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .command_send    (command_send),
    .command_code    (command_code),
    .command_done    (command_done),
    .command_refused (command_refused),
    .core_status     (core_status),
    .chain_enable    (chain_enable),
    .sector_count    (sector_count),
    .pass_count      (pass_count),
    .slot_length     (slot_length),
    .window_start    (window_start),
    .window_length   (window_length)
  );

  assign core_status_in = {
    chain_flags,
    3'd0,
    record_order_error,
    core_reset,
    dump_leaving,
    report_leaving,
    sweep_running
  };

  config_crossing u_crossing (
    .cfg_clk              (cfg_clock),
    .cfg_reset            (cfg_reset),
    .command_send         (command_send),
    .command_code         (command_code),
    .command_done         (command_done),
    .command_refused      (command_refused),
    .core_status          (core_status),
    .core_clk             (core_clock),
    .core_reset           (core_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (core_command_refused),
    .core_status_in       (core_status_in)
  );

  // sweep control
  sweep_control u_sweep (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .core_command_take    (core_command_take),
    .core_command_code    (core_command_code),
    .core_command_refused (core_command_refused),
    .chain_enable         (chain_enable),
    .sector_count         (sector_count),
    .pass_count           (pass_count),
    .slot_length          (slot_length),
    .window_start         (window_start),
    .window_length        (window_length),
    .link_busy            (link_busy),
    .dump_go              (dump_go),
    .aln_marker           (aln_marker),
    .aln_credit           (aln_credit),
    .aln_flush            (aln_flush),
    .sts_elastic_overflow (sts_elastic_overflow),
    .sts_deskew_overflow  (sts_deskew_overflow),
    .aln_arm              (aln_arm),
    .aln_start            (aln_start),
    .aln_skip             (aln_skip),
    .aln_advance          (aln_advance),
    .ctl_enable           (ctl_enable),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .descriptor_push      (descriptor_push),
    .descriptor_sector    (descriptor_sector),
    .descriptor_first     (descriptor_first),
    .descriptor_last      (descriptor_last),
    .field_written        (field_written),
    .field_was_last       (field_was_last),
    .ranker_done          (ranker_done),
    .ranker_clear         (ranker_clear),
    .ranker_select        (ranker_select),
    .sweep_running        (sweep_running),
    .chain_flags          (chain_flags)
  );

  // chain partitions
  // Scan chain i runs through the four chains of partition i in series.
  for (genvar chain = 0; chain < 8; chain++) begin : chain_slice
    assign chain_scan_in[chain] = {chain_scan_out[chain][2:0], scan_in[chain]};
    assign scan_out[chain] = chain_scan_out[chain][3];
  end

  // Chains 8 to 11 hold the top's own registers and are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  assign top_scan_in = scan_in[11:8];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[11:8] = '0;

  // sts_lane_reset is left open because no status register reports it.
  /* verilator lint_off PINCONNECTEMPTY */
  rxss_chain u_chain_0 (
    .lane_rclk            (lane_rclk[0]),
    .rst_lane_n           (rst_lane_n[0]),
    .lane_valid           (lane_valid[0]),
    .lane_start           (lane_start[0]),
    .lane_data            (lane_data[63:0]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[0]),
    .scan_out             (chain_scan_out[0]),
    .ctl_enable           (ctl_enable[0]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[0]),
    .aln_start            (aln_start[0]),
    .aln_skip             (aln_skip[0]),
    .aln_advance          (aln_advance[0]),
    .aln_marker           (aln_marker[0]),
    .aln_credit           (aln_credit[0]),
    .aln_flush            (aln_flush[0]),
    .rec_valid            (rec_valid[0]),
    .rec_data             (rec_data[0]),
    .sts_elastic_overflow (sts_elastic_overflow[0]),
    .sts_deskew_overflow  (sts_deskew_overflow[0]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_1 (
    .lane_rclk            (lane_rclk[1]),
    .rst_lane_n           (rst_lane_n[1]),
    .lane_valid           (lane_valid[1]),
    .lane_start           (lane_start[1]),
    .lane_data            (lane_data[127:64]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[1]),
    .scan_out             (chain_scan_out[1]),
    .ctl_enable           (ctl_enable[1]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[1]),
    .aln_start            (aln_start[1]),
    .aln_skip             (aln_skip[1]),
    .aln_advance          (aln_advance[1]),
    .aln_marker           (aln_marker[1]),
    .aln_credit           (aln_credit[1]),
    .aln_flush            (aln_flush[1]),
    .rec_valid            (rec_valid[1]),
    .rec_data             (rec_data[1]),
    .sts_elastic_overflow (sts_elastic_overflow[1]),
    .sts_deskew_overflow  (sts_deskew_overflow[1]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_2 (
    .lane_rclk            (lane_rclk[2]),
    .rst_lane_n           (rst_lane_n[2]),
    .lane_valid           (lane_valid[2]),
    .lane_start           (lane_start[2]),
    .lane_data            (lane_data[191:128]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[2]),
    .scan_out             (chain_scan_out[2]),
    .ctl_enable           (ctl_enable[2]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[2]),
    .aln_start            (aln_start[2]),
    .aln_skip             (aln_skip[2]),
    .aln_advance          (aln_advance[2]),
    .aln_marker           (aln_marker[2]),
    .aln_credit           (aln_credit[2]),
    .aln_flush            (aln_flush[2]),
    .rec_valid            (rec_valid[2]),
    .rec_data             (rec_data[2]),
    .sts_elastic_overflow (sts_elastic_overflow[2]),
    .sts_deskew_overflow  (sts_deskew_overflow[2]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_3 (
    .lane_rclk            (lane_rclk[3]),
    .rst_lane_n           (rst_lane_n[3]),
    .lane_valid           (lane_valid[3]),
    .lane_start           (lane_start[3]),
    .lane_data            (lane_data[255:192]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[3]),
    .scan_out             (chain_scan_out[3]),
    .ctl_enable           (ctl_enable[3]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[3]),
    .aln_start            (aln_start[3]),
    .aln_skip             (aln_skip[3]),
    .aln_advance          (aln_advance[3]),
    .aln_marker           (aln_marker[3]),
    .aln_credit           (aln_credit[3]),
    .aln_flush            (aln_flush[3]),
    .rec_valid            (rec_valid[3]),
    .rec_data             (rec_data[3]),
    .sts_elastic_overflow (sts_elastic_overflow[3]),
    .sts_deskew_overflow  (sts_deskew_overflow[3]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_4 (
    .lane_rclk            (lane_rclk[4]),
    .rst_lane_n           (rst_lane_n[4]),
    .lane_valid           (lane_valid[4]),
    .lane_start           (lane_start[4]),
    .lane_data            (lane_data[319:256]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[4]),
    .scan_out             (chain_scan_out[4]),
    .ctl_enable           (ctl_enable[4]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[4]),
    .aln_start            (aln_start[4]),
    .aln_skip             (aln_skip[4]),
    .aln_advance          (aln_advance[4]),
    .aln_marker           (aln_marker[4]),
    .aln_credit           (aln_credit[4]),
    .aln_flush            (aln_flush[4]),
    .rec_valid            (rec_valid[4]),
    .rec_data             (rec_data[4]),
    .sts_elastic_overflow (sts_elastic_overflow[4]),
    .sts_deskew_overflow  (sts_deskew_overflow[4]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_5 (
    .lane_rclk            (lane_rclk[5]),
    .rst_lane_n           (rst_lane_n[5]),
    .lane_valid           (lane_valid[5]),
    .lane_start           (lane_start[5]),
    .lane_data            (lane_data[383:320]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[5]),
    .scan_out             (chain_scan_out[5]),
    .ctl_enable           (ctl_enable[5]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[5]),
    .aln_start            (aln_start[5]),
    .aln_skip             (aln_skip[5]),
    .aln_advance          (aln_advance[5]),
    .aln_marker           (aln_marker[5]),
    .aln_credit           (aln_credit[5]),
    .aln_flush            (aln_flush[5]),
    .rec_valid            (rec_valid[5]),
    .rec_data             (rec_data[5]),
    .sts_elastic_overflow (sts_elastic_overflow[5]),
    .sts_deskew_overflow  (sts_deskew_overflow[5]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_6 (
    .lane_rclk            (lane_rclk[6]),
    .rst_lane_n           (rst_lane_n[6]),
    .lane_valid           (lane_valid[6]),
    .lane_start           (lane_start[6]),
    .lane_data            (lane_data[447:384]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[6]),
    .scan_out             (chain_scan_out[6]),
    .ctl_enable           (ctl_enable[6]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[6]),
    .aln_start            (aln_start[6]),
    .aln_skip             (aln_skip[6]),
    .aln_advance          (aln_advance[6]),
    .aln_marker           (aln_marker[6]),
    .aln_credit           (aln_credit[6]),
    .aln_flush            (aln_flush[6]),
    .rec_valid            (rec_valid[6]),
    .rec_data             (rec_data[6]),
    .sts_elastic_overflow (sts_elastic_overflow[6]),
    .sts_deskew_overflow  (sts_deskew_overflow[6]),
    .sts_lane_reset       ()
  );

  rxss_chain u_chain_7 (
    .lane_rclk            (lane_rclk[7]),
    .rst_lane_n           (rst_lane_n[7]),
    .lane_valid           (lane_valid[7]),
    .lane_start           (lane_start[7]),
    .lane_data            (lane_data[511:448]),
    .core_clk             (core_clock),
    .rst_core_n           (chain_reset_n[1]),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (chain_scan_in[7]),
    .scan_out             (chain_scan_out[7]),
    .ctl_enable           (ctl_enable[7]),
    .ctl_slot_length      (ctl_slot_length),
    .ctl_window_start     (ctl_window_start),
    .ctl_window_length    (ctl_window_length),
    .aln_arm              (aln_arm[7]),
    .aln_start            (aln_start[7]),
    .aln_skip             (aln_skip[7]),
    .aln_advance          (aln_advance[7]),
    .aln_marker           (aln_marker[7]),
    .aln_credit           (aln_credit[7]),
    .aln_flush            (aln_flush[7]),
    .rec_valid            (rec_valid[7]),
    .rec_data             (rec_data[7]),
    .sts_elastic_overflow (sts_elastic_overflow[7]),
    .sts_deskew_overflow  (sts_deskew_overflow[7]),
    .sts_lane_reset       ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // record path
  record_crossbar u_crossbar (
    .clk                (core_clock),
    .rst                (core_reset),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .descriptor_push    (descriptor_push),
    .descriptor_sector  (descriptor_sector),
    .descriptor_first   (descriptor_first),
    .descriptor_last    (descriptor_last),
    .bank_write_valid   (bank_write_valid),
    .bank_address       (bank_address),
    .bank_record        (bank_record),
    .bank_first         (bank_first),
    .bank_last          (bank_last),
    .bank_chain         (bank_chain),
    .field_written      (field_written),
    .field_was_last     (field_was_last),
    .record_order_error (record_order_error)
  );

  // metric banks
  bank_pipeline u_bank_0 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[0]),
    .address      (bank_address),
    .record       (bank_record[0]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[0]),
    .rank_valid   (rank_valid[0]),
    .rank_entry   (rank_entry[0]),
    .rank_chain   (rank_chain[0]),
    .rank_sector  (rank_sector[0]),
    .rank_weight  (rank_weight[0]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[0])
  );

  bank_pipeline u_bank_1 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[1]),
    .address      (bank_address),
    .record       (bank_record[1]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[1]),
    .rank_valid   (rank_valid[1]),
    .rank_entry   (rank_entry[1]),
    .rank_chain   (rank_chain[1]),
    .rank_sector  (rank_sector[1]),
    .rank_weight  (rank_weight[1]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[1])
  );

  bank_pipeline u_bank_2 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[2]),
    .address      (bank_address),
    .record       (bank_record[2]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[2]),
    .rank_valid   (rank_valid[2]),
    .rank_entry   (rank_entry[2]),
    .rank_chain   (rank_chain[2]),
    .rank_sector  (rank_sector[2]),
    .rank_weight  (rank_weight[2]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[2])
  );

  bank_pipeline u_bank_3 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[3]),
    .address      (bank_address),
    .record       (bank_record[3]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[3]),
    .rank_valid   (rank_valid[3]),
    .rank_entry   (rank_entry[3]),
    .rank_chain   (rank_chain[3]),
    .rank_sector  (rank_sector[3]),
    .rank_weight  (rank_weight[3]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[3])
  );

  bank_pipeline u_bank_4 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[4]),
    .address      (bank_address),
    .record       (bank_record[4]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[4]),
    .rank_valid   (rank_valid[4]),
    .rank_entry   (rank_entry[4]),
    .rank_chain   (rank_chain[4]),
    .rank_sector  (rank_sector[4]),
    .rank_weight  (rank_weight[4]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[4])
  );

  bank_pipeline u_bank_5 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[5]),
    .address      (bank_address),
    .record       (bank_record[5]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[5]),
    .rank_valid   (rank_valid[5]),
    .rank_entry   (rank_entry[5]),
    .rank_chain   (rank_chain[5]),
    .rank_sector  (rank_sector[5]),
    .rank_weight  (rank_weight[5]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[5])
  );

  bank_pipeline u_bank_6 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[6]),
    .address      (bank_address),
    .record       (bank_record[6]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[6]),
    .rank_valid   (rank_valid[6]),
    .rank_entry   (rank_entry[6]),
    .rank_chain   (rank_chain[6]),
    .rank_sector  (rank_sector[6]),
    .rank_weight  (rank_weight[6]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[6])
  );

  bank_pipeline u_bank_7 (
    .clk          (core_clock),
    .rst          (core_reset),
    .write_valid  (bank_write_valid[7]),
    .address      (bank_address),
    .record       (bank_record[7]),
    .first        (bank_first),
    .last         (bank_last),
    .chain        (bank_chain[7]),
    .rank_valid   (rank_valid[7]),
    .rank_entry   (rank_entry[7]),
    .rank_chain   (rank_chain[7]),
    .rank_sector  (rank_sector[7]),
    .rank_weight  (rank_weight[7]),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .dump_data    (dump_data[7])
  );

  // ranking and result link
  beam_ranker u_ranker (
    .clk           (core_clock),
    .rst           (core_reset),
    .ranker_clear  (ranker_clear),
    .rank_valid    (rank_valid),
    .rank_entry    (rank_entry),
    .rank_chain    (rank_chain),
    .rank_sector   (rank_sector),
    .rank_weight   (rank_weight),
    .ranker_select (ranker_select),
    .chain_flags   (chain_flags[7:0]),
    .report_ready  (report_ready),
    .report_words  (report_words),
    .ranker_done   (ranker_done)
  );

  result_link u_link (
    .clk            (core_clock),
    .rst            (core_reset),
    .report_ready   (report_ready),
    .report_words   (report_words),
    .dump_go        (dump_go),
    .dump_read      (dump_read),
    .dump_address   (dump_address),
    .dump_data      (dump_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .link_busy      (link_busy),
    .report_leaving (report_leaving),
    .dump_leaving   (dump_leaving)
  );

endmodule
