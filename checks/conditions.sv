// ============================================================================
// conditions.sv : bound checks on the canceller's operating conditions
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Canceller idle at every frame start
// ============================================================================
module cor_canceller_checks #(
  parameter int STAGES = 6
) (
  input logic              clk,
  input logic              rst_n,
  input logic              frm_start,
  input logic              running,
  input logic [STAGES-1:0] token_valid
);

  string where = $sformatf("%m");
  bit    armed = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %.1f ns)", where, reason, $realtime);
    $finish;
  endtask

  // Judged only after a reset has been seen
  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (armed && rst_n) begin
      assert (!frm_start || (!running && token_valid == '0))
        else fail("frame start with the canceller running");
    end
  end

endmodule

// ============================================================================
// No bin after the last bin of a frame
// ============================================================================
// Every bin of the last period carries bin_last, 8 LANES of them. From the
// last one to the next frame start no bin may reach the accumulator.
module cor_back_checks #(
  parameter int LANES = 64
) (
  input logic clk,
  input logic rst_n,
  input logic frm_start,
  input logic bin_valid,
  input logic bin_last
);

  string where     = $sformatf("%m");
  bit    armed     = 1'b0;
  bit    closed    = 1'b1;
  int    last_bins = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %.1f ns)", where, reason, $realtime);
    $finish;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      armed     = 1'b1;
      closed    = 1'b1;
      last_bins = 0;
    end else if (armed) begin
      assert (!(bin_valid && closed))
        else fail("bin between the last bin of a frame and the next frame start");
      if (frm_start) begin
        closed    = 1'b0;
        last_bins = 0;
      end
      if (bin_valid && bin_last) begin
        last_bins++;
        if (last_bins == 8 * LANES) closed = 1'b1;
      end
    end
  end

endmodule

// ============================================================================
// Frame start at a partition only while sts_busy is low
// ============================================================================
module cor_rx_checks (
  input logic clk,
  input logic rst_n,
  input logic frm_start,
  input logic sts_busy
);

  string where = $sformatf("%m");
  int    held  = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %.1f ns)", where, reason, $realtime);
    $finish;
  endtask

  // sts_busy is reset through the registered rst_n, so it is judged from
  // the third cycle after a reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1;
    end else if (held > 0 && held < 3) begin
      held++;
    end else if (held == 3) begin
      assert (!(frm_start && sts_busy)) else fail("frm_start while sts_busy is high");
    end
  end

endmodule
