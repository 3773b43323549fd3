// ============================================================================
// spi_slave.sv : mode 0 SPI slave with toggle handshake into the core
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic        clk,
  input  logic        gate_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host access in the core clock domain
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_response,
  input  logic [31:0] host_read_data,
  output logic        spi_clock_request
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_TURNAROUND,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  logic        armed;
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        response_toggle;
  logic        response_toggle_sclk;
  logic [31:0] response_data;

  // ==========================================================================
  // Chip select clear
  // ==========================================================================
  // spi_cs_n high clears only the bit counter, the command state and the
  // shift registers. Scan needs every flop on rst_n alone.

  logic transfer_rst_n;

  assign transfer_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // ==========================================================================
  // Shift logic (spi_sclk)
  // ==========================================================================
  // Until the slave is armed every flop here keeps its reset value, so a
  // transfer that straddles the end of reset changes nothing and the release
  // of rst_n against spi_sclk cannot upset a flop.

  phase_t      phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        read_command;
  logic        address_advance;
  logic [31:0] word;
  logic        shift_enable;
  logic        response_ready;
  logic        command_end;
  logic        address_end;
  logic        turnaround_end;
  logic        word_end;
  logic        word_start;
  logic        phase_end;
  logic        read_load;
  logic        issue_read;
  logic        issue_write;
  logic        issue;
  logic        command_valid;

  assign word           = {shift_in, spi_mosi};
  assign shift_enable   = armed & (phase != PHASE_IGNORE);
  assign response_ready = response_toggle_sclk == request_toggle;
  assign command_valid  = (word[7:0] == COMMAND_WRITE) | (word[7:0] == COMMAND_READ);

  assign command_end    = shift_enable & (phase == PHASE_COMMAND) & (bit_count == 5'd7);
  assign address_end    = shift_enable & (phase == PHASE_ADDRESS) & (bit_count == 5'd15);
  assign turnaround_end = shift_enable & (phase == PHASE_TURNAROUND) & (bit_count == 5'd7);
  assign word_end       = shift_enable & (phase == PHASE_DATA) & (bit_count == 5'd31);
  assign phase_end      = command_end | address_end | turnaround_end | word_end;

  // A read word is loaded at the end of the turnaround and of each data
  // word. The next word is requested at the first bit of the current one, so
  // a transfer of n words fetches n + 1.
  assign word_start  = shift_enable & (phase == PHASE_DATA) & (bit_count == 5'd0);
  assign read_load   = read_command & (turnaround_end | word_end);
  assign issue_read  = response_ready & read_command & (address_end | word_start);
  assign issue_write = response_ready & ~read_command & word_end;
  assign issue       = issue_read | issue_write;

  // Bit counter and command state
  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      phase        <= PHASE_COMMAND;
      bit_count    <= '0;
      read_command <= 1'b0;
    end else if (shift_enable) begin
      bit_count <= phase_end ? 5'd0 : bit_count + 5'd1;
      if (command_end) begin
        phase        <= command_valid ? PHASE_ADDRESS : PHASE_IGNORE;
        read_command <= word[7:0] == COMMAND_READ;
      end else if (address_end) begin
        phase <= read_command ? PHASE_TURNAROUND : PHASE_DATA;
      end else if (turnaround_end) begin
        phase <= PHASE_DATA;
      end
    end
  end

  // Receive shift register
  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_in <= '0;
    end else if (shift_enable) begin
      shift_in <= word[30:0];
    end
  end

  // Transmit shift register
  logic shift_out_update;

  assign shift_out_update = shift_enable & read_command & ((phase == PHASE_DATA) | turnaround_end);

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_out <= '0;
    end else if (shift_out_update) begin
      if (read_load) begin
        shift_out <= response_ready ? response_data : 32'd0;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // Write words after the first go to the next address
  logic advance_update;

  assign advance_update = issue_write & ~address_advance;

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      address_advance <= 1'b0;
    end else if (advance_update) begin
      address_advance <= 1'b1;
    end
  end

  // MISO changes on the falling edge
  logic miso_bit;

  always_ff @(negedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_bit <= 1'b0;
    end else if (armed) begin
      miso_bit <= read_command & (phase == PHASE_DATA) & shift_out[31];
    end
  end

  assign spi_miso    = miso_bit;
  assign spi_miso_oe = ~spi_cs_n & armed & (phase != PHASE_IGNORE);

  // ==========================================================================
  // Request to the core (spi_sclk, cleared by the core reset only)
  // ==========================================================================

  logic address_update;
  logic held_update;

  assign address_update = address_end | issue;
  assign held_update    = issue;

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
    end else if (address_update) begin
      if (address_end) begin
        held_address <= word[15:0];
      end else if (issue_read | address_advance) begin
        held_address <= held_address + 16'd1;
      end
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_data      <= '0;
    end else if (held_update) begin
      request_toggle <= ~request_toggle;
      held_write     <= issue_write;
      held_data      <= word;
    end
  end

  synchronizer u_response_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_toggle_sclk)
  );

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic cs_n_core;
  logic request_toggle_core;
  logic request_seen;
  logic new_request;
  logic arm_update;
  logic request_update;
  logic response_update;
  logic core_clk;
  logic core_clock_enable;

  // The core-side registers change only to arm, to take a request, and to
  // answer it, so their clock runs only then. The synchronizers stay on clk.
  assign core_clock_enable = arm_update | new_request | host_request | host_response;

  clock_gate u_core_gate (
    .clk         (gate_clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  assign spi_clock_request = core_clock_enable;

  // Arming
  synchronizer u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_core)
  );

  // Set only while spi_cs_n is high, so it is steady through every transfer
  // that the shift logic takes part in.
  assign arm_update = cs_n_core & ~armed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm_update) begin
      armed <= 1'b1;
    end
  end

  // Request
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_toggle_core)
  );

  // The held fields have been steady since the toggle changed
  assign new_request = request_toggle_core ^ request_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
    end else if (new_request) begin
      request_seen    <= request_toggle_core;
      host_write      <= held_write;
      host_address    <= held_address;
      host_write_data <= held_data;
    end
  end

  assign request_update = new_request | host_request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
    end else if (request_update) begin
      host_request <= new_request;
    end
  end

  // Response
  assign response_update = host_response;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_data   <= '0;
    end else if (response_update) begin
      response_toggle <= request_seen;
      response_data   <= host_read_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    a_one_request : assert (!new_request || (response_toggle == request_seen))
      else $error("request toggle changed before the last request was answered");
    a_one_response : assert (!host_response || (response_toggle != request_seen))
      else $error("response without an outstanding request");
  end

endmodule
