`timescale 1ns/1ps
`include "tb/ilex_epu_power.sv"

module ilex_epu_tb;

  // STREAM AND RESET FIGURES
  localparam int CT_BEATS = 1024;
  localparam int KEY_BEATS = 4096;
  localparam int RES_BEATS = 1024;
  localparam int MAX_PRODUCTS = 4;             // products in one vector file
  localparam int MAX_SLOTS = 16;               // products fed in one run
  localparam int CORE_RESET_CORE_CYCLES = 16;  // core_rst_n low at least this long
  localparam int CORE_RESET_FAB_CYCLES = 8;
  localparam int FAB_RESET_FAB_CYCLES = 8;     // ahb_hresetn low at least this long
  localparam int FAB_RESET_CORE_CYCLES = 8;
  localparam int RELEASE_EDGES = 2;            // core_clk edges from core_rst_n rising to the engine's release
  localparam int FIRST_BEAT_EDGE = 8;          // core_clk edge after core_rst_n rises that takes the first beat
  localparam real FAB_PERIOD = 1.25;
  localparam real NOMINAL_CORE_PERIOD = 0.68;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h00C;
  localparam logic [15:0] REG_PRODUCT_COUNT = 16'h010;
  localparam logic [15:0] REG_TABLE_DATA0 = 16'h020;
  localparam logic [15:0] REG_TABLE_DATA1 = 16'h024;
  localparam logic [15:0] REG_TABLE_DATA2 = 16'h028;
  localparam logic [15:0] REG_TABLE_DATA3 = 16'h02C;
  localparam logic [15:0] REG_TABLE_CMD = 16'h030;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CT_LAST_ERR = 1;
  localparam int STATUS_KEY_LAST_ERR = 2;
  localparam int STATUS_DONE = 3;

  localparam int CMD_TWIST = 8;
  localparam int CMD_WRITE = 9;

  // access classes and their data phases in fab_clk cycles
  localparam int ACCESS_FABRIC = 0;
  localparam int ACCESS_CORE = 1;
  localparam int ACCESS_ILLEGAL = 2;
  localparam int ACCESS_IGNORED = 3;           // a write to PRODUCT_COUNT or a read of TABLE_CMD
  localparam int FABRIC_CYCLES = 2;
  localparam int ILLEGAL_CYCLES = 3;
  localparam int CORE_CYCLES_MAX = 16;         // 13 or 14, and a cycle for each synchronizer
  localparam int CORE_RESET_ERROR_CYCLES = 8;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // AHB outcomes
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_STALLED = 3;
  localparam int AHB_WAIT_LIMIT = 200;         // fab_clk cycles of wait states taken as a stall

  // marker placements
  localparam int MARK_NORMAL = 0;
  localparam int MARK_EXTRA = 1;
  localparam int MARK_MISSING = 2;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic key_valid;
  wire key_ready;
  logic [127:0] key_data;
  logic key_last;
  logic ct_tvalid;
  wire ct_tready;
  logic [127:0] ct_tdata;
  logic ct_tlast;
  wire res_tvalid;
  logic res_tready;
  wire [127:0] res_tdata;
  wire res_tlast;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // The only slave on this bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  ilex_epu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_last(key_last),
    .ct_tvalid(ct_tvalid),
    .ct_tready(ct_tready),
    .ct_tdata(ct_tdata),
    .ct_tlast(ct_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name;
  string cases_dir;
  int seed;
  real core_period;
  real fab_start;
  bit nominal_clocks;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = NOMINAL_CORE_PERIOD;
    nominal_clocks = core_period > 0.99 * NOMINAL_CORE_PERIOD && core_period < 1.01 * NOMINAL_CORE_PERIOD;
    fab_start = 0.211 + 0.097 * (seed % 9);
  end

  // CLOCKS
  real fab_shift_request;
  real fab_shift_applied;

  initial begin
    core_clk = 1'b0;
    #0.001;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A shift request stretches one low phase of fab_clk, which moves its phase against core_clk.
  initial begin
    fab_clk = 1'b0;
    fab_shift_request = 0.0;
    fab_shift_applied = 0.0;
    #(fab_start);
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0 + fab_shift_request - fab_shift_applied);
      fab_shift_applied = fab_shift_request;
      fab_clk = 1'b0;
    end
  end

  longint cycle;
  longint fab_cycle;

  initial begin
    cycle = 0;
    fab_cycle = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // PSEUDO-RANDOM NUMBERS
  // Each process keeps its own xorshift state, so a run depends only on its seed.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_state(input int stream);
    logic [31:0] x;
    x = 32'h9E37_79B9 ^ (seed * 32'h0101_0F1B) ^ (stream * 32'h5851_F42D);
    if (x == 0)
      x = 32'h1;
    repeat (4) x = next_random(x);
    return x;
  endfunction

  // FAILURES AND END OF RUN
  int error_count;
  bit checks_on;       // set once the first reset has acted
  bit finishing;

  initial begin
    error_count = 0;
    checks_on = 1'b0;
    finishing = 1'b0;
  end

  // Messages are printed by one process, so that the many callers stay small.
  string fail_messages [$];

  task automatic fail(input string message);
    fail_messages.push_back(message);
    error_count = error_count + 1;
  endtask

  always @(error_count) begin
    while (fail_messages.size() > 0)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, fail_messages.pop_front());
    if (error_count >= 10 && !finishing)
      end_run();
  end

  task automatic end_run();
    finishing = 1'b1;
    while (fail_messages.size() > 0)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, fail_messages.pop_front());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  // Ends a run that hangs, whatever it waits on.
  longint run_limit;

  initial
    run_limit = 400000;

  always @(posedge core_clk)
    if (cycle > run_limit && !finishing) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", run_limit));
      end_run();
    end

  // TEST VECTORS
  logic [127:0] ct_mem [0:MAX_PRODUCTS*CT_BEATS-1];
  logic [127:0] key_mem [0:MAX_PRODUCTS*KEY_BEATS-1];
  logic [127:0] res_mem [0:MAX_PRODUCTS*RES_BEATS-1];
  logic [47:0] twiddle_mem [0:255];
  logic [95:0] twist_mem [0:255];
  int case_products;

  localparam logic [127:0] UNLOADED = 128'hDEAD_BEEF_0BAD_F00D_DEAD_BEEF_0BAD_F00D;

  task automatic load_case(input string name);
    string path;
    int file;
    int found;

    path = {cases_dir, "/", name, "/info.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      end_run();
    end
    found = $fscanf(file, "products %d", case_products);
    $fclose(file);
    if (found != 1 || case_products < 1 || case_products > MAX_PRODUCTS) begin
      fail({"bad product count in ", path});
      end_run();
    end

    for (int i = 0; i < MAX_PRODUCTS * KEY_BEATS; i++)
      key_mem[i] = UNLOADED;
    for (int i = 0; i < MAX_PRODUCTS * CT_BEATS; i++) begin
      ct_mem[i] = UNLOADED;
      res_mem[i] = UNLOADED;
    end
    for (int i = 0; i < 256; i++) begin
      twiddle_mem[i] = UNLOADED[47:0];
      twist_mem[i] = UNLOADED[95:0];
    end

    $readmemh({cases_dir, "/", name, "/ct.hex"}, ct_mem);
    $readmemh({cases_dir, "/", name, "/key.hex"}, key_mem);
    $readmemh({cases_dir, "/", name, "/res.hex"}, res_mem);
    $readmemh({cases_dir, "/", name, "/twiddle.hex"}, twiddle_mem);
    $readmemh({cases_dir, "/", name, "/twist.hex"}, twist_mem);

    if (ct_mem[0] === UNLOADED || ct_mem[case_products * CT_BEATS - 1] === UNLOADED
        || key_mem[0] === UNLOADED || key_mem[case_products * KEY_BEATS - 1] === UNLOADED
        || res_mem[0] === UNLOADED || res_mem[case_products * RES_BEATS - 1] === UNLOADED
        || twiddle_mem[255] === UNLOADED[47:0] || twist_mem[255] === UNLOADED[95:0]) begin
      fail({"incomplete vectors in ", cases_dir, "/", name});
      end_run();
    end
    $display("case %s: %0d products", name, case_products);
  endtask

  // STREAM CONTROL
  // A slot is one product fed to the engine, and feed_product maps it to a product of the vector files.
  int feed_product [0:MAX_SLOTS-1];
  int ct_marker [0:MAX_SLOTS-1];
  int key_marker [0:MAX_SLOTS-1];
  int feed_total;
  bit streams_on;
  int ct_stall;        // percent of cycles without a ciphertext beat on offer
  int key_stall;
  int res_stall;       // percent of cycles with res_tready low
  bit res_block;       // holds res_tready low
  bit key_pair_pause;  // more key stalls where a bin pair starts or ends
  bit scramble;        // random stream inputs, for the start before any reset

  // Restart requests come from the test, and each source answers at its next core_clk edge.
  int restart_serial;
  int restart_slot;

  int ct_slot;
  int ct_beat;
  int key_slot;
  int key_beat;
  int res_slot;
  int res_beat;
  int started_count;   // slots with a ciphertext beat taken
  longint start_cycle [0:MAX_SLOTS-1];
  longint done_cycle [0:MAX_SLOTS-1];
  real done_time [0:MAX_SLOTS-1];
  real ct_start_time;  // last first beat of a ciphertext
  real res_done_time;  // last final beat of a result

  initial begin
    for (int i = 0; i < MAX_SLOTS; i++) begin
      feed_product[i] = 0;
      ct_marker[i] = MARK_NORMAL;
      key_marker[i] = MARK_NORMAL;
      start_cycle[i] = 0;
      done_cycle[i] = 0;
      done_time[i] = 0.0;
    end
    feed_total = 0;
    streams_on = 1'b0;
    ct_stall = 0;
    key_stall = 0;
    res_stall = 0;
    res_block = 1'b0;
    key_pair_pause = 1'b0;
    scramble = 1'b0;
    restart_serial = 0;
    restart_slot = 0;
    ct_start_time = 0.0;
    res_done_time = 0.0;
  end

  function automatic bit ct_last_for(input int slot, input int beat);
    case (ct_marker[slot])
      MARK_EXTRA: return beat == 500 || beat == CT_BEATS - 1;
      MARK_MISSING: return 1'b0;
      default: return beat == CT_BEATS - 1;
    endcase
  endfunction

  function automatic bit key_last_for(input int slot, input int beat);
    case (key_marker[slot])
      MARK_EXTRA: return beat == 100 || beat == KEY_BEATS - 1;
      MARK_MISSING: return 1'b0;
      default: return beat == KEY_BEATS - 1;
    endcase
  endfunction

  // CIPHERTEXT SOURCE
  logic [31:0] ct_random;
  int ct_restart_seen;

  initial begin
    ct_random = seed_state(1);
    ct_restart_seen = 0;
    ct_slot = 0;
    ct_beat = 0;
    started_count = 0;
    ct_tvalid = 1'b0;
    ct_tdata = '0;
    ct_tlast = 1'b0;
  end

  always @(posedge core_clk) begin : ct_source
    int slot;
    int beat;
    int started;
    bit hold;
    logic [31:0] r;

    slot = ct_slot;
    beat = ct_beat;
    started = started_count;
    hold = ct_tvalid;
    if (ct_tvalid && ct_tready && core_rst_n && checks_on) begin
      if (beat == 0) begin
        // the digit banks free up when the previous product's multiplications are done
        if (key_slot < slot)
          fail($sformatf("ciphertext of slot %0d taken before the key of slot %0d", slot, slot - 1));
        if (res_slot + 1 < slot)
          fail($sformatf("ciphertext of slot %0d taken with two products in progress", slot));
        start_cycle[slot] <= cycle;
        ct_start_time <= $realtime;
        started = slot + 1;
      end
      beat = beat + 1;
      if (beat == CT_BEATS) begin
        beat = 0;
        slot = slot + 1;
      end
      hold = 1'b0;
    end
    if (ct_restart_seen != restart_serial) begin
      ct_restart_seen <= restart_serial;
      slot = restart_slot;
      beat = 0;
      started = restart_slot;
      hold = 1'b0;
    end

    r = next_random(ct_random);
    ct_random <= r;
    if (!hold) begin
      if (streams_on && slot < feed_total && (r % 100) >= ct_stall) begin
        ct_tvalid <= 1'b1;
        ct_tdata <= ct_mem[feed_product[slot] * CT_BEATS + beat];
        ct_tlast <= ct_last_for(slot, beat);
      end else begin
        ct_tvalid <= 1'b0;
        ct_tdata <= {4{r}};
        ct_tlast <= r[7];
      end
    end
    if (scramble) begin
      ct_tvalid <= r[9];
      ct_tdata <= {4{r}};
      ct_tlast <= r[7];
    end
    ct_slot <= slot;
    ct_beat <= beat;
    started_count <= started;
  end

  // KEY SOURCE
  logic [31:0] key_random;
  int key_restart_seen;

  initial begin
    key_random = seed_state(2);
    key_restart_seen = 0;
    key_slot = 0;
    key_beat = 0;
    key_valid = 1'b0;
    key_data = '0;
    key_last = 1'b0;
  end

  longint key_first_cycle [0:MAX_SLOTS-1];
  longint key_last_cycle [0:MAX_SLOTS-1];

  always @(posedge core_clk) begin : key_source
    int slot;
    int beat;
    bit hold;
    logic [31:0] r;

    slot = key_slot;
    beat = key_beat;
    hold = key_valid;
    if (key_valid && key_ready && core_rst_n && checks_on) begin
      if (beat == 0 && ct_slot <= slot)
        fail($sformatf("key of slot %0d taken before its ciphertext", slot));
      if (beat == 0)
        key_first_cycle[slot] <= cycle;
      if (beat == KEY_BEATS - 1)
        key_last_cycle[slot] <= cycle;
      beat = beat + 1;
      if (beat == KEY_BEATS) begin
        beat = 0;
        slot = slot + 1;
      end
      hold = 1'b0;
    end
    if (key_restart_seen != restart_serial) begin
      key_restart_seen <= restart_serial;
      slot = restart_slot;
      beat = 0;
      hold = 1'b0;
    end

    r = next_random(key_random);
    key_random <= r;
    if (!hold) begin
      if (streams_on && slot < feed_total && (r % 100) >= key_stall
          && !(key_pair_pause && (beat % 16 == 0 || beat % 16 == 15) && r[21:20] != 2'b00)) begin
        key_valid <= 1'b1;
        key_data <= key_mem[feed_product[slot] * KEY_BEATS + beat];
        key_last <= key_last_for(slot, beat);
      end else begin
        key_valid <= 1'b0;
        key_data <= {4{~r}};
        key_last <= r[3];
      end
    end
    if (scramble) begin
      key_valid <= r[9];
      key_data <= {4{~r}};
      key_last <= r[3];
    end
    key_slot <= slot;
    key_beat <= beat;
  end

  // RESULT SINK
  logic [31:0] res_random;
  int res_restart_seen;

  initial begin
    res_random = seed_state(3);
    res_restart_seen = 0;
    res_slot = 0;
    res_beat = 0;
    res_tready = 1'b0;
  end

  always @(posedge core_clk) begin : res_sink
    int slot;
    int beat;
    logic [127:0] expected;
    logic [31:0] r;

    slot = res_slot;
    beat = res_beat;
    if (res_tvalid && res_tready && core_rst_n && checks_on) begin
      if (slot >= feed_total || key_slot <= slot) begin
        fail("result beat taken with no product outstanding");
      end else begin
        expected = res_mem[feed_product[slot] * RES_BEATS + beat];
        if (res_tdata !== expected)
          fail($sformatf("slot %0d (product %0d) result beat %0d: got %h, expected %h",
                         slot, feed_product[slot], beat, res_tdata, expected));
        if (res_tlast !== (beat == RES_BEATS - 1))
          fail($sformatf("slot %0d result beat %0d: res_tlast = %b", slot, beat, res_tlast));
        beat = beat + 1;
        if (beat == RES_BEATS) begin
          done_cycle[slot] <= cycle;
          done_time[slot] <= $realtime;
          res_done_time <= $realtime;
          beat = 0;
          slot = slot + 1;
        end
      end
    end
    if (res_restart_seen != restart_serial) begin
      res_restart_seen <= restart_serial;
      slot = restart_slot;
      beat = 0;
    end

    r = next_random(res_random);
    res_random <= r;
    res_tready <= scramble ? r[9] : !res_block && (r % 100) >= res_stall;
    res_slot <= slot;
    res_beat <= beat;
  end

  // STREAM RULES
  int core_reset_events;
  int stream_reset_seen;
  int release_edges;   // core_clk edges since core_rst_n rose, up to FIRST_BEAT_EDGE
  bit first_beat_due;  // a ciphertext beat on offer must be taken at FIRST_BEAT_EDGE
  int first_beat_checks;
  bit res_pending;
  logic [127:0] res_held_data;
  logic res_held_last;

  initial begin
    core_reset_events = 0;
    stream_reset_seen = 0;
    release_edges = FIRST_BEAT_EDGE;
    first_beat_due = 1'b0;
    first_beat_checks = 0;
    res_pending = 1'b0;
    res_held_data = '0;
    res_held_last = 1'b0;
  end

  always @(negedge core_rst_n)
    core_reset_events = core_reset_events + 1;

  always @(posedge core_clk) begin : stream_rules
    bit handshake;
    handshake = (key_valid && key_ready) || (ct_tvalid && ct_tready) || (res_tvalid && res_tready);
    if (checks_on) begin
      if ($isunknown({key_ready, ct_tready, res_tvalid}))
        fail($sformatf("unknown handshake output: key_ready %b ct_tready %b res_tvalid %b",
                       key_ready, ct_tready, res_tvalid));
      if (!core_rst_n) begin
        if (key_valid && key_ready)
          fail("key beat taken while core_rst_n is low");
        if (ct_tvalid && ct_tready)
          fail("ciphertext beat taken while core_rst_n is low");
        if (res_tvalid && res_tready)
          fail("result beat taken while core_rst_n is low");
      end else if (release_edges < FIRST_BEAT_EDGE - 1 && handshake) begin
        fail($sformatf("stream handshake at core_clk edge %0d after core_rst_n rose, before edge %0d",
                       release_edges + 1, FIRST_BEAT_EDGE));
      end
      // The timing constraints give the release two cycles to reach these ports.
      if (core_rst_n && release_edges <= RELEASE_EDGES && (key_ready || ct_tready || res_tvalid))
        fail($sformatf("key_ready %b ct_tready %b res_tvalid %b in the cycle before core_clk edge %0d after core_rst_n rose",
                       key_ready, ct_tready, res_tvalid, release_edges + 1));
      // with CTRL.RUN set, a ciphertext beat on offer is taken at the first edge that may take it
      if (first_beat_due && core_rst_n && release_edges == FIRST_BEAT_EDGE - 1 && ct_tvalid) begin
        first_beat_checks = first_beat_checks + 1;
        if (ct_tready !== 1'b1)
          fail($sformatf("ciphertext beat not taken at core_clk edge %0d after core_rst_n rose", FIRST_BEAT_EDGE));
      end
      if (core_rst_n && res_tvalid === 1'b1) begin
        if ($isunknown({res_tdata, res_tlast}))
          fail("unknown res_tdata or res_tlast while res_tvalid is high");
        if (res_slot >= feed_total || key_slot <= res_slot)
          fail("res_tvalid high with no product outstanding");
      end
      // an offered beat stays unchanged until it is taken
      if (res_pending && core_rst_n && stream_reset_seen == core_reset_events) begin
        if (res_tvalid !== 1'b1)
          fail("res_tvalid withdrawn before res_tready");
        else if (res_tdata !== res_held_data || res_tlast !== res_held_last)
          fail("res_tdata or res_tlast changed while res_tready was low");
      end
    end
    stream_reset_seen <= core_reset_events;
    release_edges <= !core_rst_n ? 0 : release_edges < FIRST_BEAT_EDGE ? release_edges + 1 : FIRST_BEAT_EDGE;
    res_pending <= core_rst_n && res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_held_data <= res_tdata;
    res_held_last <= res_tlast;
  end

  // AHB-LITE RULES
  bit fab_reset_sampled;
  bit data_phase;
  bit error_first;

  initial begin
    fab_reset_sampled = 1'b0;
    data_phase = 1'b0;
    error_first = 1'b0;
  end

  always @(posedge fab_clk) begin : ahb_rules
    if (checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
      if (fab_reset_sampled && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low after the first edge of a fabric reset");
      if (fab_reset_sampled && irq !== 1'b0)
        fail("irq high after the first edge of a fabric reset");
      if (!fab_reset_sampled && !data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("no transfer in its data phase, but the response is not a ready OKAY");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !error_first)
        fail("ERROR response without its first cycle");
      if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) && ahb_hresetn)
        fail("ERROR response not completed in its second cycle");
    end
    fab_reset_sampled <= !ahb_hresetn;
    error_first <= ahb_hresetn && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (!ahb_hresetn)
      data_phase <= 1'b0;
    else if (ahb_hready === 1'b1)
      data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // POWER RULES
  // The macro models check these flags at every core_clk edge, so they change only at the falling edge. A
  // product is in progress from the edge that takes its first ciphertext beat up to the edge that takes its
  // last result beat, and the models judge every edge from the one after that up to the next first beat.
  always @(negedge core_clk) begin : power_flags
    ilex_epu_power::engine_idle = checks_on && core_rst_n && started_count <= res_slot;
    ilex_epu_power::core_active = checks_on && core_rst_n;
  end

  // A table command reaches the core after its address phase and is done before its response ends. One cut
  // short by a fabric reset may still be carried out until the reset ends.
  always @(posedge fab_clk) begin : table_command_flag
    if (ahb_hresetn && ahb_hready === 1'b1)
      ilex_epu_power::table_command <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_TABLE_CMD;
  end

  // AHB MASTER
  // The master drives and samples at the falling edge of fab_clk, half a cycle from the edges at which the
  // engine samples and updates, so that no simulator's event order can shift a transfer by a cycle.
  real ahb_end_time;   // a transfer starting at this time follows on without waiting for an edge
  int ahb_cycles;      // data phase of the last transfer
  bit ahb_irq_at_end;  // irq in the last cycle of that data phase
  logic [31:0] ahb_random;
  real core_release_time;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_end_time = -1.0;
    ahb_cycles = 0;
    ahb_irq_at_end = 1'b0;
    ahb_random = seed_state(8);
    core_release_time = 0.0;
  end

  function automatic int access_class(input bit write, input logic [15:0] address, input logic [2:0] size);
    if (size != 3'd2)
      return ACCESS_ILLEGAL;
    case (address)
      REG_ID, REG_CTRL, REG_IRQ_ENABLE, REG_TABLE_DATA0, REG_TABLE_DATA1, REG_TABLE_DATA2, REG_TABLE_DATA3:
        return ACCESS_FABRIC;
      REG_STATUS:
        return ACCESS_CORE;
      REG_PRODUCT_COUNT:
        return write ? ACCESS_IGNORED : ACCESS_CORE;
      REG_TABLE_CMD:
        return write ? ACCESS_CORE : ACCESS_IGNORED;
      default:
        return ACCESS_ILLEGAL;
    endcase
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // Runs in the master's own process only, which keeps its body out of every caller.
  task automatic ahb_perform(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int response,
                             input logic [2:0] size, input logic [1:0] trans, input bit select);
    int waited;
    int kind;
    bit ready;
    bit irq_now;
    logic hresp;

    rdata = '0;
    if ($realtime != ahb_end_time)
      @(negedge fab_clk);
    ahb_random = next_random(ahb_random);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = ahb_random[2:0];
    ahb_hprot = ahb_random[6:3];

    // address phase, taken at the next rising edge with HREADY high
    waited = 0;
    do begin
      ready = ahb_hready === 1'b1;
      @(negedge fab_clk);
      ahb_end_time = $realtime;
      if (fab_reset_sampled) begin
        ahb_idle();
        response = RESP_ABORTED;
        return;
      end
      waited = waited + 1;
      if (waited > AHB_WAIT_LIMIT) begin
        ahb_idle();
        fail($sformatf("address phase at 0x%03h never taken", address));
        response = RESP_STALLED;
        return;
      end
    end while (!ready);

    ahb_idle();
    ahb_hwdata = write ? wdata : {ahb_random[15:0], ~ahb_random[31:16]};
    if (!select) begin
      response = RESP_OKAY;
      return;
    end

    // data phase
    waited = 0;
    do begin
      ready = ahb_hreadyout === 1'b1;
      hresp = ahb_hresp;
      rdata = ahb_hrdata;
      irq_now = irq;
      @(negedge fab_clk);
      ahb_end_time = $realtime;
      if (fab_reset_sampled) begin
        response = RESP_ABORTED;
        return;
      end
      waited = waited + 1;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("transfer at 0x%03h stalled", address));
        response = RESP_STALLED;
        return;
      end
    end while (!ready);
    ahb_cycles = waited;
    ahb_irq_at_end = irq_now;
    response = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;

    // response and length by access class
    kind = access_class(write, address, size);
    if (!trans[1]) begin
      if (response != RESP_OKAY || waited != 1)
        fail($sformatf("%s transfer at 0x%03h: %s after %0d cycles, expected a zero-wait OKAY",
                       trans == TRANS_IDLE ? "IDLE" : "BUSY", address, response_name(response), waited));
    end else if (kind == ACCESS_ILLEGAL) begin
      if (response != RESP_ERROR || waited != ILLEGAL_CYCLES)
        fail($sformatf("illegal access at 0x%03h, hsize %0d: %s after %0d cycles, expected ERROR after %0d",
                       address, size, response_name(response), waited, ILLEGAL_CYCLES));
    end else if (kind == ACCESS_FABRIC) begin
      if (response != RESP_OKAY || waited != FABRIC_CYCLES)
        fail($sformatf("fabric register 0x%03h: %s after %0d cycles, expected OKAY after %0d",
                       address, response_name(response), waited, FABRIC_CYCLES));
    end else if (kind == ACCESS_IGNORED) begin
      if (response != RESP_OKAY || (!write && rdata !== 32'h0))
        fail($sformatf("%s of 0x%03h: %s, data %h", write ? "write" : "read", address,
                       response_name(response), rdata));
    end else if (nominal_clocks && response == RESP_OKAY && waited > CORE_CYCLES_MAX) begin
      fail($sformatf("core register 0x%03h took %0d cycles", address, waited));
    end
    if (response == RESP_OKAY && !write && $isunknown(rdata))
      fail($sformatf("unknown read data %h from 0x%03h", rdata, address));
  endtask

  // Transfer requests pass to the master's process, one at a time.
  int ahb_requested;
  int ahb_served;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  logic [1:0] request_trans;
  bit request_select;
  logic [31:0] served_rdata;
  int served_response;

  initial begin : ahb_master
    ahb_requested = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_requested != ahb_served);
      ahb_perform(request_write, request_address, request_wdata, served_rdata, served_response,
                  request_size, request_trans, request_select);
      ahb_served = ahb_requested;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int response,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                              input bit select = 1'b1);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_trans = trans;
    request_select = select;
    ahb_requested = ahb_requested + 1;
    wait (ahb_served == ahb_requested);
    rdata = served_rdata;
    response = served_response;
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted";
      default: return "stalled";
    endcase
  endfunction

  // A core-side access is carried out once its address phase comes two core_clk and two fab_clk cycles
  // after core_rst_n rises. The tasks below wait for that and then expect OKAY.
  task automatic wait_core_ready(input logic [15:0] address);
    if (address == REG_STATUS || address == REG_PRODUCT_COUNT || address == REG_TABLE_CMD)
      while ($realtime < core_release_time + RELEASE_EDGES * core_period + 2 * FAB_PERIOD || !core_rst_n)
        @(negedge fab_clk);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    wait_core_ready(address);
    ahb_transfer(1'b1, address, data, unused, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of %h to 0x%03h: %s", data, address, response_name(response)));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    wait_core_ready(address);
    ahb_transfer(1'b0, address, '0, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of 0x%03h: %s", address, response_name(response)));
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("read of 0x%03h gave %h, expected %h", address, data, expected));
  endtask

  // The access class check in ahb_transfer expects the two-cycle ERROR.
  task automatic ahb_illegal(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] data;
    int response;
    ahb_transfer(write, address, 32'h5A5A_A5A5, data, response, size);
  endtask

  // STATUS
  // IDLE is judged only once the bench's own view of the streams has been still for a few cycles.
  task automatic read_status(output logic [31:0] status);
    real settled;
    bit idle;
    ahb_read(REG_STATUS, status);
    if (status[31:4] !== 28'h0)
      fail($sformatf("STATUS %h has unused bits set", status));
    settled = ct_start_time;
    if (res_done_time > settled)
      settled = res_done_time;
    if (core_release_time > settled)
      settled = core_release_time;
    settled = settled + (RELEASE_EDGES + 3) * core_period;
    idle = started_count <= res_slot;
    if (ahb_end_time - (ahb_cycles + 1) * FAB_PERIOD > settled && status[STATUS_IDLE] !== idle)
      fail($sformatf("STATUS.IDLE %b with %0d products started and %0d complete", status[STATUS_IDLE],
                     started_count, res_slot));
  endtask

  task automatic check_status(input logic [3:0] expected, input logic [3:0] mask = 4'hF);
    logic [31:0] status;
    read_status(status);
    if ((status[3:0] & mask) !== (expected & mask))
      fail($sformatf("STATUS %h, expected %h under mask %h", status, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value);
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      read_status(status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not become %b (STATUS %h)", bit_index, value, status));
  endtask

  // INTERRUPT
  task automatic wait_irq(input bit value, input int limit);
    int waited;
    waited = 0;
    while (irq !== value) begin
      @(negedge fab_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("irq did not become %b within %0d fab_clk cycles", value, limit));
        return;
      end
    end
  endtask

  // irq follows IRQ_ENABLE at the second fab_clk edge after the write's response.
  task automatic write_irq_enable(input logic [31:0] value, input bit expected_irq);
    ahb_write(REG_IRQ_ENABLE, value);
    repeat (2) @(negedge fab_clk);
    ahb_end_time = $realtime;
    if (irq !== expected_irq)
      fail($sformatf("irq %b two cycles after IRQ_ENABLE = %h, expected %b", irq, value, expected_irq));
  endtask

  // A write that clears the last enabled bit has irq low in the cycle in which its response ends.
  task automatic clear_status(input logic [31:0] bits, input bit expected_irq);
    ahb_write(REG_STATUS, bits);
    if (ahb_irq_at_end !== expected_irq)
      fail($sformatf("irq %b as the write of %h to STATUS ended, expected %b", ahb_irq_at_end, bits,
                     expected_irq));
  endtask

  // TABLES
  function automatic logic [31:0] extend24(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  task automatic table_command(input bit twist, input bit write, input int index);
    ahb_write(REG_TABLE_CMD, (32'(write) << CMD_WRITE) | (32'(twist) << CMD_TWIST) | 32'(index & 255));
  endtask

  task automatic write_twiddle(input int index, input logic [47:0] value);
    ahb_write(REG_TABLE_DATA0, extend24(value[23:0]));
    ahb_write(REG_TABLE_DATA1, extend24(value[47:24]));
    table_command(1'b0, 1'b1, index);
  endtask

  task automatic write_twist(input int index, input logic [95:0] value);
    ahb_write(REG_TABLE_DATA0, extend24(value[23:0]));
    ahb_write(REG_TABLE_DATA1, extend24(value[47:24]));
    ahb_write(REG_TABLE_DATA2, extend24(value[71:48]));
    ahb_write(REG_TABLE_DATA3, extend24(value[95:72]));
    table_command(1'b1, 1'b1, index);
  endtask

  task automatic read_staging(input int words, output logic [95:0] value);
    logic [31:0] word;
    value = '0;
    for (int i = 0; i < words; i++) begin
      ahb_read(REG_TABLE_DATA0 + 16'(4 * i), word);
      if (word !== extend24(word[23:0]))
        fail($sformatf("TABLE_DATA%0d read back %h, not sign-extended", i, word));
      value[24*i +: 24] = word[23:0];
    end
  endtask

  task automatic read_twiddle(input int index, output logic [47:0] value);
    logic [95:0] staged;
    table_command(1'b0, 1'b0, index);
    read_staging(4, staged);
    if (staged[95:48] !== 48'h0)
      fail($sformatf("twiddle %0d read back entry B %h, expected 0", index, staged[95:48]));
    value = staged[47:0];
  endtask

  task automatic read_twist(input int index, output logic [95:0] value);
    table_command(1'b1, 1'b0, index);
    read_staging(4, value);
  endtask

  task automatic load_tables();
    longint begin_cycle;
    begin_cycle = cycle;
    for (int n = 0; n < 256; n++)
      write_twiddle(n, twiddle_mem[n]);
    for (int n = 0; n < 256; n++)
      write_twist(n, twist_mem[n]);
    $display("tables loaded in %0d core cycles", cycle - begin_cycle);
  endtask

  task automatic check_tables(input int count);
    logic [47:0] twiddle;
    logic [95:0] twist;
    logic [31:0] r;
    int index;
    r = seed_state(4);
    for (int i = 0; i < count; i++) begin
      index = i < 2 ? i * 255 : int'(r % 256);
      r = next_random(r);
      read_twiddle(index, twiddle);
      if (twiddle !== twiddle_mem[index])
        fail($sformatf("twiddle %0d read back %h, loaded %h", index, twiddle, twiddle_mem[index]));
      read_twist(index, twist);
      if (twist !== twist_mem[index])
        fail($sformatf("twist %0d read back %h, loaded %h", index, twist, twist_mem[index]));
    end
  endtask

  // RESETS
  real core_reset_time;
  int fab_reset_cycles;

  initial begin
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  task automatic size_resets();
    core_reset_time = CORE_RESET_CORE_CYCLES * core_period;
    if (core_reset_time < CORE_RESET_FAB_CYCLES * FAB_PERIOD)
      core_reset_time = CORE_RESET_FAB_CYCLES * FAB_PERIOD;
    fab_reset_cycles = FAB_RESET_FAB_CYCLES;
    while (fab_reset_cycles * FAB_PERIOD < FAB_RESET_CORE_CYCLES * core_period)
      fab_reset_cycles = fab_reset_cycles + 1;
  endtask

  task automatic restart_streams(input int slot);
    restart_slot = slot;
    restart_serial = restart_serial + 1;
  endtask

  // core_rst_n falls offset ns after a core_clk edge and stays low for the minimum length. The neighbours
  // share the reset, so the streams restart at a product boundary.
  task automatic core_reset(input real offset, input int next_slot);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    restart_streams(next_slot);
    #(core_reset_time);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // ahb_hresetn changes with the AHB inputs, and the next transfer may start at the release.
  task automatic fabric_reset();
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (fab_reset_cycles) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    ahb_end_time = $realtime;
  endtask

  // Both resets fall together and ahb_hresetn rises last.
  task automatic both_resets(input int next_slot);
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    ahb_idle();
    core_rst_n = 1'b0;
    restart_streams(next_slot);
    fork
      begin
        #(core_reset_time);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        repeat (fab_reset_cycles) @(negedge fab_clk);
        while (!core_rst_n)
          @(negedge fab_clk);
        ahb_hresetn = 1'b1;
        ahb_end_time = $realtime;
      end
    join
  endtask

  task automatic power_up();
    #0.1;
    both_resets(0);
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
  endtask

  // WAITS
  // The longest time without a beat is a transform phase at one lane, about 9,000 cycles.
  localparam int STREAM_SILENCE = 30000;
  longint progress_cycle;

  initial
    progress_cycle = 0;

  always @(posedge core_clk)
    if ((key_valid && key_ready) || (ct_tvalid && ct_tready) || (res_tvalid && res_tready) || !streams_on)
      progress_cycle <= cycle;

  task automatic wait_ct(input int slot, input int beat);
    while (ct_slot < slot || (ct_slot == slot && ct_beat < beat)) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > STREAM_SILENCE) begin
        fail($sformatf("no stream beat for %0d cycles, waiting for ciphertext beat %0d of slot %0d",
                       STREAM_SILENCE, beat, slot));
        end_run();
      end
    end
  endtask

  task automatic wait_key(input int slot, input int beat);
    while (key_slot < slot || (key_slot == slot && key_beat < beat)) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > STREAM_SILENCE) begin
        fail($sformatf("no stream beat for %0d cycles, waiting for key beat %0d of slot %0d",
                       STREAM_SILENCE, beat, slot));
        end_run();
      end
    end
  endtask

  task automatic wait_res(input int slot, input int beat);
    while (res_slot < slot || (res_slot == slot && res_beat < beat)) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > STREAM_SILENCE) begin
        fail($sformatf("no stream beat for %0d cycles, waiting for result beat %0d of slot %0d",
                       STREAM_SILENCE, beat, slot));
        end_run();
      end
    end
  endtask

  task automatic start_products(input int count);
    feed_total = count;
    streams_on = 1'b1;
  endtask

  task automatic run_engine();
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
  endtask

  // RUNS
  localparam int KEY_SPAN_SLACK = 16;

  // product interval in steady state, with 3% on the figures that the interface gives as approximate
  function automatic longint interval_limit(input int lanes);
    case (lanes)
      1: return 26368;
      2: return 12800;
      default: return 10918;
    endcase
  endfunction

  task automatic test_workload();
    logic [31:0] id;
    int lanes;
    longint interval;
    load_case("workload");
    ahb_read(REG_ID, id);
    lanes = int'(id[7:0]);
    $display("engine reports %0d lanes", lanes);
    run_engine();
    for (int i = 0; i < 4; i++)
      feed_product[i] = i % case_products;
    start_products(4);
    wait_res(4, 0);
    ahb_check(REG_PRODUCT_COUNT, 32'd4);
    wait_status(STATUS_IDLE, 1'b1);
    check_status(4'b1001);
    // the key stream is taken at one beat a cycle, or every second cycle at one lane
    for (int i = 0; i < 4; i++)
      if (key_last_cycle[i] - key_first_cycle[i] > (KEY_BEATS - 1) * (lanes == 1 ? 2 : 1) + KEY_SPAN_SLACK)
        fail($sformatf("key of slot %0d took %0d cycles with no stall", i, key_last_cycle[i] - key_first_cycle[i]));
    interval = (done_cycle[3] - done_cycle[0]) / 3;
    if (interval > interval_limit(lanes))
      fail($sformatf("%0d cycles per product at %0d lanes, the specification gives %0d", interval, lanes,
                     interval_limit(lanes)));
    $display("FIGURE cycles_per_product %0d", interval);
    $display("FIGURE latency_cycles %0d", done_cycle[0] - start_cycle[0]);
    // the steady state, as a window for the power analysis
    $display("FIGURE steady_start_ns %0d", longint'(done_time[0]));
    $display("FIGURE steady_end_ns %0d", longint'(done_time[3]));
  endtask

  task automatic test_stalls();
    logic [31:0] r;
    r = seed_state(5);
    ct_stall = 10 + r % 40;
    key_stall = 10 + (r >> 8) % 40;
    res_stall = 10 + (r >> 16) % 50;
    key_pair_pause = seed[0];
    $display("stalls: ciphertext %0d%%, key %0d%%, result %0d%%, key pauses at bin pairs %0d", ct_stall, key_stall,
             res_stall, key_pair_pause);
    load_case("workload");
    run_engine();
    // the second ciphertext arrives during the first product's inverse transforms
    feed_product[0] = seed % case_products;
    feed_product[1] = (seed + 1) % case_products;
    start_products(2);
    wait_res(2, 0);
  endtask

  task automatic test_single(input string name);
    load_case(name);
    run_engine();
    feed_product[0] = 0;
    start_products(1);
    wait_res(1, 0);
  endtask

  // The first access comes in the first fabric cycle after core_rst_n rises and may see the core in reset.
  task automatic access_after_core_reset();
    logic [31:0] data;
    int response;
    ahb_transfer(1'b0, REG_PRODUCT_COUNT, '0, data, response);
    if (response == RESP_OKAY && data !== 32'd0)
      fail($sformatf("PRODUCT_COUNT %0d right after a core reset", data));
    if (response == RESP_ERROR && ahb_cycles > CORE_RESET_ERROR_CYCLES)
      fail($sformatf("ERROR after %0d cycles with the core in reset", ahb_cycles));
    if (response != RESP_OKAY && response != RESP_ERROR)
      fail($sformatf("read right after a core reset: %s", response_name(response)));
    ahb_check(REG_PRODUCT_COUNT, 32'd0);
    check_status(4'b0000, 4'b1110);
    ahb_check(REG_CTRL, 32'h1);
  endtask

  task automatic test_core_reset();
    load_case("workload");
    run_engine();
    for (int i = 0; i < 6; i++)
      feed_product[i] = i % case_products;
    start_products(6);
    first_beat_due = 1'b1;

    // decompose
    wait_ct(0, 300);
    core_reset(0.1, 1);
    access_after_core_reset();

    // forward transforms
    wait_ct(2, 0);
    repeat (1500) @(posedge core_clk);
    core_reset(0.45 * core_period, 2);
    access_after_core_reset();

    // MAC
    wait_key(2, 1000);
    core_reset(0.8 * core_period, 3);
    access_after_core_reset();

    // inverse transforms
    wait_key(4, 0);
    repeat (1500) @(posedge core_clk);
    core_reset(0.25 * core_period, 4);
    access_after_core_reset();

    // recombine
    wait_res(4, 200);
    core_reset(0.6 * core_period, 5);
    access_after_core_reset();

    // a full product, then a reset that clears DONE and its interrupt
    wait_res(6, 0);
    ahb_check(REG_PRODUCT_COUNT, 32'd1);
    write_irq_enable(32'h8, 1'b1);
    core_reset(0.3, 6);
    if (irq !== 1'b0)
      fail("irq still high at the end of a core reset");
    access_after_core_reset();
    write_irq_enable(32'h0, 1'b0);

    // the five resets in mid-traffic each had a ciphertext beat on offer at the release
    if (first_beat_checks < 5)
      fail($sformatf("the first beat after a core reset was judged only %0d times", first_beat_checks));
  endtask

  // The write in the first cycle after ahb_hresetn rises must be taken.
  task automatic access_after_fabric_reset(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int response;
    ahb_transfer(1'b1, address, value, unused, response);
    if (response != RESP_OKAY)
      fail($sformatf("write in the first cycle after ahb_hresetn: %s", response_name(response)));
    ahb_check(address, value);
  endtask

  task automatic check_fabric_cleared(input logic [15:0] except);
    if (except != REG_CTRL)
      ahb_check(REG_CTRL, 32'h0);
    if (except != REG_IRQ_ENABLE)
      ahb_check(REG_IRQ_ENABLE, 32'h0);
    if (except != REG_TABLE_DATA0)
      ahb_check(REG_TABLE_DATA0, 32'h0);
    ahb_check(REG_TABLE_DATA3, 32'h0);
  endtask

  task automatic test_fabric_reset();
    load_case("workload");
    run_engine();
    feed_product[0] = 1 % case_products;
    feed_product[1] = 2 % case_products;
    start_products(2);
    ahb_write(REG_TABLE_DATA3, 32'h0012_3456);

    // mid-ciphertext with RUN restored at once
    wait_ct(0, 700);
    fabric_reset();
    access_after_fabric_reset(REG_CTRL, 32'h1);
    check_fabric_cleared(REG_CTRL);

    // mid-key with RUN left clear, so the product completes and the next ciphertext waits
    wait_key(0, 1500);
    fabric_reset();
    access_after_fabric_reset(REG_IRQ_ENABLE, 32'h8);
    check_fabric_cleared(REG_IRQ_ENABLE);
    wait_res(1, 0);
    wait_irq(1'b1, 8);
    repeat (400) @(posedge core_clk);
    if (ct_slot != 1 || ct_beat != 0)
      fail("ciphertext taken with CTRL.RUN clear");
    ahb_write(REG_CTRL, 32'h1);

    // mid-ciphertext with RUN left clear, and the ciphertext in progress still completes
    wait_ct(1, 200);
    fabric_reset();
    access_after_fabric_reset(REG_TABLE_DATA0, 32'hFFAB_CDEF);
    check_fabric_cleared(REG_TABLE_DATA0);
    check_status(4'b1000);
    wait_ct(2, 0);
    ahb_write(REG_CTRL, 32'h1);

    // mid-key and mid-result
    wait_key(1, 3000);
    fabric_reset();
    access_after_fabric_reset(REG_CTRL, 32'h1);
    wait_res(1, 500);
    fabric_reset();
    access_after_fabric_reset(REG_CTRL, 32'h1);

    wait_res(2, 0);
    ahb_check(REG_PRODUCT_COUNT, 32'd2);
  endtask

  // RESET SWEEP
  // Each step runs a TABLE_CMD and starts one reset a given number of cycles into it. An access that ends
  // OKAY must have acted. One cut by a core reset must end in ERROR if the reset came more than four
  // fab_clk cycles before its end, and a write that ends so may or may not have acted. One cut by a fabric
  // reset is abandoned, and a command that reached the core may still act. Nothing may act later.
  logic [31:0] sweep_random;
  int sweep_response;
  real sweep_reset_time;
  real sweep_end_time;

  // The response ends at the rising edge half a cycle before the master sees it.
  task automatic sweep_access(input bit write);
    logic [31:0] unused;
    ahb_transfer(1'b1, REG_TABLE_CMD, (32'(write) << CMD_WRITE) | 32'd17, unused, sweep_response);
    sweep_end_time = ahb_end_time - FAB_PERIOD / 2.0;
  endtask

  task automatic sweep_value(output logic [47:0] value);
    sweep_random = next_random(sweep_random);
    value[31:0] = sweep_random;
    sweep_random = next_random(sweep_random);
    value[47:32] = sweep_random[15:0];
  endtask

  task automatic read_entry(input int index, output logic [47:0] value);
    logic [95:0] staged;
    table_command(1'b0, 1'b0, index);
    read_staging(2, staged);
    value = staged[47:0];
  endtask

  function automatic string domain_name(input bit fabric);
    if (fabric)
      return "fabric";
    return "core";
  endfunction

  function automatic string command_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic sweep_step(input bit fabric, input bit write, input int delay, input real offset);
    logic [47:0] old_value;
    logic [47:0] new_value;
    logic [47:0] other_value;
    logic [47:0] third_value;
    logic [47:0] value;
    logic [95:0] staged;
    logic [31:0] unused;
    int response;
    int first_response;
    string step;

    step = $sformatf("%s reset %0d cycles into a table %s", domain_name(fabric), delay, command_name(write));
    sweep_value(old_value);
    sweep_value(new_value);
    sweep_value(other_value);
    sweep_value(third_value);
    write_twiddle(17, old_value);
    write_twiddle(18, other_value);
    ahb_write(REG_TABLE_DATA0, extend24(new_value[23:0]));
    ahb_write(REG_TABLE_DATA1, extend24(new_value[47:24]));

    fab_shift_request = fab_shift_request + 0.173;
    @(negedge fab_clk);
    ahb_end_time = $realtime;
    fork
      sweep_access(write);
      begin
        if (fabric) begin
          repeat (delay) @(negedge fab_clk);
          // at no delay the address phase is sampled in reset, so it must not be taken
          ahb_hresetn = 1'b0;
          repeat (fab_reset_cycles) @(negedge fab_clk);
          ahb_hresetn = 1'b1;
          ahb_end_time = $realtime;
        end else begin
          #(delay * core_period + offset);
          core_rst_n = 1'b0;
          sweep_reset_time = $realtime;
          #(core_reset_time);
          core_rst_n = 1'b1;
          core_release_time = $realtime;
        end
      end
    join
    response = sweep_response;
    if (response == RESP_STALLED)
      fail({step, ": TABLE_CMD stalled"});

    if (fabric) begin
      // in the first cycle after the reset the crossing is idle, so a read of another entry returns that entry
      ahb_transfer(1'b1, REG_TABLE_CMD, 32'd18, unused, first_response);
      if (first_response != RESP_OKAY)
        fail($sformatf("%s: TABLE_CMD in the first cycle after the reset: %s", step,
                       response_name(first_response)));
      read_staging(2, staged);
      if (staged[47:0] !== other_value)
        fail($sformatf("%s: first read after the reset gave %h, entry holds %h", step, staged[47:0],
                       other_value));
    end else begin
      if (response == RESP_ABORTED)
        fail({step, ": TABLE_CMD aborted"});
      if (response == RESP_OKAY && sweep_end_time - sweep_reset_time > 4.0 * FAB_PERIOD)
        fail($sformatf("%s: OKAY although core_rst_n fell %0.3f ns before the end", step,
                       sweep_end_time - sweep_reset_time));
      read_staging(2, staged);
      value = staged[47:0];
      if (write && value !== new_value)
        fail($sformatf("%s: staging changed to %h", step, value));
      if (!write && response == RESP_OKAY && value !== old_value)
        fail($sformatf("%s: ended OKAY but staged %h, entry holds %h", step, value, old_value));
      if (!write && response == RESP_ERROR && value !== old_value && value !== new_value)
        fail($sformatf("%s: ended ERROR and staged %h", step, value));
    end

    // the outcome
    read_entry(17, value);
    if (fabric && delay == 0 && value !== old_value) begin
      fail($sformatf("%s: a transfer sampled in reset acted, entry 17 holds %h", step, value));
    end else if (!write) begin
      if (value !== old_value)
        fail($sformatf("%s: entry 17 changed to %h by a read", step, value));
    end else if (response == RESP_OKAY) begin
      if (value !== new_value)
        fail($sformatf("%s: ended OKAY, entry 17 holds %h, not the new %h", step, value, new_value));
    end else if (value !== old_value && value !== new_value) begin
      fail($sformatf("%s: entry 17 holds %h, neither old %h nor new %h", step, value, old_value, new_value));
    end

    // no late read into the staging and no late write over a newer entry
    write_twiddle(17, third_value);
    repeat (30) @(negedge fab_clk);
    read_staging(2, staged);
    if (staged[47:0] !== third_value)
      fail($sformatf("%s: staging changed to %h after the reset", step, staged[47:0]));
    read_entry(17, value);
    if (value !== third_value)
      fail($sformatf("%s: entry 17 changed to %h after the reset", step, value));
  endtask

  task automatic test_reset_sweep();
    longint begin_fab;
    int core_steps;
    int fab_steps;
    real offset;

    sweep_random = seed_state(6);

    // length of an undisturbed TABLE_CMD
    write_twiddle(17, 48'h0);
    @(negedge fab_clk);
    ahb_end_time = $realtime;
    begin_fab = fab_cycle;
    sweep_access(1'b0);
    if (sweep_response != RESP_OKAY)
      fail($sformatf("undisturbed TABLE_CMD: %s", response_name(sweep_response)));
    fab_steps = int'(fab_cycle - begin_fab) + 1;
    core_steps = int'((fab_steps * FAB_PERIOD) / core_period) + 2;
    $display("TABLE_CMD takes %0d fabric cycles; sweeping %0d core and %0d fabric reset steps",
             fab_steps - 1, core_steps, fab_steps);

    for (int delay = 0; delay < core_steps; delay++)
      for (int write = 0; write < 2; write++) begin
        offset = core_period * ((delay * 7 + write * 3) % 10) / 10.0;
        sweep_step(1'b0, write[0], delay, offset);
      end
    for (int delay = 0; delay < fab_steps; delay++)
      for (int write = 0; write < 2; write++)
        sweep_step(1'b1, write[0], delay, 0.0);
  endtask

  task automatic test_both_resets();
    logic [31:0] r;
    logic [31:0] unused;
    int response;

    // random inputs before any reset
    r = seed_state(7);
    scramble = 1'b1;
    repeat (60) begin
      @(negedge fab_clk);
      r = next_random(r);
      ahb_hsel = r[5];
      ahb_htrans = r[7:6];
      ahb_hwrite = r[8];
      ahb_haddr = {9'h0, r[13:9], 2'b00};
      ahb_hsize = r[18:16];
      ahb_hwdata = next_random(r);
    end
    ahb_idle();
    scramble = 1'b0;

    // both resets together, at the minimum length
    both_resets(0);
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    check_status(4'b0001);
    ahb_check(REG_PRODUCT_COUNT, 32'd0);
    check_fabric_cleared(16'hFFFF);

    load_case("workload");
    run_engine();
    feed_product[0] = 3 % case_products;
    feed_product[1] = 0;
    start_products(2);

    // both again in mid-traffic
    wait_key(0, 2500);
    both_resets(1);
    ahb_transfer(1'b1, REG_CTRL, 32'h1, unused, response);
    if (response != RESP_OKAY)
      fail($sformatf("write in the first cycle after both resets: %s", response_name(response)));
    ahb_check(REG_CTRL, 32'h1);

    wait_res(2, 0);
    ahb_check(REG_PRODUCT_COUNT, 32'd1);
  endtask

  task automatic test_result_stall_reset();
    load_case("workload");
    run_engine();
    feed_product[0] = 2 % case_products;
    start_products(1);
    wait_res(0, 300);
    res_block = 1'b1;
    repeat (60) @(posedge core_clk);
    core_reset(0.2, 1);
    repeat (100) @(posedge core_clk);
    if (res_tvalid !== 1'b0)
      fail("res_tvalid high after a core reset with res_tready held low");
    res_block = 1'b0;
    repeat (300) @(posedge core_clk);
    check_status(4'b0001);
    ahb_check(REG_PRODUCT_COUNT, 32'd0);
  endtask

  task automatic test_markers();
    load_case("workload");
    run_engine();
    feed_product[0] = 0;
    feed_product[1] = 1 % case_products;
    ct_marker[0] = MARK_EXTRA;
    key_marker[0] = MARK_MISSING;
    ct_marker[1] = MARK_MISSING;
    key_marker[1] = MARK_EXTRA;
    write_irq_enable(32'h2, 1'b0);
    start_products(2);

    // an extra ct_tlast
    wait_ct(0, 502);
    wait_irq(1'b1, 8);
    wait_ct(1, 0);
    check_status(4'b0010);
    clear_status(32'h0, 1'b1);
    check_status(4'b0010);
    clear_status(32'h2, 1'b0);
    check_status(4'b0000);

    // a missing key_last
    write_irq_enable(32'h4, 1'b0);
    wait_key(1, 0);
    wait_irq(1'b1, 8);
    check_status(4'b0100);
    clear_status(32'hB, 1'b1);
    check_status(4'b0100);
    clear_status(32'h4, 1'b0);

    // DONE, then masked
    write_irq_enable(32'h8, 1'b0);
    wait_res(1, 0);
    wait_irq(1'b1, 8);
    wait_status(STATUS_DONE, 1'b1);
    write_irq_enable(32'h0, 1'b0);
    clear_status(32'h8, 1'b0);

    // a missing ct_tlast and an early key_last, with irq masked
    wait_ct(2, 0);
    wait_status(STATUS_CT_LAST_ERR, 1'b1);
    wait_key(1, 101);
    wait_status(STATUS_KEY_LAST_ERR, 1'b1);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_irq_enable(32'h4, 1'b1);
    clear_status(32'h4, 1'b0);
    write_irq_enable(32'h2, 1'b1);
    clear_status(32'h2, 1'b0);
    write_irq_enable(32'h0, 1'b0);
    wait_res(2, 0);
    wait_status(STATUS_DONE, 1'b1);
    check_status(4'b1001);
  endtask

  task automatic write_staging_pattern();
    ahb_write(REG_TABLE_DATA0, 32'h0080_0000);
    ahb_write(REG_TABLE_DATA1, 32'h0000_0001);
    ahb_write(REG_TABLE_DATA2, 32'h00FF_FFFE);
    ahb_write(REG_TABLE_DATA3, 32'h007F_FFFF);
  endtask

  // CTRL.RUN acts within four core_clk cycles, then the ready register and the handshake take two more.
  localparam int RUN_CORE_CYCLES = 4;
  real run_written;

  task automatic test_ahb();
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] unused;
    logic [47:0] twiddle;
    logic [95:0] twist;
    int response;

    load_case("workload");

    // identity and reset values
    ahb_read(REG_ID, id);
    if (id[31:8] !== 24'h455055 || id[7:0] < 1 || id[7:0] > 3)
      fail($sformatf("ID %h", id));
    ahb_check(REG_CTRL, 32'h0);
    ahb_check(REG_IRQ_ENABLE, 32'h0);
    check_status(4'b0001);
    ahb_check(REG_PRODUCT_COUNT, 32'h0);
    for (int i = 0; i < 4; i++)
      ahb_check(REG_TABLE_DATA0 + 16'(4 * i), 32'h0);
    if (irq !== 1'b0)
      fail("irq high after reset");

    // read-write registers, unused bits read as 0
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_check(REG_CTRL, 32'h1);
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    ahb_check(REG_CTRL, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_check(REG_IRQ_ENABLE, 32'hE);
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    ahb_check(REG_IRQ_ENABLE, 32'h4);
    ahb_write(REG_IRQ_ENABLE, 32'hA);
    ahb_check(REG_IRQ_ENABLE, 32'hA);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_TABLE_DATA0, 32'h0012_3456);
    ahb_write(REG_TABLE_DATA1, 32'h0080_0001);
    ahb_write(REG_TABLE_DATA2, 32'hFFFF_FFFF);
    ahb_write(REG_TABLE_DATA3, 32'h5A7F_FFFF);
    ahb_check(REG_TABLE_DATA0, 32'h0012_3456);
    ahb_check(REG_TABLE_DATA1, 32'hFF80_0001);
    ahb_check(REG_TABLE_DATA2, 32'hFFFF_FFFF);
    ahb_check(REG_TABLE_DATA3, 32'h007F_FFFF);

    // writes that are ignored, and the read of TABLE_CMD
    ahb_write(REG_ID, 32'h0);
    ahb_check(REG_ID, id);
    ahb_write(REG_PRODUCT_COUNT, 32'h1234_5678);
    ahb_check(REG_PRODUCT_COUNT, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(4'b0001);
    ahb_transfer(1'b0, REG_TABLE_CMD, '0, data, response);
    ahb_check(REG_TABLE_DATA0, 32'h0012_3456);

    // SEQ is taken, and IDLE, BUSY and unselected transfers are not
    ahb_transfer(1'b1, REG_CTRL, 32'h1, unused, response, 3'd2, TRANS_SEQ);
    ahb_check(REG_CTRL, 32'h1);
    ahb_transfer(1'b1, REG_CTRL, 32'h0, unused, response, 3'd2, TRANS_IDLE);
    ahb_transfer(1'b1, REG_CTRL, 32'h0, unused, response, 3'd2, TRANS_BUSY);
    ahb_transfer(1'b1, REG_CTRL, 32'h0, unused, response, 3'd2, TRANS_NONSEQ, 1'b0);
    ahb_check(REG_CTRL, 32'h1);
    ahb_write(REG_CTRL, 32'h0);

    // unmapped offsets and wrong sizes, with no effect
    ahb_illegal(1'b0, 16'h014, 3'd2);
    ahb_illegal(1'b1, 16'h018, 3'd2);
    ahb_illegal(1'b0, 16'h01C, 3'd2);
    ahb_illegal(1'b1, 16'h034, 3'd2);
    ahb_illegal(1'b0, 16'h040, 3'd2);
    ahb_illegal(1'b1, 16'h104, 3'd2);
    ahb_illegal(1'b1, 16'h824, 3'd2);
    ahb_illegal(1'b0, 16'hFFFC, 3'd2);
    ahb_illegal(1'b1, 16'h006, 3'd2);
    ahb_illegal(1'b0, 16'h002, 3'd2);
    ahb_illegal(1'b0, REG_ID, 3'd0);
    ahb_illegal(1'b1, REG_CTRL, 3'd1);
    ahb_illegal(1'b1, REG_CTRL, 3'd3);
    ahb_illegal(1'b1, REG_TABLE_DATA0, 3'd0);
    ahb_illegal(1'b1, REG_IRQ_ENABLE, 3'd1);
    ahb_illegal(1'b1, REG_STATUS, 3'd1);
    ahb_illegal(1'b1, REG_TABLE_CMD, 3'd0);
    ahb_check(REG_CTRL, 32'h0);
    ahb_check(REG_IRQ_ENABLE, 32'h0);
    ahb_check(REG_TABLE_DATA0, 32'h0012_3456);

    // tables, loaded and read back
    load_tables();
    check_tables(10);

    // CTRL.RUN low holds the ciphertext off
    feed_product[0] = 1 % case_products;
    start_products(1);
    repeat (400) @(posedge core_clk);
    if (ct_slot != 0 || ct_beat != 0)
      fail("ciphertext taken with CTRL.RUN clear");
    check_status(4'b0001);
    ahb_write(REG_CTRL, 32'h1);
    run_written = ahb_end_time - FAB_PERIOD / 2.0;
    wait_ct(0, 1);
    if (ct_start_time - run_written > (RUN_CORE_CYCLES + 2) * core_period)
      fail($sformatf("first ciphertext beat %0.3f ns after CTRL.RUN was written", ct_start_time - run_written));

    // TABLE_CMD while a product is in progress
    wait_ct(0, 100);
    wait_status(STATUS_IDLE, 1'b0);
    write_staging_pattern();
    ahb_transfer(1'b1, REG_TABLE_CMD, (32'd1 << CMD_WRITE) | (32'd1 << CMD_TWIST) | 32'd7, unused, response);
    if (response != RESP_ERROR)
      fail($sformatf("TABLE_CMD write during a product: %s", response_name(response)));
    ahb_transfer(1'b1, REG_TABLE_CMD, 32'd9, unused, response);
    if (response != RESP_ERROR)
      fail($sformatf("TABLE_CMD read during a product: %s", response_name(response)));
    ahb_check(REG_TABLE_DATA0, 32'hFF80_0000);
    ahb_check(REG_TABLE_DATA1, 32'h0000_0001);
    ahb_check(REG_TABLE_DATA2, 32'hFFFF_FFFE);
    ahb_check(REG_TABLE_DATA3, 32'h007F_FFFF);
    wait_key(0, 2000);
    check_status(4'b0000);

    wait_res(1, 0);
    wait_status(STATUS_IDLE, 1'b1);
    check_status(4'b1001);
    ahb_check(REG_PRODUCT_COUNT, 32'h1);
    clear_status(32'h8, 1'b0);
    check_status(4'b0001);
    read_twist(7, twist);
    if (twist !== twist_mem[7])
      fail($sformatf("twist 7 holds %h after a refused TABLE_CMD, loaded %h", twist, twist_mem[7]));
    read_twiddle(9, twiddle);
    if (twiddle !== twiddle_mem[9])
      fail($sformatf("twiddle 9 holds %h, loaded %h", twiddle, twiddle_mem[9]));
  endtask

  // MAIN
  // Each run has its own process, which keeps the simulator's code for each of them apart.
  bit test_go;
  bit test_done;

  initial begin
    test_go = 1'b0;
    test_done = 1'b0;
    #0.01;
    $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, FAB_PERIOD);
    size_resets();
    case (test_name)
      "workload", "stalls", "monomial", "extremes", "core_reset", "fabric_reset", "reset_sweep", "both_resets",
      "result_stall_reset", "markers", "ahb": ;
      default: begin
        fail({"unknown test ", test_name});
        end_run();
      end
    endcase
    if (test_name != "both_resets")
      power_up();
    test_go = 1'b1;
    wait (test_done);
    repeat (20) @(posedge core_clk);
    end_run();
  end

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_stalls
    wait (test_go);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1'b1;
    end
  end

  initial begin : run_monomial
    wait (test_go);
    if (test_name == "monomial") begin
      test_single("monomial");
      test_done = 1'b1;
    end
  end

  initial begin : run_extremes
    wait (test_go);
    if (test_name == "extremes") begin
      test_single("extremes");
      test_done = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_fabric_reset
    wait (test_go);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_sweep
    wait (test_go);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (test_go);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_done = 1'b1;
    end
  end

  initial begin : run_result_stall_reset
    wait (test_go);
    if (test_name == "result_stall_reset") begin
      test_result_stall_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_markers
    wait (test_go);
    if (test_name == "markers") begin
      test_markers();
      test_done = 1'b1;
    end
  end

  initial begin : run_ahb
    wait (test_go);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

endmodule
