// ============================================================================
// bist_reset_tb.sv : chip resets while BIST runs, then macro accesses
// ============================================================================

`timescale 1ns/1ps

module bist_reset_tb;

  import clampa_tb_pkg::*;

  // ==========================================================================
  // Pins and clocks
  // ==========================================================================

  localparam real CLK_START = 1.3;

  real        clk_period = 7.5;
  logic       clk        = 1'b0;
  logic       rst_n      = 1'b1;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic [3:0] scan_in    = 4'h0;

  wire        smp_clk;
  wire  [7:0] smp_data;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        miso_pull;
  wire        irq;
  wire        code_clk;
  wire        code_valid;
  wire  [2:0] code_channel;
  wire  [7:0] code_value;
  wire  [3:0] scan_out;

  assign (weak0, weak1) spi_miso = miso_pull;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  clampa dut (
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The front end sends idle words only
  sample_driver u_front (
    .rst_n    (rst_n),
    .smp_clk  (smp_clk),
    .smp_data (smp_data)
  );

  spi_master u_mcu (
    .rst_n     (rst_n),
    .sclk      (spi_sclk),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .miso_pull (miso_pull)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Distance from a time to the nearest rising edge of clk and of smp_clk
  function automatic real edge_distance(realtime t);
    real to_clk;
    real to_smp;
    real x;
    x      = t - CLK_START;
    to_clk = x - clk_period * $floor(x / clk_period);
    if (clk_period - to_clk < to_clk) to_clk = clk_period - to_clk;
    x      = t - u_front.phase;
    to_smp = x - u_front.period * $floor(x / u_front.period);
    if (u_front.period - to_smp < to_smp) to_smp = u_front.period - to_smp;
    return (to_clk < to_smp) ? to_clk : to_smp;
  endfunction

  // A reset edge on a clock edge has no defined cycle, so both edges are
  // moved at least 0.3 ns away from every rising clock edge
  task automatic pulse_reset(input real low_ns);
    while (edge_distance($realtime) < 0.3 || edge_distance($realtime + low_ns) < 0.3) #(0.37);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Macro accesses after a reset
  // ==========================================================================

  localparam int MACROS = 4;

  string       macro_names [MACROS] = '{"u_slot_table", "u_capture_ring2", "u_capture_ring3", "u_response_buffer0"};
  bit          contents_known = 1'b0;

  task automatic rd(input logic [15:0] address, output logic [31:0] value);
    u_mcu.read1(address, value);
  endtask

  task automatic wr(input logic [15:0] address, input logic [31:0] value);
    u_mcu.write1(address, value);
  endtask

  // A word that no BIST pattern matches, so that an ignored write shows
  function automatic logic [31:0] test_word();
    logic [31:0] value;
    do value = $urandom; while (value == 32'h0 || value == 32'hFFFF_FFFF);
    return value;
  endfunction

  // A stopped March C- leaves every word all zeros or all ones, once a
  // complete run has written them all
  function automatic bit bist_word(logic [31:0] value);
    return !contents_known || value === 32'h0 || value === 32'hFFFF_FFFF;
  endfunction

  task automatic slot_access(input string when);
    logic [31:0] written [$];
    logic [31:0] data [$];
    int          entry;
    entry   = $urandom_range(254);
    written = '{test_word(), test_word()};
    u_mcu.write(SLOT_TABLE_BASE + 16'(entry), written);
    u_mcu.read(SLOT_TABLE_BASE + 16'(entry), 2, data);
    foreach (data[i])
      check(data[i] === written[i],
            $sformatf("%s: slot entry %0d reads %08h, written %08h", when, entry + i, data[i], written[i]));
  endtask

  // Rings and response buffers are read-only, so the write must leave the
  // word as BIST left it. A read of n words fetches n + 1, and the last one
  // stays inside the macro.
  task automatic read_only_access(input logic [15:0] address, input int words, input string what,
                                  input string when);
    logic [31:0] written;
    logic [31:0] data [$];
    written = test_word();
    wr(address, written);
    u_mcu.read(address, words, data);
    foreach (data[i])
      check(data[i] !== written && bist_word(data[i]),
            $sformatf("%s: %s word %04h reads %08h after a write of %08h", when, what, address + 16'(i), data[i],
                      written));
  endtask

  task automatic macro_access(input int macro, input string when);
    case (macro)
      0: slot_access(when);
      1: read_only_access(CAPTURE_RING_BASE + 16'h200 + 16'($urandom_range(253)), 2, macro_names[macro], when);
      2: read_only_access(CAPTURE_RING_BASE + 16'h300 + 16'($urandom_range(253)), 2, macro_names[macro], when);
      default: read_only_access(RESPONSE_BUFFER_BASE + 16'(2 * $urandom_range(254)), 2, macro_names[macro], when);
    endcase
  endtask

  // BIST_STATUS reads 0 after any reset; then each macro once, starting
  // with a different one in each trial
  task automatic after_reset(input int first, input string when);
    logic [31:0] value;
    #(250.0);
    rd(REG_BIST_STATUS, value);
    check(value === 32'h0, $sformatf("%s: BIST_STATUS reads %08h", when, value));
    for (int i = 0; i < MACROS; i++) macro_access((first + i) % MACROS, when);
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  task automatic full_bist();
    logic [31:0] value;
    wr(REG_BIST_CONTROL, 32'h1);
    #(3000.0 * clk_period);
    rd(REG_BIST_STATUS, value);
    check(value === 32'h0002_007F, $sformatf("complete BIST: BIST_STATUS reads %08h", value));
    contents_known = 1'b1;
  endtask

  int trials_hit = 0;

  task automatic trial(input int index);
    real   delay_ns;
    real   low_ns;
    logic  enable_at_reset;
    string when;
    delay_ns = 50.0 + real'($urandom_range(14950)) + real'($urandom_range(999)) / 1000.0;
    low_ns   = 100.0 + real'($urandom_range(100));
    when     = $sformatf("trial %0d", index);
    wr(REG_BIST_CONTROL, 32'h1);
    #(delay_ns);
    enable_at_reset = dut.u_core.u_mbist.bist_enable;
    pulse_reset(low_ns);
    if (enable_at_reset === 1'b1) trials_hit++;
    $display("bist_reset: %s, reset %0.3f ns after the BIST start write for %0.0f ns to %0.1f ns, A_BIST_EN %b, %s first",
             when, delay_ns, low_ns, $realtime, enable_at_reset, macro_names[index % MACROS]);
    after_reset(index % MACROS, when);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int  seed        = 1;
  int  trials      = 8;
  real power_on_ns = 1.0;

  // The power-on reset falls before the first clock edge by default. From a
  // random start it falls later, so that the reset synchronizers have filled
  // with ones and their outputs fall with rst_n.
  initial begin
    logic power_on_enable;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("power_on_ns=%f", power_on_ns));
    void'($urandom(seed));
    $display("bist_reset: seed %0d, %0d trials, clk period %0.3f ns", seed, trials, clk_period);

    // Power-on reset
    #(power_on_ns);
    power_on_enable = dut.u_core.u_mbist.bist_enable;
    rst_n = 1'b0;
    #(120.0);
    rst_n = 1'b1;
    $display("bist_reset: power-on reset from %0.1f ns to %0.1f ns, A_BIST_EN %b before it",
             power_on_ns, $realtime, power_on_enable);
    after_reset(0, "power-on");

    // Trials
    full_bist();
    for (int i = 0; i < trials; i++) trial(i);
    if (trials > 0) check(trials_hit > 0, "no trial reset the chip with A_BIST_EN high");

    $display("bist_reset: %0d of %0d trials with A_BIST_EN high at the reset, %0d failed checks, %0.1f us simulated",
             trials_hit, trials, failures, $realtime / 1000.0);
    if (failures == 0) $display("BIST_RESET PASS");
    else               $display("BIST_RESET FAIL");
    $finish;
  end

endmodule
