include = "signoff/siu_lane.limits.toml"
design = "$eco/siu_lane.json"
patience = 2

# Folders of the revision's source copy (make eco-source) and of its build
[vars]
eco = "build/eco"
out = "build/siu_lane_eco"

# The netlist is the patched RTL synthesized with the base's settings, and
# the database is the base's routed database edited into it.
[files]
synth = "$out/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siu_lane_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["$eco/source/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$eco/source/sim/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains stitched after global placement; the ECO's new flops are inserted into those chains"

# PORT BUDGETS
# Every port is registered on both sides, so half a period less the flop and channel wire on each side (doc/physical.rst).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a retiming flop of the top and has no synchronizer for test mode to bypass; the port keeps the partition's test ports those of the interface specification"

# FROZEN BASE
# ECO 2 is a netlist edit of the signed-off partition. Its new flops are
# sinks of existing clock leaves and links of existing scan chains.
[frozen]
start = "build/siu_lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["round_mode*", "u_mult_*.low_top_s2[0]*", "u_mult_*.sticky_s1*", "u_mult_*.sticky_s2*"]
reason = "ECO 2 adds 7 flops: the input register of cfg_round, and in each multiplier product bit 22 and the sticky bit of stages 1 and 2. The input register joins the clock leaf net of the nearest register that captures a port, the others that of the nearest flop on their gated clock, and each follows that flop in its scan chain"

# REVISION TARGETS
# The ECO adds or moves at most 400 cells, repair buffers included.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
