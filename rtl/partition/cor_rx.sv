// ============================================================================
// cor_rx.sv : receiver partition, correlator and Doppler back end
// ============================================================================

module cor_rx #(
  parameter int LANES = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   smp_i,
  input  logic [7:0]   smp_q,
  input  logic         smp_valid,
  input  logic         frm_start,

  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_credit,

  output logic         sts_busy,
  output logic         sts_lock,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int RANGE_W = $clog2(2 * LANES);
  localparam int GROUPS  = LANES / 8;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        reset_n;
  logic [7:0]  in_smp_i;
  logic [7:0]  in_smp_q;
  logic        in_smp_valid;
  logic        in_frm_start;
  logic        in_cfg_valid;
  logic [11:0] in_cfg_addr;
  logic [31:0] in_cfg_data;
  logic        in_ro_credit;

  // The input registers have no reset, so a write in the first cycle after
  // rst_n rises reaches the logic, which leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    in_smp_i     <= smp_i;
    in_smp_q     <= smp_q;
    in_smp_valid <= smp_valid;
    in_frm_start <= frm_start;
    in_cfg_valid <= cfg_valid;
    in_cfg_addr  <= cfg_addr;
    in_cfg_data  <= cfg_data;
    in_ro_credit <= ro_credit;
  end

  // A credit counts only when sts_busy was 1 at the port in the same cycle,
  // so credits given around the start of a frame are judged as the giver
  // saw them.
  logic busy_seen;
  logic credit;

  assign credit = in_ro_credit && busy_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= sts_busy;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        start;
  logic [5:0]  cfg_periods;
  logic [2:0]  cfg_steps;
  logic [4:0]  cfg_pshift;
  logic [1:0]  cfg_sl_scale;
  logic [15:0] cfg_fa_const;
  logic        cfg_code_set;
  logic [63:0] cfg_dstep;
  logic        code_write;
  logic [7:0]  code_addr;
  logic [31:0] code_data;
  logic        slt_write;
  logic [9:0]  slt_addr;
  logic [31:0] slt_data;

  cor_cfg u_cfg (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .bus_valid       (in_cfg_valid),
    .bus_addr        (in_cfg_addr),
    .bus_data        (in_cfg_data),
    .frame_start     (start),
    .periods         (cfg_periods),
    .steps           (cfg_steps),
    .pshift          (cfg_pshift),
    .sl_scale        (cfg_sl_scale),
    .fa_const        (cfg_fa_const),
    .code_set        (cfg_code_set),
    .dstep           (cfg_dstep),
    .code_write      (code_write),
    .code_addr       (code_addr),
    .code_data       (code_data),
    .slt_write       (slt_write),
    .slt_addr        (slt_addr),
    .slt_data        (slt_data)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic        back_busy;
  logic        back_lock;
  logic        frame_end;
  logic        frame_start;
  logic        acq_active;
  logic        write_strobe;
  logic [9:0]  write_index;
  logic        write_bank;
  logic        run;
  logic [12:0] count;
  logic        replay;
  logic        replay_bank;

  cor_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .sample_valid  (in_smp_valid),
    .frame_request (in_frm_start),
    .back_busy     (back_busy),
    .periods       (cfg_periods),
    .frame_end     (frame_end),
    .start         (start),
    .frame_start   (frame_start),
    .acq_active    (acq_active),
    .write_strobe  (write_strobe),
    .write_index   (write_index),
    .write_bank    (write_bank),
    .run           (run),
    .count         (count),
    .replay        (replay),
    .replay_bank   (replay_bank)
  );

  // ==========================================================================
  // Sample buffer
  // ==========================================================================

  logic [GROUPS-1:0][7:0] lane_i;
  logic [GROUPS-1:0][7:0] lane_q;
  logic [GROUPS-1:0]      lane_clear;
  logic [GROUPS-1:0]      lane_last;
  logic                   pass_end;

  cor_sample_buf #(
    .GROUPS (GROUPS)
  ) u_sample_buf (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sample_i     (in_smp_i),
    .sample_q     (in_smp_q),
    .write_strobe (write_strobe),
    .write_index  (write_index),
    .write_bank   (write_bank),
    .replay       (replay),
    .replay_bank  (replay_bank),
    .position     (count[9:0]),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .lane_clear   (lane_clear),
    .lane_last    (lane_last),
    .pass_end     (pass_end)
  );

  // ==========================================================================
  // Code generator
  // ==========================================================================

  logic [LANES-1:0] chips;

  cor_code_gen #(
    .LANES (LANES)
  ) u_code_gen (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .count           (count),
    .code_set        (cfg_code_set),
    .acq_active      (acq_active),
    .write_request   (code_write),
    .write_addr      (code_addr),
    .write_data      (code_data),
    .chips           (chips)
  );

  // ==========================================================================
  // Lanes and unload
  // ==========================================================================

  logic [LANES-1:0][18:0] sum_i;
  logic [LANES-1:0][18:0] sum_q;

  cor_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .scan_en    (scan_en),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_clear (lane_clear),
    .lane_last  (lane_last),
    .chips      (chips),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  logic                     bin_valid;
  logic signed [18:0]       bin_i;
  logic signed [18:0]       bin_q;
  logic [1:0]               bin_tx;
  logic [RANGE_W-1:0]       bin_range;
  logic [5:0]               bin_period;
  logic                     bin_first;
  logic                     bin_last;

  cor_unload #(
    .LANES (LANES)
  ) u_unload (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .pass_end    (pass_end),
    .periods     (cfg_periods),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .bin_valid   (bin_valid),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_tx      (bin_tx),
    .bin_range   (bin_range),
    .bin_period  (bin_period),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .frame_end   (frame_end)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  logic [127:0] back_ro_data;
  logic         back_ro_valid;
  logic         back_ro_last;

  cor_back #(
    .LANES   (LANES),
    .RANGE_W (RANGE_W)
  ) u_back (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .frm_start    (frame_start),
    .acq_active   (acq_active),
    .cfg_periods  (cfg_periods),
    .cfg_steps    (cfg_steps),
    .cfg_pshift   (cfg_pshift),
    .cfg_sl_scale (cfg_sl_scale),
    .cfg_fa_const (cfg_fa_const),
    .cfg_dstep    (cfg_dstep),
    .bin_valid    (bin_valid),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .bin_tx       (bin_tx),
    .bin_range    (bin_range),
    .bin_period   (bin_period),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .slt_write    (slt_write),
    .slt_addr     (slt_addr),
    .slt_data     (slt_data),
    .ro_data      (back_ro_data),
    .ro_valid     (back_ro_valid),
    .ro_last      (back_ro_last),
    .ro_credit    (credit),
    .lock         (back_lock),
    .busy         (back_busy)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ro_valid <= 1'b0;
      ro_last  <= 1'b0;
      sts_busy <= 1'b0;
      sts_lock <= 1'b0;
    end else begin
      ro_valid <= back_ro_valid;
      ro_last  <= back_ro_last;
      sts_busy <= back_busy;
      sts_lock <= back_lock;
    end
  end

  always_ff @(posedge clk) begin
    ro_data <= back_ro_data;
  end

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

endmodule
