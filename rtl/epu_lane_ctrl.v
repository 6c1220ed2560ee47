// Lane control: pass sequencing, memory addresses, datapath phases and MAC digit prefetch.
module epu_lane_ctrl #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input        clk,
  input        rst_n,

  input        job_start,
  input        job_inverse,
  input  [2:0] job_bank,
  output       job_busy,
  output       job_done,

  input        mac_start,
  input        mac_stop,
  output       mac_ready,
  input        key_valid,
  input  [8:0] key_bin,

  output       bank_req,
  output       bank_write,
  output [2:0] bank_sel,
  output [7:0] bank_addr,
  output       scratch_req,
  output       scratch_write,
  output [7:0] scratch_addr,
  output       twiddle_req,
  output [7:0] twiddle_addr,
  output       twist_req,
  output [7:0] twist_addr,

  output       idle,
  output       running,
  output       mac_phase,
  output       read_scratch,
  output       inverse,
  output       pass_fold,
  output       pass_forward2,
  output       pass_forward4,
  output       pass_inverse4,
  output       pass_inverse2,
  output       pass_untwist,
  output       hold_a_load,
  output       hold_b_load,
  output       hold_c_load,
  output       element_high,
  output       fold_first,
  output       pair_odd,
  output       collect_odd,
  output       fill,
  output       fill_parity,
  output [1:0] fill_slot
);

  localparam SLOTS = (LANES == 1) ? 4 : 2;

  localparam [1:0] STATE_IDLE      = 2'd0;
  localparam [1:0] STATE_TRANSFORM = 2'd1;
  localparam [1:0] STATE_MAC       = 2'd2;

  // Pass 1 folds, passes 2 to 7 are radix 2 and pass 8 is radix 4. The inverse runs them in the mirror order.
  localparam [2:0] TYPE_FOLD     = 3'd0;
  localparam [2:0] TYPE_FORWARD2 = 3'd1;
  localparam [2:0] TYPE_FORWARD4 = 3'd2;
  localparam [2:0] TYPE_INVERSE4 = 3'd3;
  localparam [2:0] TYPE_INVERSE2 = 3'd4;
  localparam [2:0] TYPE_UNTWIST  = 3'd5;

  // Cycles from the request of a read to the request of the write that the same element index makes.
  localparam [8:0] LATENCY_FOLD     = 9'd16;
  localparam [8:0] LATENCY_FORWARD2 = 9'd11;
  localparam [8:0] LATENCY_FORWARD4 = 9'd10;
  localparam [8:0] LATENCY_INVERSE4 = 9'd11;
  localparam [8:0] LATENCY_INVERSE2 = 9'd13;
  localparam [8:0] LATENCY_UNTWIST  = 9'd16;

  // Offsets of the counter at which each stage sees element 0.
  localparam [8:0] OFFSET_HOLD        = 9'd4;
  localparam [8:0] OFFSET_ELEMENT     = 9'd5;
  localparam [8:0] OFFSET_FOLD        = 9'd7;
  localparam [8:0] OFFSET_PAIR        = 9'd7;
  localparam [8:0] OFFSET_TWIDDLE     = 9'd3;
  localparam [8:0] OFFSET_TWIST_FOLD  = 9'd8;
  localparam [8:0] OFFSET_TWIST       = 9'd3;
  localparam [8:0] OFFSET_COLLECT_FOLD     = 9'd15;
  localparam [8:0] OFFSET_COLLECT_FORWARD2 = 9'd10;
  localparam [8:0] OFFSET_COLLECT_INVERSE4 = 9'd10;
  localparam [8:0] OFFSET_COLLECT_INVERSE2 = 9'd12;
  localparam [8:0] OFFSET_COLLECT_UNTWIST  = 9'd15;

  // Word address of index for a pass whose partner word lies 2^span words away.
  function [7:0] spread;
    input [7:0] index;
    input [2:0] span;
    reg   [7:0] pair;
    reg   [7:0] low_mask;
    begin
      pair     = {1'b0, index[7:1]};
      low_mask = (8'd1 << span) - 8'd1;
      spread   = ((pair & ~low_mask) << 1) | ({7'd0, index[0]} << span) | (pair & low_mask);
    end
  endfunction

  // STATE
  reg [1:0] state;
  reg       inverse_q;
  reg [2:0] bank_q;
  reg [2:0] pass_q;
  reg [8:0] count;
  reg       done_pending;
  reg       done_q;
  reg [5:0] type_q;          // one-hot pass type for the datapath

  reg [1:0] state_next;
  reg       inverse_next;
  reg [2:0] pass_next;

  function [2:0] type_of;
    input       inverse_pass;
    input [2:0] pass;
    begin
      if (inverse_pass)
        type_of = pass == 3'd0 ? TYPE_INVERSE4 : pass == 3'd7 ? TYPE_UNTWIST : TYPE_INVERSE2;
      else
        type_of = pass == 3'd0 ? TYPE_FOLD : pass == 3'd7 ? TYPE_FORWARD4 : TYPE_FORWARD2;
    end
  endfunction

  wire [2:0] pass_type = type_of(inverse_q, pass_q);
  wire [2:0] span      = inverse_q ? pass_q : 3'd7 - pass_q;

  reg [8:0] latency;

  always @(*) begin
    case (pass_type)
      TYPE_FOLD:     latency = LATENCY_FOLD;
      TYPE_FORWARD2: latency = LATENCY_FORWARD2;
      TYPE_FORWARD4: latency = LATENCY_FORWARD4;
      TYPE_INVERSE4: latency = LATENCY_INVERSE4;
      TYPE_INVERSE2: latency = LATENCY_INVERSE2;
      default:       latency = LATENCY_UNTWIST;
    endcase
  end

  wire       transform  = state == STATE_TRANSFORM;
  wire       pass_end   = transform && count == latency + 9'd255;
  wire       job_end    = pass_end && pass_q == 3'd7;

  always @(*) begin
    state_next   = state;
    inverse_next = inverse_q;
    pass_next    = pass_q;
    case (state)
      STATE_IDLE: begin
        pass_next = 3'd0;
        if (job_start) begin
          state_next   = STATE_TRANSFORM;
          inverse_next = job_inverse;
        end else if (mac_start) begin
          state_next = STATE_MAC;
        end
      end
      STATE_TRANSFORM: begin
        if (pass_end) begin
          pass_next = pass_q + 3'd1;
          if (pass_q == 3'd7)
            state_next = STATE_IDLE;
        end
      end
      default: begin
        if (mac_stop)
          state_next = STATE_IDLE;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      inverse_q    <= 1'b0;
      bank_q       <= 3'd0;
      pass_q       <= 3'd0;
      count        <= 9'd0;
      done_pending <= 1'b0;
      done_q       <= 1'b0;
      type_q       <= 6'd1;
    end else begin
      state        <= state_next;
      inverse_q    <= inverse_next;
      pass_q       <= pass_next;
      done_pending <= job_end;
      done_q       <= done_pending;
      type_q       <= 6'd1 << type_of(inverse_next, pass_next);
      if (state == STATE_IDLE && job_start)
        bank_q <= job_bank;
      if (!transform || pass_end)
        count <= 9'd0;
      else
        count <= count + 9'd1;
    end
  end

  // TRANSFORM REQUESTS
  wire [8:0] write_index   = count - latency;
  wire [8:0] twiddle_index = count - OFFSET_TWIDDLE;
  wire [8:0] twist_index   = count - (pass_type == TYPE_FOLD ? OFFSET_TWIST_FOLD : OFFSET_TWIST);
  wire       reading       = transform && !count[8];
  wire       writing       = transform && count >= latency && !write_index[8];
  wire       radix2        = pass_type == TYPE_FORWARD2 || pass_type == TYPE_INVERSE2;
  wire       twisting      = pass_type == TYPE_FOLD || pass_type == TYPE_UNTWIST;
  wire       twiddling     = transform && radix2 && count >= OFFSET_TWIDDLE && !twiddle_index[8];
  wire       twist_reading = transform && twisting && count >= (pass_type == TYPE_FOLD ? OFFSET_TWIST_FOLD : OFFSET_TWIST)
                             && !twist_index[8];
  wire [7:0] read_address  = pass_type == TYPE_FOLD ? {count[1:0], count[7:2]} : spread(count[7:0], span);
  wire [7:0] write_address = pass_type == TYPE_FOLD ? {write_index[0], write_index[7:2], write_index[1]}
                                                    : spread(write_index[7:0], span);
  wire       from_bank     = !pass_q[0];

  // MAC PREFETCH
  reg        fetch_active;
  reg [1:0]  fetch_slot;
  reg [7:0]  fetch_pair;
  reg        ready_q;
  reg [3:0]  fill_valid;
  reg [3:0]  fill_parity_pipe;
  reg [7:0]  fill_slot_pipe;

  wire       mac         = state == STATE_MAC;
  wire       fetch_next  = mac && ready_q && !fetch_active && key_valid && key_bin[8:1] == fetch_pair && fetch_pair != 8'd255;
  wire [2:0] fetch_bank  = (LANES == 1) ? {1'b0, fetch_slot} : {fetch_slot[0], 1'b0} + LANE;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_active     <= 1'b0;
      fetch_slot       <= 2'd0;
      fetch_pair       <= 8'd0;
      ready_q          <= 1'b0;
      fill_valid       <= 4'd0;
      fill_parity_pipe <= 4'd0;
      fill_slot_pipe   <= 8'd0;
    end else begin
      fill_valid       <= {fill_valid[2:0], fetch_active};
      fill_parity_pipe <= {fill_parity_pipe[2:0], fetch_pair[0]};
      fill_slot_pipe   <= {fill_slot_pipe[5:0], fetch_slot};
      if (state == STATE_IDLE && mac_start) begin
        fetch_active <= 1'b1;
        fetch_slot   <= 2'd0;
        fetch_pair   <= 8'd0;
        ready_q      <= 1'b0;
      end else if (!mac || mac_stop) begin
        fetch_active <= 1'b0;
        ready_q      <= 1'b0;
      end else begin
        if (fetch_active) begin
          fetch_slot <= fetch_slot + 2'd1;
          if (fetch_slot == SLOTS - 1)
            fetch_active <= 1'b0;
        end else if (fetch_next) begin
          fetch_active <= 1'b1;
          fetch_slot   <= 2'd0;
          fetch_pair   <= fetch_pair + 8'd1;
        end
        if (fill_valid[3] && fill_slot_pipe[7:6] == SLOTS - 1)
          ready_q <= 1'b1;
      end
    end
  end

  // PORT REGISTERS
  reg       bank_req_q;
  reg       bank_write_q;
  reg [2:0] bank_sel_q;
  reg [7:0] bank_addr_q;
  reg       scratch_req_q;
  reg       scratch_write_q;
  reg [7:0] scratch_addr_q;
  reg       twiddle_req_q;
  reg [7:0] twiddle_addr_q;
  reg       twist_req_q;
  reg [7:0] twist_addr_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_req_q      <= 1'b0;
      bank_write_q    <= 1'b0;
      bank_sel_q      <= 3'd0;
      bank_addr_q     <= 8'd0;
      scratch_req_q   <= 1'b0;
      scratch_write_q <= 1'b0;
      scratch_addr_q  <= 8'd0;
      twiddle_req_q   <= 1'b0;
      twiddle_addr_q  <= 8'd0;
      twist_req_q     <= 1'b0;
      twist_addr_q    <= 8'd0;
    end else begin
      if (fetch_active) begin
        bank_req_q   <= 1'b1;
        bank_write_q <= 1'b0;
        bank_sel_q   <= fetch_bank;
        bank_addr_q  <= fetch_pair;
      end else begin
        bank_req_q   <= from_bank ? reading : writing;
        bank_write_q <= !from_bank;
        bank_sel_q   <= bank_q;
        bank_addr_q  <= from_bank ? read_address : write_address;
      end
      scratch_req_q   <= from_bank ? writing : reading;
      scratch_write_q <= from_bank;
      scratch_addr_q  <= from_bank ? write_address : read_address;
      twiddle_req_q   <= twiddling;
      twiddle_addr_q  <= twiddle_index[7:0] << (3'd7 - span);
      twist_req_q     <= twist_reading;
      twist_addr_q    <= twist_index[7:0];
    end
  end

  // DATAPATH PHASES
  wire [8:0] hold_index    = count - OFFSET_HOLD;
  wire [8:0] element_index = count - OFFSET_ELEMENT;
  wire [8:0] fold_index    = count - OFFSET_FOLD;
  wire [8:0] pair_index    = count - OFFSET_PAIR;

  assign hold_a_load   = type_q[TYPE_FOLD] ? hold_index[1:0] == 2'd0 : !hold_index[0];
  assign hold_b_load   = type_q[TYPE_FOLD] ? hold_index[1:0] == 2'd1 : hold_index[0];
  assign hold_c_load   = hold_index[1:0] == 2'd2;
  assign element_high  = element_index[0];
  assign fold_first    = fold_index[1:0] == 2'd0;
  assign pair_odd      = pair_index[0];
  // Only the parity of the collector's offset matters, so it is taken from the registered pass type.
  wire collect_parity = type_q[TYPE_FOLD]     & OFFSET_COLLECT_FOLD[0]
                      | type_q[TYPE_FORWARD2] & OFFSET_COLLECT_FORWARD2[0]
                      | type_q[TYPE_INVERSE4] & OFFSET_COLLECT_INVERSE4[0]
                      | type_q[TYPE_INVERSE2] & OFFSET_COLLECT_INVERSE2[0]
                      | type_q[TYPE_UNTWIST]  & OFFSET_COLLECT_UNTWIST[0];

  assign collect_odd   = count[0] ^ collect_parity;

  assign idle          = state == STATE_IDLE;
  assign running       = state != STATE_IDLE;
  assign mac_phase     = mac;
  assign read_scratch  = pass_q[0];
  assign inverse       = inverse_q;
  assign pass_fold     = type_q[TYPE_FOLD];
  assign pass_forward2 = type_q[TYPE_FORWARD2];
  assign pass_forward4 = type_q[TYPE_FORWARD4];
  assign pass_inverse4 = type_q[TYPE_INVERSE4];
  assign pass_inverse2 = type_q[TYPE_INVERSE2];
  assign pass_untwist  = type_q[TYPE_UNTWIST];

  assign fill          = fill_valid[3];
  assign fill_parity   = fill_parity_pipe[3];
  assign fill_slot     = fill_slot_pipe[7:6];
  assign mac_ready     = ready_q;

  assign job_busy      = transform | done_pending | done_q;
  assign job_done      = done_q;

  assign bank_req      = bank_req_q;
  assign bank_write    = bank_write_q;
  assign bank_sel      = bank_sel_q;
  assign bank_addr     = bank_addr_q;
  assign scratch_req   = scratch_req_q;
  assign scratch_write = scratch_write_q;
  assign scratch_addr  = scratch_addr_q;
  assign twiddle_req   = twiddle_req_q;
  assign twiddle_addr  = twiddle_addr_q;
  assign twist_req     = twist_req_q;
  assign twist_addr    = twist_addr_q;

endmodule
