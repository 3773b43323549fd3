// ============================================================================
// symbol_decoder.sv : maximum-likelihood three-chip symbol decoder
// ============================================================================

module symbol_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             f0_valid,
  input  logic [2:0]       f0_channel,
  input  logic             f0_window_first,
  input  logic [8*10-1:0]  level0,
  input  logic [9:0]       cfg_level_step,
  input  logic [16*6-1:0]  cfg_symbol_table,
  input  logic [12:0]      filter_gain,
  input  logic             chip_valid,
  input  logic             chip_end,
  input  logic             chip_first,
  input  logic [2:0]       chip_bus,
  input  logic [12:0]      chip_value,
  output logic signed [12:0] step_soft,
  output logic             symbol_valid,
  output logic             symbol_end,
  output logic [2:0]       symbol_bus,
  output logic [3:0]       symbol_value,
  output logic             symbol_invalid,
  output logic             window_clock_request
);

  function automatic logic signed [12:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd4095) begin
      return 13'sd4095;
    end else if (value < -24'sd4096) begin
      return -13'sd4096;
    end
    return 13'(value);
  endfunction

  function automatic logic [1:0] level_of(input logic [1:0] chip_code);
    return (chip_code == 2'd3) ? 2'd2 : chip_code;
  endfunction

  // --------------------------------------------------------------------------
  // Level references by serial shift-add, one bus at a time
  // --------------------------------------------------------------------------

  logic [7:0]         scale_request;
  logic               scale_busy;
  logic [3:0]         scale_count;
  logic [2:0]         scale_bus;
  logic [2:0]         request_bus;
  logic [9:0]         level_operand;
  logic [9:0]         step_operand;
  logic signed [12:0] scale_gain;
  logic signed [23:0] level_product;
  logic signed [23:0] step_product;
  logic [7:0]         request_set;
  logic               scale_start;
  logic               scale_done;
  logic               scale_enable;
  logic               scale_clk;
  logic signed [12:0] scaled_level;

  assign request_set  = (f0_valid & f0_window_first) ? (8'd1 << f0_channel) : 8'd0;
  assign scale_start  = ~scale_busy & (|scale_request);
  assign scale_done   = scale_busy & (scale_count == 4'd10);
  assign scaled_level = saturate(level_product >>> 7);
  assign scale_enable = (|request_set) | (|scale_request) | scale_busy;

  always_comb begin
    request_bus = '0;
    for (int b = 7; b >= 0; b--) begin
      if (scale_request[b]) begin
        request_bus = 3'(b);
      end
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_request <= '0;
    end else begin
      scale_request <= (scale_request | request_set) & ~((scale_start ? 8'd1 : 8'd0) << request_bus);
    end
  end

  // The baseline is frozen while the window is open, so a late read is exact
  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_busy    <= 1'b0;
      scale_count   <= '0;
      scale_bus     <= '0;
      scale_gain    <= '0;
      level_operand <= '0;
      step_operand  <= '0;
      level_product <= '0;
      step_product  <= '0;
    end else if (scale_start) begin
      scale_busy    <= 1'b1;
      scale_count   <= '0;
      scale_bus     <= request_bus;
      scale_gain    <= filter_gain;
      level_operand <= level0[request_bus*10 +: 10];
      step_operand  <= cfg_level_step;
      level_product <= '0;
      step_product  <= '0;
    end else if (scale_done) begin
      scale_busy <= 1'b0;
    end else if (scale_busy) begin
      scale_count   <= scale_count + 4'd1;
      level_operand <= {level_operand[8:0], 1'b0};
      step_operand  <= {step_operand[8:0], 1'b0};
      level_product <= (level_product <<< 1) + (level_operand[9] ? 24'(scale_gain) : 24'sd0);
      step_product  <= (step_product <<< 1) + (step_operand[9] ? 24'(scale_gain) : 24'sd0);
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_soft <= '0;
    end else if (scale_done) begin
      step_soft <= saturate(step_product >>> 7);
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers used by the per-bus state
  // --------------------------------------------------------------------------

  logic               init_valid;
  logic [2:0]         init_bus;
  logic signed [12:0] init_value;
  logic signed [13:0] init_rise;
  logic               init_big;
  logic signed [12:0] init_one;
  logic signed [12:0] init_two;

  logic               chosen_valid;
  logic               chosen_end;
  logic [2:0]         chosen_bus;
  logic [3:0]         chosen_symbol;
  logic               chosen_invalid;
  logic [5:0]         chosen_chips;
  logic signed [12:0] chosen_third;
  logic               update_one;
  logic               update_two;
  logic signed [12:0] level_one_next;
  logic signed [12:0] level_two_next;

  // --------------------------------------------------------------------------
  // Per-bus levels and chip store
  // --------------------------------------------------------------------------

  logic signed [12:0] level_zero [8];
  logic signed [12:0] level_one [8];
  logic signed [12:0] level_two [8];
  logic signed [12:0] chip_a [8];
  logic signed [12:0] chip_b [8];
  logic [1:0]         chip_index [8];
  logic [7:0]         decide_launch;
  logic [7:0]         bus_clk;
  logic [7:0]         bus_enable;

  for (genvar b = 0; b < 8; b++) begin : g_bus

    logic signed [12:0] level_zero_q;
    logic signed [12:0] level_one_q;
    logic signed [12:0] level_two_q;
    logic signed [12:0] chip_a_q;
    logic signed [12:0] chip_b_q;
    logic [1:0]         chip_index_q;

    logic scale_write;
    logic chip_write;
    logic init_write;
    logic update_write;

    assign scale_write  = scale_done & (scale_bus == 3'(b));
    assign chip_write   = chip_valid & (chip_bus == 3'(b));
    assign init_write   = init_valid & (init_bus == 3'(b));
    assign update_write = chosen_valid & (chosen_bus == 3'(b));

    assign decide_launch[b] = chip_write & ~chip_first & (chip_index[b] == 2'd2);

    assign bus_enable[b] = scale_write | chip_write | init_write | update_write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[b])
    );

    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        level_zero_q <= '0;
      end else if (scale_write) begin
        level_zero_q <= scaled_level;
      end
    end

    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        level_one_q <= '0;
        level_two_q <= '0;
      end else if (init_write) begin
        level_one_q <= init_big ? init_one : init_value;
        level_two_q <= init_big ? init_value : init_two;
      end else if (update_write) begin
        if (update_one) begin
          level_one_q <= level_one_next;
        end
        if (update_two) begin
          level_two_q <= level_two_next;
        end
      end
    end

    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        chip_index_q <= '0;
        chip_a_q     <= '0;
        chip_b_q     <= '0;
      end else if (chip_write) begin
        if (chip_first || chip_index[b] == 2'd0) begin
          chip_a_q     <= chip_value;
          chip_index_q <= 2'd1;
        end else if (chip_index[b] == 2'd1) begin
          chip_b_q     <= chip_value;
          chip_index_q <= 2'd2;
        end else begin
          chip_index_q <= 2'd0;
        end
      end
    end

    assign level_zero[b] = level_zero_q;
    assign level_one[b]  = level_one_q;
    assign level_two[b]  = level_two_q;
    assign chip_a[b]     = chip_a_q;
    assign chip_b[b]     = chip_b_q;
    assign chip_index[b] = chip_index_q;

  end

  // --------------------------------------------------------------------------
  // Shared pipeline gate and event tags
  // --------------------------------------------------------------------------

  logic               any_launch;
  logic               start_init;
  logic               stage_valid [1:4];
  logic               stage_end [1:4];
  logic [2:0]         stage_bus [1:4];
  logic signed [12:0] stage_third [1:4];
  logic               pipe_enable;
  logic               pipe_clk;

  assign any_launch = |decide_launch;
  assign start_init = chip_valid & chip_first;

  assign pipe_enable = chip_valid | chip_end | init_valid
                     | stage_valid[1] | stage_end[1] | stage_valid[2] | stage_end[2]
                     | stage_valid[3] | stage_end[3] | stage_valid[4] | stage_end[4]
                     | chosen_valid | chosen_end | symbol_valid | symbol_end;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        stage_valid[i] <= 1'b0;
        stage_end[i]   <= 1'b0;
      end
    end else begin
      stage_valid[1] <= any_launch;
      stage_end[1]   <= chip_end;
      for (int i = 2; i <= 4; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_end[i]   <= stage_end[i-1];
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bus[1]   <= '0;
      stage_third[1] <= '0;
    end else if (any_launch | chip_end) begin
      stage_bus[1]   <= chip_bus;
      stage_third[1] <= chip_value;
    end
  end

  for (genvar i = 2; i <= 4; i++) begin : g_tag
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_bus[i]   <= '0;
        stage_third[i] <= '0;
      end else if (stage_valid[i-1] | stage_end[i-1]) begin
        stage_bus[i]   <= stage_bus[i-1];
        stage_third[i] <= stage_third[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Initial levels from the first chip
  // --------------------------------------------------------------------------

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= start_init;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_bus   <= '0;
      init_value <= '0;
      init_rise  <= '0;
    end else if (start_init) begin
      init_bus   <= chip_bus;
      init_value <= chip_value;
      init_rise  <= 14'($signed(chip_value)) - 14'(level_zero[chip_bus]);
    end
  end

  logic signed [17:0] rise_scaled;
  logic signed [17:0] step_scaled;
  logic signed [12:0] init_zero;
  logic signed [14:0] init_two_wide;

  assign init_zero     = level_zero[init_bus];
  assign rise_scaled   = 18'(init_rise) <<< 3;
  assign step_scaled   = (18'(step_soft) <<< 3) + (18'(step_soft) <<< 1) + 18'(step_soft);
  assign init_big      = rise_scaled >= step_scaled;
  assign init_one      = 13'(14'(init_zero) + (init_rise >>> 1));
  assign init_two_wide = 15'(init_zero) + (15'(init_rise) <<< 1);
  assign init_two      = saturate(24'(init_two_wide));

  // --------------------------------------------------------------------------
  // Stage 1: distances of the three chips to the three levels
  // --------------------------------------------------------------------------

  logic signed [12:0] chip_for [3];
  logic signed [12:0] level_for [3];
  logic [12:0]        distance [3][3];

  assign chip_for[0]  = chip_a[chip_bus];
  assign chip_for[1]  = chip_b[chip_bus];
  assign chip_for[2]  = chip_value;
  assign level_for[0] = level_zero[chip_bus];
  assign level_for[1] = level_one[chip_bus];
  assign level_for[2] = level_two[chip_bus];

  for (genvar c = 0; c < 3; c++) begin : g_chip
    for (genvar j = 0; j < 3; j++) begin : g_level

      logic signed [13:0] difference;

      assign difference = 14'(chip_for[c]) - 14'(level_for[j]);

      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          distance[c][j] <= '0;
        end else if (any_launch) begin
          distance[c][j] <= difference[13] ? 13'(-difference) : 13'(difference);
        end
      end

    end
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: eight metrics per cycle, entries 0 to 7 then 8 to 15
  // --------------------------------------------------------------------------

  function automatic logic [12:0] pick(input logic [12:0] level0_distance,
                                       input logic [12:0] level1_distance,
                                       input logic [12:0] level2_distance,
                                       input logic [1:0]  chip_code);
    logic [1:0] level;
    level = level_of(chip_code);
    if (level == 2'd0) begin
      return level0_distance;
    end else if (level == 2'd1) begin
      return level1_distance;
    end
    return level2_distance;
  endfunction

  function automatic logic [12:0] minimum(input logic [12:0] first,
                                          input logic [12:0] second);
    return (second < first) ? second : first;
  endfunction

  logic        upper_half;
  logic [14:0] metric [8];
  logic [12:0] chip_minimum [3];
  logic [14:0] floor_metric;

  assign upper_half = stage_valid[2];

  for (genvar s = 0; s < 8; s++) begin : g_metric

    logic [5:0]  chips;
    logic [14:0] sum;

    assign chips = upper_half ? cfg_symbol_table[(s+8)*6 +: 6] : cfg_symbol_table[s*6 +: 6];
    assign sum   = 15'(pick(distance[0][0], distance[0][1], distance[0][2], chips[5:4]))
                 + 15'(pick(distance[1][0], distance[1][1], distance[1][2], chips[3:2]))
                 + 15'(pick(distance[2][0], distance[2][1], distance[2][2], chips[1:0]));

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        metric[s] <= '0;
      end else if (stage_valid[1] | stage_valid[2]) begin
        metric[s] <= sum;
      end
    end

  end

  for (genvar c = 0; c < 3; c++) begin : g_minimum
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        chip_minimum[c] <= '0;
      end else if (stage_valid[1]) begin
        chip_minimum[c] <= minimum(minimum(distance[c][0], distance[c][1]), distance[c][2]);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_metric <= '0;
    end else if (stage_valid[2]) begin
      floor_metric <= 15'(chip_minimum[0]) + 15'(chip_minimum[1]) + 15'(chip_minimum[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Best of eight, lower value wins a tie
  // --------------------------------------------------------------------------

  logic [14:0] pair_metric [4];
  logic        pair_index [4];
  logic [14:0] quad_metric [2];
  logic [1:0]  quad_index [2];
  logic [14:0] eight_metric;
  logic [2:0]  eight_index;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_index[p]  = metric[2*p+1] < metric[2*p];
    assign pair_metric[p] = pair_index[p] ? metric[2*p+1] : metric[2*p];
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad

    logic pick_upper;

    assign pick_upper     = pair_metric[2*q+1] < pair_metric[2*q];
    assign quad_metric[q] = pick_upper ? pair_metric[2*q+1] : pair_metric[2*q];
    assign quad_index[q]  = pick_upper ? {1'b1, pair_index[2*q+1]} : {1'b0, pair_index[2*q]};

  end

  logic pick_upper_quad;

  assign pick_upper_quad = quad_metric[1] < quad_metric[0];
  assign eight_metric    = pick_upper_quad ? quad_metric[1] : quad_metric[0];
  assign eight_index     = pick_upper_quad ? {1'b1, quad_index[1]} : {1'b0, quad_index[0]};

  logic [14:0] low_metric;
  logic [2:0]  low_index;
  logic [14:0] high_metric;
  logic [2:0]  high_index;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_metric <= '0;
      low_index  <= '0;
    end else if (stage_valid[2]) begin
      low_metric <= eight_metric;
      low_index  <= eight_index;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_metric <= '0;
      high_index  <= '0;
    end else if (stage_valid[3]) begin
      high_metric <= eight_metric;
      high_index  <= eight_index;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: best entry, validity and its chips
  // --------------------------------------------------------------------------

  logic        pick_high;
  logic [14:0] best_metric;
  logic [3:0]  best_symbol;

  assign pick_high   = high_metric < low_metric;
  assign best_metric = pick_high ? high_metric : low_metric;
  assign best_symbol = pick_high ? {1'b1, high_index} : {1'b0, low_index};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_end   <= 1'b0;
    end else begin
      chosen_valid <= stage_valid[4];
      chosen_end   <= stage_end[4];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_symbol  <= '0;
      chosen_invalid <= 1'b0;
      chosen_chips   <= '0;
    end else if (stage_valid[4]) begin
      chosen_symbol  <= best_symbol;
      chosen_invalid <= best_metric > floor_metric;
      chosen_chips   <= cfg_symbol_table[best_symbol*6 +: 6];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_bus   <= '0;
      chosen_third <= '0;
    end else if (stage_valid[4] | stage_end[4]) begin
      chosen_bus   <= stage_bus[4];
      chosen_third <= stage_third[4];
    end
  end

  // --------------------------------------------------------------------------
  // Level tracking on the first chip of each level
  // --------------------------------------------------------------------------

  logic [1:0]         chip_level [3];
  logic signed [12:0] chosen_value [3];
  logic signed [12:0] track_one;
  logic signed [12:0] track_two;
  logic signed [12:0] old_one;
  logic signed [12:0] old_two;
  logic signed [14:0] sum_one;
  logic signed [14:0] sum_two;

  assign chip_level[0] = level_of(chosen_chips[5:4]);
  assign chip_level[1] = level_of(chosen_chips[3:2]);
  assign chip_level[2] = level_of(chosen_chips[1:0]);

  assign chosen_value[0] = chip_a[chosen_bus];
  assign chosen_value[1] = chip_b[chosen_bus];
  assign chosen_value[2] = chosen_third;

  always_comb begin
    update_one = 1'b0;
    update_two = 1'b0;
    track_one  = '0;
    track_two  = '0;
    for (int c = 2; c >= 0; c--) begin
      if (chip_level[c] == 2'd1) begin
        update_one = 1'b1;
        track_one  = chosen_value[c];
      end
      if (chip_level[c] == 2'd2) begin
        update_two = 1'b1;
        track_two  = chosen_value[c];
      end
    end
  end

  // l + ((v - l) >> 2) written as one three-input sum
  assign old_one        = level_one[chosen_bus];
  assign old_two        = level_two[chosen_bus];
  assign sum_one        = 15'(track_one) + (15'(old_one) <<< 1) + 15'(old_one);
  assign sum_two        = 15'(track_two) + (15'(old_two) <<< 1) + 15'(old_two);
  assign level_one_next = 13'(sum_one >>> 2);
  assign level_two_next = 13'(sum_two >>> 2);

  // --------------------------------------------------------------------------
  // Symbol output
  // --------------------------------------------------------------------------

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_end   <= 1'b0;
    end else begin
      symbol_valid <= chosen_valid;
      symbol_end   <= chosen_end;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_bus     <= '0;
      symbol_value   <= '0;
      symbol_invalid <= 1'b0;
    end else if (chosen_valid | chosen_end) begin
      symbol_bus     <= chosen_bus;
      symbol_value   <= chosen_symbol;
      symbol_invalid <= chosen_invalid;
    end
  end

  assign window_clock_request = scale_enable | (|bus_enable) | pipe_enable;

endmodule
