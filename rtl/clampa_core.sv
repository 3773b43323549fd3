// ============================================================================
// clampa_core.sv : core logic, clocks, resets and units
// ============================================================================

module clampa_core #(
  parameter int FILTER_TAPS = 18
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       irq,
  input  logic       smp_clk,
  input  logic [7:0] smp_data,
  output logic       code_clk,
  output logic       code_valid,
  output logic [2:0] code_channel,
  output logic [7:0] code_value,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic smp_clk_core;
  logic spi_sclk_core;
  logic code_clk_divided;
  logic code_clk_selected;
  logic clk_test;
  logic clk_core;
  logic core_enable;
  logic scheduler_clock_request;
  logic register_clock_request;
  logic control_clock_request;
  logic spi_clock_request;
  logic clk_window;
  logic window_enable;
  logic core_rst_n;
  logic smp_rst_n;

  // clk reaches the test inputs of the clock muxes only in test mode, so
  // that its branch to them is still in the functional mode
  clock_gate u_test_clock_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (clk_test)
  );

  // Test clock muxes put every domain on clk for shift
  clock_mux u_smp_clock_mux (
    .clk0    (smp_clk),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (smp_clk_core)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (spi_sclk_core)
  );

  // Forwarded code clock
  clock_mux u_code_clock_mux (
    .clk0    (code_clk_divided),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (code_clk_selected)
  );

  clock_buffer u_code_clock_buffer (
    .clk_in  (code_clk_selected),
    .clk_out (code_clk)
  );

  // Reset release per domain
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_smp_reset_sync (
    .clk        (smp_clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (smp_rst_n)
  );

  // Level-1 gate over every unit that is still at idle. It opens whenever
  // one of the gates below it opens, so each of them sees the same edges.
  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  // Gate over the window region, below the core gate
  clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  // ==========================================================================
  // Configuration, status and memory ports
  // ==========================================================================

  logic                     host_request;
  logic                     host_write;
  logic [15:0]              host_address;
  logic [31:0]              host_write_data;
  logic                     host_response;
  logic [31:0]              host_read_data;
  logic                     memory_request;
  logic                     memory_write;
  logic [15:0]              memory_address;
  logic [31:0]              memory_write_data;
  logic                     memory_response;
  logic [31:0]              memory_read_data;
  logic [3:0]               cfg_tracker_k;
  logic [9:0]               cfg_level_step;
  logic [7:0]               cfg_crc_poly;
  logic [7:0]               cfg_crc_seed;
  logic [16*6-1:0]          cfg_symbol_table;
  logic [FILTER_TAPS*8-1:0] cfg_filter_coeff;
  logic [8*7-1:0]           frame_read_ptr;
  logic [7:0]               dropped_clear;
  logic                     bist_start;
  logic [8*7-1:0]           frame_write_ptr;
  logic [7:0]               buffer_full;
  logic [8*8-1:0]           frames_dropped;
  logic [7:0]               frame_written_event;
  logic                     frame_dropped_event;
  logic                     bist_running;
  logic                     bist_done;
  logic                     bist_refused;
  logic [6:0]               bist_pass;
  logic [6:0]               bist_fail;
  logic                     bist_done_event;
  logic                     bist_refused_event;
  logic                     slot_table_invalidate;
  logic                     macro_clock_request;
  logic                     bist_clock_request;
  logic                     bist_enable;
  logic                     bist_memory_enable;
  logic                     bist_write_enable;
  logic                     bist_read_enable;
  logic [7:0]               bist_address;
  logic                     bist_write_value;
  logic [6:0]               bist_read_zero;
  logic [6:0]               bist_read_ones;

  // ==========================================================================
  // Sample capture and FIFO
  // ==========================================================================

  logic        wr_valid;
  logic [37:0] wr_word;
  logic        parity_error;
  logic        f0_valid;
  logic [2:0]  f0_channel;
  logic        f0_sync;
  logic [9:0]  f0_sample;
  logic [23:0] f0_timestamp;
  logic [31:0] sample_count;
  logic [15:0] fifo_overflows;
  logic [15:0] parity_errors;
  logic        overflow_event;
  logic        parity_event;

  sample_capture u_sample_capture (
    .smp_clk      (smp_clk_core),
    .smp_rst_n    (smp_rst_n),
    .scan_en      (scan_en),
    .smp_data     (smp_data),
    .wr_valid     (wr_valid),
    .wr_word      (wr_word),
    .parity_error (parity_error)
  );

  sample_fifo u_sample_fifo (
    .smp_clk        (smp_clk_core),
    .smp_rst_n      (smp_rst_n),
    .wr_valid       (wr_valid),
    .wr_word        (wr_word),
    .parity_error   (parity_error),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .f0_valid       (f0_valid),
    .f0_channel     (f0_channel),
    .f0_sync        (f0_sync),
    .f0_sample      (f0_sample),
    .f0_timestamp   (f0_timestamp),
    .sample_count   (sample_count),
    .fifo_overflows (fifo_overflows),
    .parity_errors  (parity_errors),
    .overflow_event (overflow_event),
    .parity_event   (parity_event)
  );

  // ==========================================================================
  // Slot scheduler
  // ==========================================================================

  logic [7:0]      cfg_bus_enable;
  logic            cfg_slot_table_valid;
  logic            slot_read_request;
  logic            slot_read_req;
  logic [7:0]      slot_read_addr;
  logic            slot_read_valid;
  logic [31:0]     slot_read_data;
  logic            f0_shift;
  logic            f0_window;
  logic            f0_window_first;
  logic            f0_window_end;
  logic [4:0]      f0_slot;
  logic [3:0]      f0_symbols;
  logic            f0_track;
  logic [7:0]      bus_window;
  logic [7:0]      bus_preroll;
  logic [8*24-1:0] last_sync;
  logic [7:0]      capture_window_open;
  logic [7:0]      frame_open;

  slot_scheduler u_slot_scheduler (
    .clk                  (clk),
    .gate_clk             (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_sync              (f0_sync),
    .f0_timestamp         (f0_timestamp),
    .cfg_bus_enable       (cfg_bus_enable),
    .cfg_slot_table_valid (cfg_slot_table_valid),
    .frame_open           (frame_open),
    .slot_read_request    (slot_read_request),
    .slot_read_req        (slot_read_req),
    .slot_read_addr       (slot_read_addr),
    .slot_read_valid      (slot_read_valid),
    .slot_read_data       (slot_read_data),
    .f0_shift             (f0_shift),
    .f0_window            (f0_window),
    .f0_window_first      (f0_window_first),
    .f0_window_end        (f0_window_end),
    .f0_slot              (f0_slot),
    .f0_symbols           (f0_symbols),
    .f0_track             (f0_track),
    .bus_window           (bus_window),
    .bus_preroll          (bus_preroll),
    .last_sync            (last_sync),
    .capture_window_open  (capture_window_open),
    .scheduler_clock_request (scheduler_clock_request)
  );

  // ==========================================================================
  // Capture writer
  // ==========================================================================

  logic           capture_arm;
  logic           capture_trigger;
  logic           cfg_trigger_window;
  logic [2:0]     cfg_trigger_bus;
  logic [8:0]     cfg_capture_post;
  logic           clear_pointers;
  logic           capture_clock_request;
  logic           capture_write_req;
  logic [1:0]     capture_write_ring;
  logic [7:0]     capture_write_addr;
  logic [31:0]    capture_write_data;
  logic           capture_armed;
  logic           capture_triggered;
  logic           capture_done;
  logic           capture_done_event;
  logic [8*7-1:0] capture_ptr;

  // The sample word reaches the writer only while capture is armed, so that
  // its data inputs are still at other times
  logic [2:0] capture_channel;
  logic       capture_sync;
  logic [9:0] capture_sample;

  assign capture_channel = f0_channel & {3{capture_armed}};
  assign capture_sync    = f0_sync & capture_armed;
  assign capture_sample  = f0_sample & {10{capture_armed}};

  capture_writer u_capture_writer (
    .clk                   (clk),
    .gate_clk              (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .f0_valid              (f0_valid),
    .f0_channel            (capture_channel),
    .f0_sync               (capture_sync),
    .f0_sample             (capture_sample),
    .window_open_pulse     (capture_window_open),
    .capture_arm           (capture_arm),
    .capture_trigger       (capture_trigger),
    .cfg_trigger_window    (cfg_trigger_window),
    .cfg_trigger_bus       (cfg_trigger_bus),
    .cfg_capture_post      (cfg_capture_post),
    .clear_pointers        (clear_pointers),
    .capture_clock_request (capture_clock_request),
    .capture_write_req     (capture_write_req),
    .capture_write_ring    (capture_write_ring),
    .capture_write_addr    (capture_write_addr),
    .capture_write_data    (capture_write_data),
    .capture_armed         (capture_armed),
    .capture_triggered     (capture_triggered),
    .capture_done          (capture_done),
    .capture_done_event    (capture_done_event),
    .capture_ptr           (capture_ptr)
  );

  // ==========================================================================
  // Quiescent tracker and code port
  // ==========================================================================

  logic [8*8-1:0]  tracker_code;
  logic [8*10-1:0] baseline_int;
  logic [8*10-1:0] level0;
  logic [8*8-1:0]  code_last_sent;

  quiescent_tracker u_quiescent_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .f0_valid      (f0_valid),
    .f0_channel    (f0_channel),
    .f0_sample     (f0_sample),
    .f0_track      (f0_track),
    .cfg_tracker_k (cfg_tracker_k),
    .code          (tracker_code),
    .baseline_int  (baseline_int),
    .level0        (level0)
  );

  code_port u_code_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .code_clk         (code_clk),
    .scan_en          (scan_en),
    .code             (tracker_code),
    .code_clk_divided (code_clk_divided),
    .code_valid       (code_valid),
    .code_channel     (code_channel),
    .code_value       (code_value),
    .code_last_sent   (code_last_sent)
  );

  // ==========================================================================
  // Window region word
  // ==========================================================================

  // The window region takes each word one cycle after F0, from a register
  // of its own, so that its level-1 request can be registered too.
  logic        f1_valid;
  logic [2:0]  f1_channel;
  logic [9:0]  f1_sample;
  logic [23:0] f1_timestamp;
  logic        f1_shift;
  logic        f1_window;
  logic        f1_window_first;
  logic        f1_window_end;
  logic [4:0]  f1_slot;
  logic [3:0]  f1_symbols;
  logic        window_clock_request;
  logic        window_request;

  window_stage u_window_stage (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_sample            (f0_sample),
    .f0_timestamp         (f0_timestamp),
    .f0_shift             (f0_shift),
    .f0_window            (f0_window),
    .f0_window_first      (f0_window_first),
    .f0_window_end        (f0_window_end),
    .f0_slot              (f0_slot),
    .f0_symbols           (f0_symbols),
    .window_clock_request (window_clock_request),
    .f1_valid             (f1_valid),
    .f1_channel           (f1_channel),
    .f1_sample            (f1_sample),
    .f1_timestamp         (f1_timestamp),
    .f1_shift             (f1_shift),
    .f1_window            (f1_window),
    .f1_window_first      (f1_window_first),
    .f1_window_end        (f1_window_end),
    .f1_slot              (f1_slot),
    .f1_symbols           (f1_symbols),
    .window_request       (window_request)
  );

  // ==========================================================================
  // Matched filter, chip timing, decoder and frames
  // ==========================================================================

  logic [8*FILTER_TAPS*10-1:0] taps;
  logic [7:0]                  bus_active;
  logic [7:0]                  bus_done;
  logic [12:0]                 filter_gain;
  logic                        filter_valid;
  logic                        filter_end;
  logic [2:0]                  filter_bus;
  logic [12:0]                 filter_value;
  logic signed [12:0]          step_soft;
  logic                        detect_valid;
  logic [2:0]                  detect_bus;
  logic [23:0]                 detect_timestamp;
  logic                        chip_valid;
  logic                        chip_end;
  logic                        chip_first;
  logic [2:0]                  chip_bus;
  logic [12:0]                 chip_value;
  logic                        symbol_valid;
  logic                        symbol_end;
  logic [2:0]                  symbol_bus;
  logic [3:0]                  symbol_value;
  logic                        symbol_invalid;
  logic                        frame_write_req;
  logic [2:0]                  frame_write_bus;
  logic [63:0]                 frame_write_data;
  logic                        delay_clock_request;
  logic                        filter_clock_request;
  logic                        timing_clock_request;
  logic                        decoder_clock_request;
  logic                        frame_clock_request;

  delay_lines #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_delay_lines (
    .clk                  (clk_window),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_sample            (f1_sample),
    .f0_shift             (f1_shift),
    .taps                 (taps),
    .window_clock_request (delay_clock_request)
  );

  filter_array #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_filter_array (
    .clk                  (clk_window),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_window            (f1_window),
    .f0_window_end        (f1_window_end),
    .bus_active           (bus_active),
    .bus_done             (bus_done),
    .taps                 (taps),
    .cfg_filter_coeff     (cfg_filter_coeff),
    .filter_gain          (filter_gain),
    .filter_valid         (filter_valid),
    .filter_end           (filter_end),
    .filter_bus           (filter_bus),
    .filter_value         (filter_value),
    .window_clock_request (filter_clock_request)
  );

  chip_timing #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_chip_timing (
    .clk                  (clk_window),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_sample            (f1_sample),
    .f0_timestamp         (f1_timestamp),
    .f0_window            (f1_window),
    .f0_window_first      (f1_window_first),
    .f0_symbols           (f1_symbols),
    .level0               (level0),
    .cfg_level_step       (cfg_level_step),
    .filter_valid         (filter_valid),
    .filter_end           (filter_end),
    .filter_bus           (filter_bus),
    .filter_value         (filter_value),
    .step_soft            (step_soft),
    .bus_active           (bus_active),
    .bus_done             (bus_done),
    .detect_valid         (detect_valid),
    .detect_bus           (detect_bus),
    .detect_timestamp     (detect_timestamp),
    .chip_valid           (chip_valid),
    .chip_end             (chip_end),
    .chip_first           (chip_first),
    .chip_bus             (chip_bus),
    .chip_value           (chip_value),
    .window_clock_request (timing_clock_request)
  );

  symbol_decoder u_symbol_decoder (
    .clk                  (clk_window),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_window_first      (f1_window_first),
    .level0               (level0),
    .cfg_level_step       (cfg_level_step),
    .cfg_symbol_table     (cfg_symbol_table),
    .filter_gain          (filter_gain),
    .chip_valid           (chip_valid),
    .chip_end             (chip_end),
    .chip_first           (chip_first),
    .chip_bus             (chip_bus),
    .chip_value           (chip_value),
    .step_soft            (step_soft),
    .symbol_valid         (symbol_valid),
    .symbol_end           (symbol_end),
    .symbol_bus           (symbol_bus),
    .symbol_value         (symbol_value),
    .symbol_invalid       (symbol_invalid),
    .window_clock_request (decoder_clock_request)
  );

  frame_assembler u_frame_assembler (
    .clk                  (clk_window),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_timestamp         (f1_timestamp),
    .f0_window_first      (f1_window_first),
    .f0_slot              (f1_slot),
    .f0_symbols           (f1_symbols),
    .detect_valid         (detect_valid),
    .detect_bus           (detect_bus),
    .detect_timestamp     (detect_timestamp),
    .symbol_valid         (symbol_valid),
    .symbol_end           (symbol_end),
    .symbol_bus           (symbol_bus),
    .symbol_value         (symbol_value),
    .symbol_invalid       (symbol_invalid),
    .cfg_crc_poly         (cfg_crc_poly),
    .cfg_crc_seed         (cfg_crc_seed),
    .frame_write_req      (frame_write_req),
    .frame_write_bus      (frame_write_bus),
    .frame_write_data     (frame_write_data),
    .frame_open           (frame_open),
    .window_clock_request (frame_clock_request)
  );

  assign window_clock_request = delay_clock_request
                              | filter_clock_request
                              | timing_clock_request
                              | decoder_clock_request
                              | frame_clock_request;

  // ==========================================================================
  // SPI slave and register bank
  // ==========================================================================

  spi_slave u_spi_slave (
    .spi_sclk        (spi_sclk_core),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .test_mode       (test_mode),
    .spi_miso        (spi_miso),
    .spi_miso_oe     (spi_miso_oe),
    .clk             (clk),
    .gate_clk        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_response   (host_response),
    .host_read_data  (host_read_data),
    .spi_clock_request (spi_clock_request)
  );

  register_bank #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_register_bank (
    .clk                   (clk),
    .gate_clk              (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .host_request          (host_request),
    .host_write            (host_write),
    .host_address          (host_address),
    .host_write_data       (host_write_data),
    .host_response         (host_response),
    .host_read_data        (host_read_data),
    .memory_request        (memory_request),
    .memory_write          (memory_write),
    .memory_address        (memory_address),
    .memory_write_data     (memory_write_data),
    .memory_response       (memory_response),
    .memory_read_data      (memory_read_data),
    .cfg_bus_enable        (cfg_bus_enable),
    .cfg_slot_table_valid  (cfg_slot_table_valid),
    .cfg_tracker_k         (cfg_tracker_k),
    .cfg_level_step        (cfg_level_step),
    .cfg_crc_poly          (cfg_crc_poly),
    .cfg_crc_seed          (cfg_crc_seed),
    .cfg_symbol_table      (cfg_symbol_table),
    .cfg_filter_coeff      (cfg_filter_coeff),
    .capture_arm           (capture_arm),
    .capture_trigger       (capture_trigger),
    .cfg_trigger_window    (cfg_trigger_window),
    .cfg_trigger_bus       (cfg_trigger_bus),
    .cfg_capture_post      (cfg_capture_post),
    .frame_read_ptr        (frame_read_ptr),
    .dropped_clear         (dropped_clear),
    .bist_start            (bist_start),
    .bus_window            (bus_window),
    .bus_preroll           (bus_preroll),
    .last_sync             (last_sync),
    .code_last_sent        (code_last_sent),
    .baseline_int          (baseline_int),
    .sample_count          (sample_count),
    .fifo_overflows        (fifo_overflows),
    .parity_errors         (parity_errors),
    .overflow_event        (overflow_event),
    .parity_event          (parity_event),
    .capture_armed         (capture_armed),
    .capture_triggered     (capture_triggered),
    .capture_done          (capture_done),
    .capture_done_event    (capture_done_event),
    .capture_ptr           (capture_ptr),
    .frame_write_ptr       (frame_write_ptr),
    .buffer_full           (buffer_full),
    .frames_dropped        (frames_dropped),
    .frame_written_event   (frame_written_event),
    .frame_dropped_event   (frame_dropped_event),
    .bist_running          (bist_running),
    .bist_done             (bist_done),
    .bist_refused          (bist_refused),
    .bist_pass             (bist_pass),
    .bist_fail             (bist_fail),
    .bist_done_event       (bist_done_event),
    .bist_refused_event    (bist_refused_event),
    .slot_table_invalidate (slot_table_invalidate),
    .clear_pointers        (clear_pointers),
    .irq                   (irq),
    .register_clock_request (register_clock_request)
  );

  // ==========================================================================
  // Memories and BIST
  // ==========================================================================

  memory_access u_memory_access (
    .clk                 (clk),
    .gate_clk            (clk_core),
    .clk_window          (clk_window),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_read_req       (slot_read_req),
    .slot_read_addr      (slot_read_addr),
    .slot_read_valid     (slot_read_valid),
    .slot_read_data      (slot_read_data),
    .capture_write_req   (capture_write_req),
    .capture_write_ring  (capture_write_ring),
    .capture_write_addr  (capture_write_addr),
    .capture_write_data  (capture_write_data),
    .capture_armed       (capture_armed),
    .frame_write_req     (frame_write_req),
    .frame_write_bus     (frame_write_bus),
    .frame_write_data    (frame_write_data),
    .frame_read_ptr      (frame_read_ptr),
    .dropped_clear       (dropped_clear),
    .frame_write_ptr     (frame_write_ptr),
    .buffer_full         (buffer_full),
    .frames_dropped      (frames_dropped),
    .frame_written_event (frame_written_event),
    .frame_dropped_event (frame_dropped_event),
    .memory_request      (memory_request),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data),
    .memory_response     (memory_response),
    .memory_read_data    (memory_read_data),
    .bist_running        (bist_running),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_address        (bist_address),
    .bist_write_value    (bist_write_value),
    .clear_pointers      (clear_pointers),
    .bist_read_zero      (bist_read_zero),
    .bist_read_ones      (bist_read_ones),
    .macro_clock_request (macro_clock_request),
    .control_clock_request (control_clock_request)
  );

  mbist u_mbist (
    .clk                   (clk_window),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .bist_start            (bist_start),
    .cfg_bus_enable        (cfg_bus_enable),
    .capture_armed         (capture_armed),
    .bist_clock_request    (bist_clock_request),
    .bist_running          (bist_running),
    .bist_enable           (bist_enable),
    .bist_memory_enable    (bist_memory_enable),
    .bist_write_enable     (bist_write_enable),
    .bist_read_enable      (bist_read_enable),
    .bist_address          (bist_address),
    .bist_write_value      (bist_write_value),
    .bist_read_zero        (bist_read_zero),
    .bist_read_ones        (bist_read_ones),
    .clear_pointers        (clear_pointers),
    .slot_table_invalidate (slot_table_invalidate),
    .bist_done             (bist_done),
    .bist_refused          (bist_refused),
    .bist_pass             (bist_pass),
    .bist_fail             (bist_fail),
    .bist_done_event       (bist_done_event),
    .bist_refused_event    (bist_refused_event)
  );

  // ==========================================================================
  // Level-1 enable
  // ==========================================================================

  // Every term is a flop or a few gates from flops, so that the enable
  // arrives early at the gate near the clock root
  assign window_enable = window_request
                       | slot_read_request
                       | macro_clock_request
                       | bist_clock_request;

  // The combinational enable, which the registered one must cover
  logic window_enable_needed;

  assign window_enable_needed = window_clock_request
                              | slot_read_request
                              | macro_clock_request
                              | bist_clock_request;

  logic core_in_reset;

  assign core_in_reset = ~core_rst_n;

  assert property (@(posedge clk) disable iff (core_in_reset) !window_enable_needed || window_enable)
    else $error("clampa_core: level-1 window gate closed in a cycle that needs it");

  // ==========================================================================
  // Core gate enable
  // ==========================================================================

  assign core_enable = window_enable
                     | capture_clock_request
                     | scheduler_clock_request
                     | register_clock_request
                     | control_clock_request
                     | spi_clock_request;

  // Chains are stitched after placement
  assign scan_out = scan_in;

endmodule
