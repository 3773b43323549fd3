// ============================================================================
// tb_datapath.sv : datapath units against the reference model vectors
// ============================================================================

`timescale 1ns / 10ps

module tb_datapath #(
  parameter int FILTER_TAPS = 18
);

  localparam int MAX_WORDS   = 32768;
  localparam int MAX_FRAMES  = 512;
  localparam int MAX_CODES   = 8192;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #3.75 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [95:0] words [MAX_WORDS];
  logic [67:0] expected_frames [MAX_FRAMES];
  logic [11:0] expected_codes [MAX_CODES];
  logic [23:0] expected_chips [MAX_CODES];
  logic [43:0] expected_symbols [MAX_FRAMES * 8];
  logic [31:0] counts [6];
  logic [7:0]  coefficients [FILTER_TAPS];
  string       case_name;
  string       vector_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors given");
    end
    $readmemh({vector_dir, "/", case_name, ".f0.hex"}, words);
    $readmemh({vector_dir, "/", case_name, ".counts.hex"}, counts);
    $readmemh({vector_dir, "/", case_name, ".frames.hex"}, expected_frames);
    $readmemh({vector_dir, "/", case_name, ".codes.hex"}, expected_codes);
    $readmemh({vector_dir, "/", case_name, ".chips.hex"}, expected_chips);
    $readmemh({vector_dir, "/", case_name, ".symbols.hex"}, expected_symbols);
    $readmemh({vector_dir, "/", case_name, ".coeff.hex"}, coefficients);
  end

  // --------------------------------------------------------------------------
  // F0 word and scheduler classification
  // --------------------------------------------------------------------------

  logic        f0_valid = 1'b0;
  logic [2:0]  f0_channel = '0;
  logic        f0_sync = 1'b0;
  logic [9:0]  f0_sample = '0;
  logic [23:0] f0_timestamp = '0;
  logic        f0_shift = 1'b0;
  logic        f0_window = 1'b0;
  logic        f0_window_first = 1'b0;
  logic        f0_window_end = 1'b0;
  logic        f0_track = 1'b0;
  logic [4:0]  f0_slot = '0;
  logic [3:0]  f0_symbols = '0;

  int cycle = 0;
  int word_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && word_index < int'(counts[0]) && int'(words[word_index][95:64]) == cycle) begin
      f0_valid        <= 1'b1;
      f0_timestamp    <= words[word_index][63:40];
      f0_sample       <= words[word_index][39:30];
      f0_channel      <= words[word_index][29:27];
      f0_sync         <= words[word_index][26];
      f0_shift        <= words[word_index][25];
      f0_window       <= words[word_index][24];
      f0_window_first <= words[word_index][23];
      f0_window_end   <= words[word_index][22];
      f0_track        <= words[word_index][21];
      f0_slot         <= words[word_index][20:16];
      f0_symbols      <= words[word_index][15:12];
      word_index      <= word_index + 1;
    end else begin
      f0_valid        <= 1'b0;
      f0_shift        <= 1'b0;
      f0_window       <= 1'b0;
      f0_window_first <= 1'b0;
      f0_window_end   <= 1'b0;
      f0_track        <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration at reset values, filter coefficients from the case
  // --------------------------------------------------------------------------

  logic [3:0]               cfg_tracker_k = 4'd6;
  logic [9:0]               cfg_level_step = 10'h078;
  logic [7:0]               cfg_crc_poly = 8'h2F;
  logic [7:0]               cfg_crc_seed = 8'hFF;
  logic [16*6-1:0]          cfg_symbol_table;
  logic [FILTER_TAPS*8-1:0] cfg_filter_coeff;

  localparam logic [5:0] SYMBOLS [16] = '{
    6'b01_00_00, 6'b01_00_01, 6'b01_00_10, 6'b01_01_00,
    6'b01_01_10, 6'b01_10_00, 6'b01_10_01, 6'b01_10_10,
    6'b10_00_00, 6'b10_00_01, 6'b10_00_10, 6'b10_01_00,
    6'b10_01_01, 6'b10_01_10, 6'b10_10_00, 6'b10_10_01
  };

  for (genvar v = 0; v < 16; v++) begin : g_symbol
    assign cfg_symbol_table[v*6 +: 6] = SYMBOLS[v];
  end

  for (genvar i = 0; i < FILTER_TAPS; i++) begin : g_coeff
    assign cfg_filter_coeff[i*8 +: 8] = coefficients[i];
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [8*8-1:0]              code;
  logic [8*10-1:0]             baseline_int;
  logic [8*10-1:0]             level0;
  logic                        code_clk_divided;
  logic                        code_clk_muxed;
  logic                        code_clk;
  logic                        code_valid;
  logic [2:0]                  code_channel;
  logic [7:0]                  code_value;
  logic [8*8-1:0]              code_last_sent;
  logic                        clk_window;
  logic                        window_clock_request;
  logic [4:0]                  unit_requests;
  logic [8*FILTER_TAPS*10-1:0] taps;
  logic [7:0]                  bus_active;
  logic [7:0]                  bus_done;
  logic [12:0]                 filter_gain;
  logic                        filter_valid;
  logic                        filter_end;
  logic [2:0]                  filter_bus;
  logic [12:0]                 filter_value;
  logic [12:0]                 step_soft;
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

  quiescent_tracker u_quiescent_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .f0_valid      (f0_valid),
    .f0_channel    (f0_channel),
    .f0_sample     (f0_sample),
    .f0_track      (f0_track),
    .cfg_tracker_k (cfg_tracker_k),
    .code          (code),
    .baseline_int  (baseline_int),
    .level0        (level0)
  );

  code_port u_code_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .code_clk         (code_clk),
    .scan_en          (scan_en),
    .code             (code),
    .code_clk_divided (code_clk_divided),
    .code_valid       (code_valid),
    .code_channel     (code_channel),
    .code_value       (code_value),
    .code_last_sent   (code_last_sent)
  );

  clock_mux u_code_clk_mux (
    .clk0    (code_clk_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (code_clk_muxed)
  );

  clock_buffer u_code_clk_buffer (
    .clk_in  (code_clk_muxed),
    .clk_out (code_clk)
  );

  assign window_clock_request = |unit_requests;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  delay_lines #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_delay_lines (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_sample            (f0_sample),
    .f0_shift             (f0_shift),
    .taps                 (taps),
    .window_clock_request (unit_requests[0])
  );

  filter_array #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_filter_array (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_window            (f0_window),
    .f0_window_end        (f0_window_end),
    .bus_active           (bus_active),
    .bus_done             (bus_done),
    .taps                 (taps),
    .cfg_filter_coeff     (cfg_filter_coeff),
    .filter_gain          (filter_gain),
    .filter_valid         (filter_valid),
    .filter_end           (filter_end),
    .filter_bus           (filter_bus),
    .filter_value         (filter_value),
    .window_clock_request (unit_requests[1])
  );

  chip_timing #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_chip_timing (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_sample            (f0_sample),
    .f0_timestamp         (f0_timestamp),
    .f0_window            (f0_window),
    .f0_window_first      (f0_window_first),
    .f0_symbols           (f0_symbols),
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
    .window_clock_request (unit_requests[2])
  );

  symbol_decoder u_symbol_decoder (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_window_first      (f0_window_first),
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
    .window_clock_request (unit_requests[3])
  );

  frame_assembler u_frame_assembler (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .f0_valid             (f0_valid),
    .f0_channel           (f0_channel),
    .f0_timestamp         (f0_timestamp),
    .f0_window_first      (f0_window_first),
    .f0_slot              (f0_slot),
    .f0_symbols           (f0_symbols),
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
    .window_clock_request (unit_requests[4])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int frames_seen = 0;
  int frame_errors = 0;
  int code_errors = 0;
  int code_cursor [8];
  int codes_seen = 0;
  int window_edges = 0;
  int chips_seen = 0;
  int symbols_seen = 0;
  int internal_errors = 0;

  initial begin
    for (int c = 0; c < 8; c++) begin
      code_cursor[c] = 0;
    end
  end

  function automatic int next_code(input int channel, input int from);
    for (int i = from; i < int'(counts[2]); i++) begin
      if (int'(expected_codes[i][11:8]) == channel) begin
        return i;
      end
    end
    return int'(counts[2]);
  endfunction

  always @(posedge clk) begin
    if (frame_write_req) begin
      if (frames_seen >= int'(counts[1])) begin
        $display("FAIL frame %0d unexpected: bus %0d %016x", frames_seen, frame_write_bus, frame_write_data);
        frame_errors++;
      end else if ({1'b0, frame_write_bus, frame_write_data} != expected_frames[frames_seen]) begin
        $display("FAIL frame %0d: bus %0d %016x, model %017x", frames_seen, frame_write_bus,
                 frame_write_data, expected_frames[frames_seen]);
        frame_errors++;
      end
      frames_seen++;
    end
  end

  always @(posedge code_clk) begin
    if (rst_n && code_valid) begin
      int index;
      index = next_code(int'(code_channel), code_cursor[code_channel]);
      if (index >= int'(counts[2]) || expected_codes[index][7:0] != code_value) begin
        $display("FAIL code %0d: channel %0d value %02x, model %02x", codes_seen, code_channel,
                 code_value, (index < int'(counts[2])) ? expected_codes[index][7:0] : 8'hxx);
        code_errors++;
      end
      // all eight are pending after reset, so they leave in channel order
      if (codes_seen < 8 && int'(code_channel) != codes_seen) begin
        $display("FAIL reset send %0d from channel %0d", codes_seen, code_channel);
        code_errors++;
      end
      code_cursor[code_channel] = index + 1;
      codes_seen++;
    end
  end

  // chip values and symbol decisions with the tracked levels
  always @(posedge clk) begin
    if (chip_valid) begin
      if (chips_seen >= int'(counts[4])
          || {1'b0, chip_bus, 3'b000, chip_first, 3'b000, chip_value} != expected_chips[chips_seen]) begin
        $display("FAIL chip %0d: bus %0d first %0d value %04x, model %06x", chips_seen, chip_bus,
                 chip_first, chip_value, expected_chips[chips_seen]);
        internal_errors++;
      end
      chips_seen++;
    end
    if (symbol_valid) begin
      if (symbols_seen >= int'(counts[5])
          || {1'b0, symbol_bus, symbol_value, 3'b000, symbol_invalid,
              3'b000, u_symbol_decoder.level_one[symbol_bus], 3'b000, u_symbol_decoder.level_two[symbol_bus]}
             != expected_symbols[symbols_seen]) begin
        $display("FAIL symbol %0d: bus %0d value %x invalid %0d levels %04x %04x, model %011x",
                 symbols_seen, symbol_bus, symbol_value, symbol_invalid,
                 u_symbol_decoder.level_one[symbol_bus], u_symbol_decoder.level_two[symbol_bus],
                 expected_symbols[symbols_seen]);
        internal_errors++;
      end
      symbols_seen++;
    end
  end

  // window region activity
  always @(posedge clk_window) begin
    window_edges++;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle >= int'(counts[3]));
    for (int c = 0; c < 8; c++) begin
      if (next_code(c, code_cursor[c]) < int'(counts[2])) begin
        $display("FAIL codes of channel %0d not all sent", c);
        code_errors++;
      end
    end
    if (chips_seen != int'(counts[4]) || symbols_seen != int'(counts[5])) begin
      $display("FAIL %0d chips and %0d symbols, model %0d and %0d", chips_seen, symbols_seen,
               counts[4], counts[5]);
      internal_errors++;
    end
    if (frames_seen != int'(counts[1])) begin
      $display("FAIL %0d frames written, model %0d", frames_seen, counts[1]);
      frame_errors++;
    end
    $display("RESULT %s: frames %0d/%0d, codes %0d/%0d, chips %0d, symbols %0d, window clock edges %0d, %s",
             case_name, frames_seen, counts[1], codes_seen, counts[2], chips_seen, symbols_seen,
             window_edges, (frame_errors == 0 && code_errors == 0 && internal_errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
