// ============================================================================
// cor_align.sv : one receiver's input flops, history and slot release
// ============================================================================

module cor_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] rx_i,
  input  logic [7:0] rx_q,
  input  logic       rx_valid,
  input  logic [2:0] delay,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q
);

  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic        in_valid;
  logic        history_enable;
  logic        history_clk;
  logic [15:0] history [8];
  logic [7:0]  filled;

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    in_i <= rx_i;
    in_q <= rx_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample history
  // ---------------------------------------------------------------------------
  // A sample valid at the pin in cycle t is in history[0] from cycle t + 2,
  // so a slot in cycle T releases from the samples valid up to T - 2.
  assign history_enable = in_valid || !rst_n;

  cor_icg u_icg_history (
    .clk       (clk),
    .enable    (history_enable),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  // Only the fill marks are reset. A history entry not yet written since
  // reset is released as zero by its mark, which saves a reset per bit.
  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      filled <= 8'd0;
    end else begin
      filled <= {filled[6:0], 1'b1};
    end
  end

  always_ff @(posedge history_clk) begin
    history[0] <= {in_q, in_i};
    for (int k = 1; k < 8; k++) begin
      history[k] <= history[k - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  // Loaded every cycle. The partitions take it only with the slot strobe,
  // which is registered alongside in the same cycle.
  always_ff @(posedge clk) begin
    {smp_q, smp_i} <= filled[delay] ? history[delay] : 16'd0;
  end

endmodule
