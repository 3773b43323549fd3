// ============================================================================
// capture_mask_formal.sv : proof that the capture writer's sample inputs are
// masked while capture is not armed
// ============================================================================

module capture_mask_formal (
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
  // Property
  // --------------------------------------------------------------------------

  // While capture is not armed, the writer's sample inputs are held at zero
  // whatever the core's sample word does, so that no register below the
  // writer's gate sees a sample input then. While it is armed they are the
  // core's sample word, so the mask drops no sample. Both are taken at the
  // writer's own ports, wherever the core masks them.
  logic capture_masked;

  assign capture_masked = u_core.u_capture_writer.capture_armed
                        ? (u_core.u_capture_writer.f0_channel == u_core.f0_channel
                           && u_core.u_capture_writer.f0_sync == u_core.f0_sync
                           && u_core.u_capture_writer.f0_sample == u_core.f0_sample)
                        : (u_core.u_capture_writer.f0_channel == 3'd0
                           && u_core.u_capture_writer.f0_sync == 1'b0
                           && u_core.u_capture_writer.f0_sample == 10'd0);

endmodule
