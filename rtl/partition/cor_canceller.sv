// ============================================================================
// cor_canceller.sv : sidelobe cancellation steps and threshold test
// ============================================================================

module cor_canceller #(
  parameter int LANES   = 64,
  parameter int RANGE_W = $clog2(2 * LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      frm_start,
  input  logic [2:0]                cfg_steps,
  input  logic [1:0]                cfg_sl_scale,
  input  logic [15:0]               cfg_fa_const,

  // Doppler accumulator and power unit
  input  logic                      frame_written,
  input  logic                      doppler_active,
  input  logic                      power_idle,
  input  logic [31:0]               peak_power,
  input  logic [1:0]                peak_plane,
  input  logic [1:0]                peak_tx,
  input  logic [RANGE_W-1:0]        peak_range,
  input  logic [42:0]               power_sum,
  output logic                      power_clear,
  output logic                      feed_valid,
  output logic                      feed_high,
  output logic [1:0]                feed_plane,
  output logic [RANGE_W-1:0]        feed_range,

  // planes
  output logic [15:0]               plane_read,
  output logic [15:0]               plane_write,
  output logic [RANGE_W-1:0]        address_low,
  output logic [RANGE_W-1:0]        address_high,
  output logic [3:0]                update,
  output logic [3:0]                zero,
  output logic [1:0][63:0]          subtract,
  input  logic [3:0][63:0]          plane_data,

  // sidelobe table
  output logic                      table_read,
  output logic [6:0]                table_address,
  input  logic [3:0][63:0]          table_data,

  // target list
  output logic                      target_push,
  output logic                      target_pad,
  output logic [1:0]                target_plane,
  output logic [1:0]                target_tx,
  output logic [RANGE_W-1:0]        target_range,
  output logic [31:0]               target_power,
  output logic [63:0]               target_value,
  output logic [3:0]                target_count,

  output logic                      running,
  output logic                      done
);

  // A plane pass reads A_d at cycle 0, issues range r at cycle 2 r + 1 and
  // writes its last range back at cycle 4 LANES + 6. The pass length keeps
  // the next pass's A_d read off the address registers of the last writes.
  localparam int PASS_CYCLES = 4 * LANES + 6;
  localparam int CYCLE_W     = $clog2(PASS_CYCLES);
  localparam int ISSUE_END   = 4 * LANES;
  localparam int STAGES      = 7;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ACQUIRE,
    DRAIN,
    TEST,
    STEP,
    PAD
  } state_t;

  state_t             state;
  logic [4:0]         test_count;
  logic [1:0]         plane;
  logic [CYCLE_W-1:0] cycle;
  logic [3:0]         pad_count;
  logic               settled;
  logic               limit;
  logic               pass;
  logic [STAGES-1:0]  token_valid;
  logic [58:0]        threshold;
  logic [46:0]        peak_scaled;

  assign settled = power_idle && !doppler_active && !(|token_valid);
  assign limit   = target_count == {1'b0, cfg_steps} + 4'd1;
  // A silent frame (peak power zero) takes no step, though 0 >= 0.
  assign pass    = (peak_scaled != '0) && ({12'd0, peak_scaled} >= threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      target_count <= '0;
      test_count   <= '0;
      plane        <= '0;
      cycle        <= '0;
      pad_count    <= '0;
    end else if (frm_start) begin
      state        <= ACQUIRE;
      target_count <= '0;
    end else begin
      case (state)
        ACQUIRE: begin
          if (frame_written) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (settled && limit) begin
            state     <= PAD;
            pad_count <= target_count;
          end else if (settled) begin
            state      <= TEST;
            test_count <= '0;
          end
        end
        TEST: begin
          if (test_count != 5'd16) begin
            test_count <= test_count + 5'd1;
          end else if (pass) begin
            state <= STEP;
            plane <= '0;
            cycle <= '0;
          end else begin
            state     <= PAD;
            pad_count <= target_count;
          end
        end
        STEP: begin
          if (cycle != CYCLE_W'(PASS_CYCLES - 1)) begin
            cycle <= cycle + 1'b1;
          end else begin
            cycle <= '0;
            plane <= plane + 2'd1;
            if (plane == 2'd3) begin
              state        <= DRAIN;
              target_count <= target_count + 4'd1;
            end
          end
        end
        PAD: begin
          if (pad_count == 4'd8) begin
            state <= IDLE;
          end else begin
            pad_count <= pad_count + 4'd1;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  assign running     = state != IDLE;
  assign done        = state == PAD && pad_count == 4'd8;
  assign target_pad  = state == PAD && pad_count != 4'd8;
  assign power_clear = state == TEST && test_count == 5'd16 && pass;

  // --------------------------------------------------------------------------
  // Threshold test, 512 LANES peak >= FA_CONST SUM
  // --------------------------------------------------------------------------

  // FA_CONST x SUM is formed one bit of FA_CONST per cycle, most
  // significant first.
  logic test_clk;

  cor_icg u_test_icg (
    .clk       (clk),
    .enable    (state == DRAIN || (state == TEST && test_count != 5'd16)),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  logic [15:0] factor;

  always_ff @(posedge test_clk) begin
    if (state == DRAIN) begin
      threshold   <= '0;
      peak_scaled <= 47'(peak_power) * 47'(512 * LANES);
      factor      <= cfg_fa_const;
    end else begin
      threshold <= (threshold << 1) + (factor[15] ? 59'(power_sum) : 59'd0);
      factor    <= factor << 1;
    end
  end

  // --------------------------------------------------------------------------
  // Target of the step
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (power_clear) begin
      target_plane <= peak_plane;
      target_tx    <= peak_tx;
      target_range <= peak_range;
      target_power <= peak_power;
    end
  end

  // A_d is read when the pass of plane d starts, since plane d is not yet
  // changed by the step at that time.
  logic        value_load;
  logic        value_clk;
  logic [31:0] value_i;
  logic [31:0] value_q;
  logic [33:0] triple_i;
  logic [33:0] triple_q;

  assign value_load   = state == STEP && cycle == CYCLE_W'(3);
  assign target_push  = value_load && plane == target_plane;
  assign target_value = plane_data[target_tx];

  cor_icg u_value_icg (
    .clk       (clk),
    .enable    (value_load),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_i  <= target_value[31:0];
    value_q  <= target_value[63:32];
    triple_i <= 34'($signed(target_value[31:0])) + (34'($signed(target_value[31:0])) << 1);
    triple_q <= 34'($signed(target_value[63:32])) + (34'($signed(target_value[63:32])) << 1);
  end

  // --------------------------------------------------------------------------
  // Range tokens
  // --------------------------------------------------------------------------

  // Stage 0 reads the sidelobe word, stage 1 takes its byte and requests the
  // reads of transmitters 0-1, stage 2 those of 2-3. Stages 4 and 5 write
  // back, stages 5 and 6 feed the power unit.
  logic                            issue;
  logic [RANGE_W-1:0]              issue_range;
  logic [7:0]                      offset;
  logic [STAGES-1:0][RANGE_W-1:0]  token_range;
  logic [STAGES-1:0][1:0]          token_plane;
  logic [1:0][2:0]                 token_byte;

  assign issue         = state == STEP && cycle[0] && cycle < CYCLE_W'(ISSUE_END);
  assign issue_range   = RANGE_W'(cycle >> 1);
  assign offset        = 8'(issue_range) + 8'd128 - 8'(target_range);
  assign table_read    = issue;
  assign table_address = {target_tx, offset[7:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_range <= {token_range[STAGES-2:0], issue_range};
    token_plane <= {token_plane[STAGES-2:0], plane};
    token_byte  <= {token_byte[0], offset[2:0]};
  end

  // --------------------------------------------------------------------------
  // Plane requests
  // --------------------------------------------------------------------------

  logic [3:0] peak_column;

  assign peak_column = 4'b0001 << target_tx;

  always_comb begin
    plane_read  = '0;
    plane_write = '0;
    update      = '0;
    zero        = '0;
    if (state == STEP && cycle == '0) begin
      plane_read[4*plane +: 4] = peak_column;
    end
    if (token_valid[1]) begin
      plane_read[4*token_plane[1] +: 4] = 4'b0011;
    end
    if (token_valid[2]) begin
      plane_read[4*token_plane[2] +: 4] = 4'b1100;
    end
    if (token_valid[4]) begin
      plane_write[4*token_plane[4] +: 4] = 4'b0011;
      update                             = 4'b0011;
      if (token_range[4] == target_range) begin
        zero = peak_column & 4'b0011;
      end
    end
    if (token_valid[5]) begin
      plane_write[4*token_plane[5] +: 4] = 4'b1100;
      update                             = 4'b1100;
      if (token_range[5] == target_range) begin
        zero = peak_column & 4'b1100;
      end
    end
  end

  // Tokens occupy stages of one parity only, so stages 1 and 4 (or 2 and 5)
  // never want an address register in the same cycle.
  always_comb begin
    if (token_valid[1]) begin
      address_low = token_range[1];
    end else if (token_valid[4]) begin
      address_low = token_range[4];
    end else begin
      address_low = target_range;
    end
    if (token_valid[2]) begin
      address_high = token_range[2];
    end else if (token_valid[5]) begin
      address_high = token_range[5];
    end else begin
      address_high = target_range;
    end
  end

  assign feed_valid = token_valid[5] || token_valid[6];
  assign feed_high  = token_valid[6];
  assign feed_plane = token_valid[6] ? token_plane[6] : token_plane[5];
  assign feed_range = token_valid[6] ? token_range[6] : token_range[5];

  // --------------------------------------------------------------------------
  // Sidelobe bytes
  // --------------------------------------------------------------------------

  logic [3:0][7:0] sidelobe;

  always_ff @(posedge clk) begin
    if (token_valid[1]) begin
      for (int t = 0; t < 4; t++) begin
        sidelobe[t] <= table_data[t][8*token_byte[1] +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier, carry-save stage
  // --------------------------------------------------------------------------

  // A_d x S for a pair of transmitters per cycle, 0-1 then 2-3. S is taken
  // in radix-4 digits, the top one signed, so every row is 0, A, 2A or 3A
  // shifted, or its complement with +64 in a correction row.
  localparam int WIDTH = 40;

  logic                        arith_clk;
  logic [1:0][7:0]             pair;
  logic [1:0][WIDTH-1:0]       times_one;
  logic [1:0][WIDTH-1:0]       times_three;
  logic [1:0][1:0][WIDTH-1:0]  held_sum;
  logic [1:0][1:0][WIDTH-1:0]  held_carry;

  assign pair           = token_valid[3] ? sidelobe[3:2] : sidelobe[1:0];
  assign times_one[0]   = WIDTH'($signed(value_i));
  assign times_one[1]   = WIDTH'($signed(value_q));
  assign times_three[0] = WIDTH'($signed(triple_i));
  assign times_three[1] = WIDTH'($signed(triple_q));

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

  cor_icg u_arith_icg (
    .clk       (clk),
    .enable    (|token_valid[4:2]),
    .scan_en   (scan_en),
    .gated_clk (arith_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic [1:0] top_magnitude;
    logic       top_negative;

    assign top_negative  = pair[k][7];
    assign top_magnitude = pair[k][6] ? 2'd1 : {pair[k][7], 1'b0};

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [4:0][WIDTH-1:0] rows;
      logic [WIDTH-1:0]      partial_sum;
      logic [WIDTH-1:0]      partial_carry;

      for (genvar j = 0; j < 3; j++) begin : g_digit
        assign rows[j] = multiple(pair[k][2*j+1:2*j], times_one[c], times_three[c]) << (2 * j);
      end

      assign rows[3] = (top_negative ? ~multiple(top_magnitude, times_one[c], times_three[c])
                                     :  multiple(top_magnitude, times_one[c], times_three[c])) << 6;
      assign rows[4] = WIDTH'({top_negative, 6'd0});

      cor_carry_save #(
        .ROWS  (5),
        .WIDTH (WIDTH)
      ) u_tree (
        .rows  (rows),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      always_ff @(posedge arith_clk) begin
        held_sum[k][c]   <= partial_sum;
        held_carry[k][c] <= partial_carry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier, sum and rounding
  // --------------------------------------------------------------------------

  // Bits 39:7 of A_d S + 2^(k-1) are kept, k = SL_SCALE + 7 being at
  // least 7.
  logic [WIDTH-1:0]      rounding;
  logic [1:0][1:0][32:0] product;

  assign rounding = WIDTH'(64) << cfg_sl_scale;

  always_ff @(posedge arith_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 2; c++) begin
        product[k][c] <= 33'((held_sum[k][c] + held_carry[k][c] + rounding) >> 7);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_subtract
    assign subtract[k] = {32'($signed(product[k][1]) >>> cfg_sl_scale),
                          32'($signed(product[k][0]) >>> cfg_sl_scale)};
  end

endmodule
