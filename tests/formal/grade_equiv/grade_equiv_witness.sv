// ============================================================================
// grade_equiv_witness.sv : release 1.4 values of the grade's added registers
// ============================================================================

module grade_equiv_witness (
  input  logic [2:0]  state,
  input  logic [2:0]  element,
  input  logic        second_op,
  input  logic [15:0] host_address,
  output logic        running,
  output logic        in_march,
  output logic        finish,
  output logic        enable_switch,
  output logic        op_read,
  output logic        op_write,
  output logic        memory_region,
  output logic [12:0] group,
  output logic [7:0]  place
);

  // BIST state codes
  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_ENTER  = 3'd1;
  localparam logic [2:0] STATE_MARCH  = 3'd3;
  localparam logic [2:0] STATE_DRAIN  = 3'd4;
  localparam logic [2:0] STATE_FINISH = 3'd6;

  // BIST state and march step
  assign running       = state != STATE_IDLE;
  assign in_march      = state == STATE_MARCH;
  assign finish        = state == STATE_FINISH;
  assign enable_switch = (state == STATE_ENTER) | (state == STATE_DRAIN);
  assign op_read       = in_march & ((element == 3'd5) | ((element != 3'd0) & ~second_op));
  assign op_write      = in_march & ((element == 3'd0) | ((element != 3'd5) & second_op));

  // Host decode of host_address
  assign memory_region = (host_address[15:8] == 8'h10) | (host_address[15:10] == 6'b0010_00)
                       | (host_address[15:10] == 6'b0011_00);
  assign group         = (host_address[15:8] == 8'h00) ? 13'd1 << host_address[7:3] : 13'd0;
  assign place         = 8'd1 << host_address[2:0];

endmodule
