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
