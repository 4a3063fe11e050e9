// ============================================================================
// goshenite_cor.sv : correlator top with eight receiver partitions
// ============================================================================

module goshenite_cor (
  input  logic [7:0]   rx0_i,
  input  logic [7:0]   rx0_q,
  input  logic         rx0_valid,
  input  logic [7:0]   rx1_i,
  input  logic [7:0]   rx1_q,
  input  logic         rx1_valid,
  input  logic [7:0]   rx2_i,
  input  logic [7:0]   rx2_q,
  input  logic         rx2_valid,
  input  logic [7:0]   rx3_i,
  input  logic [7:0]   rx3_q,
  input  logic         rx3_valid,
  input  logic [7:0]   rx4_i,
  input  logic [7:0]   rx4_q,
  input  logic         rx4_valid,
  input  logic [7:0]   rx5_i,
  input  logic [7:0]   rx5_q,
  input  logic         rx5_valid,
  input  logic [7:0]   rx6_i,
  input  logic [7:0]   rx6_q,
  input  logic         rx6_valid,
  input  logic [7:0]   rx7_i,
  input  logic [7:0]   rx7_q,
  input  logic         rx7_valid,
  input  logic         frame_sync,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // Partition width, as built by cor_rx with its default parameter
  localparam int LANES = 48;

  // ===========================================================================
  // Resets and link
  // ===========================================================================
  logic core_rst_n;
  logic fab_rst_n;
  logic fab_request;
  logic fab_ack;
  logic fab_clear;
  logic fab_ready;
  logic core_down;
  logic core_request;
  logic core_ack;
  logic core_clear;
  logic core_ready;

  cor_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  cor_reset_sync u_fab_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (fab_rst_n)
  );

  cor_link u_fab_link (
    .clk          (hclk),
    .rst_n        (fab_rst_n),
    .peer_request (core_request),
    .peer_ack     (core_ack),
    .request      (fab_request),
    .ack          (fab_ack),
    .clear        (fab_clear),
    .ready        (fab_ready),
    .peer_down    (core_down)
  );

  cor_link u_core_link (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .peer_request (fab_request),
    .peer_ack     (fab_ack),
    .request      (core_request),
    .ack          (core_ack),
    .clear        (core_clear),
    .ready        (core_ready),
    .peer_down    ()
  );

  // ===========================================================================
  // Fabric side
  // ===========================================================================
  logic         access_valid;
  logic [13:0]  access_addr;
  logic         access_write;
  logic [2:0]   access_size;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         fifo_full;
  logic         fifo_drained;
  logic         cfg_pending;
  logic         fab_config_valid;
  logic         fab_table_lock;
  logic [7:0]   fab_overruns;
  logic         table_push;
  logic [43:0]  table_entry;
  logic         commit;
  logic [120:0] config_bits;

  cor_ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr[13:0]),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_size  (access_size),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  cor_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (hclk),
    .rst_n        (fab_rst_n),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_size  (access_size),
    .hwdata       (hwdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .core_ready   (fab_ready),
    .core_down    (core_down),
    .fifo_full    (fifo_full),
    .fifo_drained (fifo_drained),
    .cfg_pending  (cfg_pending),
    .cfg_valid    (fab_config_valid),
    .table_lock   (fab_table_lock),
    .overruns     (fab_overruns),
    .table_push   (table_push),
    .table_entry  (table_entry),
    .commit       (commit),
    .config_bits  (config_bits)
  );

  // ===========================================================================
  // Crossings
  // ===========================================================================
  logic         fifo_empty;
  logic [43:0]  fifo_head;
  logic         fifo_pop;
  logic         request_pending;
  logic         take;
  logic         applied;
  logic [120:0] core_config;
  logic         config_valid;
  logic         table_lock;
  logic [7:0]   overrun_gray;

  cor_table_fifo u_table_fifo (
    .write_clk   (hclk),
    .write_rst_n (fab_rst_n),
    .write_clear (fab_clear),
    .scan_en     (scan_en),
    .push        (table_push),
    .push_entry  (table_entry),
    .full        (fifo_full),
    .drained     (fifo_drained),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (core_clear),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .head        (fifo_head)
  );

  cor_cfg_handshake u_cfg_handshake (
    .fab_clk         (hclk),
    .fab_rst_n       (fab_rst_n),
    .fab_clear       (fab_clear),
    .fab_ready       (fab_ready),
    .scan_en         (scan_en),
    .commit          (commit),
    .commit_config   (config_bits),
    .fifo_drained    (fifo_drained),
    .pending         (cfg_pending),
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .core_clear      (core_clear),
    .request_pending (request_pending),
    .take            (take),
    .applied         (applied),
    .core_config     (core_config)
  );

  // TABLE_LOCK is an OR of the sequencer's and the spine's flops; it is
  // registered in the core domain so that its synchronizer samples a
  // single flop that cannot glitch.
  logic table_lock_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_lock_q <= 1'b0;
    end else begin
      table_lock_q <= table_lock;
    end
  end

  cor_status_sync u_status_sync (
    .clk               (hclk),
    .rst_n             (fab_rst_n),
    .core_ready        (fab_ready),
    .core_down         (core_down),
    .core_config_valid (config_valid),
    .core_table_lock   (table_lock_q),
    .core_overrun_gray (overrun_gray),
    .config_valid      (fab_config_valid),
    .table_lock        (fab_table_lock),
    .overruns          (fab_overruns)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================
  logic              broadcasting;
  logic              frame_starting;
  logic              running_set;
  logic [23:0]       frame_delay;
  logic              smp_valid;
  logic              frm_start;
  logic              cfg_valid;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_data;
  logic [7:0]        busy;
  logic              lock_any;

  // Configuration layout: PERIODS [5:0], STEPS [8:6], PSHIFT [13:9],
  // SL_SCALE [15:14], FA_CONST [31:16], CODE_SET [32], RX_DELAY [56:33],
  // DSTEP0 to DSTEP3 [120:57]
  cor_table_loader u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready           (core_ready),
    .fifo_empty      (fifo_empty),
    .fifo_head       (fifo_head),
    .pop             (fifo_pop),
    .request_pending (request_pending),
    .take            (take),
    .applied         (applied),
    .core_config     (core_config),
    .frame_starting  (frame_starting),
    .table_lock      (table_lock),
    .running_set     (running_set),
    .broadcasting    (broadcasting),
    .config_valid    (config_valid),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  cor_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_sync     (frame_sync),
    .config_valid   (config_valid),
    .broadcasting   (broadcasting),
    .busy_any       (|busy),
    .lock_any       (lock_any),
    .code_set       (core_config[32]),
    .rx_delay       (core_config[56:33]),
    .smp_valid      (smp_valid),
    .frm_start      (frm_start),
    .frame_starting (frame_starting),
    .table_lock     (table_lock),
    .running_set    (running_set),
    .frame_delay    (frame_delay),
    .overrun_gray   (overrun_gray)
  );

  // ---------------------------------------------------------------------------
  // Sample alignment
  // ---------------------------------------------------------------------------
  logic [7:0][7:0]  rx_i;
  logic [7:0][7:0]  rx_q;
  logic [7:0]       rx_valid;
  logic [7:0][15:0] sample;

  assign rx_i[0]     = rx0_i;
  assign rx_q[0]     = rx0_q;
  assign rx_valid[0] = rx0_valid;
  assign rx_i[1]     = rx1_i;
  assign rx_q[1]     = rx1_q;
  assign rx_valid[1] = rx1_valid;
  assign rx_i[2]     = rx2_i;
  assign rx_q[2]     = rx2_q;
  assign rx_valid[2] = rx2_valid;
  assign rx_i[3]     = rx3_i;
  assign rx_q[3]     = rx3_q;
  assign rx_valid[3] = rx3_valid;
  assign rx_i[4]     = rx4_i;
  assign rx_q[4]     = rx4_q;
  assign rx_valid[4] = rx4_valid;
  assign rx_i[5]     = rx5_i;
  assign rx_q[5]     = rx5_q;
  assign rx_valid[5] = rx5_valid;
  assign rx_i[6]     = rx6_i;
  assign rx_q[6]     = rx6_q;
  assign rx_valid[6] = rx6_valid;
  assign rx_i[7]     = rx7_i;
  assign rx_q[7]     = rx7_q;
  assign rx_valid[7] = rx7_valid;

  for (genvar n = 0; n < 8; n++) begin : g_align
    cor_align u_align (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .rx_i     (rx_i[n]),
      .rx_q     (rx_q[n]),
      .rx_valid (rx_valid[n]),
      .delay    (frame_delay[3 * n +: 3]),
      .smp_i    (sample[n][7:0]),
      .smp_q    (sample[n][15:8])
    );
  end

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------
  logic [7:0]        rx_rst_n;
  logic [7:0][15:0]  rx_sample;
  logic [7:0]        rx_smp_valid;
  logic [7:0]        rx_frm_start;
  logic [7:0]        rx_cfg_valid;
  logic [7:0][11:0]  rx_cfg_addr;
  logic [7:0][31:0]  rx_cfg_data;
  logic [7:0]        rx_credit;
  logic [7:0][127:0] ro_data;
  logic [7:0]        ro_valid;
  logic [7:0]        ro_last;
  logic [7:0]        sts_busy;
  logic [7:0]        sts_lock;
  logic              word_valid;
  logic              word_last;
  logic [127:0]      word_data;
  logic [7:0]        credit;

  cor_spine u_spine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample       (sample),
    .smp_valid    (smp_valid),
    .frm_start    (frm_start),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .credit       (credit),
    .rx_rst_n     (rx_rst_n),
    .rx_sample    (rx_sample),
    .rx_smp_valid (rx_smp_valid),
    .rx_frm_start (rx_frm_start),
    .rx_cfg_valid (rx_cfg_valid),
    .rx_cfg_addr  (rx_cfg_addr),
    .rx_cfg_data  (rx_cfg_data),
    .rx_credit    (rx_credit),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .sts_busy     (sts_busy),
    .sts_lock     (sts_lock),
    .word_valid   (word_valid),
    .word_last    (word_last),
    .word_data    (word_data),
    .busy         (busy),
    .lock_any     (lock_any)
  );

  // ---------------------------------------------------------------------------
  // Readout and stream output
  // ---------------------------------------------------------------------------
  logic       readout_rst_n;
  logic [4:0] occupancy;

  cor_reset_hold u_readout_hold (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hold_rst_n (readout_rst_n)
  );

  cor_readout_ctrl u_readout_ctrl (
    .clk        (clk),
    .rst_n      (readout_rst_n),
    .busy       (busy),
    .word_valid (word_valid),
    .word_last  (word_last),
    .occupancy  (occupancy),
    .credit     (credit)
  );

  cor_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (readout_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .push          (word_valid),
    .push_last     (word_last),
    .push_data     (word_data),
    .occupancy     (occupancy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================
  // Chain 4 N + c of the block is chain c of receiver N. Chains 32 and 33
  // belong to the top's own flops and are stitched after synthesis.
  //
  // Each partition chain passes a pipeline flop at its scan input and one at
  // its scan output, so that the wire between the south pins and the upper
  // partitions has a cycle of its own. The flow gives these flops their own
  // D as scan input and keeps them out of the top's chains, so they pass
  // scan data the same way in every mode.
  logic [31:0] scan_pipe_in;
  logic [31:0] scan_pipe_out;
  logic [31:0] rx_scan_out;

  always_ff @(posedge clk) begin
    scan_pipe_in  <= scan_in[31:0];
    scan_pipe_out <= rx_scan_out;
  end

  assign scan_out[31:0]  = scan_pipe_out;
  assign scan_out[33:32] = 2'b00;

  cor_rx u_rx0 (
    .clk        (clk),
    .rst_n      (rx_rst_n[0]),
    .smp_i      (rx_sample[0][7:0]),
    .smp_q      (rx_sample[0][15:8]),
    .smp_valid  (rx_smp_valid[0]),
    .frm_start  (rx_frm_start[0]),
    .cfg_valid  (rx_cfg_valid[0]),
    .cfg_addr   (rx_cfg_addr[0]),
    .cfg_data   (rx_cfg_data[0]),
    .ro_data    (ro_data[0]),
    .ro_valid   (ro_valid[0]),
    .ro_last    (ro_last[0]),
    .ro_credit  (rx_credit[0]),
    .sts_busy   (sts_busy[0]),
    .sts_lock   (sts_lock[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[3:0]),
    .scan_out   (rx_scan_out[3:0])
  );

  cor_rx u_rx1 (
    .clk        (clk),
    .rst_n      (rx_rst_n[1]),
    .smp_i      (rx_sample[1][7:0]),
    .smp_q      (rx_sample[1][15:8]),
    .smp_valid  (rx_smp_valid[1]),
    .frm_start  (rx_frm_start[1]),
    .cfg_valid  (rx_cfg_valid[1]),
    .cfg_addr   (rx_cfg_addr[1]),
    .cfg_data   (rx_cfg_data[1]),
    .ro_data    (ro_data[1]),
    .ro_valid   (ro_valid[1]),
    .ro_last    (ro_last[1]),
    .ro_credit  (rx_credit[1]),
    .sts_busy   (sts_busy[1]),
    .sts_lock   (sts_lock[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[7:4]),
    .scan_out   (rx_scan_out[7:4])
  );

  cor_rx u_rx2 (
    .clk        (clk),
    .rst_n      (rx_rst_n[2]),
    .smp_i      (rx_sample[2][7:0]),
    .smp_q      (rx_sample[2][15:8]),
    .smp_valid  (rx_smp_valid[2]),
    .frm_start  (rx_frm_start[2]),
    .cfg_valid  (rx_cfg_valid[2]),
    .cfg_addr   (rx_cfg_addr[2]),
    .cfg_data   (rx_cfg_data[2]),
    .ro_data    (ro_data[2]),
    .ro_valid   (ro_valid[2]),
    .ro_last    (ro_last[2]),
    .ro_credit  (rx_credit[2]),
    .sts_busy   (sts_busy[2]),
    .sts_lock   (sts_lock[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[11:8]),
    .scan_out   (rx_scan_out[11:8])
  );

  cor_rx u_rx3 (
    .clk        (clk),
    .rst_n      (rx_rst_n[3]),
    .smp_i      (rx_sample[3][7:0]),
    .smp_q      (rx_sample[3][15:8]),
    .smp_valid  (rx_smp_valid[3]),
    .frm_start  (rx_frm_start[3]),
    .cfg_valid  (rx_cfg_valid[3]),
    .cfg_addr   (rx_cfg_addr[3]),
    .cfg_data   (rx_cfg_data[3]),
    .ro_data    (ro_data[3]),
    .ro_valid   (ro_valid[3]),
    .ro_last    (ro_last[3]),
    .ro_credit  (rx_credit[3]),
    .sts_busy   (sts_busy[3]),
    .sts_lock   (sts_lock[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[15:12]),
    .scan_out   (rx_scan_out[15:12])
  );

  cor_rx u_rx4 (
    .clk        (clk),
    .rst_n      (rx_rst_n[4]),
    .smp_i      (rx_sample[4][7:0]),
    .smp_q      (rx_sample[4][15:8]),
    .smp_valid  (rx_smp_valid[4]),
    .frm_start  (rx_frm_start[4]),
    .cfg_valid  (rx_cfg_valid[4]),
    .cfg_addr   (rx_cfg_addr[4]),
    .cfg_data   (rx_cfg_data[4]),
    .ro_data    (ro_data[4]),
    .ro_valid   (ro_valid[4]),
    .ro_last    (ro_last[4]),
    .ro_credit  (rx_credit[4]),
    .sts_busy   (sts_busy[4]),
    .sts_lock   (sts_lock[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[19:16]),
    .scan_out   (rx_scan_out[19:16])
  );

  cor_rx u_rx5 (
    .clk        (clk),
    .rst_n      (rx_rst_n[5]),
    .smp_i      (rx_sample[5][7:0]),
    .smp_q      (rx_sample[5][15:8]),
    .smp_valid  (rx_smp_valid[5]),
    .frm_start  (rx_frm_start[5]),
    .cfg_valid  (rx_cfg_valid[5]),
    .cfg_addr   (rx_cfg_addr[5]),
    .cfg_data   (rx_cfg_data[5]),
    .ro_data    (ro_data[5]),
    .ro_valid   (ro_valid[5]),
    .ro_last    (ro_last[5]),
    .ro_credit  (rx_credit[5]),
    .sts_busy   (sts_busy[5]),
    .sts_lock   (sts_lock[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[23:20]),
    .scan_out   (rx_scan_out[23:20])
  );

  cor_rx u_rx6 (
    .clk        (clk),
    .rst_n      (rx_rst_n[6]),
    .smp_i      (rx_sample[6][7:0]),
    .smp_q      (rx_sample[6][15:8]),
    .smp_valid  (rx_smp_valid[6]),
    .frm_start  (rx_frm_start[6]),
    .cfg_valid  (rx_cfg_valid[6]),
    .cfg_addr   (rx_cfg_addr[6]),
    .cfg_data   (rx_cfg_data[6]),
    .ro_data    (ro_data[6]),
    .ro_valid   (ro_valid[6]),
    .ro_last    (ro_last[6]),
    .ro_credit  (rx_credit[6]),
    .sts_busy   (sts_busy[6]),
    .sts_lock   (sts_lock[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[27:24]),
    .scan_out   (rx_scan_out[27:24])
  );

  cor_rx u_rx7 (
    .clk        (clk),
    .rst_n      (rx_rst_n[7]),
    .smp_i      (rx_sample[7][7:0]),
    .smp_q      (rx_sample[7][15:8]),
    .smp_valid  (rx_smp_valid[7]),
    .frm_start  (rx_frm_start[7]),
    .cfg_valid  (rx_cfg_valid[7]),
    .cfg_addr   (rx_cfg_addr[7]),
    .cfg_data   (rx_cfg_data[7]),
    .ro_data    (ro_data[7]),
    .ro_valid   (ro_valid[7]),
    .ro_last    (ro_last[7]),
    .ro_credit  (rx_credit[7]),
    .sts_busy   (sts_busy[7]),
    .sts_lock   (sts_lock[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_pipe_in[31:28]),
    .scan_out   (rx_scan_out[31:28])
  );

endmodule
