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

  // WRITE DATA RULE
  // Only the last pass of a forward transform reads the scratch in word order, so a read of word 255 right
  // after one of word 254 ends it. The lane's write collector takes its last value 10 cycles later, and the
  // sequencer starts the lane again 5 cycles after that at the earliest, so wd_in must hold from the 11th to
  // the 14th cycle after the read. The twist tables are also read in word order, but their write data comes
  // from table commands, which the rule skips.
  reg [BITS-1:0] previous_wd;
  reg            read_254 = 1'b0;
  reg            ordered_end = 1'b0;
  integer        deselected = 0;

  always @(posedge clk) begin
    if (!ilex_epu_power::core_active) begin
      read_254    <= 1'b0;
      ordered_end <= 1'b0;
    end else if (ce_in === 1'b1) begin
      read_254    <= we_in === 1'b0 && addr_in === 8'd254;
      ordered_end <= read_254 && we_in === 1'b0 && addr_in === 8'd255;
      deselected  <= 0;
    end else begin
      read_254 <= 1'b0;
      if (deselected < 15)
        deselected <= deselected + 1;
      if (ordered_end && deselected >= 10 && deselected <= 13 && !ilex_epu_power::table_command && wd_in !== previous_wd)
        $error("%m wd_in changed %0d cycles after the last read of a forward transform", deselected + 1);
    end
    previous_wd <= wd_in;
  end

endmodule
