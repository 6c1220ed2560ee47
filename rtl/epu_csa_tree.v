// Carry-save tree that compresses rows of equal width with full adders on whole rows.
module epu_csa_tree #(
  parameter WIDTH      = 64,
  parameter ROWS       = 8,
  parameter LEVELS     = 1,
  parameter REGISTERED = 0,                      // 1: register the output rows
  parameter [ROWS*WIDTH-1:0] KNOWN_IN = 0,        // input bits of a fixed value
  parameter [ROWS*WIDTH-1:0] VALUE_IN = 0
) (
  input                                       clk,
  input  [ROWS*WIDTH-1:0]                     rows_in,
  output [rows_after(ROWS, LEVELS)*WIDTH-1:0] rows_out
);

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

  function integer level_offset;
    input integer rows;
    input integer level;
    integer index;
    begin
      level_offset = 0;
      for (index = 0; index < level; index = index + 1)
        level_offset = level_offset + rows_after(rows, index);
    end
  endfunction

  // FIXED BITS
  // Bits that stay at one value through the adders get no register, because the synthesis keeps every register
  // that the source writes. A carry is fixed where two fixed inputs agree.
  function [ROWS*WIDTH-1:0] fixed_bits;
    input want_value;
    reg   [ROWS*WIDTH-1:0] known;
    reg   [ROWS*WIDTH-1:0] value;
    reg   [ROWS*WIDTH-1:0] next_known;
    reg   [ROWS*WIDTH-1:0] next_value;
    reg                    ka;
    reg                    kb;
    reg                    kc;
    reg                    va;
    reg                    vb;
    reg                    vc;
    integer                count;
    integer                level;
    integer                group;
    integer                row;
    integer                position;
    begin
      known = KNOWN_IN;
      value = VALUE_IN & KNOWN_IN;
      count = ROWS;
      for (level = 0; level < LEVELS; level = level + 1) begin
        next_known = 0;
        next_value = 0;
        for (group = 0; group < count / 3; group = group + 1) begin
          next_known[(2*group+1)*WIDTH] = 1'b1;
          for (position = 0; position < WIDTH; position = position + 1) begin
            ka = known[(3*group)*WIDTH + position];
            kb = known[(3*group+1)*WIDTH + position];
            kc = known[(3*group+2)*WIDTH + position];
            va = value[(3*group)*WIDTH + position];
            vb = value[(3*group+1)*WIDTH + position];
            vc = value[(3*group+2)*WIDTH + position];
            next_known[(2*group)*WIDTH + position] = ka & kb & kc;
            next_value[(2*group)*WIDTH + position] = ka & kb & kc & (va ^ vb ^ vc);
            if (position + 1 < WIDTH) begin
              if (ka && kb && va == vb) begin
                next_known[(2*group+1)*WIDTH + position + 1] = 1'b1;
                next_value[(2*group+1)*WIDTH + position + 1] = va;
              end else if (ka && kc && va == vc) begin
                next_known[(2*group+1)*WIDTH + position + 1] = 1'b1;
                next_value[(2*group+1)*WIDTH + position + 1] = va;
              end else if (kb && kc && vb == vc) begin
                next_known[(2*group+1)*WIDTH + position + 1] = 1'b1;
                next_value[(2*group+1)*WIDTH + position + 1] = vb;
              end
            end
          end
        end
        for (row = 0; row < count % 3; row = row + 1) begin
          for (position = 0; position < WIDTH; position = position + 1) begin
            next_known[(2*(count/3)+row)*WIDTH + position] = known[(3*(count/3)+row)*WIDTH + position];
            next_value[(2*(count/3)+row)*WIDTH + position] = value[(3*(count/3)+row)*WIDTH + position];
          end
        end
        known = next_known;
        value = next_value;
        count = 2 * (count / 3) + count % 3;
      end
      fixed_bits = want_value ? value : known;
    end
  endfunction

  localparam OUT_ROWS = rows_after(ROWS, LEVELS);
  localparam NODES    = level_offset(ROWS, LEVELS + 1);

  localparam [ROWS*WIDTH-1:0] KNOWN_OUT = fixed_bits(1'b0);
  localparam [ROWS*WIDTH-1:0] VALUE_OUT = fixed_bits(1'b1);

  wire [WIDTH-1:0] node [0:NODES-1];

  genvar level;
  genvar group;
  genvar row;
  genvar position;

  // INPUT ROWS
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_in
      assign node[row] = rows_in[row*WIDTH +: WIDTH];
    end
  endgenerate

  // FULL-ADDER LEVELS
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam COUNT  = rows_after(ROWS, level);
      localparam FROM   = level_offset(ROWS, level);
      localparam TO     = level_offset(ROWS, level + 1);
      localparam GROUPS = COUNT / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        wire [WIDTH-1:0] a = node[FROM + 3*group];
        wire [WIDTH-1:0] b = node[FROM + 3*group + 1];
        wire [WIDTH-1:0] c = node[FROM + 3*group + 2];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

        assign node[TO + 2*group]     = a ^ b ^ c;
        assign node[TO + 2*group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
        assign node[TO + 2*GROUPS + row] = node[FROM + 3*GROUPS + row];
      end
    end
  endgenerate

  // OUTPUT ROWS
  generate
    for (row = 0; row < OUT_ROWS; row = row + 1) begin : g_out
      wire [WIDTH-1:0] sum = node[level_offset(ROWS, LEVELS) + row];

      for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
        if (KNOWN_OUT[row*WIDTH + position]) begin : g_fixed
          assign rows_out[row*WIDTH + position] = VALUE_OUT[row*WIDTH + position];
        end else if (REGISTERED) begin : g_flop
          reg bit_q;

          always @(posedge clk) begin
            bit_q <= sum[position];
          end

          assign rows_out[row*WIDTH + position] = bit_q;
        end else begin : g_wire
          assign rows_out[row*WIDTH + position] = sum[position];
        end
      end
    end
  endgenerate

endmodule
