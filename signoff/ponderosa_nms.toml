include = ["signoff/ponderosa_nms.limits.toml", "$power"]
design = "designs/ponderosa_nms.json"

# The build folder of the floorplan (make passes it), and at the top the
# committed list of its supply bumps.
[vars]
build = "build"
power = "signoff/ponderosa_nms.power.toml"

[files]
synth = "$build/ponderosa_nms/results/1_synth.v"
def = "$build/ponderosa_nms/results/6_final.def"
gds = "$build/ponderosa_nms/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ponderosa_nms.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ponderosa_nms.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched in layout"

# The tile is hardened at its own level. Its LEF, GDS and timing views join
# here once the tile's layout writes them.
[[macro]]
name = "nms_tile"
lef = "$build/nms_tile/views/nms_tile.lef"
report = "$build/signoff/nms_tile.full/report.json"
gds = "$build/nms_tile/results/6_final.gds"
lib = { slow = "$build/nms_tile/views/nms_tile_slow.lib", typical = "$build/nms_tile/views/nms_tile_typical.lib", fast = "$build/nms_tile/views/nms_tile_fast.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]"]
reason = "no register of the map has bits 29:28 (the specification's APB register map): ID reads 0x4E4D_0107 and LIST_STATUS leaves bits 30:26 at 0, so both bits always read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded, and the widest writable field (THRESH) holds 16 bits; bits of a write beyond a field's width are ignored (the specification's APB register map)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer on its own clock (nms_reset_sync); presetn also into the core's view of the APB side's reset, a two-flop synchronizer on clk (u_apb.u_apb_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.u_sync.q"]
to = ["u_apb.u_apb_reset_sync.first_stage"]
reason = "release of the APB side's synchronized reset, pclk to clk, so that the core takes no copy or snapshot until the APB side is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.copy_request"]
to = ["u_apb.u_copy_request_sync.first_stage"]
reason = "request of the configuration copy, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_ack"]
to = ["u_apb.u_config_ack_sync.first_stage"]
reason = "acknowledge of the configuration copy, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_request"]
to = ["u_apb.u_status_request_sync.first_stage"]
reason = "request of the list status snapshot, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_ack"]
to = ["u_apb.u_status_ack_sync.first_stage"]
reason = "acknowledge of the list status snapshot, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_cfg_valid", "u_loader.busy_q"]
to = ["u_apb.u_level_sync.first_stage"]
reason = "configured and busy levels, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_thresh", "u_apb.shadow_decay", "u_apb.shadow_kept_limit", "u_apb.shadow_held"]
to = ["u_apb.core_thr", "u_apb.core_k", "u_apb.core_limit", "u_apb.core_cfg_valid"]
reason = "configuration shadow and its held-image bit, frozen while the request is high; the core captures them on the synchronized request, the bit into whether the core holds a configuration"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.list_status", "u_apb.overflow_seen"]
reason = "list status snapshot, held while its request is high; pclk captures it on the synchronized request, into the list status and the overflow seen bit"

# The bump list is written from the placed top; it must match a fresh one.
[[rebuilt]]
committed = "$power"
built = "$build/ponderosa_nms/reports/power_sources.toml"

# The round is T + turnaround, with T = S + 63 + D = 100 cycles from the
# specification's round schedule, so the bench's kept-box spacing gives the
# turnaround from the last decayed score to the next kept box at the tiles.
[[goal]]
figure = "round_turnaround_cycles"
value = "bench_round_cycles - 100"
max = 8

# FAULTS
# The drawn mutants seldom reach the overflow seen bit and the register
# map's revision, so each change of them is planted and must fail the bench.
[[fault]]
patch = "tests/faults/overflow_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overflow_core_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overflow_no_apb_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_no_revision.patch"
fails = "bench"

# The reset bench (make resets) judges the mends of both resets and of the
# writes around presetn; each patch undoes one of them.
[[fault]]
patch = "tests/faults/apb_down_copy_taken.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST in_operation_overlap FAIL"

[[fault]]
patch = "tests/faults/apb_down_status_sent.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST list_status_presetn FAIL"

[[fault]]
patch = "tests/faults/port_reset_late.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST rst_n_fifth_cycle FAIL"

[[fault]]
patch = "tests/faults/apb_down_write_refused.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST write_before_presetn FAIL"

[[fault]]
patch = "tests/faults/held_image_dropped.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST write_before_presetn FAIL"

[[fault]]
patch = "tests/faults/held_image_taken.patch"
command = "make --no-print-directory resets"
says = "RESETS TEST held_image_overlap FAIL"
