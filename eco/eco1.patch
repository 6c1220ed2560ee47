diff -ru a/rtl/epu_ahb_slave.v b/rtl/epu_ahb_slave.v
--- a/rtl/epu_ahb_slave.v
+++ b/rtl/epu_ahb_slave.v
@@ -30,7 +30,8 @@
   input  [96:0]  cross_response   // error, read data
 );
 
-  localparam [31:0] ID_VALUE = 32'h4550_5500 + LANES;
+  localparam [3:0]  REVISION = 4'd1;           // ECO 1: STATUS.STOPPED
+  localparam [31:0] ID_VALUE = 32'h4550_5500 + {24'd0, REVISION, 4'd0} + LANES;
 
   localparam [15:0] OFFSET_ID         = 16'h0000;
   localparam [15:0] OFFSET_CTRL       = 16'h0004;
diff -ru a/rtl/epu_core_regs.v b/rtl/epu_core_regs.v
--- a/rtl/epu_core_regs.v
+++ b/rtl/epu_core_regs.v
@@ -15,6 +15,7 @@
   input              fabric_run,       // CTRL.RUN, fabric domain
   output             run,
   input              core_idle,
+  input              core_stopped,
   input              ct_marker_error,
   input              key_marker_error,
   input              product_done,
@@ -92,7 +93,7 @@
   always @(posedge clk) begin
     if (request_valid) begin
       case (request_select)
-        SELECT_STATUS: answer_data <= {28'd0, sticky, core_idle};
+        SELECT_STATUS: answer_data <= {27'd0, core_stopped, sticky, core_idle};
         SELECT_COUNT:  answer_data <= product_count;
         default:       answer_data <= 32'd0;
       endcase
diff -ru a/rtl/epu_decomposer.v b/rtl/epu_decomposer.v
--- a/rtl/epu_decomposer.v
+++ b/rtl/epu_decomposer.v
@@ -11,6 +11,7 @@
   output         ct_tready,
   input          enable,
   output         product_start,
+  output         quiet,
   output         done,
   output         marker_error,
   output [3:0]   dig_we,
@@ -105,6 +106,9 @@
   end
 
   assign product_start = start_q;
+
+  // No beat can be taken in this or the next cycle and no start is pending.
+  assign quiet = ~enable_q & ~ready_q & ~in_ready & ~start_q;
   assign marker_error = marker_error_q;
 
   // ROUNDING
diff -ru a/rtl/epu_sequencer.v b/rtl/epu_sequencer.v
--- a/rtl/epu_sequencer.v
+++ b/rtl/epu_sequencer.v
@@ -8,6 +8,7 @@
   output               decomp_enable,
   input                decomp_start,
   input                decomp_done,
+  input                decomp_quiet,
   output [LANES-1:0]   job_start,
   output [LANES-1:0]   job_inverse,
   output [3*LANES-1:0] job_bank,
@@ -21,7 +22,8 @@
   output               recomb_start,
   input                recomb_done,
   output               core_idle,
-  output               product_done
+  output               product_done,
+  output               stopped
 );
 
   localparam integer     MAC_LANE_BITS = (LANES == 1) ? 1 : 3;
@@ -255,4 +257,8 @@
   assign core_idle    = idle_q;
   assign product_done = product_done_q;
 
+  // STOPPED
+  // With RUN low, every term holds its value, so no product can start until RUN is set again.
+  assign stopped = ~run & ~decomp_enable_q & decomp_quiet & idle_q;
+
 endmodule
diff -ru a/rtl/ilex_epu.v b/rtl/ilex_epu.v
--- a/rtl/ilex_epu.v
+++ b/rtl/ilex_epu.v
@@ -67,6 +67,7 @@
   wire               run;
   wire               decomp_enable;
   wire               decomp_start;
+  wire               decomp_quiet;
   wire               decomp_done;
   wire [LANES-1:0]   job_start;
   wire [LANES-1:0]   job_inverse;
@@ -81,6 +82,7 @@
   wire               recomb_start;
   wire               recomb_done;
   wire               core_idle;
+  wire               core_stopped;
   wire               product_done;
 
   epu_sequencer #(
@@ -92,6 +94,7 @@
     .decomp_enable (decomp_enable),
     .decomp_start  (decomp_start),
     .decomp_done   (decomp_done),
+    .decomp_quiet  (decomp_quiet),
     .job_start     (job_start),
     .job_inverse   (job_inverse),
     .job_bank      (job_bank),
@@ -105,7 +108,8 @@
     .recomb_start  (recomb_start),
     .recomb_done   (recomb_done),
     .core_idle     (core_idle),
-    .product_done  (product_done)
+    .product_done  (product_done),
+    .stopped       (core_stopped)
   );
 
   // DECOMPOSER
@@ -124,6 +128,7 @@
     .ct_tready     (ct_tready),
     .enable        (decomp_enable),
     .product_start (decomp_start),
+    .quiet         (decomp_quiet),
     .done          (decomp_done),
     .marker_error  (ct_marker_error),
     .dig_we        (dig_we),
@@ -397,6 +402,7 @@
     .fabric_run       (fabric_run),
     .run              (run),
     .core_idle        (core_idle),
+    .core_stopped     (core_stopped),
     .ct_marker_error  (ct_marker_error),
     .key_marker_error (key_marker_error),
     .product_done     (product_done),
diff -ru a/tb/ilex_epu_tb.sv b/tb/ilex_epu_tb.sv
--- a/tb/ilex_epu_tb.sv
+++ b/tb/ilex_epu_tb.sv
@@ -8,7 +8,7 @@
   localparam int KEY_BEATS = 4096;
   localparam int RES_BEATS = 1024;
   localparam int MAX_PRODUCTS = 4;             // products in one vector file
-  localparam int MAX_SLOTS = 16;               // products fed in one run
+  localparam int MAX_SLOTS = 96;               // products fed in one run
   localparam int CORE_RESET_CORE_CYCLES = 16;  // core_rst_n low at least this long
   localparam int CORE_RESET_FAB_CYCLES = 8;
   localparam int FAB_RESET_FAB_CYCLES = 8;     // ahb_hresetn low at least this long
@@ -19,6 +19,8 @@
   localparam real NOMINAL_CORE_PERIOD = 0.68;
 
   // REGISTER MAP
