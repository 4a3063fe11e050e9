// ============================================================================
// cor_link.sv : reset handshake between the two clock domains
// ============================================================================

// One copy runs in each domain. After its own reset a side holds request
// high until the peer acknowledges, and the peer keeps its side of every
// crossing cleared while it acknowledges. A reset pulse of either length is
// therefore always seen, and no side uses a crossing whose far side may
// still hold stale pointers.

module cor_link (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_ack,
  output logic request,
  output logic ack,
  output logic clear,
  output logic ready,
  output logic peer_down
);

  logic peer_ack_sync;

  // ---------------------------------------------------------------------------
  // Peer state
  // ---------------------------------------------------------------------------
  cor_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_request),
    .q     (peer_down)
  );

  cor_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_ack),
    .q     (peer_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
      ack     <= 1'b0;
      ready   <= 1'b0;
    end else begin
      if (peer_ack_sync) begin
        request <= 1'b0;
      end
      ack   <= peer_down;
      ready <= !request && !ack && !peer_down && !peer_ack_sync;
    end
  end

  // Own pointers are held through the own reset and cleared only once the
  // peer has stopped reading them.
  assign clear = ack || (request && peer_ack_sync);

endmodule
