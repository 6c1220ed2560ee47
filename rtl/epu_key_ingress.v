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

  // SKID BUFFER
  // A beat passes straight through when the buffer is empty. At one lane it is
  // held for the cycle in which its second word goes out.
  reg [127:0] skid0;
  reg [127:0] skid1;
  reg [1:0]   skid_count;
  wire        pop;

  wire         head_valid = (skid_count != 2'd0) | accepted;
  wire [127:0] head_data = (skid_count != 2'd0) ? skid0 : in_data;

  wire load0 = (accepted & (skid_count == 2'd0) & ~pop) | (accepted & (skid_count == 2'd1) & pop) | ((skid_count == 2'd2) & pop);
  wire load1 = accepted & (((skid_count == 2'd1) & ~pop) | ((skid_count == 2'd2) & pop));

  always @(posedge clk) begin
    if (load0)
      skid0 <= (skid_count == 2'd2) ? skid1 : in_data;
    if (load1)
      skid1 <= in_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count + {1'b0, accepted} - {1'b0, pop};
  end

  // DISTRIBUTION COUNT
  reg [11:0] beat_position;   // beat index 8m + 4p + 2h + t of the head
  reg        word_phase;      // one lane: 0 sends word 0, 1 sends word 1

  generate
    if (LANES == 1) begin : g_pop_half
      assign pop = head_valid & word_phase;
    end else begin : g_pop_full
      assign pop = head_valid;
    end
  endgenerate

  assign distribute_done = pop & (beat_position == 12'd4095);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_position <= 12'd0;
      word_phase    <= 1'b0;
    end else begin
      if (phase_start)
        beat_position <= 12'd0;
      else if (pop)
        beat_position <= beat_position + 12'd1;
      if (phase_start)
        word_phase <= 1'b0;
      else if (LANES == 1 && head_valid)
        word_phase <= ~word_phase;
    end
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
          assign send       = head_valid;
          assign word       = word_phase ? head_data[127:64] : head_data[63:0];
          assign term       = {second_beat, word_phase};
          assign first_term = ~second_beat & ~word_phase;
          assign last_term  = second_beat & word_phase;
        end else begin : g_two
          assign send       = pop;
          assign word       = head_data[64*lane+63:64*lane];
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