+  localparam int REVISION = 1;                 // ID bits 7:4
+  localparam logic [23:0] ID_PREFIX = 24'h455055;
   localparam logic [15:0] REG_ID = 16'h000;
   localparam logic [15:0] REG_CTRL = 16'h004;
   localparam logic [15:0] REG_STATUS = 16'h008;
@@ -34,6 +36,7 @@
   localparam int STATUS_CT_LAST_ERR = 1;
   localparam int STATUS_KEY_LAST_ERR = 2;
   localparam int STATUS_DONE = 3;
+  localparam int STATUS_STOPPED = 4;
 
   localparam int CMD_TWIST = 8;
   localparam int CMD_WRITE = 9;
@@ -141,6 +144,7 @@
 
   // RUN OPTIONS
   string test_name;
+  string then_name;    // a stop test that follows in the same run
   string cases_dir;
   int seed;
   real core_period;
@@ -150,6 +154,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("cases=%s", cases_dir))
       cases_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
@@ -261,14 +267,17 @@
     $finish;
   endtask
 
-  // Ends a run that hangs, whatever it waits on.
+  // Ends a run that hangs, whatever it waits on. The limit counts from the start of the test in progress.
   longint run_limit;
+  longint run_base;
 
-  initial
+  initial begin
     run_limit = 400000;
+    run_base = 0;
+  end
 
   always @(posedge core_clk)
-    if (cycle > run_limit && !finishing) begin
+    if (cycle - run_base > run_limit && !finishing) begin
       fail($sformatf("watchdog: run exceeded %0d core cycles", run_limit));
       end_run();
     end
@@ -719,6 +728,41 @@
       ilex_epu_power::table_command <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_TABLE_CMD;
   end
 
