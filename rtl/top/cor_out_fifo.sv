// ============================================================================
// cor_out_fifo.sv : readout FIFO and AXI4-Stream output slots
// ============================================================================

module cor_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  // from the readout chain
  input  logic         push,
  input  logic         push_last,
  input  logic [127:0] push_data,
  output logic [4:0]   occupancy,

  // stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  logic [128:0] entry_word [16];
  logic [15:0]  entry_clk;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   stored;
  logic         stored_any;
  logic         load;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // Every word is written into the storage. A word that arrives while the
  // storage is empty and an output slot is free is also loaded straight
  // into that slot and its entry freed in the same edge. A slot is loaded
  // only when it is empty, which registered state decides, so
  // m_axis_tready reaches the two slot valid bits and the read select and
  // none of the 129 data enables. The count, which the credits are held
  // against, leaves out the two slots.
  logic [1:0] slot_valid;
  logic       read_slot;
  logic       write_slot;
  logic       transfer;

  assign stored_any = stored != 5'd0;
  assign load       = !slot_valid[write_slot] && (stored_any || push);
  assign transfer   = m_axis_tvalid && m_axis_tready;
  assign occupancy  = stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      stored        <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      stored <= stored + 5'(push) - 5'(load);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 16; e++) begin : g_entry
    cor_icg u_icg (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [128:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {push_last, push_data};
    end

    assign entry_word[e] = word;
  end

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------
  // Two slots in a ring: write_slot is loaded next, read_slot drives the
  // stream. The pin clears the two valid bits directly, so TVALID falls at
  // the first edge of a core reset. The ring pointers wait for the
  // synchronized reset, because a pointer that took an asynchronous
  // assertion one edge before a valid bit would present the wrong slot.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      if (load) begin
        slot_valid[write_slot] <= 1'b1;
      end
      if (transfer) begin
        slot_valid[read_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (load) begin
        write_slot <= !write_slot;
      end
      if (transfer) begin
        read_slot <= !read_slot;
      end
    end
  end

  logic [128:0] next_word;
  logic [127:0] slot_data [2];
  logic [1:0]   slot_last;

  assign next_word = stored_any ? entry_word[read_pointer] : {push_last, push_data};

  for (genvar k = 0; k < 2; k++) begin : g_slot
    // TLAST is reset so that no control output is unknown after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_last[k] <= 1'b0;
      end else if (load && write_slot == 1'(k)) begin
        slot_last[k] <= next_word[128];
      end
    end

    always_ff @(posedge clk) begin
      if (load && write_slot == 1'(k)) begin
        slot_data[k] <= next_word[127:0];
      end
    end
  end

  assign m_axis_tvalid = slot_valid[read_slot];
  assign m_axis_tlast  = slot_last[read_slot];
  assign m_axis_tdata  = slot_data[read_slot];

endmodule
