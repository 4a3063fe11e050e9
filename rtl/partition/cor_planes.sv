// ============================================================================
// cor_planes.sv : Doppler plane memories and their write-back stage
// ============================================================================

module cor_planes #(
  parameter int LANES   = 64,
  parameter int RANGE_W = $clog2(2 * LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Doppler accumulator
  input  logic [15:0]               dop_read,
  input  logic [15:0]               dop_write,
  input  logic [RANGE_W-1:0]        dop_address,
  input  logic [3:0]                dop_update,
  input  logic                      dop_accumulate,
  input  logic signed [19:0]        dop_add_i,
  input  logic signed [19:0]        dop_add_q,

  // canceller
  input  logic [15:0]               can_read,
  input  logic [15:0]               can_write,
  input  logic [RANGE_W-1:0]        can_address_low,
  input  logic [RANGE_W-1:0]        can_address_high,
  input  logic [3:0]                can_update,
  input  logic [3:0]                can_zero,
  input  logic [1:0][63:0]          can_subtract,

  // readout
  input  logic [15:0]               ro_read,
  input  logic [RANGE_W-1:0]        ro_address,

  output logic [3:0][63:0]          read_data,
  output logic [3:0][63:0]          write_data
);

  // Request bits are numbered 4 d + t. Transmitters 0 and 1 share one
  // address register and transmitters 2 and 3 the other.
  localparam logic [15:0] LOW_COLUMNS = 16'h3333;

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  logic [15:0]        read_request;
  logic [15:0]        write_request;
  logic [15:0]        enable_q;
  logic [15:0]        write_q;
  logic [RANGE_W-1:0] address_low_q;
  logic [RANGE_W-1:0] address_high_q;

  assign read_request  = dop_read | can_read | ro_read;
  assign write_request = dop_write | can_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      enable_q <= read_request | write_request;
      write_q  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (|((can_read | can_write) & LOW_COLUMNS)) begin
      address_low_q <= can_address_low;
    end else if (|(dop_read | dop_write)) begin
      address_low_q <= dop_address;
    end else begin
      address_low_q <= ro_address;
    end
    if (|((can_read | can_write) & ~LOW_COLUMNS)) begin
      address_high_q <= can_address_high;
    end else if (|(dop_read | dop_write)) begin
      address_high_q <= dop_address;
    end else begin
      address_high_q <= ro_address;
    end
  end

  // --------------------------------------------------------------------------
  // Macros, macro (d, t) holds plane d of transmitter t
  // --------------------------------------------------------------------------

  logic [3:0][3:0][63:0] macro_data;

  for (genvar d = 0; d < 4; d++) begin : g_plane
    for (genvar t = 0; t < 4; t++) begin : g_tx
      cor_sram_128x64 u_sram (
        .clk    (clk),
        .enable (enable_q[4*d+t]),
        .write  (write_q[4*d+t]),
        .addr   (7'(t < 2 ? address_low_q : address_high_q)),
        .wdata  (write_data[t]),
        .rdata  (macro_data[d][t])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Read registers, one per transmitter
  // --------------------------------------------------------------------------

  // At most one macro of a transmitter is read in a cycle, so each read
  // register takes a 4:1 choice of plane straight after the macros.
  logic [3:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        capture[t] <= 1'b0;
        for (int d = 0; d < 4; d++) begin
          if (enable_q[4*d+t] && !write_q[4*d+t]) begin
            capture[t] <= 1'b1;
          end
        end
      end
    end
  end

  // The plane select of each read register is held in four copies, one
  // per 16-bit slice, to keep its fanout low.
  for (genvar t = 0; t < 4; t++) begin : g_read
    logic read_clk;

    cor_icg u_read_icg (
      .clk       (clk),
      .enable    (capture[t]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic [1:0]  plane;
      logic [15:0] held;

      (* keep *)
      always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
          if (enable_q[4*d+t] && !write_q[4*d+t]) begin
            plane <= 2'(d);
          end
        end
      end

      always_ff @(posedge read_clk) begin
        held <= macro_data[plane][t][16*s +: 16];
      end

      assign read_data[t][16*s +: 16] = held;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  // The Doppler accumulator adds its rotated bin to the value read (or to
  // zero in period 0). The canceller subtracts its scaled sidelobe, or
  // clears the bin of the peak. Each transmitter's selects come from its
  // own update flop, so no single net spans the four write registers.
  logic [63:0] rotated;

  assign rotated = {32'(dop_add_q), 32'(dop_add_i)};

  for (genvar t = 0; t < 4; t++) begin : g_write
    logic        write_clk;
    logic        subtract;
    logic [63:0] held;
    logic [63:0] base;
    logic [63:0] operand;
    logic [31:0] sum_i;
    logic [31:0] sum_q;

    assign subtract = can_update[t];
    assign base     = (subtract || dop_accumulate) ? read_data[t] : '0;
    assign operand  = subtract ? ~can_subtract[t%2] : rotated;
    // The carry-in rides on an extra low bit, so each sum is one adder.
    assign sum_i    = 32'(({base[31:0], 1'b1} + {operand[31:0], subtract}) >> 1);
    assign sum_q    = 32'(({base[63:32], 1'b1} + {operand[63:32], subtract}) >> 1);

    cor_icg u_write_icg (
      .clk       (clk),
      .enable    (dop_update[t] | can_update[t]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (can_zero[t]) begin
        held <= '0;
      end else begin
        held <= {sum_q, sum_i};
      end
    end

    assign write_data[t] = held;
  end

endmodule
