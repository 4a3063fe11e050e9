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
  logic [20:0]               triple_i;
  logic [20:0]               triple_q;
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
    triple_i      <= 21'(bin_i) + (21'(bin_i) <<< 1);
    triple_q      <= 21'(bin_q) + (21'(bin_q) <<< 1);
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

  // Cycles after the capture: twiddle index 1-4, plane read 4-7, write-back
  // and power feed 7-10. The power unit takes its feed one cycle ahead of
  // the written value.
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (bin_valid) begin
      step <= 4'd1;
    end else if (step == 4'd10) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  logic [1:0] twiddle_plane;
  logic [1:0] read_plane;
  logic [1:0] write_plane;
  logic       writing;

  assign twiddle_plane = 2'(step - 4'd1);
  assign read_plane    = 2'(step - 4'd4);
  assign write_plane   = 2'(step - 4'd7);
  assign writing       = step >= 4'd7 && step <= 4'd10;

  always_comb begin
    plane_read  = '0;
    plane_write = '0;
    if (step >= 4'd4 && step <= 4'd7 && !first) begin
      plane_read[{read_plane, tx}] = 1'b1;
    end
    if (writing) begin
      plane_write[{write_plane, tx}] = 1'b1;
    end
  end

  // The write-back enables drive a whole 64-bit write register each, so
  // they come straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        update[t] <= step >= 4'd6 && step <= 4'd9 && tx == 2'(t);
      end
    end
  end

  assign accumulate    = !first;
  assign final_valid   = writing && last;
  assign final_plane   = write_plane;
  assign final_tx      = tx;
  assign active        = step != '0;
  assign frame_written = step == 4'd10 && frame_end;

  // --------------------------------------------------------------------------
  // Twiddle
  // --------------------------------------------------------------------------

  logic               arith_clk;
  logic [7:0]         twiddle_index;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  cor_icg u_arith_icg (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (arith_clk)
  );

  always_ff @(posedge arith_clk) begin
    twiddle_index <= phase[twiddle_plane][15:8];
  end

  cor_twiddle u_twiddle (
    .clk    (arith_clk),
    .index  (twiddle_index),
    .cosine (cosine),
    .sine   (sine)
  );

  // --------------------------------------------------------------------------
  // Complex multiplier, partial products
  // --------------------------------------------------------------------------

  // The twiddles are taken in radix-4 digits, the top one signed, so every
  // row is 0, z, 2z or 3z shifted, or its complement. Each complemented row
  // needs +4^k, which goes into a correction row. The rounding constant
  // 8192 takes bit 13, which no correction uses.
  localparam int PART_W = 21;
  localparam int WIDTH  = 35;

  function automatic logic [PART_W-1:0] multiple(input logic [1:0]        magnitude,
                                                 input logic [PART_W-1:0] one,
                                                 input logic [PART_W-1:0] three);
    case (magnitude)
      2'd0:    multiple = '0;
      2'd1:    multiple = one;
      2'd2:    multiple = one << 1;
      default: multiple = three;
    endcase
  endfunction

  logic [PART_W-1:0]          times_one_i;
  logic [PART_W-1:0]          times_one_q;
  logic [7:0][1:0]            cos_magnitude;
  logic [7:0][1:0]            sin_magnitude;
  logic                       cos_negative;
  logic                       sin_negative;
  logic [15:0][PART_W-1:0]    part_i;
  logic [15:0][PART_W-1:0]    part_q;
  logic                       part_cos_negative;
  logic                       part_sin_negative;

  assign times_one_i  = PART_W'(sample_i);
  assign times_one_q  = PART_W'(sample_q);
  assign cos_negative = cosine[15];
  assign sin_negative = sine[15];

  for (genvar k = 0; k < 7; k++) begin : g_digit
    assign cos_magnitude[k] = cosine[2*k+1:2*k];
    assign sin_magnitude[k] = sine[2*k+1:2*k];
  end

  assign cos_magnitude[7] = cosine[14] ? 2'd1 : {cosine[15], 1'b0};
  assign sin_magnitude[7] = sine[14] ? 2'd1 : {sine[15], 1'b0};

  // Rows 0-7 take the cosine digits, rows 8-15 the sine digits. Only the
  // top digit can be negative.
  always_ff @(posedge arith_clk) begin
    for (int k = 0; k < 7; k++) begin
      part_i[k]   <= multiple(cos_magnitude[k], times_one_i, triple_i);
      part_i[8+k] <= multiple(sin_magnitude[k], times_one_q, triple_q);
      part_q[k]   <= multiple(cos_magnitude[k], times_one_q, triple_q);
      part_q[8+k] <= ~multiple(sin_magnitude[k], times_one_i, triple_i);
    end
    part_i[7]         <= cos_negative ? ~multiple(cos_magnitude[7], times_one_i, triple_i)
                                      :  multiple(cos_magnitude[7], times_one_i, triple_i);
    part_i[15]        <= sin_negative ? ~multiple(sin_magnitude[7], times_one_q, triple_q)
                                      :  multiple(sin_magnitude[7], times_one_q, triple_q);
    part_q[7]         <= cos_negative ? ~multiple(cos_magnitude[7], times_one_q, triple_q)
                                      :  multiple(cos_magnitude[7], times_one_q, triple_q);
    part_q[15]        <= sin_negative ?  multiple(sin_magnitude[7], times_one_i, triple_i)
                                      : ~multiple(sin_magnitude[7], times_one_i, triple_i);
    part_cos_negative <= cos_negative;
    part_sin_negative <= sin_negative;
  end

  // --------------------------------------------------------------------------
  // Complex multiplier, carry-save stage
  // --------------------------------------------------------------------------

  logic [17:0][WIDTH-1:0] rows_i;
  logic [17:0][WIDTH-1:0] rows_q;

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign rows_i[k]   = WIDTH'($signed(part_i[k])) << (2 * k);
    assign rows_i[8+k] = WIDTH'($signed(part_i[8+k])) << (2 * k);
    assign rows_q[k]   = WIDTH'($signed(part_q[k])) << (2 * k);
    assign rows_q[8+k] = WIDTH'($signed(part_q[8+k])) << (2 * k);
  end

  assign rows_i[16] = WIDTH'({part_cos_negative, 14'h2000});
  assign rows_i[17] = WIDTH'({part_sin_negative, 14'h0000});
  assign rows_q[16] = WIDTH'({part_cos_negative, 14'h2000});
  assign rows_q[17] = WIDTH'({!part_sin_negative, 14'h1555});

  logic [WIDTH-1:0] partial_sum_i;
  logic [WIDTH-1:0] partial_carry_i;
  logic [WIDTH-1:0] partial_sum_q;
  logic [WIDTH-1:0] partial_carry_q;
  logic [WIDTH-1:0] held_sum_i;
  logic [WIDTH-1:0] held_carry_i;
  logic [WIDTH-1:0] held_sum_q;
  logic [WIDTH-1:0] held_carry_q;

  cor_carry_save #(
    .ROWS  (18),
    .WIDTH (WIDTH)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (partial_sum_i),
    .carry (partial_carry_i)
  );

  cor_carry_save #(
    .ROWS  (18),
    .WIDTH (WIDTH)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (partial_sum_q),
    .carry (partial_carry_q)
  );

  always_ff @(posedge arith_clk) begin
    held_sum_i   <= partial_sum_i;
    held_carry_i <= partial_carry_i;
    held_sum_q   <= partial_sum_q;
    held_carry_q <= partial_carry_q;
  end

  // --------------------------------------------------------------------------
  // Complex multiplier, final sum
  // --------------------------------------------------------------------------

  always_ff @(posedge arith_clk) begin
    rotated_i <= 20'($signed(held_sum_i + held_carry_i) >>> 14);
    rotated_q <= 20'($signed(held_sum_q + held_carry_q) >>> 14);
  end

endmodule
