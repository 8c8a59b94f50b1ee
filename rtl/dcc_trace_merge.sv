// -----------------------------------------------------------------------------
// dcc_trace_merge.sv : verdict queues and counter dump onto the trace stream
// -----------------------------------------------------------------------------

module dcc_trace_merge
  import dcc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  output logic [127:0]                           trace_tdata,
  output logic                                   trace_tvalid,
  input  logic                                   trace_tready,

  input  logic                                   entry_done_a,
  input  logic                                   record_valid_a,
  input  logic [63:0]                            record_a,
  input  logic                                   fifo_pop_a,
  output logic                                   read_allow_a,
  input  logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_live_a,

  input  logic                                   entry_done_b,
  input  logic                                   record_valid_b,
  input  logic [63:0]                            record_b,
  input  logic                                   fifo_pop_b,
  output logic                                   read_allow_b,
  input  logic [CORE_COUNTERS*COUNTER_WIDTH-1:0] counter_live_b,

  input  logic                                   dump_request
);

  localparam int CHANNELS      = 2;
  localparam int QUEUE_DEPTH   = 7;
  localparam int DUMP_IDLE     = CORE_COUNTERS;
  localparam int LATENCY_LIMIT = 7;
  localparam int STAMP_DEPTH   = 8;

  typedef logic [2:0] queue_index_t;

  function automatic queue_index_t queue_step(input queue_index_t value);
    return (value == queue_index_t'(QUEUE_DEPTH - 1)) ? '0 : value + 3'd1;
  endfunction

  logic [CHANNELS-1:0]                           entry_done;
  logic [CHANNELS-1:0]                           record_valid;
  logic [63:0]                                   record        [CHANNELS];
  logic [CHANNELS-1:0]                           fifo_pop;
  logic [CHANNELS-1:0]                           read_allow;
  logic [CORE_COUNTERS*COUNTER_WIDTH-1:0]        counter_live  [CHANNELS];

  logic                                          load;
  logic                                          stall;
  logic [CHANNELS-1:0]                           verdict_ready;
  logic [CHANNELS-1:0]                           dump_active;
  logic [CHANNELS-1:0]                           verdict_taken;
  logic [CHANNELS-1:0]                           counter_taken;
  logic [63:0]                                   slot_next     [CHANNELS];
  logic                                          tvalid_next;
  logic                                          dump_start;
  logic                                          output_clk;

  assign entry_done     = {entry_done_b, entry_done_a};
  assign record_valid   = {record_valid_b, record_valid_a};
  assign record[0]      = record_a;
  assign record[1]      = record_b;
  assign fifo_pop       = {fifo_pop_b, fifo_pop_a};
  assign read_allow_a   = read_allow[0];
  assign read_allow_b   = read_allow[1];
  assign counter_live[0] = counter_live_a;
  assign counter_live[1] = counter_live_b;

  // Output handshake
  assign stall = trace_tvalid & ~trace_tready;
  assign load  = ~stall;

  // A dump request during a dump is dropped
  assign dump_start = dump_request & ~|dump_active;

  // ===========================================================================
  // Channel queues
  // ===========================================================================

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [63:0]  entry [QUEUE_DEPTH];
    queue_index_t write_index;
    queue_index_t head_index;
    logic [2:0]   occupancy;
    logic [2:0]   occupancy_held;
    logic [2:0]   occupancy_taken;
    queue_index_t head_taken;
    logic [2:0]   in_flight;
    logic [3:0]   dump_index;
    logic [63:0]  verdict_candidate;
    logic [63:0]  counter_record;

    // Storage, written on every arrival
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
      logic entry_clk;
      logic [63:0] value;

      dcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (record_valid[channel] & (write_index == queue_index_t'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= record[channel];
      end

      assign entry[slot] = value;
    end

    // An arrival into an empty queue goes straight to the output register.
    assign verdict_ready[channel] = (occupancy != '0) | record_valid[channel];
    assign verdict_candidate      = (occupancy != '0) ? entry[head_index] : record[channel];
    assign verdict_taken[channel] = load & verdict_ready[channel];

    // Both outcomes are formed ahead, so that trace_tready only selects one.
    assign occupancy_held  = occupancy + 3'(record_valid[channel]);
    assign occupancy_taken = occupancy_held - 3'(verdict_ready[channel]);
    assign head_taken      = verdict_ready[channel] ? queue_step(head_index) : head_index;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_index <= '0;
        head_index  <= '0;
        occupancy   <= '0;
      end else begin
        if (record_valid[channel]) begin
          write_index <= queue_step(write_index);
        end
        if (load) begin
          head_index <= head_taken;
          occupancy  <= occupancy_taken;
        end else begin
          occupancy  <= occupancy_held;
        end
      end
    end

    // The credit sees last cycle's queue pops, so trace_tready never reaches the FIFO.
    // A read is in flight until its entry leaves the verdict unit, with a record or,
    // for a drop entry, without one.
    assign read_allow[channel] = (4'(occupancy) + 4'(in_flight)) < 4'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + 3'(fifo_pop[channel]) - 3'(entry_done[channel]);
      end
    end

    // Counter records
    assign dump_active[channel]   = dump_index != 4'(DUMP_IDLE);
    assign counter_taken[channel] = load & dump_active[channel] & ~verdict_ready[channel];
    assign counter_record         = {CODE_COUNTER, dump_index, 24'd0,
                                     counter_live[channel][COUNTER_WIDTH*dump_index +: COUNTER_WIDTH]};

    always_ff @(posedge clk) begin
      if (rst) begin
        dump_index <= 4'(DUMP_IDLE);
      end else if (dump_start) begin
        dump_index <= '0;
      end else if (counter_taken[channel]) begin
        dump_index <= dump_index + 4'd1;
      end
    end

    // Slot selection
    always_comb begin
      if (rst) begin
        slot_next[channel] = '0;
      end else if (verdict_ready[channel]) begin
        slot_next[channel] = verdict_candidate;
      end else if (dump_active[channel]) begin
        slot_next[channel] = counter_record;
      end else begin
        slot_next[channel] = '0;
      end
    end

    // Queue bound
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (4'(occupancy) + 4'(in_flight) <= 4'(QUEUE_DEPTH));
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  assign tvalid_next = |verdict_ready | |dump_active;

  dcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst | (load & (trace_tvalid | tvalid_next))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    trace_tdata <= {slot_next[1], slot_next[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_tvalid <= 1'b0;
    end else if (load) begin
      trace_tvalid <= tvalid_next;
    end
  end

  // ===========================================================================
  // Verdict latency check
  // ===========================================================================

  // Each FIFO read takes the count of cycles that were not stalled, and its
  // verdict must reach the output register within the limit of such cycles.
  // A drop entry gives no verdict, so its stamp is marked when it leaves the
  // verdict unit and passed over when the next verdict is taken.
  // Nothing but the assertion reads these registers, so synthesis removes them.
  logic [31:0] active_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_cycles <= '0;
    end else if (load) begin
      active_cycles <= active_cycles + 32'd1;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_latency
    logic [31:0]            stamp [STAMP_DEPTH];
    logic [STAMP_DEPTH-1:0] silent;
    logic [2:0]             push_index;
    logic [2:0]             done_index;
    logic [2:0]             pop_index;
    logic [2:0]             verdict_index;

    assign verdict_index = silent[pop_index] ? pop_index + 3'd1 : pop_index;

    always_ff @(posedge clk) begin
      if (rst) begin
        silent     <= '0;
        push_index <= '0;
        done_index <= '0;
        pop_index  <= '0;
      end else begin
        if (fifo_pop[channel]) begin
          stamp[push_index]  <= active_cycles + 32'(load);
          silent[push_index] <= 1'b0;
          push_index         <= push_index + 3'd1;
        end
        if (entry_done[channel]) begin
          if (!record_valid[channel]) begin
            silent[done_index] <= 1'b1;
          end
          done_index <= done_index + 3'd1;
        end
        if (verdict_taken[channel]) begin
          pop_index <= verdict_index + 3'd1;
          assert (active_cycles + 32'd1 - stamp[verdict_index] <= 32'(LATENCY_LIMIT));
        end
      end
    end
  end

endmodule
