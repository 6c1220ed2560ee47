// MAC accumulator: both rounded products of a component join the running sum in one carry-save add.
module epu_mac_acc (
  input         clk,
  input         data_clk,
  input         rst_n,
  input         valid,
  input  [3:0]  first,         // four copies, each clearing a quarter of the sums
  input         last,
  input  [8:0]  bin,
  input  [1:0]  group,
  input  [47:0] product_re0,
  input  [47:0] product_re1,
  input  [47:0] product_im0,
  input  [47:0] product_im1,
  output        part_valid,
  output [47:0] part_re,
  output [47:0] part_im,
  output [8:0]  part_bin,
  output [1:0]  part_group
);

  reg [47:0] acc_re;
  reg [47:0] acc_im;
  reg [8:0]  bin_q;
  reg [1:0]  group_q;
  reg        part_valid_q;

  // CARRY-SAVE STEP
  wire [47:0] restart  = {{12{first[3]}}, {12{first[2]}}, {12{first[1]}}, {12{first[0]}}};
  wire [47:0] base_re  = acc_re & ~restart;
  wire [47:0] base_im  = acc_im & ~restart;
  wire [47:0] save_re  = base_re ^ product_re0 ^ product_re1;
  wire [47:0] save_im  = base_im ^ product_im0 ^ product_im1;
  wire [47:0] carry_re = ((base_re & product_re0) | (base_re & product_re1) | (product_re0 & product_re1)) << 1;
  wire [47:0] carry_im = ((base_im & product_im0) | (base_im & product_im1) | (product_im0 & product_im1)) << 1;

  // ACCUMULATOR
  always @(posedge data_clk) begin
    if (valid) begin
      acc_re <= save_re + carry_re;
      acc_im <= save_im + carry_im;
    end
    if (valid & last) begin
      bin_q   <= bin;
      group_q <= group;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      part_valid_q <= 1'b0;
    else
      part_valid_q <= valid & last;
  end

  assign part_valid = part_valid_q;
  assign part_re    = acc_re;
  assign part_im    = acc_im;
  assign part_bin   = bin_q;
  assign part_group = group_q;

endmodule
