// ============================================================================
// ICGx2_ASAP7_75t_L.sv : behavioural clock gate for local simulation
// ============================================================================

// Used only by the project's own simulation scripts. The sign-off bench
// takes the kit cell from its library instead.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
