// ============================================================================
// ICGx4_ASAP7_75t_R.sv
// Clock gate model for bench builds
// ============================================================================

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  // The latch is open while CLK is low. Inputs change only after rising
  // edges in a zero-delay simulation, so sampling at the falling edge is the same.
  always_ff @(negedge CLK) enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