+  // RUN AND STOPPED
+  // The bench's copy of CTRL.RUN, with the time of its last change, is kept by the master and the fabric
+  // reset. Once the host has read STOPPED = 1 with RUN clear, the engine must take no beat and refuse no
+  // TABLE_CMD until RUN is written 1 again.
+  bit run_value;
+  real run_time;
+  bit stop_held;
+  bit stop_broken;     // reported once for each time STOPPED is read as 1
+
+  initial begin
+    run_value = 1'b0;
+    run_time = 0.0;
+    stop_held = 1'b0;
+    stop_broken = 1'b0;
+  end
+
+  always @(posedge fab_clk)
+    if (!ahb_hresetn && run_value) begin
+      run_value = 1'b0;
+      run_time = $realtime;
+    end
+
+  always @(posedge core_clk) begin : stop_rule
+    if (checks_on && stop_held && !stop_broken && core_rst_n) begin
+      if (ct_tready !== 1'b0) begin
+        fail("ct_tready high after STOPPED was read as 1 with CTRL.RUN clear");
+        stop_broken = 1'b1;
+      end
+      if (key_valid && key_ready) begin
+        fail("key beat taken after STOPPED was read as 1 with CTRL.RUN clear");
+        stop_broken = 1'b1;
+      end
+    end
+  end
+
   // AHB MASTER
   // The master drives and samples at the falling edge of fab_clk, half a cycle from the edges at which the
   // engine samples and updates, so that no simulator's event order can shift a transfer by a cycle.
@@ -775,9 +819,13 @@
     int kind;
     bit ready;
     bit irq_now;
+    bit held;
+    int resets;
     logic hresp;
 
     rdata = '0;
+    held = stop_held;
+    resets = core_reset_events;
     if ($realtime != ahb_end_time)
       @(negedge fab_clk);
     ahb_random = next_random(ahb_random);
@@ -863,6 +911,21 @@
     end
     if (response == RESP_OKAY && !write && $isunknown(rdata))
       fail($sformatf("unknown read data %h from 0x%03h", rdata, address));
+
+    // CTRL.RUN takes the write at the rising edge that ends the data phase
+    if (write && trans[1] && kind == ACCESS_FABRIC && address == REG_CTRL && response == RESP_OKAY) begin
+      if (wdata[0] != run_value)
+        run_time = ahb_end_time - FAB_PERIOD / 2.0;
+      run_value = wdata[0];
+      if (wdata[0])
+        stop_held = 1'b0;
+    end
+
+    // a core reset that meets the command is the one exception
+    if (held && write && trans[1] && kind == ACCESS_CORE && address == REG_TABLE_CMD && response != RESP_OKAY
+        && resets == core_reset_events && core_rst_n)
+      fail($sformatf("TABLE_CMD ended %s after STOPPED was read as 1 with CTRL.RUN clear",
+                     response_name(response)));
   endtask
 
   // Transfer requests pass to the master's process, one at a time.
@@ -953,13 +1016,21 @@
   endtask
 
   // STATUS
-  // IDLE is judged only once the bench's own view of the streams has been still for a few cycles.
+  // IDLE and STOPPED are judged only once the bench's own view of the streams and of CTRL.RUN has been still
+  // for a few cycles. STOPPED also waits out the four cycles in which the enables drain.
+  localparam int RUN_DRAIN_CYCLES = 4;
+
   task automatic read_status(output logic [31:0] status);
+    real address_time;
     real settled;
+    real run_settled;
     bit idle;
+    bit held;
+    held = stop_held;
     ahb_read(REG_STATUS, status);
-    if (status[31:4] !== 28'h0)
+    if (status[31:5] !== 27'h0)
       fail($sformatf("STATUS %h has unused bits set", status));
+    address_time = ahb_end_time - (ahb_cycles + 1) * FAB_PERIOD;
     settled = ct_start_time;
     if (res_done_time > settled)
       settled = res_done_time;
@@ -967,9 +1038,37 @@
       settled = core_release_time;
     settled = settled + (RELEASE_EDGES + 3) * core_period;
     idle = started_count <= res_slot;
-    if (ahb_end_time - (ahb_cycles + 1) * FAB_PERIOD > settled && status[STATUS_IDLE] !== idle)
+    if (address_time > settled && status[STATUS_IDLE] !== idle)
       fail($sformatf("STATUS.IDLE %b with %0d products started and %0d complete", status[STATUS_IDLE],
                      started_count, res_slot));
+
+    // STOPPED
+    run_settled = run_time + (RELEASE_EDGES + 3) * core_period;
+    if (status[STATUS_STOPPED] === 1'b1 && status[STATUS_IDLE] !== 1'b1)
+      fail($sformatf("STATUS %h: STOPPED without IDLE", status));
+    if (status[STATUS_STOPPED] === 1'b1 && run_value && address_time > run_settled)
+      fail($sformatf("STATUS %h: STOPPED with CTRL.RUN set %0.3f ns before the read", status,
+                     address_time - run_time));
+    if (status[STATUS_STOPPED] === 1'b1 && !idle && address_time > settled)
+      fail($sformatf("STATUS %h: STOPPED with %0d products started and %0d complete", status, started_count,
+                     res_slot));
+    if (status[STATUS_STOPPED] !== 1'b1 && !run_value && idle && address_time > settled
+        && address_time > run_settled + RUN_DRAIN_CYCLES * core_period)
+      fail($sformatf("STATUS %h: not STOPPED with CTRL.RUN clear and no product in progress", status));
+    if (held && status[STATUS_STOPPED] !== 1'b1)
+      fail($sformatf("STATUS %h: STOPPED fell with CTRL.RUN clear after it was read as 1", status));
+    if (status[STATUS_STOPPED] === 1'b1 && !run_value && !held) begin
+      stop_held = 1'b1;
+      stop_broken = 1'b0;
+    end
+  endtask
+
+  // ID
+  // The bench overrides no parameter and also runs on netlists, so it takes LANES from ID within its range.
+  task automatic check_id(output logic [31:0] id);
+    ahb_read(REG_ID, id);
+    if (id[31:8] !== ID_PREFIX || id[7:4] !== 4'(REVISION) || id[3:0] < 4'd1 || id[3:0] > 4'd3)
+      fail($sformatf("ID %h, expected %h plus LANES (1 to 3)", id, {ID_PREFIX, 8'h00} + 32'(16 * REVISION)));
   endtask
 
   task automatic check_status(input logic [3:0] expected, input logic [3:0] mask = 4'hF);
@@ -1123,12 +1222,13 @@
   endtask
 
   // core_rst_n falls offset ns after a core_clk edge and stays low for the minimum length. The neighbours
-  // share the reset, so the streams restart at a product boundary.
+  // share the reset, so the streams restart at a product boundary. A negative next_slot restarts them at the
+  // first slot whose ciphertext had not started when the reset fell.
   task automatic core_reset(input real offset, input int next_slot);
     @(posedge core_clk);
     #(offset);
     core_rst_n = 1'b0;
-    restart_streams(next_slot);
+    restart_streams(next_slot < 0 ? started_count : next_slot);
     #(core_reset_time);
     core_rst_n = 1'b1;
     core_release_time = $realtime;
@@ -1247,7 +1347,7 @@
     longint interval;
     load_case("workload");
     ahb_read(REG_ID, id);
-    lanes = int'(id[7:0]);
+    lanes = int'(id[3:0]);
     $display("engine reports %0d lanes", lanes);
     run_engine();
     for (int i = 0; i < 4; i++)
@@ -1748,9 +1848,7 @@
     load_case("workload");
 
     // identity and reset values
-    ahb_read(REG_ID, id);
-    if (id[31:8] !== 24'h455055 || id[7:0] < 1 || id[7:0] > 3)
-      fail($sformatf("ID %h", id));
+    check_id(id);
     ahb_check(REG_CTRL, 32'h0);
     ahb_check(REG_IRQ_ENABLE, 32'h0);
     check_status(4'b0001);
@@ -1870,29 +1968,758 @@
       fail($sformatf("twiddle 9 holds %h, loaded %h", twiddle, twiddle_mem[9]));
   endtask
 
+  // STOPPED
+  localparam int STOP_WAIT_CYCLES = 80000;     // two products in progress at one lane, with result stalls
+  localparam int RUN_CROSS_CYCLES = 3;         // CTRL.RUN reaches the sequencer within this many core_clk cycles
+  logic [31:0] stop_random;
+  int busy_reads;                              // STATUS reads with STOPPED = 0 in the last wait
+
+  initial
+    stop_random = seed_state(9);
+
+  task automatic wait_stopped();
+    logic [31:0] status;
+    longint begin_cycle;
+    begin_cycle = cycle;
+    busy_reads = 0;
+    forever begin
+      read_status(status);
+      if (status[STATUS_STOPPED] === 1'b1)
+        return;
+      busy_reads = busy_reads + 1;
+      if (cycle - begin_cycle > STOP_WAIT_CYCLES) begin
+        fail($sformatf("STOPPED still 0 after %0d core cycles (STATUS %h)", STOP_WAIT_CYCLES, status));
+        return;
+      end
+    end
+  endtask
+
+  task automatic stop_value(output logic [95:0] value);
+    for (int i = 0; i < 3; i++) begin
+      stop_random = next_random(stop_random);
+      value[32*i +: 32] = stop_random;
+    end
+  endtask
+
+  // Each entry touched is written with a new value, read back and restored, so later products still see the
+  // loaded tables. Every command must end OKAY and every STATUS read must show STOPPED.
+  task automatic check_stop_rule(input int rounds);
+    int held_slot;
+    int held_beat;
+    int index;
+    logic [95:0] value;
+    logic [47:0] twiddle;
+    logic [95:0] twist;
+    logic [31:0] status;
+
+    if (!stop_held)
+      fail("stop rule checked before STOPPED was read as 1");
+    held_slot = ct_slot;
+    held_beat = ct_beat;
+    for (int i = 0; i < rounds; i++) begin
+      stop_value(value);
+      stop_random = next_random(stop_random);
+      index = int'(stop_random % 256);
+      if (i % 2 == 0) begin
+        write_twiddle(index, value[47:0]);
+        read_twiddle(index, twiddle);
+        if (twiddle !== value[47:0])
+          fail($sformatf("twiddle %0d read back %h while stopped, written %h", index, twiddle, value[47:0]));
+        write_twiddle(index, twiddle_mem[index]);
+        read_twiddle(index, twiddle);
+        if (twiddle !== twiddle_mem[index])
+          fail($sformatf("twiddle %0d read back %h after its restore, loaded %h", index, twiddle,
+                         twiddle_mem[index]));
+      end else begin
+        write_twist(index, value);
+        read_twist(index, twist);
+        if (twist !== value)
+          fail($sformatf("twist %0d read back %h while stopped, written %h", index, twist, value));
+        write_twist(index, twist_mem[index]);
+        read_twist(index, twist);
+        if (twist !== twist_mem[index])
+          fail($sformatf("twist %0d read back %h after its restore, loaded %h", index, twist, twist_mem[index]));
+      end
+      read_status(status);
+    end
+    if (ct_slot != held_slot || ct_beat != held_beat)
+      fail($sformatf("ciphertext taken while stopped: slot %0d beat %0d, then slot %0d beat %0d", held_slot,
+                     held_beat, ct_slot, ct_beat));
+  endtask
+
+  // RUN = 0 in mid-traffic, and every product in progress must complete before STOPPED rises
+  task automatic stop_mid_traffic(input int rounds);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    if (started_count != res_slot)
+      fail($sformatf("STOPPED with %0d products started and %0d complete", started_count, res_slot));
+    if (ct_tvalid !== 1'b1 || key_valid !== 1'b1)
+      fail("streams not offering beats while stopped");
+    $display("stopped at slot %0d after %0d STATUS reads with STOPPED = 0", ct_slot, busy_reads);
+    check_stop_rule(rounds);
+    repeat (300) @(posedge core_clk);
+    check_stop_rule(2);
+    ahb_write(REG_CTRL, 32'h1);
+  endtask
+
+  task automatic test_stopped();
+    logic [31:0] id;
+    logic [31:0] r;
+    r = seed_state(10);
+    res_stall = 10 + r % 50;
+    run_limit = 1000000;
+    $display("result stalls %0d%%", res_stall);
+    check_id(id);
+    load_case("workload");
+    run_engine();
+    for (int i = 0; i < 8; i++)
+      feed_product[i] = (i + seed) % case_products;
+    start_products(8);
+
+    // mid-ciphertext, with the first product in its inverse transforms
+    wait_ct(1, 400);
+    stop_mid_traffic(24);
+
+    // MAC, with the next ciphertext waiting for the digit banks
+    wait_key(3, 2000);
+    stop_mid_traffic(6);
+
+    // result stream
+    wait_res(4, 500);
+    stop_mid_traffic(6);
+
+    wait_res(8, 0);
+    ahb_check(REG_PRODUCT_COUNT, 32'd8);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    check_status(4'b1001);
+  endtask
+
+  // STOP RACE
+  // Each trial clears RUN and offers a ciphertext whose first beat may be taken at a chosen core_clk edge. RUN
+  // is cleared by a write or by a fabric reset, with the engine idle, or by a write while the ciphertext waits
+  // behind a product. Offset 0 is the first core_clk edge after the fab_clk edge at which CTRL.RUN clears.
+  localparam int RACE_LEAD = 12;               // fab_clk cycles from the start of a trial to the write
+  localparam real RACE_SLOW_PERIOD = 2.0;
+  localparam int RUN_TAKE_EDGES = 3;           // edges after RUN falls in the core that still take a first beat
+  localparam int RACE_WRITE = 0;
+  localparam int RACE_FABRIC = 1;
+  localparam int RACE_WAITING = 2;
+  int race_started;
+  int race_held;
+  int race_last_started;
+  int race_first_held;
+  int race_drain_reads;        // held trials whose first STATUS read met the drain
+  longint wait_cycles;         // first beat of a product to the first beat of the ciphertext waiting behind it
+
+  function automatic string race_name(input int kind);
+    case (kind)
+      RACE_WRITE: return "write";
+      RACE_FABRIC: return "fabric reset";
+      default: return "waiting";
+    endcase
+  endfunction
+
+  // RUN falls in the core after one of the first three edges from offset 0, and the bench cannot tell which
+  // from the ports. Only the bound is judged: a first beat up to offset 3 must start a product and none from
+  // offset 6 may.
+  task automatic race_record(input int kind, input int offset, input bit started);
+    if (started) begin
+      race_started = race_started + 1;
+      if (offset > race_last_started)
+        race_last_started = offset;
+      if (offset >= RUN_CROSS_CYCLES + RUN_TAKE_EDGES)
+        fail($sformatf("race by %s, offset %0d: a product started after RUN had fallen in the core", race_name(kind),
+                       offset));
+    end else begin
+      race_held = race_held + 1;
+      if (offset < race_first_held)
+        race_first_held = offset;
+      if (offset <= RUN_TAKE_EDGES)
+        fail($sformatf("race by %s, offset %0d: ciphertext held within %0d edges of the first one RUN can fall at",
+                       race_name(kind), offset, RUN_TAKE_EDGES));
+    end
+  endtask
+
+  // Every STATUS read after the write of RUN = 1 returns STOPPED = 0, the first one included.
+  task automatic restart_run();
+    logic [31:0] status;
+    ahb_write(REG_CTRL, 32'h1);
+    read_status(status);
+    if (status[STATUS_STOPPED] !== 1'b0)
+      fail($sformatf("STATUS %h in the read right after the write of RUN = 1", status));
+  endtask
+
+  // The write or the reset ends at write_end, planned from a fab_clk falling edge at reference.
+  task automatic race_clear(input int kind, input real write_end, input int offset);
+    repeat (RACE_LEAD) @(negedge fab_clk);
+    if (kind == RACE_FABRIC) begin
+      @(negedge fab_clk);
+      fabric_reset();
+    end else begin
+      ahb_end_time = $realtime;
+      ahb_write(REG_CTRL, 32'h0);
+    end
+    if (run_time > write_end + 0.001 || run_time < write_end - 0.001)
+      fail($sformatf("race offset %0d: RUN cleared at %0.3f ns, planned for %0.3f ns", offset, run_time, write_end));
+  endtask
+
+  // phase places offset 0 that fraction of a core_clk period after the end of the write
+  task automatic race_trial(input int kind, input int offset, input real phase);
+    int slot;
+    real core_edge;
+    real edge_period;
+    real edge_count;
+    real reference;
+    real write_end;
+    real lag;                // offset 0 after the end of the write
+    real shift;
+    real take_edge;
+    real offer_time;
+    bit started;
+
+    slot = ct_slot;
+    if (!run_value || started_count != slot || res_slot != slot || feed_total != slot)
+      fail("race trial starts with the engine busy or a ciphertext on offer");
+
+    // The half periods are rounded to the time precision, so the core_clk period is measured. A shift of
+    // fab_clk, rounded to the same precision, then brings offset 0 to the phase.
+    repeat (3) @(negedge fab_clk);
+    @(posedge core_clk);
+    core_edge = $realtime;
+    @(posedge core_clk);
+    edge_period = $realtime - core_edge;
+    core_edge = $realtime;
+    @(negedge fab_clk);
+    reference = $realtime;
+    write_end = reference + (RACE_LEAD + 2.5) * FAB_PERIOD;
+    edge_count = $floor((write_end - core_edge) / edge_period);
+    lag = core_edge + (edge_count + 1.0) * edge_period - write_end;
+    shift = lag - phase * edge_period;
+    if (shift < 0.0)
+      shift = shift + edge_period;
+    shift = $floor(shift * 1000.0 + 0.5) / 1000.0;
+    fab_shift_request = fab_shift_request + shift;
+    write_end = write_end + shift;
+    lag = lag - shift;
+    if (lag <= 0.0)
+      lag = lag + edge_period;
+    take_edge = write_end + lag + offset * edge_period;
+    offer_time = take_edge - 1.5 * edge_period;
+    if (offer_time <= reference)
+      fail($sformatf("race offset %0d lies before the trial starts", offset));
+
+    // the first STATUS read follows the write at once, whenever the ciphertext is offered
+    fork
+      begin
+        #(offer_time - reference);
+        feed_total = slot + 2;
+      end
+    join_none
+    race_clear(kind, write_end, offset);
+
+    // a product that started must complete before STOPPED rises
+    wait_stopped();
+    while ($realtime < take_edge + 2.0 * edge_period)
+      @(posedge core_clk);
+    started = started_count > slot;
+    race_record(kind, offset, started);
+    if (started) begin
+      if (ct_start_time > take_edge + 0.001 || ct_start_time < take_edge - 0.001)
+        fail($sformatf("race offset %0d: first beat taken %0.3f ns after the edge it was offered for", offset,
+                       ct_start_time - take_edge));
+      if (ct_start_time - write_end > (RUN_CROSS_CYCLES + RUN_DRAIN_CYCLES) * edge_period)
+        fail($sformatf("race offset %0d: first beat taken %0.3f ns after RUN was cleared", offset,
+                       ct_start_time - write_end));
+      if (res_slot <= slot)
+        fail($sformatf("race offset %0d: STOPPED read as 1 before the product that started was complete", offset));
+    end else if (busy_reads > 0) begin
+      race_drain_reads = race_drain_reads + 1;
+    end
+    $display("stop race by %s, core_clk %0.3f ns, offset %0d, %0.3f ns after the clear: %s, %0d reads of STOPPED = 0",
+             race_name(kind), edge_period, offset, lag, started ? "product started" : "held", busy_reads);
+
+    // the next ciphertext, or this one, waits while the rule is checked
+    check_stop_rule(1);
+    if (ct_slot != (started ? slot + 1 : slot) || ct_beat != 0)
+      fail($sformatf("race offset %0d: ciphertext at slot %0d beat %0d while stopped", offset, ct_slot, ct_beat));
+    if (!started)
+      feed_total = slot + 1;
+    restart_run();
+    wait_res(feed_total, 0);
+    repeat (30) @(posedge core_clk);
+  endtask
+
+  // The waiting ciphertext is taken when the digit banks free. With no ciphertext or key stall that is a fixed
+  // number of cycles after the product's first beat, which a trial with a negative offset measures.
+  task automatic wait_trial(input int offset, input real phase);
+    int slot;
+    real core_edge;
+    real edge_period;
+    real first_beat;
+    real take_edge;
+    real write_end;
+    real reference;
+    real shift;
+    bit started;
+
+    slot = ct_slot;
+    if (!run_value || started_count != slot || res_slot != slot || feed_total != slot)
+      fail("race trial starts with the engine busy or a ciphertext on offer");
+    @(posedge core_clk);
+    core_edge = $realtime;
+    @(posedge core_clk);
+    edge_period = $realtime - core_edge;
+    feed_total = slot + 2;
+    wait_ct(slot, 1);
+    first_beat = ct_start_time;
+
+    if (offset < 0) begin
+      wait_ct(slot + 1, 1);
+      wait_cycles = longint'($floor((ct_start_time - first_beat) / edge_period + 0.5));
+      $display("stop race by %s, core_clk %0.3f ns: the waiting ciphertext was taken %0d cycles after the first",
+               race_name(RACE_WAITING), edge_period, wait_cycles);
+      wait_res(slot + 2, 0);
+      repeat (30) @(posedge core_clk);
+      return;
+    end
+
+    // the write ends phase before offset 0, planned from the last fab_clk falling edge that leaves time for it
+    take_edge = first_beat + wait_cycles * edge_period;
+    write_end = take_edge - (offset + phase) * edge_period;
+    @(negedge fab_clk);
+    if ($realtime + (RACE_LEAD + 2.5) * FAB_PERIOD > write_end)
+      fail($sformatf("race offset %0d: the write cannot be placed in time", offset));
+    while ($realtime + (RACE_LEAD + 3.5) * FAB_PERIOD <= write_end)
+      @(negedge fab_clk);
+    reference = $realtime;
+    shift = write_end - (reference + (RACE_LEAD + 2.5) * FAB_PERIOD);
+    shift = $floor(shift * 1000.0 + 0.5) / 1000.0;
+    fab_shift_request = fab_shift_request + shift;
+    write_end = reference + (RACE_LEAD + 2.5) * FAB_PERIOD + shift;
+    race_clear(RACE_WRITE, write_end, offset);
+
+    wait_stopped();
+    while ($realtime < take_edge + 2.0 * edge_period)
+      @(posedge core_clk);
+    started = started_count > slot + 1;
+    race_record(RACE_WAITING, offset, started);
+    if (started) begin
+      if (ct_start_time > take_edge + 0.001 || ct_start_time < take_edge - 0.001)
+        fail($sformatf("race offset %0d: waiting ciphertext taken %0.3f ns after the edge measured", offset,
+                       ct_start_time - take_edge));
+      if (res_slot <= slot + 1)
+        fail($sformatf("race offset %0d: STOPPED read as 1 before the product that started was complete", offset));
+    end else if (res_slot <= slot) begin
+      fail($sformatf("race offset %0d: STOPPED read as 1 before the product in progress was complete", offset));
+    end
+    $display("stop race by %s, core_clk %0.3f ns, offset %0d, %0.3f ns after the clear: %s, %0d reads of STOPPED = 0",
+             race_name(RACE_WAITING), edge_period, offset, take_edge - offset * edge_period - write_end,
+             started ? "product started" : "held", busy_reads);
+
+    check_stop_rule(1);
+    if (ct_slot != (started ? slot + 2 : slot + 1) || ct_beat != 0)
+      fail($sformatf("race offset %0d: ciphertext at slot %0d beat %0d while stopped", offset, ct_slot, ct_beat));
+    restart_run();
+    wait_res(slot + 2, 0);
+    repeat (30) @(posedge core_clk);
+  endtask
+
+  // With one phase for each offset the seed spreads the phases over the sweep.
+  task automatic race_pass(input int kind, input int first, input int last, input int phases,
+                           input bit drain_needed);
+    real spread;
+    real phase;
+    race_started = 0;
+    race_held = 0;
+    race_last_started = first - 1;
+    race_first_held = last + 1;
+    race_drain_reads = 0;
+    if (kind == RACE_WAITING)
+      wait_trial(-1, 0.0);
+    for (int offset = first; offset <= last; offset++)
+      for (int step = 0; step < phases; step++) begin
+        spread = 0.37 * (offset - first) + 0.13 * seed;
+        if (phases == 1)
+          phase = 0.1 + 0.8 * (spread - $floor(spread));
+        else
+          phase = (step + 0.5) / phases;
+        if (kind == RACE_WAITING)
+          wait_trial(offset, phase);
+        else
+          race_trial(kind, offset, phase);
+      end
+    $display("stop race by %s, core_clk %0.3f ns, offsets %0d to %0d: %0d trials started a product and %0d did not",
+             race_name(kind), core_period, first, last, race_started, race_held);
+    if (race_started == 0 || race_held == 0)
+      fail($sformatf("the stop race by %s does not cover the race", race_name(kind)));
+    if (race_last_started > race_first_held)
+      fail($sformatf("race by %s: offset %0d held the ciphertext but the later offset %0d started a product",
+                     race_name(kind), race_first_held, race_last_started));
+    if (drain_needed && race_drain_reads == 0)
+      fail("no STATUS read met the drain of the enables");
+  endtask
+
+  task automatic test_stop_race();
+    logic [31:0] id;
+    real run_period;
+    bit run_nominal;
+
+    check_id(id);
+    run_limit = 3000000;
+    res_stall = 20;
+    load_case("workload");
+    run_engine();
+    for (int i = 0; i < MAX_SLOTS; i++)
+      feed_product[i] = (i + seed) % case_products;
+    start_products(0);
+    repeat (30) @(posedge core_clk);
+    race_pass(RACE_WRITE, -8, 12, 1, 1'b0);
+    race_pass(RACE_WAITING, 2, 7, 1, 1'b0);
+
+    // At the func clocks the first STATUS read after the write reaches the core only after the enables have
+    // drained. A slow core_clk brings it into the drain, next to a first beat taken at the last edge.
+    run_period = core_period;
+    run_nominal = nominal_clocks;
+    core_period = RACE_SLOW_PERIOD;
+    nominal_clocks = 1'b0;
+    repeat (4) @(posedge core_clk);
+    race_pass(RACE_WRITE, 3, 6, 2, 1'b1);
+    core_period = run_period;
+    nominal_clocks = run_nominal;
+    repeat (4) @(posedge core_clk);
+    ahb_check(REG_PRODUCT_COUNT, 32'(res_slot));
+  endtask
+
+  // STOP RERUN
+  // A TABLE_CMD right after the write of RUN = 1 may meet a product that a ciphertext on offer has just
+  // started. It may then end in ERROR, and it must have changed nothing.
+  int rerun_okay;
+  int rerun_error;
+
+  task automatic rerun_command(input bit write, input bit must_pass);
+    logic [95:0] staged;
+    logic [95:0] expected;
+    logic [31:0] unused;
+    int response;
+    int index;
+
+    stop_random = next_random(stop_random);
+    index = int'(stop_random % 256);
+    if (write) begin
+      ahb_write(REG_TABLE_DATA0, extend24(twiddle_mem[index][23:0]));
+      ahb_write(REG_TABLE_DATA1, extend24(twiddle_mem[index][47:24]));
+      ahb_write(REG_TABLE_DATA2, 32'h0);
+      ahb_write(REG_TABLE_DATA3, 32'h0);
+      expected = {48'h0, twiddle_mem[index]};
+    end else begin
+      write_staging_pattern();
+      expected = {24'h7F_FFFF, 24'hFF_FFFE, 24'h00_0001, 24'h80_0000};
+    end
+    ahb_transfer(1'b1, REG_TABLE_CMD, (32'(write) << CMD_WRITE) | 32'(index), unused, response);
+    if (response == RESP_OKAY) begin
+      rerun_okay = rerun_okay + 1;
+      if (!write)
+        expected = {48'h0, twiddle_mem[index]};
+    end else if (response == RESP_ERROR) begin
+      rerun_error = rerun_error + 1;
+    end else begin
+      fail($sformatf("TABLE_CMD after RUN = 1: %s", response_name(response)));
+    end
+    if (must_pass && response != RESP_OKAY)
+      fail($sformatf("TABLE_CMD with no product in progress: %s", response_name(response)));
+    read_staging(4, staged);
+    if (staged !== expected)
+      fail($sformatf("TABLE_CMD %s of twiddle %0d ended %s, staging %h, expected %h", command_name(write), index,
+                     response_name(response), staged, expected));
+  endtask
+
+  // polls < 0 polls until STOPPED is 1, otherwise exactly that many STATUS reads come before RUN = 1
+  task automatic rerun_round(input int polls, input int delay, input bit status_first, input bit write,
+                             input bit must_pass);
+    logic [31:0] status;
+
+    ahb_write(REG_CTRL, 32'h0);
+    if (polls < 0)
+      wait_stopped();
+    else
+      repeat (polls) read_status(status);
+    repeat (delay) @(negedge fab_clk);
+    ahb_end_time = $realtime;
+    ahb_write(REG_CTRL, 32'h1);
+    if (status_first) begin
+      read_status(status);
+      if (status[STATUS_STOPPED] !== 1'b0)
+        fail($sformatf("STATUS %h in the read right after the write of RUN = 1", status));
+    end
+    rerun_command(write, must_pass);
+    read_status(status);
+    if (status[STATUS_STOPPED] !== 1'b0)
+      fail($sformatf("STATUS %h after RUN = 1 has crossed", status));
+  endtask
+
+  task automatic test_stop_rerun();
+    logic [31:0] id;
+    logic [31:0] r;
+    logic [47:0] twiddle;
+
+    r = seed_state(11);
+    res_stall = 10 + r % 40;
+    run_limit = 1000000;
+    rerun_okay = 0;
+    rerun_error = 0;
+    check_id(id);
+    load_case("workload");
+    run_engine();
+    for (int i = 0; i < 14; i++)
+      feed_product[i] = (i + seed) % case_products;
+    start_products(14);
+
+    // products in progress, with RUN = 1 after two reads and at once after RUN = 0
+    wait_ct(1, 300);
+    rerun_round(2, 0, 1'b0, 1'b0, 1'b0);
+    wait_ct(2, 100);
+    rerun_round(0, 0, 1'b1, 1'b1, 1'b0);
+
+    // once stopped, with the next ciphertext on offer
+    for (int round = 0; round < 8; round++) begin
+      wait_ct(ct_slot, 100 + 97 * round);
+      fab_shift_request = fab_shift_request + 0.37;
+      rerun_round(-1, round % 4, round[0], round[1], 1'b0);
+    end
+
+    // RUN set and cleared again at once while stopped, so a product may start from the short RUN
+    wait_ct(ct_slot, 200);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    ahb_write(REG_CTRL, 32'h1);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    check_stop_rule(2);
+    ahb_write(REG_CTRL, 32'h1);
+
+    // once stopped, with nothing on offer
+    wait_res(14, 0);
+    rerun_round(-1, 1, 1'b0, 1'b1, 1'b1);
+    rerun_round(-1, 0, 1'b1, 1'b0, 1'b1);
+    $display("stop rerun: %0d TABLE_CMDs after RUN = 1 ended OKAY and %0d ended ERROR", rerun_okay, rerun_error);
+
+    ahb_check(REG_PRODUCT_COUNT, 32'd14);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    for (int n = 0; n < 256; n += 17) begin
+      read_twiddle(n, twiddle);
+      if (twiddle !== twiddle_mem[n])
+        fail($sformatf("twiddle %0d holds %h, loaded %h", n, twiddle, twiddle_mem[n]));
+    end
+  endtask
+
+  // STOP RESETS
+  // The first STATUS read after a core reset starts in the first fab_clk cycle after core_rst_n rises. An early
+  // one may end in ERROR, and the first that is carried out shows STOPPED = NOT CTRL.RUN.
+  task automatic status_after_core_reset(input bit run);
+    logic [31:0] status;
+    int response;
+    real sampled;
+
+    for (int errors = 0; errors < 4; errors++) begin
+      ahb_transfer(1'b0, REG_STATUS, '0, status, response);
+      sampled = ahb_end_time - (ahb_cycles + 0.5) * FAB_PERIOD;
+      if (response == RESP_ERROR) begin
+        if (ahb_cycles > CORE_RESET_ERROR_CYCLES)
+          fail($sformatf("ERROR after %0d cycles with the core in reset", ahb_cycles));
+        if (sampled >= core_release_time + RELEASE_EDGES * core_period + 2 * FAB_PERIOD)
+          fail($sformatf("STATUS read sampled %0.3f ns after core_rst_n rose ended in ERROR",
+                         sampled - core_release_time));
+      end else if (response == RESP_OKAY) begin
+        if (status[STATUS_STOPPED] !== !run || status[3:1] !== 3'b000 || (!run && status[STATUS_IDLE] !== 1'b1))
+          fail($sformatf("first STATUS after a core reset with CTRL.RUN %b: %h", run, status));
+        if (status[STATUS_STOPPED] === 1'b1 && !run_value && !stop_held) begin
+          stop_held = 1'b1;
+          stop_broken = 1'b0;
+        end
+        $display("first STATUS after a core reset with CTRL.RUN %b: %h, after %0d ERROR", run, status, errors);
+        return;
+      end else begin
+        fail($sformatf("STATUS read after a core reset: %s", response_name(response)));
+        return;
+      end
+    end
+    fail("no STATUS read carried out after a core reset");
+  endtask
+
+  task automatic test_stop_resets();
+    logic [31:0] id;
+    logic [31:0] r;
+    logic [31:0] status;
+    int count_base;
+
+    r = seed_state(12);
+    res_stall = 10 + r % 40;
+    run_limit = 1000000;
+    check_id(id);
+    load_case("workload");
+    run_engine();
+    for (int i = 0; i < 12; i++)
+      feed_product[i] = (i + seed) % case_products;
+    start_products(12);
+
+    // core reset while stopped, with both streams offering beats
+    wait_ct(0, 600);
+    ahb_write(REG_CTRL, 32'h0);
+    wait_stopped();
+    check_stop_rule(2);
+    core_reset(0.3, -1);
+    status_after_core_reset(1'b0);
+    ahb_check(REG_PRODUCT_COUNT, 32'd0);
+    check_stop_rule(4);
+    repeat (500) @(posedge core_clk);
+    check_status(4'b0001);
+    ahb_write(REG_CTRL, 32'h1);
+
+    // core reset with products in flight and RUN set
+    wait_key(key_slot, 1500);
+    core_reset(0.45 * core_period, -1);
+    status_after_core_reset(1'b1);
+    ahb_check(REG_PRODUCT_COUNT, 32'd0);
+
+    // core reset with products in flight and RUN clear
+    wait_ct(ct_slot, 300);
+    ahb_write(REG_CTRL, 32'h0);
+    read_status(status);
+    if (status[STATUS_STOPPED] !== 1'b0)
+      fail($sformatf("STATUS %h with a product in flight", status));
+    core_reset(0.6 * core_period, -1);
+    status_after_core_reset(1'b0);
+    count_base = restart_slot;
+    check_stop_rule(2);
+    ahb_write(REG_CTRL, 32'h1);
+
+    // fabric reset with products in flight and RUN set, and a STATUS read in the first cycle after it
+    wait_key(key_slot, 1000);
+    fabric_reset();
+    read_status(status);
+    if (status[STATUS_STOPPED] !== 1'b0)
+      fail($sformatf("STATUS %h in the first cycle after a fabric reset with products in flight", status));
+    ahb_check(REG_CTRL, 32'h0);
+    wait_stopped();
+    if (started_count != res_slot)
+      fail($sformatf("STOPPED with %0d products started and %0d complete", started_count, res_slot));
+    check_stop_rule(2);
+
+    // fabric reset while stopped
+    fabric_reset();
+    read_status(status);
+    check_fabric_cleared(16'hFFFF);
+    check_stop_rule(2);
+    ahb_write(REG_CTRL, 32'h1);
+
+    wait_res(12, 0);
+    ahb_check(REG_PRODUCT_COUNT, 32'(12 - count_base));
+
+    // Fabric reset with RUN set and the engine idle, and a ciphertext offered around the RUN clear. A two-flop
+    // synchronizer without metastability drops RUN at offset 1, so the sweep spans two edges before it to five
+    // after.
+    for (int i = 12; i < MAX_SLOTS; i++)
+      feed_product[i] = (i + seed) % case_products;
+    repeat (30) @(posedge core_clk);
+    race_pass(RACE_FABRIC, -1, 6, 1, 1'b0);
+    ahb_check(REG_PRODUCT_COUNT, 32'(res_slot - count_base));
+  endtask
+
+  // RESTART
+  // A stop test may follow the run's own test. The bench's bookkeeping and random streams go back to their
+  // initial values and both resets are applied as at power-up, so the stop test starts as in a run of its own.
+  // The clocks keep their phase, and the checks stay on through the resets.
+  task automatic restart_bench();
+    @(negedge core_clk);
+    streams_on = 1'b0;
+    feed_total = 0;
+    ct_stall = 0;
+    key_stall = 0;
+    res_stall = 0;
+    res_block = 1'b0;
+    key_pair_pause = 1'b0;
+    scramble = 1'b0;
+    for (int i = 0; i < MAX_SLOTS; i++) begin
+      feed_product[i] = 0;
+      ct_marker[i] = MARK_NORMAL;
+      key_marker[i] = MARK_NORMAL;
+      start_cycle[i] = 0;
+      done_cycle[i] = 0;
+      done_time[i] = 0.0;
+      key_first_cycle[i] = 0;
+      key_last_cycle[i] = 0;
+    end
+    ct_start_time = 0.0;
+    res_done_time = 0.0;
+    first_beat_due = 1'b0;
+    first_beat_checks = 0;
+    stop_held = 1'b0;
+    stop_broken = 1'b0;
+    ct_random = seed_state(1);
+    key_random = seed_state(2);
+    res_random = seed_state(3);
+    ahb_random = seed_state(8);
+    stop_random = seed_state(9);
+    run_limit = 400000;
+    run_base = cycle;
+    power_up();
+  endtask
+
   // MAIN
   // Each run has its own process, which keeps the simulator's code for each of them apart.
   bit test_go;
   bit test_done;
+  string stop_name;    // the stop test to run, alone or after the run's own test
+  bit stop_go;
+  bit stop_done;
+
+  function automatic bit stop_test(input string name);
+    return name == "stopped" || name == "stop_race" || name == "stop_rerun" || name == "stop_resets";
+  endfunction
 
   initial begin
     test_go = 1'b0;
     test_done = 1'b0;
+    stop_name = "";
+    stop_go = 1'b0;
+    stop_done = 1'b0;
     #0.01;
     $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, FAB_PERIOD);
     size_resets();
     case (test_name)
       "workload", "stalls", "monomial", "extremes", "core_reset", "fabric_reset", "reset_sweep", "both_resets",
-      "result_stall_reset", "markers", "ahb": ;
+      "result_stall_reset", "markers", "ahb", "stopped", "stop_race", "stop_rerun", "stop_resets": ;
       default: begin
         fail({"unknown test ", test_name});
         end_run();
       end
     endcase
+    if (then_name != "" && (!stop_test(then_name) || stop_test(test_name))) begin
+      fail($sformatf("+then=%s after +test=%s: only a stop test may follow, and only a released test", then_name,
+                     test_name));
+      end_run();
+    end
     if (test_name != "both_resets")
       power_up();
-    test_go = 1'b1;
-    wait (test_done);
+    if (stop_test(test_name)) begin
+      stop_name = test_name;
+      stop_go = 1'b1;
+      wait (stop_done);
+    end else begin
+      test_go = 1'b1;
+      wait (test_done);
+    end
+
+    if (then_name != "") begin
+      repeat (20) @(posedge core_clk);
+      $display("test %s done with %0d errors, then %s", test_name, error_count, then_name);
+      restart_bench();
+      stop_name = then_name;
+      stop_go = 1'b1;
+      wait (stop_done);
+    end
     repeat (20) @(posedge core_clk);
     end_run();
   end
@@ -1985,4 +2812,36 @@
     end
   end
 
+  initial begin : run_stopped
+    wait (stop_go);
+    if (stop_name == "stopped") begin
+      test_stopped();
+      stop_done = 1'b1;
+    end
+  end
+
+  initial begin : run_stop_race
+    wait (stop_go);
+    if (stop_name == "stop_race") begin
+      test_stop_race();
+      stop_done = 1'b1;
+    end
+  end
+
+  initial begin : run_stop_rerun
+    wait (stop_go);
+    if (stop_name == "stop_rerun") begin
+      test_stop_rerun();
+      stop_done = 1'b1;
+    end
+  end
+
+  initial begin : run_stop_resets
+    wait (stop_go);
+    if (stop_name == "stop_resets") begin
+      test_stop_resets();
+      stop_done = 1'b1;
+    end
+  end
+
 endmodule
