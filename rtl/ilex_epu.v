// Split-FFT external-product engine, top level.
module ilex_epu #(
  parameter LANES = 2
) (
  input          core_clk,
  input          core_rst_n,
  input          fab_clk,
  input          ahb_hresetn,

  // AHB-LITE
  input          ahb_hsel,
  input  [15:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]   ahb_hburst,      // accepted and ignored
  input  [3:0]   ahb_hprot,       // accepted and ignored
  input  [31:0]  ahb_hwdata,      // registers hold at most 24 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  output         irq,

  // KEY STREAM
  input          key_valid,
  input  [127:0] key_data,
  input          key_last,
  output         key_ready,

  // CIPHERTEXT STREAM
  input          ct_tvalid,
  input  [127:0] ct_tdata,
  input          ct_tlast,
  output         ct_tready,

  // RESULT STREAM
  output         res_tvalid,
  output [127:0] res_tdata,
  output         res_tlast,
  input          res_tready,

  // TEST
  input          scan_en,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,         // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // CORE RESET
  wire core_rst_sync_n;

  epu_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // SEQUENCER
  wire               run;
  wire               decomp_enable;
  wire               decomp_start;
  wire               decomp_done;
  wire [LANES-1:0]   job_start;
  wire [LANES-1:0]   job_inverse;
  wire [3*LANES-1:0] job_bank;
  wire [LANES-1:0]   job_busy;
  wire [LANES-1:0]   job_done;
  wire [LANES-1:0]   mac_start;
  wire [LANES-1:0]   mac_stop;
  wire [LANES-1:0]   mac_ready;
  wire               mac_go;
  wire               mac_done;
  wire               recomb_start;
  wire               recomb_done;
  wire               core_idle;
  wire               product_done;

  epu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .decomp_enable (decomp_enable),
    .decomp_start  (decomp_start),
    .decomp_done   (decomp_done),
    .job_start     (job_start),
    .job_inverse   (job_inverse),
    .job_bank      (job_bank),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .mac_start     (mac_start),
    .mac_stop      (mac_stop),
    .mac_ready     (mac_ready),
    .mac_go        (mac_go),
    .mac_done      (mac_done),
    .recomb_start  (recomb_start),
    .recomb_done   (recomb_done),
    .core_idle     (core_idle),
    .product_done  (product_done)
  );

  // DECOMPOSER
  wire         ct_marker_error;
  wire [3:0]   dig_we;
  wire [7:0]   dig_addr;
  wire [255:0] dig_wdata;

  epu_decomposer u_decomposer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ct_tvalid     (ct_tvalid),
    .ct_tdata      (ct_tdata),
    .ct_tlast      (ct_tlast),
    .ct_tready     (ct_tready),
    .enable        (decomp_enable),
    .product_start (decomp_start),
    .done          (decomp_done),
    .marker_error  (ct_marker_error),
    .dig_we        (dig_we),
    .dig_addr      (dig_addr),
    .dig_wdata     (dig_wdata)
  );

  // KEY INGRESS
  wire                 key_marker_error;
  wire [LANES-1:0]     key_lane_valid;
  wire [64*LANES-1:0]  key_lane_word;
  wire [2*LANES-1:0]   key_lane_term;
  wire [LANES-1:0]     key_lane_first;
  wire [LANES-1:0]     key_lane_final;
  wire [9*LANES-1:0]   key_lane_bin;
  wire [2*LANES-1:0]   key_lane_group;

  epu_key_ingress #(
    .LANES (LANES)
  ) u_key_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_last     (key_last),
    .key_ready    (key_ready),
    .mac_go       (mac_go),
    .marker_error (key_marker_error),
    .lane_valid   (key_lane_valid),
    .lane_word    (key_lane_word),
    .lane_term    (key_lane_term),
    .lane_first   (key_lane_first),
    .lane_final   (key_lane_final),
    .lane_bin     (key_lane_bin),
    .lane_group   (key_lane_group)
  );

  // LANES
  wire [LANES-1:0]     lane_req;
  wire [LANES-1:0]     lane_write;
  wire [3*LANES-1:0]   lane_sel;
  wire [8*LANES-1:0]   lane_addr;
  wire [128*LANES-1:0] lane_wdata;
  wire [128*LANES-1:0] lane_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LANES-1:0]     part_valid;  // lane 2 idles in MAC
  wire [48*LANES-1:0]  part_re;
  wire [48*LANES-1:0]  part_im;
  wire [9*LANES-1:0]   part_bin;    // the combiner tags groups by lane 0
  wire [2*LANES-1:0]   part_group;
  wire [96*LANES-1:0]  tbl_rdata;   // lane 0 answers table reads
  /* verilator lint_on UNUSEDSIGNAL */
  wire [LANES-1:0]     tbl_req;
  wire                 tbl_write;
  wire                 tbl_sel;
  wire [7:0]           tbl_addr;
  wire [95:0]          tbl_wdata;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      epu_lane #(
        .LANE  (lane),
        .LANES (LANES)
      ) u_lane (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .job_start   (job_start[lane]),
        .job_inverse (job_inverse[lane]),
        .job_bank    (job_bank[3*lane+:3]),
        .job_busy    (job_busy[lane]),
        .job_done    (job_done[lane]),
        .bank_req    (lane_req[lane]),
        .bank_write  (lane_write[lane]),
        .bank_sel    (lane_sel[3*lane+:3]),
        .bank_addr   (lane_addr[8*lane+:8]),
        .bank_wdata  (lane_wdata[128*lane+:128]),
        .bank_rdata  (lane_rdata[128*lane+:128]),
        .mac_start   (mac_start[lane]),
        .mac_ready   (mac_ready[lane]),
        .key_valid   (key_lane_valid[lane]),
        .key_word    (key_lane_word[64*lane+:64]),
        .key_term    (key_lane_term[2*lane+:2]),
        .key_first   (key_lane_first[lane]),
        .key_final   (key_lane_final[lane]),
        .key_bin     (key_lane_bin[9*lane+:9]),
        .key_group   (key_lane_group[2*lane+:2]),
        .part_valid  (part_valid[lane]),
        .part_re     (part_re[48*lane+:48]),
        .part_im     (part_im[48*lane+:48]),
        .part_bin    (part_bin[9*lane+:9]),
        .part_group  (part_group[2*lane+:2]),
        .mac_stop    (mac_stop[lane]),
        .tbl_req     (tbl_req[lane]),
        .tbl_write   (tbl_write),
        .tbl_sel     (tbl_sel),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_rdata   (tbl_rdata[96*lane+:96])
      );
    end
  endgenerate

  // MAC COMBINER
  wire         second_valid;
  wire [47:0]  second_re;
  wire [47:0]  second_im;

  generate
    if (LANES > 1) begin : g_second
      assign second_valid = part_valid[1];
      assign second_re    = part_re[95:48];
      assign second_im    = part_im[95:48];
    end else begin : g_single
      assign second_valid = 1'b0;
      assign second_re    = 48'd0;
      assign second_im    = 48'd0;
    end
  endgenerate

  wire         comb_req;
  wire [1:0]   comb_group;
  wire [7:0]   comb_addr;
  wire [127:0] comb_wdata;

  epu_mac_combine u_mac_combine (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .part_valid0 (part_valid[0]),
    .part_re0    (part_re[47:0]),
    .part_im0    (part_im[47:0]),
    .part_bin0   (part_bin[8:0]),
    .part_group0 (part_group[1:0]),
    .part_valid1 (second_valid),
    .part_re1    (second_re),
    .part_im1    (second_im),
    .wr_req      (comb_req),
    .wr_group    (comb_group),
    .wr_addr     (comb_addr),
    .wr_data     (comb_wdata),
    .done        (mac_done)
  );

  // RECOMBINER
  wire         rec_req;
  wire         rec_poly;
  wire [7:0]   rec_addr;
  wire [127:0] rec_rdata_lo;
  wire [127:0] rec_rdata_hi;

  epu_recombiner u_recombiner (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (recomb_start),
    .done       (recomb_done),
    .rd_req     (rec_req),
    .rd_poly    (rec_poly),
    .rd_addr    (rec_addr),
    .rd_data_lo (rec_rdata_lo),
    .rd_data_hi (rec_rdata_hi),
    .res_tvalid (res_tvalid),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tready (res_tready)
  );

  // SPECTRUM BANKS
  epu_bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .lane_req     (lane_req),
    .lane_write   (lane_write),
    .lane_sel     (lane_sel),
    .lane_addr    (lane_addr),
    .lane_wdata   (lane_wdata),
    .lane_rdata   (lane_rdata),
    .dig_we       (dig_we),
    .dig_addr     (dig_addr),
    .dig_wdata    (dig_wdata),
    .comb_req     (comb_req),
    .comb_group   (comb_group),
    .comb_addr    (comb_addr),
    .comb_wdata   (comb_wdata),
    .rec_req      (rec_req),
    .rec_poly     (rec_poly),
    .rec_addr     (rec_addr),
    .rec_rdata_lo (rec_rdata_lo),
    .rec_rdata_hi (rec_rdata_hi)
  );

  // AHB SLAVE
  wire         fabric_run;
  wire [3:1]   status_flags;
  wire         cross_start;
  wire [108:0] cross_request;
  wire         cross_done;
  wire         cross_failed;
  wire [96:0]  cross_response;

  epu_ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (ahb_hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata[23:0]),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .irq            (irq),
    .run            (fabric_run),
    .core_status    (status_flags),
    .cross_start    (cross_start),
    .cross_request  (cross_request),
    .cross_done     (cross_done),
    .cross_failed   (cross_failed),
    .cross_response (cross_response)
  );

  // CLOCK CROSSING
  wire         core_request_valid;
  wire [108:0] core_request;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         cross_busy;      // the slave keeps its own transfer state
  /* verilator lint_on UNUSEDSIGNAL */
  wire         core_response_valid;
  wire [96:0]  core_response;

  epu_cdc_handshake #(
    .REQUEST_WIDTH  (109),
    .RESPONSE_WIDTH (97)
  ) u_cdc (
    .fab_clk             (fab_clk),
    .fab_rst_n           (ahb_hresetn),
    .start               (cross_start),
    .request             (cross_request),
    .busy                (cross_busy),
    .done                (cross_done),
    .failed              (cross_failed),
    .response            (cross_response),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .core_request_valid  (core_request_valid),
    .core_request        (core_request),
    .core_response_valid (core_response_valid),
    .core_response       (core_response)
  );

  // CORE REGISTERS
  epu_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .request_valid    (core_request_valid),
    .request          (core_request),
    .response_valid   (core_response_valid),
    .response         (core_response),
    .fabric_run       (fabric_run),
    .run              (run),
    .core_idle        (core_idle),
    .ct_marker_error  (ct_marker_error),
    .key_marker_error (key_marker_error),
    .product_done     (product_done),
    .status_flags     (status_flags),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata[95:0])
  );

endmodule
