# Shared by the release's configuration and the ECO's
patience = 4

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# tester budgets in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "rst_n", "pix_data*", "pix_valid", "pix_line_start", "ring_din", "ring_load"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["scan_out*", "evt_clk", "evt_data*", "evt_valid", "ready", "overflow", "ring_dout"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_evt_clk/pad", "pad_evt_data_*/pad", "pad_evt_valid/pad", "pad_ready/pad", "pad_overflow/pad", "pad_ring_dout/pad", "pad_scan_out_*/pad"]
reason = "The board load is 10 pF. The output pads' Liberty max_capacitance is 0.66 pF (4 mA) and 2.1 pF (16 mA), but their delay and slew tables reach 10 pF and 15 pF, so the load is timed within the tables."

# pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.wr_gray_reg", "u_core.u_pixel_fifo.wr_binary_reg[4]"]
reason = "write pointer of the input FIFO, Gray coded, into core_clk. Synthesis merges its top bit with the binary count's."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.rd_gray_reg", "u_core.u_pixel_fifo.rd_binary_reg[4]"]
reason = "read pointer of the input FIFO, Gray coded, into pix_clk. Synthesis merges its top bit with the binary count's."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.g_entry*.entry_reg"]
reason = "FIFO words, read through the read pointer only once the synchronised write pointer covers them"

# pixel side status and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control_registers.ready"]
reason = "ready, a level, into the pixel side's accept decision"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.dropped_gray"]
reason = "DROPPED count, Gray coded, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.input_overflow"]
reason = "sticky input overflow, a level, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.pix_alive"]
reason = "pixel side left reset, a level, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control_registers.pipe_req"]
reason = "pipeline reset request, a level held until acknowledged, into pix_clk"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_bridge.command_toggle_reg"]
reason = "command toggle, flipped on each load edge, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_bridge.command_hold_reg"]
reason = "held command, stable from the load edge until the next one, taken when the synchronised toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_bridge.done_toggle_reg"]
reason = "response toggle, set when a command completes, into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_bridge.response_hold_reg"]
reason = "held response, stable until the next command completes, loaded only when the synchronised done toggle matches"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_bridge.core_alive_reg"]
reason = "core domain out of reset, a level, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_bridge.ring_alive_reg"]
reason = "ring domain out of reset, a level, into core_clk"

# reset and test pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through a two-stage reset synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset_sync.stage2_reg"]
modes = ["func", "mbist"]
reason = "the core domain's released reset releases the pixel domain's reset synchroniser, so the pixel side leaves reset after the core side"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset synchroniser passes rst_n straight to its flops, and the tester drives it against core_clk"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tied low on the board in functional use. In test, test_mode is set before the clocks start, and scan_en is timed against core_clk in shift mode."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, by the flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or edge"
