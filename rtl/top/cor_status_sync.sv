// ============================================================================
// cor_status_sync.sv : core status and overrun count into the fabric
// ============================================================================

module cor_status_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ready,
  input  logic       core_down,
  input  logic       core_config_valid,
  input  logic       core_table_lock,
  input  logic [7:0] core_overrun_gray,
  output logic       config_valid,
  output logic       table_lock,
  output logic [7:0] overruns
);

  logic [7:0] gray_sync;
  logic [7:0] gray_held;
  logic [7:0] binary;

  cor_sync u_sync_config_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_config_valid),
    .q     (config_valid)
  );

  cor_sync u_sync_table_lock (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_table_lock),
    .q     (table_lock)
  );

  // ---------------------------------------------------------------------------
  // Overrun count
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 8; b++) begin : g_overrun_sync
    cor_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (core_overrun_gray[b]),
      .q     (gray_sync[b])
    );
  end

  // A core reset clears every bit of the Gray count at one edge, and the
  // bits may cross one hclk edge apart. The core's link request rises at
  // that same edge, so the count is held at zero from the cycle in which
  // core_down can first be seen until the link is back, and the Gray bits
  // take one more stage than the request to reach the decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray_held <= 8'd0;
    end else begin
      gray_held <= gray_sync;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_binary
    assign binary[b] = ^gray_held[7:b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_down || !core_ready) begin
      overruns <= 8'd0;
    end else begin
      overruns <= binary;
    end
  end

endmodule
