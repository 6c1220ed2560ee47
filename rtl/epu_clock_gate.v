// Clock gate wrapper around the kit's integrated clock gating cell.
module epu_clock_gate (
  input  clk,
  input  rst_n,
  input  scan_en,
  input  en,
  output gclk
);

  // The gate stays open while the domain is in reset, so gated registers see their synchronous reset.
  wire enable = en | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
