// Checks of key word latency, lane 2's clock in MAC and bank use at three lanes, bound into the engine.
module ilex_epu_probe (
  input       clk,
  input       rst_n,
  input       key_valid,
  input       key_ready,
  input [1:0] acc_valid,
  input [8:0] acc_bin_0,
  input [8:0] acc_bin_1,
  input [1:0] acc_group_0,
  input [1:0] acc_group_1,
  input [1:0] acc_last,
  input       mac_phase,
  input       lane2_clk,
  input [2:0] lane_req,
  input [8:0] lane_sel,
  input [3:0] dig_we,
  input       comb_req,
  input [1:0] comb_group,
  input       rec_req,
  input       rec_poly
);

  localparam int KEY_BOUND = 8;      // core_clk edges from acceptance to the accumulator
  localparam int BEATS     = 4096;
  localparam int REPORTS   = 5;      // violations printed of each kind

  // Every signal is sampled at the falling edge, where it holds the value that the next rising edge takes.
  longint edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // KEY WORD LATENCY
  typedef struct {
    longint edge_index;
    int     beat;
  } accepted_word;

  accepted_word pending [2][$];
  int           beat = 0;
  longint       words = 0;
  longint       latency_min = 0;
  longint       latency_max = 0;
  longint       late_words = 0;
  longint       wrong_words = 0;

  function automatic void take_word(input int lane, input logic [8:0] bin, input logic [1:0] group, input logic last);
    accepted_word word;
    longint       latency;

    if (pending[lane].size() == 0) begin
      wrong_words++;
      if (wrong_words <= REPORTS)
        $display("PROBE ERROR %0t: lane %0d accumulator takes a word with none accepted", $time, lane);
      return;
    end
    word = pending[lane].pop_front();
    latency = edges + 1 - word.edge_index;
    if (words == 0 || latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    words++;
    if (latency > KEY_BOUND) begin
      late_words++;
      if (late_words <= REPORTS)
        $display("PROBE ERROR %0t: lane %0d key word of beat %0d reaches the accumulator %0d edges after acceptance",
                 $time, lane, word.beat, latency);
    end
    if (bin != word.beat[11:3] || group != word.beat[2:1] || last != word.beat[0]) begin
      wrong_words++;
      if (wrong_words <= REPORTS)
        $display("PROBE ERROR %0t: lane %0d accumulator takes bin %0d group %0d last %b for beat %0d",
                 $time, lane, bin, group, last, word.beat);
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      pending[0].delete();
      pending[1].delete();
      beat = 0;
    end else begin
      if (key_valid && key_ready) begin
        pending[0].push_back('{edges + 1, beat});
        pending[1].push_back('{edges + 1, beat});
        beat = (beat + 1) % BEATS;
      end
      if (acc_valid[0])
        take_word(0, acc_bin_0, acc_group_0, acc_last[0]);
      if (acc_valid[1])
        take_word(1, acc_bin_1, acc_group_1, acc_last[1]);
    end
  end

  // LANE 2 CLOCK IN MAC
  // An edge of lane 2's gated clock is counted in the cycle that it ends.
  longint lane2_edges = 0;
  longint lane2_seen = 0;
  logic   mac_before = 1'b0;
  longint mac_cycles = 0;
  longint mac_open = 0;
  longint other_open = 0;     // edges outside MAC, which show that the clock is seen at all

  always @(posedge lane2_clk)
    lane2_edges++;

  always @(negedge clk) begin
    if (mac_before && lane2_edges != lane2_seen) begin
      mac_open++;
      if (mac_open <= REPORTS)
        $display("PROBE ERROR %0t: lane 2 data clock runs in a MAC cycle", $time);
    end else if (lane2_edges != lane2_seen) begin
      other_open++;
    end
    if (mac_phase === 1'b1)
      mac_cycles++;
    lane2_seen = lane2_edges;
    mac_before = mac_phase === 1'b1;
  end

  // BANK USERS
  longint bank_cycles = 0;
  longint shared_cycles = 0;

  always @(negedge clk) begin
    int users;

    for (int bank = 0; bank < 8; bank++) begin
      users = 0;
      for (int lane = 0; lane < 3; lane++)
        if (lane_req[lane] && lane_sel[3*lane+:3] == bank)
          users++;
      if (bank < 4 && dig_we[bank])
        users++;
      if (bank >= 4 && comb_req && comb_group == bank - 4)
        users++;
      if (bank >= 4 && rec_req && rec_poly == (bank - 4) / 2)
        users++;
      if (users > 0)
        bank_cycles++;
      if (users > 1) begin
        shared_cycles++;
        if (shared_cycles <= REPORTS)
          $display("PROBE ERROR %0t: bank %0d has %0d users (lane_req %b lane_sel %o dig_we %b comb %b rec %b)",
                   $time, bank, users, lane_req, lane_sel, dig_we, comb_req, rec_req);
      end
    end
  end

  // SUMMARY
  // A probe that saw no key word, MAC cycle, lane 2 clock edge or bank access fails, because it checked nothing.
  final begin
    bit key_pass;
    bit clock_pass;
    bit bank_pass;
    int lost;

    lost = pending[0].size() + pending[1].size();
    key_pass = words > 0 && late_words == 0 && wrong_words == 0 && lost == 0;
    clock_pass = mac_cycles > 0 && other_open > 0 && mac_open == 0;
    bank_pass = bank_cycles > 0 && shared_cycles == 0;
    $display("PROBE key words %0s: %0d words, %0d to %0d edges from acceptance to the accumulator (bound %0d), %0d late, %0d out of order, %0d lost",
             key_pass ? "pass" : "FAIL", words, latency_min, latency_max, KEY_BOUND, late_words, wrong_words, lost);
    $display("PROBE lane 2 clock %0s: open in %0d of %0d MAC cycles and in %0d cycles outside MAC",
             clock_pass ? "pass" : "FAIL", mac_open, mac_cycles, other_open);
    $display("PROBE bank users %0s: %0d bank-cycles with two or more users, of %0d in use",
             bank_pass ? "pass" : "FAIL", shared_cycles, bank_cycles);
    $display("PROBE %0s", key_pass && clock_pass && bank_pass ? "PASS" : "FAIL");
  end

endmodule

bind ilex_epu ilex_epu_probe u_probe (
  .clk         (core_clk),
  .rst_n       (core_rst_sync_n),
  .key_valid   (key_valid),
  .key_ready   (key_ready),
  .acc_valid   ({g_lane[1].u_lane.g_mac.u_acc.valid, g_lane[0].u_lane.g_mac.u_acc.valid}),
  .acc_bin_0   (g_lane[0].u_lane.g_mac.u_acc.bin),
  .acc_bin_1   (g_lane[1].u_lane.g_mac.u_acc.bin),
  .acc_group_0 (g_lane[0].u_lane.g_mac.u_acc.group),
  .acc_group_1 (g_lane[1].u_lane.g_mac.u_acc.group),
  .acc_last    ({g_lane[1].u_lane.g_mac.u_acc.last, g_lane[0].u_lane.g_mac.u_acc.last}),
  .mac_phase   (u_sequencer.digit_state == 3'd4),
  .lane2_clk   (g_lane[2].u_lane.data_clk),
  .lane_req    (u_bank_array.lane_req),
  .lane_sel    (u_bank_array.lane_sel),
  .dig_we      (u_bank_array.dig_we),
  .comb_req    (u_bank_array.comb_req),
  .comb_group  (u_bank_array.comb_group),
  .rec_req     (u_bank_array.rec_req),
  .rec_poly    (u_bank_array.rec_poly)
);
