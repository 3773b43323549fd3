// ============================================================================
// window_enable_formal.sv : proof harness of the registered level-1 enable
// ============================================================================

module window_enable_formal (
  (* gclk *) input logic  formal_clock,
  input  logic            f0_valid_in,
  input  logic [2:0]      f0_channel_in,
  input  logic [9:0]      f0_sample_in,
  input  logic [23:0]     f0_timestamp_in,
  input  logic            f0_shift_in,
  input  logic            f0_window_in,
  input  logic            f0_window_first_in,
  input  logic            f0_window_end_in,
  input  logic [4:0]      f0_slot_in,
  input  logic [3:0]      f0_symbols_in,
  input  logic [8*10-1:0] level0_in,
  input  logic [9:0]      cfg_level_step_in,
  input  logic [16*6-1:0] cfg_symbol_table_in,
  input  logic [18*8-1:0] cfg_filter_coeff_in,
  input  logic [7:0]      cfg_crc_poly_in,
  input  logic [7:0]      cfg_crc_seed_in
);

  // --------------------------------------------------------------------------
  // Clock, reset and inputs
  // --------------------------------------------------------------------------

  // One clk period takes two solver steps, and the free inputs change only
  // with the rising edge, as the F0 word and the configuration registers do
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic            f0_valid;
  logic [2:0]      f0_channel;
  logic [9:0]      f0_sample;
  logic [23:0]     f0_timestamp;
  logic            f0_shift;
  logic            f0_window;
  logic            f0_window_first;
  logic            f0_window_end;
  logic [4:0]      f0_slot;
  logic [3:0]      f0_symbols;
  logic [8*10-1:0] level0;
  logic [9:0]      cfg_level_step;
  logic [16*6-1:0] cfg_symbol_table;
  logic [18*8-1:0] cfg_filter_coeff;
  logic [7:0]      cfg_crc_poly;
  logic [7:0]      cfg_crc_seed;

  always_ff @(posedge formal_clock) begin
    if (!clk) begin
      f0_valid         <= f0_valid_in;
      f0_channel       <= f0_channel_in;
      f0_sample        <= f0_sample_in;
      f0_timestamp     <= f0_timestamp_in;
      f0_shift         <= f0_shift_in;
      f0_window        <= f0_window_in;
      f0_window_first  <= f0_window_first_in;
      f0_window_end    <= f0_window_end_in;
      f0_slot          <= f0_slot_in;
      f0_symbols       <= f0_symbols_in;
      level0           <= level0_in;
      cfg_level_step   <= cfg_level_step_in;
      cfg_symbol_table <= cfg_symbol_table_in;
      cfg_filter_coeff <= cfg_filter_coeff_in;
      cfg_crc_poly     <= cfg_crc_poly_in;
      cfg_crc_seed     <= cfg_crc_seed_in;
    end
  end

  // --------------------------------------------------------------------------
  // F1 word and level-1 gate
  // --------------------------------------------------------------------------

  // The gate takes the registered request alone. The other terms of the
  // chip's enable only add edges, on which no register of the region changes
  // without its own gate.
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
  logic        clk_window;
  logic [4:0]  unit_requests;

  window_stage u_window_stage (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_request),
    .test_enable (1'b0),
    .gated_clk   (clk_window)
  );

  // --------------------------------------------------------------------------
  // Window region
  // --------------------------------------------------------------------------

  logic [8*18*10-1:0] taps;
  logic [7:0]         bus_active;
  logic [7:0]         bus_done;
  logic [12:0]        filter_gain;
  logic               filter_valid;
  logic               filter_end;
  logic [2:0]         filter_bus;
  logic [12:0]        filter_value;
  logic [12:0]        step_soft;
  logic               detect_valid;
  logic [2:0]         detect_bus;
  logic [23:0]        detect_timestamp;
  logic               chip_valid;
  logic               chip_end;
  logic               chip_first;
  logic [2:0]         chip_bus;
  logic [12:0]        chip_value;
  logic               symbol_valid;
  logic               symbol_end;
  logic [2:0]         symbol_bus;
  logic [3:0]         symbol_value;
  logic               symbol_invalid;
  logic               frame_write_req;
  logic [2:0]         frame_write_bus;
  logic [63:0]        frame_write_data;
  logic [7:0]         frame_open;

  delay_lines #(
    .FILTER_TAPS (18)
  ) u_delay_lines (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .f0_valid             (f1_valid),
    .f0_channel           (f1_channel),
    .f0_sample            (f1_sample),
    .f0_shift             (f1_shift),
    .taps                 (taps),
    .window_clock_request (unit_requests[0])
  );

  filter_array #(
    .FILTER_TAPS (18)
  ) u_filter_array (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .window_clock_request (unit_requests[1])
  );

  chip_timing #(
    .FILTER_TAPS (18)
  ) u_chip_timing (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .window_clock_request (unit_requests[2])
  );

  symbol_decoder u_symbol_decoder (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .window_clock_request (unit_requests[3])
  );

  frame_assembler u_frame_assembler (
    .clk                  (clk_window),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .window_clock_request (unit_requests[4])
  );

  assign window_clock_request = |unit_requests;

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  // Every cycle in which a gate of the region is enabled finds the
  // registered request set
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!window_clock_request || window_request);
    end
  end

endmodule
