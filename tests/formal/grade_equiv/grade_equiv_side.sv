// ============================================================================
// grade_equiv_side.sv : one side of the grade's RTL proof
// ============================================================================

module grade_equiv_side (
  (* gclk *) input logic formal_clock,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic [7:0] smp_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic       irq,
  output logic       code_clk,
  output logic       code_valid,
  output logic [2:0] code_channel,
  output logic [7:0] code_value,
  output wire        spi_miso,
  output logic [3:0] scan_out
`ifdef GRADE_EQUIV_WITNESS
  ,
  input  logic [2:0]  witness_state,
  input  logic [2:0]  witness_element,
  input  logic        witness_second_op,
  input  logic [15:0] witness_host_address
`endif
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The chip is in reset in the first solver step, from which both sides
  // start alike. Every pin is free after it, rst_n included.
  logic started = 1'b0;

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------

  clampa u_chip (
    .clk          (clk),
    .rst_n        (rst_n & started),
    .irq          (irq),
    .smp_clk      (smp_clk),
    .smp_data     (smp_data),
    .code_clk     (code_clk),
    .code_valid   (code_valid),
    .code_channel (code_channel),
    .code_value   (code_value),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Invariants of the added registers
  // --------------------------------------------------------------------------

  // On release 1.4's side only. The run's script drives the inputs from the
  // core's registers and gives each output the name of the register that it
  // stands for on the grade's side, so that the two are compared as a pair.
`ifdef GRADE_EQUIV_WITNESS
  (* keep *) logic        witness_running;
  (* keep *) logic        witness_in_march;
  (* keep *) logic        witness_finish;
  (* keep *) logic        witness_enable_switch;
  (* keep *) logic        witness_op_read;
  (* keep *) logic        witness_op_write;
  (* keep *) logic        witness_memory_region;
  (* keep *) logic [12:0] witness_group;
  (* keep *) logic [7:0]  witness_place;

  grade_equiv_witness u_witness (
    .state         (witness_state),
    .element       (witness_element),
    .second_op     (witness_second_op),
    .host_address  (witness_host_address),
    .running       (witness_running),
    .in_march      (witness_in_march),
    .finish        (witness_finish),
    .enable_switch (witness_enable_switch),
    .op_read       (witness_op_read),
    .op_write      (witness_op_write),
    .memory_region (witness_memory_region),
    .group         (witness_group),
    .place         (witness_place)
  );
`endif

endmodule
