// -----------------------------------------------------------------------------
// dcc_config_sync.sv : register copies, snapshot and dump across domains
// -----------------------------------------------------------------------------

module dcc_config_sync (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         cha_clk,
  input  logic         cha_rst,
  input  logic         chb_clk,
  input  logic         chb_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Ring side
  input  logic         cha_written,
  input  logic         chb_written,
  input  logic         window_written,
  input  logic         snapshot_command,
  input  logic         dump_command,

  input  logic         ring_cha_check_en,
  input  logic [5:0]   ring_cha_rl,
  input  logic [5:0]   ring_cha_wl,
  input  logic [3:0]   ring_cha_crc_rl,
  input  logic         ring_cha_crc_rd_en,
  input  logic [3:0]   ring_cha_crc_wl,
  input  logic         ring_cha_crc_wr_en,
  input  logic         ring_cha_dbi_rd_en,
  input  logic         ring_cha_dbi_wr_en,
  input  logic [23:0]  ring_cha_win_base,
  input  logic [23:0]  ring_cha_win_limit,

  input  logic         ring_chb_check_en,
  input  logic [5:0]   ring_chb_rl,
  input  logic [5:0]   ring_chb_wl,
  input  logic [3:0]   ring_chb_crc_rl,
  input  logic         ring_chb_crc_rd_en,
  input  logic [3:0]   ring_chb_crc_wl,
  input  logic         ring_chb_crc_wr_en,
  input  logic         ring_chb_dbi_rd_en,
  input  logic         ring_chb_dbi_wr_en,
  input  logic [23:0]  ring_chb_win_base,
  input  logic [23:0]  ring_chb_win_limit,

  output logic         snapshot_done_core,
  output logic         snapshot_done_cha,
  output logic         snapshot_done_chb,

  // Channel A side
  output logic         cha_check_en,
  output logic [5:0]   cha_rl,
  output logic [5:0]   cha_wl,
  output logic [3:0]   cha_crc_rl,
  output logic         cha_crc_rd_en,
  output logic [3:0]   cha_crc_wl,
  output logic         cha_crc_wr_en,
  output logic         cha_dbi_rd_en,
  output logic         cha_dbi_wr_en,
  output logic         cha_latency_changed,
  output logic         cha_dbi_changed,
  output logic         cha_snap_capture,

  // Channel B side
  output logic         chb_check_en,
  output logic [5:0]   chb_rl,
  output logic [5:0]   chb_wl,
  output logic [3:0]   chb_crc_rl,
  output logic         chb_crc_rd_en,
  output logic [3:0]   chb_crc_wl,
  output logic         chb_crc_wr_en,
  output logic         chb_dbi_rd_en,
  output logic         chb_dbi_wr_en,
  output logic         chb_latency_changed,
  output logic         chb_dbi_changed,
  output logic         chb_snap_capture,

  // Core side
  output logic [23:0]  core_cha_win_base,
  output logic [23:0]  core_cha_win_limit,
  output logic         core_cha_win_changed,
  output logic [23:0]  core_chb_win_base,
  output logic [23:0]  core_chb_win_limit,
  output logic         core_chb_win_changed,
  output logic         core_snap_capture,
  output logic         dump_request
);

  // ===========================================================================
  // Handshakes and layouts
  // ===========================================================================

  localparam int SETTINGS_CHA  = 0;
  localparam int SETTINGS_CHB  = 1;
  localparam int WINDOW        = 2;
  localparam int SNAPSHOT_CHA  = 3;
  localparam int SNAPSHOT_CHB  = 4;
  localparam int SNAPSHOT_CORE = 5;
  localparam int DUMP          = 6;
  localparam int HANDSHAKES    = 7;

  // Snapshot requests return to zero, the others toggle
  localparam logic [HANDSHAKES-1:0] RETURN_TO_ZERO = (HANDSHAKES'(1) << SNAPSHOT_CHA) | (HANDSHAKES'(1) << SNAPSHOT_CHB) |
                                                     (HANDSHAKES'(1) << SNAPSHOT_CORE);

  // Channel settings {check_en, rl, wl, crc_rl, crc_rd_en, crc_wl, crc_wr_en, dbi_rd_en, dbi_wr_en}
  localparam int SETTINGS_WIDTH = 25;
  localparam int LATENCY_LSB    = 2;
  localparam int LATENCY_MSB    = 23;
  localparam int DBI_WRITE      = 0;

  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {1'b0, 6'h10, 6'h08, 4'h2, 1'b1, 4'hA, 1'b1, 1'b1, 1'b1};

  // Window {chb_limit, chb_base, cha_limit, cha_base}
  localparam int WINDOW_WIDTH = 96;

  localparam logic [WINDOW_WIDTH-1:0] WINDOW_RESET = {24'hFFFFFF, 24'h000000, 24'hFFFFFF, 24'h000000};

  logic [SETTINGS_WIDTH-1:0] ring_settings [2];
  logic [SETTINGS_WIDTH-1:0] held_settings [2];
  logic [SETTINGS_WIDTH-1:0] copy_settings [2];
  logic [WINDOW_WIDTH-1:0]   ring_window;
  logic [WINDOW_WIDTH-1:0]   held_window;
  logic [WINDOW_WIDTH-1:0]   copy_window;

  logic [1:0] channel_clk;
  logic [1:0] channel_rst;
  logic [1:0] channel_reset_at_ring;
  logic [1:0] ring_reset_at_channel;
  logic [1:0] latency_changed;
  logic [1:0] dbi_changed;
  logic [1:0] snap_capture;
  logic [1:0] settings_seen;
  logic [1:0] snapshot_acknowledge;
  logic       core_reset_at_ring;
  logic       ring_reset_at_core;

  assign ring_settings[0] = {ring_cha_check_en, ring_cha_rl, ring_cha_wl, ring_cha_crc_rl, ring_cha_crc_rd_en,
                             ring_cha_crc_wl, ring_cha_crc_wr_en, ring_cha_dbi_rd_en, ring_cha_dbi_wr_en};
  assign ring_settings[1] = {ring_chb_check_en, ring_chb_rl, ring_chb_wl, ring_chb_crc_rl, ring_chb_crc_rd_en,
                             ring_chb_crc_wl, ring_chb_crc_wr_en, ring_chb_dbi_rd_en, ring_chb_dbi_wr_en};
  assign ring_window      = {ring_chb_win_limit, ring_chb_win_base, ring_cha_win_limit, ring_cha_win_base};

  assign channel_clk = {chb_clk, cha_clk};
  assign channel_rst = {chb_rst, cha_rst};

  // ===========================================================================
  // Reset crossings
  // ===========================================================================

  dcc_sync u_cha_reset_at_ring (
    .clk      (ring_clk),
    .data_in  (cha_rst),
    .data_out (channel_reset_at_ring[0])
  );

  dcc_sync u_chb_reset_at_ring (
    .clk      (ring_clk),
    .data_in  (chb_rst),
    .data_out (channel_reset_at_ring[1])
  );

  dcc_sync u_core_reset_at_ring (
    .clk      (ring_clk),
    .data_in  (core_rst),
    .data_out (core_reset_at_ring)
  );

  dcc_sync u_ring_reset_at_cha (
    .clk      (cha_clk),
    .data_in  (ring_rst),
    .data_out (ring_reset_at_channel[0])
  );

  dcc_sync u_ring_reset_at_chb (
    .clk      (chb_clk),
    .data_in  (ring_rst),
    .data_out (ring_reset_at_channel[1])
  );

  dcc_sync u_ring_reset_at_core (
    .clk      (core_clk),
    .data_in  (ring_rst),
    .data_out (ring_reset_at_core)
  );

  // ===========================================================================
  // Ring side
  // ===========================================================================

  logic [HANDSHAKES-1:0] link_reset;
  logic [HANDSHAKES-1:0] event_seen;
  logic [HANDSHAKES-1:0] wanted;
  logic [HANDSHAKES-1:0] request;
  logic [HANDSHAKES-1:0] returned;
  logic [HANDSHAKES-1:0] waiting;
  logic [HANDSHAKES-1:0] busy;
  logic [HANDSHAKES-1:0] launch;
  logic [HANDSHAKES-1:0] complete;
  logic [2:0]            snapshot_done;

  // Each handshake is held in reset by its own end and, through a
  // synchronizer, by the other end.
  assign link_reset[SETTINGS_CHA]  = ring_rst || channel_reset_at_ring[0];
  assign link_reset[SETTINGS_CHB]  = ring_rst || channel_reset_at_ring[1];
  assign link_reset[WINDOW]        = ring_rst || core_reset_at_ring;
  assign link_reset[SNAPSHOT_CHA]  = ring_rst || channel_reset_at_ring[0];
  assign link_reset[SNAPSHOT_CHB]  = ring_rst || channel_reset_at_ring[1];
  assign link_reset[SNAPSHOT_CORE] = ring_rst || core_reset_at_ring;
  assign link_reset[DUMP]          = ring_rst || core_reset_at_ring;

  assign event_seen[SETTINGS_CHA]  = cha_written;
  assign event_seen[SETTINGS_CHB]  = chb_written;
  assign event_seen[WINDOW]        = window_written;
  assign event_seen[SNAPSHOT_CHA]  = snapshot_command;
  assign event_seen[SNAPSHOT_CHB]  = snapshot_command;
  assign event_seen[SNAPSHOT_CORE] = snapshot_command;
  assign event_seen[DUMP]          = dump_command;

  assign busy     = request ^ returned;
  assign launch   = wanted & ~waiting & ~busy & ~link_reset;
  assign complete = waiting & ~busy;

  // A snapshot request falls again once its acknowledge has returned. Only a
  // capture raises the acknowledge, whereas a far end's reset clears it, so a
  // reset can never pass for the completion of a snapshot.
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (link_reset[index]) begin
        request[index] <= 1'b0;
        waiting[index] <= 1'b0;
      end else begin
        request[index] <= request[index] ^ (launch[index] || (RETURN_TO_ZERO[index] && complete[index]));
        waiting[index] <= launch[index] || (waiting[index] && busy[index]);
      end
    end
  end

  // Settings are loaded once more whenever either end leaves reset, and a
  // write during a handshake is carried by the next one. A snapshot cut by a
  // reset of the far end before its acknowledge returned is sent again, while
  // a dump is dropped with it. A snapshot that completes in the cycle in which
  // the reset arrives is done and is not sent again.
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (index <= WINDOW) begin
        wanted[index] <= link_reset[index] || event_seen[index] || (wanted[index] && !launch[index]);
      end else if (ring_rst || (index == DUMP && link_reset[index])) begin
        wanted[index] <= 1'b0;
      end else begin
        wanted[index] <= event_seen[index] || (link_reset[index] && waiting[index] && !complete[index]) ||
                         (wanted[index] && !launch[index]);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (ring_rst || snapshot_command) begin
        snapshot_done[index] <= 1'b0;
      end else if (complete[SNAPSHOT_CHA + index] && !wanted[SNAPSHOT_CHA + index]) begin
        snapshot_done[index] <= 1'b1;
      end
    end
  end

  assign snapshot_done_cha  = snapshot_done[0];
  assign snapshot_done_chb  = snapshot_done[1];
  assign snapshot_done_core = snapshot_done[2];

  // Held values, stable from launch until the far end has taken them
  for (genvar channel = 0; channel < 2; channel++) begin : g_held_settings
    logic                      held_clk;
    logic [SETTINGS_WIDTH-1:0] held;

    dcc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (launch[SETTINGS_CHA + channel]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= ring_settings[channel];
    end

    assign held_settings[channel] = held;
  end

  logic held_window_clk;

  dcc_clock_gate u_held_window_gate (
    .clk         (ring_clk),
    .enable      (launch[WINDOW]),
    .test_enable (scan_en),
    .gated_clk   (held_window_clk)
  );

  always_ff @(posedge held_window_clk) begin
    held_window <= ring_window;
  end

  // ===========================================================================
  // Channel sides
  // ===========================================================================

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic settings_request;
    logic snapshot_request;
    logic link_reset_here;
    logic load;
    logic copy_reset;
    logic copy_clk;
    logic snapshot_seen;

    logic [SETTINGS_WIDTH-1:0] copy;

    assign link_reset_here = channel_rst[channel] || ring_reset_at_channel[channel];

    dcc_sync u_settings_request (
      .clk      (channel_clk[channel]),
      .data_in  (request[SETTINGS_CHA + channel]),
      .data_out (settings_request)
    );

    dcc_sync u_snapshot_request (
      .clk      (channel_clk[channel]),
      .data_in  (request[SNAPSHOT_CHA + channel]),
      .data_out (snapshot_request)
    );

    // Settings copy
    assign load = settings_request != settings_seen[channel] && !link_reset_here;

    always_ff @(posedge channel_clk[channel]) begin
      if (link_reset_here) begin
        settings_seen[channel]   <= 1'b0;
        latency_changed[channel] <= 1'b0;
        dbi_changed[channel]     <= 1'b0;
      end else begin
        settings_seen[channel]   <= settings_request;
        latency_changed[channel] <= load && held_settings[channel][LATENCY_MSB:LATENCY_LSB] != copy[LATENCY_MSB:LATENCY_LSB];
        dbi_changed[channel]     <= load && held_settings[channel][DBI_WRITE] != copy[DBI_WRITE];
      end
    end

    // The copy keeps its values through a reset of either end alone and takes
    // the reset values only when both are in reset, as at power-up.
    assign copy_reset = channel_rst[channel] && ring_reset_at_channel[channel];

    dcc_clock_gate u_copy_gate (
      .clk         (channel_clk[channel]),
      .enable      (load || copy_reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (copy_reset) begin
        copy <= SETTINGS_RESET;
      end else begin
        copy <= held_settings[channel];
      end
    end

    assign copy_settings[channel] = copy;

    // Snapshot capture on the rising request, acknowledged in the cycle the
    // counter is captured
    always_ff @(posedge channel_clk[channel]) begin
      if (link_reset_here) begin
        snapshot_seen                 <= 1'b0;
        snap_capture[channel]         <= 1'b0;
        snapshot_acknowledge[channel] <= 1'b0;
      end else begin
        snapshot_seen                 <= snapshot_request;
        snap_capture[channel]         <= snapshot_request && !snapshot_seen;
        snapshot_acknowledge[channel] <= snapshot_seen;
      end
    end

    dcc_sync u_settings_return (
      .clk      (ring_clk),
      .data_in  (settings_seen[channel]),
      .data_out (returned[SETTINGS_CHA + channel])
    );

    dcc_sync u_snapshot_return (
      .clk      (ring_clk),
      .data_in  (snapshot_acknowledge[channel]),
      .data_out (returned[SNAPSHOT_CHA + channel])
    );
  end

  assign {cha_check_en, cha_rl, cha_wl, cha_crc_rl, cha_crc_rd_en, cha_crc_wl, cha_crc_wr_en, cha_dbi_rd_en,
          cha_dbi_wr_en} = copy_settings[0];
  assign {chb_check_en, chb_rl, chb_wl, chb_crc_rl, chb_crc_rd_en, chb_crc_wl, chb_crc_wr_en, chb_dbi_rd_en,
          chb_dbi_wr_en} = copy_settings[1];

  assign cha_latency_changed = latency_changed[0];
  assign chb_latency_changed = latency_changed[1];
  assign cha_dbi_changed     = dbi_changed[0];
  assign chb_dbi_changed     = dbi_changed[1];
  assign cha_snap_capture    = snap_capture[0];
  assign chb_snap_capture    = snap_capture[1];

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic       core_link_reset;
  logic       window_request;
  logic       window_seen;
  logic       window_load;
  logic       window_reset;
  logic       window_clk;
  logic [1:0] window_changed;
  logic       core_snapshot_request;
  logic       core_snapshot_seen;
  logic       core_snapshot_acknowledge;
  logic       dump_toggle;
  logic       dump_seen;

  assign core_link_reset = core_rst || ring_reset_at_core;

  dcc_sync u_window_request (
    .clk      (core_clk),
    .data_in  (request[WINDOW]),
    .data_out (window_request)
  );

  dcc_sync u_core_snapshot_request (
    .clk      (core_clk),
    .data_in  (request[SNAPSHOT_CORE]),
    .data_out (core_snapshot_request)
  );

  dcc_sync u_dump_request (
    .clk      (core_clk),
    .data_in  (request[DUMP]),
    .data_out (dump_toggle)
  );

  // Window copy
  assign window_load = window_request != window_seen && !core_link_reset;

  always_ff @(posedge core_clk) begin
    if (core_link_reset) begin
      window_seen    <= 1'b0;
      window_changed <= 2'b00;
    end else begin
      window_seen       <= window_request;
      window_changed[0] <= window_load && held_window[47:0] != copy_window[47:0];
      window_changed[1] <= window_load && held_window[95:48] != copy_window[95:48];
    end
  end

  assign window_reset = core_rst && ring_reset_at_core;

  dcc_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_load || window_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_reset) begin
      copy_window <= WINDOW_RESET;
    end else begin
      copy_window <= held_window;
    end
  end

  assign {core_chb_win_limit, core_chb_win_base, core_cha_win_limit, core_cha_win_base} = copy_window;

  assign core_cha_win_changed = window_changed[0];
  assign core_chb_win_changed = window_changed[1];

  // Snapshot capture and dump
  always_ff @(posedge core_clk) begin
    if (core_link_reset) begin
      core_snapshot_seen        <= 1'b0;
      core_snap_capture         <= 1'b0;
      core_snapshot_acknowledge <= 1'b0;
      dump_seen                 <= 1'b0;
      dump_request              <= 1'b0;
    end else begin
      core_snapshot_seen        <= core_snapshot_request;
      core_snap_capture         <= core_snapshot_request && !core_snapshot_seen;
      core_snapshot_acknowledge <= core_snapshot_seen;
      dump_seen                 <= dump_toggle;
      dump_request              <= dump_toggle != dump_seen;
    end
  end

  dcc_sync u_window_return (
    .clk      (ring_clk),
    .data_in  (window_seen),
    .data_out (returned[WINDOW])
  );

  dcc_sync u_core_snapshot_return (
    .clk      (ring_clk),
    .data_in  (core_snapshot_acknowledge),
    .data_out (returned[SNAPSHOT_CORE])
  );

  dcc_sync u_dump_return (
    .clk      (ring_clk),
    .data_in  (dump_seen),
    .data_out (returned[DUMP])
  );

endmodule
