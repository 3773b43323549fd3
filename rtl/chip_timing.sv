// ============================================================================
// chip_timing.sv : response start detection and early/late chip timing
// ============================================================================

module chip_timing #(
  parameter int FILTER_TAPS = 18
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            f0_valid,
  input  logic [2:0]      f0_channel,
  input  logic [9:0]      f0_sample,
  input  logic [23:0]     f0_timestamp,
  input  logic            f0_window,
  input  logic            f0_window_first,
  input  logic [3:0]      f0_symbols,
  input  logic [8*10-1:0] level0,
  input  logic [9:0]      cfg_level_step,
  input  logic            filter_valid,
  input  logic            filter_end,
  input  logic [2:0]      filter_bus,
  input  logic [12:0]     filter_value,
  input  logic signed [12:0] step_soft,
  output logic [7:0]      bus_active,
  output logic [7:0]      bus_done,
  output logic            detect_valid,
  output logic [2:0]      detect_bus,
  output logic [23:0]     detect_timestamp,
  output logic            chip_valid,
  output logic            chip_end,
  output logic            chip_first,
  output logic [2:0]      chip_bus,
  output logic [12:0]     chip_value,
  output logic            window_clock_request
);

  localparam logic [4:0] START_REMAINING = 5'(FILTER_TAPS / 2 + 5);

  // --------------------------------------------------------------------------
  // Start detection on the raw samples
  // --------------------------------------------------------------------------

  logic [7:0]  above_previous;
  logic [7:0]  detected;
  logic [7:0]  done;
  logic [9:0]  channel_level;
  logic [10:0] threshold;
  logic        above;
  logic        previous_above;
  logic        was_detected;
  logic        window_sample;
  logic        detect_now;
  logic [3:0]  symbols;

  assign channel_level  = level0[f0_channel*10 +: 10];
  assign threshold      = {1'b0, channel_level} + {2'b0, cfg_level_step[9:1]};
  assign above          = {1'b0, f0_sample} > threshold;
  assign window_sample  = f0_valid & f0_window;
  assign previous_above = ~f0_window_first & above_previous[f0_channel];
  assign was_detected   = ~f0_window_first & detected[f0_channel];
  assign detect_now     = window_sample & ~was_detected & above & previous_above;

  assign symbols = (f0_symbols < 4'd4 || f0_symbols > 4'd8) ? 4'd8 : f0_symbols;

  assign bus_active = detected & ~done;
  assign bus_done   = done;

  // --------------------------------------------------------------------------
  // Timing error pipeline
  // --------------------------------------------------------------------------

  logic               error_valid1;
  logic [2:0]         error_bus1;
  logic signed [14:0] error1;
  logic signed [13:0] change1;
  logic               error_valid2;
  logic [2:0]         error_bus2;
  logic [13:0]        error_size;
  logic [12:0]        change_size;
  logic               opposite;
  logic               transition;
  logic               off_centre;
  logic               adjust;

  assign transition = $signed({1'b0, change_size, 1'b0}) > $signed({{2{step_soft[12]}}, step_soft});
  assign off_centre = {error_size, 4'd0} > {5'd0, change_size};
  assign adjust     = error_valid2 & transition & off_centre;

  // --------------------------------------------------------------------------
  // Per-bus chip timing
  // --------------------------------------------------------------------------

  logic [7:0]  first_event;
  logic [7:0]  watch;
  logic [7:0]  output_sample;
  logic [7:0]  output_end;
  logic [7:0]  bus_adjust;
  logic [7:0]  bus_enable;
  logic [7:0]  bus_clk;
  logic [7:0]  centre;
  logic [7:0]  launch;
  logic [12:0] previous_chip [8];
  logic [12:0] boundary [8];
  logic [4:0]  chip_count [8];
  logic [7:0]  first_chip;

  for (genvar b = 0; b < 8; b++) begin : g_bus

    logic        above_previous_q;
    logic        detected_q;
    logic        done_q;
    logic        started;
    logic        have_previous;
    logic [4:0]  remaining;
    logic [4:0]  remaining_base;
    logic [4:0]  chip_total;
    logic [4:0]  chip_count_q;
    logic [12:0] previous_chip_q;
    logic [12:0] boundary_q;

    assign first_event[b]   = f0_valid & f0_window_first & (f0_channel == 3'(b));
    assign watch[b]         = window_sample & (f0_channel == 3'(b)) & ~was_detected;
    assign output_sample[b] = filter_valid & (filter_bus == 3'(b)) & ~done[b];
    assign output_end[b]    = filter_end & (filter_bus == 3'(b)) & ~done[b];
    assign bus_adjust[b]    = adjust & (error_bus2 == 3'(b));
    assign centre[b]        = output_sample[b] & started & (remaining == 5'd0);
    assign launch[b]        = centre[b] & have_previous;
    assign first_chip[b]    = chip_count[b] == 5'd0;

    assign bus_enable[b] = first_event[b] | watch[b] | output_sample[b]
                         | output_end[b] | bus_adjust[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[b])
    );

    // detection state
    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        above_previous_q <= 1'b0;
        detected_q       <= 1'b0;
      end else if (first_event[b] | watch[b]) begin
        above_previous_q <= above;
        detected_q       <= detect_now;
      end
    end

    // window bookkeeping
    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        done_q        <= 1'b0;
        chip_total    <= 5'd24;
        chip_count_q  <= '0;
        started       <= 1'b0;
        have_previous <= 1'b0;
      end else if (first_event[b]) begin
        done_q        <= 1'b0;
        chip_total    <= 5'(3 * symbols);
        chip_count_q  <= '0;
        started       <= 1'b0;
        have_previous <= 1'b0;
      end else if (output_end[b]) begin
        done_q <= 1'b1;
      end else if (output_sample[b]) begin
        started <= 1'b1;
        if (centre[b]) begin
          have_previous <= 1'b1;
          chip_count_q  <= chip_count[b] + 5'd1;
          done_q        <= (chip_count[b] + 5'd1) == chip_total;
        end
      end
    end

    // chip phase counter
    always_comb begin
      remaining_base = remaining;
      if (output_sample[b]) begin
        if (!started) begin
          remaining_base = START_REMAINING;
        end else if (remaining == 5'd0) begin
          remaining_base = 5'd17;
        end else begin
          remaining_base = remaining - 5'd1;
        end
      end
    end

    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        remaining <= '0;
      end else if (output_sample[b] | bus_adjust[b]) begin
        if (bus_adjust[b] && opposite) begin
          remaining <= remaining_base + 5'd1;
        end else if (bus_adjust[b]) begin
          remaining <= remaining_base - 5'd1;
        end else begin
          remaining <= remaining_base;
        end
      end
    end

    // chip values for the timing error
    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        previous_chip_q <= '0;
      end else if (centre[b]) begin
        previous_chip_q <= filter_value;
      end
    end

    always_ff @(posedge bus_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        boundary_q <= '0;
      end else if (output_sample[b] && started && remaining == 5'd9) begin
        boundary_q <= filter_value;
      end
    end

    assign above_previous[b] = above_previous_q;
    assign detected[b]       = detected_q;
    assign done[b]           = done_q;
    assign chip_count[b]     = chip_count_q;
    assign previous_chip[b]  = previous_chip_q;
    assign boundary[b]       = boundary_q;

  end

  // --------------------------------------------------------------------------
  // Shared registers
  // --------------------------------------------------------------------------

  logic       any_centre;
  logic       any_launch;
  logic       any_end;
  logic       shared_enable;
  logic       shared_clk;

  assign any_centre = |centre;
  assign any_launch = |launch;
  assign any_end    = |output_end;

  assign shared_enable = detect_now | detect_valid
                       | any_centre | any_end | chip_valid | chip_end
                       | error_valid1 | error_valid2;

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (shared_enable),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  // detection event
  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= detect_now;
    end
  end

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_bus       <= '0;
      detect_timestamp <= '0;
    end else if (detect_now) begin
      detect_bus       <= f0_channel;
      detect_timestamp <= f0_timestamp;
    end
  end

  // chip and end events
  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_end   <= 1'b0;
    end else begin
      chip_valid <= any_centre;
      chip_end   <= any_end;
    end
  end

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_bus   <= '0;
      chip_value <= '0;
      chip_first <= 1'b0;
    end else if (any_centre | any_end) begin
      chip_bus   <= filter_bus;
      chip_value <= filter_value;
      chip_first <= first_chip[filter_bus];
    end
  end

  // timing error, stage 1
  logic signed [12:0] launch_previous;
  logic signed [12:0] launch_boundary;
  logic signed [12:0] launch_current;

  assign launch_previous = previous_chip[filter_bus];
  assign launch_boundary = boundary[filter_bus];
  assign launch_current  = filter_value;

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid1 <= 1'b0;
    end else begin
      error_valid1 <= any_launch;
    end
  end

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      error1     <= '0;
      change1    <= '0;
      error_bus1 <= '0;
    end else if (any_launch) begin
      error1     <= (15'(launch_boundary) <<< 1) - 15'(launch_previous) - 15'(launch_current);
      change1    <= 14'(launch_current) - 14'(launch_previous);
      error_bus1 <= filter_bus;
    end
  end

  // timing error, stage 2
  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid2 <= 1'b0;
    end else begin
      error_valid2 <= error_valid1;
    end
  end

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_size  <= '0;
      change_size <= '0;
      opposite    <= 1'b0;
      error_bus2  <= '0;
    end else if (error_valid1) begin
      error_size  <= error1[14] ? 14'(-error1) : 14'(error1);
      change_size <= change1[13] ? 13'(-change1) : 13'(change1);
      opposite    <= error1[14] ^ change1[13];
      error_bus2  <= error_bus1;
    end
  end

  assign window_clock_request = (|bus_enable) | shared_enable;

endmodule
