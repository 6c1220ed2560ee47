// MAC combiner that adds the lanes' partial sums and writes the result banks.
module epu_mac_combine (
  input          clk,
  input          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input          part_valid0,
  input  [47:0]  part_re0,
  input  [47:0]  part_im0,
  input  [8:0]   part_bin0,
  input  [1:0]   part_group0,
  input          part_valid1,
  input  [47:0]  part_re1,
  input  [47:0]  part_im1,
  output         wr_req,
  output [1:0]   wr_group,
  output [7:0]   wr_addr,
  output [127:0] wr_data,
  output         done
);

  // INPUT REGISTERS
  // Both lanes finish a group in the same cycle. Lane 1 is absent at one lane,
  // where lane 0 sums all four terms.
  reg        in_valid;
  reg [47:0] in_re0;
  reg [47:0] in_im0;
  reg [47:0] in_re1;
  reg [47:0] in_im1;
  reg [8:0]  in_bin;
  reg [1:0]  in_group;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= part_valid0;
  end

  always @(posedge clk) begin
    if (part_valid0) begin
      in_re0   <= part_re0;
      in_im0   <= part_im0;
      in_re1   <= part_valid1 ? part_re1 : 48'd0;
      in_im1   <= part_valid1 ? part_im1 : 48'd0;
      in_bin   <= part_bin0;
      in_group <= part_group0;
    end
  end

  // LANE SUM
  // The 48-bit add is split at bit 24 over two stages, and the second stage
  // also decides the rounding from the finished low half.
  reg        low_valid;
  reg [24:0] low_re;          // with the carry into bit 24
  reg [24:0] low_im;
  reg [23:0] upper_re0;
  reg [23:0] upper_re1;
  reg [23:0] upper_im0;
  reg [23:0] upper_im1;
  reg [8:0]  low_bin;
  reg [1:0]  low_group;

  always @(posedge clk) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else
      low_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      low_re    <= {1'b0, in_re0[23:0]} + {1'b0, in_re1[23:0]};
      low_im    <= {1'b0, in_im0[23:0]} + {1'b0, in_im1[23:0]};
      upper_re0 <= in_re0[47:24];
      upper_re1 <= in_re1[47:24];
      upper_im0 <= in_im0[47:24];
      upper_im1 <= in_im1[47:24];
      low_bin   <= in_bin;
      low_group <= in_group;
    end
  end

  // WRITE-BACK ROUNDING
  // Round half to even at bit 16. The scaling keeps the sum within 47 bits, so
  // the carry out of bit 47 is dropped.
  reg        sum_valid;
  reg [31:0] kept_re;
  reg [31:0] kept_im;
  reg        up_re;
  reg        up_im;
  reg [8:0]  sum_bin;
  reg [1:0]  sum_group;

  wire [23:0] high_re = upper_re0 + upper_re1 + {23'd0, low_re[24]};
  wire [23:0] high_im = upper_im0 + upper_im1 + {23'd0, low_im[24]};

  always @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= low_valid;
  end

  always @(posedge clk) begin
    if (low_valid) begin
      kept_re   <= {high_re, low_re[23:16]};
      kept_im   <= {high_im, low_im[23:16]};
      up_re     <= low_re[15] & ((low_re[14:0] != 15'd0) | low_re[16]);
      up_im     <= low_im[15] & ((low_im[14:0] != 15'd0) | low_im[16]);
      sum_bin   <= low_bin;
      sum_group <= low_group;
    end
  end

  wire [63:0] point = {kept_im + {31'd0, up_im}, kept_re + {31'd0, up_re}};

  // RESULT WORDS
  // Bin 2k of every group is held until bin 2k + 1 completes word k.
  reg [63:0]  hold0;
  reg [63:0]  hold1;
  reg [63:0]  hold2;
  reg [63:0]  hold3;
  reg         req_q;
  reg [1:0]   group_q;
  reg [7:0]   addr_q;
  reg [127:0] data_q;
  reg         done_q;

  wire hold_bin = sum_valid & ~sum_bin[0];

  always @(posedge clk) begin
    if (hold_bin & (sum_group == 2'd0))
      hold0 <= point;
    if (hold_bin & (sum_group == 2'd1))
      hold1 <= point;
    if (hold_bin & (sum_group == 2'd2))
      hold2 <= point;
    if (hold_bin & (sum_group == 2'd3))
      hold3 <= point;
  end

  reg [63:0] held;

  always @(*) begin
    case (sum_group)
      2'd0:    held = hold0;
      2'd1:    held = hold1;
      2'd2:    held = hold2;
      default: held = hold3;
    endcase
  end

  always @(posedge clk) begin
    if (sum_valid & sum_bin[0]) begin
      group_q <= sum_group;
      addr_q  <= sum_bin[8:1];
      data_q  <= {point, held};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_q  <= 1'b0;
      done_q <= 1'b0;
    end else begin
      req_q  <= sum_valid & sum_bin[0];
      done_q <= req_q & (group_q == 2'd3) & (addr_q == 8'd255);
    end
  end

  assign wr_req = req_q;
  assign wr_group = group_q;
  assign wr_addr = addr_q;
  assign wr_data = data_q;
  assign done = done_q;

endmodule
