include = ["signoff/ewc_top.limits.toml", "signoff/ewc_top_bumps.toml"]
design = "designs/ewc_top.json"
patience = 3

[files]
synth = "build/ewc_top/synth/ewc_top.v"
odb = "build/ewc_top/final/ewc_top.odb"
gds = "build/ewc_top/final/ewc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewc_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ewc_slice"
lef = "build/ewc_slice/final/ewc_slice.lef"
gds = "build/ewc_slice/final/ewc_slice.gds"
lib = { slow = "build/ewc_slice/final/ewc_slice_slow.lib", typical = "build/ewc_slice/final/ewc_slice_typical.lib", fast = "build/ewc_slice/final/ewc_slice_fast.lib" }

# coverage
[[coverage.exclude]]
module = "ewc_scorer"
text = ["end else if (mult_valid)"]
reason = "At 32 lanes ROW_CYCLES is 1 and the one-bit phase counter never leaves LAST_PHASE (0), so the arm that steps it is reached only at 8 and 16 lanes, where every gate row steps it. Remove this exclusion if LANES changes."

[[coverage.exclude]]
module = "ewc_counters"
text = ["default: read_value"]
reason = "The AHB-Lite slave starts a core-side read only for word indices 0 to 11 (0x100 to 0x12C), and the core loads its index register only with such a read. Before the first read that register holds its power-up value, but no read takes the mux output then, so the default never gives a read value."

# faults
[[fault]]
patch = "tests/cases/use_count_wraps.patch"
fails = "bench:run/test=replacement"

# scan, stitched during layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops replace the plain ones at floorplan and the chains are stitched by location at global placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread."

# structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]"]
reason = "Every read is one 1 KB tile at a tile-aligned address, so the ten low address bits are always 0."

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "Every read is one INCR burst of 32 beats of 32 bytes (ARLEN 31, ARSIZE 5, ARBURST 1), as the interface defines."

[[allow]]
what = "constant_output"
names = ["axi_arid[3]"]
reason = "Read IDs come from a three-bit field of the fill engine (0 for demand fetches, 1 to 4 for prefetches), so the top ID bit is always 0. The port keeps four bits so that the final revision needs no pin change."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "The AHB-Lite slave supports only 32-bit accesses at word addresses, so the byte address bits and the transfer size are not decoded."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite slaves decode a transfer from HTRANS[1] alone: NONSEQ and SEQ start one, IDLE and BUSY do not."

[[allow]]
what = "unread_input"
names = ["req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]"]
reason = "A READ uses the expert and tile in bits 9:0 and ignores bits 23:10, and COMMIT, which uses them, is reserved in the base revision."

# clock-domain crossings: the configuration, gate-row and register-read handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.cfg_request_q", "u_config_cdc.cfg_seen_q", "u_config_cdc.gate_request_q", "u_config_cdc.gate_acknowledge_q", "u_config_cdc.read_request_q", "u_config_cdc.read_acknowledge_q"]
reason = "Each handshake is a two-phase toggle: the request and acknowledge registers change once per transfer and each crosses through its own two-stage synchroniser (ewc_sync)."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_core_reset.stage1_q", "u_sync_core_reset_fabric.stage1_q"]
reason = "The core reset is asserted asynchronously and released through a two-stage reset synchroniser in each domain."

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_sync_fabric_reset.stage1_q", "u_sync_fabric_reset_core.stage1_q"]
reason = "The fabric reset is asserted asynchronously and released through a two-stage reset synchroniser in each domain."

[[crossing]]
scheme = "qualified"
from = ["gate_slice", "gate_row", "gate_data"]
to = ["slice_sk_valid", "slice_sk_row", "slice_sk_data"]
reason = "The fabric holds a gate-row write in its hold registers from the request toggle until the acknowledge returns. The core loads the slice bus from them only when it issues that write, which needs gate_valid, and gate_valid follows from the synchronised request."

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.cfg_hold_q"]
to = ["cfg_weight_base", "cfg_decay_tokens", "cfg_predict", "u_config_cdc.cfg_copy_q"]
reason = "The configuration copy is held in the fabric until its acknowledge returns, and the core loads it only when the synchronised request toggles."

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.read_index_hold_q"]
to = ["read_index"]
reason = "The register-read index is held in the fabric until the read is acknowledged, and the core loads it only when the synchronised read request toggles."

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["ahb_hrdata"]
reason = "The core holds the read value from its acknowledge toggle on, and the AHB-Lite slave takes it into HRDATA only once the synchronised acknowledge has returned."
