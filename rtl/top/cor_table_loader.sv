// ============================================================================
// cor_table_loader.sv : configuration bus master for tables and commits
// ============================================================================

module cor_table_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,

  // table write FIFO
  input  logic         fifo_empty,
  input  logic [43:0]  fifo_head,
  output logic         pop,

  // committed configuration
  input  logic         request_pending,
  output logic         take,
  output logic         applied,
  input  logic [120:0] core_config,

  // frame state
  input  logic         frame_starting,
  input  logic         table_lock,
  input  logic         running_set,
  output logic         broadcasting,
  output logic         config_valid,

  // configuration bus
  output logic         cfg_valid,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_data
);

  logic [1:0]  gap;
  logic        slot_free;
  logic        send;
  logic [3:0]  word;
  logic        last_word;
  logic [11:0] head_addr;
  logic [31:0] head_data;
  logic        head_is_code;
  logic        head_set;
  logic        drop;
  logic [11:0] word_addr;
  logic [31:0] word_data;

  // ---------------------------------------------------------------------------
  // Spacing of four cycles per write
  // ---------------------------------------------------------------------------
  assign slot_free = gap == 2'd0;
  assign send      = ready && broadcasting && slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 2'd0;
    end else if (pop || send) begin
      gap <= 2'd3;
    end else if (!slot_free) begin
      gap <= gap - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // A broadcast runs to its end first, then table writes, then a new commit.
  // A commit is not taken between an accepted sync and its frame start,
  // since the partitions latch their staged registers only at frame start.
  assign pop  = ready && slot_free && !broadcasting && !fifo_empty;
  assign take = ready && !broadcasting && fifo_empty && request_pending && !frame_starting;

  // ---------------------------------------------------------------------------
  // Table write filter
  // ---------------------------------------------------------------------------
  // A code write to the running frame's set is dropped only while the
  // table lock holds. Once every cancellation has ended the write is
  // stored, even while the packets still wait for the stream.
  assign head_addr    = fifo_head[43:32];
  assign head_data    = fifo_head[31:0];
  assign head_is_code = head_addr[11:8] == 4'h0;
  assign head_set     = head_addr[7];

  assign drop = head_is_code && table_lock && head_set == running_set;

  // ---------------------------------------------------------------------------
  // Configuration broadcast
  // ---------------------------------------------------------------------------
  assign last_word = word == 4'd9;
  assign applied   = send && last_word;

  // A reset of the fabric drops the link, which ends the configuration in
  // use and cuts short a broadcast, so that only a commit made after the
  // reset validates the core again.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      broadcasting <= 1'b0;
      word         <= 4'd0;
      config_valid <= 1'b0;
    end else if (take) begin
      broadcasting <= 1'b1;
      word         <= 4'd0;
    end else if (send) begin
      word <= word + 4'd1;
      if (last_word) begin
        broadcasting <= 1'b0;
        config_valid <= 1'b1;
      end
    end
  end

  // PERIODS to CODE_SET at 0x800 to 0x805, DSTEP0 to DSTEP3 at 0x808 to 0x80B
  assign word_addr = word < 4'd6 ? 12'h800 + 12'(word) : 12'h802 + 12'(word);

  always_comb begin
    word_data = 32'd0;
    case (word)
      4'd0: word_data[5:0]  = core_config[5:0];
      4'd1: word_data[2:0]  = core_config[8:6];
      4'd2: word_data[4:0]  = core_config[13:9];
      4'd3: word_data[1:0]  = core_config[15:14];
      4'd4: word_data[15:0] = core_config[31:16];
      4'd5: word_data[0]    = core_config[32];
      4'd6: word_data[15:0] = core_config[72:57];
      4'd7: word_data[15:0] = core_config[88:73];
      4'd8: word_data[15:0] = core_config[104:89];
      default: word_data[15:0] = core_config[120:105];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bus flops
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (pop && !drop) || send;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cfg_addr <= head_addr;
      cfg_data <= head_data;
    end else if (send) begin
      cfg_addr <= word_addr;
      cfg_data <= word_data;
    end
  end

endmodule
