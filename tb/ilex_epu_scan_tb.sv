`timescale 1ns/1ps

module ilex_epu_scan_tb;

  localparam int CHAINS = 16;

  // RUN SETTINGS
  real shift_period = 10.0;
  real fab_phase = 2.5;       // fab_clk's rising edges follow core_clk's by this much
  int fabric_chain = 15;
  int pattern_bits = 64;      // bits checked beyond the longest chain
  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int longest;

  // PORTS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire key_ready;
  wire ct_tready;
  wire res_tvalid;
  wire [127:0] res_tdata;
  wire res_tlast;

  // Shift mode holds both resets released and every functional input low.
  ilex_epu dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fab_clk(fab_clk),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .key_valid(1'b0),
    .key_ready(key_ready),
    .key_data(128'd0),
    .key_last(1'b0),
    .ct_tvalid(1'b0),
    .ct_tready(ct_tready),
    .ct_tdata(128'd0),
    .ct_tlast(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN FIGURES
  // The lengths and output polarities come from the netlist tracer.
  int chains_given = 0;
  bit settings_missing = 1'b0;

  initial begin
    void'($value$plusargs("chains=%d", chains_given));
    void'($value$plusargs("fabric_chain=%d", fabric_chain));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    if (chains_given != CHAINS)
      settings_missing = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, chain_length[chain]))
        settings_missing = 1'b1;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, chain_invert[chain]))
        settings_missing = 1'b1;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  end

  // CLOCKS
  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      #(shift_period / 2.0);
      core_clk = 1'b0;
      #(shift_period / 2.0);
    end
  end

  initial begin
    #(1.0 + fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(shift_period / 2.0);
      fab_clk = 1'b0;
      #(shift_period / 2.0);
    end
  end

  // PATTERN
  // Each chain gets its own pseudo-random bit stream, so a chain that is one
  // flop too long or too short fails within a few bits.
  bit sent [CHAINS][$];
  int edges [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int reported = 0;
  logic [31:0] state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
  end

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Sample what the last rising edge shifted out, then drive the next bit.
  task automatic shift_step(int chain);
    bit expected;
    if (edges[chain] >= chain_length[chain]) begin
      expected = sent[chain][edges[chain] - chain_length[chain]] ^ chain_invert[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (reported < 30) begin
          $display("SCAN chain %0d bit %0d: scan_out %b, expected %b at %0.1f ns",
                   chain, edges[chain] - chain_length[chain], scan_out[chain], expected, $realtime);
          reported++;
        end
      end
    end
    sent[chain].push_back(next_bit(chain));
    scan_in[chain] = sent[chain][$];
  endtask

  bit running = 1'b0;

  always @(negedge core_clk) begin
    if (running)
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != fabric_chain)
          shift_step(chain);
  end

  always @(negedge fab_clk) begin
    if (running)
      shift_step(fabric_chain);
  end

  always @(posedge core_clk) begin
    if (running)
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != fabric_chain)
          edges[chain]++;
  end

  always @(posedge fab_clk) begin
    if (running)
      edges[fabric_chain]++;
  end

  // SEQUENCE
  initial begin
    int failures;
    #0.5;
    if (settings_missing) begin
      $error("SCAN FAIL chain lengths or polarities missing from the plusargs");
      $finish;
    end
    $display("SCAN shifting %0d chains, longest %0d flops, %0d bits beyond it", CHAINS, longest, pattern_bits);

    // The first bit goes in ahead of the first rising edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
    end
    running = 1'b1;
    repeat (longest + pattern_bits + 1) @(posedge fab_clk);
    @(negedge fab_clk);
    #1;
    running = 1'b0;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d wrong %0d", chain, chain_length[chain], checked[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < pattern_bits)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
