// Two-flop synchronizer with a synchronous reset.
module epu_sync #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = {WIDTH{1'b0}}
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
