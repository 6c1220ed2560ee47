// Core reset synchronizer, asserted asynchronously and released on the clock.
module epu_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  reg stage1;
  reg stage2;

  // These two flops are the only asynchronously reset registers, and they stay off the scan chains.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift takes the reset straight from the pin. Written as an OR rather than a
  // multiplexer, so that synthesis adds no consensus term through which the raw reset
  // would still reach the core's registers with scan_mode held at 0.
  assign rst_sync_n = stage2 | (scan_mode & rst_n);

endmodule
