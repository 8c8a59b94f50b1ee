// -----------------------------------------------------------------------------
// dcc_predict.sv : burst schedule from the programmed latencies
// -----------------------------------------------------------------------------

module dcc_predict
  import dcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [5:0]       cfg_rl,
  input  logic [5:0]       cfg_wl,
  input  logic [3:0]       cfg_crc_rl,
  input  logic             cfg_crc_rd_en,
  input  logic [3:0]       cfg_crc_wl,
  input  logic             cfg_crc_wr_en,
  input  logic             cfg_latency_changed,
  input  logic             schedule_drop,

  input  logic [1:0]       column_valid,
  input  logic [1:0]       column_write,

  input  logic [1:0]       burst_valid,
  input  logic [1:0][2:0]  burst_kind,
  input  logic [1:0]       burst_write,
  input  logic [1:0][3:0]  burst_bank,
  input  logic [1:0][13:0] burst_row,
  input  logic [1:0][5:0]  burst_column,

  output logic [1:0]       burst_refused,

  output logic             head_valid,
  output logic             head_odd,
  output logic [2:0]       head_kind,
  output logic             head_write,
  output logic [3:0]       head_bank,
  output logic [13:0]      head_row,
  output logic [5:0]       head_column
);

  // ---------------------------------------------------------------------------
  // Schedule frame
  // ---------------------------------------------------------------------------

  // Position 0 is slot 0 of the window after the one at the data select,
  // the earliest first slot of a new burst. Entry p holds the burst whose
  // data ends p windows after that slot, so an even burst of entry p fills
  // positions 2p and 2p+1 and an odd one positions 2p-1 and 2p. The frame
  // moves on by two positions per cycle.
  localparam int CRC_LATENCY_MAX = 15;
  localparam int DATA_SLOTS      = LAT_MAX + 1;
  localparam int EDC_SLOTS       = LAT_MAX + CRC_LATENCY_MAX + 1;
  localparam int ENTRIES         = LAT_REACH / 2;

  // ---------------------------------------------------------------------------
  // Start offsets from the latencies
  // ---------------------------------------------------------------------------

  logic [5:0]           read_latency;
  logic [5:0]           write_latency;
  logic [1:0][1:0][5:0] data_offset;
  logic [1:0][1:0][5:0] edc_offset;

  always_comb begin
    read_latency  = cfg_rl;
    write_latency = cfg_wl;
    if (cfg_rl < 6'(LAT_MIN)) begin
      read_latency = 6'(LAT_MIN);
    end
    if (cfg_rl > 6'(LAT_MAX)) begin
      read_latency = 6'(LAT_MAX);
    end
    if (cfg_wl < 6'(LAT_MIN)) begin
      write_latency = 6'(LAT_MIN);
    end
    if (cfg_wl > 6'(LAT_MAX)) begin
      write_latency = 6'(LAT_MAX);
    end
  end

  // Slot and direction offsets, taken from the copy in the decode cycle, so
  // that a command decoded in the flush cycle is placed with the new values
  // and no command placed with the old ones outlives the flush.
  for (genvar slot = 0; slot < 2; slot++) begin : g_offset
    assign data_offset[slot][0] = read_latency  + 6'(slot) - 6'd2;
    assign data_offset[slot][1] = write_latency + 6'(slot) - 6'd2;
    assign edc_offset[slot][0]  = data_offset[slot][0] + {2'b00, cfg_crc_rl};
    assign edc_offset[slot][1]  = data_offset[slot][1] + {2'b00, cfg_crc_wl};
  end

  // ---------------------------------------------------------------------------
  // Target decode
  // ---------------------------------------------------------------------------

  // Runs alongside the bank lookup, so that the schedule cycle works on
  // one-hot vectors only.
  logic [1:0][5:0]           data_offset_slot;
  logic [1:0][5:0]           edc_offset_slot;
  logic [1:0]                edc_checked;
  logic [1:0][DATA_SLOTS-1:0] data_start_next;
  logic [1:0][EDC_SLOTS-1:0]  edc_start_next;
  logic [1:0][DATA_SLOTS-1:0] data_span_next;
  logic [1:0][EDC_SLOTS-1:0]  edc_span_next;
  logic [1:0][ENTRIES-1:0]    target_next;
  logic                       pair_conflict_next;

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    assign data_offset_slot[slot] = column_write[slot] ? data_offset[slot][1] : data_offset[slot][0];
    assign edc_offset_slot[slot]  = column_write[slot] ? edc_offset[slot][1] : edc_offset[slot][0];
    assign edc_checked[slot]      = column_write[slot] ? cfg_crc_wr_en : cfg_crc_rd_en;

    for (genvar position = 0; position < DATA_SLOTS; position++) begin : g_data
      assign data_start_next[slot][position] = data_offset_slot[slot] == 6'(position);
    end

    for (genvar position = 0; position < EDC_SLOTS; position++) begin : g_edc
      assign edc_start_next[slot][position] = edc_checked[slot] & (edc_offset_slot[slot] == 6'(position));
    end

    assign data_span_next[slot] = data_start_next[slot] | (data_start_next[slot] << 1);
    assign edc_span_next[slot]  = edc_start_next[slot] | (edc_start_next[slot] << 1);
    assign target_next[slot][0] = data_start_next[slot][0];

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_entry
      assign target_next[slot][entry] = data_start_next[slot][2*entry] | data_start_next[slot][2*entry-1];
    end
  end

  assign pair_conflict_next = (|(data_span_next[0] & data_span_next[1])) | (|(edc_span_next[0] & edc_span_next[1]));

  logic [1:0]                 target_clk;
  logic [1:0][DATA_SLOTS-1:0] data_start;
  logic [1:0][EDC_SLOTS-1:0]  edc_start;
  logic [1:0][ENTRIES-1:0]    target;
  logic [1:0]                 start_odd;
  logic                       pair_conflict;

  for (genvar slot = 0; slot < 2; slot++) begin : g_target
    logic [DATA_SLOTS-1:0] data_start_slot;
    logic [EDC_SLOTS-1:0]  edc_start_slot;
    logic [ENTRIES-1:0]    target_slot;
    logic                  odd_slot;

    dcc_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (column_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (target_clk[slot])
    );

    always_ff @(posedge target_clk[slot]) begin
      data_start_slot <= data_start_next[slot];
      edc_start_slot  <= edc_start_next[slot];
      target_slot     <= target_next[slot];
      odd_slot        <= data_offset_slot[slot][0];
    end

    assign data_start[slot] = data_start_slot;
    assign edc_start[slot]  = edc_start_slot;
    assign target[slot]     = target_slot;
    assign start_odd[slot]  = odd_slot;
  end

  // Slot pair overlap
  always_ff @(posedge target_clk[1]) begin
    pair_conflict <= pair_conflict_next;
  end

  // ---------------------------------------------------------------------------
  // Schedule state
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        odd;
    logic [2:0]  kind;
    logic        write;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [5:0]  column;
  } entry_t;

  logic [ENTRIES-1:0]     entry_valid;
  entry_t [ENTRIES-1:0]   entry;
  // EDC occupancy is stored already moved on to the next frame.
  logic [EDC_SLOTS-1:0]   edc_occupied;

  // ---------------------------------------------------------------------------
  // Occupancy in the next frame
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    view_valid;
  entry_t [ENTRIES-1:0]  view;
  logic [DATA_SLOTS-1:0] data_occupied;
  logic [EDC_SLOTS-1:0]  edc_view;

  assign view_valid = {1'b0, entry_valid[ENTRIES-1:1]};
  assign view       = {entry_t'('0), entry[ENTRIES-1:1]};
  assign edc_view   = edc_occupied;

  for (genvar position = 0; position < DATA_SLOTS; position++) begin : g_occupied
    if (position % 2 == 0) begin : g_even
      assign data_occupied[position] = view_valid[position/2];
    end else begin : g_odd
      assign data_occupied[position] = (view_valid[position/2] & ~view[position/2].odd) | (view_valid[position/2+1] & view[position/2+1].odd);
    end
  end

  // ---------------------------------------------------------------------------
  // Conflict check
  // ---------------------------------------------------------------------------

  // Slot 1 after slot 0
  logic [1:0] schedule_conflict;
  logic [1:0] conflict;
  logic [1:0] insert;

  for (genvar slot = 0; slot < 2; slot++) begin : g_conflict
    assign schedule_conflict[slot] = (|(data_start[slot] & (data_occupied | (data_occupied >> 1))))
                                   | (|(edc_start[slot] & (edc_view | (edc_view >> 1))));
  end

  assign conflict[0] = schedule_conflict[0];
  assign insert[0]   = burst_valid[0] & ~conflict[0];
  assign conflict[1] = schedule_conflict[1] | (insert[0] & pair_conflict);
  assign insert[1]   = burst_valid[1] & ~conflict[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_refused <= '0;
    end else begin
      burst_refused <= burst_valid & conflict & ~{2{cfg_latency_changed}};
    end
  end

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------

  entry_t [1:0]         burst_entry;
  logic [ENTRIES-1:0]   entry_load;
  logic [ENTRIES-1:0]   take_slot0;
  logic [ENTRIES-1:0]   valid_next;
  logic [EDC_SLOTS-1:0] edc_next;

  for (genvar slot = 0; slot < 2; slot++) begin : g_burst
    assign burst_entry[slot].odd    = start_odd[slot];
    assign burst_entry[slot].kind   = burst_kind[slot];
    assign burst_entry[slot].write  = burst_write[slot];
    assign burst_entry[slot].bank   = burst_bank[slot];
    assign burst_entry[slot].row    = burst_row[slot];
    assign burst_entry[slot].column = burst_column[slot];
  end

  assign entry_load = view_valid | (target[0] & {ENTRIES{burst_valid[0]}}) | (target[1] & {ENTRIES{burst_valid[1]}});
  assign take_slot0 = target[0] & {ENTRIES{insert[0]}};
  assign valid_next = view_valid | take_slot0 | (target[1] & {ENTRIES{insert[1]}});

  assign edc_next = edc_view
                  | ({EDC_SLOTS{insert[0]}} & (edc_start[0] | (edc_start[0] << 1)))
                  | ({EDC_SLOTS{insert[1]}} & (edc_start[1] | (edc_start[1] << 1)));

  // A flush drops the insertion of its own cycle as well, since that one was
  // placed with the offsets of the old latencies. A drop on disable keeps
  // the EDC occupancy, because the EDC unit still waits for the captured
  // bursts' pins and the dropped bursts still reach the bus.
  always_ff @(posedge clk) begin
    if (rst | cfg_latency_changed | schedule_drop) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cfg_latency_changed) begin
      edc_occupied <= '0;
    end else begin
      edc_occupied <= edc_next >> 2;
    end
  end

  logic [ENTRIES-1:0] entry_clk;

  for (genvar position = 0; position < ENTRIES; position++) begin : g_entry
    entry_t stored;

    dcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[position]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[position])
    );

    always_ff @(posedge entry_clk[position]) begin
      if (view_valid[position]) begin
        stored <= view[position];
      end else if (take_slot0[position]) begin
        stored <= burst_entry[0];
      end else begin
        stored <= burst_entry[1];
      end
    end

    assign entry[position] = stored;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_valid  = entry_valid[0];
  assign head_odd    = entry[0].odd;
  assign head_kind   = entry[0].kind;
  assign head_write  = entry[0].write;
  assign head_bank   = entry[0].bank;
  assign head_row    = entry[0].row;
  assign head_column = entry[0].column;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((valid_next & view_valid) == view_valid);
      assert (!(|(take_slot0 & view_valid)));
    end
  end

endmodule
