// ============================================================================
// cancel_latency.sv : canceller plane read to write-back latency
// ============================================================================

module cancel_latency_monitor #(
  parameter int RANGE_W = 7,
  parameter int LATENCY = 3
) (
  input logic               clk,
  input logic               rst_n,
  input logic [15:0]        plane_read,
  input logic [15:0]        plane_write,
  input logic [RANGE_W-1:0] address_low,
  input logic [RANGE_W-1:0] address_high
);

  typedef struct packed {
    logic               valid;
    logic [1:0]         plane;
    logic [RANGE_W-1:0] range;
  } access_t;

  access_t read_line  [2][LATENCY];
  longint  written_at [2][4][2**RANGE_W];
  longint  cycle          = 0;
  longint  token_reads    = 0;
  longint  nearest_reread = -1;
  longint  failures       = 0;

  initial begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int d = 0; d < 4; d++) begin
        for (int r = 0; r < 2**RANGE_W; r++) written_at[pair][d][r] = -1;
      end
      for (int k = 0; k < LATENCY; k++) read_line[pair][k] = '0;
    end
  end

  // Token accesses of one transmitter pair
  function automatic access_t pick(input logic [15:0] enables, input int pair, input logic [RANGE_W-1:0] address);
    access_t access;
    access = '0;
    for (int d = 0; d < 4; d++) begin
      if (enables[4*d +: 4] == (pair == 0 ? 4'b0011 : 4'b1100)) begin
        access.valid = 1'b1;
        access.plane = 2'(d);
        access.range = address;
      end
    end
    return access;
  endfunction

  // Value read of the step's peak, one transmitter of the pair
  function automatic access_t pick_peak(input logic [15:0] enables, input int pair, input logic [RANGE_W-1:0] address);
    access_t access;
    access = '0;
    for (int d = 0; d < 4; d++) begin
      if (enables[4*d +: 4] == (pair == 0 ? 4'b0001 : 4'b0100) || enables[4*d +: 4] == (pair == 0 ? 4'b0010 : 4'b1000)) begin
        access.valid = 1'b1;
        access.plane = 2'(d);
        access.range = address;
      end
    end
    return access;
  endfunction

  task automatic miss(input string reason);
    failures++;
    if (failures == 1) $display("cancel_latency: %s at cycle %0d FAIL", reason, cycle);
  endtask

  // Nearest read of a bin after its own write-back
  task automatic note_reread(input int pair, input access_t access);
    longint distance;
    if (written_at[pair][access.plane][access.range] >= 0) begin
      distance = cycle - written_at[pair][access.plane][access.range];
      if (nearest_reread < 0 || distance < nearest_reread) nearest_reread = distance;
    end
  endtask

  always @(posedge clk) begin
    access_t read_now;
    access_t write_now;
    access_t due;
    access_t peak_now;
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int k = 0; k < LATENCY; k++) read_line[pair][k] = '0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        read_now  = pick(plane_read, pair, pair == 0 ? address_low : address_high);
        write_now = pick(plane_write, pair, pair == 0 ? address_low : address_high);
        peak_now  = pick_peak(plane_read, pair, pair == 0 ? address_low : address_high);
        due       = read_line[pair][LATENCY-1];

        if (due.valid && !write_now.valid) begin
          miss($sformatf("pair %0d plane %0d range %0d read without a write %0d cycles later",
                         pair, due.plane, due.range, LATENCY));
        end else if (write_now.valid && (!due.valid || due.plane != write_now.plane || due.range != write_now.range)) begin
          miss($sformatf("pair %0d plane %0d range %0d written without a read %0d cycles before",
                         pair, write_now.plane, write_now.range, LATENCY));
        end

        if (read_now.valid) token_reads++;
        if (read_now.valid) note_reread(pair, read_now);
        if (peak_now.valid) note_reread(pair, peak_now);
        if (write_now.valid) written_at[pair][write_now.plane][write_now.range] = cycle;

        for (int k = LATENCY - 1; k > 0; k--) read_line[pair][k] = read_line[pair][k-1];
        read_line[pair][0] = read_now;
      end
    end
  end

  final begin
    if (failures == 0 && token_reads > 0) begin
      $display("cancel_latency: %0d token reads, each written back %0d cycles later, nearest reread %0d cycles after its write PASS",
               token_reads, LATENCY, nearest_reread);
    end else if (failures == 0) begin
      $display("cancel_latency: no cancellation step ran FAIL");
    end else begin
      $display("cancel_latency: %0d misses FAIL", failures);
    end
  end

endmodule

bind cor_canceller cancel_latency_monitor #(.RANGE_W(RANGE_W)) u_cancel_latency (
  .clk          (clk),
  .rst_n        (rst_n),
  .plane_read   (plane_read),
  .plane_write  (plane_write),
  .address_low  (address_low),
  .address_high (address_high)
);
