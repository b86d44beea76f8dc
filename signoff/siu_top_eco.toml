include = "signoff/siu_top.limits.toml"
design = "$eco/siu_top.json"
patience = 4

# Folders of the revision's source copy (make eco-source), of its build and
# of the revised partition's views
[vars]
eco = "build/eco"
out = "build/siu_top_eco"
lane = "build/siu_lane_eco"

# The netlist is the patched RTL synthesized with the base's settings, and
# the database is the base's routed database edited into it.
[files]
synth = "$out/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siu_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/source/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/source/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$eco/source/sim/fakeregfile_32x46.sv"]

# The partition of the revision carries ECO 2, and its own sign-off run is
# the one that the levels check reads.
[[macro]]
name = "siu_lane"
lef = "$lane/siu_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/siu_lane_WC.lib", typical = "$lane/siu_lane_TC.lib", fast = "$lane/siu_lane_BC.lib" }
report = "build/signoff/siu_lane_eco/report.json"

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

# UNREAD INPUTS AND CONSTANT OUTPUTS
[[allow]]
what = "unread_input"
names = ["q_data[28]", "q_data[29]", "q_data[30]", "q_data[31]"]
reason = "reserved bits of the quad packet, ignored (interface specification, Quad packet)"

[[allow]]
what = "unread_input"
names = ["q_data[128]", "q_data[129]", "q_data[130]", "q_data[131]", "q_data[132]", "q_data[133]", "q_data[134]", "q_data[135]", "q_data[136]", "q_data[137]", "q_data[138]", "q_data[139]", "q_data[140]", "q_data[141]", "q_data[142]", "q_data[143]", "q_data[144]", "q_data[145]", "q_data[146]", "q_data[147]", "q_data[148]", "q_data[149]", "q_data[150]", "q_data[151]", "q_data[152]", "q_data[153]", "q_data[154]", "q_data[155]", "q_data[156]", "q_data[157]", "q_data[158]", "q_data[159]"]
reason = "reserved bits of the quad packet, ignored (interface specification, Quad packet)"

[[allow]]
what = "unread_input"
names = ["s_data[6]", "s_data[7]", "s_data[8]", "s_data[9]", "s_data[10]", "s_data[11]", "s_data[12]", "s_data[13]", "s_data[14]", "s_data[15]", "s_data[16]", "s_data[17]", "s_data[18]", "s_data[19]", "s_data[20]", "s_data[21]", "s_data[22]", "s_data[23]", "s_data[24]", "s_data[25]", "s_data[26]", "s_data[27]", "s_data[28]", "s_data[29]", "s_data[30]", "s_data[31]"]
reason = "reserved bits of the setup packet, ignored (interface specification, Setup packet)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a word and a transfer is told from IDLE or BUSY by HTRANS[1] alone (interface specification, Registers)"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave inserts no wait states and never answers ERROR (interface specification, Registers)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_request", "u_config_shadow.cfg_acknowledge", "u_config_shadow.cfg_need"]
reason = "request, acknowledge and need levels of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot_sample_pos", "u_ahb_regs.snapshot_round"]
reason = "the snapshot stays stable from the request until the acknowledge, and the shadow loads only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_rst_sync.first_stage"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

# FROZEN BASE
# ECO 1 is a netlist edit of the routed top. It adds no flop, and the flops
# whose names synthesis changed keep the names of the base.
[frozen]
start = "build/siu_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# REVISION TARGETS
# The ECO adds or moves at most 400 cells, repair buffers included.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
