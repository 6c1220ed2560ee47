// Constant rotator by (1 + i)/sqrt2 or (1 - i)/sqrt2, three stages.
module epu_rotator #(
  parameter CONSTANT    = 11863283,
  parameter SHIFT_PLUS  = 24,
  parameter SHIFT_MINUS = 24
) (
  input         clk,
  input  [31:0] x_re,
  input  [31:0] x_im,
  input         minus,
  output [31:0] re,
  output [31:0] im
);

  localparam SHIFT_MAX = SHIFT_PLUS > SHIFT_MINUS ? SHIFT_PLUS : SHIFT_MINUS;
  localparam W         = SHIFT_MAX + 32;
  localparam BITS      = 24;

  // ROW COUNT
  function integer ones;
    input integer value;
    integer bit_index;
    begin
      ones = 0;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        ones = ones + ((value >> bit_index) & 1);
    end
  endfunction

  function integer levels_to_two;
    input integer rows;
    integer count;
    begin
      levels_to_two = 0;
      count = rows;
      while (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels_to_two = levels_to_two + 1;
      end
    end
  endfunction

  // Each row keeps its inverted sign bit, and this constant stands in for the sign extensions.
  function [W-1:0] sign_constant;
    input integer value;
    integer bit_index;
    reg [W+BITS+33:0] total;
    begin
      total = 0;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        if ((value >> bit_index) & 1)
          total = total + ({{(W+BITS+33){1'b0}}, 1'b1} << (32 + bit_index));
      sign_constant = ~total[W-1:0] + 1'b1;
    end
  endfunction

  localparam ROWS   = ones(CONSTANT) + 1;

  // Rows are zero outside their span, and the constant row is fixed where both rounding points agree.
  function [ones(CONSTANT)*(SHIFT_MAX+32)-1:0] rows_fixed;
    input integer unused;
    integer bit_index;
    integer row;
    integer position;
    begin
      rows_fixed = 0;
      row = 0;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        if ((CONSTANT >> bit_index) & 1) begin
          for (position = 0; position < SHIFT_MAX + 32; position = position + 1)
            rows_fixed[row*(SHIFT_MAX+32) + position] = position < bit_index || position >= bit_index + 33;
          row = row + 1;
        end
    end
  endfunction
  localparam LEVELS = levels_to_two(ROWS) - 1;   // the last level waits for the final adder's stage
  localparam [W-1:0] SIGNS      = sign_constant(CONSTANT);
  localparam [W-1:0] HALF_PLUS  = {{(W-1){1'b0}}, 1'b1} << (SHIFT_PLUS - 1);
  localparam [W-1:0] HALF_MINUS = {{(W-1){1'b0}}, 1'b1} << (SHIFT_MINUS - 1);
  localparam [ROWS*W-1:0] ROWS_KNOWN = {~((SIGNS + HALF_PLUS) ^ (SIGNS + HALF_MINUS)), rows_fixed(0)};
  localparam [ROWS*W-1:0] ROWS_VALUE = {SIGNS + HALF_PLUS, {((ROWS-1)*W){1'b0}}};

  // SUM AND DIFFERENCE
  wire [32:0] x_re_ext = {x_re[31], x_re};
  wire [32:0] x_im_ext = {x_im[31], x_im};
  reg  [32:0] pre_re_q;
  reg  [32:0] pre_im_q;
  reg         minus_q;

  always @(posedge clk) begin
    pre_re_q <= minus ? x_re_ext + x_im_ext : x_re_ext - x_im_ext;
    pre_im_q <= minus ? x_im_ext - x_re_ext : x_re_ext + x_im_ext;
    minus_q  <= minus;
  end

  // CONSTANT ROWS
  wire [ROWS*W-1:0] rows_re;
  wire [ROWS*W-1:0] rows_im;
  wire [W-1:0]      constant_row = SIGNS + (minus_q ? HALF_MINUS : HALF_PLUS);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin : g_row
      if ((CONSTANT >> bit_index) & 1) begin : g_set
        localparam ROW = ones(CONSTANT & ((1 << bit_index) - 1));
        wire [W+BITS+33:0] wide_re = {{(W+BITS+1){1'b0}}, ~pre_re_q[32], pre_re_q[31:0]} << bit_index;
        wire [W+BITS+33:0] wide_im = {{(W+BITS+1){1'b0}}, ~pre_im_q[32], pre_im_q[31:0]} << bit_index;

        assign rows_re[ROW*W +: W] = wide_re[W-1:0];
        assign rows_im[ROW*W +: W] = wide_im[W-1:0];
      end
    end
  endgenerate

  assign rows_re[(ROWS-1)*W +: W] = constant_row;
  assign rows_im[(ROWS-1)*W +: W] = constant_row;

  // The trees register their own output rows, so fixed bits get no flops.
  wire [3*W-1:0] tree_re_q;
  wire [3*W-1:0] tree_im_q;
  reg            minus_m2;

  epu_csa_tree #(
    .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS), .REGISTERED(1), .KNOWN_IN(ROWS_KNOWN), .VALUE_IN(ROWS_VALUE)
  ) u_tree_re (
    .clk      (clk),
    .rows_in  (rows_re),
    .rows_out (tree_re_q)
  );
  epu_csa_tree #(
    .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS), .REGISTERED(1), .KNOWN_IN(ROWS_KNOWN), .VALUE_IN(ROWS_VALUE)
  ) u_tree_im (
    .clk      (clk),
    .rows_in  (rows_im),
    .rows_out (tree_im_q)
  );

  always @(posedge clk) begin
    minus_m2 <= minus_q;
  end

  // FINAL ADDERS AND ROUNDING
  // The half was added in the tree, so a remainder of zero marks a tie and the result drops to even.
  wire [2*W-1:0] last_re;
  wire [2*W-1:0] last_im;

  epu_csa_tree #(.WIDTH(W), .ROWS(3), .LEVELS(1)) u_last_re (.clk(clk), .rows_in(tree_re_q), .rows_out(last_re));
  epu_csa_tree #(.WIDTH(W), .ROWS(3), .LEVELS(1)) u_last_im (.clk(clk), .rows_in(tree_im_q), .rows_out(last_im));

  wire [W-1:0]  sum_re      = last_re[W-1:0] + last_re[2*W-1:W];
  wire [W-1:0]  sum_im      = last_im[W-1:0] + last_im[2*W-1:W];
  wire [31:0]   plus_re     = sum_re[SHIFT_PLUS +: 32];
  wire [31:0]   plus_im     = sum_im[SHIFT_PLUS +: 32];
  wire [31:0]   minus_re    = sum_re[SHIFT_MINUS +: 32];
  wire [31:0]   minus_im    = sum_im[SHIFT_MINUS +: 32];
  wire          tie_plus_re  = ~|sum_re[SHIFT_PLUS-1:0];
  wire          tie_plus_im  = ~|sum_im[SHIFT_PLUS-1:0];
  wire          tie_minus_re = ~|sum_re[SHIFT_MINUS-1:0];
  wire          tie_minus_im = ~|sum_im[SHIFT_MINUS-1:0];
  reg  [31:0]   re_q;
  reg  [31:0]   im_q;

  always @(posedge clk) begin
    re_q <= minus_m2 ? {minus_re[31:1], minus_re[0] & ~tie_minus_re} : {plus_re[31:1], plus_re[0] & ~tie_plus_re};
    im_q <= minus_m2 ? {minus_im[31:1], minus_im[0] & ~tie_minus_im} : {plus_im[31:1], plus_im[0] & ~tie_plus_im};
  end

  assign re = re_q;
  assign im = im_q;

endmodule
