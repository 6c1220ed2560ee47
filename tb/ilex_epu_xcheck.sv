`timescale 1ns/1ps

module ilex_epu_xcheck;

  // RESET FIGURES
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_FAB_CYCLES = 8;
  localparam int FAB_RESET_FAB_CYCLES = 8;
  localparam int FAB_RESET_CORE_CYCLES = 8;

  // RUN SETTINGS
  real core_period = 0.68;
  real fab_period = 1.25;
  real fab_phase = 0.31;      // first rising edge of fab_clk
  int free_cycles = 0;        // core_clk cycles with both resets high before they are asserted
  int stall_cycles = 0;       // core_clk cycles after the resets with res_tready still low
  int watch_cycles = 600;
  int data_unknown = 0;       // idle data buses driven to X
  string order = "together";

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_clk = 1'b0;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd0;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic key_valid = 1'b0;
  wire key_ready;
  logic [127:0] key_data = 128'd0;
  logic key_last = 1'b0;
  logic ct_tvalid = 1'b0;
  wire ct_tready;
  logic [127:0] ct_tdata = 128'd0;
  logic ct_tlast = 1'b0;
  wire res_tvalid;
  logic res_tready = 1'b1;
  wire [127:0] res_tdata;
  wire res_tlast;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // The engine is the only slave on its bus.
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

  // CLOCKS
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
      #(fab_period / 2.0);
    end
  end

  // OUTPUT WATCH
  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after the registers that drive them have settled.
  localparam int OUTPUTS = 9;

  string output_name [OUTPUTS] = '{"key_ready", "ct_tready", "res_tvalid", "res_tlast", "scan_out[14:0]",
                                   "ahb_hreadyout", "ahb_hresp", "irq", "scan_out[15]"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int reset_faults;
  bit watching = 1'b0;
  bit core_in_reset = 1'b0;
  bit fabric_in_reset = 1'b0;
  int reported = 0;

  task automatic judge(input int index, input logic [15:0] value, input int width);
    string bits;
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (reported < 20) begin
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("XCHECK unknown %s = %s at %0.3f ns", output_name[index], bits, $realtime);
        reported++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      judge(0, {15'd0, key_ready}, 1);
      judge(1, {15'd0, ct_tready}, 1);
      judge(2, {15'd0, res_tvalid}, 1);
      judge(3, {15'd0, res_tlast}, 1);
      judge(4, {1'b0, scan_out[14:0]}, 15);
    end
  end

  always @(negedge fab_clk) begin
    if (watching) begin
      judge(5, {15'd0, ahb_hreadyout}, 1);
      judge(6, {15'd0, ahb_hresp}, 1);
      judge(7, {15'd0, irq}, 1);
      judge(8, {15'd0, scan_out[15]}, 1);
    end
  end

  // No port may offer or accept a transfer while the logic behind it is in
  // reset, and the AHB slave must be ready from the first edge of its reset.
  always @(negedge core_clk) begin
    if (core_in_reset && ({key_ready, ct_tready, res_tvalid} !== 3'b000)) begin
      reset_faults++;
      if (reported < 20) begin
        $display("XCHECK handshake open in core reset: key_ready %b ct_tready %b res_tvalid %b at %0.3f ns",
                 key_ready, ct_tready, res_tvalid, $realtime);
        reported++;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_in_reset && (ahb_hreadyout !== 1'b1)) begin
      reset_faults++;
      if (reported < 20) begin
        $display("XCHECK ahb_hreadyout %b in fabric reset at %0.3f ns", ahb_hreadyout, $realtime);
        reported++;
      end
    end
  end

  // RESETS
  task automatic core_reset();
    real length;
    length = CORE_RESET_CORE_CYCLES * core_period;
    if (CORE_RESET_FAB_CYCLES * fab_period > length)
      length = CORE_RESET_FAB_CYCLES * fab_period;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #0.05;
    core_in_reset = 1'b1;
    #(length - 0.05);
    core_in_reset = 1'b0;
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    int cycles;
    cycles = FAB_RESET_FAB_CYCLES;
    while (cycles * fab_period < FAB_RESET_CORE_CYCLES * core_period)
      cycles++;
    @(posedge fab_clk);
    #0.05;
    ahb_hresetn = 1'b0;
    @(posedge fab_clk);
    fabric_in_reset = 1'b1;
    repeat (cycles - 1) @(posedge fab_clk);
    fabric_in_reset = 1'b0;
    #0.05;
    ahb_hresetn = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("free_cycles=%d", free_cycles));
    void'($value$plusargs("stall=%d", stall_cycles));
    void'($value$plusargs("watch=%d", watch_cycles));
    void'($value$plusargs("data_unknown=%d", data_unknown));
    void'($value$plusargs("order=%s", order));
    $display("XCHECK run: order %s, free cycles %0d, stall %0d, watch %0d, data_unknown %0d",
             order, free_cycles, stall_cycles, watch_cycles, data_unknown);

    if (data_unknown != 0) begin
      key_data = 'x;
      ct_tdata = 'x;
      ahb_hwdata = 'x;
    end
    if (stall_cycles > 0)
      res_tready = 1'b0;

    repeat (free_cycles) @(posedge core_clk);

    case (order)
      "together": fork
        core_reset();
        fabric_reset();
      join
      "core_first": begin
        core_reset();
        fabric_reset();
      end
      "fabric_first": begin
        fabric_reset();
        core_reset();
      end
      default: begin
        $error("XCHECK FAIL unknown order %s", order);
        $finish;
      end
    endcase

    $display("XCHECK resets released at %0.3f ns", $realtime);
    watching = 1'b1;
    fork
      begin
        repeat (stall_cycles) @(posedge core_clk);
        #0.05;
        res_tready = 1'b1;
      end
    join_none
    repeat (watch_cycles) @(posedge core_clk);
    watching = 1'b0;
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int failures;
    failures = reset_faults;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s samples %0d unknown %0d", output_name[index], samples[index], unknown[index]);
      failures += unknown[index];
      if (samples[index] < watch_cycles / 2) begin
        $display("XCHECK too few samples of %s", output_name[index]);
        failures++;
      end
    end
    $display("XCHECK reset faults %0d", reset_faults);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL %0d faults", failures);
  endtask

  // WATCHDOG
  initial begin
    #1;
    #((free_cycles + stall_cycles + watch_cycles + 200) * core_period);
    $error("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
