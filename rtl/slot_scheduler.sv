// ============================================================================
// slot_scheduler.sv : periodic slot walk and response windows
// ============================================================================

module slot_scheduler (
  input  logic            clk,
  input  logic            gate_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            f0_valid,
  input  logic [2:0]      f0_channel,
  input  logic            f0_sync,
  input  logic [23:0]     f0_timestamp,
  input  logic [7:0]      cfg_bus_enable,
  input  logic            cfg_slot_table_valid,
  input  logic [7:0]      frame_open,
  output logic            slot_read_request,
  output logic            slot_read_req,
  output logic [7:0]      slot_read_addr,
  input  logic            slot_read_valid,
  // Reserved slot entry bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     slot_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            f0_shift,
  output logic            f0_window,
  output logic            f0_window_first,
  output logic            f0_window_end,
  output logic [4:0]      f0_slot,
  output logic [3:0]      f0_symbols,
  output logic            f0_track,
  output logic [7:0]      bus_window,
  output logic [7:0]      bus_preroll,
  output logic [8*24-1:0] last_sync,
  output logic [7:0]      capture_window_open,
  output logic            scheduler_clock_request
);

  localparam int          BUSES       = 8;
  localparam logic [4:0]  LAST_SLOT   = 5'd31;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_FETCH,
    BUS_SLOT
  } bus_state_t;

  logic [7:0]  bus_clk;
  logic [7:0]  bus_clock_enable;
  logic        queue_clk;
  logic        queue_clock_enable;

  bus_state_t  bus_state    [BUSES];
  logic        read_pending [BUSES];
  logic [4:0]  slot_index   [BUSES];
  logic [23:0] period_start [BUSES];
  logic [23:0] open_time    [BUSES];
  logic [7:0]  length       [BUSES];
  logic [3:0]  symbols      [BUSES];
  logic [7:0]  window_open;
  logic [7:0]  preroll_open;

  bus_state_t  selected_state;
  logic [23:0] selected_open;
  logic [7:0]  selected_length;
  logic        selected_enabled;
  logic        selected_window;
  logic        selected_frame_open;
  logic [23:0] since_open;
  logic        before_open;
  logic        in_preroll_time;
  logic        reached_open;
  logic        reached_close;
  logic        restart;
  logic        abandon;
  logic        armed;
  logic        closing;
  logic        in_window;
  logic        in_preroll;
  logic [7:0]  sample_bus;

  logic        slot_valid;
  logic [3:0]  slot_symbols;
  logic [3:0]  slot_symbols_legal;
  logic [11:0] slot_start;
  logic [7:0]  slot_length;
  logic [23:0] load_period_start;
  logic        load;
  logic [7:0]  load_bus;

  logic [7:0]  grant_candidates;
  logic        grant_found;
  logic [2:0]  grant_bus;
  logic [2:0]  round_robin_last;
  logic        read_stage1_valid;
  logic [2:0]  read_stage1_bus;
  logic        read_stage2_valid;
  logic [2:0]  read_stage2_bus;
  logic        read_request_delayed;

  // --------------------------------------------------------------------------
  // Scheduler clock gates
  // --------------------------------------------------------------------------

  // A bus's registers change only on its own word while it is enabled or
  // walking, on its grant, or on the return of its slot entry. A disabled
  // bus that is idle has its window and pre-roll flags at 0 (asserted
  // below), so its words leave every register as it is and need no edge.
  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus_gate
    assign bus_clock_enable[bus] = (sample_bus[bus] & (cfg_bus_enable[bus] | (bus_state[bus] != BUS_IDLE)))
                                 | grant_candidates[bus]
                                 | (read_stage2_valid & (read_stage2_bus == 3'(bus)));

    clock_gate u_bus_gate (
      .clk         (gate_clk),
      .enable      (bus_clock_enable[bus]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[bus])
    );
  end

  // The read queue changes only on a grant or a read in flight
  assign queue_clock_enable = (|(grant_candidates))
                            | slot_read_req
                            | read_request_delayed
                            | read_stage2_valid;

  clock_gate u_queue_gate (
    .clk         (gate_clk),
    .enable      (queue_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  assign scheduler_clock_request = (|bus_clock_enable) | queue_clock_enable;

  // --------------------------------------------------------------------------
  // Classification of the F0 word
  // --------------------------------------------------------------------------

  assign selected_state      = bus_state[f0_channel];
  assign selected_open       = open_time[f0_channel];
  assign selected_length     = length[f0_channel];
  assign selected_enabled    = cfg_bus_enable[f0_channel];
  assign selected_window     = window_open[f0_channel];
  assign selected_frame_open = frame_open[f0_channel];

  // Time from the window start, wrap-safe while the sample lies less than
  // 2**23 us from it. The pre-roll is the last 4 us before the start.
  assign since_open      = f0_timestamp - selected_open;
  assign before_open     = since_open[23];
  assign in_preroll_time = &since_open[23:2];
  assign reached_open    = ~before_open;
  assign reached_close   = reached_open & ((|since_open[22:8]) | (since_open[7:0] >= selected_length));

  assign restart = f0_valid & f0_sync & selected_enabled;
  assign abandon = f0_valid & ~selected_enabled & (selected_state != BUS_IDLE);
  assign armed   = f0_valid & ~restart & selected_enabled & (selected_state == BUS_SLOT);
  assign closing = armed & reached_close;

  // An open window stays open to its end even if the table is invalidated.
  // A window opens only once the bus's previous frame is complete, because
  // the end event of a window that closed a few cycles before is still in
  // the window pipeline and would close the new frame instead of its own.
  assign in_window  = armed & ~reached_close & reached_open
                    & (selected_window | (cfg_slot_table_valid & ~selected_frame_open));
  assign in_preroll = armed & in_preroll_time & cfg_slot_table_valid;

  assign f0_window       = in_window;
  assign f0_window_first = in_window & ~selected_window;
  assign f0_window_end   = selected_window & (restart | abandon | closing);
  assign f0_shift        = in_window | in_preroll;
  assign f0_track        = f0_valid & ~f0_shift;
  assign f0_slot         = slot_index[f0_channel];
  assign f0_symbols      = symbols[f0_channel];

  assign sample_bus          = f0_valid ? (8'd1 << f0_channel) : 8'd0;
  assign capture_window_open = f0_window_first ? sample_bus : 8'd0;

  // --------------------------------------------------------------------------
  // Slot entry decode
  // --------------------------------------------------------------------------

  assign slot_valid         = slot_read_data[31];
  assign slot_symbols       = slot_read_data[30:27];
  assign slot_start         = slot_read_data[23:12];
  assign slot_length        = slot_read_data[7:0];
  assign slot_symbols_legal = (slot_symbols >= 4'd4 && slot_symbols <= 4'd8) ? slot_symbols : 4'd8;
  assign load_period_start  = period_start[read_stage2_bus];

  // Entry of the read issued two cycles earlier, unless it was dropped
  assign load     = read_stage2_valid & slot_read_valid;
  assign load_bus = load ? (8'd1 << read_stage2_bus) : 8'd0;

  // --------------------------------------------------------------------------
  // Per-bus walk state
  // --------------------------------------------------------------------------

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus

    bus_state_t  bus_state_q;
    logic        read_pending_q;
    logic [4:0]  slot_index_q;
    logic [23:0] period_start_q;
    logic [23:0] open_time_q;
    logic [7:0]  length_q;
    logic [3:0]  symbols_q;
    logic        window_open_q;
    logic        preroll_open_q;

    // Walk state and slot index
    always_ff @(posedge bus_clk[bus] or negedge rst_n) begin
      if (!rst_n) begin
        bus_state_q    <= BUS_IDLE;
        read_pending_q <= 1'b0;
        slot_index_q   <= '0;
      end else if (sample_bus[bus] && restart) begin
        bus_state_q    <= BUS_FETCH;
        read_pending_q <= 1'b1;
        slot_index_q   <= '0;
      end else if (sample_bus[bus] && abandon) begin
        bus_state_q    <= BUS_IDLE;
        read_pending_q <= 1'b0;
      end else if (sample_bus[bus] && closing && slot_index[bus] == LAST_SLOT) begin
        bus_state_q    <= BUS_IDLE;
      end else if (sample_bus[bus] && closing) begin
        bus_state_q    <= BUS_FETCH;
        read_pending_q <= 1'b1;
        slot_index_q   <= slot_index[bus] + 5'd1;
      end else if (load_bus[bus]) begin
        bus_state_q    <= slot_valid ? BUS_SLOT : BUS_IDLE;
      end else if (grant_found && grant_bus == 3'(bus)) begin
        read_pending_q <= 1'b0;
      end
    end

    // Period start, also the status of the last sync sample
    always_ff @(posedge bus_clk[bus] or negedge rst_n) begin
      if (!rst_n) begin
        period_start_q <= '0;
      end else if (sample_bus[bus] && restart) begin
        period_start_q <= f0_timestamp;
      end
    end

    // Absolute window start and length of the loaded slot
    always_ff @(posedge bus_clk[bus] or negedge rst_n) begin
      if (!rst_n) begin
        open_time_q <= '0;
        length_q    <= '0;
        symbols_q   <= '0;
      end else if (load_bus[bus] && slot_valid) begin
        open_time_q <= load_period_start + {12'd0, slot_start};
        length_q    <= slot_length;
        symbols_q   <= slot_symbols_legal;
      end
    end

    // Window and pre-roll status
    always_ff @(posedge bus_clk[bus] or negedge rst_n) begin
      if (!rst_n) begin
        window_open_q  <= 1'b0;
        preroll_open_q <= 1'b0;
      end else if (sample_bus[bus]) begin
        window_open_q  <= in_window;
        preroll_open_q <= in_preroll;
      end
    end

    assign bus_state[bus]    = bus_state_q;
    assign read_pending[bus] = read_pending_q;
    assign slot_index[bus]   = slot_index_q;
    assign period_start[bus] = period_start_q;
    assign open_time[bus]    = open_time_q;
    assign length[bus]       = length_q;
    assign symbols[bus]      = symbols_q;
    assign window_open[bus]  = window_open_q;
    assign preroll_open[bus] = preroll_open_q;

    assign last_sync[bus*24 +: 24] = period_start[bus];

  end

  assign bus_window  = window_open;
  assign bus_preroll = preroll_open;

  // --------------------------------------------------------------------------
  // Slot table read queue
  // --------------------------------------------------------------------------

  // A bus with a word at F0 waits one cycle, because that word may restart it
  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      grant_candidates[bus] = read_pending[bus] & cfg_bus_enable[bus] & ~sample_bus[bus];
    end
  end

  // Round robin, starting after the bus granted last
  always_comb begin
    logic [2:0] candidate;
    grant_found = 1'b0;
    grant_bus   = '0;
    for (int offset = 1; offset <= BUSES; offset++) begin
      candidate = 3'(round_robin_last + 3'(offset));
      if (!grant_found && grant_candidates[candidate]) begin
        grant_found = 1'b1;
        grant_bus   = candidate;
      end
    end
  end

  // The request is registered, so that it reaches the macro early in its cycle
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_req <= 1'b0;
    end else begin
      slot_read_req <= grant_found;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_addr   <= '0;
      round_robin_last <= '0;
    end else if (grant_found) begin
      slot_read_addr   <= {grant_bus, slot_index[grant_bus]};
      round_robin_last <= grant_bus;
    end
  end

  // Reads in flight, dropped when their bus restarts or leaves its walk
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request_delayed <= 1'b0;
      read_stage1_valid    <= 1'b0;
      read_stage1_bus      <= '0;
      read_stage2_valid    <= 1'b0;
      read_stage2_bus      <= '0;
    end else begin
      read_request_delayed <= slot_read_req;
      read_stage1_valid    <= slot_read_req & ~(sample_bus[slot_read_addr[7:5]] & (restart | abandon));
      read_stage1_bus      <= slot_read_addr[7:5];
      read_stage2_valid    <= read_stage1_valid & ~(sample_bus[read_stage1_bus] & (restart | abandon));
      read_stage2_bus      <= read_stage1_bus;
    end
  end

  // The macro and its read register each need an edge of the window clock
  assign slot_read_request = slot_read_req | read_request_delayed;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic in_reset;

  assign in_reset = ~rst_n;

  assert property (@(posedge clk) disable iff (in_reset) !(f0_window && f0_window_end))
    else $error("slot_scheduler: sample both in a window and closing it");

  assert property (@(posedge clk) disable iff (in_reset) !f0_window_first || f0_window)
    else $error("slot_scheduler: window start outside a window");

  assert property (@(posedge clk) disable iff (in_reset) !read_stage2_valid || slot_read_valid)
    else $error("slot_scheduler: slot table data missing two cycles after the request");

  assert property (@(posedge clk) disable iff (in_reset) !load || bus_state[read_stage2_bus] == BUS_FETCH)
    else $error("slot_scheduler: slot data returned to a bus that is not fetching");

  assert property (@(posedge clk) disable iff (in_reset) !(f0_valid && $past(f0_valid)))
    else $error("slot_scheduler: F0 word in two consecutive cycles");

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus_check
    assert property (@(posedge clk) disable iff (in_reset)
                     !(window_open[bus] || preroll_open[bus]) || bus_state[bus] == BUS_SLOT)
      else $error("slot_scheduler: bus %0d window or pre-roll flag set outside its slot", bus);
  end

endmodule
