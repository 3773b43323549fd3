// ============================================================================
// memory_access.sv : macro arbitration, frame queues and host memory path
// ============================================================================

module memory_access (
  input  logic           clk,
  input  logic           gate_clk,
  input  logic           clk_window,
  input  logic           rst_n,
  input  logic           scan_en,

  // Slot table read
  input  logic           slot_read_req,
  input  logic [7:0]     slot_read_addr,
  output logic           slot_read_valid,
  output logic [31:0]    slot_read_data,

  // Capture write
  input  logic           capture_write_req,
  input  logic [1:0]     capture_write_ring,
  input  logic [7:0]     capture_write_addr,
  input  logic [31:0]    capture_write_data,
  input  logic           capture_armed,

  // Frame write and queues
  input  logic           frame_write_req,
  input  logic [2:0]     frame_write_bus,
  input  logic [63:0]    frame_write_data,
  input  logic [8*7-1:0] frame_read_ptr,
  input  logic [7:0]     dropped_clear,
  output logic [8*7-1:0] frame_write_ptr,
  output logic [7:0]     buffer_full,
  output logic [8*8-1:0] frames_dropped,
  output logic [7:0]     frame_written_event,
  output logic           frame_dropped_event,

  // Host access
  input  logic           memory_request,
  input  logic           memory_write,
  input  logic [15:0]    memory_address,
  input  logic [31:0]    memory_write_data,
  output logic           memory_response,
  output logic [31:0]    memory_read_data,

  // BIST
  input  logic           bist_running,
  input  logic           bist_enable,
  input  logic           bist_memory_enable,
  input  logic           bist_write_enable,
  input  logic           bist_read_enable,
  input  logic [7:0]     bist_address,
  input  logic           bist_write_value,
  input  logic           clear_pointers,
  output logic [6:0]     bist_read_zero,
  output logic [6:0]     bist_read_ones,

  output logic           macro_clock_request,
  output logic           control_clock_request
);

  // Macro index: 0 slot table, 1 to 4 capture rings, 5 and 6 response buffers
  localparam int SLOT   = 0;
  localparam int RING   = 1;
  localparam int BUFFER = 5;

  // ==========================================================================
  // Control clock
  // ==========================================================================
  // The clk-side registers change only on a host access, a frame write, a
  // dropped-count clear, a BIST end, a slot read in flight or a read to
  // capture, whose sources (slot read, host access, BIST read) are terms here.

  logic       control_clk;
  logic       control_clock_enable;
  logic       host_pending;
  logic       host_read_issued;
  logic       host_read_return;
  logic       host_write_done;
  logic       host_immediate;
  logic [6:0] read_capture;
  logic [1:0] slot_stage1;
  logic [1:0] slot_stage2;
  logic       bist_read;

  assign control_clock_enable = memory_request | host_pending | host_read_issued | host_read_return
                              | host_write_done | host_immediate | clear_pointers
                              | frame_write_req | (|dropped_clear)
                              | slot_read_req | (|slot_stage1) | (|slot_stage2)
                              | (|read_capture) | bist_read;

  clock_gate u_control_gate (
    .clk         (gate_clk),
    .enable      (control_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign control_clock_request = control_clock_enable;

  // ==========================================================================
  // Host request decode
  // ==========================================================================
  // memory_address and memory_write hold still from the request to the
  // response. The decode is registered at the request to keep the select
  // paths short.

  logic        host_slot;
  logic        host_ring;
  logic        host_buffer;
  logic [6:0]  host_target;
  logic [7:0]  host_macro_address;
  logic [6:0]  target;
  logic        target_low_word;
  logic        target_torn_match;
  logic        target_ring;
  logic        target_buffer;
  logic        torn_valid;
  logic [8:0]  torn_tag;
  logic [31:0] torn_data;

  assign host_slot   = memory_address[15:8] == 8'h10;
  assign host_ring   = memory_address[15:10] == 6'b0010_00;
  assign host_buffer = memory_address[15:10] == 6'b0011_00;

  always_comb begin
    host_target             = '0;
    host_target[SLOT]       = host_slot;
    host_target[RING + 0]   = host_ring & (memory_address[9:8] == 2'd0);
    host_target[RING + 1]   = host_ring & (memory_address[9:8] == 2'd1);
    host_target[RING + 2]   = host_ring & (memory_address[9:8] == 2'd2);
    host_target[RING + 3]   = host_ring & (memory_address[9:8] == 2'd3);
    host_target[BUFFER + 0] = host_buffer & ~memory_address[9];
    host_target[BUFFER + 1] = host_buffer & memory_address[9];
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      target            <= '0;
      target_low_word   <= 1'b0;
      target_torn_match <= 1'b0;
    end else if (memory_request) begin
      target            <= host_target;
      target_low_word   <= memory_address[0];
      target_torn_match <= host_buffer & memory_address[0] & (torn_tag == memory_address[9:1]);
    end
  end

  assign target_ring        = |target[RING +: 4];
  assign target_buffer      = |target[BUFFER +: 2];
  assign host_macro_address = target_buffer ? memory_address[8:1] : memory_address[7:0];

  // ==========================================================================
  // Frame queues
  // ==========================================================================

  logic [6:0] write_pointer [8];
  logic [7:0] dropped_count [8];
  logic [7:0] bus_select;
  logic       frame_full;
  logic       frame_accept;
  logic       frame_drop;
  logic [5:0] frame_slot;

  // A fill level above 64 only follows a bad read pointer, and is treated as
  // full so that no unread frame can be overwritten.
  for (genvar bus = 0; bus < 8; bus++) begin : g_fill
    logic [6:0] fill;

    assign fill             = write_pointer[bus] - frame_read_ptr[bus*7 +: 7];
    assign buffer_full[bus] = fill >= 7'd64;
    assign bus_select[bus]  = frame_write_bus == 3'(bus);
  end

  assign frame_full   = buffer_full[frame_write_bus];
  assign frame_accept = frame_write_req & ~bist_running & ~frame_full;
  assign frame_drop   = frame_write_req & ~bist_running & frame_full;
  assign frame_slot   = write_pointer[frame_write_bus][5:0];

  assign frame_written_event = bus_select & {8{frame_accept}};
  assign frame_dropped_event = frame_drop;

  for (genvar bus = 0; bus < 8; bus++) begin : g_queue
    logic pointer_update;
    logic dropped_update;

    assign pointer_update = clear_pointers | frame_written_event[bus];
    assign dropped_update = dropped_clear[bus] | (frame_drop & bus_select[bus]);

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[bus] <= '0;
      end else if (pointer_update) begin
        write_pointer[bus] <= clear_pointers ? 7'd0 : write_pointer[bus] + 7'd1;
      end
    end

    // A drop in the cycle of a clear counts as the first drop after it
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_count[bus] <= '0;
      end else if (dropped_update) begin
        if (dropped_clear[bus]) begin
          dropped_count[bus] <= {7'd0, frame_drop & bus_select[bus]};
        end else if (dropped_count[bus] != 8'hFF) begin
          dropped_count[bus] <= dropped_count[bus] + 8'd1;
        end
      end
    end

    assign frame_write_ptr[bus*7 +: 7] = write_pointer[bus];
    assign frames_dropped[bus*8 +: 8]  = dropped_count[bus];
  end

  // ==========================================================================
  // Functional access
  // ==========================================================================

  logic       slot_access;
  logic [3:0] ring_access;
  logic [1:0] buffer_access;
  logic [6:0] functional_access;

  assign slot_access = slot_read_req & ~bist_running;

  for (genvar ring = 0; ring < 4; ring++) begin : g_ring_access
    assign ring_access[ring] = capture_write_req & ~bist_running & (capture_write_ring == 2'(ring));
  end

  assign buffer_access[0] = frame_accept & ~frame_write_bus[2];
  assign buffer_access[1] = frame_accept & frame_write_bus[2];

  assign functional_access = {buffer_access, ring_access, slot_access};

  // ==========================================================================
  // Host access
  // ==========================================================================

  logic        host_blocked;
  logic        torn_hit;
  logic        host_resolve;
  logic        host_conflict;
  logic        host_issue;
  logic [6:0]  host_access;
  logic        host_immediate_torn;
  logic        host_update;
  logic        torn_update;

  // Answered without a macro access: any access during BIST, a ring read
  // while capture is armed, writes to the read-only regions, and a low-word
  // read that hits the torn-read latch.
  assign torn_hit      = target_torn_match & torn_valid;
  assign host_blocked  = bist_running | (target_ring & capture_armed) | (memory_write & ~target[SLOT]);
  assign host_resolve  = host_pending & (host_blocked | torn_hit);
  assign host_conflict = |(target & functional_access);
  assign host_issue    = host_pending & ~host_resolve & ~host_conflict;
  assign host_access   = target & {7{host_issue}};

  assign host_update = memory_request | host_pending | host_read_issued | host_read_return
                     | host_write_done | host_immediate;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending        <= 1'b0;
      host_read_issued    <= 1'b0;
      host_read_return    <= 1'b0;
      host_write_done     <= 1'b0;
      host_immediate      <= 1'b0;
      host_immediate_torn <= 1'b0;
    end else if (host_update) begin
      host_pending        <= memory_request | (host_pending & ~host_resolve & ~host_issue);
      host_read_issued    <= host_issue & ~memory_write;
      host_read_return    <= host_read_issued;
      host_write_done     <= host_issue & memory_write;
      host_immediate      <= host_resolve;
      host_immediate_torn <= host_resolve & torn_hit & ~host_blocked;
    end
  end

  // ==========================================================================
  // Macro control
  // ==========================================================================

  logic [6:0]  memory_enable;
  logic [6:0]  write_enable;
  logic [6:0]  read_enable;
  logic [7:0]  macro_address [7];
  logic [6:0]  read_capture_next;
  logic        read_capture_update;
  logic [31:0] slot_data;
  logic [31:0] ring_data [4];
  logic [63:0] buffer_data [2];

  assign memory_enable = functional_access | host_access;

  assign write_enable[SLOT]  = host_access[SLOT] & memory_write;
  assign read_enable[SLOT]   = slot_access | (host_access[SLOT] & ~memory_write);
  assign macro_address[SLOT] = slot_access ? slot_read_addr : host_macro_address;

  for (genvar ring = 0; ring < 4; ring++) begin : g_ring_control
    assign write_enable[RING + ring]  = ring_access[ring];
    assign read_enable[RING + ring]   = host_access[RING + ring];
    assign macro_address[RING + ring] = ring_access[ring] ? capture_write_addr : host_macro_address;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_control
    assign write_enable[BUFFER + buffer]  = buffer_access[buffer];
    assign read_enable[BUFFER + buffer]   = host_access[BUFFER + buffer];
    assign macro_address[BUFFER + buffer] = buffer_access[buffer] ? {frame_write_bus[1:0], frame_slot}
                                                                  : host_macro_address;
  end

  // Read registers load in the cycle after a read of their macro
  assign bist_read           = bist_memory_enable & bist_read_enable;
  assign read_capture_next   = (read_enable & memory_enable) | {7{bist_read}};
  assign read_capture_update = (|read_capture) | (|read_capture_next);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else if (read_capture_update) begin
      read_capture <= read_capture_next;
    end
  end

  // The level-1 gate sits near the clock root, so its term is taken from
  // the registered requests alone. A dropped frame or a host access answered
  // without the macro costs one spare window clock edge and no macro access.
  assign macro_clock_request = slot_read_req | capture_write_req | frame_write_req | host_pending
                             | (|read_capture);

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_256x32 u_slot_table (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[SLOT]),
    .write_enable       (write_enable[SLOT]),
    .read_enable        (read_enable[SLOT]),
    .address            (macro_address[SLOT]),
    .write_data         (memory_write_data),
    .capture            (read_capture[SLOT]),
    .read_data          (slot_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_write_value}})
  );

  sram_256x32 u_capture_ring0 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[RING + 0]),
    .write_enable       (write_enable[RING + 0]),
    .read_enable        (read_enable[RING + 0]),
    .address            (macro_address[RING + 0]),
    .write_data         (capture_write_data),
    .capture            (read_capture[RING + 0]),
    .read_data          (ring_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_write_value}})
  );

  sram_256x32 u_capture_ring1 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[RING + 1]),
    .write_enable       (write_enable[RING + 1]),
    .read_enable        (read_enable[RING + 1]),
    .address            (macro_address[RING + 1]),
    .write_data         (capture_write_data),
    .capture            (read_capture[RING + 1]),
    .read_data          (ring_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_write_value}})
  );

  sram_256x32 u_capture_ring2 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[RING + 2]),
    .write_enable       (write_enable[RING + 2]),
    .read_enable        (read_enable[RING + 2]),
    .address            (macro_address[RING + 2]),
    .write_data         (capture_write_data),
    .capture            (read_capture[RING + 2]),
    .read_data          (ring_data[2]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_write_value}})
  );

  sram_256x32 u_capture_ring3 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[RING + 3]),
    .write_enable       (write_enable[RING + 3]),
    .read_enable        (read_enable[RING + 3]),
    .address            (macro_address[RING + 3]),
    .write_data         (capture_write_data),
    .capture            (read_capture[RING + 3]),
    .read_data          (ring_data[3]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_write_value}})
  );

  sram_256x64 u_response_buffer0 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[BUFFER + 0]),
    .write_enable       (write_enable[BUFFER + 0]),
    .read_enable        (read_enable[BUFFER + 0]),
    .address            (macro_address[BUFFER + 0]),
    .write_data         (frame_write_data),
    .capture            (read_capture[BUFFER + 0]),
    .read_data          (buffer_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_write_value}})
  );

  sram_256x64 u_response_buffer1 (
    .clk                (clk_window),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .memory_enable      (memory_enable[BUFFER + 1]),
    .write_enable       (write_enable[BUFFER + 1]),
    .read_enable        (read_enable[BUFFER + 1]),
    .address            (macro_address[BUFFER + 1]),
    .write_data         (frame_write_data),
    .capture            (read_capture[BUFFER + 1]),
    .read_data          (buffer_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_write_value}})
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        slot_update;
  logic [31:0] host_data;
  logic [63:0] host_buffer_data;

  // Slot reads during BIST are answered with an invalid entry
  assign slot_update = slot_read_req | (|slot_stage1) | (|slot_stage2);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage1 <= '0;
      slot_stage2 <= '0;
    end else if (slot_update) begin
      slot_stage1 <= {slot_read_req & bist_running, slot_read_req};
      slot_stage2 <= slot_stage1;
    end
  end

  assign slot_read_valid = slot_stage2[0];
  assign slot_read_data  = slot_stage2[1] ? 32'd0 : slot_data;

  assign host_buffer_data = ({64{target[BUFFER + 0]}} & buffer_data[0])
                          | ({64{target[BUFFER + 1]}} & buffer_data[1]);

  always_comb begin
    host_data = ({32{target[SLOT]}} & slot_data)
              | (target_low_word ? host_buffer_data[31:0] : host_buffer_data[63:32]);
    for (int ring = 0; ring < 4; ring++) begin
      host_data = host_data | ({32{target[RING + ring]}} & ring_data[ring]);
    end
  end

  always_comb begin
    if (host_read_return) begin
      memory_read_data = host_data;
    end else if (host_immediate & host_immediate_torn) begin
      memory_read_data = torn_data;
    end else begin
      memory_read_data = 32'd0;
    end
  end

  assign memory_response = host_read_return | host_write_done | host_immediate;

  // ==========================================================================
  // Torn-read latch
  // ==========================================================================

  assign torn_update = clear_pointers | (host_read_return & target_buffer & ~target_low_word);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      torn_valid <= 1'b0;
      torn_tag   <= '0;
      torn_data  <= '0;
    end else if (torn_update) begin
      torn_valid <= ~clear_pointers;
      torn_tag   <= memory_address[9:1];
      torn_data  <= host_buffer_data[31:0];
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  always_comb begin
    bist_read_zero[SLOT] = ~|slot_data;
    bist_read_ones[SLOT] = &slot_data;
    for (int ring = 0; ring < 4; ring++) begin
      bist_read_zero[RING + ring] = ~|ring_data[ring];
      bist_read_ones[RING + ring] = &ring_data[ring];
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      bist_read_zero[BUFFER + buffer] = ~|buffer_data[buffer];
      bist_read_ones[BUFFER + buffer] = &buffer_data[buffer];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    a_single_owner : assert ((functional_access & host_access) == 7'd0)
      else $error("functional and host access to one macro in one cycle");
    a_bist_blocks : assert (!(bist_running && (|memory_enable)))
      else $error("macro access while BIST runs");
    a_one_host_request : assert (!(memory_request && (host_pending || host_read_issued || host_read_return)))
      else $error("host memory request while one is outstanding");
  end

endmodule
