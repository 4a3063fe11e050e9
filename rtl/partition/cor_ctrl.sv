// ============================================================================
// cor_ctrl.sv : frame, period and pass sequencing
// ============================================================================

module cor_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        frame_request,
  input  logic        back_busy,
  input  logic [5:0]  periods,
  input  logic        frame_end,

  output logic        start,
  output logic        frame_start,
  output logic        acq_active,

  output logic        write_strobe,
  output logic [9:0]  write_index,
  output logic        write_bank,

  output logic        run,
  output logic [12:0] count,
  output logic        replay,
  output logic        replay_bank
);

  // ==========================================================================
  // Frame start
  // ==========================================================================

  assign start = frame_request && sample_valid && !acq_active && !back_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      acq_active  <= 1'b0;
    end else begin
      frame_start <= start;
      if (start) begin
        acq_active <= 1'b1;
      end else if (frame_end) begin
        acq_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Period timeline
  // ==========================================================================

  // The start cycle itself is count 0 of period 0, so sample n of a period
  // always arrives at count 8n. Period k replays the bank written in period
  // k - 1, and one extra period replays the last bank.
  logic [6:0] period;
  logic [6:0] final_period;

  assign final_period = {1'b0, periods} + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run    <= 1'b0;
      count  <= 13'd0;
      period <= 7'd0;
    end else if (start) begin
      run    <= 1'b1;
      count  <= 13'd1;
      period <= 7'd0;
    end else if (run) begin
      count <= count + 13'd1;
      if (count == 13'h1FFF) begin
        if (period == final_period) begin
          run    <= 1'b0;
          period <= 7'd0;
        end else begin
          period <= period + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Sample writer and replay
  // ==========================================================================

  assign write_strobe = sample_valid && (start || (run && (period <= {1'b0, periods})));
  assign write_index  = count[12:3];
  assign write_bank   = period[0];

  assign replay       = run && (period != 7'd0);
  assign replay_bank  = !period[0];

endmodule
