// FFT lane: forward and inverse transforms, MAC products and its own scratch and factor tables.
module epu_lane #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // TRANSFORM JOB
  input          job_start,
  input          job_inverse,
  input  [2:0]   job_bank,
  output         job_busy,
  output         job_done,

  // BANK PORT
  output         bank_req,
  output         bank_write,
  output [2:0]   bank_sel,
  output [7:0]   bank_addr,
  output [127:0] bank_wdata,
  input  [127:0] bank_rdata,

  // MAC
  input          mac_start,
  output         mac_ready,
  input          key_valid,
  input  [63:0]  key_word,
  input  [1:0]   key_term,
  input          key_first,
  input          key_final,
  input  [8:0]   key_bin,
  input  [1:0]   key_group,
  output         part_valid,
  output [47:0]  part_re,
  output [47:0]  part_im,
  output [8:0]   part_bin,
  output [1:0]   part_group,
  input          mac_stop,

  // TABLE PORT
  input          tbl_req,
  input          tbl_write,
  input          tbl_sel,
  input  [7:0]   tbl_addr,
  input  [95:0]  tbl_wdata,
  output [95:0]  tbl_rdata
);

  // ARITHMETIC CONSTANTS
  localparam DIGIT_BITS       = 12;
  localparam DIGIT_SHIFT      = 18;
  localparam FACTOR_FRAC      = 22;
  localparam FORWARD_SHIFT    = 1;      // every forward pass
  localparam INVERSE_SHIFT_1  = 1;
  localparam INVERSE_SHIFT_2  = 0;      // passes 2 to 7
  localparam INVERSE_SHIFT_8  = 0;
  localparam ROTATOR_CONSTANT = 11863283;
  localparam ROTATOR_SHIFT    = 24;
  localparam PRODUCT_SHIFT    = 16;

  localparam SLOTS     = (LANES == 1) ? 4 : 2;
  localparam SLOT_BITS = (LANES == 1) ? 2 : 1;

  localparam [31:0] FACTOR_ONE = 32'd1 << FACTOR_FRAC;
  localparam [1:0]  BY_ONE     = 2'd0;
  localparam [1:0]  BY_MINUS_I = 2'd1;
  localparam [1:0]  BY_PLUS_I  = 2'd2;

  // CONTROL
  wire       idle;
  wire       running;
  wire       mac_mode;
  wire       read_scratch;
  wire       inverse;
  wire       pass_fold;
  wire       pass_forward2;
  wire       pass_forward4;
  wire       pass_inverse4;
  wire       pass_inverse2;
  wire       pass_untwist;
  wire       hold_a_load;
  wire       hold_b_load;
  wire       hold_c_load;
  wire       element_high;
  wire       fold_first;
  wire       pair_odd;
  wire       collect_odd;
  wire       fill;
  wire       fill_parity;
  wire [1:0] fill_slot;
  wire       scratch_req;
  wire       scratch_write;
  wire [7:0] scratch_addr;
  wire       twiddle_req;
  wire [7:0] twiddle_addr;
  wire       twist_req;
  wire [7:0] twist_addr;

  epu_lane_ctrl #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_inverse   (job_inverse),
    .job_bank      (job_bank),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .mac_start     (mac_start),
    .mac_stop      (mac_stop),
    .mac_ready     (mac_ready),
    .key_valid     (key_valid),
    .key_bin       (key_bin),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_sel      (bank_sel),
    .bank_addr     (bank_addr),
    .scratch_req   (scratch_req),
    .scratch_write (scratch_write),
    .scratch_addr  (scratch_addr),
    .twiddle_req   (twiddle_req),
    .twiddle_addr  (twiddle_addr),
    .twist_req     (twist_req),
    .twist_addr    (twist_addr),
    .idle          (idle),
    .running       (running),
    .mac_phase     (mac_mode),
    .read_scratch  (read_scratch),
    .inverse       (inverse),
    .pass_fold     (pass_fold),
    .pass_forward2 (pass_forward2),
    .pass_forward4 (pass_forward4),
    .pass_inverse4 (pass_inverse4),
    .pass_inverse2 (pass_inverse2),
    .pass_untwist  (pass_untwist),
    .hold_a_load   (hold_a_load),
    .hold_b_load   (hold_b_load),
    .hold_c_load   (hold_c_load),
    .element_high  (element_high),
    .fold_first    (fold_first),
    .pair_odd      (pair_odd),
    .collect_odd   (collect_odd),
    .fill          (fill),
    .fill_parity   (fill_parity),
    .fill_slot     (fill_slot)
  );

  // MAC TAGS
  reg [3:0] mac_valid;
  reg [2:0] mac_first;
  reg [3:0] mac_restart;
  reg [3:0] mac_last;
  reg [8:0] mac_bin   [0:3];
  reg [1:0] mac_group [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      mac_valid   <= 4'd0;
      mac_first   <= 3'd0;
      mac_restart <= 4'd0;
      mac_last    <= 4'd0;
    end else begin
      mac_valid   <= {mac_valid[2:0], key_valid & mac_mode};
      mac_first   <= {mac_first[1:0], key_first};
      mac_restart <= {4{mac_first[2]}};
      mac_last    <= {mac_last[2:0], key_final};
    end
  end

  // CLOCK GATE
  // Datapath registers run only during a job, a MAC phase or while MAC products drain.
  wire data_clk;

  epu_clock_gate u_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (running | (|mac_valid)),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    mac_bin[0]   <= key_bin;
    mac_bin[1]   <= mac_bin[0];
    mac_bin[2]   <= mac_bin[1];
    mac_bin[3]   <= mac_bin[2];
    mac_group[0] <= key_group;
    mac_group[1] <= mac_group[0];
    mac_group[2] <= mac_group[1];
    mac_group[3] <= mac_group[2];
  end

  // SCRATCH AND FACTOR TABLES
  wire [127:0] scratch_rdata;
  wire [127:0] twist_rdata;
  wire [63:0]  twiddle_rdata;
  reg  [127:0] write_data;
  wire         table_twiddle = idle & tbl_req & ~tbl_sel;
  wire         table_twist   = idle & tbl_req & tbl_sel;

  epu_sram_256x128 u_scratch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (scratch_req),
    .write   (scratch_write),
    .addr    (scratch_addr),
    .wdata   (write_data),
    .rdata   (scratch_rdata)
  );

  epu_sram_256x128 u_twist (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (twist_req | table_twist),
    .write   (table_twist & tbl_write),
    .addr    (table_twist ? tbl_addr : twist_addr),
    .wdata   ({32'd0, tbl_wdata}),
    .rdata   (twist_rdata)
  );

  epu_sram_256x64 u_twiddle (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (twiddle_req | table_twiddle),
    .write   (table_twiddle & tbl_write),
    .addr    (table_twiddle ? tbl_addr : twiddle_addr),
    .wdata   ({16'd0, tbl_wdata[47:0]}),
    .rdata   (twiddle_rdata)
  );

  // Table reads return two cycles later, so the select follows them.
  reg [1:0] table_sel_pipe;

  always @(posedge clk) begin
    if (!rst_n)
      table_sel_pipe <= 2'd0;
    else
      table_sel_pipe <= {table_sel_pipe[0], tbl_sel};
  end

  assign tbl_rdata  = table_sel_pipe[1] ? twist_rdata[95:0] : {48'd0, twiddle_rdata[47:0]};
  assign bank_wdata = write_data;

  // READ REGISTER AND WORD HOLDS
  reg [127:0] read_q;
  reg [127:0] hold_a;
  reg [127:0] hold_b;
  reg [47:0]  hold_c;

  always @(posedge data_clk) begin
    read_q <= read_scratch ? scratch_rdata : bank_rdata;
    if (hold_a_load)
      hold_a <= read_q;
    if (hold_b_load)
      hold_b <= read_q;
    if (hold_c_load)
      hold_c <= {read_q[107:96], read_q[75:64], read_q[43:32], read_q[11:0]};
  end

  // FOLD GATHER
  // A fold element needs digit r of four words, so digits 1 to 3 wait here while the next four words arrive.
  reg [35:0] drain_a;
  reg [35:0] drain_b;
  reg [35:0] drain_c;
  reg [35:0] drain_d;

  wire [47:0] digits_a = {hold_a[107:96], hold_a[75:64], hold_a[43:32], hold_a[11:0]};
  wire [47:0] digits_b = {hold_b[107:96], hold_b[75:64], hold_b[43:32], hold_b[11:0]};
  wire [47:0] digits_d = {read_q[107:96], read_q[75:64], read_q[43:32], read_q[11:0]};

  always @(posedge data_clk) begin
    if (fold_first) begin
      drain_a <= digits_a[47:12];
      drain_b <= digits_b[47:12];
      drain_c <= hold_c[47:12];
      drain_d <= digits_d[47:12];
    end else begin
      drain_a <= {12'd0, drain_a[35:12]};
      drain_b <= {12'd0, drain_b[35:12]};
      drain_c <= {12'd0, drain_c[35:12]};
      drain_d <= {12'd0, drain_d[35:12]};
    end
  end

  wire [DIGIT_BITS-1:0] digit_lower_re = fold_first ? digits_a[11:0] : drain_a[11:0];
  wire [DIGIT_BITS-1:0] digit_lower_im = fold_first ? hold_c[11:0]   : drain_c[11:0];
  wire [DIGIT_BITS-1:0] digit_upper_re = fold_first ? digits_b[11:0] : drain_b[11:0];
  wire [DIGIT_BITS-1:0] digit_upper_im = fold_first ? digits_d[11:0] : drain_d[11:0];

  function [31:0] scaled_digit;
    input [DIGIT_BITS-1:0] digit;
    begin
      scaled_digit = {{(32-DIGIT_BITS-DIGIT_SHIFT){digit[DIGIT_BITS-1]}}, digit, {DIGIT_SHIFT{1'b0}}};
    end
  endfunction

  // ELEMENT SELECT
  reg [63:0] element_a;
  reg [63:0] element_b;

  always @(posedge data_clk) begin
    if (pass_fold) begin
      element_a <= {scaled_digit(digit_lower_im), scaled_digit(digit_lower_re)};
      element_b <= {scaled_digit(digit_upper_im), scaled_digit(digit_upper_re)};
    end else if (element_high) begin
      element_a <= pass_inverse4 ? hold_b[63:0] : hold_a[127:64];
      element_b <= hold_b[127:64];
    end else begin
      element_a <= hold_a[63:0];
      element_b <= pass_inverse4 ? hold_a[127:64] : read_q[63:0];
    end
  end

  // ROTATOR AND ITS BYPASS
  wire [63:0] sum_point;
  wire [63:0] difference_point;
  wire [31:0] rotated_re;
  wire [31:0] rotated_im;
  reg  [63:0] delay_1;
  reg  [63:0] delay_2;
  reg  [63:0] delay_3;

  epu_rotator #(
    .CONSTANT    (ROTATOR_CONSTANT),
    .SHIFT_PLUS  (ROTATOR_SHIFT),
    .SHIFT_MINUS (ROTATOR_SHIFT + INVERSE_SHIFT_8)
  ) u_rotator (
    .clk   (data_clk),
    .x_re  (pass_fold ? element_b[31:0] : difference_point[31:0]),
    .x_im  (pass_fold ? element_b[63:32] : difference_point[63:32]),
    .minus (~pass_fold),
    .re    (rotated_re),
    .im    (rotated_im)
  );

  always @(posedge data_clk) begin
    delay_1 <= pass_fold ? element_a : sum_point;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
  end

  // MAC DIGIT BUFFERS
  reg  [127:0] digit_words [0:2*SLOTS-1];
  wire [1:0]   term_slot = (LANES == 1) ? key_term : {1'b0, key_term[1]};
  wire [127:0] digit_word = digit_words[{key_bin[1], term_slot[SLOT_BITS-1:0]}];
  wire [63:0]  digit_point = key_bin[0] ? digit_word[127:64] : digit_word[63:0];

  always @(posedge data_clk) begin
    if (fill)
      digit_words[{fill_parity, fill_slot[SLOT_BITS-1:0]}] <= read_q;
  end

  // BUTTERFLY
  wire [32:0] bf_sum_re;
  wire [32:0] bf_sum_im;
  wire [32:0] bf_diff_re;
  wire [32:0] bf_diff_im;

  epu_butterfly u_butterfly (
    .clk         (data_clk),
    .a           (pass_fold ? delay_3 : element_a),
    .b           (pass_fold ? {rotated_im, rotated_re} : element_b),
    .bypass      (pass_inverse2 | pass_untwist),
    .load        (digit_point),
    .select_load (mac_mode),
    .sum_re      (bf_sum_re),
    .sum_im      (bf_sum_im),
    .diff_re     (bf_diff_re),
    .diff_im     (bf_diff_im)
  );

  // MULTIPLIERS
  wire        twisting   = pass_fold | pass_untwist;
  wire [31:0] lead_re    = mac_mode ? key_word[31:0] :
                           twisting ? {{8{twist_rdata[23]}}, twist_rdata[23:0]} : FACTOR_ONE;
  wire [31:0] lead_im    = mac_mode ? key_word[63:32] :
                           twisting ? {{8{twist_rdata[47]}}, twist_rdata[47:24]} : 32'd0;
  wire [23:0] twiddle_re = twisting ? twist_rdata[71:48] : twiddle_rdata[23:0];
  wire [23:0] twiddle_im = twisting ? twist_rdata[95:72] : twiddle_rdata[47:24];
  wire [33:0] lead_out_re;
  wire [33:0] lead_out_im;
  wire [33:0] twiddle_out_re;
  wire [33:0] twiddle_out_im;
  wire [47:0] product_re0;
  wire [47:0] product_re1;
  wire [47:0] product_im0;
  wire [47:0] product_im1;

  epu_cmul #(
    .POINT_WIDTH   (33),
    .FACTOR_WIDTH  (32),
    .SPLIT         (1),
    .RESULT_WIDTH  (34),
    .PRODUCT_WIDTH (48),
    .SHIFT_FORWARD (FACTOR_FRAC + FORWARD_SHIFT),
    .SHIFT_INVERSE (FACTOR_FRAC),
    .SHIFT_PRODUCT (PRODUCT_SHIFT),
    .TREE_WIDTH    (PRODUCT_SHIFT + 48)
  ) u_lead (
    .clk         (data_clk),
    .x_re        (bf_sum_re),
    .x_im        (bf_sum_im),
    .y_re        (lead_re),
    .y_im        (lead_im),
    .conj        (inverse & ~mac_mode),
    .inverse     (inverse),
    .mac         (mac_mode),
    .re          (lead_out_re),
    .im          (lead_out_im),
    .product_re0 (product_re0),
    .product_re1 (product_re1),
    .product_im0 (product_im0),
    .product_im1 (product_im1)
  );

  epu_cmul #(
    .POINT_WIDTH   (33),
    .FACTOR_WIDTH  (24),
    .SPLIT         (0),
    .RESULT_WIDTH  (34),
    .SHIFT_FORWARD (FACTOR_FRAC + FORWARD_SHIFT),
    .SHIFT_INVERSE (FACTOR_FRAC),
    .TREE_WIDTH    (FACTOR_FRAC + FORWARD_SHIFT + 34)
  ) u_twiddle_mul (
    .clk         (data_clk),
    .x_re        (bf_diff_re),
    .x_im        (bf_diff_im),
    .y_re        (twiddle_re),
    .y_im        (twiddle_im),
    .conj        (inverse),
    .inverse     (inverse),
    .mac         (1'b0),
    .re          (twiddle_out_re),
    .im          (twiddle_out_im),
    .product_re0 (),
    .product_re1 (),
    .product_im0 (),
    .product_im1 ()
  );

  // ACCUMULATOR
  epu_mac_acc u_acc (
    .clk         (clk),
    .data_clk    (data_clk),
    .rst_n       (rst_n),
    .valid       (mac_valid[3]),
    .first       (mac_restart),
    .last        (mac_last[3]),
    .bin         (mac_bin[3]),
    .group       (mac_group[3]),
    .product_re0 (product_re0),
    .product_re1 (product_re1),
    .product_im0 (product_im0),
    .product_im1 (product_im1),
    .part_valid  (part_valid),
    .part_re     (part_re),
    .part_im     (part_im),
    .part_bin    (part_bin),
    .part_group  (part_group)
  );

  // SECOND ADD/SUBTRACT STAGE
  // In the radix-4 passes the pairs arrive over two cycles, so two holds carry the first pair's halves.
  reg  [65:0] pair_hold_1;
  reg  [65:0] pair_hold_2;
  wire        radix4     = pass_forward4 | pass_inverse4;
  wire [65:0] bf_sum     = {bf_sum_im, bf_sum_re};
  wire [65:0] bf_diff    = {bf_diff_im, bf_diff_re};
  wire [65:0] pair_a     = pair_odd ? pair_hold_1 : pair_hold_2;
  wire [65:0] pair_b     = pair_odd ? bf_sum : pair_hold_1;
  wire [1:0]  pair_factor = pair_odd ? BY_ONE : pass_forward4 ? BY_MINUS_I : BY_PLUS_I;
  wire [1:0]  shift_sum  = pass_forward4 ? FORWARD_SHIFT[1:0] :
                           pass_inverse4 ? INVERSE_SHIFT_1[1:0] :
                           pass_untwist  ? INVERSE_SHIFT_8[1:0] : INVERSE_SHIFT_2[1:0];
  wire [1:0]  shift_difference = pass_untwist ? 2'd0 : shift_sum;

  always @(posedge data_clk) begin
    if (pair_odd) begin
      pair_hold_1 <= bf_diff;
    end else begin
      pair_hold_1 <= bf_sum;
      pair_hold_2 <= bf_diff;
    end
  end

  epu_addsub u_addsub (
    .clk              (data_clk),
    .a_re             (radix4 ? {pair_a[32], pair_a[32:0]} : lead_out_re),
    .a_im             (radix4 ? {pair_a[65], pair_a[65:33]} : lead_out_im),
    .b_re             (radix4 ? {pair_b[32], pair_b[32:0]} : twiddle_out_re),
    .b_im             (radix4 ? {pair_b[65], pair_b[65:33]} : twiddle_out_im),
    .factor           (radix4 ? pair_factor : BY_ONE),
    .shift_sum        (shift_sum),
    .shift_difference (shift_difference),
    .sum              (sum_point),
    .difference       (difference_point)
  );

  // WRITE COLLECTOR
  // Two elements give the low and high halves of two words, written on consecutive cycles.
  reg  [63:0]  low_p;
  reg  [63:0]  low_q;
  reg  [127:0] word_q;
  wire         dif = pass_fold | pass_forward2;
  wire [63:0]  point_p = dif ? {lead_out_im[31:0], lead_out_re[31:0]} :
                         pass_untwist ? delay_3 : sum_point;
  wire [63:0]  point_q = dif ? {twiddle_out_im[31:0], twiddle_out_re[31:0]} :
                         pass_untwist ? {rotated_im, rotated_re} : difference_point;

  always @(posedge data_clk) begin
    if (pass_forward4) begin
      write_data <= {difference_point, sum_point};
    end else if (collect_odd) begin
      write_data <= {point_p, low_p};
      word_q     <= {point_q, low_q};
    end else begin
      write_data <= word_q;
      low_p      <= point_p;
      low_q      <= point_q;
    end
  end

endmodule
