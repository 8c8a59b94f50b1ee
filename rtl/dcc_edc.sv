// -----------------------------------------------------------------------------
// dcc_edc.sv : EDC CRC recomputation and check
// -----------------------------------------------------------------------------

module dcc_edc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   cfg_crc_rl,
  input  logic [3:0]   cfg_crc_wl,
  input  logic         cfg_latency_changed,

  input  logic [255:0] dq_delay,
  input  logic [31:0]  dbi_delay,
  input  logic [31:0]  edc_port,

  input  logic         head_valid,
  input  logic         head_odd,
  input  logic         head_write,

  input  logic         wr_alloc,
  input  logic         wr_result_now,
  input  logic         wr_accepted,
  input  logic [3:0]   wr_tag,

  output logic         res_valid,
  output logic [3:0]   res_tag,
  output logic [3:0]   res_fail,
  output logic         flush
);

  // ---------------------------------------------------------------------------
  // CRC-8 matrix
  // ---------------------------------------------------------------------------

  // Message bit 9i+k is DQ bit k of the lane in beat i, bit 9i+8 its DBI_n,
  // and bit 0 enters the register first.
  localparam int         MESSAGE_BITS = 72;
  localparam logic [7:0] POLYNOMIAL   = 8'h07;

  // Row j of the matrix, at [72j +: 72], selects the message bits that sum
  // to CRC bit j.
  function automatic logic [8*MESSAGE_BITS-1:0] crc_matrix();
    logic [8*MESSAGE_BITS-1:0] state;
    logic [MESSAGE_BITS-1:0]   feedback;
    state = '0;
    for (int bit_index = 0; bit_index < MESSAGE_BITS; bit_index++) begin
      feedback            = state[7*MESSAGE_BITS +: MESSAGE_BITS];
      feedback[bit_index] = ~feedback[bit_index];
      for (int crc_bit = 7; crc_bit > 0; crc_bit--) begin
        state[crc_bit*MESSAGE_BITS +: MESSAGE_BITS] = state[(crc_bit-1)*MESSAGE_BITS +: MESSAGE_BITS] ^ (POLYNOMIAL[crc_bit] ? feedback : '0);
      end
      state[0 +: MESSAGE_BITS] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [8*MESSAGE_BITS-1:0] CRC_MATRIX = crc_matrix();

  // ---------------------------------------------------------------------------
  // CRC per CK slot and lane
  // ---------------------------------------------------------------------------

  // A burst half is one CK slot, so the four CRCs of each window serve both
  // alignments of the burst.
  logic [1:0][1:0][MESSAGE_BITS-1:0] message;
  logic [1:0][1:0][7:0]              crc_window;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      for (genvar beat = 0; beat < 8; beat++) begin : g_beat
        assign message[slot][lane][9*beat +: 8] = dq_delay[16*(8*slot+beat) + 8*lane +: 8];
        assign message[slot][lane][9*beat + 8]  = dbi_delay[2*(8*slot+beat) + lane];
      end

      for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc
        assign crc_window[slot][lane][crc_bit] = ^(message[slot][lane] & CRC_MATRIX[crc_bit*MESSAGE_BITS +: MESSAGE_BITS]);
      end
    end
  end

  logic [1:0][1:0][7:0] crc_select;
  logic [1:0][7:0]      crc_previous;

  always_ff @(posedge clk) begin
    crc_select   <= crc_window;
    crc_previous <= crc_select[1];
  end

  // ---------------------------------------------------------------------------
  // Burst CRC and EDC timing
  // ---------------------------------------------------------------------------

  // EDC span of the burst
  logic [1:0][1:0][7:0] crc_burst;
  logic [3:0]           crc_latency;
  logic [3:0]           delay_burst;
  logic                 edc_odd_burst;

  always_comb begin
    if (head_odd) begin
      crc_burst[0] = crc_previous;
      crc_burst[1] = crc_select[0];
    end else begin
      crc_burst[0] = crc_select[0];
      crc_burst[1] = crc_select[1];
    end
  end

  // The copy at the head is the one that placed the burst, because every
  // change of a CRC setting flushes the schedule and the head of the flush
  // cycle is not allocated.
  assign crc_latency   = head_write ? cfg_crc_wl : cfg_crc_rl;
  assign delay_burst   = {1'b0, crc_latency[3:1]} + {3'd0, crc_latency[0] & ~head_odd};
  assign edc_odd_burst = head_odd ^ crc_latency[0];

  logic                 alloc_clk;
  logic [1:0][1:0][7:0] crc_alloc;
  logic [3:0]           delay_alloc;
  logic                 edc_odd_alloc;

  dcc_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    crc_alloc     <= crc_burst;
    delay_alloc   <= delay_burst;
    edc_odd_alloc <= edc_odd_burst;
  end

  // ---------------------------------------------------------------------------
  // EDC delay line
  // ---------------------------------------------------------------------------

  // Entry p is compared p cycles from now. EDC spans of checked bursts never
  // overlap, so two entries never meet in one position.
  localparam int DEPTH = 9;

  logic                 insert_request;
  logic                 insert;
  logic [DEPTH-1:0]     line_valid;
  logic [DEPTH-1:0]     line_load;
  logic [DEPTH-1:0]     line_take;
  logic [DEPTH-1:0]     line_clk;
  logic [3:0]           line_tag     [DEPTH];
  logic [1:0][1:0][7:0] line_crc     [DEPTH];
  logic                 line_edc_odd [DEPTH];

  assign insert_request = wr_alloc & ~wr_result_now;
  assign insert         = insert_request & wr_accepted;

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      line_take[position] = insert_request & (delay_alloc == 4'(position));
      if (position < DEPTH - 1) begin
        line_load[position] = line_take[position] | line_valid[position+1];
      end else begin
        line_load[position] = line_take[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cfg_latency_changed) begin
      line_valid <= '0;
    end else begin
      line_valid <= {1'b0, line_valid[DEPTH-1:1]} | (line_take & {DEPTH{insert}});
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_line
    logic [3:0]           tag;
    logic [1:0][1:0][7:0] crc;
    logic                 edc_odd;
    logic [3:0]           tag_next;
    logic [1:0][1:0][7:0] crc_next;
    logic                 edc_odd_next;

    if (position < DEPTH - 1) begin : g_shift
      assign tag_next     = line_take[position] ? wr_tag        : line_tag[position+1];
      assign crc_next     = line_take[position] ? crc_alloc     : line_crc[position+1];
      assign edc_odd_next = line_take[position] ? edc_odd_alloc : line_edc_odd[position+1];
    end else begin : g_last
      assign tag_next     = wr_tag;
      assign crc_next     = crc_alloc;
      assign edc_odd_next = edc_odd_alloc;
    end

    dcc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load[position]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[position])
    );

    always_ff @(posedge line_clk[position]) begin
      tag     <= tag_next;
      crc     <= crc_next;
      edc_odd <= edc_odd_next;
    end

    assign line_tag[position]     = tag;
    assign line_crc[position]     = crc;
    assign line_edc_odd[position] = edc_odd;
  end

  // ---------------------------------------------------------------------------
  // EDC pin delay
  // ---------------------------------------------------------------------------

  // Pins to the compare stage
  logic [31:0] edc_stage [4];
  logic [15:0] edc_previous;

  always_ff @(posedge clk) begin
    edc_stage[0] <= edc_port;
    edc_stage[1] <= edc_stage[0];
    edc_stage[2] <= edc_stage[1];
    edc_stage[3] <= edc_stage[2];
    edc_previous <= edc_stage[3][31:16];
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  logic [1:0][15:0] edc_received;
  logic [3:0]       fail;

  always_comb begin
    if (line_edc_odd[0]) begin
      edc_received[0] = edc_previous;
      edc_received[1] = edc_stage[3][15:0];
    end else begin
      edc_received[0] = edc_stage[3][15:0];
      edc_received[1] = edc_stage[3][31:16];
    end
  end

  // Expected pin values
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [7:0] received;
      logic [7:0] expected;

      for (genvar beat = 0; beat < 8; beat++) begin : g_beat
        assign received[beat] = edc_received[half][2*beat + lane];
        assign expected[beat] = line_crc[0][half][lane][7-beat];
      end

      assign fail[2*half + lane] = |(received ^ expected);
    end
  end

  // ---------------------------------------------------------------------------
  // Result and flush
  // ---------------------------------------------------------------------------

  // The result of the flush cycle is withheld, because the flush already
  // completes that entry.
  logic result_clk;

  dcc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (line_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      flush     <= 1'b0;
    end else begin
      res_valid <= line_valid[0] & ~cfg_latency_changed;
      flush     <= cfg_latency_changed;
    end
  end

  always_ff @(posedge result_clk) begin
    res_tag  <= line_tag[0];
    res_fail <= fail;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // An entry placed in the flush cycle may meet one of the old latency, and
  // both are dropped.
  always_ff @(posedge clk) begin
    if (!rst && !cfg_latency_changed && insert && delay_alloc < 4'(DEPTH - 1)) begin
      assert (!line_valid[delay_alloc + 4'd1]);
    end
    if (!rst && insert) begin
      assert (delay_alloc < 4'(DEPTH));
    end
  end

endmodule
