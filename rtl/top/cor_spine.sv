// ============================================================================
// cor_spine.sv : row pipeline to the partitions and readout chain
// ============================================================================

// Row r holds receivers r and r + 4. Every signal takes one register stage
// per row on its way north or south, and stage r is placed beside row r.

module cor_spine (
  input  logic               clk,
  input  logic               rst_n,

  // from the south strip
  input  logic [7:0][15:0]   sample,
  input  logic               smp_valid,
  input  logic               frm_start,
  input  logic               cfg_valid,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_data,
  input  logic [7:0]         credit,

  // to the partitions
  output logic [7:0]         rx_rst_n,
  output logic [7:0][15:0]   rx_sample,
  output logic [7:0]         rx_smp_valid,
  output logic [7:0]         rx_frm_start,
  output logic [7:0]         rx_cfg_valid,
  output logic [7:0][11:0]   rx_cfg_addr,
  output logic [7:0][31:0]   rx_cfg_data,
  output logic [7:0]         rx_credit,

  // from the partitions
  input  logic [7:0][127:0]  ro_data,
  input  logic [7:0]         ro_valid,
  input  logic [7:0]         ro_last,
  input  logic [7:0]         sts_busy,
  input  logic [7:0]         sts_lock,

  // to the south strip
  output logic               word_valid,
  output logic               word_last,
  output logic [127:0]       word_data,
  output logic [7:0]         busy,
  output logic               lock_any
);

  // ---------------------------------------------------------------------------
  // Common northbound bus
  // ---------------------------------------------------------------------------
  logic [3:0]        reset_line;
  logic [3:0]        smp_valid_line;
  logic [3:0]        frm_start_line;
  logic [3:0]        cfg_valid_line;
  logic [3:0][11:0]  cfg_addr_line;
  logic [3:0][31:0]  cfg_data_line;

  logic [3:0]        stage_rst_n;
  logic [3:0]        smp_valid_in;
  logic [3:0]        frm_start_in;
  logic [3:0]        cfg_valid_in;
  logic [3:0][11:0]  cfg_addr_in;
  logic [3:0][31:0]  cfg_data_in;

  assign stage_rst_n  = {reset_line[2:0], rst_n};
  assign smp_valid_in = {smp_valid_line[2:0], smp_valid};
  assign frm_start_in = {frm_start_line[2:0], frm_start};
  assign cfg_valid_in = {cfg_valid_line[2:0], cfg_valid};
  assign cfg_addr_in  = {cfg_addr_line[2:0], cfg_addr};
  assign cfg_data_in  = {cfg_data_line[2:0], cfg_data};

  // The reset tree carries its own value, so it needs no reset.
  always_ff @(posedge clk) begin
    reset_line    <= stage_rst_n;
    cfg_addr_line <= cfg_addr_in;
    cfg_data_line <= cfg_data_in;
  end

  for (genvar r = 0; r < 4; r++) begin : g_row_bus
    always_ff @(posedge clk) begin
      if (!stage_rst_n[r]) begin
        smp_valid_line[r] <= 1'b0;
        frm_start_line[r] <= 1'b0;
        cfg_valid_line[r] <= 1'b0;
      end else begin
        smp_valid_line[r] <= smp_valid_in[r];
        frm_start_line[r] <= frm_start_in[r];
        cfg_valid_line[r] <= cfg_valid_in[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per receiver lines
  // ---------------------------------------------------------------------------
  // Samples and credits go north to the receiver's row, busy comes south.
  for (genvar n = 0; n < 8; n++) begin : g_rx
    localparam int ROW = n % 4;

    logic [ROW:0][15:0] sample_line;
    logic [ROW:0]       busy_line;

    always_ff @(posedge clk) begin
      sample_line[0] <= sample[n];
      for (int k = 1; k <= ROW; k++) begin
        sample_line[k] <= sample_line[k - 1];
      end
    end

    // The readout controller's credit flop stands in for the row 0 stage,
    // which takes one cycle out of the credit loop.
    if (ROW == 0) begin : g_credit_near
      assign rx_credit[n] = credit[n];
    end else begin : g_credit_far
      logic [ROW:1] credit_line;

      always_ff @(posedge clk) begin
        if (!stage_rst_n[1]) begin
          credit_line[1] <= 1'b0;
        end else begin
          credit_line[1] <= credit[n];
        end
        for (int k = 2; k <= ROW; k++) begin
          if (!stage_rst_n[k]) begin
            credit_line[k] <= 1'b0;
          end else begin
            credit_line[k] <= credit_line[k - 1];
          end
        end
      end

      assign rx_credit[n] = credit_line[ROW];
    end

    always_ff @(posedge clk) begin
      if (!stage_rst_n[ROW]) begin
        busy_line[ROW] <= 1'b0;
      end else begin
        busy_line[ROW] <= sts_busy[n];
      end
      for (int k = 0; k < ROW; k++) begin
        if (!stage_rst_n[k]) begin
          busy_line[k] <= 1'b0;
        end else begin
          busy_line[k] <= busy_line[k + 1];
        end
      end
    end

    assign rx_rst_n[n]     = reset_line[ROW];
    assign rx_sample[n]    = sample_line[ROW];
    assign rx_smp_valid[n] = smp_valid_line[ROW];
    assign rx_frm_start[n] = frm_start_line[ROW];
    assign rx_cfg_valid[n] = cfg_valid_line[ROW];
    assign rx_cfg_addr[n]  = cfg_addr_line[ROW];
    assign rx_cfg_data[n]  = cfg_data_line[ROW];
    assign busy[n]         = busy_line[0];
  end

  // ---------------------------------------------------------------------------
  // Readout chain
  // ---------------------------------------------------------------------------
  // Only the partition holding credits sends, so each stage merges its two
  // partitions and the stage above with an AND-OR and never stalls.
  logic [3:0]         chain_valid;
  logic [3:0]         chain_last;
  logic [3:0][127:0]  chain_data;
  logic [3:0]         chain_lock;

  logic [3:0]         above_valid;
  logic [3:0]         above_last;
  logic [3:0][127:0]  above_data;
  logic [3:0]         above_lock;

  assign above_valid = {1'b0, chain_valid[3:1]};
  assign above_last  = {1'b0, chain_last[3:1]};
  assign above_data  = {128'd0, chain_data[3:1]};
  assign above_lock  = {1'b0, chain_lock[3:1]};

  for (genvar r = 0; r < 4; r++) begin : g_row_chain
    always_ff @(posedge clk) begin
      if (!stage_rst_n[r]) begin
        chain_valid[r] <= 1'b0;
        chain_lock[r]  <= 1'b0;
      end else begin
        chain_valid[r] <= ro_valid[r] || ro_valid[r + 4] || above_valid[r];
        chain_lock[r]  <= sts_lock[r] || sts_lock[r + 4] || above_lock[r];
      end
    end

    always_ff @(posedge clk) begin
      chain_last[r] <= (ro_valid[r] && ro_last[r])
                    || (ro_valid[r + 4] && ro_last[r + 4])
                    || (above_valid[r] && above_last[r]);
      chain_data[r] <= ({128{ro_valid[r]}} & ro_data[r])
                    | ({128{ro_valid[r + 4]}} & ro_data[r + 4])
                    | ({128{above_valid[r]}} & above_data[r]);
    end
  end

  assign word_valid = chain_valid[0];
  assign word_last  = chain_last[0];
  assign word_data  = chain_data[0];
  assign lock_any   = chain_lock[0];

endmodule
