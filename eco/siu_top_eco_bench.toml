include = "signoff/siu_top.limits.toml"
design = "$eco/siu_top.json"
patience = 4

# Folder of the revision's copy, written by make eco-source
[vars]
eco = "build/eco"

[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/source/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/source/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$eco/source/sim/fakeregfile_32x46.sv"]
