// ============================================================================
// clock_gate_cell.sv : clock gate cell model for the formal proofs
// ============================================================================

// One model for every proof harness under tests/formal, read from here by
// each .sby file.
//
// The kit's gate holds its enable in a latch that is open while the clock is
// low. Here the enable is taken at the falling edge instead, which gives the
// same gated clock when the enable changes only after rising edges, because
// the prover's clock conversion turns the latch into a false logic loop.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_taken;

  always_ff @(negedge CLK) begin
    enable_taken <= GATE | SCE;
  end

  assign GCLK = CLK & enable_taken;

endmodule
