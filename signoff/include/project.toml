# The project's part of both grades' sign-off configurations: macros, scan, unread inputs and crossings.
# Each grade's configuration adds its locked limits, design description, build files and modes.

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched after global placement; scan_in and scan_out are tied off in the RTL"

# The scan pins carry no functional data, so in func mode they get the shift
# mode's budget of half a period rather than none.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hburst", "ahb_hprot"]
reason = "the registers hold at most 24 bits, and a register slave has no use for the burst type or the protection bits"
# Rounding keeps bit 39 and above of each coefficient, so bits 38:0 of both
# coefficients never reach a digit. The stream's data register still spans the
# whole beat.
[[allow]]
what = "unread_input"
names = [
  "ct_tdata[0]", "ct_tdata[1]", "ct_tdata[2]", "ct_tdata[3]", "ct_tdata[4]", "ct_tdata[5]", "ct_tdata[6]", "ct_tdata[7]",
  "ct_tdata[8]", "ct_tdata[9]", "ct_tdata[10]", "ct_tdata[11]", "ct_tdata[12]", "ct_tdata[13]", "ct_tdata[14]", "ct_tdata[15]",
  "ct_tdata[16]", "ct_tdata[17]", "ct_tdata[18]", "ct_tdata[19]", "ct_tdata[20]", "ct_tdata[21]", "ct_tdata[22]", "ct_tdata[23]",
  "ct_tdata[24]", "ct_tdata[25]", "ct_tdata[26]", "ct_tdata[27]", "ct_tdata[28]", "ct_tdata[29]", "ct_tdata[30]", "ct_tdata[31]",
  "ct_tdata[32]", "ct_tdata[33]", "ct_tdata[34]", "ct_tdata[35]", "ct_tdata[36]", "ct_tdata[37]", "ct_tdata[38]", "ct_tdata[64]",
  "ct_tdata[65]", "ct_tdata[66]", "ct_tdata[67]", "ct_tdata[68]", "ct_tdata[69]", "ct_tdata[70]", "ct_tdata[71]", "ct_tdata[72]",
  "ct_tdata[73]", "ct_tdata[74]", "ct_tdata[75]", "ct_tdata[76]", "ct_tdata[77]", "ct_tdata[78]", "ct_tdata[79]", "ct_tdata[80]",
  "ct_tdata[81]", "ct_tdata[82]", "ct_tdata[83]", "ct_tdata[84]", "ct_tdata[85]", "ct_tdata[86]", "ct_tdata[87]", "ct_tdata[88]",
  "ct_tdata[89]", "ct_tdata[90]", "ct_tdata[91]", "ct_tdata[92]", "ct_tdata[93]", "ct_tdata[94]", "ct_tdata[95]", "ct_tdata[96]",
  "ct_tdata[97]", "ct_tdata[98]", "ct_tdata[99]", "ct_tdata[100]", "ct_tdata[101]", "ct_tdata[102]"
]
reason = "decomposition rounds every 64-bit coefficient at bit 40 and reads only its bits 63:39"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite register slave tells NONSEQ and SEQ transfers apart by nothing, so only HTRANS[1] is read"

# REQUEST AND ACKNOWLEDGE CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_request"]
to = ["u_cdc.u_request_sync.meta"]
reason = "four-phase request of the register crossing, held until the acknowledge is seen, so it is a level that a two-flop synchronizer takes safely"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_acknowledge"]
to = ["u_cdc.u_acknowledge_sync.meta"]
reason = "four-phase acknowledge of the register crossing, held until the request falls, so it is a level that a two-flop synchronizer takes safely"

# HELD PAYLOADS CROSSING
[[crossing]]
scheme = "qualified"
from = ["u_cdc.fabric_payload"]
to = ["u_cdc.core_capture"]
gated_by = ["u_cdc.u_request_sync.sync", "u_cdc.u_fabric_reset_sync.sync"]
reason = "request payload is loaded before the request rises and held until the return to zero; the core captures it only with the enable made from the synchronized request (and a running fabric)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.core_answer"]
to = ["u_cdc.fabric_answer"]
gated_by = ["u_cdc.u_acknowledge_sync.sync", "u_cdc.u_core_reset_sync.sync"]
reason = "answer and read data are loaded before the acknowledge rises and held until the next request; the fabric captures them only with the enable made from the synchronized acknowledge (and a running core)"

# RESET COPIES CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2", "core_rst_n"]
to = ["u_cdc.u_core_reset_sync.meta"]
reason = "the fabric half sees the core reset through its own synchronizer, withdraws its request and answers ERROR; in shift mode the reset synchronizer is bypassed and the pin itself arrives"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_cdc.u_fabric_reset_sync.meta"]
reason = "the core half sees the fabric reset through its own synchronizer and drops its acknowledge, so the crossing is idle when the fabric leaves reset"

# LEVEL CONTROLS CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ctrl_run"]
to = ["u_core_regs.u_run_sync.meta"]
reason = "CTRL.RUN is a quasi-static level written by the host; the sequencer takes it only at a product boundary"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.sticky"]
to = ["u_ahb_slave.u_status_sync.meta"]
reason = "sticky STATUS bits held until the host clears them, each an independent level that only drives the interrupt"

# CORE RESET SYNCHRONIZER CROSSING
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "core reset asserted asynchronously and released through two flops on core_clk"
