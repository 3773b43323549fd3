// ============================================================================
// register_bank.sv : control and status registers, interrupt, host decode
// ============================================================================

module register_bank #(
  parameter int FILTER_TAPS = 18
) (
  input  logic                     clk,
  input  logic                     gate_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Host access
  input  logic                     host_request,
  input  logic                     host_write,
  input  logic [15:0]              host_address,
  input  logic [31:0]              host_write_data,
  output logic                     host_response,
  output logic [31:0]              host_read_data,

  // Memory path
  output logic                     memory_request,
  output logic                     memory_write,
  output logic [15:0]              memory_address,
  output logic [31:0]              memory_write_data,
  input  logic                     memory_response,
  input  logic [31:0]              memory_read_data,

  // Configuration
  output logic [7:0]               cfg_bus_enable,
  output logic                     cfg_slot_table_valid,
  output logic [3:0]               cfg_tracker_k,
  output logic [9:0]               cfg_level_step,
  output logic [7:0]               cfg_crc_poly,
  output logic [7:0]               cfg_crc_seed,
  output logic [16*6-1:0]          cfg_symbol_table,
  output logic [FILTER_TAPS*8-1:0] cfg_filter_coeff,
  output logic                     capture_arm,
  output logic                     capture_trigger,
  output logic                     cfg_trigger_window,
  output logic [2:0]               cfg_trigger_bus,
  output logic [8:0]               cfg_capture_post,
  output logic [8*7-1:0]           frame_read_ptr,
  output logic [7:0]               dropped_clear,
  output logic                     bist_start,

  // Pipeline status
  input  logic [7:0]               bus_window,
  input  logic [7:0]               bus_preroll,
  input  logic [8*24-1:0]          last_sync,
  input  logic [8*8-1:0]           code_last_sent,
  input  logic [8*10-1:0]          baseline_int,
  input  logic [31:0]              sample_count,
  input  logic [15:0]              fifo_overflows,
  input  logic [15:0]              parity_errors,
  input  logic                     overflow_event,
  input  logic                     parity_event,

  // Capture status
  input  logic                     capture_armed,
  input  logic                     capture_triggered,
  input  logic                     capture_done,
  input  logic                     capture_done_event,
  input  logic [8*7-1:0]           capture_ptr,

  // Frame queue status
  input  logic [8*7-1:0]           frame_write_ptr,
  input  logic [7:0]               buffer_full,
  input  logic [8*8-1:0]           frames_dropped,
  input  logic [7:0]               frame_written_event,
  input  logic                     frame_dropped_event,

  // BIST status
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic                     bist_refused,
  input  logic [6:0]               bist_pass,
  input  logic [6:0]               bist_fail,
  input  logic                     bist_done_event,
  input  logic                     bist_refused_event,
  input  logic                     slot_table_invalidate,
  input  logic                     clear_pointers,

  output logic                     irq,
  output logic                     register_clock_request
);

  localparam logic [31:0] ID_VALUE = 32'h434C_4D41;
  localparam int          TAP_BITS = $clog2(FILTER_TAPS);

  // Register addresses
  localparam logic [7:0] ADDRESS_BUS_ENABLE        = 8'h01;
  localparam logic [7:0] ADDRESS_IRQ_STATUS        = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE        = 8'h03;
  localparam logic [7:0] ADDRESS_SLOT_TABLE_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_TRACKER_CONTROL   = 8'h05;
  localparam logic [7:0] ADDRESS_LEVEL_CONTROL     = 8'h06;
  localparam logic [7:0] ADDRESS_CRC_CONTROL       = 8'h07;
  localparam logic [7:0] ADDRESS_CAPTURE_CONTROL   = 8'h08;
  localparam logic [7:0] ADDRESS_CAPTURE_POST      = 8'h09;
  localparam logic [7:0] ADDRESS_BIST_CONTROL      = 8'h0B;
  localparam logic [4:0] GROUP_FRAME_READ_PTR      = 5'h03;
  localparam logic [4:0] GROUP_BUS_STATUS          = 5'h04;
  localparam logic [3:0] GROUP_SYMBOL_TABLE        = 4'h4;
  localparam logic [7:0] ADDRESS_FILTER_COEFF      = 8'h50;

  // Symbol table reset values, chips first, second, third in two bits each
  localparam logic [16*6-1:0] SYMBOL_RESET = {
    6'h29, 6'h28, 6'h26, 6'h25, 6'h24, 6'h22, 6'h21, 6'h20,
    6'h1A, 6'h19, 6'h18, 6'h16, 6'h14, 6'h12, 6'h11, 6'h10
  };

  // ==========================================================================
  // Host decode
  // ==========================================================================

  logic       register_region;
  logic       memory_region;
  logic [7:0] index;
  logic       write_strobe;

  assign register_region = host_address[15:8] == 8'h00;
  assign memory_region   = (host_address[15:8] == 8'h10)
                         | (host_address[15:10] == 6'b0010_00)
                         | (host_address[15:10] == 6'b0011_00);
  assign index           = host_address[7:0];
  assign write_strobe    = host_request & host_write & register_region;

  assign memory_request    = host_request & memory_region;
  assign memory_write      = host_write;
  assign memory_address    = host_address;
  assign memory_write_data = host_write_data;

  // ==========================================================================
  // Register clock
  // ==========================================================================
  // Every register here changes only on a host request, a BIST end, a W1S
  // pulse, an interrupt event or an irq change, so the clock runs only then.

  logic        register_clk;
  logic        register_clock_enable;
  logic [13:0] irq_set;
  logic        irq_next;

  assign register_clock_enable = host_request | slot_table_invalidate | clear_pointers
                               | capture_arm | capture_trigger | bist_start
                               | (|irq_set) | (irq_next != irq);

  clock_gate u_register_gate (
    .clk         (gate_clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  assign register_clock_request = register_clock_enable;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [7:0]  bus_enable;
  logic [13:0] irq_status;
  logic [13:0] irq_enable;
  logic        slot_table_valid;
  logic [3:0]  tracker_k;
  logic [9:0]  level_step;
  logic [7:0]  crc_poly;
  logic [7:0]  crc_seed;
  logic        trigger_window;
  logic [2:0]  trigger_bus;
  logic [8:0]  capture_post;

  logic write_bus_enable;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_slot_table_status;
  logic write_tracker_control;
  logic write_level_control;
  logic write_crc_control;
  logic write_capture_control;
  logic write_capture_post;
  logic write_bist_control;

  assign write_bus_enable        = write_strobe & (index == ADDRESS_BUS_ENABLE);
  assign write_irq_status        = write_strobe & (index == ADDRESS_IRQ_STATUS);
  assign write_irq_enable        = write_strobe & (index == ADDRESS_IRQ_ENABLE);
  assign write_slot_table_status = write_strobe & (index == ADDRESS_SLOT_TABLE_STATUS);
  assign write_tracker_control   = write_strobe & (index == ADDRESS_TRACKER_CONTROL);
  assign write_level_control     = write_strobe & (index == ADDRESS_LEVEL_CONTROL);
  assign write_crc_control       = write_strobe & (index == ADDRESS_CRC_CONTROL);
  assign write_capture_control   = write_strobe & (index == ADDRESS_CAPTURE_CONTROL);
  assign write_capture_post      = write_strobe & (index == ADDRESS_CAPTURE_POST);
  assign write_bist_control      = write_strobe & (index == ADDRESS_BIST_CONTROL);

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_enable <= '0;
    end else if (write_bus_enable) begin
      bus_enable <= host_write_data[7:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= host_write_data[13:0];
    end
  end

  // BIST end wins over a host write in the same cycle
  logic slot_valid_update;

  assign slot_valid_update = write_slot_table_status | slot_table_invalidate;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_table_valid <= 1'b1;
    end else if (slot_valid_update) begin
      slot_table_valid <= host_write_data[0] & ~slot_table_invalidate;
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_k <= 4'd6;
    end else if (write_tracker_control) begin
      tracker_k <= host_write_data[3:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_step <= 10'h078;
    end else if (write_level_control) begin
      level_step <= host_write_data[9:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_poly <= 8'h2F;
      crc_seed <= 8'hFF;
    end else if (write_crc_control) begin
      crc_poly <= host_write_data[7:0];
      crc_seed <= host_write_data[15:8];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_window <= 1'b0;
      trigger_bus    <= '0;
    end else if (write_capture_control) begin
      trigger_window <= host_write_data[2];
      trigger_bus    <= host_write_data[6:4];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_post <= 9'h080;
    end else if (write_capture_post) begin
      capture_post <= host_write_data[8:0];
    end
  end

  // Write-1-to-start pulses, one cycle each
  logic pulse_update;

  assign pulse_update = write_capture_control | write_bist_control | capture_arm | capture_trigger | bist_start;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_arm     <= 1'b0;
      capture_trigger <= 1'b0;
      bist_start      <= 1'b0;
    end else if (pulse_update) begin
      capture_arm     <= write_capture_control & host_write_data[0];
      capture_trigger <= write_capture_control & host_write_data[1];
      bist_start      <= write_bist_control & host_write_data[0];
    end
  end

  // ==========================================================================
  // Frame read pointers and dropped-count clears
  // ==========================================================================

  logic [6:0] read_pointer [8];

  for (genvar bus = 0; bus < 8; bus++) begin : g_read_pointer
    logic write_pointer;
    logic pointer_update;

    assign write_pointer  = write_strobe & (index[7:3] == GROUP_FRAME_READ_PTR) & (index[2:0] == 3'(bus));
    assign pointer_update = write_pointer | clear_pointers;

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[bus] <= '0;
      end else if (pointer_update) begin
        read_pointer[bus] <= clear_pointers ? 7'd0 : host_write_data[6:0];
      end
    end

    assign frame_read_ptr[bus*7 +: 7] = read_pointer[bus];
    assign dropped_clear[bus]         = write_strobe & (index[7:3] == GROUP_BUS_STATUS) & (index[2:0] == 3'(bus));
  end

  // ==========================================================================
  // Symbol table and filter coefficients
  // ==========================================================================

  logic [5:0] symbol_table [16];
  logic [7:0] filter_coeff [FILTER_TAPS];

  for (genvar value = 0; value < 16; value++) begin : g_symbol
    logic write_symbol;

    assign write_symbol = write_strobe & (index[7:4] == GROUP_SYMBOL_TABLE) & (index[3:0] == 4'(value));

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_table[value] <= SYMBOL_RESET[value*6 +: 6];
      end else if (write_symbol) begin
        symbol_table[value] <= host_write_data[5:0];
      end
    end

    assign cfg_symbol_table[value*6 +: 6] = symbol_table[value];
  end

  for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : g_filter
    logic write_coeff;

    assign write_coeff = write_strobe & (index == ADDRESS_FILTER_COEFF + 8'(tap));

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        filter_coeff[tap] <= 8'h10;
      end else if (write_coeff) begin
        filter_coeff[tap] <= host_write_data[7:0];
      end
    end

    assign cfg_filter_coeff[tap*8 +: 8] = filter_coeff[tap];
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [13:0] irq_clear;
  logic        irq_status_update;

  assign irq_set = {bist_refused_event, frame_dropped_event, bist_done_event, capture_done_event,
                    parity_event, overflow_event, frame_written_event};

  // A bit set by hardware in the cycle of its clear stays set
  assign irq_clear         = write_irq_status ? host_write_data[13:0] : 14'd0;
  assign irq_status_update = write_irq_status | (|irq_set);

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (irq_status_update) begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Registered so that the pin never glitches
  assign irq_next = |(irq_status & irq_enable);

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else if (irq_next != irq) begin
      irq <= irq_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_data;
  logic [2:0]  bus;
  logic [7:0]  tap_index;

  assign bus       = index[2:0];
  assign tap_index = index - ADDRESS_FILTER_COEFF;

  always_comb begin
    register_data = 32'd0;
    case (index[7:3])
      5'h00 : begin
        case (index[2:0])
          3'd0    : register_data = ID_VALUE;
          3'd1    : register_data = {24'd0, bus_enable};
          3'd2    : register_data = {18'd0, irq_status};
          3'd3    : register_data = {18'd0, irq_enable};
          3'd4    : register_data = {31'd0, slot_table_valid};
          3'd5    : register_data = {28'd0, tracker_k};
          3'd6    : register_data = {22'd0, level_step};
          default : register_data = {16'd0, crc_seed, crc_poly};
        endcase
      end
      5'h01 : begin
        case (index[2:0])
          3'd0    : register_data = {25'd0, trigger_bus, 1'b0, trigger_window, 2'd0};
          3'd1    : register_data = {23'd0, capture_post};
          3'd2    : register_data = {29'd0, capture_done, capture_triggered, capture_armed};
          3'd3    : register_data = 32'd0;
          3'd4    : register_data = {13'd0, bist_refused, bist_done, bist_running, 1'b0, bist_fail, 1'b0, bist_pass};
          3'd5    : register_data = sample_count;
          3'd6    : register_data = {16'd0, fifo_overflows};
          default : register_data = {16'd0, parity_errors};
        endcase
      end
      5'h02   : register_data = {25'd0, frame_write_ptr[bus*7 +: 7]};
      5'h03   : register_data = {25'd0, read_pointer[bus]};
      5'h04   : register_data = {16'd0, frames_dropped[bus*8 +: 8], 5'd0, buffer_full[bus], bus_preroll[bus], bus_window[bus]};
      5'h05   : register_data = {6'd0, baseline_int[bus*10 +: 10], 8'd0, code_last_sent[bus*8 +: 8]};
      5'h06   : register_data = {25'd0, capture_ptr[bus*7 +: 7]};
      5'h07   : register_data = {8'd0, last_sync[bus*24 +: 24]};
      5'h08,
      5'h09   : register_data = {26'd0, symbol_table[index[3:0]]};
      5'h0A,
      5'h0B,
      5'h0C   : begin
        if (tap_index < 8'(FILTER_TAPS)) begin
          register_data = {24'd0, filter_coeff[tap_index[TAP_BITS-1:0]]};
        end
      end
      default : register_data = 32'd0;
    endcase
  end

  // Register accesses answer in their own cycle
  assign host_response  = (host_request & ~memory_region) | memory_response;
  assign host_read_data = memory_response ? memory_read_data
                        : (register_region ? register_data : 32'd0);

  // ==========================================================================
  // Configuration outputs
  // ==========================================================================

  assign cfg_bus_enable       = bus_enable;
  assign cfg_slot_table_valid = slot_table_valid;
  assign cfg_tracker_k        = tracker_k;
  assign cfg_level_step       = level_step;
  assign cfg_crc_poly         = crc_poly;
  assign cfg_crc_seed         = crc_seed;
  assign cfg_trigger_window   = trigger_window;
  assign cfg_trigger_bus      = trigger_bus;
  assign cfg_capture_post     = capture_post;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    a_response_order : assert (!(host_request && memory_response))
      else $error("memory response in the cycle of a new host request");
  end

endmodule
