// ============================================================================
// cor_rx_tb.sv : self-checking testbench of the receiver partition
// ============================================================================

`timescale 1ns/1ps

module cor_rx_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_WORDS   = 1033;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES  = 4096;
  localparam int MAX_LISTS   = 2 * MAX_FRAMES;
  localparam int PERIOD_SLOTS = 1024;

  localparam logic [32:0]  META_EMPTY   = 33'h1_0000_0000;
  localparam logic [16:0]  SAMPLE_EMPTY = 17'h1_0000;
  localparam logic [128:0] WORD_EMPTY   = {1'b1, 128'h0};
  localparam logic [44:0]  WRITE_EMPTY  = {1'b1, 44'h0};

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  // At a rising edge, cycle holds the index of the cycle whose values are
  // sampled there; values driven at that edge belong to cycle + 1.
  real    period_ns = 1.0;
  logic   clk       = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n     = 1'b0;
  logic [7:0]   smp_i     = '0;
  logic [7:0]   smp_q     = '0;
  logic         smp_valid = 1'b0;
  logic         frm_start = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [11:0]  cfg_addr  = '0;
  logic [31:0]  cfg_data  = '0;
  logic         ro_credit = 1'b0;
  logic         scan_en   = 1'b0;
  logic [127:0] ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         sts_busy;
  logic         sts_lock;
  logic [3:0]   scan_out;

  cor_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .frm_start (frm_start),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_credit (ro_credit),
    .sts_busy  (sts_busy),
    .sts_lock  (sts_lock),
    .scan_en   (scan_en),
    .test_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name  = "frames";
  string case_name  = "";
  int    seed       = 1;
  bit    workload   = 1'b0;
  bit    corrupt    = 1'b0;   // code writes to the running set
  bit    irregular  = 1'b1;   // junk writes, reserved bits, slot restarts
  bit    late_table = 1'b0;   // sidelobe table corrected during the samples
  int    credit_mode = 1;     // 0 full, 1 random, 2 stress
  bit    verbose     = 1'b0;

  // ==========================================================================
  // Failure and pass
  // ==========================================================================
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [32:0]  meta     [16];
  logic [16:0]  samples  [MAX_SAMPLES];
  logic [128:0] expected [MAX_FRAMES * MAX_WORDS];
  logic [44:0]  lists    [MAX_LISTS * MAX_WRITES];
  int           list_length [MAX_LISTS];

  int frames;
  int periods;
  int spacing;
  int lanes;
  int words;

  task automatic read_list(input string file, input int list);
    int base;
    base = list * MAX_WRITES;
    for (int n = 0; n < MAX_WRITES; n++) lists[base + n] = WRITE_EMPTY;
    $readmemh(file, lists, base);
    list_length[list] = -1;
    for (int n = 0; n < MAX_WRITES; n++) begin
      if (lists[base + n] === WRITE_EMPTY) break;
      if (lists[base + n][43:32] == 12'hFFF) begin
        list_length[list] = n;
        break;
      end
    end
    if (list_length[list] < 0) fail({"write list missing or not ended: ", file});
  endtask

  task automatic load_case();
    string dir;
    int    count;
    dir = {"tests/cases/", case_name, "/"};
    for (int n = 0; n < 16; n++) meta[n] = META_EMPTY;
    $readmemh({dir, "meta.hex"}, meta);
    for (int n = 0; n < 7; n++) begin
      if (meta[n] === META_EMPTY) fail({"meta.hex missing or short in ", dir});
    end
    frames  = int'(meta[0][31:0]);
    periods = int'(meta[1][31:0]);
    spacing = int'(meta[2][31:0]);
    lanes   = int'(meta[3][31:0]);
    words   = int'(meta[6][31:0]);
    if (frames < 1 || frames > MAX_FRAMES) fail($sformatf("case has %0d frames", frames));
    if (periods < 1 || frames * periods * PERIOD_SLOTS > MAX_SAMPLES) fail($sformatf("case has %0d periods", periods));
    if (words != 9 + 16 * lanes || words > MAX_WORDS) fail($sformatf("case has %0d words for %0d lanes", words, lanes));
    if (meta[4][31:0] != 1) fail("case is not a partition case");
    if (spacing < 8192 * (periods + 4)) fail($sformatf("case sync spacing %0d below the minimum", spacing));
    spacing = (spacing + 7) / 8 * 8;

    count = frames * periods * PERIOD_SLOTS;
    for (int n = 0; n < MAX_SAMPLES; n++) samples[n] = SAMPLE_EMPTY;
    $readmemh({dir, "samples_rx0.hex"}, samples);
    if (samples[count - 1] === SAMPLE_EMPTY) fail("samples_rx0.hex missing or short");
    if (count < MAX_SAMPLES && samples[count] !== SAMPLE_EMPTY) fail("samples_rx0.hex too long");

    count = frames * words;
    for (int n = 0; n < MAX_FRAMES * MAX_WORDS; n++) expected[n] = WORD_EMPTY;
    $readmemh({dir, "expect_rx0.hex"}, expected);
    if (expected[count - 1] === WORD_EMPTY) fail("expect_rx0.hex missing or short");
    if (count < MAX_FRAMES * MAX_WORDS && expected[count] !== WORD_EMPTY) fail("expect_rx0.hex too long");

    for (int k = 0; k < frames; k++) begin
      read_list($sformatf("%swrites_%0d.hex", dir, k), 2 * k);
      read_list($sformatf("%smid_%0d.hex", dir, k), 2 * k + 1);
    end
  endtask

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [31:0] register_now   [12];
  logic [31:0] register_frame [MAX_FRAMES][12];

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0:       return 32'h0000_003F;
      1:       return 32'h0000_0007;
      2:       return 32'h0000_001F;
      3:       return 32'h0000_0003;
      4:       return 32'h0000_FFFF;
      5:       return 32'h0000_0001;
      8, 9, 10, 11: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic registers_to_reset();
    for (int n = 0; n < 12; n++) register_now[n] = '0;
    register_now[1] = 32'd7;
    register_now[4] = 32'h0140;
  endtask

  // ==========================================================================
  // Configuration bus driver
  // ==========================================================================
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    longint      not_before;
    longint      not_after;
    bit          counted;
  } cfg_write_t;

  cfg_write_t cfg_queue [$];
  longint     cfg_next     = 0;
  int         cfg_gap_max  = 4;
  bit         cfg_hold     = 1'b1;
  longint     last_progress = 0;
  int         counted_left  = 0;

  always @(posedge clk) begin
    longint     now;
    cfg_write_t entry;
    now = cycle + 1;
    cfg_valid <= 1'b0;
    cfg_addr  <= 12'($urandom);
    cfg_data  <= $urandom;
    if (!cfg_hold && cfg_queue.size() > 0 && now >= cfg_next && now >= cfg_queue[0].not_before) begin
      entry = cfg_queue.pop_front();
      if (entry.not_after < 0 || now <= entry.not_after) begin
        cfg_valid     <= 1'b1;
        cfg_addr      <= entry.addr;
        cfg_data      <= entry.data;
        cfg_next      = now + 4 + $urandom_range(cfg_gap_max - 4, 0);
        last_progress = now;
        if (entry.counted) counted_left--;
      end
    end
  end

  logic [31:0] table_now   [1024];
  bit          table_known [1024];

  task automatic push_write(input logic [11:0] addr, input logic [31:0] data,
                            input longint not_before, input longint not_after);
    cfg_write_t  entry;
    logic [31:0] value;
    value = data;
    if (addr >= 12'h400 && addr <= 12'h7FF) begin
      table_now[int'(addr - 12'h400)]   = data;
      table_known[int'(addr - 12'h400)] = 1'b1;
    end
    if (addr >= 12'h800 && addr <= 12'h80B) begin
      register_now[int'(addr - 12'h800)] = data;
      if (irregular) value = data | ($urandom & ~register_mask(int'(addr - 12'h800)));
    end
    entry.addr       = addr;
    entry.data       = value;
    entry.not_before = not_before;
    entry.not_after  = not_after;
    entry.counted    = 1'b0;
    cfg_queue.push_back(entry);
  endtask

  task automatic push_list(input int list, input longint from_cycle, input longint to_cycle);
    int     base;
    int     count;
    longint step;
    base  = list * MAX_WRITES;
    count = list_length[list];
    step  = 0;
    if (count > 0 && to_cycle > from_cycle) step = (to_cycle - from_cycle) / count;
    for (int n = 0; n < count; n++) begin
      push_write(lists[base + n][43:32], lists[base + n][31:0], from_cycle + step * n, -1);
    end
  endtask

  task automatic push_registers(input int frame);
    for (int n = 0; n < 12; n++) begin
      if (n == 6 || n == 7) continue;
      push_write(12'h800 + 12'(n), register_frame[frame][n], 0, -1);
    end
  endtask

  // Writes to addresses that the map leaves free must change nothing.
  task automatic push_junk();
    logic [11:0] junk_addr [14] = '{12'h100, 12'h1FF, 12'h2A5, 12'h3FF, 12'h806, 12'h807,
                                    12'h80C, 12'h80F, 12'h810, 12'h8FF, 12'h900, 12'hA05,
                                    12'hC00, 12'hFFE};
    for (int n = 0; n < 14; n++) push_write(junk_addr[n], $urandom, 0, -1);
  endtask

  // Every loaded sidelobe word, whole pairs in address order, as the case
  // holds it or inverted
  task automatic push_table(input bit inverted, input longint not_before);
    for (int n = 0; n < 1024; n++) begin
      cfg_write_t entry;
      if (!table_known[n]) continue;
      entry.addr       = 12'h400 + 12'(n);
      entry.data       = inverted ? ~table_now[n] : table_now[n];
      entry.not_before = not_before;
      entry.not_after  = -1;
      entry.counted    = !inverted;
      if (entry.counted) counted_left++;
      cfg_queue.push_back(entry);
    end
  endtask

  task automatic wait_writes();
    while (cfg_queue.size() > 0) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  // ==========================================================================
  // Sample driver
  // ==========================================================================
  typedef struct {
    longint start;
    int     frame;
  } frame_start_t;

  bit           slots_on       = 1'b0;
  longint       next_slot      = 0;
  bit           start_planned  = 1'b0;
  longint       start_cycle    = 0;
  int           start_frame    = 0;
  bit           start_rebase   = 1'b0;
  longint       window_start   = -1;
  int           window_frame   = 0;
  longint       spurious_cycle = -1;
  frame_start_t start_queue [$];
  longint       samples_driven = 0;
  longint       first_sample   = -1;
  longint       last_sample    = -1;

  always @(posedge clk) begin
    longint       now;
    longint       following;
    logic [15:0]  value;
    frame_start_t entry;
    now = cycle + 1;
    smp_valid <= 1'b0;
    frm_start <= 1'b0;
    smp_i     <= 8'($urandom);
    smp_q     <= 8'($urandom);
    if (slots_on && now == next_slot) begin
      value = 16'($urandom);
      if (start_planned && now == start_cycle) begin
        frm_start     <= 1'b1;
        window_start  = now;
        window_frame  = start_frame;
        start_planned = 1'b0;
        entry.start   = now;
        entry.frame   = start_frame;
        start_queue.push_back(entry);
      end else if (now == spurious_cycle) begin
        frm_start <= 1'b1;
      end
      if (window_start >= 0 && now < window_start + 8 * PERIOD_SLOTS * periods) begin
        value = samples[(window_frame * periods * PERIOD_SLOTS) + int'((now - window_start) / 8)][15:0];
      end
      smp_i     <= value[7:0];
      smp_q     <= value[15:8];
      smp_valid <= 1'b1;
      samples_driven++;
      if (first_sample < 0) first_sample = now;
      last_sample = now;
      following = now + 8;
      if (start_planned && start_rebase && start_cycle > now && following > start_cycle) following = start_cycle;
      next_slot = following;
    end
  end

  // Plans a frame start and waits until it has been driven. Without a
  // restart the start keeps the eight-cycle rhythm of the slots.
  task automatic start_frame_at(input int frame, input longint earliest, input bit exact);
    longint target;
    longint base;
    target = earliest;
    if (exact) begin
      if (target < cycle + 24) fail($sformatf("frame %0d cannot start at its planned cycle %0d", frame, target));
    end else begin
      if (target < cycle + 24) target = cycle + 24;
      if (!(irregular && frame > 0)) begin
        base = next_slot;
        target = base + (target - base + 7) / 8 * 8;
      end else begin
        target = target + $urandom_range(7, 0);
      end
    end
    start_cycle   = target;
    start_frame   = frame;
    start_rebase  = irregular && !exact && frame > 0;
    start_planned = 1'b1;
    while (start_planned) @(posedge clk);
    while (start_queue.size() > 0) @(posedge clk);
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Readout check, credits and status
  // ==========================================================================
  bit     judge          = 1'b0;
  bit     expecting      = 1'b0;
  int     expect_frame   = 0;
  int     expect_number  = 0;
  int     word_index     = 0;
  int     frames_since_reset = 0;
  int     packets_done   = 0;
  longint frame_cycle    = -1;
  longint first_word     = -1;
  longint lock_fall      = -1;
  longint idle_from      = -1;
  bit     lock_fell      = 1'b0;
  int     frame_lock_done = -1;
  int     credits        = 0;
  int     credit_limit   = 16;
  int     credit_run     = 0;
  bit     credit_give    = 1'b0;
  int     stress_stage   = 0;
  int     stress_given   = 0;
  int     stress_initial = 5;
  longint stress_resume  = 0;
  int     stress_frames  = 0;
  longint reset_cycle    = -1;
  logic   reset_sampled  = 1'b0;

  function automatic string word_name(input int index);
    int plane;
    if (index == 0) return "header";
    if (index < 9) return $sformatf("target %0d", index - 1);
    plane = index - 9;
    return $sformatf("plane d%0d r%0d e%0d", plane / (4 * lanes), (plane / 2) % (2 * lanes), plane % 2);
  endfunction

  task automatic check_word();
    logic [127:0] want;
    want = expected[expect_frame * words + word_index][127:0];
    if (word_index == 0) want[15:0] = 16'(expect_number);
    if (ro_data !== want) begin
      fail($sformatf("frame %0d word %0d (%s): expected %032h got %032h",
                     expect_frame, word_index, word_name(word_index), want, ro_data));
    end
    if (ro_last !== (word_index == words - 1)) begin
      fail($sformatf("frame %0d word %0d: ro_last %0b", expect_frame, word_index, ro_last));
    end
  endtask

  function automatic bit random_credit();
    if (credit_run == 0) begin
      int pick;
      pick = $urandom_range(99, 0);
      if (pick < 45) begin
        credit_give  = 1'b1;
        credit_run   = $urandom_range(40, 1);
        credit_limit = $urandom_range(31, 1);
      end else if (pick < 80) begin
        credit_give = 1'b0;
        credit_run  = $urandom_range(30, 1);
      end else if (pick < 97) begin
        credit_give = ~credit_give;
        credit_run  = $urandom_range(2, 1);
      end else begin
        credit_give = 1'b0;
        credit_run  = (credit_mode == 2) ? $urandom_range(6000, 2000) : $urandom_range(2500, 500);
      end
    end
    credit_run--;
    return credit_give;
  endfunction

  function automatic bit next_credit();
    // Credits while sts_busy is low must be discarded. The stress mode gives
    // one in every such cycle, those just before sts_busy rises included.
    // The random mode keeps clear of frame starts.
    if (!sts_busy) begin
      if (credit_mode == 2) return 1'b1;
      if (credit_mode == 0 || expecting || (start_planned && start_cycle <= cycle + 16)) return 1'b0;
      return $urandom_range(3, 0) == 0;
    end
    case (credit_mode)
      0: return credits < 16;
      1: return random_credit() && credits < credit_limit;
      default: begin
        // Stage 0 gives a few credits while the frame runs, stage 1 gives
        // none until long after the first word, so a partition that keeps
        // stale credits or sends without one shows it.
        case (stress_stage)
          0: begin
            if (stress_given < stress_initial && credits < 31 && $urandom_range(63, 0) == 0) begin
              stress_given++;
              return 1'b1;
            end
            return 1'b0;
          end
          1: return 1'b0;
          default: begin
            if (word_index >= words - 40) return credits < 31;
            return random_credit() && credits < credit_limit;
          end
        endcase
      end
    endcase
  endfunction

  always @(posedge clk) begin
    longint c;
    bit     ended;
    c     = cycle;
    ended = 1'b0;

    // Reset
    reset_sampled <= rst_n;
    if (!rst_n) begin
      if (reset_sampled || reset_cycle < 0) reset_cycle = c;
      judge              = 1'b1;
      expecting          = 1'b0;
      frames_since_reset = 0;
      credits            = 0;
      idle_from          = reset_cycle + 3;
      frame_cycle        = -1;
      start_queue.delete();
    end

    if (judge && rst_n) begin
      // Frame start
      if (frm_start && smp_valid) begin
        if (start_queue.size() > 0 && start_queue[0].start == c) begin
          frame_start_t entry;
          entry = start_queue.pop_front();
          if (sts_busy) fail($sformatf("frame %0d started while sts_busy was high", entry.frame));
          expecting     = 1'b1;
          expect_frame  = entry.frame;
          expect_number = frames_since_reset;
          frames_since_reset++;
          word_index    = 0;
          frame_cycle   = c;
          first_word    = -1;
          lock_fall     = -1;
          lock_fell     = 1'b0;
          frame_lock_done = -1;
          stress_stage  = 0;
          stress_given  = 0;
          stress_initial = (stress_frames % 2 == 0) ? 5 : 31;
          stress_frames++;
          last_progress = c;
          if (verbose) $display("%0d: frame %0d started, number %0d", c, expect_frame, expect_number);
        end else if (!sts_busy) begin
          fail("a frame start meant to be ignored found the partition idle");
        end
      end
    end

    // The partition may register rst_n at its edge, so outputs are judged
    // from the third cycle of a reset on.
    if (judge && c >= reset_cycle + 3) begin
      // Status
      if (expecting && c >= frame_cycle + 3) begin
        if (!sts_busy) fail($sformatf("sts_busy low during frame %0d", expect_frame));
        if (c <= frame_cycle + 8 * PERIOD_SLOTS * (periods + 1) && !sts_lock) begin
          fail($sformatf("sts_lock low before the last plane write of frame %0d", expect_frame));
        end
        if (lock_fell && sts_lock) fail("sts_lock rose again within a frame");
        if (!sts_lock && !lock_fell) begin
          if (verbose) $display("%0d: sts_lock fell", c);
          lock_fall       = c;
          lock_fell       = 1'b1;
          frame_lock_done = expect_frame;
        end
        if (first_word >= 0 && c >= first_word + 2 && sts_lock) fail("sts_lock high after the packet started");
      end else if (!expecting && idle_from >= 0 && c >= idle_from) begin
        if (sts_busy) fail("sts_busy high with no frame running");
        if (sts_lock) fail("sts_lock high with no frame running");
      end
      if (!rst_n && (ro_valid || sts_busy || sts_lock)) fail("outputs active during reset");

      // Readout word
      if (ro_valid && rst_n) begin
        if (!expecting) fail("ro_valid outside a packet");
        if (!sts_busy) fail("ro_valid while sts_busy is low");
        if (credits <= 0) fail($sformatf("frame %0d word %0d sent without a credit", expect_frame, word_index));
        credits--;
        if (first_word < 0) begin
          first_word = c;
          if (verbose) $display("%0d: first word", c);
        end
        if (credit_mode == 2 && stress_stage < 2) begin
          stress_stage  = 1;
          stress_resume = c + 3000;
        end
        check_word();
        word_index++;
        last_progress = c;
        if (word_index == words) begin
          if (workload) begin
            $display("READOUT frame %0d: %0d targets, sts_lock low %0d cycles after frm_start, %0d words in %0d cycles",
                     expect_frame, expected[expect_frame * words][27:24], lock_fall - frame_cycle, words, c - first_word + 1);
          end
          expecting = 1'b0;
          ended     = 1'b1;
          idle_from = c + 2;
          packets_done++;
          if (verbose) $display("%0d: packet done", c);
        end
      end

      // One word per cycle at full credit
      if (credit_mode == 0 && expecting && first_word >= 0 && !ro_valid && rst_n) begin
        fail($sformatf("frame %0d word %0d: no word in a cycle with credit held", expect_frame, word_index));
      end

      // Credits
      if (ro_credit && sts_busy && rst_n) credits++;
      if (ended || !sts_busy) credits = 0;
      if (credit_mode == 2 && stress_stage == 1 && c >= stress_resume) stress_stage = 2;
    end

    // Next credit
    if (judge && rst_n && c >= reset_cycle + 3) ro_credit <= next_credit();
    else ro_credit <= 1'b0;
  end

  // ==========================================================================
  // Watchdog and scan enable
  // ==========================================================================
  longint cycle_limit = 64'd4_000_000;

  always @(posedge clk) begin
    assert (scan_en === 1'b0) else fail("scan_en high in functional operation");
    if (cycle > cycle_limit) fail("watchdog: run too long");
    if (expecting && cycle - last_progress > 8 * PERIOD_SLOTS * (periods + 5) + 12000) begin
      fail($sformatf("watchdog: frame %0d stalled at word %0d (credits %0d, sts_busy %0b, sts_lock %0b)",
                     expect_frame, word_index, credits, sts_busy, sts_lock));
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic core_reset(input int length);
    cfg_hold = 1'b1;
    cfg_queue.delete();
    counted_left = 0;
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    registers_to_reset();
    cfg_hold = 1'b0;
    last_progress = cycle;
  endtask

  task automatic wait_packets(input int count);
    while (packets_done < count) @(posedge clk);
  endtask

  task automatic wait_lock_done(input int frame);
    while (frame_lock_done != frame) @(posedge clk);
  endtask

  // Mid-frame writes from the case, then wrong chips for the set that the
  // frame runs on, which the partition must drop.
  task automatic push_frame_writes(input int frame);
    longint from_cycle;
    longint to_cycle;
    int     running;
    from_cycle = window_start + 16;
    to_cycle   = window_start + 8 * PERIOD_SLOTS * periods - 64;
    running    = int'(register_frame[frame][5][0]);
    if (late_table) push_table(1'b0, from_cycle);
    push_list(2 * frame + 1, from_cycle, to_cycle - 2048);
    if (corrupt) begin
      for (int n = 0; n < 128; n += 3) begin
        cfg_write_t entry;
        entry.addr       = 12'(128 * running + n);
        entry.data       = $urandom;
        entry.not_before = from_cycle;
        entry.not_after  = to_cycle;
        entry.counted    = 1'b0;
        cfg_queue.push_back(entry);
      end
    end
  endtask

  task automatic spurious_start_in_readout();
    while (word_index < 100 && expecting) @(posedge clk);
    if (expecting && words - word_index > 200) spurious_cycle = next_slot + 16;
  endtask

  // The corrected table must be in before the last sample, well ahead of
  // the cancellation, which uses it.
  task automatic wait_table(input int frame);
    longint deadline;
    deadline = window_start + 8 * PERIOD_SLOTS * periods - 64;
    while (counted_left > 0 && cycle <= deadline) @(posedge clk);
    if (counted_left > 0) fail($sformatf("%0d table writes of frame %0d still waiting at its last sample", counted_left, frame));
  endtask

  // One frame of the case, from its start to the writes of the next frame.
  task automatic run_frame(input int frame, input longint earliest, input bit exact);
    for (int n = 0; n < 12; n++) register_frame[frame][n] = register_now[n];
    if (late_table) begin
      push_table(1'b1, 0);
      wait_writes();
    end
    start_frame_at(frame, earliest, exact);
    if (!workload) spurious_cycle = window_start + 8 * 300;
    push_frame_writes(frame);
    if (late_table) wait_table(frame);
    wait_lock_done(frame);
    if (frame + 1 < frames) push_list(2 * frame + 2, 0, 0);
  endtask

  task automatic run_case(input int first);
    longint previous;
    previous = -1;
    for (int k = first; k < frames; k++) begin
      longint earliest;
      wait_writes();
      if (previous < 0) begin
        earliest = cycle + 32;
      end else if (workload) begin
        earliest = previous + spacing;
      end else begin
        wait_packets(packets_done + (expecting ? 1 : 0));
        earliest = cycle + 16;
      end
      run_frame(k, earliest, workload && previous >= 0);
      previous = window_start;
      if (!workload) spurious_start_in_readout();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    workload = (test_name == "workload");
    if (workload) begin
      case_name   = "rx_workload";
      irregular   = 1'b0;
      credit_mode = 0;
    end else if (test_name == "credit") begin
      credit_mode = 2;
    end else if (test_name != "frames" && test_name != "reset" && test_name != "sidelobe_rmw") begin
      fail({"unknown test ", test_name});
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("late_table=%d", late_table));
    void'($value$plusargs("verbose=%d", verbose));
    if (case_name == "") fail("no case given");
    if (late_table && workload) fail("late_table needs a run without a fixed sync spacing");
    cfg_gap_max = (workload || test_name == "sidelobe_rmw") ? 4 : 7;

    load_case();
    cycle_limit = longint'(frames + 4) * 8 * PERIOD_SLOTS * (periods + 8) + 200000;
    registers_to_reset();

    repeat (4) @(posedge clk);
    slots_on  = 1'b1;
    next_slot = cycle + 8;
    core_reset(16);

    push_list(0, 0, 0);
    if (irregular) push_junk();

    if (test_name == "reset") begin
      // Reset in the middle of the samples, then in the middle of the packet
      wait_writes();
      for (int n = 0; n < 12; n++) register_frame[0][n] = register_now[n];
      start_frame_at(0, cycle + 32, 1'b0);
      push_list(1, window_start + 16, window_start + 2048);
      while (cycle < window_start + 3000) @(posedge clk);
      core_reset(8);
      push_registers(0);
      wait_writes();
      start_frame_at(0, cycle + 32, 1'b0);
      push_list(1, window_start + 16, window_start + 2048);
      while (!(expecting && word_index >= 300)) @(posedge clk);
      core_reset(8);
      push_registers(0);
    end

    run_case(0);
    wait_packets(packets_done + (expecting ? 1 : 0));
    repeat (64) @(posedge clk);
    if (expecting) fail("a packet is unfinished");

    slots_on = 1'b0;
    if (workload) begin
      $display("FIGURE cycles_per_sample %0.4f",
               real'(last_sample - first_sample) / real'(samples_driven));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
