// ============================================================================
// capture_writer.sv : raw sample capture into the capture rings
// ============================================================================

module capture_writer (
  input  logic           clk,
  input  logic           gate_clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           f0_valid,
  input  logic [2:0]     f0_channel,
  input  logic           f0_sync,
  input  logic [9:0]     f0_sample,
  input  logic [7:0]     window_open_pulse,
  input  logic           capture_arm,
  input  logic           capture_trigger,
  input  logic           cfg_trigger_window,
  input  logic [2:0]     cfg_trigger_bus,
  input  logic [8:0]     cfg_capture_post,
  input  logic           clear_pointers,
  output logic           capture_clock_request,
  output logic           capture_write_req,
  output logic [1:0]     capture_write_ring,
  output logic [7:0]     capture_write_addr,
  output logic [31:0]    capture_write_data,
  output logic           capture_armed,
  output logic           capture_triggered,
  output logic           capture_done,
  output logic           capture_done_event,
  output logic [8*7-1:0] capture_ptr
);

  localparam int         BUSES    = 8;
  localparam logic [8:0] POST_MAX = 9'd256;

  logic        writer_clk;

  logic        flushing;
  logic        window_trigger;
  logic [8:0]  post_remaining;
  logic [8:0]  post_limit;
  logic        arm;
  logic        trigger;
  logic        trigger_bus_sample;
  logic        stop;
  logic        finish;
  logic        capturing;

  logic [7:0]  half_valid;
  logic        half_sync    [BUSES];
  logic [9:0]  half_sample  [BUSES];
  logic [6:0]  word_pointer [BUSES];

  logic [7:0]  sample_bus;
  logic        sample_completes;
  logic        flush_found;
  logic [2:0]  flush_bus;
  logic [7:0]  flush_bus_select;
  logic        write;
  logic [2:0]  write_bus;
  logic [7:0]  write_bus_select;
  logic        second_sync;
  logic [9:0]  second_sample;
  logic        first_sync;
  logic [9:0]  first_sample;
  logic        write_second_sync;
  logic [9:0]  write_second_sample;
  logic        write_first_sync;
  logic [9:0]  write_first_sample;

  // --------------------------------------------------------------------------
  // Writer clock gate
  // --------------------------------------------------------------------------

  // While armed the writer is clocked only for a sample, a trigger, the
  // flush and the edge after a write request or a window trigger, which
  // are the only cycles in which one of its registers changes. The window
  // trigger is set only while armed, so its own term adds no edge to the
  // armed term. The gate stays open one cycle past the stop for the done
  // pulse. The last write request always comes while capture is still
  // armed.
  assign capture_clock_request = capture_arm
                               | capture_done_event
                               | clear_pointers
                               | window_trigger
                               | (capture_armed & (f0_valid | capture_trigger | flushing | capture_write_req));

  clock_gate u_writer_gate (
    .clk         (gate_clk),
    .enable      (capture_clock_request),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  // --------------------------------------------------------------------------
  // Arm, trigger and stop
  // --------------------------------------------------------------------------

  assign capturing          = capture_armed & ~flushing;
  assign arm                = capture_arm & ~capture_armed;
  assign trigger            = capturing & ~capture_triggered & (capture_trigger | window_trigger);
  assign trigger_bus_sample = f0_valid & (f0_channel == cfg_trigger_bus);
  assign stop               = capturing & capture_triggered & trigger_bus_sample & (post_remaining == 9'd1);
  assign finish             = flushing & ~(|half_valid);

  // A count of 0 stops at the first sample, and counts above 256 act as 256
  always_comb begin
    if (cfg_capture_post == 9'd0) begin
      post_limit = 9'd1;
    end else if (cfg_capture_post > POST_MAX) begin
      post_limit = POST_MAX;
    end else begin
      post_limit = cfg_capture_post;
    end
  end

  // The window trigger is registered to keep the scheduler's classification
  // path out of this unit. Trigger bus samples come at least two cycles apart,
  // so the delay never changes which samples are counted.
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_trigger <= 1'b0;
    end else begin
      window_trigger <= capturing & cfg_trigger_window & window_open_pulse[cfg_trigger_bus];
    end
  end

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed      <= 1'b0;
      capture_triggered  <= 1'b0;
      capture_done       <= 1'b0;
      capture_done_event <= 1'b0;
      flushing           <= 1'b0;
    end else begin
      capture_done_event <= finish;
      if (arm) begin
        capture_armed     <= 1'b1;
        capture_triggered <= 1'b0;
        capture_done      <= 1'b0;
      end else if (trigger) begin
        capture_triggered <= 1'b1;
      end else if (stop) begin
        flushing          <= 1'b1;
      end else if (finish) begin
        capture_armed     <= 1'b0;
        capture_done      <= 1'b1;
        flushing          <= 1'b0;
      end
    end
  end

  // Trigger bus samples after the trigger
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_remaining <= '0;
    end else if (trigger) begin
      post_remaining <= post_limit;
    end else if (capturing && capture_triggered && trigger_bus_sample) begin
      post_remaining <= post_remaining - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample packing
  // --------------------------------------------------------------------------

  assign sample_bus       = (capturing && f0_valid) ? (8'd1 << f0_channel) : 8'd0;
  assign sample_completes = |(sample_bus & half_valid);

  // Lowest bus with a held sample once capture has stopped
  always_comb begin
    flush_found = 1'b0;
    flush_bus   = '0;
    for (int bus = BUSES - 1; bus >= 0; bus--) begin
      if (half_valid[bus]) begin
        flush_found = 1'b1;
        flush_bus   = 3'(bus);
      end
    end
  end

  assign flush_bus_select = (flushing && flush_found) ? (8'd1 << flush_bus) : 8'd0;

  assign write            = sample_completes | (flushing & flush_found);
  assign write_bus        = flushing ? flush_bus : f0_channel;
  assign write_bus_select = sample_completes ? sample_bus : flush_bus_select;

  // A word flushed at the stop holds zero in its second half
  assign first_sync    = half_sync[write_bus];
  assign first_sample  = half_sample[write_bus];
  assign second_sync   = sample_completes & f0_sync;
  assign second_sample = sample_completes ? f0_sample : 10'd0;

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus

    // Held first sample
    always_ff @(posedge writer_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_valid[bus]  <= 1'b0;
        half_sync[bus]   <= 1'b0;
        half_sample[bus] <= '0;
      end else if (sample_bus[bus] && !half_valid[bus]) begin
        half_valid[bus]  <= 1'b1;
        half_sync[bus]   <= f0_sync;
        half_sample[bus] <= f0_sample;
      end else if (write_bus_select[bus]) begin
        half_valid[bus]  <= 1'b0;
      end
    end

    // Ring word pointer
    always_ff @(posedge writer_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_pointer[bus] <= '0;
      end else if (clear_pointers) begin
        word_pointer[bus] <= '0;
      end else if (write_bus_select[bus]) begin
        word_pointer[bus] <= word_pointer[bus] + 7'd1;
      end
    end

    assign capture_ptr[bus*7 +: 7] = word_pointer[bus];

  end

  // --------------------------------------------------------------------------
  // Capture write port
  // --------------------------------------------------------------------------

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write_req <= 1'b0;
    end else begin
      capture_write_req <= write;
    end
  end

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write_ring  <= '0;
      capture_write_addr  <= '0;
      write_second_sync   <= 1'b0;
      write_second_sample <= '0;
      write_first_sync    <= 1'b0;
      write_first_sample  <= '0;
    end else if (write) begin
      capture_write_ring  <= write_bus[2:1];
      capture_write_addr  <= {write_bus[0], word_pointer[write_bus]};
      write_second_sync   <= second_sync;
      write_second_sample <= second_sample;
      write_first_sync    <= first_sync;
      write_first_sample  <= first_sample;
    end
  end

  assign capture_write_data = {write_second_sync, 5'd0, write_second_sample,
                               write_first_sync, 5'd0, write_first_sample};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic in_reset;

  assign in_reset = ~rst_n;

  assert property (@(posedge writer_clk) disable iff (in_reset) !(sample_completes && flushing))
    else $error("capture_writer: sample packed after the stop");

  assert property (@(posedge clk) disable iff (in_reset) !capture_write_req || capture_armed)
    else $error("capture_writer: ring write request without the clock request");

  // The registers below the gate would change in a cycle whose edge the
  // gate holds back
  logic writer_idle;

  assign writer_idle = ~capture_clock_request;

  assert property (@(posedge clk) disable iff (in_reset)
                   writer_idle |-> !(arm || trigger || stop || finish || write || (|sample_bus) ||
                                     capture_write_req || capture_done_event || window_trigger ||
                                     (capturing && cfg_trigger_window && window_open_pulse[cfg_trigger_bus])))
    else $error("capture_writer: a register change in a cycle without a writer clock");

  assert property (@(posedge writer_clk) disable iff (in_reset) !(clear_pointers && capture_armed))
    else $error("capture_writer: pointers cleared while armed");

  assert property (@(posedge writer_clk) disable iff (in_reset) !(capture_done && capture_armed))
    else $error("capture_writer: done while armed");

endmodule
