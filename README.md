# Pyrolusite-SIU

Pyrolusite-SIU is the sample-shading interpolation unit of a desktop GPU's
raster engine, in ASAP7 at 1.0625 GHz (941 ps). It takes quads from the
rasterizer and primitive gradients from setup, evaluates the i/w, j/w and
1/w planes at every covered sample, inverts 1/w and returns
perspective-correct FP32 barycentrics in pixel order, four samples a cycle.
The top level `siu_top` holds the quad queue, compaction, crossbar, drain
and AHB-Lite configuration over four instances of the hardened partition
`siu_lane`, each of which evaluates one sample a cycle.

![siu_top placed](runs/siu_top_placed.png)

The design is **not signed off**. The partition `siu_lane` is routed with a
GDS and gives SIGNOFF PASS from the sign-off command (`runs/04_lane_signoff.rst`,
run 6). The top `siu_top` is placed, but its clock tree stage does not close
yet (`runs/06_top_leaf_balance.rst`), so it has no routed database, no GDS and
no sign-off run. The ECO revision is not built. Open items stand in
`signoff/pending`.

## Targets and measured results

Figures name the run that made them. "placed" figures come from the flow at
commit `6a1481a` (RTL with `WINDOW_QUADS = 1`), at the SS corner with ideal
clocks, placement parasitics, 5% derates and uncertainty, and rest on
typical-only SRAM models, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Limit | siu_lane | siu_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (27 checks) | not run (no routed database) | `runs/04_lane_signoff.rst` |
| Core clock at SS, worst setup slack | >= 0 ps at 941 ps | +23.0 ps (sign-off) | +9.3 ps (placed) | `runs/04_lane_signoff.rst`, `runs/01_placement.rst` |
| Hold at SS / FF | >= 0 ps | +18.0 / +3.8 ps (sign-off) | not measured | `runs/04_lane_signoff.rst` |
| Port skew at SS | <= 47.05 ps | 26.6 ps | not measured | `runs/04_lane_signoff.rst` |
| Router markers | 0 | 0 | not routed | `runs/04_lane_signoff.rst` |
| Static IR drop, VDD | 2.0% / 1.0% | 0.95% (estimate, macro power from the specification) | not measured | `runs/04_lane_signoff.rst` |
| Throughput, fully covered quads | >= 4000 samples/kcycle | | 4000 | bench `+test=workload` |
| Latency, acceptance to first sample | <= 28 cycles | | 26 | bench `+test=latency` |
| SLVT share of cells | <= 25% | 10.0% (routed) | 4.0% (placed) | `make targets` |
| Outline | partition <= 1:2, top 2:1 | 84.13 x 146.34 um (1:1.74) | 375.84 x 187.92 um (2:1) | `make targets` |
| Starting utilization | partition 50% | 51.1% | | `make targets` |
| Top channels | <= 12 um | | 11.772 um | `make targets` |
| Routing layers | M1-M6 / M1-M7 | M6 (routed) | not routed | `make targets` |
| Cells as placed | plan 27,000 / 18,000 | 36,444 (routed database) | 26,364 (placed) | `make targets`, fails |
| RTL line / branch coverage | >= 90% | pass (sign-off) | | `runs/04_lane_signoff.rst` |
| Scan shift through every chain | all chains | 2 chains of 1,894, pass (final netlist) | 12 chains, pass (placed only) | `make scan-shift` |
| Four-state check after reset | no unknown control output | pass | pass | `make xcheck` |
| Flat timing | >= 0 ps | | func SS -12.2 ps, FF hold -9.0 ps (top placed, estimate) | `make flat-timing` |

The top's own logic is above its planned 18,000 cells with the smallest
window (`WINDOW_QUADS = 1`, chosen as nearest the plan); the largest blocks
are the four return FIFOs, the four copies of the gradient write and the
output registers. The partition is near its plan at synthesis (30,812 cells)
with its full function.

## Status

Closed so far:
- specification, reference model and bit-exact RTL of both levels, and the
  self-checking testbench at both levels;
- the partition through the whole flow to GDS, signed off by the command in
  both modes and at every corner (`runs/04_lane_signoff.rst`);
- placement of the top on its designed floorplan, with the partitions on the
  top's M5 tracks (`runs/05_top_clock_and_pins.rst`);
- `make signoff`, which rebuilds both levels and runs the command and the
  own checks (scan shift, four-state, flat timing, targets), one line per item;
- ECO trial patches of both functional ECOs (`runs/eco_trials.rst`).

Open (each with its figure in `signoff/pending`):
- the top's clock tree: its registers spread over 250 ps at SS and hold
  repair fails, so the top is not routed (`runs/06_top_leaf_balance.rst`);
- the top's routing, GDS and sign-off run, flat timing on extracted
  parasitics, and the top's scan shift on its final netlist;
- cells as placed above the plan at both levels;
- the ECO revision, which has no flow stage yet;
- with the rounding ECO, the final adder stage keeps 135.5 ps in trial
  synthesis against its 140 ps reserve (`runs/eco_trials.rst`);
- the RTL freeze, which is not declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | Simulation models of the kit's memory macros |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Case generator, generated cases, four-state check, fault patches |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, power grid and clock files |
| `scripts/` | Floorplan and SLVT checks, CI driver |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `eco/` | Patches of the two functional ECOs |
| `doc/` | Plan, interface specification, physical design, verification, review |
| `runs/` | Run records and layout pictures |

## Tools

The project needs the installed EDA tools of this machine: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off: only `SIGNOFF PASS` is signed off. The
ASAP7 PDK is read in place from `$FLOW_HOME/platforms/asap7`; no kit file is
copied into the repository.

## Running

The test command is

    make ci

which runs the model's unit tests, the four-state reset check and its fault
run, `signoff run --only lock,design,bench` on both levels, the mutant check
of the top bench, the partition's flow through placement with its floorplan
checks, the top's synthesis, and `signoff run --early` on both levels. It
ends with one line, `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff run` on each and then the own checks, and prints one summary line
per item. It takes hours and runs outside CI.

Other targets: `make lane` and `make top` (flow through placement and
checks), `make images`, `make xcheck`, `make bench`, `make scan-shift`,
`make flat-timing`, `make targets` (each own check with a `-fault` twin
that must catch a deliberate fault).
