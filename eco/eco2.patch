diff -ru a/rtl/epu_sequencer.v b/rtl/epu_sequencer.v
--- a/rtl/epu_sequencer.v
+++ b/rtl/epu_sequencer.v
@@ -240,22 +240,20 @@
   // PRODUCTS IN PROGRESS
   reg [1:0] in_progress;
   reg       idle_q;
-  reg       product_done_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
-      in_progress    <= 2'd0;
-      idle_q         <= 1'b1;
-      product_done_q <= 1'b0;
+      in_progress <= 2'd0;
+      idle_q      <= 1'b1;
     end else begin
-      in_progress    <= in_progress + {1'b0, decomp_start} - {1'b0, recomb_done};
-      idle_q         <= (in_progress + {1'b0, decomp_start} - {1'b0, recomb_done}) == 2'd0;
-      product_done_q <= recomb_done;
+      in_progress <= in_progress + {1'b0, decomp_start} - {1'b0, recomb_done};
+      idle_q      <= (in_progress + {1'b0, decomp_start} - {1'b0, recomb_done}) == 2'd0;
     end
   end
 
+  // Taken unregistered, so that DONE and PRODUCT_COUNT count a product at the edge at which IDLE rises.
   assign core_idle    = idle_q;
-  assign product_done = product_done_q;
+  assign product_done = recomb_done;
 
   // STOPPED
   // With RUN low, every term holds its value, so no product can start until RUN is set again.
diff -ru a/tb/ilex_epu_tb.sv b/tb/ilex_epu_tb.sv
--- a/tb/ilex_epu_tb.sv
+++ b/tb/ilex_epu_tb.sv
@@ -348,6 +348,7 @@
   int key_stall;
   int res_stall;       // percent of cycles with res_tready low
   bit res_block;       // holds res_tready low
+  bit res_hold_last;   // holds res_tready low while the last beat of a result is the next to take
   bit key_pair_pause;  // more key stalls where a bin pair starts or ends
   bit scramble;        // random stream inputs, for the start before any reset
 
@@ -383,6 +384,7 @@
     key_stall = 0;
     res_stall = 0;
     res_block = 1'b0;
+    res_hold_last = 1'b0;
     key_pair_pause = 1'b0;
     scramble = 1'b0;
     restart_serial = 0;
@@ -600,7 +602,7 @@
 
     r = next_random(res_random);
     res_random <= r;
-    res_tready <= scramble ? r[9] : !res_block && (r % 100) >= res_stall;
+    res_tready <= scramble ? r[9] : !res_block && !(res_hold_last && beat == RES_BEATS - 1) && (r % 100) >= res_stall;
     res_slot <= slot;
     res_beat <= beat;
   end
@@ -771,6 +773,7 @@
   bit ahb_irq_at_end;  // irq in the last cycle of that data phase
   logic [31:0] ahb_random;
   real core_release_time;
+  real done_clear_time;    // end of the last transfer that may have cleared STATUS.DONE
 
   initial begin
     ahb_hsel = 1'b0;
@@ -786,6 +789,7 @@
     ahb_irq_at_end = 1'b0;
     ahb_random = seed_state(8);
     core_release_time = 0.0;
+    done_clear_time = 0.0;
   end
 
   function automatic int access_class(input bit write, input logic [15:0] address, input logic [2:0] size);
@@ -965,6 +969,8 @@
     wait (ahb_served == ahb_requested);
     rdata = served_rdata;
     response = served_response;
+    if (write && address == REG_STATUS && wdata[STATUS_DONE])
+      done_clear_time = $realtime;
   endtask
 
   function automatic string response_name(input int response);
@@ -1026,7 +1032,9 @@
     real run_settled;
     bit idle;
     bit held;
+    int resets;
     held = stop_held;
