// Key stream ingress at the west edge, with word distribution to the MAC lanes.
module epu_key_ingress #(
  parameter LANES = 2
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 key_valid,
  input  [127:0]        key_data,
  input                 key_last,
  output                key_ready,
  input                 mac_go,
  output                marker_error,
  output [LANES-1:0]    lane_valid,
  output [64*LANES-1:0] lane_word,
  output [2*LANES-1:0]  lane_term,
  output [LANES-1:0]    lane_first,
  output [LANES-1:0]    lane_final,
  output [9*LANES-1:0]  lane_bin,
  output [2*LANES-1:0]  lane_group
);

  localparam [12:0] BEATS = 13'd4096;

  // WEST EDGE REGISTERS
  reg         in_valid;       // key_valid as sampled
  reg         in_ready;       // key_ready of the sampled cycle
  reg         in_last;
  reg [127:0] in_data;
  reg         ready_q;
  wire        west_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= key_valid;
      in_ready <= ready_q;
    end
  end

  epu_clock_gate u_west_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (ready_q),
    .gclk    (west_clk)
  );

  always @(posedge west_clk) begin
    in_data <= key_data;
    in_last <= key_last;
  end

  wire accepted = in_valid & in_ready;

  assign key_ready = ready_q & rst_n;

  // PHASE CONTROL
  reg        go_q;
  reg        go_prev;
  reg        running;
  reg [12:0] accept_count;    // beats accepted in this phase, up to 4096
  wire       phase_start = go_q & ~go_prev;
  wire       distribute_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      go_q    <= 1'b0;
      go_prev <= 1'b0;
      running <= 1'b0;
    end else begin
      go_q    <= mac_go;
      go_prev <= go_q;
      if (phase_start)
        running <= 1'b1;
      else if (distribute_done)
        running <= 1'b0;
    end
  end

  wire [12:0] count_next = phase_start ? 13'd0 : accept_count + {12'd0, accepted};

  always @(posedge clk) begin
    if (!rst_n)
      accept_count <= BEATS;
    else
      accept_count <= count_next;
  end

  // READY DECISION
  // The ready flop sees registered state only. A beat that the current ready may
  // take is counted as taken, so the count never passes 4096.
  wire running_next = phase_start | (running & ~distribute_done);
  wire room = ready_q ? (count_next < BEATS - 13'd1) : (count_next < BEATS);
  wire pace = (LANES == 1) ? ~ready_q : 1'b1;

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= running_next & room & pace;
  end

  // MARKER CHECK
  reg  marker_error_q;
  wire last_beat = (accept_count == BEATS - 13'd1);

  always @(posedge clk) begin
    if (!rst_n)
      marker_error_q <= 1'b0;
    else
      marker_error_q <= accepted & (in_last ^ last_beat);
  end

  assign marker_error = marker_error_q;

  // DISTRIBUTION
  // No skid buffer is needed behind the west register. key_ready is high only
  // while the lanes take a word every cycle, and at one lane key_ready is low in
  // the cycle after each beat, so the west register still holds the beat when
  // its second word goes out.
  reg  [11:0] beat_position;  // beat index 8m + 4p + 2h + t
  wire        word_phase;     // one lane: the second word of the beat is due
  wire        beat_end = (LANES == 1) ? word_phase : accepted;

  generate
    if (LANES == 1) begin : g_half_rate
      reg second_due;

      always @(posedge clk) begin
        if (!rst_n)
          second_due <= 1'b0;
        else
          second_due <= accepted;
      end

      assign word_phase = second_due;
    end else begin : g_full_rate
      assign word_phase = 1'b0;
    end
  endgenerate

  assign distribute_done = beat_end & (beat_position == 12'd4095);

  always @(posedge clk) begin
    if (!rst_n)
      beat_position <= 12'd0;
    else if (phase_start)
      beat_position <= 12'd0;
    else if (beat_end)
      beat_position <= beat_position + 12'd1;
  end

  wire       second_beat = beat_position[0];
  wire [1:0] group = beat_position[2:1];
  wire [8:0] bin = beat_position[11:3];

  // LANE REGISTERS
  // These stand at the lane end of the long west-to-lane path.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      if (lane < 2) begin : g_mac
        wire        send;
        wire [63:0] word;
        wire [1:0]  term;
        wire        first_term;
        wire        last_term;
        reg         valid_q;
        reg  [63:0] word_q;
        reg  [1:0]  term_q;
        reg         first_q;
        reg         final_q;
        reg  [8:0]  bin_q;
        reg  [1:0]  group_q;

        if (LANES == 1) begin : g_one
          assign send       = accepted | word_phase;
          assign word       = word_phase ? in_data[127:64] : in_data[63:0];
          assign term       = {second_beat, word_phase};
          assign first_term = ~second_beat & ~word_phase;
          assign last_term  = second_beat & word_phase;
        end else begin : g_two
          assign send       = accepted;
          assign word       = in_data[64*lane+63:64*lane];
          assign term       = {second_beat, lane[0]};
          assign first_term = ~second_beat;
          assign last_term  = second_beat;
        end

        always @(posedge clk) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else
            valid_q <= send;
        end

        always @(posedge clk) begin
          if (send) begin
            word_q  <= word;
            term_q  <= term;
            first_q <= first_term;
            final_q <= last_term;
            bin_q   <= bin;
            group_q <= group;
          end
        end

        assign lane_valid[lane]       = valid_q;
        assign lane_word[64*lane+:64] = word_q;
        assign lane_term[2*lane+:2]   = term_q;
        assign lane_first[lane]       = first_q;
        assign lane_final[lane]       = final_q;
        assign lane_bin[9*lane+:9]    = bin_q;
        assign lane_group[2*lane+:2]  = group_q;
      end else begin : g_idle
        // Lane 2 takes no key words
        assign lane_valid[lane]       = 1'b0;
        assign lane_word[64*lane+:64] = 64'd0;
        assign lane_term[2*lane+:2]   = 2'd0;
        assign lane_first[lane]       = 1'b0;
        assign lane_final[lane]       = 1'b0;
        assign lane_bin[9*lane+:9]    = 9'd0;
        assign lane_group[2*lane+:2]  = 2'd0;
      end
    end
  endgenerate

endmodule
