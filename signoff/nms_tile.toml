include = "signoff/nms_tile.limits.toml"
design = "designs/nms_tile.json"

# The build folder of the floorplan (make passes it).
[vars]
build = "build"

[files]
synth = "$build/nms_tile/results/1_synth.v"
def = "$build/nms_tile/results/6_final.def"
gds = "$build/nms_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nms_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nms_tile.shift.sdc"]

# Budgets at the tile's pins, from the constraints' derivation.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched in layout"

[[allow]]
what = "unread_input"
names = ["cand_box[48]", "cand_box[49]", "kept_box[48]", "kept_box[49]"]
reason = "headings are used at 1024 steps a turn, h[11:2], so the two low bits are never read (the specification, Quarter-wave tables)"

# The tile's own bench drives each pair of the tile vectors straight into
# the tile, with arbitrary inputs outside the stream slots.
[[extra_bench]]
top = "nms_tile_tb"
files = ["tb/tile/nms_tile_tb.sv"]
plusargs = ["+pairs=tests/cases/tile_pairs.txt"]

# Synthesis recodes the divider's quotient registers, which the register
# match cannot pair. The equivalence run (make equiv) proves the tile's
# synthesized and placed netlists equal to the RTL.
[[retimed]]
registers = ["u_divider.*"]
reason = "synthesis recodes the SRT divider's quotient registers; the netlist is proved equal to the RTL by the project's equivalence run"
