// ============================================================================
// cor_readout.sv : packet readout against credits
// ============================================================================

module cor_readout #(
  parameter int LANES   = 64,
  parameter int RANGE_W = $clog2(2 * LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      frm_start,
  input  logic                      start,
  input  logic [5:0]                cfg_periods,
  input  logic [3:0]                target_count,
  input  logic [42:0]               power_sum,
  input  logic [127:0]              target_word,
  output logic                      target_shift,

  output logic [15:0]               plane_read,
  output logic [RANGE_W-1:0]        plane_address,
  input  logic [3:0][63:0]          plane_data,

  output logic [127:0]              ro_data,
  output logic                      ro_valid,
  output logic                      ro_last,
  input  logic                      ro_credit,
  output logic                      busy
);

  localparam int WORDS  = 9 + 16 * LANES;
  localparam int WORD_W = $clog2(WORDS);

  typedef enum logic [1:0] {
    HEADER,
    TARGET,
    PLANE
  } kind_t;

  // --------------------------------------------------------------------------
  // Busy, credits and frame number
  // --------------------------------------------------------------------------

  logic        busy_q;
  logic        packet_end;
  logic        issue;
  logic [4:0]  credits;
  logic [15:0] frame_number;

  assign packet_end = ro_valid && ro_last;
  assign busy       = busy_q || frm_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      credits      <= '0;
      frame_number <= '0;
    end else if (packet_end) begin
      busy_q       <= 1'b0;
      credits      <= '0;
      frame_number <= frame_number + 16'd1;
    end else begin
      busy_q  <= busy;
      credits <= credits + 5'(ro_credit && busy) - 5'(issue);
    end
  end

  // --------------------------------------------------------------------------
  // Word issue
  // --------------------------------------------------------------------------

  logic               sending;
  logic [WORD_W-1:0]  word;
  logic [1:0]         plane;
  logic [RANGE_W-1:0] range;
  logic               pair;
  kind_t              kind;
  logic               last;

  assign issue = sending && credits != '0;
  assign last  = word == WORD_W'(WORDS - 1);

  always_comb begin
    if (word == '0) begin
      kind = HEADER;
    end else if (word <= WORD_W'(8)) begin
      kind = TARGET;
    end else begin
      kind = PLANE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word    <= '0;
      plane   <= '0;
      range   <= '0;
      pair    <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      word    <= '0;
      plane   <= '0;
      range   <= '0;
      pair    <= 1'b0;
    end else if (issue) begin
      word <= word + 1'b1;
      if (last) begin
        sending <= 1'b0;
      end
      if (kind == PLANE) begin
        pair <= !pair;
        if (pair && range == RANGE_W'(2 * LANES - 1)) begin
          range <= '0;
          plane <= plane + 2'd1;
        end else if (pair) begin
          range <= range + 1'b1;
        end
      end
    end
  end

  // Word (d, r, e) reads macros (d, 2e) and (d, 2e + 1) at address r.
  always_comb begin
    plane_read = '0;
    for (int d = 0; d < 4; d++) begin
      for (int e = 0; e < 2; e++) begin
        if (issue && kind == PLANE && plane == 2'(d) && pair == 1'(e)) begin
          plane_read[4*d + 2*e +: 2] = 2'b11;
        end
      end
    end
  end

  assign plane_address = range;

  // --------------------------------------------------------------------------
  // Word pipeline: request, macro access, read register, output
  // --------------------------------------------------------------------------

  logic [2:0]      stage_valid;
  logic [2:0]      stage_last;
  logic [2:0][1:0] stage_kind;
  logic [2:0]      stage_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[1:0], last};
    stage_kind <= {stage_kind[1:0], kind};
    stage_pair <= {stage_pair[1:0], pair};
  end

  logic [127:0] header;

  always_comb begin
    header          = '0;
    header[15:0]    = frame_number;
    header[21:16]   = cfg_periods;
    header[27:24]   = target_count;
    header[39:32]   = 8'(LANES);
    header[106:64]  = power_sum;
  end

  assign target_shift = stage_valid[2] && stage_kind[2] == TARGET;

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic data_clk;

  cor_icg u_data_icg (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    case (stage_kind[2])
      HEADER: begin
        ro_data <= header;
      end
      TARGET: begin
        ro_data <= target_word;
      end
      default: begin
        if (stage_pair[2]) begin
          ro_data <= {plane_data[3], plane_data[2]};
        end else begin
          ro_data <= {plane_data[1], plane_data[0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last  <= 1'b0;
    end else begin
      ro_valid <= stage_valid[2];
      ro_last  <= stage_valid[2] && stage_last[2];
    end
  end

endmodule
