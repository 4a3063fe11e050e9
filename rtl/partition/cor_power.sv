// ============================================================================
// cor_power.sv : bin power, peak search and power sum
// ============================================================================

module cor_power #(
  parameter int RANGE_W = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,
  input  logic [4:0]                cfg_pshift,

  // lane 0 takes an even transmitter, lane 1 the odd one beside it, and
  // the values follow their feed by one cycle
  input  logic [1:0]                feed_valid,
  input  logic                      feed_high,
  input  logic [1:0]                feed_plane,
  input  logic [RANGE_W-1:0]        feed_range,
  input  logic [3:0][63:0]          values,

  output logic                      idle,
  output logic [31:0]               peak_power,
  output logic [1:0]                peak_plane,
  output logic [1:0]                peak_tx,
  output logic [RANGE_W-1:0]        peak_range,
  output logic [42:0]               power_sum
);

  // A bin index {d, t, r} orders the bins as 8 LANES d + 2 LANES t + r.
  localparam int INDEX_W = RANGE_W + 4;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Component rounded at bit PSHIFT and saturated to 16 bits, from the value
  // shifted with one guard bit. The rounding constant is replaced by the
  // guard bit, which gives the same floor((v + 2^(h-1)) / 2^h).
  function automatic logic [15:0] saturate(input logic [32:0] shifted);
    logic [31:0] whole;
    logic        round_bit;
    logic        above;
    logic        below;
    whole     = shifted[32:1];
    round_bit = shifted[0];
    above     = !whole[31] && (|whole[30:15] || (&whole[14:0] && round_bit));
    below     = whole[31] && !(&whole[30:15]);
    if (above) begin
      saturate = 16'h7FFF;
    end else if (below) begin
      saturate = 16'h8000;
    end else begin
      saturate = whole[15:0] + 16'(round_bit);
    end
  endfunction

  function automatic logic better(input logic [31:0]        power_a,
                                  input logic [INDEX_W-1:0] index_a,
                                  input logic [31:0]        power_b,
                                  input logic [INDEX_W-1:0] index_b);
    better = power_a > power_b || (power_a == power_b && index_a < index_b);
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // The feed comes one cycle ahead of its values, so the lane selects are
  // flops of their own.
  logic [1:0] take_valid;
  logic [1:0] shift_valid;
  logic [1:0] scaled_valid;
  logic [1:0] square_valid;
  logic [1:0] power_valid;
  logic [1:0] pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid   <= '0;
      shift_valid  <= '0;
      scaled_valid <= '0;
      square_valid <= '0;
      power_valid  <= '0;
      pair_valid   <= '0;
    end else begin
      take_valid   <= feed_valid;
      shift_valid  <= take_valid;
      scaled_valid <= shift_valid;
      square_valid <= scaled_valid;
      power_valid  <= square_valid;
      pair_valid   <= power_valid;
    end
  end

  assign idle = !(|{take_valid, shift_valid, scaled_valid, square_valid, power_valid, pair_valid});

  logic pipe_clk;

  cor_icg u_pipe_icg (
    .clk       (clk),
    .enable    (|{feed_valid, take_valid, shift_valid, scaled_valid, square_valid, power_valid}),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Lanes: shift, saturation, partial squares, power
  // --------------------------------------------------------------------------

  logic [1:0][31:0]        lane_power;
  logic [1:0][INDEX_W-1:0] lane_index;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                     take_high;
    logic [63:0]              value;
    logic [INDEX_W-1:0]       take_index;
    logic [1:0][32:0]         shifted;
    logic [INDEX_W-1:0]       shift_index;
    logic [1:0][15:0]         scaled;
    logic [INDEX_W-1:0]       scaled_index;
    logic [1:0][14:0]         high_high;
    logic [1:0][15:0]         high_low;
    logic [1:0][15:0]         low_low;
    logic [INDEX_W-1:0]       square_index;
    logic [31:0]              total;

    // One select copy per lane, kept apart by synthesis
    (* keep *)
    always_ff @(posedge pipe_clk) begin
      take_high <= feed_high;
    end

    assign value = values[{take_high, 1'(lane)}];

    always_ff @(posedge pipe_clk) begin
      take_index   <= {feed_plane, feed_high, 1'(lane), feed_range};
      shifted[0]   <= 33'($signed({value[31:0], 1'b0}) >>> cfg_pshift);
      shifted[1]   <= 33'($signed({value[63:32], 1'b0}) >>> cfg_pshift);
      shift_index  <= take_index;
      scaled[0]    <= saturate(shifted[0]);
      scaled[1]    <= saturate(shifted[1]);
      scaled_index <= shift_index;
    end

    // Each square is split into bytes, u = 256 h + l with h signed.
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [7:0] high;
      logic signed [8:0] low;

      assign high = scaled[c][15:8];
      assign low  = {1'b0, scaled[c][7:0]};

      always_ff @(posedge pipe_clk) begin
        high_high[c] <= high * high;
        high_low[c]  <= high * low;
        low_low[c]   <= low * low;
      end
    end

    always_ff @(posedge pipe_clk) begin
      square_index <= scaled_index;
    end

    // The sum is below 2^32, so it is formed modulo 2^32.
    assign total = (32'(high_high[0]) << 16) + (32'($signed(high_low[0])) << 9) + 32'(low_low[0])
                 + (32'(high_high[1]) << 16) + (32'($signed(high_low[1])) << 9) + 32'(low_low[1]);

    always_ff @(posedge pipe_clk) begin
      lane_power[lane] <= total;
      lane_index[lane] <= square_index;
    end
  end

  // --------------------------------------------------------------------------
  // Pair of lanes
  // --------------------------------------------------------------------------

  logic [31:0]        pair_power;
  logic [INDEX_W-1:0] pair_index;
  logic [32:0]        pair_sum;

  always_ff @(posedge pipe_clk) begin
    if (power_valid == 2'b10 ||
        (power_valid == 2'b11 && better(lane_power[1], lane_index[1], lane_power[0], lane_index[0]))) begin
      pair_power <= lane_power[1];
      pair_index <= lane_index[1];
    end else begin
      pair_power <= lane_power[0];
      pair_index <= lane_index[0];
    end
    pair_sum <= (power_valid[0] ? 33'(lane_power[0]) : 33'd0)
              + (power_valid[1] ? 33'(lane_power[1]) : 33'd0);
  end

  // --------------------------------------------------------------------------
  // Peak and sum
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] peak_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      peak_power <= '0;
      peak_index <= '1;
      power_sum  <= '0;
    end else if (|pair_valid) begin
      if (better(pair_power, pair_index, peak_power, peak_index)) begin
        peak_power <= pair_power;
        peak_index <= pair_index;
      end
      power_sum <= power_sum + 43'(pair_sum);
    end
  end

  assign {peak_plane, peak_tx, peak_range} = peak_index;

endmodule
