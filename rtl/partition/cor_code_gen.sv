// ============================================================================
// cor_code_gen.sv : code table and lane chip generator
// ============================================================================

module cor_code_gen #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             run,
  input  logic [12:0]      count,
  input  logic             code_set,
  input  logic             acq_active,

  input  logic             write_request,
  input  logic [7:0]       write_addr,
  input  logic [31:0]      write_data,

  output logic [LANES-1:0] chips
);

  // The next pass's chips are fed into the preload register at positions
  // PRELOAD_FIRST to PRELOAD_LAST. Ending on 4 mod 8 keeps its macro reads
  // at least three cycles from the stream reads for every legal LANES.
  localparam int PRELOAD_LAST  = 1020;
  localparam int PRELOAD_FIRST = PRELOAD_LAST - LANES + 1;
  localparam int GROUPS        = LANES / 8;

  // ==========================================================================
  // Chip schedule
  // ==========================================================================

  // A word read in the cycle after count c reaches its chip register three
  // cycles later, just as the chip at position c - 1 enters the shift
  // register. Every decision below is therefore made for that position.
  logic [12:0] target;
  logic [9:0]  position;
  logic [2:0]  pass;
  logic [2:0]  next_pass;
  logic [9:0]  stream_index;
  logic [9:0]  preload_index;
  logic        in_window;
  logic        stream_read;
  logic        preload_read;
  logic [7:0]  read_addr;

  // Count of the previous cycle, which is count - 1 while the lanes run.
  // Taking it from a register keeps the decrement off the request path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= 13'd0;
    end else begin
      target <= count;
    end
  end

  assign position  = target[9:0];
  assign pass      = target[12:10];
  assign next_pass = pass + 3'd1;

  assign stream_index  = position - (pass[0] ? 10'(LANES) : 10'd0);
  assign preload_index = position - 10'(PRELOAD_LAST) - (next_pass[0] ? 10'(LANES) : 10'd0);
  assign in_window     = (position >= 10'(PRELOAD_FIRST)) && (position <= 10'(PRELOAD_LAST));

  // Position 0 takes its chips from the preload register, position 1 starts
  // the stream partway into a word.
  assign stream_read  = run && (position != 10'd0) && ((stream_index[4:0] == 5'd0) || (position == 10'd1));
  assign preload_read = run && in_window && ((preload_index[4:0] == 5'd0) || (position == 10'(PRELOAD_FIRST)));

  assign read_addr = stream_read ? {code_set, pass[2:1], stream_index[9:5]} : {code_set, next_pass[2:1], preload_index[9:5]};

  // ==========================================================================
  // Table write holding register
  // ==========================================================================

  // A write is dropped when it names the set of the running frame
  logic        accept;
  logic        hold_valid;
  logic        hold_clk;
  logic [7:0]  hold_addr;
  logic [31:0] hold_data;

  assign accept = write_request && !(acq_active && (write_addr[7] == code_set));

  cor_icg u_hold_icg (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= write_addr;
    hold_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end else if (!(stream_read || preload_read)) begin
      hold_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Code macro
  // ==========================================================================

  // Chip reads take the port first. They never fall in adjacent cycles, so
  // a held write waits one cycle at most. Writes arrive at least four cycles
  // apart, so hold_data is still stable when the macro takes it.
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= stream_read || preload_read || hold_valid;
      mem_write  <= !(stream_read || preload_read) && hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= (stream_read || preload_read) ? read_addr : hold_addr;
  end

  cor_sram_256x32 u_sram (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (hold_data),
    .rdata  (mem_rdata)
  );

  // ==========================================================================
  // Word registers
  // ==========================================================================

  logic        stream_p1;
  logic        stream_p2;
  logic        preload_p1;
  logic        preload_p2;
  logic        stream_word_clk;
  logic        preload_word_clk;
  logic [31:0] stream_word;
  logic [31:0] preload_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_p1  <= 1'b0;
      stream_p2  <= 1'b0;
      preload_p1 <= 1'b0;
      preload_p2 <= 1'b0;
    end else begin
      stream_p1  <= stream_read;
      stream_p2  <= stream_p1;
      preload_p1 <= preload_read;
      preload_p2 <= preload_p1;
    end
  end

  cor_icg u_stream_word_icg (
    .clk       (clk),
    .enable    (stream_p2),
    .scan_en   (scan_en),
    .gated_clk (stream_word_clk)
  );

  cor_icg u_preload_word_icg (
    .clk       (clk),
    .enable    (preload_p2),
    .scan_en   (scan_en),
    .gated_clk (preload_word_clk)
  );

  always_ff @(posedge stream_word_clk) begin
    stream_word <= mem_rdata;
  end

  always_ff @(posedge preload_word_clk) begin
    preload_word <= mem_rdata;
  end

  // ==========================================================================
  // Chip control pipeline
  // ==========================================================================

  logic [1:0]      reload_pipe;
  logic [2:0]      shift_pipe;
  logic [1:0][4:0] stream_bit_pipe;
  logic [1:0][4:0] preload_bit_pipe;
  logic [3:0]      stream_bit_low;
  logic [7:0]      stream_bit_high;
  logic [3:0]      preload_bit_low;
  logic [7:0]      preload_bit_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pipe <= 2'b00;
      shift_pipe  <= 3'b000;
    end else begin
      reload_pipe <= {reload_pipe[0], position == 10'd0};
      shift_pipe  <= {shift_pipe[1:0], in_window};
    end
  end

  // The last stage holds the bit index decoded one-hot in two parts, which
  // keeps the select fanout of the 32-to-1 multiplexers small.
  always_ff @(posedge clk) begin
    stream_bit_pipe  <= {stream_bit_pipe[0], stream_index[4:0]};
    preload_bit_pipe <= {preload_bit_pipe[0], preload_index[4:0]};
    stream_bit_low   <= 4'd1 << stream_bit_pipe[1][1:0];
    stream_bit_high  <= 8'd1 << stream_bit_pipe[1][4:2];
    preload_bit_low  <= 4'd1 << preload_bit_pipe[1][1:0];
    preload_bit_high <= 8'd1 << preload_bit_pipe[1][4:2];
  end

  function automatic logic pick(
    input logic [31:0] word,
    input logic [3:0]  low,
    input logic [7:0]  high
  );
    logic [7:0] quarter;

    for (int h = 0; h < 8; h++) begin
      quarter[h] = |(word[4 * h +: 4] & low);
    end

    return |(quarter & high);
  endfunction

  // ==========================================================================
  // Preload and chip shift registers
  // ==========================================================================

  // Both registers shift towards higher lanes. After the window the preload
  // register holds chip (-base - j) mod 1024 of the next pass in lane j,
  // which is what the lanes need at position 0.
  logic             preload_chips_clk;
  logic [LANES-1:0] preload_chips;

  cor_icg u_preload_chips_icg (
    .clk       (clk),
    .enable    (shift_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (preload_chips_clk)
  );

  always_ff @(posedge preload_chips_clk) begin
    preload_chips <= {preload_chips[LANES-2:0], pick(preload_word, preload_bit_low, preload_bit_high)};
  end

  logic stream_chip;

  assign stream_chip = pick(stream_word, stream_bit_low, stream_bit_high);

  // The last reload stage is kept once per group of eight lanes, so no flop
  // drives the whole shift register across the lane band.
  for (genvar g = 0; g < GROUPS; g++) begin : g_chips
    logic       reload;
    logic       chip_in;
    logic [7:0] group_chips;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reload <= 1'b0;
      end else begin
        reload <= reload_pipe[1];
      end
    end

    if (g == 0) begin : g_first
      assign chip_in = stream_chip;
    end else begin : g_next
      assign chip_in = chips[8 * g - 1];
    end

    always_ff @(posedge clk) begin
      if (reload) begin
        group_chips <= preload_chips[8 * g +: 8];
      end else begin
        group_chips <= {group_chips[6:0], chip_in};
      end
    end

    assign chips[8 * g +: 8] = group_chips;
  end

endmodule
