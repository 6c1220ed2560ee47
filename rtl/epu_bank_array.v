// Eight spectrum banks with their request and read-data multiplexers.
module epu_bank_array #(
  parameter LANES = 2
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input  [LANES-1:0]     lane_req,
  input  [LANES-1:0]     lane_write,
  input  [3*LANES-1:0]   lane_sel,
  input  [8*LANES-1:0]   lane_addr,
  input  [128*LANES-1:0] lane_wdata,
  output [128*LANES-1:0] lane_rdata,
  input  [3:0]           dig_we,
  input  [7:0]           dig_addr,
  input  [255:0]         dig_wdata,
  input                  comb_req,
  input  [1:0]           comb_group,
  input  [7:0]           comb_addr,
  input  [127:0]         comb_wdata,
  input                  rec_req,
  input                  rec_poly,
  input  [7:0]           rec_addr,
  output [127:0]         rec_rdata_lo,
  output [127:0]         rec_rdata_hi
);

  // Bank b is wired to lane L only at three lanes or where b mod LANES equals L.
  function [8*LANES-1:0] reach_table;
    input integer lanes;
    integer bank;
    integer lane;
    begin
      for (bank = 0; bank < 8; bank = bank + 1)
        for (lane = 0; lane < lanes; lane = lane + 1)
          reach_table[LANES*bank+lane] = (lanes == 3) || (bank % lanes == lane);
    end
  endfunction

  localparam [8*LANES-1:0] REACH = reach_table(LANES);

  wire [1023:0] bank_rdata;

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      localparam [2:0] INDEX = bank;

      reg         req;
      reg         write;
      reg [7:0]   addr;
      reg [127:0] wdata;
      integer     lane;

      // One requester at a time by the schedule, so an AND-OR multiplexer is enough
      always @* begin
        req   = 1'b0;
        write = 1'b0;
        addr  = 8'd0;
        wdata = 128'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (REACH[LANES*bank+lane] && lane_req[lane] && lane_sel[3*lane+:3] == INDEX) begin
            req   = 1'b1;
            write = write | lane_write[lane];
            addr  = addr | lane_addr[8*lane+:8];
            wdata = wdata | lane_wdata[128*lane+:128];
          end
        end
        if (bank < 4) begin
          if (dig_we[bank % 4]) begin
            req   = 1'b1;
            write = 1'b1;
            addr  = addr | dig_addr;
            wdata = wdata | dig_wdata[128*(bank%2)+:128];
          end
        end else begin
          if (comb_req && {1'b1, comb_group} == INDEX) begin
            req   = 1'b1;
            write = 1'b1;
            addr  = addr | comb_addr;
            wdata = wdata | comb_wdata;
          end
          if (rec_req && {1'b1, rec_poly} == INDEX[2:1]) begin
            req  = 1'b1;
            addr = addr | rec_addr;
          end
        end
      end

      epu_sram_256x128 u_sram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (req),
        .write   (write),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (bank_rdata[128*bank+:128])
      );
    end
  endgenerate

  // LANE READ DATA
  // The wrapper holds its read data until the next read, so the select of the
  // last read, two cycles old, picks the word.
  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_read
      reg [2:0]   select_d1;
      reg [2:0]   select_d2;
      reg [127:0] digit_rdata;
      reg [127:0] result_pick;
      integer     source;

      always @(posedge clk) begin
        if (!rst_n) begin
          select_d1 <= 3'd0;
          select_d2 <= 3'd0;
        end else begin
          if (lane_req[lane_index] && !lane_write[lane_index])
            select_d1 <= lane_sel[3*lane_index+:3];
          select_d2 <= select_d1;
        end
      end

      always @* begin
        digit_rdata = 128'd0;
        result_pick = 128'd0;
        for (source = 0; source < 8; source = source + 1) begin
          if (REACH[LANES*source+lane_index] && select_d2 == source[2:0]) begin
            if (source < 4)
              digit_rdata = digit_rdata | bank_rdata[128*source+:128];
            else
              result_pick = result_pick | bank_rdata[128*source+:128];
          end
        end
      end

      // The result banks are merged on a net of their own, so that this
      // merge is placed in the result channel and only one word a lane
      // crosses the digit and result columns.
      (* keep *) wire [127:0] result_rdata = result_pick;

      assign lane_rdata[128*lane_index+:128] = digit_rdata | result_rdata;
    end
  endgenerate

  // RECOMBINER READ DATA
  reg poly_d1;
  reg poly_d2;

  always @(posedge clk) begin
    if (!rst_n) begin
      poly_d1 <= 1'b0;
      poly_d2 <= 1'b0;
    end else begin
      if (rec_req)
        poly_d1 <= rec_poly;
      poly_d2 <= poly_d1;
    end
  end

  assign rec_rdata_lo = poly_d2 ? bank_rdata[128*6+:128] : bank_rdata[128*4+:128];
  assign rec_rdata_hi = poly_d2 ? bank_rdata[128*7+:128] : bank_rdata[128*5+:128];

endmodule
