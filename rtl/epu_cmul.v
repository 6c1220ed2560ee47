// Pipelined complex multiplier of a point by a factor, Booth radix 4 with carry-save trees.
module epu_cmul #(
  parameter POINT_WIDTH   = 33,
  parameter FACTOR_WIDTH  = 24,
  parameter SPLIT         = 0,    // 1: per-product rounding for the MAC
  parameter RESULT_WIDTH  = 34,
  parameter PRODUCT_WIDTH = 48,
  parameter SHIFT_FORWARD = 23,
  parameter SHIFT_INVERSE = 22,
  parameter SHIFT_PRODUCT = 16,
  parameter TREE_WIDTH    = 57,
  parameter LEVELS_FIRST  = 4
) (
  input                          clk,
  input  [POINT_WIDTH-1:0]       x_re,       // operand register outside
  input  [POINT_WIDTH-1:0]       x_im,
  input  [FACTOR_WIDTH-1:0]      y_re,       // registered here with the Booth digits
  input  [FACTOR_WIDTH-1:0]      y_im,
  input                          conj,
  input                          inverse,
  input                          mac,
  output [RESULT_WIDTH-1:0]      re,
  output [RESULT_WIDTH-1:0]      im,
  output [PRODUCT_WIDTH-1:0]     product_re0,
  output [PRODUCT_WIDTH-1:0]     product_re1,
  output [PRODUCT_WIDTH-1:0]     product_im0,
  output [PRODUCT_WIDTH-1:0]     product_im1
);

  localparam DIGITS = FACTOR_WIDTH / 2;
  localparam W      = TREE_WIDTH;
  localparam PP     = POINT_WIDTH + 1;

  // ROW COUNTS
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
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

  // Each Booth row keeps its inverted sign bit, and this constant stands in for the sign extensions.
  function [W-1:0] sign_constant;
    input integer digits;
    integer digit;
    reg [W+2*DIGITS+PP:0] total;
    begin
      total = 0;
      for (digit = 0; digit < digits; digit = digit + 1)
        total = total + ({{(W+2*DIGITS){1'b0}}, 1'b1} << (POINT_WIDTH + 2*digit));
      sign_constant = ~total[W-1:0] + 1'b1;
    end
  endfunction

  localparam [W-1:0] SIGN_ONE = sign_constant(DIGITS);
  localparam [W-1:0] SIGN_TWO = sign_constant(DIGITS) + sign_constant(DIGITS);
  localparam [W-1:0] HALF_FORWARD = {{(W-1){1'b0}}, 1'b1} << (SHIFT_FORWARD - 1);
  localparam [W-1:0] HALF_INVERSE = {{(W-1){1'b0}}, 1'b1} << (SHIFT_INVERSE - 1);
  localparam [W-1:0] HALF_PRODUCT = {{(W-1){1'b0}}, 1'b1} << (SHIFT_PRODUCT - 1);

  // FIXED BITS OF THE ROWS
  // A Booth row is zero outside its span, the row of negation bits is zero at odd positions and above the top
  // digit, and the constant row is fixed where its values in every mode agree.
  function [(DIGITS+1)*W-1:0] product_fixed;
    input integer unused;
    integer digit_index;
    integer position;
    begin
      product_fixed = 0;
      for (digit_index = 0; digit_index < DIGITS; digit_index = digit_index + 1)
        for (position = 0; position < W; position = position + 1)
          product_fixed[digit_index*W + position] = position < 2*digit_index || position >= 2*digit_index + PP;
      for (position = 0; position < W; position = position + 1)
        product_fixed[DIGITS*W + position] = position % 2 == 1 || position >= 2*DIGITS;
    end
  endfunction

  localparam [(DIGITS+1)*W-1:0] PRODUCT_FIXED = product_fixed(0);
  localparam [W-1:0] LEAD_MAC       = SIGN_ONE + HALF_PRODUCT;
  localparam [W-1:0] LEAD_FORWARD   = SIGN_ONE + HALF_FORWARD;
  localparam [W-1:0] LEAD_INVERSE   = SIGN_ONE + HALF_INVERSE;
  localparam [W-1:0] JOINED_FORWARD = SIGN_TWO + HALF_FORWARD;
  localparam [W-1:0] JOINED_INVERSE = SIGN_TWO + HALF_INVERSE;
  localparam [W-1:0] LEAD_FIXED     = ~(LEAD_MAC ^ LEAD_FORWARD) & ~(LEAD_MAC ^ LEAD_INVERSE);
  localparam [W-1:0] OTHER_FIXED    = ~(LEAD_MAC ^ SIGN_ONE);
  localparam [W-1:0] JOINED_FIXED   = ~(JOINED_FORWARD ^ JOINED_INVERSE);

  // BOOTH DIGITS
  wire [FACTOR_WIDTH:0] y_re_ext = {y_re, 1'b0};
  wire [FACTOR_WIDTH:0] y_im_ext = {y_im, 1'b0};
  wire [DIGITS-1:0]     re_one;
  wire [DIGITS-1:0]     re_two;
  wire [DIGITS-1:0]     re_neg;
  wire [DIGITS-1:0]     im_one;
  wire [DIGITS-1:0]     im_two;
  wire [DIGITS-1:0]     im_neg;

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_encode
      wire [2:0] re_bits = y_re_ext[2*digit +: 3];
      wire [2:0] im_bits = y_im_ext[2*digit +: 3];

      assign re_one[digit] = re_bits[1] ^ re_bits[0];
      assign re_two[digit] = (re_bits == 3'b100) | (re_bits == 3'b011);
      assign re_neg[digit] = re_bits[2];
      assign im_one[digit] = im_bits[1] ^ im_bits[0];
      assign im_two[digit] = (im_bits == 3'b100) | (im_bits == 3'b011);
      assign im_neg[digit] = im_bits[2] ^ conj;
    end
  endgenerate

  // FACTOR REGISTER
  reg [DIGITS-1:0] re_one_q;
  reg [DIGITS-1:0] re_two_q;
  reg [DIGITS-1:0] re_neg_q;
  reg [DIGITS-1:0] im_one_q;
  reg [DIGITS-1:0] im_two_q;
  reg [DIGITS-1:0] im_neg_q;   // sign of x_re * y_im, opposite for x_im * y_im
  reg              inverse_q;
  reg              mac_q;

  always @(posedge clk) begin
    re_one_q  <= re_one;
    re_two_q  <= re_two;
    re_neg_q  <= re_neg;
    im_one_q  <= im_one;
    im_two_q  <= im_two;
    im_neg_q  <= im_neg;
    inverse_q <= inverse;
    mac_q     <= mac;
  end

  // PARTIAL PRODUCTS
  // Products: 0 = x_re*y_re, 1 = -x_im*y_im, 2 = x_re*y_im, 3 = x_im*y_re.
  wire [PP-1:0] x_re_one = {x_re[POINT_WIDTH-1], x_re};
  wire [PP-1:0] x_im_one = {x_im[POINT_WIDTH-1], x_im};
  wire [PP-1:0] x_re_two = {x_re, 1'b0};
  wire [PP-1:0] x_im_two = {x_im, 1'b0};

  wire [(DIGITS+1)*W-1:0] rows0;
  wire [(DIGITS+1)*W-1:0] rows1;
  wire [(DIGITS+1)*W-1:0] rows2;
  wire [(DIGITS+1)*W-1:0] rows3;
  wire [W-1:0]            negs0;
  wire [W-1:0]            negs1;
  wire [W-1:0]            negs2;
  wire [W-1:0]            negs3;

  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
      wire          neg0 = re_neg_q[digit];
      wire          neg1 = ~im_neg_q[digit];
      wire          neg2 = im_neg_q[digit];
      wire          neg3 = re_neg_q[digit];
      wire [PP-1:0] pp0 = (({PP{re_one_q[digit]}} & x_re_one) | ({PP{re_two_q[digit]}} & x_re_two)) ^ {PP{neg0}};
      wire [PP-1:0] pp1 = (({PP{im_one_q[digit]}} & x_im_one) | ({PP{im_two_q[digit]}} & x_im_two)) ^ {PP{neg1}};
      wire [PP-1:0] pp2 = (({PP{im_one_q[digit]}} & x_re_one) | ({PP{im_two_q[digit]}} & x_re_two)) ^ {PP{neg2}};
      wire [PP-1:0] pp3 = (({PP{re_one_q[digit]}} & x_im_one) | ({PP{re_two_q[digit]}} & x_im_two)) ^ {PP{neg3}};
      wire [W+PP+2*DIGITS-1:0] wide0 = {{(W+2*DIGITS){1'b0}}, ~pp0[PP-1], pp0[PP-2:0]} << (2*digit);
      wire [W+PP+2*DIGITS-1:0] wide1 = {{(W+2*DIGITS){1'b0}}, ~pp1[PP-1], pp1[PP-2:0]} << (2*digit);
      wire [W+PP+2*DIGITS-1:0] wide2 = {{(W+2*DIGITS){1'b0}}, ~pp2[PP-1], pp2[PP-2:0]} << (2*digit);
      wire [W+PP+2*DIGITS-1:0] wide3 = {{(W+2*DIGITS){1'b0}}, ~pp3[PP-1], pp3[PP-2:0]} << (2*digit);

      assign rows0[digit*W +: W] = wide0[W-1:0];
      assign rows1[digit*W +: W] = wide1[W-1:0];
      assign rows2[digit*W +: W] = wide2[W-1:0];
      assign rows3[digit*W +: W] = wide3[W-1:0];
      assign negs0[2*digit]      = neg0;
      assign negs1[2*digit]      = neg1;
      assign negs2[2*digit]      = neg2;
      assign negs3[2*digit]      = neg3;
      assign negs0[2*digit+1]    = 1'b0;
      assign negs1[2*digit+1]    = 1'b0;
      assign negs2[2*digit+1]    = 1'b0;
      assign negs3[2*digit+1]    = 1'b0;
    end
    if (W > 2*DIGITS) begin : g_neg_top
      assign negs0[W-1:2*DIGITS] = 0;
      assign negs1[W-1:2*DIGITS] = 0;
      assign negs2[W-1:2*DIGITS] = 0;
      assign negs3[W-1:2*DIGITS] = 0;
    end
  endgenerate

  assign rows0[DIGITS*W +: W] = negs0;
  assign rows1[DIGITS*W +: W] = negs1;
  assign rows2[DIGITS*W +: W] = negs2;
  assign rows3[DIGITS*W +: W] = negs3;

  // ROUNDING CONSTANTS
  wire [W-1:0] half_transform = inverse_q ? HALF_INVERSE : HALF_FORWARD;

  wire [W-1:0] result_re;
  wire [W-1:0] result_im;
  wire [W-1:0] result_re1;
  wire [W-1:0] result_im1;
  reg          inverse_m1;
  reg          inverse_m2;
  reg          mac_m1;
  reg          mac_m2;

  always @(posedge clk) begin
    inverse_m1 <= inverse_q;
    inverse_m2 <= inverse_m1;
    mac_m1     <= mac_q;
    mac_m2     <= mac_m1;
  end

  generate
    if (SPLIT) begin : g_split
      // Every product has its own tree, so the MAC can round each one alone.
      localparam ROWS   = DIGITS + 2;
      localparam FIRST  = rows_after(ROWS, LEVELS_FIRST);
      localparam SINGLE = levels_to_two(FIRST);
      localparam JOINED = levels_to_two(2 * FIRST);

      wire [W-1:0] constant_lead  = SIGN_ONE + (mac_q ? HALF_PRODUCT : half_transform);
      wire [W-1:0] constant_other = SIGN_ONE + (mac_q ? HALF_PRODUCT : {W{1'b0}});

      // FIRST STAGE REGISTER
      // The trees register their own output rows, so fixed bits get no flops.
      wire [FIRST*W-1:0] first0_q;
      wire [FIRST*W-1:0] first1_q;
      wire [FIRST*W-1:0] first2_q;
      wire [FIRST*W-1:0] first3_q;

      localparam [ROWS*W-1:0] LEAD_KNOWN  = {LEAD_FIXED, PRODUCT_FIXED};
      localparam [ROWS*W-1:0] LEAD_VALUE  = {LEAD_MAC, {((DIGITS+1)*W){1'b0}}};
      localparam [ROWS*W-1:0] OTHER_KNOWN = {OTHER_FIXED, PRODUCT_FIXED};
      localparam [ROWS*W-1:0] OTHER_VALUE = {SIGN_ONE, {((DIGITS+1)*W){1'b0}}};

      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(LEAD_KNOWN), .VALUE_IN(LEAD_VALUE)
      ) u_first0 (
        .clk      (clk),
        .rows_in  ({constant_lead, rows0}),
        .rows_out (first0_q)
      );
      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(OTHER_KNOWN), .VALUE_IN(OTHER_VALUE)
      ) u_first1 (
        .clk      (clk),
        .rows_in  ({constant_other, rows1}),
        .rows_out (first1_q)
      );
      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(LEAD_KNOWN), .VALUE_IN(LEAD_VALUE)
      ) u_first2 (
        .clk      (clk),
        .rows_in  ({constant_lead, rows2}),
        .rows_out (first2_q)
      );
      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(OTHER_KNOWN), .VALUE_IN(OTHER_VALUE)
      ) u_first3 (
        .clk      (clk),
        .rows_in  ({constant_other, rows3}),
        .rows_out (first3_q)
      );

      // SECOND STAGE
      wire [2*W-1:0] single0;
      wire [2*W-1:0] single1;
      wire [2*W-1:0] single2;
      wire [2*W-1:0] single3;
      wire [2*W-1:0] joined_re;
      wire [2*W-1:0] joined_im;

      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SINGLE)) u_single0 (.clk(clk), .rows_in(first0_q), .rows_out(single0));
      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SINGLE)) u_single1 (.clk(clk), .rows_in(first1_q), .rows_out(single1));
      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SINGLE)) u_single2 (.clk(clk), .rows_in(first2_q), .rows_out(single2));
      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SINGLE)) u_single3 (.clk(clk), .rows_in(first3_q), .rows_out(single3));
      epu_csa_tree #(.WIDTH(W), .ROWS(2*FIRST), .LEVELS(JOINED)) u_joined_re (
        .clk      (clk),
        .rows_in  ({first1_q, first0_q}),
        .rows_out (joined_re)
      );
      epu_csa_tree #(.WIDTH(W), .ROWS(2*FIRST), .LEVELS(JOINED)) u_joined_im (
        .clk      (clk),
        .rows_in  ({first3_q, first2_q}),
        .rows_out (joined_im)
      );

      // SECOND STAGE REGISTER
      reg [2*W-1:0] second0_q;
      reg [2*W-1:0] second1_q;
      reg [2*W-1:0] second2_q;
      reg [2*W-1:0] second3_q;

      always @(posedge clk) begin
        second0_q <= mac_m1 ? single0 : joined_re;
        second1_q <= single1;
        second2_q <= mac_m1 ? single2 : joined_im;
        second3_q <= single3;
      end

      // FINAL ADDERS
      assign result_re  = second0_q[W-1:0] + second0_q[2*W-1:W];
      assign result_re1 = second1_q[W-1:0] + second1_q[2*W-1:W];
      assign result_im  = second2_q[W-1:0] + second2_q[2*W-1:W];
      assign result_im1 = second3_q[W-1:0] + second3_q[2*W-1:W];
    end else begin : g_joined
      // Both products of a component share one tree.
      localparam ROWS   = 2 * DIGITS + 3;
      localparam FIRST  = rows_after(ROWS, LEVELS_FIRST);
      localparam SECOND = levels_to_two(FIRST);

      wire [W-1:0] constant_row = SIGN_TWO + half_transform;

      // FIRST STAGE REGISTER
      // The trees register their own output rows, so fixed bits get no flops.
      wire [FIRST*W-1:0] first_re_q;
      wire [FIRST*W-1:0] first_im_q;

      localparam [ROWS*W-1:0] JOINED_KNOWN = {JOINED_FIXED, PRODUCT_FIXED, PRODUCT_FIXED};
      localparam [ROWS*W-1:0] JOINED_VALUE = {JOINED_FORWARD, {((2*DIGITS+2)*W){1'b0}}};

      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(JOINED_KNOWN), .VALUE_IN(JOINED_VALUE)
      ) u_first_re (
        .clk      (clk),
        .rows_in  ({constant_row, rows1, rows0}),
        .rows_out (first_re_q)
      );
      epu_csa_tree #(
        .WIDTH(W), .ROWS(ROWS), .LEVELS(LEVELS_FIRST), .REGISTERED(1), .KNOWN_IN(JOINED_KNOWN), .VALUE_IN(JOINED_VALUE)
      ) u_first_im (
        .clk      (clk),
        .rows_in  ({constant_row, rows3, rows2}),
        .rows_out (first_im_q)
      );

      // SECOND STAGE
      wire [2*W-1:0] second_re;
      wire [2*W-1:0] second_im;

      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SECOND)) u_second_re (.clk(clk), .rows_in(first_re_q), .rows_out(second_re));
      epu_csa_tree #(.WIDTH(W), .ROWS(FIRST), .LEVELS(SECOND)) u_second_im (.clk(clk), .rows_in(first_im_q), .rows_out(second_im));

      // SECOND STAGE REGISTER
      reg [2*W-1:0] second_re_q;
      reg [2*W-1:0] second_im_q;

      always @(posedge clk) begin
        second_re_q <= second_re;
        second_im_q <= second_im;
      end

      // FINAL ADDERS
      assign result_re  = second_re_q[W-1:0] + second_re_q[2*W-1:W];
      assign result_im  = second_im_q[W-1:0] + second_im_q[2*W-1:W];
      assign result_re1 = {W{1'b0}};
      assign result_im1 = {W{1'b0}};
    end
  endgenerate

  // ROUNDING
  // The half was added in the tree, so a remainder of zero marks a tie and the result drops to even.
  wire [RESULT_WIDTH-1:0] forward_re  = result_re[SHIFT_FORWARD +: RESULT_WIDTH];
  wire [RESULT_WIDTH-1:0] forward_im  = result_im[SHIFT_FORWARD +: RESULT_WIDTH];
  wire [RESULT_WIDTH-1:0] inverse_re  = result_re[SHIFT_INVERSE +: RESULT_WIDTH];
  wire [RESULT_WIDTH-1:0] inverse_im  = result_im[SHIFT_INVERSE +: RESULT_WIDTH];
  wire                    tie_fwd_re  = ~|result_re[SHIFT_FORWARD-1:0];
  wire                    tie_fwd_im  = ~|result_im[SHIFT_FORWARD-1:0];
  wire                    tie_inv_re  = ~|result_re[SHIFT_INVERSE-1:0];
  wire                    tie_inv_im  = ~|result_im[SHIFT_INVERSE-1:0];
  wire [RESULT_WIDTH-1:0] rounded_re  = inverse_m2 ? {inverse_re[RESULT_WIDTH-1:1], inverse_re[0] & ~tie_inv_re}
                                                   : {forward_re[RESULT_WIDTH-1:1], forward_re[0] & ~tie_fwd_re};
  wire [RESULT_WIDTH-1:0] rounded_im  = inverse_m2 ? {inverse_im[RESULT_WIDTH-1:1], inverse_im[0] & ~tie_inv_im}
                                                   : {forward_im[RESULT_WIDTH-1:1], forward_im[0] & ~tie_fwd_im};

  // RESULT REGISTERS
  generate
    if (SPLIT) begin : g_split_out
      wire [PRODUCT_WIDTH-1:0] mac_re0 = result_re[SHIFT_PRODUCT +: PRODUCT_WIDTH];
      wire [PRODUCT_WIDTH-1:0] mac_re1 = result_re1[SHIFT_PRODUCT +: PRODUCT_WIDTH];
      wire [PRODUCT_WIDTH-1:0] mac_im0 = result_im[SHIFT_PRODUCT +: PRODUCT_WIDTH];
      wire [PRODUCT_WIDTH-1:0] mac_im1 = result_im1[SHIFT_PRODUCT +: PRODUCT_WIDTH];

      reg [PRODUCT_WIDTH-1:0] out_re0_q;
      reg [PRODUCT_WIDTH-1:0] out_re1_q;
      reg [PRODUCT_WIDTH-1:0] out_im0_q;
      reg [PRODUCT_WIDTH-1:0] out_im1_q;

      // Transform results share the first register of each component.
      always @(posedge clk) begin
        out_re0_q <= mac_m2 ? {mac_re0[PRODUCT_WIDTH-1:1], mac_re0[0] & ~(~|result_re[SHIFT_PRODUCT-1:0])}
                            : {{(PRODUCT_WIDTH-RESULT_WIDTH){rounded_re[RESULT_WIDTH-1]}}, rounded_re};
        out_im0_q <= mac_m2 ? {mac_im0[PRODUCT_WIDTH-1:1], mac_im0[0] & ~(~|result_im[SHIFT_PRODUCT-1:0])}
                            : {{(PRODUCT_WIDTH-RESULT_WIDTH){rounded_im[RESULT_WIDTH-1]}}, rounded_im};
        out_re1_q <= {mac_re1[PRODUCT_WIDTH-1:1], mac_re1[0] & ~(~|result_re1[SHIFT_PRODUCT-1:0])};
        out_im1_q <= {mac_im1[PRODUCT_WIDTH-1:1], mac_im1[0] & ~(~|result_im1[SHIFT_PRODUCT-1:0])};
      end

      assign re          = out_re0_q[RESULT_WIDTH-1:0];
      assign im          = out_im0_q[RESULT_WIDTH-1:0];
      assign product_re0 = out_re0_q;
      assign product_re1 = out_re1_q;
      assign product_im0 = out_im0_q;
      assign product_im1 = out_im1_q;
    end else begin : g_joined_out
      reg [RESULT_WIDTH-1:0] out_re_q;
      reg [RESULT_WIDTH-1:0] out_im_q;

      always @(posedge clk) begin
        out_re_q <= rounded_re;
        out_im_q <= rounded_im;
      end

      assign re          = out_re_q;
      assign im          = out_im_q;
      assign product_re0 = {PRODUCT_WIDTH{1'b0}};
      assign product_re1 = {PRODUCT_WIDTH{1'b0}};
      assign product_im0 = {PRODUCT_WIDTH{1'b0}};
      assign product_im1 = {PRODUCT_WIDTH{1'b0}};
    end
  endgenerate

endmodule
