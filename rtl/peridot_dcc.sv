// -----------------------------------------------------------------------------
// peridot_dcc.sv : GDDR6 data capture checker top level
// -----------------------------------------------------------------------------

module peridot_dcc
  import dcc_pkg::*;
(
  input  logic         cha_clk,
  input  logic         cha_rst_n,
  input  logic [255:0] cha_dq,
  input  logic [31:0]  cha_dbi_n,
  input  logic [31:0]  cha_edc,
  input  logic [39:0]  cha_ca,

  input  logic         chb_clk,
  input  logic         chb_rst_n,
  input  logic [255:0] chb_dq,
  input  logic [31:0]  chb_dbi_n,
  input  logic [31:0]  chb_edc,
  input  logic [39:0]  chb_ca,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] trace_tdata,
  output logic         trace_tvalid,
  input  logic         trace_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int COUNTER_BITS = CORE_COUNTERS * COUNTER_WIDTH;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic ring_rst;
  logic core_rst;
  logic cha_rst;
  logic chb_rst;

  dcc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  dcc_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  dcc_reset_sync u_cha_reset (
    .clk         (cha_clk),
    .rst_n_async (cha_rst_n),
    .test_mode   (test_mode),
    .rst         (cha_rst)
  );

  dcc_reset_sync u_chb_reset (
    .clk         (chb_clk),
    .rst_n_async (chb_rst_n),
    .test_mode   (test_mode),
    .rst         (chb_rst)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic       register_write;
  logic [7:0] register_address;
  logic [7:0] register_write_data;
  logic [7:0] register_read_data;

  dcc_ring_node u_ring (
    .clk                 (ring_clk),
    .rst                 (ring_rst),
    .scan_en             (scan_en),
    .in_data             (ring_in_data),
    .in_valid            (ring_in_valid),
    .out_data            (ring_out_data),
    .out_valid           (ring_out_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic                    ring_cha_check_en;
  logic [5:0]              ring_cha_rl;
  logic [5:0]              ring_cha_wl;
  logic [3:0]              ring_cha_crc_rl;
  logic                    ring_cha_crc_rd_en;
  logic [3:0]              ring_cha_crc_wl;
  logic                    ring_cha_crc_wr_en;
  logic                    ring_cha_dbi_rd_en;
  logic                    ring_cha_dbi_wr_en;
  logic [23:0]             ring_cha_win_base;
  logic [23:0]             ring_cha_win_limit;

  logic                    ring_chb_check_en;
  logic [5:0]              ring_chb_rl;
  logic [5:0]              ring_chb_wl;
  logic [3:0]              ring_chb_crc_rl;
  logic                    ring_chb_crc_rd_en;
  logic [3:0]              ring_chb_crc_wl;
  logic                    ring_chb_crc_wr_en;
  logic                    ring_chb_dbi_rd_en;
  logic                    ring_chb_dbi_wr_en;
  logic [23:0]             ring_chb_win_base;
  logic [23:0]             ring_chb_win_limit;

  logic                    cha_written;
  logic                    chb_written;
  logic                    window_written;
  logic                    snapshot_command;
  logic                    dump_command;
  logic                    snapshot_done_core;
  logic                    snapshot_done_cha;
  logic                    snapshot_done_chb;

  logic [COUNTER_BITS-1:0] cha_counter_snapshot;
  logic [COUNTER_BITS-1:0] chb_counter_snapshot;
  logic [31:0]             cha_protocol_snapshot;
  logic [31:0]             chb_protocol_snapshot;

  dcc_regs u_regs (
    .clk                   (ring_clk),
    .rst                   (ring_rst),
    .scan_en               (scan_en),
    .write_enable          (register_write),
    .address               (register_address),
    .write_data            (register_write_data),
    .read_data             (register_read_data),
    .cha_check_en          (ring_cha_check_en),
    .cha_rl                (ring_cha_rl),
    .cha_wl                (ring_cha_wl),
    .cha_crc_rl            (ring_cha_crc_rl),
    .cha_crc_rd_en         (ring_cha_crc_rd_en),
    .cha_crc_wl            (ring_cha_crc_wl),
    .cha_crc_wr_en         (ring_cha_crc_wr_en),
    .cha_dbi_rd_en         (ring_cha_dbi_rd_en),
    .cha_dbi_wr_en         (ring_cha_dbi_wr_en),
    .cha_win_base          (ring_cha_win_base),
    .cha_win_limit         (ring_cha_win_limit),
    .chb_check_en          (ring_chb_check_en),
    .chb_rl                (ring_chb_rl),
    .chb_wl                (ring_chb_wl),
    .chb_crc_rl            (ring_chb_crc_rl),
    .chb_crc_rd_en         (ring_chb_crc_rd_en),
    .chb_crc_wl            (ring_chb_crc_wl),
    .chb_crc_wr_en         (ring_chb_crc_wr_en),
    .chb_dbi_rd_en         (ring_chb_dbi_rd_en),
    .chb_dbi_wr_en         (ring_chb_dbi_wr_en),
    .chb_win_base          (ring_chb_win_base),
    .chb_win_limit         (ring_chb_win_limit),
    .cha_written           (cha_written),
    .chb_written           (chb_written),
    .window_written        (window_written),
    .snapshot_command      (snapshot_command),
    .dump_command          (dump_command),
    .snapshot_done_core    (snapshot_done_core),
    .snapshot_done_cha     (snapshot_done_cha),
    .snapshot_done_chb     (snapshot_done_chb),
    .cha_counter_snapshot  (cha_counter_snapshot),
    .chb_counter_snapshot  (chb_counter_snapshot),
    .cha_protocol_snapshot (cha_protocol_snapshot),
    .chb_protocol_snapshot (chb_protocol_snapshot)
  );

  // ===========================================================================
  // Configuration copies
  // ===========================================================================

  logic        cha_check_en;
  logic [5:0]  cha_rl;
  logic [5:0]  cha_wl;
  logic [3:0]  cha_crc_rl;
  logic        cha_crc_rd_en;
  logic [3:0]  cha_crc_wl;
  logic        cha_crc_wr_en;
  logic        cha_dbi_rd_en;
  logic        cha_dbi_wr_en;
  logic        cha_latency_changed;
  logic        cha_dbi_changed;
  logic        cha_snap_capture;

  logic        chb_check_en;
  logic [5:0]  chb_rl;
  logic [5:0]  chb_wl;
  logic [3:0]  chb_crc_rl;
  logic        chb_crc_rd_en;
  logic [3:0]  chb_crc_wl;
  logic        chb_crc_wr_en;
  logic        chb_dbi_rd_en;
  logic        chb_dbi_wr_en;
  logic        chb_latency_changed;
  logic        chb_dbi_changed;
  logic        chb_snap_capture;

  logic [23:0] core_cha_win_base;
  logic [23:0] core_cha_win_limit;
  logic        core_cha_win_changed;
  logic [23:0] core_chb_win_base;
  logic [23:0] core_chb_win_limit;
  logic        core_chb_win_changed;
  logic        core_snap_capture;
  logic        dump_request;

  dcc_config_sync u_config (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .cha_clk              (cha_clk),
    .cha_rst              (cha_rst),
    .chb_clk              (chb_clk),
    .chb_rst              (chb_rst),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .cha_written          (cha_written),
    .chb_written          (chb_written),
    .window_written       (window_written),
    .snapshot_command     (snapshot_command),
    .dump_command         (dump_command),
    .ring_cha_check_en    (ring_cha_check_en),
    .ring_cha_rl          (ring_cha_rl),
    .ring_cha_wl          (ring_cha_wl),
    .ring_cha_crc_rl      (ring_cha_crc_rl),
    .ring_cha_crc_rd_en   (ring_cha_crc_rd_en),
    .ring_cha_crc_wl      (ring_cha_crc_wl),
    .ring_cha_crc_wr_en   (ring_cha_crc_wr_en),
    .ring_cha_dbi_rd_en   (ring_cha_dbi_rd_en),
    .ring_cha_dbi_wr_en   (ring_cha_dbi_wr_en),
    .ring_cha_win_base    (ring_cha_win_base),
    .ring_cha_win_limit   (ring_cha_win_limit),
    .ring_chb_check_en    (ring_chb_check_en),
    .ring_chb_rl          (ring_chb_rl),
    .ring_chb_wl          (ring_chb_wl),
    .ring_chb_crc_rl      (ring_chb_crc_rl),
    .ring_chb_crc_rd_en   (ring_chb_crc_rd_en),
    .ring_chb_crc_wl      (ring_chb_crc_wl),
    .ring_chb_crc_wr_en   (ring_chb_crc_wr_en),
    .ring_chb_dbi_rd_en   (ring_chb_dbi_rd_en),
    .ring_chb_dbi_wr_en   (ring_chb_dbi_wr_en),
    .ring_chb_win_base    (ring_chb_win_base),
    .ring_chb_win_limit   (ring_chb_win_limit),
    .snapshot_done_core   (snapshot_done_core),
    .snapshot_done_cha    (snapshot_done_cha),
    .snapshot_done_chb    (snapshot_done_chb),
    .cha_check_en         (cha_check_en),
    .cha_rl               (cha_rl),
    .cha_wl               (cha_wl),
    .cha_crc_rl           (cha_crc_rl),
    .cha_crc_rd_en        (cha_crc_rd_en),
    .cha_crc_wl           (cha_crc_wl),
    .cha_crc_wr_en        (cha_crc_wr_en),
    .cha_dbi_rd_en        (cha_dbi_rd_en),
    .cha_dbi_wr_en        (cha_dbi_wr_en),
    .cha_latency_changed  (cha_latency_changed),
    .cha_dbi_changed      (cha_dbi_changed),
    .cha_snap_capture     (cha_snap_capture),
    .chb_check_en         (chb_check_en),
    .chb_rl               (chb_rl),
    .chb_wl               (chb_wl),
    .chb_crc_rl           (chb_crc_rl),
    .chb_crc_rd_en        (chb_crc_rd_en),
    .chb_crc_wl           (chb_crc_wl),
    .chb_crc_wr_en        (chb_crc_wr_en),
    .chb_dbi_rd_en        (chb_dbi_rd_en),
    .chb_dbi_wr_en        (chb_dbi_wr_en),
    .chb_latency_changed  (chb_latency_changed),
    .chb_dbi_changed      (chb_dbi_changed),
    .chb_snap_capture     (chb_snap_capture),
    .core_cha_win_base    (core_cha_win_base),
    .core_cha_win_limit   (core_cha_win_limit),
    .core_cha_win_changed (core_cha_win_changed),
    .core_chb_win_base    (core_chb_win_base),
    .core_chb_win_limit   (core_chb_win_limit),
    .core_chb_win_changed (core_chb_win_changed),
    .core_snap_capture    (core_snap_capture),
    .dump_request         (dump_request)
  );

  // ===========================================================================
  // Channels
  // ===========================================================================

  logic                    cha_entry_done;
  logic                    cha_record_valid;
  logic [63:0]             cha_record;
  logic                    cha_fifo_pop;
  logic                    cha_read_allow;
  logic [COUNTER_BITS-1:0] cha_counter_live;

  logic                    chb_entry_done;
  logic                    chb_record_valid;
  logic [63:0]             chb_record;
  logic                    chb_fifo_pop;
  logic                    chb_read_allow;
  logic [COUNTER_BITS-1:0] chb_counter_live;

  dcc_channel u_cha (
    .ch_clk              (cha_clk),
    .ch_rst              (cha_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .dq                  (cha_dq),
    .dbi_n               (cha_dbi_n),
    .edc                 (cha_edc),
    .ca                  (cha_ca),
    .cfg_check_en        (cha_check_en),
    .cfg_rl              (cha_rl),
    .cfg_wl              (cha_wl),
    .cfg_crc_rl          (cha_crc_rl),
    .cfg_crc_rd_en       (cha_crc_rd_en),
    .cfg_crc_wl          (cha_crc_wl),
    .cfg_crc_wr_en       (cha_crc_wr_en),
    .cfg_dbi_rd_en       (cha_dbi_rd_en),
    .cfg_dbi_wr_en       (cha_dbi_wr_en),
    .cfg_latency_changed (cha_latency_changed),
    .cfg_dbi_changed     (cha_dbi_changed),
    .snap_capture_ch     (cha_snap_capture),
    .protocol_snapshot   (cha_protocol_snapshot),
    .win_base            (core_cha_win_base),
    .win_limit           (core_cha_win_limit),
    .win_changed         (core_cha_win_changed),
    .snap_capture_core   (core_snap_capture),
    .counter_snapshot    (cha_counter_snapshot),
    .counter_live        (cha_counter_live),
    .entry_done          (cha_entry_done),
    .record_valid        (cha_record_valid),
    .record              (cha_record),
    .fifo_pop            (cha_fifo_pop),
    .read_allow          (cha_read_allow)
  );

  dcc_channel u_chb (
    .ch_clk              (chb_clk),
    .ch_rst              (chb_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .dq                  (chb_dq),
    .dbi_n               (chb_dbi_n),
    .edc                 (chb_edc),
    .ca                  (chb_ca),
    .cfg_check_en        (chb_check_en),
    .cfg_rl              (chb_rl),
    .cfg_wl              (chb_wl),
    .cfg_crc_rl          (chb_crc_rl),
    .cfg_crc_rd_en       (chb_crc_rd_en),
    .cfg_crc_wl          (chb_crc_wl),
    .cfg_crc_wr_en       (chb_crc_wr_en),
    .cfg_dbi_rd_en       (chb_dbi_rd_en),
    .cfg_dbi_wr_en       (chb_dbi_wr_en),
    .cfg_latency_changed (chb_latency_changed),
    .cfg_dbi_changed     (chb_dbi_changed),
    .snap_capture_ch     (chb_snap_capture),
    .protocol_snapshot   (chb_protocol_snapshot),
    .win_base            (core_chb_win_base),
    .win_limit           (core_chb_win_limit),
    .win_changed         (core_chb_win_changed),
    .snap_capture_core   (core_snap_capture),
    .counter_snapshot    (chb_counter_snapshot),
    .counter_live        (chb_counter_live),
    .entry_done          (chb_entry_done),
    .record_valid        (chb_record_valid),
    .record              (chb_record),
    .fifo_pop            (chb_fifo_pop),
    .read_allow          (chb_read_allow)
  );

  // ===========================================================================
  // Trace stream
  // ===========================================================================

  dcc_trace_merge u_merge (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .trace_tdata    (trace_tdata),
    .trace_tvalid   (trace_tvalid),
    .trace_tready   (trace_tready),
    .entry_done_a   (cha_entry_done),
    .record_valid_a (cha_record_valid),
    .record_a       (cha_record),
    .fifo_pop_a     (cha_fifo_pop),
    .read_allow_a   (cha_read_allow),
    .counter_live_a (cha_counter_live),
    .entry_done_b   (chb_entry_done),
    .record_valid_b (chb_record_valid),
    .record_b       (chb_record),
    .fifo_pop_b     (chb_fifo_pop),
    .read_allow_b   (chb_read_allow),
    .counter_live_b (chb_counter_live),
    .dump_request   (dump_request)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched after placement, so scan_in has no load here
  assign scan_out = 16'd0;

endmodule
