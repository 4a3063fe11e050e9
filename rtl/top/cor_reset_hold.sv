// ============================================================================
// cor_reset_hold.sv : readout reset held until the chain has drained
// ============================================================================

// A partition may send words until the reset has travelled up its row, and
// those words take the chain back down. The readout side stays in reset for
// 16 cycles after the core reset so that none of them enters the FIFO.

module cor_reset_hold (
  input  logic clk,
  input  logic rst_n,
  output logic hold_rst_n
);

  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 4'd0;
      hold_rst_n <= 1'b0;
    end else begin
      if (count != 4'd15) begin
        count <= count + 4'd1;
      end
      hold_rst_n <= count == 4'd15;
    end
  end

endmodule
