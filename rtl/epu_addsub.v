// Second add/subtract stage with a factor of 1, -i or +i on the second operand and rounding by a small shift.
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

  // Round half to even by 0 to 3 bits and keep 32 bits.
  function [31:0] round_even;
    input [35:0] value;
    input [1:0]  shift;
    reg   [35:0] quotient;
    reg   [2:0]  remainder;
    reg   [2:0]  half;
    begin
      case (shift)
        2'd0:    quotient = value;
        2'd1:    quotient = {{1{value[35]}}, value[35:1]};
        2'd2:    quotient = {{2{value[35]}}, value[35:2]};
        default: quotient = {{3{value[35]}}, value[35:3]};
      endcase
      remainder = value[2:0] & ((3'd1 << shift) - 3'd1);
      half      = (3'd1 << shift) >> 1;
      if (shift != 2'd0 && (remainder > half || (remainder == half && quotient[0])))
        quotient = quotient + 36'd1;
      round_even = quotient[31:0];
    end
  endfunction

  // FACTOR
  // b times -i is (b_im, -b_re) and b times +i is (-b_im, b_re), so the sign moves into the add/subtract choice.
  wire        swap         = factor != FACTOR_ONE;
  wire [35:0] a_re_ext     = {{2{a_re[33]}}, a_re};
  wire [35:0] a_im_ext     = {{2{a_im[33]}}, a_im};
  wire [35:0] term_re      = swap ? {{2{b_im[33]}}, b_im} : {{2{b_re[33]}}, b_re};
  wire [35:0] term_im      = swap ? {{2{b_re[33]}}, b_re} : {{2{b_im[33]}}, b_im};
  wire        negate_re    = factor != FACTOR_ONE && factor != FACTOR_MINUS;
  wire        negate_im    = factor == FACTOR_MINUS;

  // SUMS
  wire [35:0] plus_re      = a_re_ext + term_re;
  wire [35:0] minus_re     = a_re_ext - term_re;
  wire [35:0] plus_im      = a_im_ext + term_im;
  wire [35:0] minus_im     = a_im_ext - term_im;

  reg [63:0] sum_q;
  reg [63:0] difference_q;

  always @(posedge clk) begin
    sum_q        <= {round_even(negate_im ? minus_im : plus_im, shift_sum),
                     round_even(negate_re ? minus_re : plus_re, shift_sum)};
    difference_q <= {round_even(negate_im ? plus_im : minus_im, shift_difference),
                     round_even(negate_re ? plus_re : minus_re, shift_difference)};
  end

  assign sum        = sum_q;
  assign difference = difference_q;

endmodule
