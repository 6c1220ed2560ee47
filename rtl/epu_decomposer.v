// Ciphertext ingress that rounds each coefficient to two signed base-2^12 digits.
module epu_decomposer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ct_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] ct_tdata,    // bits below 2^39 of each coefficient drop out
  /* verilator lint_on UNUSEDSIGNAL */
  input          ct_tlast,
  output         ct_tready,
  input          enable,
  output         product_start,
  output         done,
  output         marker_error,
  output [3:0]   dig_we,
  output [7:0]   dig_addr,
  output [255:0] dig_wdata
);

  localparam [10:0] BEATS = 11'd1024;

  // EAST EDGE REGISTERS
  reg         in_valid;
  reg         in_ready;       // ct_tready of the sampled cycle
  reg         in_last;
  reg [24:0]  in_even;        // bits 63:39 of coefficient 2m
  reg [24:0]  in_odd;         // bits 63:39 of coefficient 2m + 1
  reg         ready_q;
  wire        east_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= ct_tvalid;
      in_ready <= ready_q;
    end
  end

  epu_clock_gate u_east_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (ready_q),
    .gclk    (east_clk)
  );

  always @(posedge east_clk) begin
    in_even <= ct_tdata[63:39];
    in_odd  <= ct_tdata[127:103];
    in_last <= ct_tlast;
  end

  wire accepted = in_valid & in_ready;

  assign ct_tready = ready_q & rst_n;

  // BEAT COUNT
  // The count stops at 1024 and returns to 0 only once the sequencer has taken
  // enable away, so the next ciphertext waits for the digit banks to free up.
  reg        enable_q;
  reg [10:0] beat_count;

  wire       restart = (beat_count == BEATS) & ~enable_q;
  wire [10:0] count_next = restart ? 11'd0 : beat_count + {10'd0, accepted};

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q   <= 1'b0;
      beat_count <= 11'd0;
    end else begin
      enable_q   <= enable;
      beat_count <= count_next;
    end
  end

  // READY DECISION
  // A beat that the current ready may take is counted as taken, so the count
  // never passes 1024. Only registered state reaches the ready flop.
  wire [11:0] committed = {1'b0, count_next} + {11'd0, ready_q};
  wire        open_next = (count_next != 11'd0) | enable_q;

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= open_next & (committed < {1'b0, BEATS});
  end

  // MARKER CHECK
  reg  start_q;
  reg  marker_error_q;
  wire last_beat = (beat_count == BEATS - 11'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q        <= 1'b0;
      marker_error_q <= 1'b0;
    end else begin
      start_q        <= accepted & (beat_count == 11'd0);
      marker_error_q <= accepted & (in_last ^ last_beat);
    end
  end

  assign product_start = start_q;
  assign marker_error = marker_error_q;

  // ROUNDING
  // Coefficient bits 63:40 plus bit 39 round half up to 24 bits.
  reg        round_valid;
  reg        round_last;
  reg [9:0]  round_beat;
  reg [23:0] round_even;      // coefficient 2m
  reg [23:0] round_odd;       // coefficient 2m + 1

  always @(posedge clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= accepted;
  end

  always @(posedge clk) begin
    if (accepted) begin
      round_last <= last_beat;
      round_beat <= beat_count[9:0];
      round_even <= in_even[24:1] + {23'd0, in_even[0]};
      round_odd  <= in_odd[24:1] + {23'd0, in_odd[0]};
    end
  end

  // DIGITS
  // The low digit is the low 12 bits read as signed. Its sign is the carry
  // into the high digit.
  wire [11:0] level2_even = round_even[11:0];
  wire [11:0] level2_odd = round_odd[11:0];
  wire [11:0] level1_even = round_even[23:12] + {11'd0, round_even[11]};
  wire [11:0] level1_odd = round_odd[23:12] + {11'd0, round_odd[11]};

  // BANK WORDS
  // An even beat is held, and the odd beat after it completes one word of four
  // coefficients in both banks of its polynomial.
  reg [23:0] hold_level1;
  reg [23:0] hold_level2;
  reg [3:0]  we_q;
  reg [7:0]  addr_q;
  reg [47:0] word_level1;     // digit of coefficient 4w + r in bits 12r + 11 to 12r
  reg [47:0] word_level2;
  reg        write_last;
  reg        done_q;

  wire write_word = round_valid & round_beat[0];

  always @(posedge clk) begin
    if (round_valid & ~round_beat[0]) begin
      hold_level1 <= {level1_odd, level1_even};
      hold_level2 <= {level2_odd, level2_even};
    end
  end

  always @(posedge clk) begin
    if (write_word) begin
      addr_q      <= round_beat[8:1];
      word_level1 <= {level1_odd, level1_even, hold_level1};
      word_level2 <= {level2_odd, level2_even, hold_level2};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      we_q       <= 4'd0;
      write_last <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      we_q       <= write_word ? (round_beat[9] ? 4'b1100 : 4'b0011) : 4'b0000;
      write_last <= write_word & round_last;
      done_q     <= write_last;
    end
  end

  assign done = done_q;
  assign dig_we = we_q;
  assign dig_addr = addr_q;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign dig_wdata[32*slot+:32] = {{20{word_level1[12*slot+11]}}, word_level1[12*slot+:12]};
      assign dig_wdata[128+32*slot+:32] = {{20{word_level2[12*slot+11]}}, word_level2[12*slot+:12]};
    end
  endgenerate

endmodule
