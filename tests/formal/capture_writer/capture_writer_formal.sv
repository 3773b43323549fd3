// ============================================================================
// capture_writer_formal.sv : proof that the writer's gate drops no change
// ============================================================================

module capture_writer_formal (
  (* gclk *) input logic formal_clock,
  input  logic           f0_valid_in,
  input  logic [2:0]     f0_channel_in,
  input  logic           f0_sync_in,
  input  logic [9:0]     f0_sample_in,
  input  logic           window_first_in,
  input  logic           capture_arm_in,
  input  logic           capture_trigger_in,
  input  logic           cfg_trigger_window_in,
  input  logic [2:0]     cfg_trigger_bus_in,
  input  logic [8:0]     cfg_capture_post_in,
  input  logic           clear_pointers_in
);

  // --------------------------------------------------------------------------
  // Clock, reset and inputs
  // --------------------------------------------------------------------------

  // One clk period takes two solver steps, and the free inputs change only
  // with the rising edge, as the F0 word and the registers do
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic       f0_valid;
  logic [2:0] f0_channel;
  logic       f0_sync;
  logic [9:0] f0_sample;
  logic       window_first;
  logic       capture_arm;
  logic       capture_trigger;
  logic       cfg_trigger_window;
  logic [2:0] cfg_trigger_bus;
  logic [8:0] cfg_capture_post;
  logic       clear_pointers;

  always_ff @(posedge formal_clock) begin
    if (!clk) begin
      f0_valid           <= f0_valid_in;
      f0_channel         <= f0_channel_in;
      f0_sync            <= f0_sync_in;
      f0_sample          <= f0_sample_in;
      window_first       <= window_first_in;
      capture_arm        <= capture_arm_in;
      capture_trigger    <= capture_trigger_in;
      cfg_trigger_window <= cfg_trigger_window_in;
      cfg_trigger_bus    <= cfg_trigger_bus_in;
      cfg_capture_post   <= cfg_capture_post_in;
      clear_pointers     <= clear_pointers_in;
    end
  end

  // The scheduler's window pulse is the sample's bus in a window's first
  // sample and zero without a sample
  logic [7:0] window_open_pulse;

  assign window_open_pulse = (f0_valid && window_first) ? (8'd1 << f0_channel) : 8'd0;

  // --------------------------------------------------------------------------
  // Two writers
  // --------------------------------------------------------------------------

  // The writer under proof has its gate, and the reference has the same
  // gate held open by the test enable, so that it takes every edge
  logic           gated_write_req,   open_write_req;
  logic [1:0]     gated_write_ring,  open_write_ring;
  logic [7:0]     gated_write_addr,  open_write_addr;
  logic [31:0]    gated_write_data,  open_write_data;
  logic           gated_armed,       open_armed;
  logic           gated_triggered,   open_triggered;
  logic           gated_done,        open_done;
  logic           gated_done_event,  open_done_event;
  logic [8*7-1:0] gated_ptr,         open_ptr;
  logic           gated_request,     open_request;

  capture_writer u_gated (
    .clk                   (clk),
    .gate_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .f0_valid              (f0_valid),
    .f0_channel            (f0_channel),
    .f0_sync               (f0_sync),
    .f0_sample             (f0_sample),
    .window_open_pulse     (window_open_pulse),
    .capture_arm           (capture_arm),
    .capture_trigger       (capture_trigger),
    .cfg_trigger_window    (cfg_trigger_window),
    .cfg_trigger_bus       (cfg_trigger_bus),
    .cfg_capture_post      (cfg_capture_post),
    .clear_pointers        (clear_pointers),
    .capture_clock_request (gated_request),
    .capture_write_req     (gated_write_req),
    .capture_write_ring    (gated_write_ring),
    .capture_write_addr    (gated_write_addr),
    .capture_write_data    (gated_write_data),
    .capture_armed         (gated_armed),
    .capture_triggered     (gated_triggered),
    .capture_done          (gated_done),
    .capture_done_event    (gated_done_event),
    .capture_ptr           (gated_ptr)
  );

  capture_writer u_open (
    .clk                   (clk),
    .gate_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b1),
    .f0_valid              (f0_valid),
    .f0_channel            (f0_channel),
    .f0_sync               (f0_sync),
    .f0_sample             (f0_sample),
    .window_open_pulse     (window_open_pulse),
    .capture_arm           (capture_arm),
    .capture_trigger       (capture_trigger),
    .cfg_trigger_window    (cfg_trigger_window),
    .cfg_trigger_bus       (cfg_trigger_bus),
    .cfg_capture_post      (cfg_capture_post),
    .clear_pointers        (clear_pointers),
    .capture_clock_request (open_request),
    .capture_write_req     (open_write_req),
    .capture_write_ring    (open_write_ring),
    .capture_write_addr    (open_write_addr),
    .capture_write_data    (open_write_data),
    .capture_armed         (open_armed),
    .capture_triggered     (open_triggered),
    .capture_done          (open_done),
    .capture_done_event    (open_done_event),
    .capture_ptr           (open_ptr)
  );

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  always_comb begin
    if (rst_n) begin
      assert (gated_write_req == open_write_req);
      assert (!gated_write_req || (gated_write_ring == open_write_ring && gated_write_addr == open_write_addr
                                   && gated_write_data == open_write_data));
      assert (gated_armed == open_armed);
      assert (gated_triggered == open_triggered);
      assert (gated_done == open_done);
      assert (gated_done_event == open_done_event);
      assert (gated_ptr == open_ptr);
    end
  end

endmodule
