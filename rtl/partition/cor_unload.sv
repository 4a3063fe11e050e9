// ============================================================================
// cor_unload.sv : lane shadow unload towards the Doppler accumulator
// ============================================================================

module cor_unload #(
  parameter int LANES   = 64,
  parameter int RANGE_W = $clog2(2 * LANES),
  parameter int GROUPS  = LANES / 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   frame_start,
  input  logic                   pass_end,
  input  logic [5:0]             periods,
  input  logic [LANES-1:0][18:0] sum_i,
  input  logic [LANES-1:0][18:0] sum_q,

  output logic                   bin_valid,
  output logic signed [18:0]     bin_i,
  output logic signed [18:0]     bin_q,
  output logic [1:0]             bin_tx,
  output logic [RANGE_W-1:0]     bin_range,
  output logic [5:0]             bin_period,
  output logic                   bin_first,
  output logic                   bin_last,
  output logic                   frame_end
);

  // ==========================================================================
  // Bin sequencing
  // ==========================================================================

  // One bin leaves every 16 cycles. The group stage samples the shadows in
  // slot 0 and the output stage takes the group in slot 1. A pass is
  // unloaded before the lanes reload their shadows, since 16 LANES is at
  // most 1024.
  logic       active;
  logic [5:0] lane;
  logic [3:0] slot;
  logic [2:0] pass;
  logic [5:0] period;
  logic       capture;
  logic       emit;
  logic       pass_done;
  logic       lane_step;
  logic       group_step;

  assign capture    = active && (slot == 4'd0);
  assign emit       = active && (slot == 4'd1);
  assign pass_done  = emit && (lane == 6'(LANES - 1));
  assign lane_step  = active && (slot == 4'd15);
  assign group_step = lane_step && (lane[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      lane   <= 6'd0;
      slot   <= 4'd0;
    end else if (pass_end) begin
      active <= 1'b1;
      lane   <= 6'd0;
      slot   <= 4'd0;
    end else if (active) begin
      slot <= slot + 4'd1;
      if (slot == 4'd15) begin
        lane <= lane + 6'd1;
        if (lane == 6'(LANES - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass   <= 3'd0;
      period <= 6'd0;
    end else if (frame_start) begin
      pass   <= 3'd0;
      period <= 6'd0;
    end else if (pass_done) begin
      pass <= pass + 3'd1;
      if (pass == 3'd7) begin
        period <= period + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Group stage
  // ==========================================================================

  logic                    group_clk;
  logic [GROUPS-1:0][18:0] group_next_i;
  logic [GROUPS-1:0][18:0] group_next_q;
  logic [GROUPS-1:0][18:0] group_i;
  logic [GROUPS-1:0][18:0] group_q;

  cor_icg u_group_icg (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  // Each group keeps its own one-hot copy of lane[2:0], so a select flop
  // drives the shadows of one group only.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] lane_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_select <= 8'd1;
      end else if (pass_end) begin
        lane_select <= 8'd1;
      end else if (lane_step) begin
        lane_select <= {lane_select[6:0], lane_select[7]};
      end
    end

    always_comb begin
      group_next_i[g] = '0;
      group_next_q[g] = '0;
      for (int k = 0; k < 8; k++) begin
        group_next_i[g] = group_next_i[g] | (sum_i[8 * g + k] & {19{lane_select[k]}});
        group_next_q[g] = group_next_q[g] | (sum_q[8 * g + k] & {19{lane_select[k]}});
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_i <= group_next_i;
    group_q <= group_next_q;
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic              bin_clk;
  logic [GROUPS-1:0] group_select;
  logic [18:0]       bin_next_i;
  logic [18:0]       bin_next_q;

  // One-hot copy of lane[5:3]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_select <= GROUPS'(1);
    end else if (pass_end) begin
      group_select <= GROUPS'(1);
    end else if (group_step) begin
      group_select <= {group_select[GROUPS-2:0], group_select[GROUPS-1]};
    end
  end

  always_comb begin
    bin_next_i = '0;
    bin_next_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      bin_next_i = bin_next_i | (group_i[g] & {19{group_select[g]}});
      bin_next_q = bin_next_q | (group_q[g] & {19{group_select[g]}});
    end
  end

  cor_icg u_bin_icg (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_i      <= bin_next_i;
    bin_q      <= bin_next_q;
    bin_tx     <= pass[2:1];
    bin_range  <= pass[0] ? RANGE_W'(LANES + int'(lane)) : RANGE_W'(lane);
    bin_period <= period;
    bin_first  <= (period == 6'd0);
    bin_last   <= (period == periods);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      bin_valid <= emit;
      frame_end <= pass_done && (pass == 3'd7) && (period == periods);
    end
  end

endmodule
