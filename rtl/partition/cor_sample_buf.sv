// ============================================================================
// cor_sample_buf.sv : ping-pong sample buffer and lane broadcast
// ============================================================================

module cor_sample_buf #(
  parameter int GROUPS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [7:0]             sample_i,
  input  logic [7:0]             sample_q,
  input  logic                   write_strobe,
  input  logic [9:0]             write_index,
  input  logic                   write_bank,

  input  logic                   replay,
  input  logic                   replay_bank,
  input  logic [9:0]             position,

  output logic [GROUPS-1:0][7:0] lane_i,
  output logic [GROUPS-1:0][7:0] lane_q,
  output logic [GROUPS-1:0]      lane_clear,
  output logic [GROUPS-1:0]      lane_last,
  output logic                   pass_end
);

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [3:0][15:0] hold;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_sample;

    cor_icg u_icg (
      .clk       (clk),
      .enable    (write_strobe && (write_index[1:0] == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_sample <= {sample_q, sample_i};
    end

    assign hold[s] = slot_sample;
  end

  // ==========================================================================
  // Macro requests
  // ==========================================================================

  // Macro m holds bank m/2, samples 0-511 for even m and 512-1023 for odd m.
  // The writer always fills the bank that is not being replayed.
  logic             write_word;
  logic             read_word;
  logic [3:0]       mem_enable;
  logic [3:0]       mem_write;
  logic [3:0][6:0]  mem_addr;
  logic [3:0][63:0] mem_rdata;

  assign write_word = write_strobe && (write_index[1:0] == 2'd3);
  assign read_word  = replay && (position[1:0] == 2'd0);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_word && ({write_bank, write_index[9]} == 2'(m));
    assign read_hit  = read_word && ({replay_bank, position[9]} == 2'(m));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_enable[m] <= 1'b0;
        mem_write[m]  <= 1'b0;
      end else begin
        mem_enable[m] <= write_hit || read_hit;
        mem_write[m]  <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      mem_addr[m] <= write_hit ? write_index[8:2] : position[8:2];
    end

    cor_sram_128x64 u_sram (
      .clk    (clk),
      .enable (mem_enable[m]),
      .write  (mem_write[m]),
      .addr   (mem_addr[m]),
      .wdata  (hold),
      .rdata  (mem_rdata[m])
    );
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic       read_p1;
  logic       read_p2;
  logic [1:0] macro_p1;
  logic [1:0] select_p1;
  logic [1:0] select_p2;
  logic [3:0] select_p3;
  logic [3:0] clear_pipe;
  logic [3:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_p1    <= 1'b0;
      read_p2    <= 1'b0;
      clear_pipe <= 4'hF;
      last_pipe  <= 4'h0;
    end else begin
      read_p1    <= read_word;
      read_p2    <= read_p1;
      clear_pipe <= {clear_pipe[2:0], (position == 10'd1023) || !replay};
      last_pipe  <= {last_pipe[2:0], (position == 10'd1023) && replay};
    end
  end

  // The sample select is kept one-hot
  always_ff @(posedge clk) begin
    macro_p1  <= {replay_bank, position[9]};
    select_p1 <= position[1:0];
    select_p2 <= select_p1;
    select_p3 <= 4'd1 << select_p2;
  end

  // Each 16-bit slice of the word keeps its own one-hot macro select, so
  // no select flop drives the whole 64-bit multiplexer.
  logic [3:0][15:0] word_next;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0] macro_select;

    (* keep *)
    always_ff @(posedge clk) begin
      macro_select <= 4'd1 << macro_p1;
    end

    always_comb begin
      word_next[s] = '0;
      for (int m = 0; m < 4; m++) begin
        word_next[s] = word_next[s] | (mem_rdata[m][16 * s +: 16] & {16{macro_select[m]}});
      end
    end
  end

  // Word register, loaded once every four cycles
  logic             word_clk;
  logic [3:0][15:0] word;
  logic [15:0]      sample_next;
  logic [15:0]      sample;

  cor_icg u_word_icg (
    .clk       (clk),
    .enable    (read_p2),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  always_comb begin
    sample_next = '0;
    for (int s = 0; s < 4; s++) begin
      sample_next = sample_next | (word[s] & {16{select_p3[s]}});
    end
  end

  always_ff @(posedge clk) begin
    sample <= sample_next;
  end

  // ==========================================================================
  // Lane broadcast
  // ==========================================================================

  // One register copy per group of eight lanes. The copies must stay
  // separate through synthesis so that no single flop drives every lane.
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    logic [15:0] copy_sample;
    logic        copy_clear;
    logic        copy_last;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_sample <= sample;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_clear <= 1'b1;
        copy_last  <= 1'b0;
      end else begin
        copy_clear <= clear_pipe[3];
        copy_last  <= last_pipe[3];
      end
    end

    assign lane_i[g]     = copy_sample[7:0];
    assign lane_q[g]     = copy_sample[15:8];
    assign lane_clear[g] = copy_clear;
    assign lane_last[g]  = copy_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= last_pipe[3];
    end
  end

endmodule
