// ============================================================================
// cor_table_fifo.sv : table write FIFO from fabric to core
// ============================================================================

module cor_table_fifo (
  // fabric side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        scan_en,
  input  logic        push,
  input  logic [43:0] push_entry,
  output logic        full,
  output logic        drained,

  // core side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        pop,
  output logic        empty,
  output logic [43:0] head
);

  logic [43:0] storage [8];
  logic [7:0]  storage_clk;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  write_next;
  logic [3:0]  read_next;

  // ---------------------------------------------------------------------------
  // Write pointer and storage
  // ---------------------------------------------------------------------------
  // Pointers are cleared only by the link, never by the own reset, so the
  // far side never sees them jump while it may still be reading.
  assign write_next = write_bin + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [43:0] word;

    cor_icg u_icg (
      .clk       (write_clk),
      .enable    (push && write_bin[2:0] == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (storage_clk[e])
    );

    always_ff @(posedge storage_clk[e]) begin
      word <= push_entry;
    end

    assign storage[e] = word;
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    cor_sync u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  assign full    = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign drained = write_gray == read_gray_sync;

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  assign read_next = read_bin + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    cor_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  assign empty = read_gray == write_gray_sync;

  // An entry is written two core cycles or more before its pointer is seen,
  // and stays until the read pointer passes it, so the head crosses here
  // without a synchronizer.
  assign head = storage[read_bin[2:0]];

endmodule
