// -----------------------------------------------------------------------------
// dcc_channel.sv : channel slice from PHY window to verdict record
// -----------------------------------------------------------------------------

module dcc_channel
  import dcc_pkg::*;
(
  input  logic                                   ch_clk,
  input  logic                                   ch_rst,
  input  logic                                   core_clk,
  input  logic                                   core_rst,
  input  logic                                   scan_en,

  input  logic [255:0]                           dq,
  input  logic [31:0]                            dbi_n,
  input  logic [31:0]                            edc,
  input  logic [39:0]                            ca,

  input  logic                                   cfg_check_en,
  input  logic [5:0]                             cfg_rl,
  input  logic [5:0]                             cfg_wl,
  input  logic [3:0]                             cfg_crc_rl,
  input  logic                                   cfg_crc_rd_en,
  input  logic [3:0]                             cfg_crc_wl,
  input  logic                                   cfg_crc_wr_en,
  input  logic                                   cfg_dbi_rd_en,
  input  logic                                   cfg_dbi_wr_en,
  input  logic                                   cfg_latency_changed,
  input  logic                                   cfg_dbi_changed,
  input  logic                                   snap_capture_ch,
  output logic [31:0]                            protocol_snapshot,

  input  logic [23:0]                            win_base,
  input  logic [23:0]                            win_limit,
  input  logic                                   win_changed,
  input  logic                                   snap_capture_core,
  output logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_snapshot,
  output logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_live,

  output logic                                   entry_done,
  output logic                                   record_valid,
  output logic [63:0]                            record,
  output logic                                   fifo_pop,
  input  logic                                   read_allow
);

  // ===========================================================================
  // Channel domain
  // ===========================================================================

  // Capture to decoder and EDC unit
  logic [39:0]      ca_port;
  logic [31:0]      edc_port;
  logic [255:0]     dq_delay;
  logic [31:0]      dbi_delay;

  // Decoder to predictor
  logic [1:0]       column_valid;
  logic [1:0]       column_write;
  logic [1:0]       burst_valid;
  logic [1:0][2:0]  burst_kind;
  logic [1:0]       burst_write;
  logic [1:0][3:0]  burst_bank;
  logic [1:0][13:0] burst_row;
  logic [1:0][5:0]  burst_column;
  logic [1:0]       burst_refused;
  logic             schedule_drop;
  logic             mark;
  logic             clear_mark;

  // Schedule head
  logic             head_valid;
  logic             head_odd;
  logic [2:0]       head_kind;
  logic             head_write;
  logic [3:0]       head_bank;
  logic [13:0]      head_row;
  logic [5:0]       head_column;

  // FIFO write side
  logic             wr_alloc;
  logic [255:0]     wr_data;
  logic [2:0]       wr_kind;
  logic [3:0]       wr_bank;
  logic [13:0]      wr_row;
  logic [5:0]       wr_column;
  logic             wr_result_now;
  logic [3:0]       wr_tag;
  logic             wr_accepted;
  logic             res_valid;
  logic [3:0]       res_tag;
  logic [3:0]       res_fail;
  logic             flush;

  dcc_capture u_capture (
    .clk                 (ch_clk),
    .rst                 (ch_rst),
    .scan_en             (scan_en),
    .dq                  (dq),
    .dbi_n               (dbi_n),
    .edc                 (edc),
    .ca                  (ca),
    .cfg_dbi_rd_en       (cfg_dbi_rd_en),
    .cfg_dbi_wr_en       (cfg_dbi_wr_en),
    .cfg_crc_rd_en       (cfg_crc_rd_en),
    .cfg_crc_wr_en       (cfg_crc_wr_en),
    .cfg_latency_changed (cfg_latency_changed),
    .ca_port             (ca_port),
    .edc_port            (edc_port),
    .dq_delay            (dq_delay),
    .dbi_delay           (dbi_delay),
    .head_valid          (head_valid),
    .head_odd            (head_odd),
    .head_kind           (head_kind),
    .head_write          (head_write),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_column         (head_column),
    .wr_alloc            (wr_alloc),
    .wr_data             (wr_data),
    .wr_kind             (wr_kind),
    .wr_bank             (wr_bank),
    .wr_row              (wr_row),
    .wr_column           (wr_column),
    .wr_result_now       (wr_result_now)
  );

  dcc_cmd_decode u_decode (
    .clk               (ch_clk),
    .rst               (ch_rst),
    .scan_en           (scan_en),
    .ca_port           (ca_port),
    .cfg_check_en      (cfg_check_en),
    .snap_capture_ch   (snap_capture_ch),
    .column_valid      (column_valid),
    .column_write      (column_write),
    .burst_valid       (burst_valid),
    .burst_kind        (burst_kind),
    .burst_write       (burst_write),
    .burst_bank        (burst_bank),
    .burst_row         (burst_row),
    .burst_column      (burst_column),
    .burst_refused     (burst_refused),
    .schedule_drop     (schedule_drop),
    .mark              (mark),
    .protocol_snapshot (protocol_snapshot)
  );

  dcc_predict u_predict (
    .clk                 (ch_clk),
    .rst                 (ch_rst),
    .scan_en             (scan_en),
    .cfg_rl              (cfg_rl),
    .cfg_wl              (cfg_wl),
    .cfg_crc_rl          (cfg_crc_rl),
    .cfg_crc_rd_en       (cfg_crc_rd_en),
    .cfg_crc_wl          (cfg_crc_wl),
    .cfg_crc_wr_en       (cfg_crc_wr_en),
    .cfg_latency_changed (cfg_latency_changed),
    .schedule_drop       (schedule_drop),
    .column_valid        (column_valid),
    .column_write        (column_write),
    .burst_valid         (burst_valid),
    .burst_kind          (burst_kind),
    .burst_write         (burst_write),
    .burst_bank          (burst_bank),
    .burst_row           (burst_row),
    .burst_column        (burst_column),
    .burst_refused       (burst_refused),
    .head_valid          (head_valid),
    .head_odd            (head_odd),
    .head_kind           (head_kind),
    .head_write          (head_write),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_column         (head_column)
  );

  dcc_edc u_edc (
    .clk                 (ch_clk),
    .rst                 (ch_rst),
    .scan_en             (scan_en),
    .cfg_crc_rl          (cfg_crc_rl),
    .cfg_crc_wl          (cfg_crc_wl),
    .cfg_latency_changed (cfg_latency_changed),
    .dq_delay            (dq_delay),
    .dbi_delay           (dbi_delay),
    .edc_port            (edc_port),
    .head_valid          (head_valid),
    .head_odd            (head_odd),
    .head_write          (head_write),
    .wr_alloc            (wr_alloc),
    .wr_result_now       (wr_result_now),
    .wr_accepted         (wr_accepted),
    .wr_tag              (wr_tag),
    .res_valid           (res_valid),
    .res_tag             (res_tag),
    .res_fail            (res_fail),
    .flush               (flush)
  );

  // ===========================================================================
  // Crossing
  // ===========================================================================

  logic         out_valid;
  logic [255:0] out_data;
  logic [63:0]  out_desc;
  logic         rd_side_reset;

  // Decoder marks and a changed DBI_WR_EN
  assign clear_mark = mark | cfg_dbi_changed;

  dcc_fifo u_fifo (
    .wr_clk        (ch_clk),
    .wr_rst        (ch_rst),
    .wr_alloc      (wr_alloc),
    .wr_data       (wr_data),
    .wr_kind       (wr_kind),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_column     (wr_column),
    .wr_result_now (wr_result_now),
    .wr_tag        (wr_tag),
    .wr_accepted   (wr_accepted),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_fail      (res_fail),
    .flush         (flush),
    .mark          (clear_mark),
    .rd_clk        (core_clk),
    .rd_rst        (core_rst),
    .read_allow    (read_allow),
    .fifo_pop      (fifo_pop),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .rd_side_reset (rd_side_reset),
    .scan_en       (scan_en)
  );

  // ===========================================================================
  // Core domain
  // ===========================================================================

  logic         check_valid;
  logic [2:0]   check_kind;
  logic [3:0]   check_bank;
  logic [13:0]  check_row;
  logic [5:0]   check_column;
  logic [3:0]   check_edc_fail;
  logic [31:0]  check_drops;
  logic         check_inside;
  logic         check_tracked;
  logic [31:0]  check_mismatch;

  dcc_shadow u_shadow (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (out_valid),
    .in_data        (out_data),
    .in_desc        (out_desc),
    .win_base       (win_base),
    .win_limit      (win_limit),
    .win_changed    (win_changed),
    .rd_side_reset  (rd_side_reset),
    .check_valid    (check_valid),
    .check_kind     (check_kind),
    .check_bank     (check_bank),
    .check_row      (check_row),
    .check_column   (check_column),
    .check_edc_fail (check_edc_fail),
    .check_drops    (check_drops),
    .check_inside   (check_inside),
    .check_tracked  (check_tracked),
    .check_mismatch (check_mismatch)
  );

  dcc_verdict u_verdict (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .check_valid       (check_valid),
    .check_kind        (check_kind),
    .check_bank        (check_bank),
    .check_row         (check_row),
    .check_column      (check_column),
    .check_edc_fail    (check_edc_fail),
    .check_drops       (check_drops),
    .check_inside      (check_inside),
    .check_tracked     (check_tracked),
    .check_mismatch    (check_mismatch),
    .snap_capture_core (snap_capture_core),
    .entry_done        (entry_done),
    .record_valid      (record_valid),
    .record            (record),
    .counter_snapshot  (counter_snapshot),
    .counter_live      (counter_live)
  );

endmodule
