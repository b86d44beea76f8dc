include = "signoff/siu_lane.limits.toml"
design = "designs/siu_lane.json"
patience = 2

[files]
synth = "build/siu_lane/synth.v"
odb = "build/siu_lane/final.odb"
gds = "build/siu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siu_lane_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains stitched after global placement"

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
names = ["cfg_round"]
reason = "MODE.ROUND is reserved for round-to-nearest-even and has no effect in this revision (interface specification, Final multiplies); its register has no load, so synthesis removes it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a retiming flop of the top and has no synchronizer for test mode to bypass; the port keeps the partition's test ports those of the interface specification"
