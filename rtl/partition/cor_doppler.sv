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
  logic signed [20:0]        triple_i;
  logic signed [20:0]        triple_q;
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
  // Complex multiplier, carry-save stage
  // --------------------------------------------------------------------------

  // The twiddles are taken in radix-4 digits, the top one signed, so every
  // row is 0, z, 2z or 3z shifted, or its complement. Each complemented row
  // needs +4^k, which goes into a correction row. The rounding constant
  // 8192 takes bit 13, which no correction uses.
  localparam int WIDTH = 35;

  logic [WIDTH-1:0]             times_one_i;
  logic [WIDTH-1:0]             times_one_q;
  logic [WIDTH-1:0]             times_three_i;
  logic [WIDTH-1:0]             times_three_q;
  logic [7:0]                   cos_negative;
  logic [7:0]                   sin_negative;
  logic [17:0][WIDTH-1:0]       rows_i;
  logic [17:0][WIDTH-1:0]       rows_q;

  assign times_one_i   = WIDTH'(sample_i);
  assign times_one_q   = WIDTH'(sample_q);
  assign times_three_i = WIDTH'(triple_i);
  assign times_three_q = WIDTH'(triple_q);

  function automatic logic [WIDTH-1:0] multiple(input logic [1:0]       magnitude,
                                                input logic [WIDTH-1:0] one,
                                                input logic [WIDTH-1:0] three);
    case (magnitude)
      2'd0:    multiple = '0;
      2'd1:    multiple = one;
      2'd2:    multiple = one << 1;
      default: multiple = three;
    endcase
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic [1:0] cos_digit;
    logic [1:0] sin_digit;
    logic [1:0] cos_magnitude;
    logic [1:0] sin_magnitude;

    assign cos_digit = cosine[2*k+1:2*k];
    assign sin_digit = sine[2*k+1:2*k];

    if (k == 7) begin : g_top
      assign cos_negative[k] = cos_digit[1];
      assign sin_negative[k] = sin_digit[1];
      assign cos_magnitude   = cos_digit[0] ? 2'd1 : {cos_digit[1], 1'b0};
      assign sin_magnitude   = sin_digit[0] ? 2'd1 : {sin_digit[1], 1'b0};
    end else begin : g_low
      assign cos_negative[k] = 1'b0;
      assign sin_negative[k] = 1'b0;
      assign cos_magnitude   = cos_digit;
      assign sin_magnitude   = sin_digit;
    end

    // z_I c + z_Q s
    assign rows_i[k]   = (cos_negative[k] ? ~multiple(cos_magnitude, times_one_i, times_three_i)
                                          :  multiple(cos_magnitude, times_one_i, times_three_i)) << (2 * k);
    assign rows_i[8+k] = (sin_negative[k] ? ~multiple(sin_magnitude, times_one_q, times_three_q)
                                          :  multiple(sin_magnitude, times_one_q, times_three_q)) << (2 * k);

    // z_Q c - z_I s
    assign rows_q[k]   = (cos_negative[k] ? ~multiple(cos_magnitude, times_one_q, times_three_q)
                                          :  multiple(cos_magnitude, times_one_q, times_three_q)) << (2 * k);
    assign rows_q[8+k] = (sin_negative[k] ?  multiple(sin_magnitude, times_one_i, times_three_i)
                                          : ~multiple(sin_magnitude, times_one_i, times_three_i)) << (2 * k);
  end

  assign rows_i[16] = WIDTH'({cos_negative[7], 14'h2000});
  assign rows_i[17] = WIDTH'({sin_negative[7], 14'h0000});
  assign rows_q[16] = WIDTH'({cos_negative[7], 14'h2000});
  assign rows_q[17] = WIDTH'({!sin_negative[7], 14'h1555});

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
