// ============================================================================
// cor_reset_sync.sv : reset synchronizer, synchronous release
// ============================================================================

module cor_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;

  // Both stages take the pin as data, since the scan flops of the kit have
  // no asynchronous reset.
  always_ff @(posedge clk) begin
    meta      <= rst_in_n;
    rst_out_n <= meta & rst_in_n;
  end

endmodule
