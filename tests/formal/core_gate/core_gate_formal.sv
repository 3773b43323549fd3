// ============================================================================
// core_gate_formal.sv : proof harness of the core gate enable
// ============================================================================

module core_gate_formal (
  (* gclk *) input logic formal_clock,
  input  logic           smp_clk,
  input  logic [7:0]     smp_data,
  input  logic           spi_sclk,
  input  logic           spi_cs_n,
  input  logic           spi_mosi,
  input  logic [3:0]     scan_in
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  // One clk period takes two solver steps. The sample and SPI pins are free
  // in every step, since their clocks are not related to clk.
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  logic       irq;
  logic       code_clk;
  logic       code_valid;
  logic [2:0] code_channel;
  logic [7:0] code_value;
  logic       spi_miso;
  logic       spi_miso_oe;
  logic [3:0] scan_out;

  clampa_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .spi_miso_oe  (spi_miso_oe),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Gates below the core gate
  // --------------------------------------------------------------------------

  // The list is written for each run by scripts/formal_prove.py, which
  // elaborates this design first without it and takes every clock gate
  // whose clock comes from the core gate's output, so a gate added below the
  // core gate is covered without an edit here. A run that finds none fails.
`ifdef FORMAL_GATES_DISCOVER
  localparam int GATES = 1;

  logic [GATES-1:0] gate_enable;

  assign gate_enable = '0;
`else
  `include "gates_below.svh"
`endif

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  // Asserted by the proof script, because the RTL is read without its own
  // assertions
  logic core_gate_covers;

  assign core_gate_covers = !(|gate_enable) || u_core.u_core_gate.enable;

endmodule
