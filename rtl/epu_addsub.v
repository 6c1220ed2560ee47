// Second add/subtract stage, two cycles, with a factor of 1, -i or +i on the second operand and rounding by a small shift.
module epu_addsub (
  input         clk,
  input  [33:0] a_re,
  input  [33:0] a_im,
  input  [33:0] b_re,
  input  [33:0] b_im,
  input  [1:0]  factor,        // 0: 1, 1: -i, 2: +i
  input  [1:0]  shift_sum,
  input  [1:0]  shift_difference,
  output [63:0] sum,           // {im, re}
  output [63:0] difference
);

  localparam FACTOR_ONE   = 2'd0;
  localparam FACTOR_MINUS = 2'd1;

  // FACTOR
  // b times -i is (b_im, -b_re) and b times +i is (-b_im, b_re), so the sign moves into the add/subtract choice.
  wire        swap      = factor != FACTOR_ONE;
  reg  [35:0] a_re_q;
  reg  [35:0] a_im_q;
  reg  [35:0] term_re_q;
  reg  [35:0] term_im_q;
  reg         negate_re_q;
  reg         negate_im_q;
  reg  [1:0]  shift_sum_q;
  reg  [1:0]  shift_difference_q;

  // The operands are registered here so that the select logic and the adders take a stage each.
  always @(posedge clk) begin
    a_re_q             <= {{2{a_re[33]}}, a_re};
    a_im_q             <= {{2{a_im[33]}}, a_im};
    term_re_q          <= swap ? {{2{b_im[33]}}, b_im} : {{2{b_re[33]}}, b_re};
    term_im_q          <= swap ? {{2{b_re[33]}}, b_re} : {{2{b_im[33]}}, b_im};
    negate_re_q        <= factor != FACTOR_ONE && factor != FACTOR_MINUS;
    negate_im_q        <= factor == FACTOR_MINUS;
    shift_sum_q        <= shift_sum;
    shift_difference_q <= shift_difference;
  end

  // ROUNDED SUMS
  // Half to even by s bits is (v + 2^(s-1) - 1 + v[s]) >> s, and v[s] comes from the low bits alone, so the
  // same adder also rounds.
  function [31:0] add_round;
    input [35:0] a;
    input [35:0] b;
    input        subtract;
    input [1:0]  shift;
    reg   [3:0]  low;
    reg   [2:0]  addend;
    reg   [35:0] total;
    begin
      low = subtract ? a[3:0] - b[3:0] : a[3:0] + b[3:0];
      case (shift)
        2'd0:    addend = 3'd0;
        2'd1:    addend = {2'd0, low[1]};
        2'd2:    addend = 3'd1 + low[2];
        default: addend = 3'd3 + low[3];
      endcase
      total = subtract ? a - b + addend : a + b + addend;
      case (shift)
        2'd0:    add_round = total[31:0];
        2'd1:    add_round = total[32:1];
        2'd2:    add_round = total[33:2];
        default: add_round = total[34:3];
      endcase
    end
  endfunction

  reg [63:0] sum_q;
  reg [63:0] difference_q;

  always @(posedge clk) begin
    sum_q        <= {add_round(a_im_q, term_im_q, negate_im_q, shift_sum_q),
                     add_round(a_re_q, term_re_q, negate_re_q, shift_sum_q)};
    difference_q <= {add_round(a_im_q, term_im_q, ~negate_im_q, shift_difference_q),
                     add_round(a_re_q, term_re_q, ~negate_re_q, shift_difference_q)};
  end

  assign sum        = sum_q;
  assign difference = difference_q;

endmodule
