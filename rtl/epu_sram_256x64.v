// Single-port 256x64 SRAM with a registered read port.
module epu_sram_256x64 (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          req,
  input          write,
  input  [7:0]   addr,
  input  [63:0]  wdata,
  output [63:0]  rdata
);

  wire [63:0]  macro_rdata;
  wire         read_clk;
  reg          read_pending;
  reg  [63:0]  read_data;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= req & ~write;
  end

  epu_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (read_pending),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= macro_rdata;
  end

  assign rdata = read_data;

endmodule
