// Radix-2 butterfly with exact sum and difference, or a pass of both operands, into the multiplier operand register.
module epu_butterfly (
  input         clk,
  input  [63:0] a,           // {im, re}
  input  [63:0] b,
  input         bypass,
  input  [63:0] load,        // MAC operand, taken in place of the sum
  input         select_load,
  output [32:0] sum_re,
  output [32:0] sum_im,
  output [32:0] diff_re,
  output [32:0] diff_im
);

  wire [32:0] a_re    = {a[31], a[31:0]};
  wire [32:0] a_im    = {a[63], a[63:32]};
  wire [32:0] b_re    = {b[31], b[31:0]};
  wire [32:0] b_im    = {b[63], b[63:32]};
  wire [32:0] load_re = {load[31], load[31:0]};
  wire [32:0] load_im = {load[63], load[63:32]};

  reg [32:0] sum_re_q;
  reg [32:0] sum_im_q;
  reg [32:0] diff_re_q;
  reg [32:0] diff_im_q;

  // The MAC operand joins after the adders, so its select from the key tags stays off their path.
  always @(posedge clk) begin
    sum_re_q  <= select_load ? load_re : bypass ? a_re : a_re + b_re;
    sum_im_q  <= select_load ? load_im : bypass ? a_im : a_im + b_im;
    diff_re_q <= bypass ? b_re : a_re - b_re;
    diff_im_q <= bypass ? b_im : a_im - b_im;
  end

  assign sum_re  = sum_re_q;
  assign sum_im  = sum_im_q;
  assign diff_re = diff_re_q;
  assign diff_im = diff_im_q;

endmodule
