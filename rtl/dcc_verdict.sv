// -----------------------------------------------------------------------------
// dcc_verdict.sv : verdict records and core counters
// -----------------------------------------------------------------------------

module dcc_verdict
  import dcc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   check_valid,
  input  logic [2:0]                             check_kind,
  input  logic [3:0]                             check_bank,
  input  logic [13:0]                            check_row,
  input  logic [5:0]                             check_column,
  input  logic [3:0]                             check_edc_fail,
  input  logic [31:0]                            check_drops,
  input  logic                                   check_inside,
  input  logic                                   check_tracked,
  input  logic [31:0]                            check_mismatch,

  input  logic                                   snap_capture_core,
  output logic                                   entry_done,
  output logic                                   record_valid,
  output logic [63:0]                            record,
  output logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_snapshot,
  output logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_live
);

  // Counter indices
  localparam int COUNT_MATCH     = 0;
  localparam int COUNT_MISMATCH  = 1;
  localparam int COUNT_UNTRACKED = 2;
  localparam int COUNT_STORED    = 3;
  localparam int COUNT_OUTSIDE   = 4;
  localparam int COUNT_MASKED    = 5;
  localparam int COUNT_EDC_FAIL  = 6;
  localparam int COUNT_UNCHECKED = 7;
  localparam int COUNT_DROPPED   = 8;

  // Carry-select sum in bytes, because a 32-bit ripple carry does not fit the core period.
  function automatic logic [COUNTER_WIDTH-1:0] counter_sum(input logic [COUNTER_WIDTH-1:0] value,
                                                           input logic [COUNTER_WIDTH-1:0] step);
    logic [COUNTER_WIDTH-1:0] sum;
    logic                     carry;
    logic [8:0]               plain;
    logic [8:0]               raised;
    carry = 1'b0;
    for (int block = 0; block < COUNTER_WIDTH / 8; block++) begin
      plain              = {1'b0, value[8*block +: 8]} + {1'b0, step[8*block +: 8]};
      raised             = {1'b0, value[8*block +: 8]} + {1'b0, step[8*block +: 8]} + 9'd1;
      sum[8*block +: 8]  = carry ? raised[7:0] : plain[7:0];
      carry              = carry ? raised[8] : plain[8];
    end
    return sum;
  endfunction

  logic                         burst_valid;
  logic [3:0]                   code;
  logic [31:0]                  compared_mismatch;
  logic                         differs;
  logic                         edc_failed;
  logic                         all_failed;
  logic [31:0]                  mismatch_field;
  logic [63:0]                  record_next;
  logic                         record_clk;
  logic [CORE_COUNTERS-1:0]     count_enable;
  logic                         snapshot_clk;

  // Bytes compared: byte 2b + l of a read counts only if EDC half-lane 2h + l, with h = b / 8, did not fail,
  // since a failed half-lane carried a transfer error and says nothing of the stored data (Interface
  // Specification, Verdict record). A read with all four half-lanes failed compares nothing.
  for (genvar beat = 0; beat < 16; beat++) begin : g_compared
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign compared_mismatch[2*beat + lane] = check_mismatch[2*beat + lane] & ~check_edc_fail[2*(beat/8) + lane];
    end
  end

  // Verdict code
  assign differs    = |compared_mismatch;
  assign edc_failed = |check_edc_fail;
  assign all_failed = &check_edc_fail;

  always_comb begin
    case (check_kind)
      KIND_READ: begin
        if (!check_tracked || all_failed) begin
          code = CODE_READ_MISS;
        end else if (differs) begin
          code = CODE_READ_DIFF;
        end else begin
          code = CODE_READ_MATCH;
        end
      end
      KIND_WRITE: begin
        if (edc_failed) begin
          code = CODE_WRITE_EDC;
        end else if (!check_inside) begin
          code = CODE_WRITE_OUT;
        end else begin
          code = CODE_WRITE_STORE;
        end
      end
      KIND_MASKED: begin
        code = CODE_MASKED;
      end
      default: begin
        code = CODE_UNCHECKED;
      end
    endcase
  end

  // Record
  assign mismatch_field = check_tracked ? compared_mismatch : '0;
  assign record_next    = {code, check_edc_fail, check_bank, check_row, check_column, mismatch_field};

  dcc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // A drop entry only carries a drop count, and gives no record.
  assign burst_valid = check_valid & (check_kind != KIND_DROPS);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_done   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      entry_done   <= check_valid;
      record_valid <= burst_valid;
    end
  end

  always_ff @(posedge record_clk) begin
    record <= record_next;
  end

  // Counter events
  always_comb begin
    count_enable                  = '0;
    count_enable[COUNT_MATCH]     = code == CODE_READ_MATCH;
    count_enable[COUNT_MISMATCH]  = code == CODE_READ_DIFF;
    count_enable[COUNT_UNTRACKED] = code == CODE_READ_MISS;
    count_enable[COUNT_STORED]    = code == CODE_WRITE_STORE;
    count_enable[COUNT_OUTSIDE]   = code == CODE_WRITE_OUT;
    count_enable[COUNT_MASKED]    = code == CODE_MASKED;
    count_enable[COUNT_EDC_FAIL]  = edc_failed;
    count_enable[COUNT_UNCHECKED] = code == CODE_UNCHECKED;
    count_enable                  = count_enable & {CORE_COUNTERS{burst_valid}};
    count_enable[COUNT_DROPPED]   = check_valid & (check_drops != '0);
  end

  // Counters
  for (genvar index = 0; index < CORE_COUNTERS; index++) begin : g_counter
    logic                     counter_clk;
    logic [COUNTER_WIDTH-1:0] value;

    dcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    if (index == COUNT_DROPPED) begin : g_sum
      always_ff @(posedge counter_clk) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= counter_sum(value, check_drops);
        end
      end
    end else begin : g_increment
      logic low_full;

      // The carry into the upper half is registered one event ahead, so each
      // half increments on its own and no 32-bit carry chain is formed.
      always_ff @(posedge counter_clk) begin
        if (rst) begin
          value    <= '0;
          low_full <= 1'b0;
        end else begin
          value[15:0] <= value[15:0] + 16'd1;
          low_full    <= value[15:0] == 16'hFFFE;
          if (low_full) begin
            value[31:16] <= value[31:16] + 16'd1;
          end
        end
      end
    end

    assign counter_live[COUNTER_WIDTH*index +: COUNTER_WIDTH] = value;
  end

  // Snapshot
  dcc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_capture_core),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    counter_snapshot <= counter_live;
  end

endmodule
