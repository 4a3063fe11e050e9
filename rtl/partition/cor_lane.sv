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

  // Adds x, or -x as the inverted sample plus a carry in. The sample is a
  // sign-extended byte, so only the low byte needs a full adder and the
  // upper eleven bits step by -1, 0 or +1.
  function automatic logic [18:0] accumulate(
    input logic [18:0] base,
    input logic [7:0]  sample,
    input logic        negate
  );
    logic [7:0]  operand;
    logic        extension;
    logic [8:0]  low;
    logic [10:0] high;

    operand   = sample ^ {8{negate}};
    extension = sample[7] ^ negate;
    low       = {1'b0, base[7:0]} + {1'b0, operand} + {8'd0, negate};

    if (low[8] && !extension) begin
      high = base[18:8] + 11'd1;
    end else if (!low[8] && extension) begin
      high = base[18:8] - 11'd1;
    end else begin
      high = base[18:8];
    end

    return {high, low[7:0]};
  endfunction

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic [18:0] acc_i;
  logic [18:0] acc_q;
  logic [18:0] total_i;
  logic [18:0] total_q;

  assign total_i = accumulate(acc_i, sample_i, chip);
  assign total_q = accumulate(acc_q, sample_q, chip);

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
