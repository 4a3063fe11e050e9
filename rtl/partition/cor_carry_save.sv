// ============================================================================
// cor_carry_save.sv : carry-save reduction of rows to two
// ============================================================================

module cor_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level replaces every three rows by a sum and a carry row, so the
  // depth is that of a Wallace tree. The result is exact modulo 2^WIDTH.
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a              = rows[3*g];
      assign b              = rows[3*g+1];
      assign c              = rows[3*g+2];
      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < LEFT; k++) begin : g_left
      assign reduced[2*GROUPS+k] = rows[3*GROUPS+k];
    end

    cor_carry_save #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
