// Phase control and transform dispatch for overlapping products.
module epu_sequencer #(
  parameter LANES = 2
) (
  input                clk,
  input                rst_n,
  input                run,
  output               decomp_enable,
  input                decomp_start,
  input                decomp_done,
  output [LANES-1:0]   job_start,
  output [LANES-1:0]   job_inverse,
  output [3*LANES-1:0] job_bank,
  input  [LANES-1:0]   job_busy,
  input  [LANES-1:0]   job_done,
  output [LANES-1:0]   mac_start,
  output [LANES-1:0]   mac_stop,
  input  [LANES-1:0]   mac_ready,
  output               mac_go,
  input                mac_done,
  output               recomb_start,
  input                recomb_done,
  output               core_idle,
  output               product_done
);

  localparam integer     MAC_LANE_BITS = (LANES == 1) ? 1 : 3;
  localparam [LANES-1:0] MAC_MASK = MAC_LANE_BITS[LANES-1:0];

  // Digit bank states
  localparam [2:0] DIGIT_FREE    = 3'd0;
  localparam [2:0] DIGIT_DECOMP  = 3'd1;
  localparam [2:0] DIGIT_FORWARD = 3'd2;
  localparam [2:0] DIGIT_SPECTRA = 3'd3;
  localparam [2:0] DIGIT_MAC     = 3'd4;

  // Result bank states
  localparam [1:0] RESULT_FREE    = 2'd0;
  localparam [1:0] RESULT_MAC     = 2'd1;
  localparam [1:0] RESULT_INVERSE = 2'd2;
  localparam [1:0] RESULT_RECOMB  = 2'd3;

  reg [2:0]       digit_state;
  reg [1:0]       result_state;
  reg [2:0]       forward_issued;
  reg [2:0]       forward_finished;
  reg [2:0]       inverse_issued;
  reg [2:0]       inverse_finished;
  reg [LANES-1:0] lane_busy;
  reg [LANES-1:0] lane_inverse;

  // DISPATCH
  // Inverse R0 to R3 of one product go before forward D0 to D3 of the next, in
  // order, each to the first free lane that reaches its bank.
  wire inverse_waiting = (result_state == RESULT_INVERSE) && (inverse_issued != 3'd4);
  wire forward_waiting = (digit_state == DIGIT_FORWARD) && (forward_issued != 3'd4);
  wire job_waiting = inverse_waiting | forward_waiting;
  wire [2:0] next_bank = inverse_waiting ? {1'b1, inverse_issued[1:0]} : {1'b0, forward_issued[1:0]};

  wire [LANES-1:0] lane_free = ~lane_busy & ~job_busy;

  reg [LANES-1:0] grant;
  integer lane;

  always @* begin
    grant = {LANES{1'b0}};
    if (LANES == 3) begin
      for (lane = LANES - 1; lane >= 0; lane = lane - 1)
        if (lane_free[lane]) begin
          grant       = {LANES{1'b0}};
          grant[lane] = 1'b1;
        end
    end else begin
      for (lane = 0; lane < LANES; lane = lane + 1)
        if (lane_free[lane] && (LANES == 1 || next_bank[0] == lane[0]))
          grant[lane] = 1'b1;
    end
    if (!job_waiting)
      grant = {LANES{1'b0}};
  end

  wire dispatch = |grant;

  reg [LANES-1:0]   job_start_q;
  reg [LANES-1:0]   job_inverse_q;
  reg [3*LANES-1:0] job_bank_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_start_q   <= {LANES{1'b0}};
      job_inverse_q <= {LANES{1'b0}};
      job_bank_q    <= {3*LANES{1'b0}};
      lane_busy     <= {LANES{1'b0}};
      lane_inverse  <= {LANES{1'b0}};
    end else begin
      job_start_q <= grant;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (grant[lane]) begin
          job_inverse_q[lane]     <= inverse_waiting;
          job_bank_q[3*lane+:3]   <= next_bank;
          lane_busy[lane]         <= 1'b1;
          lane_inverse[lane]      <= inverse_waiting;
        end else if (job_done[lane]) begin
          lane_busy[lane]         <= 1'b0;
        end
      end
    end
  end

  assign job_start   = job_start_q;
  assign job_inverse = job_inverse_q;
  assign job_bank    = job_bank_q;

  // Finished transforms of each kind
  wire [LANES-1:0] forward_done_lanes = job_done & lane_busy & ~lane_inverse;
  wire [LANES-1:0] inverse_done_lanes = job_done & lane_busy & lane_inverse;

  function [2:0] count_ones;
    input [LANES-1:0] bits;
    integer index;
    begin
      count_ones = 3'd0;
      for (index = 0; index < LANES; index = index + 1)
        count_ones = count_ones + {2'd0, bits[index]};
    end
  endfunction

  // MAC PHASE
  wire mac_lanes_idle = ~|(lane_busy & MAC_MASK);
  wire mac_begin = (digit_state == DIGIT_SPECTRA) && (result_state == RESULT_FREE) && mac_lanes_idle;
  wire inverse_complete = (result_state == RESULT_INVERSE) && (inverse_finished == 3'd4);

  reg [LANES-1:0] mac_start_q;
  reg [LANES-1:0] mac_stop_q;
  reg             mac_armed;      // mac_ready may be trusted
  reg             mac_go_q;
  reg             recomb_start_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mac_start_q    <= {LANES{1'b0}};
      mac_stop_q     <= {LANES{1'b0}};
      mac_armed      <= 1'b0;
      mac_go_q       <= 1'b0;
      recomb_start_q <= 1'b0;
    end else begin
      mac_start_q    <= mac_begin ? MAC_MASK : {LANES{1'b0}};
      mac_stop_q     <= mac_done ? MAC_MASK : {LANES{1'b0}};
      mac_armed      <= (digit_state == DIGIT_MAC) && !mac_done && (mac_armed || mac_start_q[0]);
      mac_go_q       <= mac_armed && !mac_done && ((mac_ready & MAC_MASK) == MAC_MASK);
      recomb_start_q <= inverse_complete;
    end
  end

  assign mac_start    = mac_start_q;
  assign mac_stop     = mac_stop_q;
  assign mac_go       = mac_go_q;
  assign recomb_start = recomb_start_q;

  // BANK STATES
  always @(posedge clk) begin
    if (!rst_n) begin
      digit_state      <= DIGIT_FREE;
      result_state     <= RESULT_FREE;
      forward_issued   <= 3'd0;
      forward_finished <= 3'd0;
      inverse_issued   <= 3'd0;
      inverse_finished <= 3'd0;
    end else begin
      case (digit_state)
        DIGIT_FREE:
          if (decomp_start)
            digit_state <= DIGIT_DECOMP;
        DIGIT_DECOMP:
          if (decomp_done) begin
            digit_state      <= DIGIT_FORWARD;
            forward_issued   <= 3'd0;
            forward_finished <= 3'd0;
          end
        DIGIT_FORWARD: begin
          if (dispatch && !inverse_waiting)
            forward_issued <= forward_issued + 3'd1;
          forward_finished <= forward_finished + count_ones(forward_done_lanes);
          if (forward_finished == 3'd4)
            digit_state <= DIGIT_SPECTRA;
        end
        DIGIT_SPECTRA:
          if (mac_begin)
            digit_state <= DIGIT_MAC;
        DIGIT_MAC:
          if (mac_done)
            digit_state <= DIGIT_FREE;
        default:
          digit_state <= DIGIT_FREE;
      endcase

      case (result_state)
        RESULT_FREE:
          if (mac_begin)
            result_state <= RESULT_MAC;
        RESULT_MAC:
          if (mac_done) begin
            result_state     <= RESULT_INVERSE;
            inverse_issued   <= 3'd0;
            inverse_finished <= 3'd0;
          end
        RESULT_INVERSE: begin
          if (dispatch && inverse_waiting)
            inverse_issued <= inverse_issued + 3'd1;
          inverse_finished <= inverse_finished + count_ones(inverse_done_lanes);
          if (inverse_complete)
            result_state <= RESULT_RECOMB;
        end
        RESULT_RECOMB:
          if (recomb_done)
            result_state <= RESULT_FREE;
        default:
          result_state <= RESULT_FREE;
      endcase
    end
  end

  // DECOMPOSER ENABLE
  // RUN is taken only at a product boundary, so a product once started always completes.
  reg decomp_enable_q;

  always @(posedge clk) begin
    if (!rst_n)
      decomp_enable_q <= 1'b0;
    else if (digit_state == DIGIT_FREE)
      decomp_enable_q <= run | decomp_start;
    else
      decomp_enable_q <= (digit_state == DIGIT_DECOMP) & ~decomp_done;
  end

  assign decomp_enable = decomp_enable_q;

  // PRODUCTS IN PROGRESS
  reg [1:0] in_progress;
  reg       idle_q;
  reg       product_done_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_progress    <= 2'd0;
      idle_q         <= 1'b1;
      product_done_q <= 1'b0;
    end else begin
      in_progress    <= in_progress + {1'b0, decomp_start} - {1'b0, recomb_done};
      idle_q         <= (in_progress + {1'b0, decomp_start} - {1'b0, recomb_done}) == 2'd0;
      product_done_q <= recomb_done;
    end
  end

  assign core_idle    = idle_q;
  assign product_done = product_done_q;

endmodule
