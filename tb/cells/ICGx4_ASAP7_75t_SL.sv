// ============================================================================
// ICGx4_ASAP7_75t_SL.sv : SLVT clock gate for local simulation
// ============================================================================

// The ECO's threshold swaps can give a clock gate on a setup path its SLVT
// twin, which has the same function.
module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
