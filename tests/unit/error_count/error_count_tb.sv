// ============================================================================
// error_count_tb.sv : unit testbench of the FIFO error counts
// ============================================================================

`timescale 1ns/1ps

module error_count_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  // clk runs 1 ps per half period off 7.5 ns, so that its phase against
  // smp_clk moves through every offset
  localparam real CLK_HALF = 3.751;
  localparam real SMP_HALF = 10.0;

  logic clk       = 1'b0;
  logic smp_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic smp_rst_n = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.37);
    forever #(SMP_HALF) smp_clk = ~smp_clk;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        wr_valid     = 1'b0;
  logic [37:0] wr_word      = '0;
  logic        parity_error = 1'b0;

  logic        host_request    = 1'b0;
  logic        host_write      = 1'b0;
  logic [15:0] host_address    = '0;
  logic [31:0] host_write_data = '0;
  logic        host_response;
  logic [31:0] host_read_data;

  logic        f0_valid;
  logic [31:0] sample_count;
  logic [15:0] fifo_overflows;
  logic [15:0] parity_errors;
  logic        overflow_event;
  logic        parity_event;
  logic        parity_clear;

  sample_fifo u_fifo (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .wr_valid       (wr_valid),
    .wr_word        (wr_word),
    .parity_error   (parity_error),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .parity_clear   (parity_clear),
    .f0_valid       (f0_valid),
    .f0_channel     (),
    .f0_sync        (),
    .f0_sample      (),
    .f0_timestamp   (),
    .sample_count   (sample_count),
    .fifo_overflows (fifo_overflows),
    .parity_errors  (parity_errors),
    .overflow_event (overflow_event),
    .parity_event   (parity_event)
  );

  register_bank u_registers (
    .clk                    (clk),
    .gate_clk               (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .host_request           (host_request),
    .host_write             (host_write),
    .host_address           (host_address),
    .host_write_data        (host_write_data),
    .host_response          (host_response),
    .host_read_data         (host_read_data),
    .memory_request         (),
    .memory_write           (),
    .memory_address         (),
    .memory_write_data      (),
    .memory_response        (1'b0),
    .memory_read_data       (32'h0),
    .cfg_bus_enable         (),
    .cfg_slot_table_valid   (),
    .cfg_tracker_k          (),
    .cfg_level_step         (),
    .cfg_crc_poly           (),
    .cfg_crc_seed           (),
    .cfg_symbol_table       (),
    .cfg_filter_coeff       (),
    .capture_arm            (),
    .capture_trigger        (),
    .cfg_trigger_window     (),
    .cfg_trigger_error      (),
    .cfg_trigger_bus        (),
    .cfg_capture_post       (),
    .frame_read_ptr         (),
    .dropped_clear          (),
    .bist_start             (),
    .bus_window             (8'h00),
    .bus_preroll            (8'h00),
    .last_sync              ('0),
    .code_last_sent         ('0),
    .baseline_int           ('0),
    .sample_count           (sample_count),
    .fifo_overflows         (fifo_overflows),
    .parity_errors          (parity_errors),
    .overflow_event         (overflow_event),
    .parity_event           (parity_event),
    .parity_clear           (parity_clear),
    .capture_armed          (1'b0),
    .capture_triggered      (1'b0),
    .capture_done           (1'b0),
    .capture_done_event     (1'b0),
    .capture_ptr            ('0),
    .frame_write_ptr        ('0),
    .buffer_full            (8'h00),
    .frames_dropped         ('0),
    .frame_written_event    (8'h00),
    .frame_dropped_event    (1'b0),
    .bist_running           (1'b0),
    .bist_done              (1'b0),
    .bist_refused           (1'b0),
    .bist_pass              (7'h00),
    .bist_fail              (7'h00),
    .bist_done_event        (1'b0),
    .bist_refused_event     (1'b0),
    .slot_table_invalidate  (1'b0),
    .clear_pointers         (1'b0),
    .irq                    (),
    .register_clock_request ()
  );

  localparam logic [15:0] IRQ_STATUS     = 16'h0002;
  localparam logic [15:0] FIFO_OVERFLOWS = 16'h000E;
  localparam logic [15:0] PARITY_ERRORS  = 16'h000F;
  localparam logic [15:0] REVISION       = 16'h0064;
  localparam int          IRQ_OVERFLOW   = 8;
  localparam int          IRQ_PARITY     = 9;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $error("%s", what);
    end
  endtask

  // Each event flag follows its error change by one cycle, saturated or not,
  // and the flags are counted against the pulses sent
  logic overflow_change_seen = 1'b0;
  logic parity_change_seen   = 1'b0;
  int   overflow_events      = 0;
  int   parity_events        = 0;
  int   overflows_sent       = 0;
  int   parity_errors_sent   = 0;

  always @(posedge clk) begin
    #0.1;
    if (rst_n) begin
      check(overflow_event === overflow_change_seen, $sformatf("%0t: overflow event %b after change %b",
                                                              $realtime, overflow_event, overflow_change_seen));
      check(parity_event === parity_change_seen, $sformatf("%0t: parity event %b after change %b",
                                                          $realtime, parity_event, parity_change_seen));
      if (overflow_event) overflow_events++;
      if (parity_event) parity_events++;
    end
    overflow_change_seen = u_fifo.overflow_change;
    parity_change_seen   = u_fifo.parity_change;
  end

  always @(posedge smp_clk) begin
    if (wr_valid && u_fifo.fifo_full) overflows_sent++;
    if (parity_error) parity_errors_sent++;
  end

  // --------------------------------------------------------------------------
  // Host access, one request in one clk cycle
  // --------------------------------------------------------------------------

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    @(posedge clk);
    #1.0;
    host_request    = 1'b1;
    host_write      = write;
    host_address    = address;
    host_write_data = data;
    #1.0;
    read_data = host_read_data;
    check(host_response === 1'b1, $sformatf("no response to %04h", address));
    @(posedge clk);
    #1.0;
    host_request = 1'b0;
    host_write   = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    host_access(1'b0, address, 32'h0, data);
    check(data === value, $sformatf("%s: %04h reads %08h, expected %08h", what, address, data, value));
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Valid words and parity errors for a number of smp_clk cycles, both
  // changing 2 ns after a rise
  task automatic smp_words(input int cycles, input bit valid, input bit parity);
    for (int i = 0; i < cycles; i++) begin
      @(posedge smp_clk);
      #2.0;
      wr_valid     = valid;
      wr_word      = {14'(i), 24'(i)};
      parity_error = parity;
    end
    @(posedge smp_clk);
    #2.0;
    wr_valid     = 1'b0;
    parity_error = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic chip_reset();
    rst_n     = 1'b0;
    smp_rst_n = 1'b0;
    #(100.0);
    @(posedge smp_clk);
    #1.0;
    smp_rst_n = 1'b1;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // A PARITY_ERRORS write whose request cycle lies `offset` cycles from the
  // cycle in which a single parity error is counted. The change follows the
  // synchronizer's first stage by one cycle.
  task automatic clear_at_change(input int offset, input string what);
    write_register(IRQ_STATUS, 32'h1 << IRQ_PARITY);
    fork
      smp_words(1, 1'b0, 1'b1);
    join_none
    do begin
      @(posedge clk);
      #0.5;
    end while ((offset < 0) ? (u_fifo.parity_toggle_clk == u_fifo.u_event_sync.stage1[0]) : !u_fifo.parity_change);
    for (int i = 0; i < offset; i++) begin
      @(posedge clk);
      #0.5;
    end
    #0.5;
    host_request    = 1'b1;
    host_write      = 1'b1;
    host_address    = PARITY_ERRORS;
    host_write_data = 32'hFFFF_FFFF;
    #1.0;
    check(u_fifo.parity_change === (offset == 0) && parity_clear === 1'b1,
          $sformatf("%s: clear not in the aimed cycle", what));
    @(posedge clk);
    #1.0;
    host_request = 1'b0;
    host_write   = 1'b0;
    check(parity_errors === ((offset == 0) ? 16'd1 : 16'd0),
          $sformatf("%s: count %0d in the cycle after the clear", what, parity_errors));
    repeat (10) @(posedge clk);
    expect_register(PARITY_ERRORS, (offset <= 0) ? 32'h1 : 32'h0, what);
    expect_register(IRQ_STATUS, 32'h1 << IRQ_PARITY, what);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  initial begin
    chip_reset();
    expect_register(REVISION, 32'h0000_0031, "REVISION");
    expect_register(REVISION - 16'd1, 32'h0, "below REVISION");
    expect_register(REVISION + 16'd1, 32'h0, "above REVISION");
    write_register(REVISION, 32'hFFFF_FFFF);
    expect_register(REVISION, 32'h0000_0031, "REVISION after a write");

    // The read side held, so that the FIFO fills and every further word is
    // lost; a parity error comes with every word
    force u_fifo.read_enable = 1'b0;
    smp_words(8, 1'b1, 1'b0);
    smp_words(100, 1'b1, 1'b1);
    expect_register(FIFO_OVERFLOWS, 32'd100, "100 overflows");
    write_register(FIFO_OVERFLOWS, 32'hFFFF_FFFF);
    write_register(FIFO_OVERFLOWS, 32'h0);
    expect_register(FIFO_OVERFLOWS, 32'd100, "100 overflows after writes of FIFO_OVERFLOWS");
    expect_register(PARITY_ERRORS, 32'd100, "100 parity errors");

    // Both counts to 65,534 and 65,535
    smp_words(65434, 1'b1, 1'b1);
    expect_register(FIFO_OVERFLOWS, 32'hFFFE, "65,534 overflows");
    expect_register(PARITY_ERRORS, 32'hFFFE, "65,534 parity errors");
    smp_words(1, 1'b1, 1'b1);
    expect_register(FIFO_OVERFLOWS, 32'hFFFF, "65,535 overflows");
    expect_register(PARITY_ERRORS, 32'hFFFF, "65,535 parity errors");

    // Every word lost or dropped after saturation sets its status bit
    for (int i = 0; i < 3; i++) begin
      write_register(IRQ_STATUS, 32'h3 << IRQ_OVERFLOW);
      expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
      smp_words(1, 1'b1, 1'b0);
      expect_register(IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, "overflow after saturation");
      smp_words(1, 1'b0, 1'b1);
      expect_register(IRQ_STATUS, 32'h3 << IRQ_OVERFLOW, "parity error after saturation");
      expect_register(FIFO_OVERFLOWS, 32'hFFFF, "saturated overflow count");
      expect_register(PARITY_ERRORS, 32'hFFFF, "saturated parity count");
    end
    write_register(FIFO_OVERFLOWS, 32'hFFFF_FFFF);
    expect_register(FIFO_OVERFLOWS, 32'hFFFF, "saturated overflow count after a write");

    // No other register address clears the parity count, nor one outside
    // the register region with the same low byte
    for (int address = 0; address < 256; address++)
      if (address != PARITY_ERRORS) write_register(16'(address), 32'hFFFF_FFFF);
    write_register(16'h010F, 32'hFFFF_FFFF);
    write_register(16'h0F0F, 32'hFFFF_FFFF);
    write_register(16'hFF0F, 32'hFFFF_FFFF);
    expect_register(PARITY_ERRORS, 32'hFFFF, "after writes of every other address");

    // Clears around a change, saturated and not
    clear_at_change(0, "clear in the change cycle, saturated");
    smp_words(65534, 1'b0, 1'b1);
    expect_register(PARITY_ERRORS, 32'hFFFF, "saturated again");
    clear_at_change(-1, "clear before the change, saturated");
    smp_words(65534, 1'b0, 1'b1);
    clear_at_change(1, "clear after the change, saturated");
    smp_words(5, 1'b0, 1'b1);
    clear_at_change(0, "clear in the change cycle, count 5");
    smp_words(5, 1'b0, 1'b1);
    clear_at_change(-1, "clear before the change, count 5");
    smp_words(5, 1'b0, 1'b1);
    clear_at_change(1, "clear after the change, count 5");

    // A plain clear reads 0 from the next cycle
    smp_words(3, 1'b0, 1'b1);
    write_register(PARITY_ERRORS, 32'h0);
    check(parity_errors === 16'd0, $sformatf("count %0d after a clear", parity_errors));
    expect_register(PARITY_ERRORS, 32'h0, "plain clear");
    expect_register(FIFO_OVERFLOWS, 32'hFFFF, "overflow count after the parity clears");

    release u_fifo.read_enable;
    repeat (40) @(posedge clk);
    check(overflow_events == overflows_sent, $sformatf("%0d overflow events for %0d lost words",
                                                       overflow_events, overflows_sent));
    check(parity_events == parity_errors_sent, $sformatf("%0d parity events for %0d dropped words",
                                                         parity_events, parity_errors_sent));
    $display("error_count: %0d words lost, %0d dropped, %0d failed checks", overflows_sent, parity_errors_sent, failures);
    if (failures == 0) $display("ERROR_COUNT PASS");
    else               $display("ERROR_COUNT FAIL");
    $finish;
  end

endmodule
