// Simulation model of the fakeram_256x128 macro.
`include "tb/ilex_epu_power.sv"

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer index;

  // A write replaces the word, and a read in the same cycle returns the old word.
  // An unknown control or address with the macro selected spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < WORD_DEPTH; index = index + 1)
          mem[index] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      for (index = 0; index < WORD_DEPTH; index = index + 1)
        mem[index] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
  end

  // POWER RULE
  // While the engine is idle, only a table command may select a macro.
  always @(posedge clk) begin
    if (ilex_epu_power::engine_idle && !ilex_epu_power::table_command && ce_in !== 1'b0)
      $error("%m selected (ce_in %b, we_in %b, addr_in %h) while the engine is idle", ce_in, we_in, addr_in);
  end

endmodule
