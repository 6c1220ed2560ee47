// Recombiner that forms the 64-bit results from both inverse halves and streams them out.
module epu_recombiner (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,
  output         done,
  output         rd_req,
  output         rd_poly,
  output [7:0]   rd_addr,
  input  [127:0] rd_data_lo,
  input  [127:0] rd_data_hi,
  output         res_tvalid,
  output [127:0] res_tdata,
  output         res_tlast,
  input          res_tready
);

  // The inverse output holds each half times 2^-24 with no fraction bits, so
  // the integer is the word shifted left and nothing is rounded here.
  localparam RECOMBINE_SHIFT = 24;
  localparam [10:0] BEATS = 11'd1024;
  localparam [3:0] DEPTH = 4'd8;

  // READ REQUESTS
  // Beat b reads word b mod 256 of polynomial b / 512, taking the real parts
  // in the first 256 beats and the imaginary parts in the next 256.
  reg        active;
  reg [10:0] request_count;
  reg [3:0]  request_pointer; // reads requested, modulo 16
  reg [3:0]  read_pointer;    // entries loaded into the port register, one cycle late
  reg        req_q;
  reg        poly_q;
  reg [7:0]  addr_q;
  reg        part_q;          // 0 real parts, 1 imaginary parts
  reg        last_q;

  wire [3:0] reserved = request_pointer - read_pointer;
  wire       request = active & (reserved < DEPTH);
  wire       final_request = request & (request_count == BEATS - 11'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      request_count   <= 11'd0;
      request_pointer <= 4'd0;
      req_q           <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (final_request)
        active <= 1'b0;
      if (start)
        request_count <= 11'd0;
      else if (request)
        request_count <= request_count + 11'd1;
      if (request)
        request_pointer <= request_pointer + 4'd1;
      req_q <= request;
    end
  end

  always @(posedge clk) begin
    if (request) begin
      poly_q <= request_count[9];
      part_q <= request_count[8];
      addr_q <= request_count[7:0];
      last_q <= final_request;
    end
  end

  assign rd_req = req_q;
  assign rd_poly = poly_q;
  assign rd_addr = addr_q;

  // READ LATENCY
  reg [1:0] wait_valid;
  reg [1:0] wait_part;
  reg [1:0] wait_last;

  always @(posedge clk) begin
    if (!rst_n)
      wait_valid <= 2'd0;
    else
      wait_valid <= {wait_valid[0], req_q};
  end

  always @(posedge clk) begin
    wait_part <= {wait_part[0], part_q};
    wait_last <= {wait_last[0], last_q};
  end

  // COMPONENT SELECT
  reg        pick_valid;
  reg        pick_last;
  reg [31:0] low_even;        // coefficient 2m, low half
  reg [31:0] low_odd;
  reg [31:0] high_even;
  reg [31:0] high_odd;

  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= wait_valid[1];
  end

  always @(posedge clk) begin
    if (wait_valid[1]) begin
      pick_last <= wait_last[1];
      low_even  <= wait_part[1] ? rd_data_lo[63:32] : rd_data_lo[31:0];
      low_odd   <= wait_part[1] ? rd_data_lo[127:96] : rd_data_lo[95:64];
      high_even <= wait_part[1] ? rd_data_hi[63:32] : rd_data_hi[31:0];
      high_odd  <= wait_part[1] ? rd_data_hi[127:96] : rd_data_hi[95:64];
    end
  end

  // LOW WORD OF THE SUM
  wire [63:0] low_even_wide = {{32{low_even[31]}}, low_even} << RECOMBINE_SHIFT;
  wire [63:0] low_odd_wide = {{32{low_odd[31]}}, low_odd} << RECOMBINE_SHIFT;
  wire [63:0] high_even_wide = {{32{high_even[31]}}, high_even} << (RECOMBINE_SHIFT + 32);
  wire [63:0] high_odd_wide = {{32{high_odd[31]}}, high_odd} << (RECOMBINE_SHIFT + 32);

  reg        add_valid;
  reg        add_last;
  reg [32:0] sum_even_low;    // with the carry into the upper word
  reg [32:0] sum_odd_low;
  reg [31:0] low_even_upper;
  reg [31:0] low_odd_upper;
  reg [31:0] high_even_upper;
  reg [31:0] high_odd_upper;

  always @(posedge clk) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= pick_valid;
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      add_last        <= pick_last;
      sum_even_low    <= {1'b0, low_even_wide[31:0]} + {1'b0, high_even_wide[31:0]};
      sum_odd_low     <= {1'b0, low_odd_wide[31:0]} + {1'b0, high_odd_wide[31:0]};
      low_even_upper  <= low_even_wide[63:32];
      low_odd_upper   <= low_odd_wide[63:32];
      high_even_upper <= high_even_wide[63:32];
      high_odd_upper  <= high_odd_wide[63:32];
    end
  end

  // UPPER WORD AND FIFO WRITE
  wire [31:0] sum_even_high = low_even_upper + high_even_upper + {31'd0, sum_even_low[32]};
  wire [31:0] sum_odd_high = low_odd_upper + high_odd_upper + {31'd0, sum_odd_low[32]};

  reg [128:0] entry0;
  reg [128:0] entry1;
  reg [128:0] entry2;
  reg [128:0] entry3;
  reg [128:0] entry4;
  reg [128:0] entry5;
  reg [128:0] entry6;
  reg [128:0] entry7;
  reg [3:0]   write_pointer;

  wire [128:0] entry_in = {add_last, sum_odd_high, sum_odd_low[31:0], sum_even_high, sum_even_low[31:0]};

  always @(posedge clk) begin
    if (add_valid & (write_pointer[2:0] == 3'd0))
      entry0 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd1))
      entry1 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd2))
      entry2 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd3))
      entry3 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd4))
      entry4 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd5))
      entry5 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd6))
      entry6 <= entry_in;
    if (add_valid & (write_pointer[2:0] == 3'd7))
      entry7 <= entry_in;
  end

  always @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 4'd0;
    else if (add_valid)
      write_pointer <= write_pointer + 4'd1;
  end

  // EAST EDGE REGISTERS
  // res_tready reaches only the port registers, the clock gate of the data
  // register and loaded_q, which keeps its fanout small within the input
  // budget. The read pointer follows one cycle later, so the next entry is
  // read_pointer + loaded_q.
  reg         out_valid;
  reg [127:0] out_data;
  reg         out_last;
  reg         loaded_q;
  reg         done_q;
  reg [128:0] next_entry;
  wire        out_clk;

  wire [3:0] next_pointer = read_pointer + {3'd0, loaded_q};
  wire       next_valid = (write_pointer != next_pointer);
  wire       out_free = ~out_valid | res_tready;

  always @(*) begin
    case (next_pointer[2:0])
      3'd0:    next_entry = entry0;
      3'd1:    next_entry = entry1;
      3'd2:    next_entry = entry2;
      3'd3:    next_entry = entry3;
      3'd4:    next_entry = entry4;
      3'd5:    next_entry = entry5;
      3'd6:    next_entry = entry6;
      default: next_entry = entry7;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      loaded_q     <= 1'b0;
      read_pointer <= 4'd0;
      done_q       <= 1'b0;
    end else begin
      out_valid    <= (out_valid & ~res_tready) | next_valid;
      loaded_q     <= out_free & next_valid;
      read_pointer <= next_pointer;
      done_q       <= out_valid & res_tready & out_last;
    end
  end

  epu_clock_gate u_east_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (out_free),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= next_entry[127:0];
  end

  always @(posedge out_clk) begin
    if (!rst_n)
      out_last <= 1'b0;
    else
      out_last <= next_valid & next_entry[128];
  end

  assign res_tvalid = out_valid & rst_n;
  assign res_tdata = out_data;
  assign res_tlast = out_last;
  assign done = done_q;

endmodule
