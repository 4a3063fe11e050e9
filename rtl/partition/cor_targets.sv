// ============================================================================
// cor_targets.sv : target list of the cancellation steps
// ============================================================================

module cor_targets #(
  parameter int RANGE_W = 7
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               shift,
  input  logic               push,
  input  logic [1:0]         plane,
  input  logic [1:0]         tx,
  input  logic [RANGE_W-1:0] range,
  input  logic [31:0]        power,
  input  logic [63:0]        value,
  output logic [127:0]       head
);

  // The list is a shift register. Each step pushes its target at the tail,
  // padding and the readout push zeros, and every frame makes exactly eight
  // pushes before its readout, so the head is target 0 and no entry of an
  // earlier frame is left.

  localparam int ENTRY_W = 1 + 2 + 2 + 7 + 32 + 64;

  logic                    list_clk;
  logic [7:0][ENTRY_W-1:0] entry;

  cor_icg u_list_icg (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    entry[6:0] <= entry[7:1];
    if (push) begin
      entry[7] <= {1'b1, plane, tx, 7'(range), power, value};
    end else begin
      entry[7] <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Target word
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [1:0]  head_plane;
  logic [1:0]  head_tx;
  logic [6:0]  head_range;
  logic [31:0] head_power;
  logic [63:0] head_value;

  assign {head_valid, head_plane, head_tx, head_range, head_power, head_value} = entry[0];

  assign head = {head_valid, 17'd0, head_plane, 2'd0, head_tx, 1'b0, head_range,
                 head_power, head_value};

endmodule
