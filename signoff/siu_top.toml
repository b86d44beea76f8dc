include = "signoff/siu_top.limits.toml"
design = "designs/siu_top.json"
patience = 4

[files]
synth = "build/siu_top/synth.v"
odb = "build/siu_top/final.odb"
gds = "build/siu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siu_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "siu_lane"
lef = "build/flow/results/asap7/siu_lane/base/siu_lane.lef"
gds = "build/siu_lane/final.gds"
lib = { slow = "build/flow/results/asap7/siu_lane/base/siu_lane_WC.lib", typical = "build/flow/results/asap7/siu_lane/base/siu_lane_TC.lib", fast = "build/flow/results/asap7/siu_lane/base/siu_lane_BC.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains stitched after global placement"

# PORT BUDGETS
# The ready signals are budgeted like the other ports of their interface (doc/plan.rst).
[[timing.port]]
name = "q_ready"
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "s_ready"
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "o_ready"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.94]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
