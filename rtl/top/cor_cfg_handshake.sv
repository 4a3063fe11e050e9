// ============================================================================
// cor_cfg_handshake.sv : configuration copy from fabric to core
// ============================================================================

module cor_cfg_handshake (
  // fabric side
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_clear,
  input  logic         fab_ready,
  input  logic         scan_en,
  input  logic         commit,
  input  logic [120:0] commit_config,
  input  logic         fifo_drained,
  output logic         pending,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_clear,
  output logic         request_pending,
  input  logic         take,
  input  logic         applied,
  output logic [120:0] core_config
);

  // PERIODS 0, STEPS 7, PSHIFT 0, SL_SCALE 0, FA_CONST 0x0140, the rest 0
  localparam logic [120:0] CONFIG_RESET = {88'd0, 1'b0, 16'h0140, 2'd0, 5'd0, 3'd7, 6'd0};

  logic         commit_wait;
  logic         request;
  logic         request_sync;
  logic         ack;
  logic         ack_sync;
  logic         taken;
  logic [120:0] hold;
  logic         hold_clk;
  logic         config_enable;
  logic         config_clk;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  // The request is sent only once every table write ahead of the commit has
  // left the crossing FIFO, so the core sees writes and commits in order.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || fab_clear) begin
      commit_wait <= 1'b0;
    end else if (commit) begin
      commit_wait <= 1'b1;
    end else if (fifo_drained) begin
      commit_wait <= 1'b0;
    end
  end

  // The toggle is held through a fabric reset and cleared with the link.
  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      request <= 1'b0;
    end else if (commit_wait && fifo_drained) begin
      request <= !request;
    end
  end

  cor_icg u_icg_hold (
    .clk       (fab_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= commit_config;
  end

  cor_sync u_sync_ack (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign pending = commit_wait || (fab_ready && request != ack_sync);

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  cor_sync u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The copy is acknowledged only once its broadcast has ended, so that
  // CFG_PENDING covers the broadcast. A link clear in between cancels it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end else if (applied) begin
      taken <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      ack <= 1'b0;
    end else if (applied && taken) begin
      ack <= !ack;
    end
  end

  assign request_pending = request_sync != ack && !taken;

  // The hold register is stable from before the toggle until the ack
  // returns, so it is sampled here without a synchronizer.
  assign config_enable = take || !core_rst_n;

  cor_icg u_icg_config (
    .clk       (core_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      core_config <= CONFIG_RESET;
    end else begin
      core_config <= hold;
    end
  end

endmodule
