// ============================================================================
// cor_lane.sv : one complex correlator lane
// ============================================================================

module cor_lane (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [7:0]         sample_i,
  input  logic [7:0]         sample_q,
  input  logic               chip,
  input  logic               clear,
  input  logic               last,

  output logic signed [18:0] sum_i,
  output logic signed [18:0] sum_q
);

  // ==========================================================================
  // Accumulate step
  // ==========================================================================

  // A set chip negates the sample as its inverse plus a carry in, so the
  // accumulate is one add whose operands come straight from registers.
  logic [18:0] term_i;
  logic [18:0] term_q;

  assign term_i = {{11{sample_i[7]}}, sample_i} ^ {19{chip}};
  assign term_q = {{11{sample_q[7]}}, sample_q} ^ {19{chip}};

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic [18:0] acc_i;
  logic [18:0] acc_q;
  logic [18:0] total_i;
  logic [18:0] total_q;

  assign total_i = acc_i + term_i + 19'(chip);
  assign total_q = acc_q + term_q + 19'(chip);

  // The accumulator is cleared as the last sum of a pass goes to the shadow
  // register, so the next pass starts without a bubble and the clear stays
  // off the adder path.
  always_ff @(posedge clk) begin
    if (clear) begin
      acc_i <= 19'd0;
      acc_q <= 19'd0;
    end else begin
      acc_i <= total_i;
      acc_q <= total_q;
    end
  end

  // ==========================================================================
  // Shadow register
  // ==========================================================================

  logic shadow_clk;

  cor_icg u_icg (
    .clk       (clk),
    .enable    (last),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