+    resets = core_reset_events;
     ahb_read(REG_STATUS, status);
     if (status[31:5] !== 27'h0)
       fail($sformatf("STATUS %h has unused bits set", status));
@@ -1042,6 +1050,17 @@
       fail($sformatf("STATUS.IDLE %b with %0d products started and %0d complete", status[STATUS_IDLE],
                      started_count, res_slot));
 
+    // DONE
+    // IDLE is low from two edges after a first beat until the product is complete, so IDLE or STOPPED in a read
+    // addressed after that shows a complete product. DONE must then be set unless a clear or a core reset came
+    // after the first beat.
+    if ((status[STATUS_IDLE] === 1'b1 || status[STATUS_STOPPED] === 1'b1) && status[STATUS_DONE] !== 1'b1
+        && ct_start_time > core_release_time && address_time > ct_start_time + (RELEASE_EDGES + 3) * core_period
+        && ct_start_time > done_clear_time + (RELEASE_EDGES + 3) * core_period
+        && resets == core_reset_events && core_rst_n)
+      fail($sformatf("STATUS %h: IDLE or STOPPED without DONE, last result beat %0.3f ns after the address phase",
+                     status, res_done_time - address_time - FAB_PERIOD / 2.0));
+
     // STOPPED
     run_settled = run_time + (RELEASE_EDGES + 3) * core_period;
     if (status[STATUS_STOPPED] === 1'b1 && status[STATUS_IDLE] !== 1'b1)
@@ -2627,6 +2646,159 @@
     ahb_check(REG_PRODUCT_COUNT, 32'(res_slot - count_base));
   endtask
 
+  // DONE EDGE
+  // A STATUS read that meets IDLE as it rises must already show DONE, and read_status judges that. Each trial
+  // holds the last result beat of one product and lets it be taken at a chosen core_clk edge after the address
+  // phase of a read. The ports do not show which edge a read samples, so each phase steps that edge until a
+  // read showing IDLE has a neighbour, with the beat one edge later, that does not. That read met the rise, and
+  // a PRODUCT_COUNT read placed in the same way must count the product.
+  localparam int EDGE_LEAD = 6;                // fab_clk falling edges from the plan to the read
+  localparam int EDGE_PHASES = 4;
+  localparam int EDGE_FIRST = 6;               // first placement tried, in core_clk edges after the address phase
+  localparam int EDGE_LAST = 16;
+
+  // phase places the first core_clk edge after the address phase that fraction of a period after it, and the
+  // beat is taken at the placement-th edge. CTRL.RUN is cleared while the beat is held unless run is set.
+  task automatic edge_trial(input logic [15:0] address, input int placement, input real phase, input bit run,
+                            output logic [31:0] data);
+    int slot;
+    real core_edge;
+    real edge_period;
+    real edge_count;
+    real reference;
+    real address_phase;
+    real lag;                // first core_clk edge after the address phase
+    real shift;
+    real take_edge;
+    string name;
+    logic [31:0] after;
+
+    slot = ct_slot;
+    if (!run_value || started_count != slot || res_slot != slot || feed_total != slot)
+      fail("done edge trial starts with the engine busy or a ciphertext on offer");
+
+    // DONE clear, then one product with its last result beat held
+    res_hold_last = 1'b1;
+    ahb_write(REG_STATUS, 32'h8);
+    check_status(4'b0001, 4'b1001);
+    feed_total = slot + 1;
+    wait_res(slot, RES_BEATS - 1);
+    while (res_tvalid !== 1'b1)
+      @(posedge core_clk);
+    if (!run)
+      ahb_write(REG_CTRL, 32'h0);
+
+    // The half periods are rounded to the time precision, so the core_clk period is measured, and a fab_clk
+    // shift rounded to the same precision sets the phase.
+    @(posedge core_clk);
+    core_edge = $realtime;
+    @(posedge core_clk);
+    edge_period = $realtime - core_edge;
+    core_edge = $realtime;
+    @(negedge fab_clk);
+    reference = $realtime;
+    address_phase = reference + (EDGE_LEAD + 0.5) * FAB_PERIOD;
+    edge_count = $floor((address_phase - core_edge) / edge_period);
+    lag = core_edge + (edge_count + 1.0) * edge_period - address_phase;
+    shift = lag - phase * edge_period;
+    if (shift < 0.0)
+      shift = shift + edge_period;
+    shift = $floor(shift * 1000.0 + 0.5) / 1000.0;
+    fab_shift_request = fab_shift_request + shift;
+    address_phase = address_phase + shift;
+    lag = lag - shift;
+    if (lag <= 0.0)
+      lag = lag + edge_period;
+    take_edge = address_phase + lag + (placement - 1) * edge_period;
+
+    // res_tready rises at the edge before the one that takes the beat
+    fork
+      begin
+        #(take_edge - 1.5 * edge_period - reference);
+        res_hold_last = 1'b0;
+      end
+    join_none
+    repeat (EDGE_LEAD) @(negedge fab_clk);
+    ahb_end_time = $realtime;
+    if (address == REG_STATUS)
+      read_status(data);
+    else
+      ahb_read(address, data);
+    if (ahb_end_time - (ahb_cycles + 0.5) * FAB_PERIOD > address_phase + 0.001
+        || ahb_end_time - (ahb_cycles + 0.5) * FAB_PERIOD < address_phase - 0.001)
+      fail($sformatf("done edge read of 0x%03h: address phase %0.3f ns from its plan", address,
+                     ahb_end_time - (ahb_cycles + 0.5) * FAB_PERIOD - address_phase));
+    if (res_slot != slot + 1 || done_time[slot] > take_edge + 0.001 || done_time[slot] < take_edge - 0.001)
+      fail($sformatf("done edge, placement %0d: last result beat taken %0.3f ns after the planned edge", placement,
+                     done_time[slot] - take_edge));
+
+    // the read that follows comes long after the beat
+    if (address == REG_STATUS) begin
+      ahb_read(REG_PRODUCT_COUNT, after);
+      if (after !== 32'(res_slot))
+        fail($sformatf("PRODUCT_COUNT %0d right after STATUS %h, expected %0d", after, data, res_slot));
+    end else begin
+      read_status(after);
+    end
+    name = address == REG_STATUS ? "STATUS" : "PRODUCT_COUNT";
+    $display("done edge, core_clk %0.3f ns, phase %0.3f, RUN %b, beat at edge %0d: %s %h", edge_period, phase, run,
+             placement, name, data);
+    if (!run)
+      ahb_write(REG_CTRL, 32'h1);
+  endtask
+
+  // The placement steps from the one given until neighbouring placements differ in IDLE, and returns as the
+  // one that showed IDLE.
+  task automatic edge_phase(input real phase, input bit run, input bit count_read, inout int placement);
+    int idle_placement;      // latest edge whose read showed IDLE
+    int busy_placement;      // earliest edge whose read did not
+    logic [31:0] data;
+
+    idle_placement = 0;
+    busy_placement = EDGE_LAST + 1;
+    while (busy_placement - idle_placement > 1) begin
+      if (placement < 1 || placement > EDGE_LAST) begin
+        fail($sformatf("done edge, phase %0.3f: IDLE does not change between edges 1 and %0d", phase, EDGE_LAST));
+        return;
+      end
+      edge_trial(REG_STATUS, placement, phase, run, data);
+      if (data[STATUS_IDLE] === 1'b1) begin
+        idle_placement = placement;
+        placement = placement + 1;
+      end else begin
+        busy_placement = placement;
+        placement = placement - 1;
+      end
+    end
+    placement = idle_placement;
+
+    if (count_read) begin
+      edge_trial(REG_PRODUCT_COUNT, placement, phase, run, data);
+      if (data !== 32'(res_slot))
+        fail($sformatf("done edge, phase %0.3f: PRODUCT_COUNT %0d with the beat at edge %0d, where IDLE was read",
+                       phase, data, placement));
+    end
+  endtask
+
+  task automatic test_done_edge();
+    logic [31:0] id;
+    int placement;
+
+    check_id(id);
+    run_limit = 1000000;
+    load_case("workload");
+    run_engine();
+    for (int i = 0; i < MAX_SLOTS; i++)
+      feed_product[i] = (i + seed) % case_products;
+    start_products(0);
+    // both RUN settings, with and without the placed PRODUCT_COUNT read
+    placement = EDGE_FIRST;
+    for (int step = 0; step < EDGE_PHASES; step++)
+      edge_phase((step + 0.5) / EDGE_PHASES, step < EDGE_PHASES / 2, step % 2 == 1, placement);
+    res_hold_last = 1'b0;
+    ahb_check(REG_PRODUCT_COUNT, 32'(res_slot));
+  endtask
+
   // RESTART
   // A stop test may follow the run's own test. The bench's bookkeeping and random streams go back to their
   // initial values and both resets are applied as at power-up, so the stop test starts as in a run of its own.
@@ -2639,6 +2811,7 @@
     key_stall = 0;
     res_stall = 0;
     res_block = 1'b0;
+    res_hold_last = 1'b0;
     key_pair_pause = 1'b0;
     scramble = 1'b0;
     for (int i = 0; i < MAX_SLOTS; i++) begin
@@ -2653,6 +2826,7 @@
     end
     ct_start_time = 0.0;
     res_done_time = 0.0;
+    done_clear_time = 0.0;
     first_beat_due = 1'b0;
     first_beat_checks = 0;
     stop_held = 1'b0;
@@ -2676,6 +2850,8 @@
   bit stop_done;
 
   function automatic bit stop_test(input string name);
+    if (name == "done_edge")
+      return 1'b1;
     return name == "stopped" || name == "stop_race" || name == "stop_rerun" || name == "stop_resets";
   endfunction
 
@@ -2843,5 +3019,13 @@
       stop_done = 1'b1;
     end
   end
+
+  initial begin : run_done_edge
+    wait (stop_go);
+    if (stop_name == "done_edge") begin
+      test_done_edge();
+      stop_done = 1'b1;
+    end
+  end
 
 endmodule
