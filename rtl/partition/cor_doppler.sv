// ============================================================================
// cor_doppler.sv : Doppler rotation of each bin for four hypotheses
// ============================================================================

module cor_doppler #(
  parameter int LANES   = 64,
  parameter int RANGE_W = $clog2(2 * LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [63:0]               cfg_dstep,

  input  logic                      bin_valid,
  input  logic signed [18:0]        bin_i,
  input  logic signed [18:0]        bin_q,
  input  logic [1:0]                bin_tx,
  input  logic [RANGE_W-1:0]        bin_range,
  input  logic [5:0]                bin_period,
  input  logic                      bin_first,
  input  logic                      bin_last,

  output logic [15:0]               plane_read,
  output logic [15:0]               plane_write,
  output logic [RANGE_W-1:0]        plane_address,
  output logic [3:0]                update,
  output logic                      accumulate,
  output logic signed [19:0]        rotated_i,
  output logic signed [19:0]        rotated_q,

  output logic                      final_valid,
  output logic [1:0]                final_plane,
  output logic [1:0]                final_tx,
  output logic                      active,
  output logic                      frame_written
);

  localparam logic [RANGE_W-1:0] LAST_RANGE = RANGE_W'(2 * LANES - 1);

  // --------------------------------------------------------------------------
  // Bin capture and phase per hypothesis
  // --------------------------------------------------------------------------

  logic                      capture_clk;
  logic signed [18:0]        sample_i;
  logic signed [18:0]        sample_q;
  logic [1:0]                tx;
  logic                      first;
  logic                      last;
  logic                      frame_end;
  logic [5:0]                period;
  logic [3:0][15:0]          phase;

  cor_icg u_capture_icg (
    .clk       (clk),
    .enable    (bin_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // The phase p x DSTEP_d is accumulated, so it advances once at the first
  // bin of each period and restarts at the first period of a frame.
  always_ff @(posedge capture_clk) begin
    sample_i      <= bin_i;
    sample_q      <= bin_q;
    tx            <= bin_tx;
    plane_address <= bin_range;
    first         <= bin_first;
    last          <= bin_last;
    frame_end     <= bin_last && bin_tx == 2'd3 && bin_range == LAST_RANGE;
    period        <= bin_period;
    for (int d = 0; d < 4; d++) begin
      if (bin_first) begin
        phase[d] <= '0;
      end else if (bin_period != period) begin
        phase[d] <= phase[d] + cfg_dstep[16*d +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence, one hypothesis per cycle
  // --------------------------------------------------------------------------

  // Cycles after the capture: twiddle index 1-4, plane read 2-5,
  // write-back 5-8, final value to the power unit 6-9.
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (bin_valid) begin
      step <= 4'd1;
    end else if (step == 4'd9) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  logic [1:0] twiddle_plane;
  logic [1:0] read_plane;
  logic [1:0] write_plane;

  assign twiddle_plane = 2'(step - 4'd1);
  assign read_plane    = 2'(step - 4'd2);
  assign write_plane   = 2'(step - 4'd5);
  assign final_plane   = 2'(step - 4'd6);

  always_comb begin
    plane_read  = '0;
    plane_write = '0;
    update      = '0;
    if (step >= 4'd2 && step <= 4'd5 && !first) begin
      plane_read[{read_plane, tx}] = 1'b1;
    end
    if (step >= 4'd5 && step <= 4'd8) begin
      plane_write[{write_plane, tx}] = 1'b1;
      update[tx]                     = 1'b1;
    end
  end

  assign accumulate    = !first;
  assign final_valid   = step >= 4'd6 && last;
  assign final_tx      = tx;
  assign active        = step != '0;
  assign frame_written = step == 4'd9 && frame_end;

  // --------------------------------------------------------------------------
  // Twiddle
  // --------------------------------------------------------------------------

  logic               arith_clk;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  cor_icg u_arith_icg (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (arith_clk)
  );

  cor_twiddle u_twiddle (
    .clk    (arith_clk),
    .index  (phase[twiddle_plane][15:8]),
    .cosine (cosine),
    .sine   (sine)
  );

  // --------------------------------------------------------------------------
  // Complex multiplier, partial products
  // --------------------------------------------------------------------------

  // Each 19x16 product is split at bit 8 of the twiddle, so the stage holds
  // two 19x8 products and the next stage adds them.
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [26:0] i_cos_high;
  logic signed [26:0] i_cos_low;
  logic signed [26:0] q_sin_high;
  logic signed [26:0] q_sin_low;
  logic signed [26:0] q_cos_high;
  logic signed [26:0] q_cos_low;
  logic signed [26:0] i_sin_high;
  logic signed [26:0] i_sin_low;

  assign cosine_high = cosine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_high   = sine[15:8];
  assign sine_low    = {1'b0, sine[7:0]};

  always_ff @(posedge arith_clk) begin
    i_cos_high <= sample_i * cosine_high;
    i_cos_low  <= sample_i * cosine_low;
    q_sin_high <= sample_q * sine_high;
    q_sin_low  <= sample_q * sine_low;
    q_cos_high <= sample_q * cosine_high;
    q_cos_low  <= sample_q * cosine_low;
    i_sin_high <= sample_i * sine_high;
    i_sin_low  <= sample_i * sine_low;
  end

  // --------------------------------------------------------------------------
  // Complex multiplier, sum and rounding
  // --------------------------------------------------------------------------

  always_ff @(posedge arith_clk) begin
    rotated_i <= 20'(((35'(i_cos_high) <<< 8) + 35'(i_cos_low)
                      + (35'(q_sin_high) <<< 8) + 35'(q_sin_low) + 35'sd8192) >>> 14);
    rotated_q <= 20'(((35'(q_cos_high) <<< 8) + 35'(q_cos_low)
                      - (35'(i_sin_high) <<< 8) - 35'(i_sin_low) + 35'sd8192) >>> 14);
  end

endmodule
