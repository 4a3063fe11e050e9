// ============================================================================
// cor_cfg.sv : configuration bus decode and frame configuration
// ============================================================================

module cor_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_data,
  input  logic        frame_start,

  output logic [5:0]  periods,
  output logic [2:0]  steps,
  output logic [4:0]  pshift,
  output logic [1:0]  sl_scale,
  output logic [15:0] fa_const,
  output logic        code_set,
  output logic [63:0] dstep,

  output logic        code_write,
  output logic [7:0]  code_addr,
  output logic [31:0] code_data,

  output logic        slt_write,
  output logic [9:0]  slt_addr,
  output logic [31:0] slt_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic register_write;

  assign register_write = bus_valid && (bus_addr[11:4] == 8'h80);

  assign code_write = bus_valid && (bus_addr[11:8] == 4'h0);
  assign code_addr  = bus_addr[7:0];
  assign code_data  = bus_data;

  assign slt_write  = bus_valid && (bus_addr[11:10] == 2'b01);
  assign slt_addr   = bus_addr[9:0];
  assign slt_data   = bus_data;

  // ==========================================================================
  // Staged registers
  // ==========================================================================

  logic        staged_clk;
  logic [5:0]  staged_periods;
  logic [2:0]  staged_steps;
  logic [4:0]  staged_pshift;
  logic [1:0]  staged_sl_scale;
  logic [15:0] staged_fa_const;
  logic        staged_code_set;
  logic [63:0] staged_dstep;

  cor_icg u_staged_icg (
    .clk       (clk),
    .enable    (register_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      staged_periods  <= 6'd0;
      staged_steps    <= 3'd7;
      staged_pshift   <= 5'd0;
      staged_sl_scale <= 2'd0;
      staged_fa_const <= 16'h0140;
      staged_code_set <= 1'b0;
      staged_dstep    <= 64'd0;
    end else begin
      case (bus_addr[3:0])
        4'h0:    staged_periods        <= bus_data[5:0];
        4'h1:    staged_steps          <= bus_data[2:0];
        4'h2:    staged_pshift         <= bus_data[4:0];
        4'h3:    staged_sl_scale       <= bus_data[1:0];
        4'h4:    staged_fa_const       <= bus_data[15:0];
        4'h5:    staged_code_set       <= bus_data[0];
        4'h8:    staged_dstep[15:0]    <= bus_data[15:0];
        4'h9:    staged_dstep[31:16]   <= bus_data[15:0];
        4'hA:    staged_dstep[47:32]   <= bus_data[15:0];
        4'hB:    staged_dstep[63:48]   <= bus_data[15:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  logic frame_clk;

  // Loaded only at a frame start and read only during a frame, so these
  // registers need no reset.
  cor_icg u_frame_icg (
    .clk       (clk),
    .enable    (frame_start),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    periods  <= staged_periods;
    steps    <= staged_steps;
    pshift   <= staged_pshift;
    sl_scale <= staged_sl_scale;
    fa_const <= staged_fa_const;
    code_set <= staged_code_set;
    dstep    <= staged_dstep;
  end

endmodule
