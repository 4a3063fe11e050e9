// ============================================================================
// cor_lane_array.sv : correlator lanes in groups of eight
// ============================================================================

module cor_lane_array #(
  parameter int LANES  = 64,
  parameter int GROUPS = LANES / 8
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic [GROUPS-1:0][7:0]       lane_i,
  input  logic [GROUPS-1:0][7:0]       lane_q,
  input  logic [GROUPS-1:0]            lane_clear,
  input  logic [GROUPS-1:0]            lane_last,
  input  logic [LANES-1:0]             chips,

  output logic [LANES-1:0][18:0]       sum_i,
  output logic [LANES-1:0][18:0]       sum_q
);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cor_lane u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .sample_i (lane_i[j / 8]),
      .sample_q (lane_q[j / 8]),
      .chip     (chips[j]),
      .clear    (lane_clear[j / 8]),
      .last     (lane_last[j / 8]),
      .sum_i    (sum_i[j]),
      .sum_q    (sum_q[j])
    );
  end

endmodule
