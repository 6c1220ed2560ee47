// MAC accumulator: a carry-save pair per component takes both rounded products each cycle and is resolved once per group.
module epu_mac_acc (
  input         clk,
  input         data_clk,
  input         rst_n,
  input         valid,
  input  [3:0]  first,         // four copies, each clearing a quarter of the pairs
  input         last,
  input  [8:0]  bin,
  input  [1:0]  group,
  input  [47:0] product_re0,
  input  [47:0] product_re1,   // negated in the multiplier, so both products are added
  input  [47:0] product_im0,
  input  [47:0] product_im1,
  output        part_valid,
  output [47:0] part_re,
  output [47:0] part_im,
  output [8:0]  part_bin,
  output [1:0]  part_group
);

  reg [47:0] sum_re;
  reg [47:0] sum_im;
  reg [47:2] carry_re;          // bits 1 and 0 of the carry are always zero, so they get no flops
  reg [47:2] carry_im;
  reg [8:0]  bin_q;
  reg [1:0]  group_q;
  reg        resolve;
  reg [47:0] part_re_q;
  reg [47:0] part_im_q;
  reg [8:0]  part_bin_q;
  reg [1:0]  part_group_q;
  reg        part_valid_q;

  // RESTART
  wire [47:0] restart       = {{12{first[3]}}, {12{first[2]}}, {12{first[1]}}, {12{first[0]}}};
  wire [47:0] held_sum_re   = sum_re & ~restart;
  wire [47:0] held_sum_im   = sum_im & ~restart;
  wire [47:0] held_carry_re = {carry_re & ~restart[47:2], 2'b00};
  wire [47:0] held_carry_im = {carry_im & ~restart[47:2], 2'b00};

  // 4:2 COMPRESSION
  wire [47:0] mid_sum_re   = held_sum_re ^ product_re0 ^ product_re1;
  wire [47:0] mid_sum_im   = held_sum_im ^ product_im0 ^ product_im1;
  wire [46:0] mid_major_re = (held_sum_re[46:0] & product_re0[46:0]) | (held_sum_re[46:0] & product_re1[46:0])
                           | (product_re0[46:0] & product_re1[46:0]);
  wire [46:0] mid_major_im = (held_sum_im[46:0] & product_im0[46:0]) | (held_sum_im[46:0] & product_im1[46:0])
                           | (product_im0[46:0] & product_im1[46:0]);
  wire [47:0] mid_carry_re = {mid_major_re, 1'b0};
  wire [47:0] mid_carry_im = {mid_major_im, 1'b0};
  wire [47:0] next_sum_re  = mid_sum_re ^ mid_carry_re ^ held_carry_re;
  wire [47:0] next_sum_im  = mid_sum_im ^ mid_carry_im ^ held_carry_im;
  wire [46:1] out_major_re = (mid_sum_re[46:1] & mid_carry_re[46:1]) | (mid_sum_re[46:1] & held_carry_re[46:1])
                           | (mid_carry_re[46:1] & held_carry_re[46:1]);
  wire [46:1] out_major_im = (mid_sum_im[46:1] & mid_carry_im[46:1]) | (mid_sum_im[46:1] & held_carry_im[46:1])
                           | (mid_carry_im[46:1] & held_carry_im[46:1]);

  // CARRY-SAVE PAIRS
  always @(posedge data_clk) begin
    if (valid) begin
      sum_re   <= next_sum_re;
      sum_im   <= next_sum_im;
      carry_re <= out_major_re;
      carry_im <= out_major_im;
    end
    if (valid & last) begin
      bin_q   <= bin;
      group_q <= group;
    end
  end

  // RESOLUTION
  // The MAC phase lasts until the combiner has written the last group, so data_clk still runs here.
  always @(posedge data_clk) begin
    if (resolve) begin
      part_re_q    <= sum_re + {carry_re, 2'b00};
      part_im_q    <= sum_im + {carry_im, 2'b00};
      part_bin_q   <= bin_q;
      part_group_q <= group_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      resolve      <= 1'b0;
      part_valid_q <= 1'b0;
    end else begin
      resolve      <= valid & last;
      part_valid_q <= resolve;
    end
  end

  assign part_valid = part_valid_q;
  assign part_re    = part_re_q;
  assign part_im    = part_im_q;
  assign part_bin   = part_bin_q;
  assign part_group = part_group_q;

endmodule
