// -----------------------------------------------------------------------------
// dcc_shadow.sv : shadow lookup, store and byte compare
// -----------------------------------------------------------------------------

module dcc_shadow
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [63:0]  in_desc,
  input  logic [23:0]  win_base,
  input  logic [23:0]  win_limit,
  input  logic         win_changed,
  input  logic         rd_side_reset,

  output logic         check_valid,
  output logic [2:0]   check_kind,
  output logic [3:0]   check_bank,
  output logic [13:0]  check_row,
  output logic [5:0]   check_column,
  output logic [3:0]   check_edc_fail,
  output logic [31:0]  check_drops,
  output logic         check_inside,
  output logic         check_tracked,
  output logic [31:0]  check_mismatch
);

  localparam int ENTRIES   = 512;
  localparam int TAG_WIDTH = 15;

  // Descriptor fields
  typedef struct packed {
    logic [31:0] drops;
    logic [3:0]  edc_fail;
    logic [5:0]  column;
    logic [13:0] row;
    logic [3:0]  bank;
    logic [2:0]  kind;
  } fields_t;

  // ===========================================================================
  // Cycle 1 : window match, index and tag, macro access
  // ===========================================================================

  fields_t                in_fields;
  logic [23:0]            address;
  logic [8:0]             index;
  logic [TAG_WIDTH-1:0]   tag;
  logic                   in_window;
  logic                   clear_before;
  logic                   lookup;
  logic                   store;
  logic                   invalidate;
  logic [1:0]             pair_select;
  logic [ENTRIES-1:0]     entry_valid;
  logic                   entry_hit;

  assign in_fields.drops    = in_desc[DESC_DROPS_LSB +: 32];
  assign in_fields.edc_fail = in_desc[DESC_EDC_LSB +: 4];
  assign in_fields.column   = in_desc[DESC_COLUMN_LSB +: 6];
  assign in_fields.row      = in_desc[DESC_ROW_LSB +: 14];
  assign in_fields.bank     = in_desc[DESC_BANK_LSB +: 4];
  assign in_fields.kind     = in_desc[DESC_KIND_LSB +: 3];

  assign address = {in_fields.bank, in_fields.row, in_fields.column};
  assign index   = address[8:0];
  assign tag     = address[23:9];
  assign in_window  = (address >= win_base) & (address <= win_limit);

  // A marker, a new window and a held channel reset all empty the shadow ahead of the lookup.
  assign clear_before = (in_valid & in_desc[DESC_MARKER]) | win_changed | rd_side_reset;

  assign lookup     = in_valid & in_window & (in_fields.kind == KIND_READ);
  assign store      = in_valid & in_window & (in_fields.kind == KIND_WRITE) & (in_fields.edc_fail == '0);
  assign invalidate = in_valid & in_window & ((in_fields.kind == KIND_MASKED) |
                                           ((in_fields.kind == KIND_WRITE) & (in_fields.edc_fail != '0)));

  assign pair_select[0] = (lookup | store) & ~index[8];
  assign pair_select[1] = (lookup | store) & index[8];

  // Valid bits
  assign entry_hit = entry_valid[index] & ~clear_before;

  always_ff @(posedge clk) begin
    if (rst || rd_side_reset) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((store || invalidate) && index == 9'(entry)) begin
          entry_valid[entry] <= store;
        end else if (clear_before) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Tag and data macros
  logic [31:0]  tag_read  [2];
  logic [127:0] data_read [4];

  dcc_ram_tag u_tag0 (
    .clk          (clk),
    .select       (pair_select[0]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (32'(tag)),
    .read_data    (tag_read[0])
  );

  dcc_ram_tag u_tag1 (
    .clk          (clk),
    .select       (pair_select[1]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (32'(tag)),
    .read_data    (tag_read[1])
  );

  dcc_ram_shadow u_data0 (
    .clk          (clk),
    .select       (pair_select[0]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (in_data[127:0]),
    .read_data    (data_read[0])
  );

  dcc_ram_shadow u_data1 (
    .clk          (clk),
    .select       (pair_select[0]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (in_data[255:128]),
    .read_data    (data_read[1])
  );

  dcc_ram_shadow u_data2 (
    .clk          (clk),
    .select       (pair_select[1]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (in_data[127:0]),
    .read_data    (data_read[2])
  );

  dcc_ram_shadow u_data3 (
    .clk          (clk),
    .select       (pair_select[1]),
    .write_enable (store),
    .address      (index[7:0]),
    .write_data   (in_data[255:128]),
    .read_data    (data_read[3])
  );

  // Stage 2 registers
  logic                 stage2_valid;
  logic                 stage2_lookup;
  fields_t              stage2_fields;
  logic                 stage2_inside;
  logic                 stage2_entry_hit;
  logic                 stage2_pair;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [255:0]         stage2_data;
  logic                 stage2_clk;
  logic                 stage2_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid  <= 1'b0;
      stage2_lookup <= 1'b0;
    end else begin
      stage2_valid  <= in_valid;
      stage2_lookup <= lookup;
    end
  end

  dcc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_fields    <= in_fields;
    stage2_inside    <= in_window;
    stage2_entry_hit <= entry_hit;
    stage2_pair      <= index[8];
    stage2_tag       <= tag;
  end

  dcc_clock_gate u_stage2_data_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (stage2_data_clk)
  );

  always_ff @(posedge stage2_data_clk) begin
    stage2_data <= in_data;
  end

  // ===========================================================================
  // Cycle 2 : macro read, tag compare
  // ===========================================================================

  logic [TAG_WIDTH-1:0] stored_tag;
  logic [255:0]         stored_data;
  logic                 tracked;

  assign stored_tag  = stage2_pair ? tag_read[1][TAG_WIDTH-1:0] : tag_read[0][TAG_WIDTH-1:0];
  assign stored_data = stage2_pair ? {data_read[3], data_read[2]} : {data_read[1], data_read[0]};
  assign tracked     = stage2_lookup & stage2_entry_hit & (stored_tag == stage2_tag);

  logic         stage3_valid;
  logic         stage3_lookup;
  fields_t      stage3_fields;
  logic         stage3_inside;
  logic         stage3_tracked;
  logic [255:0] stage3_data;
  logic [255:0] stage3_stored;
  logic         stage3_clk;
  logic         stage3_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid  <= 1'b0;
      stage3_lookup <= 1'b0;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_lookup <= stage2_lookup;
    end
  end

  dcc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_fields  <= stage2_fields;
    stage3_inside  <= stage2_inside;
    stage3_tracked <= tracked;
  end

  dcc_clock_gate u_stage3_data_gate (
    .clk         (clk),
    .enable      (stage2_lookup),
    .test_enable (scan_en),
    .gated_clk   (stage3_data_clk)
  );

  always_ff @(posedge stage3_data_clk) begin
    stage3_data   <= stage2_data;
    stage3_stored <= stored_data;
  end

  // ===========================================================================
  // Cycle 3 : byte compare
  // ===========================================================================

  logic [31:0] mismatch;
  logic        check_clk;
  logic        mismatch_clk;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    assign mismatch[byte_index] = stage3_data[8*byte_index +: 8] != stage3_stored[8*byte_index +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= stage3_valid;
    end
  end

  // Each entry carries the running total of its channel's drops since the core
  // reset; the entry's share is what that total gained since the entry before.
  logic [31:0] drops_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops_taken <= '0;
    end else if (stage3_valid) begin
      drops_taken <= stage3_fields.drops;
    end
  end

  dcc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_kind     <= stage3_fields.kind;
    check_bank     <= stage3_fields.bank;
    check_row      <= stage3_fields.row;
    check_column   <= stage3_fields.column;
    check_edc_fail <= stage3_fields.edc_fail;
    check_drops    <= stage3_fields.drops - drops_taken;
    check_inside   <= stage3_inside;
    check_tracked  <= stage3_tracked;
  end

  dcc_clock_gate u_mismatch_gate (
    .clk         (clk),
    .enable      (stage3_lookup),
    .test_enable (scan_en),
    .gated_clk   (mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    check_mismatch <= mismatch;
  end

endmodule
