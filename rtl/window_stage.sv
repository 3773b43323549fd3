// ============================================================================
// window_stage.sv : F1 word register and level-1 window request
// ============================================================================

module window_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        f0_valid,
  input  logic [2:0]  f0_channel,
  input  logic [9:0]  f0_sample,
  input  logic [23:0] f0_timestamp,
  input  logic        f0_shift,
  input  logic        f0_window,
  input  logic        f0_window_first,
  input  logic        f0_window_end,
  input  logic [4:0]  f0_slot,
  input  logic [3:0]  f0_symbols,
  input  logic        window_clock_request,
  output logic        f1_valid,
  output logic [2:0]  f1_channel,
  output logic [9:0]  f1_sample,
  output logic [23:0] f1_timestamp,
  output logic        f1_shift,
  output logic        f1_window,
  output logic        f1_window_first,
  output logic        f1_window_end,
  output logic [4:0]  f1_slot,
  output logic [3:0]  f1_symbols,
  output logic        window_request
);

  // --------------------------------------------------------------------------
  // F1 word
  // --------------------------------------------------------------------------

  // Every unit of the window region acts on a word only in pre-roll, in a
  // window or at a window's end, so other words are not passed on.
  logic take;
  logic stage_clk;

  assign take = f0_valid & (f0_shift | f0_window_end);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take | f1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= take;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_channel      <= '0;
      f1_sample       <= '0;
      f1_timestamp    <= '0;
      f1_shift        <= 1'b0;
      f1_window       <= 1'b0;
      f1_window_first <= 1'b0;
      f1_window_end   <= 1'b0;
      f1_slot         <= '0;
      f1_symbols      <= '0;
    end else if (take) begin
      f1_channel      <= f0_channel;
      f1_sample       <= f0_sample;
      f1_timestamp    <= f0_timestamp;
      f1_shift        <= f0_shift;
      f1_window       <= f0_window;
      f1_window_first <= f0_window_first;
      f1_window_end   <= f0_window_end;
      f1_slot         <= f0_slot;
      f1_symbols      <= f0_symbols;
    end
  end

  // --------------------------------------------------------------------------
  // Level-1 request for the next cycle
  // --------------------------------------------------------------------------

  // A register of the window region changes only on an edge of its own
  // gate, so the region needs the next edge only for a word taken now or an
  // enable of the region that is high now. The level-1 gate sits near the
  // clock root, which leaves no time for logic behind its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request <= 1'b0;
    end else begin
      window_request <= take | window_clock_request;
    end
  end

endmodule
