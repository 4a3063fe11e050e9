// ============================================================================
// cor_readout_ctrl.sv : readout credits, one receiver at a time
// ============================================================================

module cor_readout_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] busy,
  input  logic       word_valid,
  input  logic       word_last,
  input  logic [4:0] occupancy,
  output logic [7:0] credit
);

  localparam int DEPTH = 16;

  logic [2:0] receiver;
  logic [4:0] outstanding;
  logic       packet_end;
  logic       give;

  // ---------------------------------------------------------------------------
  // Credit decision
  // ---------------------------------------------------------------------------
  // Credits held by the partition or on their way, words on the chain and
  // words stored in the output FIFO together never exceed its 16 entries.
  assign packet_end = word_valid && word_last;
  assign give       = busy[receiver] && !packet_end && 6'(outstanding) + 6'(occupancy) < 6'(DEPTH);

  // ---------------------------------------------------------------------------
  // Accounting
  // ---------------------------------------------------------------------------
  // At the last word every credit still out is discarded by the partition,
  // so the count restarts from zero for the next receiver.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver    <= 3'd0;
      outstanding <= 5'd0;
    end else if (packet_end) begin
      receiver    <= receiver + 3'd1;
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(give) - 5'(word_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 8'd0;
    end else begin
      credit <= 8'(give) << receiver;
    end
  end

endmodule
