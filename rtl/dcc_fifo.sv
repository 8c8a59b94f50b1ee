// -----------------------------------------------------------------------------
// dcc_fifo.sv : two-clock burst FIFO with in-order publication
// -----------------------------------------------------------------------------

module dcc_fifo
  import dcc_pkg::*;
(
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_alloc,
  input  logic [255:0] wr_data,
  input  logic [2:0]   wr_kind,
  input  logic [3:0]   wr_bank,
  input  logic [13:0]  wr_row,
  input  logic [5:0]   wr_column,
  input  logic         wr_result_now,
  output logic [3:0]   wr_tag,
  output logic         wr_accepted,
  input  logic         res_valid,
  input  logic [3:0]   res_tag,
  input  logic [3:0]   res_fail,
  input  logic         flush,
  input  logic         mark,

  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         read_allow,
  output logic         fifo_pop,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [63:0]  out_desc,
  output logic         rd_side_reset,
  input  logic         scan_en
);

  localparam int POINTER_WIDTH = 7;
  localparam int DEPTH         = 64;
  localparam int SLOTS         = 16;
  // The drop total is as wide as its counter, so that a long stall is still counted exactly.
  localparam int DROPS_WIDTH   = 32;
  localparam int STATIC_WIDTH  = DROPS_WIDTH + 28;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Pointers and macro outputs shared by both sides
  pointer_t    write_gray;
  pointer_t    read_pointer;
  pointer_t    read_gray;
  logic [63:0] ram_read_data [5];

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic                    core_reset_sync;
  logic                    write_reset;
  logic                    write_reset_q;
  pointer_t                allocation_pointer;
  pointer_t                allocation_next;
  pointer_t                publish_pointer;
  pointer_t                publish_next;
  pointer_t                read_gray_sync;
  pointer_t                free_pointer;
  pointer_t                pending_count;
  logic                    full;
  logic                    empty;
  logic                    dropped;
  logic                    drops_waiting;
  logic                    drops_unread;
  logic                    drop_entry;
  logic                    allocate;
  logic                    clear_event;
  logic                    marker_armed;
  logic [DROPS_WIDTH-1:0]  drops_total;
  logic [2:0]              new_kind;
  logic [STATIC_WIDTH-1:0] new_static;
  logic [STATIC_WIDTH-1:0] slot_static [SLOTS];
  logic [SLOTS-1:0]        slot_done;
  logic [3:0]              slot_fail   [SLOTS];
  logic [3:0]              publish_slot;
  logic                    publish;
  logic [STATIC_WIDTH-1:0] publish_static;
  logic [63:0]             publish_descriptor;

  // Reset of either side
  dcc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (wr_clk),
    .data_in  (rd_rst),
    .data_out (core_reset_sync)
  );

  assign write_reset = wr_rst | core_reset_sync;

  always_ff @(posedge wr_clk) begin
    write_reset_q <= write_reset;
  end

  // Allocation
  assign wr_tag      = allocation_pointer[3:0];
  assign wr_accepted = wr_alloc & ~full & ~write_reset;
  assign dropped     = wr_alloc & full & ~write_reset;
  assign clear_event = dropped | flush | mark;

  // Drops that no accepted burst follows leave in an entry of their own, allocated
  // only when every earlier entry has been read, so that they reach counter 8 after
  // the records of all bursts before them, and never during a reset of the write side.
  assign drop_entry      = drops_waiting & empty & ~wr_alloc & ~write_reset;
  assign allocate        = wr_accepted | drop_entry;
  assign allocation_next = allocation_pointer + pointer_t'(allocate);

  always_ff @(posedge wr_clk) begin
    if (write_reset) begin
      allocation_pointer <= '0;
      full          <= 1'b0;
      empty         <= 1'b1;
    end else begin
      allocation_pointer <= allocation_next;
      full          <= (allocation_next - free_pointer) == pointer_t'(DEPTH);
      empty         <= allocation_next == free_pointer;
    end
  end

  // A clearing event in the cycle of an allocation applies to the bursts after it.
  // A drop entry carries no marker, so the clearing stays with the next burst.
  always_ff @(posedge wr_clk) begin
    if (write_reset) begin
      marker_armed  <= 1'b1;
    end else if (allocate) begin
      marker_armed  <= clear_event | (marker_armed & drop_entry);
    end else begin
      marker_armed  <= marker_armed | clear_event;
    end
  end

  // Drops belong to counter 8, a core counter, so only the core's reset clears
  // their count. Every entry carries the running total of drops since that reset,
  // and the core adds the difference to the total that it took last, so a count
  // survives until the core has taken it, whichever entry carries it.
  // drops_waiting: drops that no allocated entry carries yet.
  // drops_unread:  an entry that carries new drops may not have been read yet; it
  //                is cleared once the FIFO is empty, since every entry read
  //                reaches the core. A channel reset discards the unread entries,
  //                so their drops wait again for the first entry after the reset.
  always_ff @(posedge wr_clk) begin
    if (core_reset_sync) begin
      drops_total   <= '0;
      drops_waiting <= 1'b0;
      drops_unread  <= 1'b0;
    end else begin
      drops_total <= drops_total + DROPS_WIDTH'(dropped);
      if (write_reset) begin
        drops_waiting <= drops_waiting | drops_unread;
        drops_unread  <= 1'b0;
      end else if (allocate) begin
        drops_waiting <= 1'b0;
        drops_unread  <= drops_unread | drops_waiting;
      end else begin
        drops_waiting <= drops_waiting | dropped;
        drops_unread  <= drops_unread & ~empty;
      end
    end
  end

  // Data macros written at allocation
  dcc_ram_fifo u_ram0 (
    .write_clk     (wr_clk),
    .write_enable  (wr_accepted),
    .write_address (allocation_pointer[5:0]),
    .write_data    (wr_data[63:0]),
    .read_clk      (rd_clk),
    .read_enable   (fifo_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[0])
  );

  dcc_ram_fifo u_ram1 (
    .write_clk     (wr_clk),
    .write_enable  (wr_accepted),
    .write_address (allocation_pointer[5:0]),
    .write_data    (wr_data[127:64]),
    .read_clk      (rd_clk),
    .read_enable   (fifo_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[1])
  );

  dcc_ram_fifo u_ram2 (
    .write_clk     (wr_clk),
    .write_enable  (wr_accepted),
    .write_address (allocation_pointer[5:0]),
    .write_data    (wr_data[191:128]),
    .read_clk      (rd_clk),
    .read_enable   (fifo_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[2])
  );

  dcc_ram_fifo u_ram3 (
    .write_clk     (wr_clk),
    .write_enable  (wr_accepted),
    .write_address (allocation_pointer[5:0]),
    .write_data    (wr_data[255:192]),
    .read_clk      (rd_clk),
    .read_enable   (fifo_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[3])
  );

  // Pending table
  assign new_kind   = drop_entry ? KIND_DROPS : wr_kind;
  assign new_static = {drops_total, marker_armed & ~drop_entry, wr_column, wr_row, wr_bank, new_kind};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                    load;
    logic                    slot_clk;
    logic [STATIC_WIDTH-1:0] fields;

    assign load = allocate & (allocation_pointer[3:0] == 4'(slot));

    dcc_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fields <= new_static;
    end

    assign slot_static[slot] = fields;

    // A flush completes every burst still waiting for its result as unchecked,
    // also one allocated in its cycle.
    always_ff @(posedge wr_clk) begin
      if (load) begin
        slot_done[slot] <= wr_result_now | flush | drop_entry;
        slot_fail[slot] <= '0;
      end else if (flush && !slot_done[slot]) begin
        slot_done[slot] <= 1'b1;
        slot_fail[slot] <= '0;
      end else if (res_valid && res_tag == 4'(slot)) begin
        slot_done[slot] <= 1'b1;
        slot_fail[slot] <= res_fail;
      end
    end
  end

  // In-order publication
  assign pending_count  = allocation_pointer - publish_pointer;
  assign publish_slot   = publish_pointer[3:0];
  assign publish        = (pending_count != '0) & slot_done[publish_slot] & ~write_reset;
  assign publish_next   = publish_pointer + pointer_t'(publish);
  assign publish_static = slot_static[publish_slot];

  always_comb begin
    publish_descriptor                                 = '0;
    publish_descriptor[DESC_KIND_LSB +: 3]             = publish_static[2:0];
    publish_descriptor[DESC_BANK_LSB +: 4]             = publish_static[6:3];
    publish_descriptor[DESC_ROW_LSB +: 14]             = publish_static[20:7];
    publish_descriptor[DESC_COLUMN_LSB +: 6]           = publish_static[26:21];
    publish_descriptor[DESC_EDC_LSB +: 4]              = slot_fail[publish_slot];
    publish_descriptor[DESC_MARKER]                    = publish_static[27];
    publish_descriptor[DESC_DROPS_LSB +: DROPS_WIDTH]  = publish_static[28 +: DROPS_WIDTH];
  end

  dcc_ram_fifo u_ram4 (
    .write_clk     (wr_clk),
    .write_enable  (publish),
    .write_address (publish_pointer[5:0]),
    .write_data    (publish_descriptor),
    .read_clk      (rd_clk),
    .read_enable   (fifo_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[4])
  );

  // The published pointer holds through the first cycle of a reset, so that the
  // read side, which then resets too, never samples it in mid-jump while running.
  always_ff @(posedge wr_clk) begin
    if (write_reset && write_reset_q) begin
      publish_pointer <= '0;
      write_gray      <= '0;
    end else if (write_reset) begin
      publish_pointer <= '0;
    end else begin
      publish_pointer <= publish_next;
      write_gray      <= binary_to_gray(publish_next);
    end
  end

  // Read pointer crossing
  dcc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (wr_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (write_reset) begin
      free_pointer <= '0;
    end else begin
      free_pointer <= gray_to_binary(read_gray_sync);
    end
  end

  // Pending table bound
  always_ff @(posedge wr_clk) begin
    if (!write_reset && wr_accepted) begin
      assert (pending_count < pointer_t'(SLOTS));
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  logic     channel_reset_sync;
  logic     read_reset;
  pointer_t read_next;
  pointer_t write_gray_sync;
  pointer_t fill_pointer;
  logic     read_issued;
  logic     out_clk;

  dcc_sync #(
    .WIDTH (1)
  ) u_channel_reset_sync (
    .clk      (rd_clk),
    .data_in  (wr_rst),
    .data_out (channel_reset_sync)
  );

  assign read_reset    = rd_rst | channel_reset_sync;
  assign rd_side_reset = channel_reset_sync;

  // Write pointer crossing
  dcc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (rd_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      fill_pointer <= '0;
    end else begin
      fill_pointer <= gray_to_binary(write_gray_sync);
    end
  end

  // Read issue
  assign fifo_pop  = (fill_pointer != read_pointer) & read_allow & ~read_reset;
  assign read_next = read_pointer + pointer_t'(fifo_pop);

  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= binary_to_gray(read_next);
    end
  end

  // A read issued before a channel reset is seen still completes, so that every
  // read leaves the pipeline as one record.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_issued <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      read_issued <= fifo_pop;
      out_valid   <= read_issued;
    end
  end

  // Output registers
  dcc_clock_gate u_out_gate (
    .clk         (rd_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {ram_read_data[3], ram_read_data[2], ram_read_data[1], ram_read_data[0]};
    out_desc <= ram_read_data[4];
  end

endmodule
