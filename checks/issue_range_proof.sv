// ============================================================================
// issue_range_proof.sv : token ranges of the issue_range mutant, for sby
// ============================================================================

// The mutant inverts bit 4 of the value after the increment or the hold,
// in every cycle in which the register is not cleared. This copy of the
// register and of the token ranges behind it runs beside the canceller,
// and every valid token must carry the same range in both.
module issue_range_mutant #(
  parameter int RANGE_W = 7,
  parameter int STAGES  = 6
) (
  input logic                           clk,
  input logic                           clear,
  input logic                           issue,
  input logic [STAGES-1:0]              token_valid,
  input logic [STAGES-1:0][RANGE_W-1:0] token_range
);

  logic [RANGE_W-1:0]              mutant_range;
  logic [STAGES-1:0][RANGE_W-1:0]  mutant_tokens;

  always_ff @(posedge clk) begin
    if (clear) begin
      mutant_range <= '0;
    end else begin
      mutant_range <= (issue ? mutant_range + 1'b1 : mutant_range) ^ RANGE_W'(16);
    end
    mutant_tokens <= {mutant_tokens[STAGES-2:0], mutant_range};
  end

  always @* begin
    for (int k = 0; k < STAGES; k++) begin
      if (token_valid[k]) assert (mutant_tokens[k] == token_range[k]);
    end
  end

endmodule

bind cor_canceller issue_range_mutant #(.RANGE_W(RANGE_W), .STAGES(STAGES)) u_mutant (
  .clk         (clk),
  .clear       (state != STEP || cycle == '0),
  .issue       (issue),
  .token_valid (token_valid),
  .token_range (token_range)
);

// The clock gates drive only the threshold test and the multiplier, which
// no token range depends on. Here they pass the clock, and the test's
// decision is cut free in the script, so every sequence of steps counts.
module cor_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
