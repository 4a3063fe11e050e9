// ============================================================================
// cor_sequencer.sv : frame sync acceptance and slot strobe
// ============================================================================

module cor_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_sync,

  // state that gates a frame
  input  logic        config_valid,
  input  logic        broadcasting,
  input  logic        busy_any,
  input  logic        lock_any,
  input  logic        code_set,
  input  logic [23:0] rx_delay,

  // slot strobe and frame start
  output logic        smp_valid,
  output logic        frm_start,

  // running frame
  output logic        frame_starting,
  output logic        table_lock,
  output logic        running_set,
  output logic [23:0] frame_delay,
  output logic [7:0]  overrun_gray
);

  logic [1:0] frame_sync_q;
  logic       accept;
  logic [2:0] phase;
  logic       slot;
  logic       start_pending;
  logic       start_unseen;
  logic       frame_running;
  logic [7:0] overrun_count;
  logic [7:0] overrun_next;
  logic [5:0] settle;
  logic       settled;

  // Two stages without reset, so a sync in the cycle in which the pin
  // rises reaches the logic after the reset synchronizer has released it,
  // and is counted.
  always_ff @(posedge clk) begin
    frame_sync_q <= {frame_sync_q[0], frame_sync};
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  // The partitions' busy flags arrive some cycles after the frame starts,
  // so the frame counts as running from acceptance until busy is seen.
  assign frame_running  = start_unseen || busy_any;
  assign frame_starting = accept || start_pending;
  assign table_lock     = start_unseen || lock_any;
  assign accept         = frame_sync_q[1] && settled && config_valid && !broadcasting && !frame_running;

  // No sync is accepted in the first 63 cycles after reset, so that the
  // alignment histories hold eight samples taken after the reset and a
  // frame's samples never depend on when the reset ended.
  assign settled = settle == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 6'd0;
    end else if (!settled) begin
      settle <= settle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_unseen <= 1'b0;
      running_set  <= 1'b0;
      frame_delay  <= 24'd0;
    end else if (accept) begin
      start_unseen <= 1'b1;
      running_set  <= code_set;
      frame_delay  <= rx_delay;
    end else if (busy_any) begin
      start_unseen <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot strobe
  // ---------------------------------------------------------------------------
  // A sync at the pin in cycle c is accepted in c + 2 and restarts the
  // phase so that the first slot falls in cycle c + 8.
  assign slot = phase == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 3'd0;
      start_pending <= 1'b0;
      smp_valid     <= 1'b0;
      frm_start     <= 1'b0;
    end else begin
      phase     <= accept ? 3'd2 : phase + 3'd1;
      smp_valid <= slot;
      frm_start <= slot && start_pending;
      if (accept) begin
        start_pending <= 1'b1;
      end else if (slot) begin
        start_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overrun count
  // ---------------------------------------------------------------------------
  assign overrun_next = overrun_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= 8'd0;
      overrun_gray  <= 8'd0;
    end else if (frame_sync_q[1] && !accept) begin
      overrun_count <= overrun_next;
      overrun_gray  <= overrun_next ^ (overrun_next >> 1);
    end
  end

endmodule
