// ============================================================================
// sram_256x32.sv : 256x32 SRAM macro with clock gate and read register
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        memory_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        capture,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic        access;
  logic        macro_clk;
  logic [31:0] macro_data;

  // Macro clock
  assign access = memory_enable | bist_memory_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read register
  // A_DOUT settles about 5.2 ns after the access edge at the slow corner, so
  // it goes into this register with no logic in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (capture) begin
      read_data <= macro_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    a_access_enable : assert (!memory_enable || write_enable || read_enable)
      else $error("A_MEN without a read or write");
    a_bist_access_enable : assert (!bist_memory_enable || bist_write_enable || bist_read_enable)
      else $error("A_BIST_MEN without a read or write");
    a_functional_mode : assert (!(memory_enable && bist_enable))
      else $error("functional access while A_BIST_EN is high");
    a_bist_mode : assert (!(bist_memory_enable && !bist_enable))
      else $error("BIST access while A_BIST_EN is low");
  end

  // A_BIST_EN keeps its value across each edge of an open macro clock gate.
  // The first edge after power-up or after a reset has no earlier value to
  // compare with: the clock stops while rst_n clears A_BIST_EN. The reset's
  // check marks that edge in fresh_edge, which only the checks' actions
  // write, so that synthesis sees no register for it.
  bit fresh_edge = 1'b1;

  always @(negedge rst_n) begin
    a_reset_low : assert (!rst_n) fresh_edge = 1'b1;
  end

  always @(posedge clk) begin
    a_bist_switch : assert (fresh_edge || ($past(bist_enable) == bist_enable) || (!$past(access) && !access))
      fresh_edge = 1'b0;
      else $error("A_BIST_EN changed with the macro clock gate open");
  end

endmodule
