// Carry-save tree that compresses rows of equal width with full adders on whole rows.
module epu_csa_tree #(
  parameter WIDTH  = 64,
  parameter ROWS   = 8,
  parameter LEVELS = 1
) (
  input  [ROWS*WIDTH-1:0]                   rows_in,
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

  localparam OUT_ROWS = rows_after(ROWS, LEVELS);
  localparam NODES    = level_offset(ROWS, LEVELS + 1);

  wire [WIDTH-1:0] node [0:NODES-1];

  genvar level;
  genvar group;
  genvar row;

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
      assign rows_out[row*WIDTH +: WIDTH] = node[level_offset(ROWS, LEVELS) + row];
    end
  endgenerate

endmodule
