`ifndef ILEX_EPU_POWER_SV
`define ILEX_EPU_POWER_SV

// The testbench sets these flags and the macro models read them. All stay 0
// in a bench that does not set them, so the models then check nothing.
package ilex_epu_power;

  bit engine_idle = 1'b0;    // no product in progress and the core out of reset
  bit table_command = 1'b0;  // a TABLE_CMD write from its address phase to the end of its response
  bit core_active = 1'b0;    // core_rst_n high after the first reset

endpackage

`endif
