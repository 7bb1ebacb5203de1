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

# Synthesis keeps these 17 registers with their RTL function, but the
# register match numbers the elements of the divider's one-bit unpacked
# arrays from the other end. It pairs the netlist's full_chain[0] with the
# RTL's stage 7 full_out (full_chain[8]), so the netlist's stage 7 full_out
# has no partner, and the quotient, whose next state reads it, is left
# unmatched. The equivalence run (make equiv) proves the routed netlist
# (6_final) equal to the RTL, and fails it with quotient[0]'s D tied low
# (make checks-bad).
[[retimed]]
registers = ["u_divider.full_chain[0]", "u_divider.quotient"]
reason = "synthesis keeps these registers as in the RTL, but the register match numbers the divider's one-bit unpacked arrays from the other end, pairs full_chain[0] with stage 7's full_out and so leaves the quotient unmatched; make equiv proves the routed netlist (6_final) equal to the RTL"
