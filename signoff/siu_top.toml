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
