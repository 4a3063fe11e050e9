// ============================================================================
// goshenite_cor_tb.sv : self-checking testbench of the correlator top
// ============================================================================

`timescale 1ns/1ps

module goshenite_cor_tb;

  // ==========================================================================
  // Sizes and addresses
  // ==========================================================================
  localparam int RECEIVERS    = 8;
  localparam int MAX_FRAMES   = 4;
  localparam int MAX_WORDS    = 1033;
  localparam int MAX_SAMPLES  = 8192;
  localparam int MAX_WRITES   = 4096;
  localparam int MAX_LISTS    = 2 * MAX_FRAMES;
  localparam int PERIOD_SLOTS = 1024;

  localparam logic [32:0]  META_EMPTY   = 33'h1_0000_0000;
  localparam logic [16:0]  SAMPLE_EMPTY = 17'h1_0000;
  localparam logic [128:0] WORD_EMPTY   = {1'b1, 128'h0};
  localparam logic [44:0]  WRITE_EMPTY  = {1'b1, 44'h0};

  localparam logic [31:0] ID_ADDR       = 32'h000;
  localparam logic [31:0] STATUS_ADDR   = 32'h004;
  localparam logic [31:0] COMMIT_ADDR   = 32'h00C;
  localparam logic [31:0] OVERRUNS_ADDR = 32'h010;
  localparam logic [31:0] PERIODS_ADDR  = 32'h020;
  localparam logic [31:0] STEPS_ADDR    = 32'h024;
  localparam logic [31:0] FA_CONST_ADDR = 32'h030;
  localparam logic [31:0] CODE_SET_ADDR = 32'h034;
  localparam logic [31:0] RX_DELAY_ADDR = 32'h038;
  localparam logic [31:0] CODE_ADDR     = 32'h1000;
  localparam logic [31:0] SIDELOBE_ADDR = 32'h2000;

  localparam logic [31:0] CORE_READY    = 32'h01;
  localparam logic [31:0] CFG_PENDING   = 32'h02;
  localparam logic [31:0] TABLE_LOCK    = 32'h04;
  localparam logic [31:0] CFG_VALID     = 32'h08;
  localparam logic [31:0] TABLE_PENDING = 32'h10;

  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int EITHER    = 2;
  localparam int ABANDONED = 3;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================
  // At a rising edge of clk, cycle holds the index of the core cycle whose
  // values are sampled there; values driven at that edge belong to cycle + 1.
  real    period_ns = 1.0;
  logic   clk       = 1'b0;
  logic   hclk      = 1'b0;
  longint cycle     = 0;
  longint hcycle    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock is high for 1.0 ns of its 2.5 ns, so that at a 1.0 ns
  // core period both of its edges fall on core clock edges and cost the
  // simulator no time step of their own. All logic uses the rising edge,
  // and the domains are asynchronous, so neither the duty cycle nor the
  // phase changes what the design does.
  initial begin
    #0.5;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.5;
    end
  end

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [7:0]   rx_i     [RECEIVERS];
  logic [7:0]   rx_q     [RECEIVERS];
  logic         rx_valid [RECEIVERS];
  logic         frame_sync    = 1'b0;
  logic         hresetn       = 1'b0;
  logic         hsel          = 1'b0;
  logic [31:0]  haddr         = '0;
  logic [1:0]   htrans        = IDLE;
  logic         hwrite        = 1'b0;
  logic [2:0]   hsize         = 3'd2;
  logic [31:0]  hwdata        = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         rst_n         = 1'b0;
  logic         scan_en       = 1'b0;
  logic [33:0]  scan_out;

  initial begin
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_i[n]     = '0;
      rx_q[n]     = '0;
      rx_valid[n] = 1'b0;
    end
  end

  // A single slave, so the bus ready is its own.
  assign hready = hreadyout;

  goshenite_cor dut (
    .rx0_i         (rx_i[0]),
    .rx0_q         (rx_q[0]),
    .rx0_valid     (rx_valid[0]),
    .rx1_i         (rx_i[1]),
    .rx1_q         (rx_q[1]),
    .rx1_valid     (rx_valid[1]),
    .rx2_i         (rx_i[2]),
    .rx2_q         (rx_q[2]),
    .rx2_valid     (rx_valid[2]),
    .rx3_i         (rx_i[3]),
    .rx3_q         (rx_q[3]),
    .rx3_valid     (rx_valid[3]),
    .rx4_i         (rx_i[4]),
    .rx4_q         (rx_q[4]),
    .rx4_valid     (rx_valid[4]),
    .rx5_i         (rx_i[5]),
    .rx5_q         (rx_q[5]),
    .rx5_valid     (rx_valid[5]),
    .rx6_i         (rx_i[6]),
    .rx6_q         (rx_q[6]),
    .rx6_valid     (rx_valid[6]),
    .rx7_i         (rx_i[7]),
    .rx7_q         (rx_q[7]),
    .rx7_valid     (rx_valid[7]),
    .frame_sync    (frame_sync),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hmastlock     (1'b0),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (34'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name   = "frames";
  string case_name   = "";
  string ready_name  = "random";
  int    seed        = 1;
  bit    workload    = 1'b0;
  int    ready_mode  = 1;        // 0 always, 1 random, 2 scripted stalls, 3 packet ends
  bit    verbose     = 1'b0;
  bit    early_commit = 1'b0;    // registers of the next frame committed inside this one

  // ==========================================================================
  // Failure
  // ==========================================================================
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (core cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [32:0]  meta     [16];
  logic [16:0]  samples  [RECEIVERS * MAX_SAMPLES];
  logic [128:0] expected [RECEIVERS * MAX_FRAMES * MAX_WORDS];
  logic [44:0]  lists    [MAX_LISTS * MAX_WRITES];
  int           list_length [MAX_LISTS];

  int          frames;
  int          periods;
  int          spacing;
  int          lanes;
  int          words;
  int          frame_samples;
  logic [31:0] rx_delay;
  int          delay [RECEIVERS];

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
    int    base;
    dir = {"tests/cases/", case_name, "/"};
    for (int n = 0; n < 16; n++) meta[n] = META_EMPTY;
    $readmemh({dir, "meta.hex"}, meta);
    for (int n = 0; n < 7; n++) begin
      if (meta[n] === META_EMPTY) fail({"meta.hex missing or short in ", dir});
    end
    frames   = int'(meta[0][31:0]);
    periods  = int'(meta[1][31:0]);
    spacing  = int'(meta[2][31:0]);
    lanes    = int'(meta[3][31:0]);
    rx_delay = meta[5][31:0];
    words    = int'(meta[6][31:0]);
    if (frames < 1 || frames > MAX_FRAMES) fail($sformatf("case has %0d frames", frames));
    frame_samples = periods * PERIOD_SLOTS;
    if (periods < 1 || frames * frame_samples > MAX_SAMPLES) fail($sformatf("case has %0d periods", periods));
    if (words != 9 + 16 * lanes || words > MAX_WORDS) fail($sformatf("case has %0d words for %0d lanes", words, lanes));
    if (meta[4][31:0] != RECEIVERS) fail("case is not a top case");
    if (spacing < 8192 * (periods + 4)) fail($sformatf("case sync spacing %0d below the minimum", spacing));
    spacing = (spacing + 7) / 8 * 8;
    for (int n = 0; n < RECEIVERS; n++) delay[n] = int'(rx_delay[3 * n +: 3]);

    for (int n = 0; n < RECEIVERS * MAX_SAMPLES; n++) samples[n] = SAMPLE_EMPTY;
    for (int n = 0; n < RECEIVERS * MAX_FRAMES * MAX_WORDS; n++) expected[n] = WORD_EMPTY;
    for (int r = 0; r < RECEIVERS; r++) begin
      base  = r * MAX_SAMPLES;
      count = frames * frame_samples;
      $readmemh($sformatf("%ssamples_rx%0d.hex", dir, r), samples, base);
      if (samples[base + count - 1] === SAMPLE_EMPTY) fail($sformatf("samples_rx%0d.hex missing or short", r));
      if (count < MAX_SAMPLES && samples[base + count] !== SAMPLE_EMPTY) fail($sformatf("samples_rx%0d.hex too long", r));
      base  = r * MAX_FRAMES * MAX_WORDS;
      count = frames * words;
      $readmemh($sformatf("%sexpect_rx%0d.hex", dir, r), expected, base);
      if (expected[base + count - 1] === WORD_EMPTY) fail($sformatf("expect_rx%0d.hex missing or short", r));
      if (count < MAX_FRAMES * MAX_WORDS && expected[base + count] !== WORD_EMPTY) fail($sformatf("expect_rx%0d.hex too long", r));
    end

    for (int k = 0; k < frames; k++) begin
      read_list($sformatf("%swrites_%0d.hex", dir, k), 2 * k);
      read_list($sformatf("%smid_%0d.hex", dir, k), 2 * k + 1);
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // Single NONSEQ transfers, each address phase overlapping the data phase
  // of the one before. The master also owns hresetn, so that a transfer can
  // be put on the bus in the first cycle after its release.
  typedef struct {
    int          id;
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          select;
    int          expect_response;
    realtime     not_before;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_id      = 0;
  int           ahb_status [int];
  logic [31:0]  ahb_rdata  [int];
  longint       ahb_done_at [int];
  bit           bus_reset_request = 1'b0;
  bit           bus_release       = 1'b0;
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit           address_valid    = 1'b0;
  bit           data_valid       = 1'b0;
  bit           error_first      = 1'b0;
  int           wait_count       = 0;
  bit           bus_judge        = 1'b0;
  bit           bus_was_running  = 1'b0;

  task automatic finish_transfer(input ahb_request_t request, input int response, input logic [31:0] data);
    if (verbose && (response == ERROR || !request.write) && request.addr != STATUS_ADDR) begin
      $display("%0d: AHB %s 0x%05h size %0d: %s 0x%08h", cycle, request.write ? "write" : "read", request.addr,
               request.size, response == ERROR ? "ERROR" : "OKAY", data);
    end
    ahb_status[request.id]  = response;
    ahb_rdata[request.id]   = data;
    ahb_done_at[request.id] = hcycle;
    if (request.expect_response != EITHER && response != request.expect_response) begin
      fail($sformatf("AHB %s 0x%05h size %0d: %s where %s was due", request.write ? "write" : "read",
                     request.addr, request.size, response == ERROR ? "ERROR" : "OKAY",
                     request.expect_response == ERROR ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic present_next();
    if (ahb_queue.size() > 0 && $realtime >= ahb_queue[0].not_before) begin
      address_request = ahb_queue.pop_front();
      address_valid   = 1'b1;
      hsel   <= address_request.select;
      haddr  <= address_request.addr;
      htrans <= NONSEQ;
      hwrite <= address_request.write;
      hsize  <= address_request.size;
    end else begin
      hsel   <= 1'($urandom);
      haddr  <= $urandom;
      htrans <= IDLE;
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
    end
  endtask

  task automatic abandon_all();
    if (address_valid) ahb_status[address_request.id] = ABANDONED;
    if (data_valid) ahb_status[data_request.id] = ABANDONED;
    address_valid = 1'b0;
    data_valid    = 1'b0;
    error_first   = 1'b0;
  endtask

  always @(posedge hclk) begin
    if (bus_reset_request) begin
      bus_reset_request = 1'b0;
      hresetn <= 1'b0;
      foreach (ahb_queue[n]) ahb_status[ahb_queue[n].id] = ABANDONED;
      ahb_queue.delete();
    end

    if (!hresetn) begin
      abandon_all();
      bus_judge       = 1'b1;
      bus_was_running = 1'b0;
      hsel   <= 1'b0;
      htrans <= IDLE;
      hwdata <= $urandom;
      if (bus_release) begin
        bus_release = 1'b0;
        hresetn <= 1'b1;
        present_next();
      end
    end else begin
      // Data phase of the cycle that ended
      if (data_valid) begin
        if (hreadyout) begin
          if (hresp && !error_first) fail($sformatf("ERROR of one cycle for 0x%05h", data_request.addr));
          if (!hresp && error_first) fail($sformatf("ERROR for 0x%05h ended with OKAY", data_request.addr));
          finish_transfer(data_request, hresp ? ERROR : OKAY, hrdata);
          data_valid  = 1'b0;
          error_first = 1'b0;
          wait_count  = 0;
        end else begin
          if (error_first) fail($sformatf("ERROR for 0x%05h longer than two cycles", data_request.addr));
          error_first = hresp;
          wait_count++;
          if (wait_count > 20000) fail($sformatf("AHB transfer 0x%05h waits forever", data_request.addr));
        end
      end else if (bus_judge && bus_was_running && (!hreadyout || hresp)) begin
        fail("wait state or ERROR with no transfer in its data phase");
      end

      // Address phase
      if (hreadyout && address_valid) begin
        data_request  = address_request;
        data_valid    = address_request.select;
        address_valid = 1'b0;
        hwdata <= address_request.write ? address_request.wdata : $urandom;
      end
      if (!address_valid) present_next();
      bus_was_running = 1'b1;
    end
  end

  task automatic ahb_post(input bit write, input logic [31:0] addr, input logic [31:0] data,
                          input int expect_response, input logic [2:0] size, input bit select,
                          input realtime not_before, output int id);
    ahb_request_t request;
    request.id              = ahb_next_id;
    request.write           = write;
    request.addr            = addr;
    request.wdata           = data;
    request.size            = size;
    request.select          = select;
    request.expect_response = expect_response;
    request.not_before      = not_before;
    ahb_next_id++;
    if (!select) begin
      ahb_status[request.id] = OKAY;
      ahb_rdata[request.id]  = '0;
    end
    ahb_queue.push_back(request);
    id = request.id;
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input int expect_response);
    int id;
    ahb_post(1'b1, addr, data, expect_response, 3'd2, 1'b1, 0, id);
  endtask

  task automatic ahb_wait(input int id);
    while (!ahb_status.exists(id)) @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input int expect_response);
    int id;
    ahb_post(1'b0, addr, '0, expect_response, 3'd2, 1'b1, 0, id);
    ahb_wait(id);
    data = ahb_rdata[id];
  endtask

  task automatic ahb_drain();
    int id;
    id = ahb_next_id - 1;
    if (id >= 0) ahb_wait(id);
  endtask

  task automatic read_check(input logic [31:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data, OKAY);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int n = 0; n < 4000; n++) begin
      ahb_read(STATUS_ADDR, status, OKAY);
      if ((status & mask) == value) return;
      repeat (8) @(posedge hclk);
    end
    fail({"STATUS never showed ", what});
  endtask

  // ==========================================================================
  // Fabric registers and case writes
  // ==========================================================================
  logic [31:0] fabric [20];
  logic [31:0] fabric_frame [MAX_FRAMES][20];
  bit          lock_expected = 1'b0;

  function automatic logic [31:0] fabric_mask(input int index);
    case (index)
      8:       return 32'h0000_003F;
      9:       return 32'h0000_0007;
      10:      return 32'h0000_001F;
      11:      return 32'h0000_0003;
      12:      return 32'h0000_FFFF;
      13:      return 32'h0000_0001;
      14:      return 32'h00FF_FFFF;
      16, 17, 18, 19: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic fabric_to_reset();
    for (int n = 0; n < 20; n++) fabric[n] = '0;
    fabric[9]  = 32'd7;
    fabric[12] = 32'h0140;
  endtask

  task automatic register_write(input logic [31:0] addr, input logic [31:0] data);
    int index;
    index = int'(addr[7:2]);
    fabric[index] = data & fabric_mask(index);
    ahb_write(addr, data, OKAY);
  endtask

  // Issues one write of a case list at its AHB address, with the response
  // that the slave owes it at that moment.
  task automatic case_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr < 12'h100) begin
      ahb_write(CODE_ADDR + 32'(addr) * 4, data, (addr[7] == fabric[13][0]) ? ERROR : OKAY);
    end else if (addr >= 12'h400 && addr < 12'h800) begin
      ahb_write(SIDELOBE_ADDR + 32'(addr - 12'h400) * 4, data, lock_expected ? ERROR : OKAY);
    end else if (addr >= 12'h800 && addr <= 12'h80B && addr != 12'h806 && addr != 12'h807) begin
      register_write(32'h020 + 32'(addr - 12'h800) * 4, data);
    end else begin
      fail($sformatf("case write to 0x%03h has no AHB address", addr));
    end
  endtask

  task automatic issue_list(input int list, input longint to_cycle);
    int     base;
    int     count;
    longint step;
    base  = list * MAX_WRITES;
    count = list_length[list];
    step  = 0;
    if (count > 0 && to_cycle > cycle) step = (to_cycle - cycle) / count;
    for (int n = 0; n < count; n++) begin
      case_write(lists[base + n][43:32], lists[base + n][31:0]);
      if (step > 0) begin
        longint until_cycle;
        until_cycle = cycle + step;
        while (cycle < until_cycle) @(posedge clk);
      end else if (ahb_queue.size() > 16) begin
        while (ahb_queue.size() > 4) @(posedge hclk);
      end
    end
  endtask

  function automatic bit has_code_writes(input int list);
    for (int n = 0; n < list_length[list]; n++) begin
      if (lists[list * MAX_WRITES + n][43:32] < 12'h100) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The register writes of a list and a COMMIT, which must not reach the
  // frame that is running.
  task automatic issue_registers(input int list);
    for (int n = 0; n < list_length[list]; n++) begin
      if (lists[list * MAX_WRITES + n][43:32] >= 12'h800) begin
        case_write(lists[list * MAX_WRITES + n][43:32], lists[list * MAX_WRITES + n][31:0]);
      end
    end
    commit_config();
  endtask

  task automatic commit_config();
    register_write(RX_DELAY_ADDR, rx_delay);
    ahb_write(COMMIT_ADDR, $urandom, OKAY);
  endtask

  task automatic rewrite_fabric(input int frame);
    for (int n = 8; n < 20; n++) begin
      if (n == 15) continue;
      register_write(32'(4 * n), fabric_frame[frame][n]);
    end
  endtask

  // The sync must not meet the configuration broadcast, which follows the
  // commit's arrival in the core and sends ten words, one every four cycles.
  task automatic settle_config();
    ahb_drain();
    wait_status(CORE_READY | CFG_PENDING | CFG_VALID | TABLE_PENDING, CORE_READY | CFG_VALID,
                "a settled configuration");
    repeat (64) @(posedge clk);
  endtask

  // ==========================================================================
  // Receivers and frame sync
  // ==========================================================================
  typedef struct {
    int     frame;
    longint base [RECEIVERS];
  } stream_plan_t;

  typedef struct {
    longint at;
    bit     accepted;
    int     frame;
  } sync_t;

  typedef struct {
    int     frame;
    int     number;
    longint sync;
  } packet_frame_t;

  bit            receivers_on = 1'b0;
  longint        receivers_start = 0;
  longint        receivers_stop  = -1;
  longint        first_valid [RECEIVERS];
  stream_plan_t  plans [$];
  sync_t         sync_queue [$];
  packet_frame_t frame_queue [$];
  int            frames_since_reset = 0;
  int            overruns_expected  = 0;
  longint        samples_driven     = 0;
  longint        first_sample       = -1;
  longint        last_sample        = -1;
  longint        last_sync          = -1;

  always @(posedge clk) begin
    longint      now;
    longint      index;
    logic [15:0] value;
    now = cycle + 1;
    for (int n = 0; n < RECEIVERS; n++) begin
      rx_valid[n] <= 1'b0;
      rx_i[n]     <= 8'($urandom);
      rx_q[n]     <= 8'($urandom);
      if (receivers_on && now >= first_valid[n] && (now - first_valid[n]) % 8 == 0
          && (receivers_stop < 0 || now < receivers_stop)) begin
        index = (now - first_valid[n]) / 8;
        value = 16'($urandom);
        foreach (plans[p]) begin
          if (index >= plans[p].base[n] && index < plans[p].base[n] + frame_samples) begin
            value = samples[n * MAX_SAMPLES + plans[p].frame * frame_samples + int'(index - plans[p].base[n])][15:0];
          end
        end
        rx_valid[n] <= 1'b1;
        rx_i[n]     <= value[7:0];
        rx_q[n]     <= value[15:8];
        if (first_sample < 0) first_sample = now;
        last_sample = now;
        if (n == 0) samples_driven++;
      end
    end

    frame_sync <= 1'b0;
    if (sync_queue.size() > 0 && sync_queue[0].at < now) fail("frame sync planned too late");
    if (sync_queue.size() > 0 && sync_queue[0].at == now) begin
      sync_t entry;
      packet_frame_t packet;
      entry = sync_queue.pop_front();
      frame_sync <= 1'b1;
      last_sync = now;
      if (verbose) $display("%0d: frame sync, %s", now, entry.accepted ? $sformatf("frame %0d", entry.frame) : "to be refused");
      if (entry.accepted) begin
        packet.frame  = entry.frame;
        packet.number = frames_since_reset;
        packet.sync   = now;
        frames_since_reset++;
        frame_queue.push_back(packet);
      end else begin
        overruns_expected++;
      end
    end
  end

  // Places the case's samples so that the slot of cycle target + 8 + 8 k
  // releases sample k of the frame on every receiver. The release takes the
  // newest sample whose valid was at the pins by two cycles before the slot,
  // delayed by the receiver's own count.
  task automatic plan_sync(input int frame, input longint target);
    stream_plan_t plan;
    sync_t        entry;
    longint       newest;
    plan.frame = frame;
    for (int n = 0; n < RECEIVERS; n++) begin
      newest = (target + 8 - 2 - first_valid[n]) / 8;
      plan.base[n] = newest - delay[n];
      if (first_valid[n] + 8 * plan.base[n] <= cycle + 8) fail("frame planned too late for its samples");
    end
    if (plans.size() > 1) void'(plans.pop_front());
    plans.push_back(plan);
    entry.at       = target;
    entry.accepted = 1'b1;
    entry.frame    = frame;
    queue_sync(entry);
  endtask

  task automatic extra_sync(input longint target);
    sync_t entry;
    entry.at       = target;
    entry.accepted = 1'b0;
    entry.frame    = -1;
    queue_sync(entry);
  endtask

  task automatic queue_sync(input sync_t entry);
    int place;
    place = sync_queue.size();
    while (place > 0 && sync_queue[place - 1].at > entry.at) place--;
    sync_queue.insert(place, entry);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // ==========================================================================
  // AXI4-Stream check
  // ==========================================================================
  bit           stream_judge   = 1'b0;
  int           out_receiver   = 0;
  int           out_index      = 0;
  int           frames_done    = 0;
  bit           hold_pending   = 1'b0;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         reset_previous = 1'b1;
  longint       core_reset_cycle = -1;
  longint       power_release    = 0;
  longint       last_word_cycle  = 0;
  longint       frame_first_word = 0;
  longint       switch_idle_max  = 0;
  int           ready_low      = 0;
  int           ready_run      = 0;
  bit           ready_level    = 1'b1;
  bit           trigger_fired [32];
  bit           ready_hold     = 1'b0;
  int           stall_index    = -1;
  string        stream_context = "";

  function automatic string word_name(input int index);
    int plane;
    if (index == 0) return "header";
    if (index < 9) return $sformatf("target %0d", index - 1);
    plane = index - 9;
    return $sformatf("plane d%0d r%0d e%0d", plane / (4 * lanes), (plane / 2) % (2 * lanes), plane % 2);
  endfunction

  task automatic check_word();
    logic [127:0]  want;
    packet_frame_t packet;
    packet = frame_queue[0];
    want = expected[out_receiver * MAX_FRAMES * MAX_WORDS + packet.frame * words + out_index][127:0];
    if (out_index == 0) want[15:0] = 16'(packet.number);
    if (m_axis_tdata !== want) begin
      fail($sformatf("%sframe %0d receiver %0d word %0d (%s): expected %032h got %032h", stream_context,
                     packet.frame, out_receiver, out_index, word_name(out_index), want, m_axis_tdata));
    end
    if (m_axis_tlast !== (out_index == words - 1)) begin
      fail($sformatf("%sframe %0d receiver %0d word %0d: m_axis_tlast %0b", stream_context, packet.frame,
                     out_receiver, out_index, m_axis_tlast));
    end
  endtask

  // Stalls keyed to the next word: packet edges, the first words after a
  // switch between receivers, and long stalls, on receivers 3 and 7.
  function automatic int scripted_stall(output int slot);
    slot = -1;
    if (out_receiver == 3 && out_index == 0)         begin slot = 0;  return 10;   end
    if (out_receiver == 3 && out_index == 1)         begin slot = 1;  return 1;    end
    if (out_receiver == 3 && out_index == 2)         begin slot = 2;  return 2;    end
    if (out_receiver == 3 && out_index == 517)       begin slot = 3;  return 1000; end
    if (out_receiver == 3 && out_index == words - 2) begin slot = 4;  return 1;    end
    if (out_receiver == 3 && out_index == words - 1) begin slot = 5;  return 2;    end
    if (out_receiver == 4 && out_index == 0)         begin slot = 6;  return 1;    end
    if (out_receiver == 7 && out_index == 0)         begin slot = 7;  return 2;    end
    if (out_receiver == 7 && out_index == 1)         begin slot = 8;  return 10;   end
    if (out_receiver == 7 && out_index == 300)       begin slot = 9;  return 1;    end
    if (out_receiver == 7 && out_index == words - 2) begin slot = 10; return 10;   end
    if (out_receiver == 7 && out_index == words - 1) begin slot = 11; return 1000; end
    if (out_receiver == 0 && out_index == 0)         begin slot = 12; return 5;    end
    return 0;
  endfunction

  // Stalls near the end of a packet, so that the FIFO is full when the
  // readout moves to the next receiver, and on the first words that the
  // next receiver sends. Between receivers 5 and 6 the ready toggles at
  // random instead. These add to the scripted stalls on receivers 3 and 7.
  function automatic int boundary_stall(output int slot);
    slot = -1;
    if (out_index == words - 16 && out_receiver == 0) begin slot = 16; return 1000; end
    if (out_index == words - 15 && out_receiver == 1) begin slot = 17; return 200;  end
    if (out_index == words - 17 && out_receiver == 2) begin slot = 18; return 200;  end
    if (out_index == words - 16 && out_receiver == 4) begin slot = 19; return 16;   end
    if (out_index == words - 14 && out_receiver == 5) begin slot = 20; return 13;   end
    if (out_index == words - 31 && out_receiver == 6) begin slot = 21; return 500;  end
    if (out_index == 0 && out_receiver == 1)          begin slot = 22; return 1;    end
    if (out_index == 0 && out_receiver == 2)          begin slot = 23; return 2;    end
    if (out_index == 0 && out_receiver == 5)          begin slot = 24; return 40;   end
    if (out_index == 1 && out_receiver == 4)          begin slot = 25; return 15;   end
    return 0;
  endfunction

  function automatic bit next_ready();
    int stall;
    int slot;
    if (ready_hold) return 1'b0;
    if (stall_index >= 0 && out_receiver == 0 && out_index == stall_index && frame_queue.size() > 0) begin
      ready_hold = 1'b1;
      return 1'b0;
    end
    if (ready_mode == 0) return 1'b1;
    if (ready_low > 0) begin
      ready_low--;
      return 1'b0;
    end
    if (ready_mode == 3) begin
      stall = boundary_stall(slot);
      if (slot >= 0 && !trigger_fired[slot] && frame_queue.size() > 0) begin
        trigger_fired[slot] = 1'b1;
        ready_low = stall - 1;
        if (verbose) $display("%0d: m_axis_tready low for %0d before receiver %0d word %0d", cycle, stall, out_receiver, out_index);
        return 1'b0;
      end
      if ((out_receiver == 5 && out_index >= words - 24) || (out_receiver == 6 && out_index < 24)) return 1'($urandom);
    end
    if (ready_mode >= 2) begin
      stall = scripted_stall(slot);
      if (slot >= 0 && !trigger_fired[slot] && frame_queue.size() > 0) begin
        trigger_fired[slot] = 1'b1;
        ready_low = stall - 1;
        if (verbose) $display("%0d: m_axis_tready low for %0d before receiver %0d word %0d", cycle, stall, out_receiver, out_index);
        return 1'b0;
      end
    end
    if (ready_run == 0) begin
      ready_level = ~ready_level;
      ready_run   = ready_level ? $urandom_range(60, 1) : $urandom_range(4, 1);
      if (!ready_level && $urandom_range(99, 0) == 0) ready_run = $urandom_range(600, 100);
    end
    ready_run--;
    return ready_level;
  endfunction

  always @(posedge clk) begin
    longint c;
    c = cycle;
    if (!rst_n) begin
      if (reset_previous) core_reset_cycle = c;
      if (c > core_reset_cycle && m_axis_tvalid) fail("m_axis_tvalid high after the first edge of a core reset");
      stream_judge = 1'b1;
      frame_queue.delete();
      out_receiver = 0;
      out_index    = 0;
      hold_pending = 1'b0;
      frames_since_reset = 0;
    end else if (stream_judge) begin
      if (hold_pending) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its word was taken");
        if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last) fail("stream word changed while stalled");
      end

      // One word per cycle within a packet while m_axis_tready stays high
      if (ready_mode == 0 && out_index > 0 && !m_axis_tvalid) begin
        fail($sformatf("receiver %0d word %0d: no stream word with m_axis_tready high", out_receiver, out_index));
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (frame_queue.size() == 0) fail("stream word with no frame running");
        check_word();
        if (out_index == 0 && out_receiver == 0) begin
          frame_first_word = c;
          switch_idle_max  = 0;
        end else if (out_index == 0 && c - last_word_cycle - 1 > switch_idle_max) begin
          switch_idle_max = c - last_word_cycle - 1;
        end
        last_word_cycle = c;
        out_index++;
        if (out_index == words) begin
          if (verbose) $display("%0d: frame %0d receiver %0d packet done", c, frame_queue[0].frame, out_receiver);
          out_index = 0;
          out_receiver++;
          if (out_receiver == RECEIVERS && workload) begin
            $display("READOUT frame %0d: first word %0d cycles after the sync, %0d packets of %0d words in %0d cycles, at most %0d idle between receivers",
                     frame_queue[0].frame, frame_first_word - frame_queue[0].sync, RECEIVERS, words,
                     c - frame_first_word + 1, switch_idle_max);
          end
          if (out_receiver == RECEIVERS) begin
            out_receiver = 0;
            void'(frame_queue.pop_front());
            frames_done++;
            for (int n = 0; n < 32; n++) trigger_fired[n] = 1'b0;
          end
        end
      end
      hold_pending = m_axis_tvalid && !m_axis_tready;
      hold_data    = m_axis_tdata;
      hold_last    = m_axis_tlast;
    end
    reset_previous = rst_n;
    m_axis_tready <= next_ready();
  end

  // ==========================================================================
  // Watchdog and scan enable
  // ==========================================================================
  longint cycle_limit = 64'd3_000_000;

  always @(posedge clk) begin
    assert (scan_en === 1'b0) else fail("scan_en high in functional operation");
    if (cycle > cycle_limit) fail("watchdog: run too long");
    if (frame_queue.size() > 0 && cycle - last_word_cycle > 8 * PERIOD_SLOTS * (periods + 5) + 20000
        && cycle - last_sync > 8 * PERIOD_SLOTS * (periods + 5) + 20000) begin
      fail($sformatf("watchdog: no stream word for frame %0d receiver %0d word %0d",
                     frame_queue[0].frame, out_receiver, out_index));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic bus_reset(input int length);
    bus_reset_request = 1'b1;
    while (hresetn) @(posedge hclk);
    repeat (length) @(posedge hclk);
    fabric_to_reset();
  endtask

  // Releases hresetn with the queued transfers starting in the first cycle.
  task automatic bus_release_now();
    bus_release = 1'b1;
    while (!hresetn) @(posedge hclk);
  endtask

  // rst_n moves a quarter period after the edge. Verilator runs the
  // non-blocking assignments of an initial block as blocking ones, so a change
  // at the edge races the flip-flops of a netlist.
  task automatic core_reset_assert();
    @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b0;
    @(posedge clk);
    frames_since_reset = 0;
    sync_queue.delete();
    plans.delete();
    overruns_expected = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
    @(posedge clk);
  endtask

  // Releases rst_n with a frame sync in the same first cycle and a transfer
  // in the first fabric cycle after it.
  task automatic core_release_with(input bit with_sync, input bit write, input logic [31:0] addr,
                                   input int expect_response, output int id);
    longint release_cycle;
    release_cycle = cycle + 4;
    if (with_sync) extra_sync(release_cycle);
    while (cycle + 1 < release_cycle) @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
    ahb_post(write, addr, $urandom, expect_response, 3'd2, 1'b1, $realtime, id);
    @(posedge clk);
  endtask

  task automatic start_receivers();
    int     phase [RECEIVERS];
    int     swap;
    longint start;
    int     other;
    for (int n = 0; n < RECEIVERS; n++) phase[n] = n;
    for (int n = RECEIVERS - 1; n > 0; n--) begin
      other = $urandom_range(n, 0);
      swap = phase[n];
      phase[n] = phase[other];
      phase[other] = swap;
    end
    start = cycle + 16;
    receivers_start = start;
    for (int n = 0; n < RECEIVERS; n++) first_valid[n] = start + phase[n];
    receivers_on = 1'b1;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic check_reset_registers();
    read_check(ID_ADDR, {24'h47C000, 8'(lanes)}, "ID");
    read_check(PERIODS_ADDR, 32'h0, "PERIODS");
    read_check(STEPS_ADDR, 32'h7, "STEPS");
    read_check(32'h028, 32'h0, "PSHIFT");
    read_check(32'h02C, 32'h0, "SL_SCALE");
    read_check(FA_CONST_ADDR, 32'h140, "FA_CONST");
    read_check(CODE_SET_ADDR, 32'h0, "CODE_SET");
    read_check(RX_DELAY_ADDR, 32'h0, "RX_DELAY");
    for (int d = 0; d < 4; d++) read_check(32'h040 + 32'(4 * d), 32'h0, $sformatf("DSTEP%0d", d));
  endtask

  task automatic wait_frames(input int count);
    while (frames_done < count) @(posedge clk);
  endtask

  task automatic wait_unlocked(input longint sync_cycle);
    wait_cycle(sync_cycle + 8 * frame_samples + 64);
    wait_status(TABLE_LOCK, 32'h0, "TABLE_LOCK low after the frame");
    lock_expected = 1'b0;
  endtask

  // Runs frames first to last of the case. The workload keeps the case's
  // sync spacing; other runs sync once the previous frame is out.
  task automatic run_frames(input int first, input int last, input bit load_first);
    longint previous;
    longint target;
    previous = -1;
    if (load_first) begin
      issue_list(2 * first, 0);
      commit_config();
      settle_config();
    end
    for (int k = first; k <= last; k++) begin
      if (previous < 0) begin
        target = cycle + 128;
      end else if (workload) begin
        target = previous + spacing;
        if (target < cycle + 128) fail($sformatf("frame %0d not configured by its sync", k));
      end else begin
        wait_frames(frames_done + frame_queue.size());
        target = cycle + 128 + $urandom_range(7, 0);
      end
      for (int n = 0; n < 20; n++) fabric_frame[k][n] = fabric[n];
      plan_sync(k, target);
      wait_cycle(target + 64);
      lock_expected = 1'b1;
      if (list_length[2 * k + 1] > 0) begin
        issue_list(2 * k + 1, target + 8 * frame_samples - 2048);
        commit_config();
      end
      if (early_commit && k < last && !has_code_writes(2 * k + 2)) issue_registers(2 * k + 2);
      previous = target;
      wait_unlocked(target);
      if (k < last) begin
        issue_list(2 * k + 2, 0);
        commit_config();
        settle_config();
      end
    end
    wait_frames(frames_done + frame_queue.size());
  endtask

  task automatic finish_run();
    logic [31:0] data;
    repeat (64) @(posedge clk);
    if (frame_queue.size() > 0) fail("a frame is unfinished");
    ahb_drain();
    read_check(OVERRUNS_ADDR, 32'(overruns_expected), "OVERRUNS");
    // Every receiver stops after the same number of samples.
    receivers_stop = receivers_start + (cycle + 16 - receivers_start + 7) / 8 * 8;
    wait_cycle(receivers_stop + 8);
    receivers_on = 1'b0;
    if (workload) begin
      $display("FIGURE cycles_per_sample %0.4f", real'(last_sample - first_sample) / real'(samples_driven));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Error responses
  // --------------------------------------------------------------------------
  task automatic sized_write(input logic [31:0] addr, input logic [31:0] data, input logic [2:0] size,
                             input int expect_response);
    int id;
    ahb_post(1'b1, addr, data, expect_response, size, 1'b1, 0, id);
  endtask

  task automatic sized_read(input logic [31:0] addr, input logic [2:0] size, input int expect_response);
    int id;
    ahb_post(1'b0, addr, '0, expect_response, size, 1'b1, 0, id);
  endtask

  task automatic run_errors();
    logic [31:0] unmapped [14] = '{32'h008, 32'h014, 32'h018, 32'h01C, 32'h03C, 32'h050, 32'h07C,
                                   32'h100, 32'h800, 32'hFFC, 32'h1400, 32'h1FFC, 32'h3000, 32'h3FFC};
    logic [31:0] status;
    int          active;
    int          id;

    // Reset values, and a sync before any commit
    check_reset_registers();
    read_check(OVERRUNS_ADDR, 32'h0, "OVERRUNS after reset");
    wait_status(CFG_VALID | TABLE_LOCK | CFG_PENDING, 32'h0, "an idle core before the first commit");
    read_check(32'hFFFF_C000, {24'h47C000, 8'(lanes)}, "ID through undecoded address bits");
    extra_sync(cycle + 16);
    wait_cycle(cycle + 64);

    // Sizes other than a word, unmapped addresses, read-only registers and
    // table reads, none of which may change anything
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      sized_write(PERIODS_ADDR, 32'h3F, 3'(size), ERROR);
      sized_read(ID_ADDR, 3'(size), ERROR);
      sized_write(CODE_ADDR + 32'h200 + 32'(4 * size), $urandom, 3'(size), ERROR);
      sized_write(SIDELOBE_ADDR + 32'(4 * size), $urandom, 3'(size), ERROR);
    end
    foreach (unmapped[n]) begin
      ahb_write(unmapped[n], $urandom, ERROR);
      sized_read(unmapped[n], 3'd2, ERROR);
    end
    ahb_write(ID_ADDR, $urandom, ERROR);
    ahb_write(STATUS_ADDR, 32'hFFFF_FFFF, ERROR);
    ahb_write(OVERRUNS_ADDR, 32'h0, ERROR);
    sized_read(CODE_ADDR, 3'd2, ERROR);
    sized_read(CODE_ADDR + 32'h3FC, 3'd2, ERROR);
    sized_read(SIDELOBE_ADDR, 3'd2, ERROR);
    sized_read(SIDELOBE_ADDR + 32'hFFC, 3'd2, ERROR);
    ahb_post(1'b1, STEPS_ADDR, 32'h2, OKAY, 3'd2, 1'b0, 0, id);
    read_check(PERIODS_ADDR, 32'h0, "PERIODS after refused writes");
    read_check(STEPS_ADDR, 32'h7, "STEPS after an unselected write");
    read_check(OVERRUNS_ADDR, 32'h1, "OVERRUNS after a sync before any commit and a refused write");

    // Reserved bits read 0
    for (int n = 8; n < 20; n++) begin
      if (n == 15) continue;
      register_write(32'(4 * n), 32'hFFFF_FFFF);
      read_check(32'(4 * n), fabric_mask(n), $sformatf("register 0x%03h with every bit written", 4 * n));
    end
    fabric_to_reset();
    for (int n = 8; n < 20; n++) begin
      if (n != 15) register_write(32'(4 * n), fabric[n]);
    end

    // Case configuration with a second COMMIT that waits for the first, and
    // register writes while it is in flight, which stay out of its copy
    issue_list(0, 0);
    commit_config();
    ahb_write(COMMIT_ADDR, $urandom, OKAY);
    ahb_write(PERIODS_ADDR, fabric[8] ^ 32'h3, OKAY);
    ahb_write(32'h040, fabric[16] ^ 32'h1234, OKAY);
    read_check(PERIODS_ADDR, fabric[8] ^ 32'h3, "PERIODS written during a commit in flight");
    register_write(PERIODS_ADDR, fabric[8]);
    register_write(32'h040, fabric[16]);
    settle_config();
    active = int'(fabric[13][0]);
    for (int w = 0; w < 128; w += 9) ahb_write(CODE_ADDR + 32'(4 * (128 * active + w)), $urandom, ERROR);
    for (int w = 0; w < 1024; w += 37) begin
      sized_write(SIDELOBE_ADDR + 32'(4 * w), $urandom, 3'd1, ERROR);
      sized_write(SIDELOBE_ADDR + 32'(4 * w) + 2, $urandom, 3'd0, ERROR);
    end

    // The frame, with refused sidelobe writes and a second sync inside it
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];
    plan_sync(0, cycle + 128);
    wait_cycle(cycle + 128 + 2000);
    wait_status(TABLE_LOCK, TABLE_LOCK, "TABLE_LOCK during the frame");
    for (int w = 0; w < 1024; w += 5) ahb_write(SIDELOBE_ADDR + 32'(4 * w), $urandom, ERROR);
    extra_sync(cycle + 40);

    // Writes to the set of the running frame are dropped even after a commit
    // has moved CODE_SET to the other set. The frame after the core reset
    // below uses that set again without reloading it.
    register_write(CODE_SET_ADDR, 32'(1 - active));
    ahb_write(COMMIT_ADDR, $urandom, OKAY);
    wait_status(CFG_PENDING, 32'h0, "the commit inside the frame taken");
    for (int w = 3; w < 128; w += 7) ahb_write(CODE_ADDR + 32'(4 * (128 * active + w)), $urandom, OKAY);
    wait_status(TABLE_PENDING | TABLE_LOCK, TABLE_LOCK, "the code writes taken inside the frame");
    register_write(CODE_SET_ADDR, 32'(active));
    ahb_drain();
    wait_frames(1);
    wait_status(TABLE_LOCK, 32'h0, "TABLE_LOCK low after the frame");
    commit_config();
    settle_config();

    // Core reset in the middle of a load of wrong sidelobe values, which the
    // reload after it must replace entirely
    begin
      int first;
      ahb_post(1'b1, SIDELOBE_ADDR, $urandom, EITHER, 3'd2, 1'b1, 0, first);
      for (int w = 1; w < 600; w++) ahb_post(1'b1, SIDELOBE_ADDR + 32'(4 * w), $urandom, EITHER, 3'd2, 1'b1, 0, id);
      ahb_wait(first + 150);
    end

    // Core held in reset: core-domain resources refuse, registers answer
    core_reset_assert();
    ahb_drain();
    wait_status(CORE_READY | CFG_VALID, 32'h0, "CORE_READY low in a core reset");
    ahb_write(COMMIT_ADDR, 32'h1, ERROR);
    ahb_write(CODE_ADDR + 32'(4 * (128 * (1 - active))), $urandom, ERROR);
    ahb_write(SIDELOBE_ADDR, $urandom, ERROR);
    register_write(PERIODS_ADDR, 32'h5);
    read_check(PERIODS_ADDR, 32'h5, "PERIODS during a core reset");
    read_check(OVERRUNS_ADDR, 32'h0, "OVERRUNS during a core reset");
    core_reset_release();
    wait_status(CORE_READY | CFG_VALID, CORE_READY, "CORE_READY after a core reset");

    // The configuration is gone, so a sync is an overrun until the commit
    extra_sync(cycle + 64);
    wait_cycle(cycle + 128);
    issue_list(0, 0);
    rewrite_fabric(0);
    commit_config();
    settle_config();
    plan_sync(0, cycle + 128);
    wait_frames(2);
  endtask

  // --------------------------------------------------------------------------
  // Overruns
  // --------------------------------------------------------------------------
  task automatic run_overrun();
    longint start;
    extra_sync(cycle + 32);
    wait_cycle(cycle + 64);
    issue_list(0, 0);
    commit_config();
    settle_config();
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];

    // Syncs while the frame runs: in its samples, its cancellation and its
    // readout
    start = cycle + 128;
    plan_sync(0, start);
    extra_sync(start + 64);
    extra_sync(start + 8 * frame_samples / 2 + 3);
    wait_cycle(start + 8 * frame_samples + 8192 + 4000);
    extra_sync(cycle + 16);
    while (!(out_receiver == 3 && out_index > 100)) @(posedge clk);
    extra_sync(cycle + 16);
    wait_frames(1);
  endtask

  // --------------------------------------------------------------------------
  // Resets of one domain alone
  // --------------------------------------------------------------------------
  task automatic run_resets();
    int          id;
    longint      start;
    logic [31:0] data;

    // Fabric reset in the middle of the table load, a write and then a read
    // in the first cycles after it, and the whole load again
    for (int n = 0; n < list_length[0]; n++) begin
      case_write(lists[n][43:32], lists[n][31:0]);
      if (ahb_queue.size() > 16) begin
        while (ahb_queue.size() > 4) @(posedge hclk);
      end
      if (n == 400) break;
    end
    bus_reset(6);
    ahb_post(1'b1, PERIODS_ADDR, 32'h15, OKAY, 3'd2, 1'b1, 0, id);
    ahb_post(1'b0, PERIODS_ADDR, '0, OKAY, 3'd2, 1'b1, 0, id);
    bus_release_now();
    ahb_wait(id);
    if (ahb_rdata[id] !== 32'h15) fail($sformatf("PERIODS written in the first cycle after hresetn reads 0x%08h", ahb_rdata[id]));
    fabric[8] = 32'h15;
    read_check(STEPS_ADDR, 32'h7, "STEPS after hresetn");
    read_check(FA_CONST_ADDR, 32'h140, "FA_CONST after hresetn");
    wait_status(CORE_READY, CORE_READY, "CORE_READY after hresetn");
    issue_list(0, 0);
    commit_config();
    settle_config();
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];

    // Fabric reset in the middle of frame 0, which completes as latched, and
    // a read in the first cycle after it
    start = cycle + 128;
    plan_sync(0, start);
    wait_cycle(start + 64);
    lock_expected = 1'b1;
    issue_list(1, start + 8 * frame_samples / 2);
    bus_reset(5);
    ahb_post(1'b0, ID_ADDR, '0, OKAY, 3'd2, 1'b1, 0, id);
    bus_release_now();
    ahb_wait(id);
    if (ahb_rdata[id] !== {24'h47C000, 8'(lanes)}) fail($sformatf("ID read in the first cycle after hresetn gives 0x%08h", ahb_rdata[id]));
    wait_status(CORE_READY, CORE_READY, "CORE_READY after hresetn in a frame");
    ahb_read(STATUS_ADDR, data, OKAY);
    if (data[3]) fail("CFG_VALID still 1 after hresetn");
    rewrite_fabric(0);
    issue_list(1, start + 8 * frame_samples - 1024);
    commit_config();
    wait_unlocked(start);
    issue_list(2, 0);
    commit_config();
    settle_config();
    wait_frames(1);
    for (int n = 0; n < 20; n++) fabric_frame[1][n] = fabric[n];

    // Core reset while frame 1 is sent, then a sync and a COMMIT in the
    // first cycles after it
    start = cycle + 128;
    plan_sync(1, start);
    while (!(out_receiver == 2 && out_index >= 200)) @(posedge clk);
    core_reset_assert();
    repeat (20) @(posedge clk);
    core_release_with(1'b1, 1'b1, COMMIT_ADDR, ERROR, id);
    ahb_wait(id);
    read_check(PERIODS_ADDR, fabric[8], "PERIODS after a core reset");
    wait_status(CORE_READY, CORE_READY, "CORE_READY after a core reset");
    read_check(OVERRUNS_ADDR, 32'h1, "OVERRUNS after a sync in the first cycle after rst_n");

    // A second core reset with a read in the first cycle after it
    core_reset_assert();
    repeat (10) @(posedge clk);
    core_release_with(1'b0, 1'b0, PERIODS_ADDR, OKAY, id);
    ahb_wait(id);
    if (ahb_rdata[id] !== fabric[8]) fail($sformatf("PERIODS read in the first cycle after rst_n gives 0x%08h", ahb_rdata[id]));
    wait_status(CORE_READY | CFG_VALID, CORE_READY, "CORE_READY after a second core reset");

    // Frame 1 again, numbered 0
    rewrite_fabric(1);
    commit_config();
    settle_config();
    plan_sync(1, cycle + 128);
    wait_frames(2);
  endtask


  // --------------------------------------------------------------------------
  // Table load racing a frame sync
  // --------------------------------------------------------------------------
  task automatic fast_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int n = 0; n < 20000; n++) begin
      ahb_read(STATUS_ADDR, status, OKAY);
      if ((status & mask) == value) return;
    end
    fail({"STATUS never showed ", what});
  endtask

  // The frame's code set and sidelobe table are loaded in one burst, the set
  // is selected and committed, and the last sidelobe writes follow the
  // commit. They are timed to end just before the sync, so that they are
  // still on their way when the frame starts, and the frame must use every
  // one of them.
  task automatic run_table_race();
    int     last_register;
    int     tail;
    int     id;
    longint target;
    if (frames != 1) fail("the race needs a case of one frame");
    if (rx_delay != 0) fail("the race needs RX_DELAY 0 for a short sync lead");

    last_register = -1;
    for (int n = 0; n < list_length[0]; n++) begin
      if (lists[n][43:32] >= 12'h800) last_register = n;
    end
    tail = list_length[0] - 1 - last_register;
    if (last_register < 0 || tail < 1) fail("race list has no sidelobe tail");

    for (int n = 0; n <= last_register; n++) begin
      case_write(lists[n][43:32], lists[n][31:0]);
      if (ahb_queue.size() > 16) begin
        while (ahb_queue.size() > 4) @(posedge hclk);
      end
    end
    commit_config();
    fast_status(CFG_PENDING | CFG_VALID, CFG_VALID, "the commit broadcast");

    // Two fabric cycles a write, and the last one done a few cycles before
    // the sync
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];
    target = cycle + 5 * tail + 40;
    plan_sync(0, target);
    wait_cycle(target - 5 * tail - 6);
    for (int n = last_register + 1; n < list_length[0]; n++) case_write(lists[n][43:32], lists[n][31:0]);
    id = ahb_next_id - 1;
    while (!ahb_status.exists(id)) @(posedge clk);
    if (verbose) $display("%0d: last sidelobe write of the race done, sync at %0d", cycle, target);
    if (cycle >= target) fail("bench: the race's last write ended after the sync");
    wait_cycle(target + 64);
    lock_expected = 1'b1;
    wait_frames(1);
  endtask

  // --------------------------------------------------------------------------
  // Configuration after a reset of one domain
  // --------------------------------------------------------------------------
  task automatic check_fabric(input string when);
    for (int n = 8; n < 20; n++) begin
      if (n == 15) continue;
      read_check(32'(4 * n), fabric[n], $sformatf("register 0x%03h %s", 4 * n, when));
    end
  endtask

  // A sync after the reset and before a new COMMIT is refused, and the
  // frame after the COMMIT runs with the registers as software reads them.
  task automatic refused_until_commit(input string when);
    logic [31:0] status;
    ahb_read(STATUS_ADDR, status, OKAY);
    if (status[3]) fail({"CFG_VALID still 1 ", when});
    extra_sync(cycle + 16);
    wait_cycle(cycle + 200);
    ahb_read(STATUS_ADDR, status, OKAY);
    if (status[3] || status[2]) fail($sformatf("STATUS 0x%02h after a sync %s with no commit", status, when));
    read_check(OVERRUNS_ADDR, 32'(overruns_expected), {"OVERRUNS after a sync ", when});
  endtask

  task automatic run_reset_config();
    issue_list(0, 0);
    commit_config();
    settle_config();
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];

    // Fabric reset alone: the registers read their reset values and the
    // core's copy from before may no longer be used
    bus_reset(6);
    bus_release_now();
    wait_status(CORE_READY, CORE_READY, "CORE_READY after hresetn");
    check_reset_registers();
    refused_until_commit("after hresetn");
    rewrite_fabric(0);
    commit_config();
    settle_config();

    // Core reset alone: the registers keep the program and the core's copy
    // is gone until the next COMMIT
    core_reset_assert();
    repeat (20) @(posedge clk);
    core_reset_release();
    wait_status(CORE_READY, CORE_READY, "CORE_READY after rst_n");
    check_fabric("after rst_n");
    refused_until_commit("after rst_n");

    // After the COMMIT a sync starts a frame, which a core reset abandons,
    // and a sync after that reset is refused again
    ahb_write(COMMIT_ADDR, $urandom, OKAY);
    settle_config();
    plan_sync(0, cycle + 128);
    wait_cycle(cycle + 128 + 64);
    wait_status(TABLE_LOCK, TABLE_LOCK, "TABLE_LOCK after the sync that follows the COMMIT");
    core_reset_assert();
    repeat (8) @(posedge clk);
    core_reset_release();
    wait_status(CORE_READY, CORE_READY, "CORE_READY after rst_n in a frame");
    refused_until_commit("after rst_n in a frame");
  endtask

  // --------------------------------------------------------------------------
  // Slot phase after core resets released at different phases
  // --------------------------------------------------------------------------
  // The first frame follows the power-up reset and the second a core reset
  // released three cycles later in the receivers' eight-cycle rhythm. Both
  // syncs keep one phase to that rhythm, so both frames must take the same
  // samples and give the same packet. The COMMIT after the core reset is
  // not preceded by any register write.
  task automatic run_reset_phase();
    int     release_phase;
    longint release_cycle;
    longint target;
    release_phase = int'((power_release - receivers_start) % 8 + 8) % 8;
    issue_list(0, 0);
    commit_config();
    settle_config();
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];
    for (int k = 0; k < 2; k++) begin
      if (k > 0) begin
        core_reset_assert();
        release_cycle = cycle + 20;
        release_cycle += ((release_phase + 3) % 8 - (release_cycle - receivers_start) % 8 + 8) % 8;
        while (cycle + 1 < release_cycle) @(posedge clk);
        rst_n <= #(period_ns / 4.0) 1'b1;
        @(posedge clk);
        wait_status(CORE_READY, CORE_READY, "CORE_READY after rst_n");
        ahb_write(COMMIT_ADDR, $urandom, OKAY);
        settle_config();
      end
      target = cycle + 128;
      target += (5 - (target - receivers_start) % 8 + 8) % 8;
      plan_sync(0, target);
      wait_frames(frames_done + 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Code set reloaded while the packets of its frame wait
  // --------------------------------------------------------------------------
  localparam int CODES     = 0;
  localparam int SIDELOBES = 1;
  localparam int REGISTERS = 2;

  // One kind of write from a case list. Code words go to the set given,
  // whatever set the list names.
  task automatic issue_part(input int list, input int kind, input bit set);
    logic [11:0] addr;
    logic [31:0] data;
    for (int n = 0; n < list_length[list]; n++) begin
      addr = lists[list * MAX_WRITES + n][43:32];
      data = lists[list * MAX_WRITES + n][31:0];
      if (addr < 12'h100) begin
        if (kind == CODES) case_write({4'h0, set, addr[6:0]}, data);
      end else if (addr < 12'h800) begin
        if (kind == SIDELOBES) case_write(addr, data);
      end else if (kind == REGISTERS) begin
        case_write(addr, data);
      end
      if (ahb_queue.size() > 16) begin
        while (ahb_queue.size() > 4) @(posedge hclk);
      end
    end
  endtask

  task automatic expect_stalled(input string when);
    if (frames_done != 0 || out_receiver != 0 || out_index != 0) begin
      fail($sformatf("code_reload: a word left the stalled stream %s (receiver %0d word %0d)", when,
                     out_receiver, out_index));
    end
  endtask

  // Case frame 1 runs on set 1 with the stream stalled from its sync on.
  // Inside it CODE_SET moves to 0, and software follows the specification's
  // order: COMMIT, CFG_PENDING low, then TABLE_LOCK low in a read at least
  // four fabric cycles later. Set 1 then receives the codes of case frame
  // 0 while the packets still wait, and case frame 0 runs on set 1.
  task automatic run_code_reload();
    longint target;
    if (frames != 2 || !has_code_writes(0) || !has_code_writes(1) || has_code_writes(2)) begin
      fail("code_reload needs a case of two frames with its codes in writes_0 and mid_0 only");
    end

    // Frame 1's configuration with its codes in set 1
    issue_part(1, CODES, 1'b1);
    issue_part(2, SIDELOBES, 1'b0);
    issue_part(0, REGISTERS, 1'b0);
    commit_config();
    settle_config();

    // CODE_SET moved to 0 inside the frame
    ready_hold = 1'b1;
    target = cycle + 128;
    plan_sync(1, target);
    wait_cycle(target + 64);
    lock_expected = 1'b1;
    register_write(CODE_SET_ADDR, 32'h0);
    ahb_write(COMMIT_ADDR, $urandom, OKAY);
    wait_status(CFG_PENDING, 32'h0, "CFG_PENDING low after the commit inside the frame");
    repeat (4) @(posedge hclk);
    wait_status(TABLE_LOCK, 32'h0, "TABLE_LOCK low with the packets waiting");
    lock_expected = 1'b0;

    // Set 1 loaded while the packets wait
    expect_stalled("before the code load");
    issue_part(0, CODES, 1'b1);
    ahb_drain();
    wait_status(TABLE_PENDING, 32'h0, "the code load taken");
    expect_stalled("during the code load");
    ready_hold = 1'b0;
    wait_frames(1);

    // Frame 0 on the reloaded set
    issue_part(0, SIDELOBES, 1'b0);
    issue_part(0, REGISTERS, 1'b0);
    commit_config();
    settle_config();
    stream_context = "codes loaded after TABLE_LOCK fell, stream stalled: ";
    plan_sync(0, cycle + 128);
    wait_frames(2);
  endtask

`ifdef SKEWED_SAMPLING
  // ==========================================================================
  // Asynchronous inputs sampled apart
  // ==========================================================================
  // These tests force flops inside the design to model an asynchronous
  // change that flops of one stage take one edge apart. The sign-off bench
  // may not reach inside the design, so they are built only with
  // SKEWED_SAMPLING defined and run on the RTL alone, never on a netlist.
  localparam real FABRIC_PERIOD = 2.5;

  // --------------------------------------------------------------------------
  // Core reset inside the setup window of the output slots
  // --------------------------------------------------------------------------
  // Flops that may sample the rst_n pin, bit 0 to 3: slot_valid[0],
  // slot_valid[1], read_slot and write_slot of u_out_fifo.
  logic [3:0]   slot_value;
  bit           slot_watch = 1'b0;
  logic [127:0] slot_want;
  longint       slot_edge;
  string        slot_mix_name;

  function automatic logic [3:0] slot_flops();
    return {dut.u_out_fifo.write_slot, dut.u_out_fifo.read_slot, dut.u_out_fifo.slot_valid[1],
            dut.u_out_fifo.slot_valid[0]};
  endfunction

  task automatic force_slots(input logic [3:0] mask);
    if (mask[0]) force dut.u_out_fifo.slot_valid[0] = slot_value[0];
    if (mask[1]) force dut.u_out_fifo.slot_valid[1] = slot_value[1];
    if (mask[2]) force dut.u_out_fifo.read_slot = slot_value[2];
    if (mask[3]) force dut.u_out_fifo.write_slot = slot_value[3];
  endtask

  task automatic release_slots(input logic [3:0] mask);
    if (mask[0]) release dut.u_out_fifo.slot_valid[0];
    if (mask[1]) release dut.u_out_fifo.slot_valid[1];
    if (mask[2]) release dut.u_out_fifo.read_slot;
    if (mask[3]) release dut.u_out_fifo.write_slot;
  endtask

  function automatic string slot_mix(input logic [3:0] taken);
    string names [4] = '{"slot_valid[0]", "slot_valid[1]", "read_slot", "write_slot"};
    string text;
    text = "";
    for (int f = 0; f < 4; f++) text = {text, f > 0 ? ", " : "", names[f], taken[f] ? " taken" : " missed"};
    return text;
  endfunction

  // Between the stall and the end of the reset the port may show only the
  // word that it showed before, or m_axis_tvalid low.
  always @(posedge clk) begin
    if (slot_watch && m_axis_tvalid && (m_axis_tdata !== slot_want || m_axis_tlast !== 1'b0)) begin
      fail($sformatf("reset_slots, rst_n in the setup window of the edge that ends cycle %0d (%s): m_axis_tvalid 1 with %032h m_axis_tlast %0b where word %0d of receiver 0, %032h with m_axis_tlast 0, or no word, was due",
                     slot_edge, slot_mix_name, m_axis_tdata, m_axis_tlast, words - 2, slot_want));
    end
  end

  // Receiver 0's packet is stalled with its last two words in the slots,
  // word words - 2 presented from slot 1. rst_n then falls at the next
  // edge, and each flop takes or misses it. The first run records the
  // values after an edge that every flop misses (rst_n just after it), the
  // second after an edge that every flop takes (rst_n just before it), and
  // the other fourteen start from the first and force the taken value into
  // the flops of their mix for that one edge.
  task automatic run_reset_slots();
    logic [3:0] missed;
    logic [3:0] taken;
    logic [3:0] held;
    logic [3:0] first_held;
    logic [3:0] mix;
    issue_list(0, 0);
    commit_config();
    settle_config();
    for (int n = 0; n < 20; n++) fabric_frame[0][n] = fabric[n];

    for (int run = 0; run < 16; run++) begin
      mix = (run == 0) ? 4'b0000 : (run == 1) ? 4'b1111 : 4'(run - 1);
      slot_mix_name = slot_mix(mix);
      if (run > 0) begin
        ahb_write(COMMIT_ADDR, $urandom, OKAY);
        settle_config();
      end

      // Stall with both slots full
      stall_index = words - 2;
      plan_sync(0, cycle + 128);
      while (!(frame_queue.size() > 0 && out_receiver == 0 && out_index == words - 2)) @(posedge clk);
      repeat (8) @(posedge clk);
      slot_want = expected[frame_queue[0].frame * words + words - 2][127:0];
      held = slot_flops();
      if (run == 0) first_held = held;
      if (held[1:0] !== 2'b11 || held[2] !== 1'b1 || held !== first_held || !m_axis_tvalid || m_axis_tready) begin
        fail($sformatf("reset_slots: the stall did not fill both slots with slot 1 read (flops %04b)", held));
      end

      // The edge
      slot_watch = 1'b1;
      if (mix == 4'b1111) rst_n <= #(period_ns * 0.75) 1'b0;
      @(posedge clk);
      slot_edge = cycle;
      if (mix != 4'b1111) rst_n <= #(period_ns / 4.0) 1'b0;
      #(period_ns / 8.0);
      if (mix == 4'b0000) missed = slot_flops();
      if (mix == 4'b1111) begin
        taken = slot_flops();
        if (taken === missed) fail("reset_slots: the flops took the same values with rst_n before and after the edge");
      end
      if (mix != 4'b0000 && mix != 4'b1111) begin
        slot_value = taken;
        force_slots(mix);
        #(period_ns / 4.0);
        release_slots(mix);
      end
      if (verbose) $display("%0d: reset_slots %s", cycle, slot_mix_name);

      // The reset
      repeat (20) @(posedge clk);
      slot_watch  = 1'b0;
      stall_index = -1;
      ready_hold  = 1'b0;
      frames_since_reset = 0;
      sync_queue.delete();
      plans.delete();
      overruns_expected = 0;
      core_reset_release();
      wait_status(CORE_READY, CORE_READY, "CORE_READY after rst_n in the stall");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset seen by the fabric's first stages one edge apart
  // --------------------------------------------------------------------------
  // First stages, bit b < 8 for Gray bit b of the overrun count and bit 8
  // for the link request, which the core's reset changes at one core edge.
  logic [8:0] stage_value;
  bit         ready_watch = 1'b0;
  longint     ready_edge;

  function automatic logic [8:0] first_stages();
    return {dut.u_fab_link.u_sync_request.meta,
            dut.u_status_sync.g_overrun_sync[7].u_sync.meta, dut.u_status_sync.g_overrun_sync[6].u_sync.meta,
            dut.u_status_sync.g_overrun_sync[5].u_sync.meta, dut.u_status_sync.g_overrun_sync[4].u_sync.meta,
            dut.u_status_sync.g_overrun_sync[3].u_sync.meta, dut.u_status_sync.g_overrun_sync[2].u_sync.meta,
            dut.u_status_sync.g_overrun_sync[1].u_sync.meta, dut.u_status_sync.g_overrun_sync[0].u_sync.meta};
  endfunction

  task automatic force_stages(input logic [8:0] mask);
    if (mask[0]) force dut.u_status_sync.g_overrun_sync[0].u_sync.meta = stage_value[0];
    if (mask[1]) force dut.u_status_sync.g_overrun_sync[1].u_sync.meta = stage_value[1];
    if (mask[2]) force dut.u_status_sync.g_overrun_sync[2].u_sync.meta = stage_value[2];
    if (mask[3]) force dut.u_status_sync.g_overrun_sync[3].u_sync.meta = stage_value[3];
    if (mask[4]) force dut.u_status_sync.g_overrun_sync[4].u_sync.meta = stage_value[4];
    if (mask[5]) force dut.u_status_sync.g_overrun_sync[5].u_sync.meta = stage_value[5];
    if (mask[6]) force dut.u_status_sync.g_overrun_sync[6].u_sync.meta = stage_value[6];
    if (mask[7]) force dut.u_status_sync.g_overrun_sync[7].u_sync.meta = stage_value[7];
    if (mask[8]) force dut.u_fab_link.u_sync_request.meta = stage_value[8];
  endtask

  task automatic release_stages(input logic [8:0] mask);
    if (mask[0]) release dut.u_status_sync.g_overrun_sync[0].u_sync.meta;
    if (mask[1]) release dut.u_status_sync.g_overrun_sync[1].u_sync.meta;
    if (mask[2]) release dut.u_status_sync.g_overrun_sync[2].u_sync.meta;
    if (mask[3]) release dut.u_status_sync.g_overrun_sync[3].u_sync.meta;
    if (mask[4]) release dut.u_status_sync.g_overrun_sync[4].u_sync.meta;
    if (mask[5]) release dut.u_status_sync.g_overrun_sync[5].u_sync.meta;
    if (mask[6]) release dut.u_status_sync.g_overrun_sync[6].u_sync.meta;
    if (mask[7]) release dut.u_status_sync.g_overrun_sync[7].u_sync.meta;
    if (mask[8]) release dut.u_fab_link.u_sync_request.meta;
  endtask

  // First fabric edge after which the register file may see CORE_READY again
  always @(posedge hclk) begin
    if (ready_watch && dut.u_regs.core_ready !== 1'b1) ready_edge = hcycle + 1;
  end

  function automatic string stage_mix(input logic [8:0] late, input logic [8:0] changed);
    string text;
    text = "";
    for (int b = 8; b >= 0; b--) begin
      if (changed[b]) text = {text, text == "" ? "" : ", ", b == 8 ? "request" : $sformatf("gray[%0d]", b),
                              late[b] ? " late" : " early"};
    end
    return text;
  endfunction

  // The count is raised to count by refused syncs, OVERRUNS is read back to
  // back, and rst_n is timed so that the core edge that clears the Gray
  // count and raises the link request falls between two fabric edges. At
  // the later one the stages of late hold their old value for that edge.
  // A read completes every two fabric cycles, so each mix runs twice with
  // the reads one fabric cycle apart, and between them the reads see the
  // register after every fabric edge. Each read must give the old count or
  // 0, and 0 from the first 0 on.
  task automatic reset_overruns_once(input logic [7:0] count, input logic [8:0] late, input int parity);
    localparam int READS = 24;
    logic [8:0]  changed;
    logic [8:0]  old_stages;
    logic [31:0] data;
    int          first_id;
    longint      first_edge;
    realtime     first_time;
    longint      forced_edge;
    realtime     forced_time;
    realtime     core_edge;
    realtime     fall_time;
    longint      observed;
    bit          cleared;
    string       mix_name;

    changed  = {1'b1, count ^ (count >> 1)};
    mix_name = $sformatf("count %0d, %s, reads after %0s fabric edges", count, stage_mix(late, changed),
                         parity == 0 ? "even" : "odd");

    // Count
    for (int k = 0; k < int'(count); k++) extra_sync(cycle + 16 + 2 * k);
    wait_cycle(cycle + 16 + 2 * int'(count) + 8);
    for (int n = 0; n < 16; n++) begin
      ahb_read(OVERRUNS_ADDR, data, OKAY);
      if (data == 32'(count)) break;
      if (n == 15) fail($sformatf("reset_overruns: OVERRUNS reads 0x%02h after %0d refused syncs", data, count));
    end

    // Reads, and the core reset timed from the first of them
    first_id = ahb_next_id;
    for (int n = 0; n < READS; n++) begin
      int id;
      ahb_post(1'b0, OVERRUNS_ADDR, '0, OKAY, 3'd2, 1'b1, 0, id);
    end
    ahb_wait(first_id);
    @(posedge hclk);
    first_edge  = ahb_done_at[first_id];
    first_time  = $realtime - FABRIC_PERIOD * real'(hcycle - first_edge);
    forced_edge = first_edge + 8 + parity;
    forced_time = first_time + FABRIC_PERIOD * real'(forced_edge - first_edge);
    core_edge   = ($floor((forced_time - FABRIC_PERIOD - period_ns / 2.0) / period_ns) + 1.0) * period_ns + period_ns / 2.0;
    fall_time   = core_edge - 2.0 * period_ns + period_ns / 4.0;
    if (core_edge >= forced_time || fall_time <= $realtime) fail("reset_overruns: no core edge between the fabric edges");
    #(fall_time - $realtime);
    rst_n = 1'b0;
    ready_watch = 1'b1;
    ready_edge  = -1;
    #(forced_time - 0.2 - $realtime);
    old_stages = first_stages();
    if (old_stages !== {1'b0, count ^ (count >> 1)} || dut.u_sequencer.overrun_gray !== 8'h00
        || dut.u_core_link.request !== 1'b1) begin
      fail($sformatf("reset_overruns: the core edge did not fall before fabric edge %0d (stages %09b)", forced_edge, old_stages));
    end
    stage_value = old_stages;
    force_stages(late);
    #(0.4);
    release_stages(late);
    if (verbose) $display("%0d: reset_overruns %s, fabric edge %0d", cycle, mix_name, forced_edge);

    // Release, and every read judged
    repeat (12) @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
    sync_queue.delete();
    plans.delete();
    overruns_expected = 0;
    ahb_wait(first_id + READS - 1);
    ready_watch = 1'b0;
    cleared = 1'b0;
    for (int n = 0; n < READS; n++) begin
      if (ahb_done_at[first_id + n] != first_edge + 2 * n) fail("reset_overruns: the reads were not back to back");
      observed = ahb_done_at[first_id + n] - 2;
      data = ahb_rdata[first_id + n];
      if (data != 32'(count) && data != 32'h0 || cleared && data != 32'h0) begin
        fail($sformatf("reset_overruns, %s: OVERRUNS reads 0x%02h after fabric edge %0d, %0d edges after the one at which the first stages may take the core reset, where only %0s0 may be read",
                       mix_name, data, observed, observed - forced_edge, cleared ? "" : $sformatf("0x%02h or ", count)));
      end
      if (data == 32'h0) cleared = 1'b1;
    end
    if (ready_edge < 0 || ready_edge > first_edge - 2 + 2 * (READS - 1)) begin
      fail($sformatf("reset_overruns: the reads ended before CORE_READY rose (fabric edge %0d)", ready_edge));
    end
    if (verbose) begin
      $display("%0d: reset_overruns reads from fabric edge %0d to %0d, CORE_READY from %0d", cycle,
               first_edge - 2 - forced_edge, first_edge + 2 * READS - 4 - forced_edge, ready_edge - forced_edge);
    end
    wait_status(CORE_READY | CFG_VALID, CORE_READY, "CORE_READY after the core reset");
    read_check(OVERRUNS_ADDR, 32'h0, "OVERRUNS after the core reset");
  endtask

  task automatic run_reset_overruns();
    logic [8:0] changed;
    logic [8:0] late;
    logic [7:0] counts [3] = '{8'd5, 8'd26, 8'd170};
    foreach (counts[c]) begin
      changed = {1'b1, counts[c] ^ (counts[c] >> 1)};
      // Every mix for 5 and 26, for 170 each stage alone late and alone early
      for (int m = 0; m < 1024; m++) begin
        if (counts[c] == 8'd170) begin
          if (m >= 18) break;
          late = (m < 9) ? 9'(1 << m) : ~9'(1 << (m - 9));
        end else begin
          int k;
          if (m >= (1 << $countones(changed))) break;
          late = '0;
          k = 0;
          for (int b = 0; b < 9; b++) begin
            if (changed[b]) begin
              late[b] = m[k];
              k++;
            end
          end
        end
        for (int parity = 0; parity < 2; parity++) reset_overruns_once(counts[c], late, parity);
      end
    end
  endtask
`endif

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tready=%s", ready_name));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("early_commit=%d", early_commit));
    void'($urandom(seed));
    workload = (test_name == "workload");
    if (workload) case_name = "top_workload";
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "") fail("no case given");
    ready_mode = workload ? 0 : (ready_name == "stress") ? 2 : 1;
    if (test_name == "stall_boundary") ready_mode = 3;
    for (int n = 0; n < 32; n++) trigger_fired[n] = 1'b0;

    load_case();
    cycle_limit = longint'(frames + 3) * 8 * PERIOD_SLOTS * (periods + 8) + 400000;
    fabric_to_reset();

    // Both resets from the start, released apart
    repeat (24) @(posedge clk);
    rst_n <= #(period_ns / 4.0) 1'b1;
    power_release = cycle + 1;
    repeat (8) @(posedge hclk);
    bus_release_now();
    start_receivers();
    wait_status(CORE_READY, CORE_READY, "CORE_READY after power-up");

    case (test_name)
      "workload", "frames", "stall_boundary": begin
        read_check(ID_ADDR, {24'h47C000, 8'(lanes)}, "ID");
        run_frames(0, frames - 1, 1'b1);
      end
      "table_race":   run_table_race();
      "reset_config": run_reset_config();
      "reset_phase":  run_reset_phase();
      "code_reload":  run_code_reload();
`ifdef SKEWED_SAMPLING
      "reset_slots":    run_reset_slots();
      "reset_overruns": run_reset_overruns();
`else
      "reset_slots", "reset_overruns": fail({test_name, " forces flops of the design and needs the bench built with SKEWED_SAMPLING"});
`endif
      "errors":  run_errors();
      "overrun": run_overrun();
      "resets":  run_resets();
      default:   fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
