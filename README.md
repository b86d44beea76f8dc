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

The design is **not signed off**. Both levels are placed on their designed
floorplans, and the partition is routed with no router marker and a GDS,
missing setup by 14.2 ps at SS in the flow's own timing. The top's tree and
route and the full sign-off runs of both levels are the next work (see
Status).

## Targets and measured results

Figures name the run that made them. "placed" figures come from the flow at
commit `6a1481a` (RTL with `WINDOW_QUADS = 1`), at the SS corner with ideal
clocks, placement parasitics, 5% derates and uncertainty, and rest on
typical-only SRAM models, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Limit | siu_lane | siu_top | Run |
|---|---|---|---|---|
| Core clock at SS, worst setup slack | >= 0 ps at 941 ps | -5.7 ps (placed); -14.2 ps (routed, flow parasitics) | +9.3 ps (placed) | `runs/01_placement.rst`, `runs/03_lane_routed.rst` |
| Hold at FF | >= 0 ps | +5.7 ps (routed, flow parasitics) | not measured yet | `runs/03_lane_routed.rst` |
| Router markers | 0 | 0 | not routed yet | `runs/03_lane_routed.rst` |
| Throughput, fully covered quads | >= 4000 samples/kcycle | | 4000 | bench `+test=workload` |
| Latency, acceptance to first sample | <= 28 cycles | | 26 | bench `+test=latency` |
| SLVT share of cells | <= 25% | 9.7% | 4.0% | placement, `scripts/slvt_share.tcl` |
| Outline | partition <= 1:2, top 2:1 | 84.13 x 146.34 um (1:1.74) | 375.84 x 187.92 um (2:1) | placement |
| Starting utilization | partition 50% | 50.5% | | placement |
| Top channels | <= 12 um | | 11.988 um | placement |
| Routing layers | M1-M6 / M1-M7 | M6 top layer set | M7 top layer set | flow settings |
| Cells as placed | plan 27,000 / 18,000 | 31,782 | 26,507 | placement |
| Static IR drop | 2.0% / 1.0% | not measured yet | not measured yet | |
| RTL line / branch coverage | >= 90% | 100% / 100% | | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (top bench) | | `signoff --only mutants` |
| Scan shift through every chain | all chains | 2 chains of 1,894, pass | 12 chains, pass | `make scan-shift` on placed databases |
| Flat timing, func SS setup | >= 0 ps | | -133.7 ps (estimate, placed) | `make flat-timing` |

The top's own logic is above its planned 18,000 cells with the smallest
window (`WINDOW_QUADS = 1`, chosen as nearest the plan); the largest blocks
are the four return FIFOs, the four copies of the gradient write and the
output registers. The partition is near its plan at synthesis (30,812 cells)
with its full function.

## Status

Closed so far:
- specification, reference model and bit-exact RTL of both levels;
- the self-checking testbench (twelve runs) passing on the RTL at both
  levels, with 100% line and branch coverage;
- constraints of both levels in both modes, placement of both levels on
  designed floorplans with scan flops and stitched chains, floorplan checks
  and early sign-off (`signoff run --early`: PARTIAL, no failure);
- the four-state reset check in Icarus and its fault run;
- ECO trial patches of both functional ECOs (`runs/eco_trials.rst`);
- scan shift simulation through every chain of both levels, and the target
  and flat timing scripts with their fault runs.

Open:
- clock trees, routing, GDS and the whole sign-off run of each level;
- hold at FF, IR drop, DRC and LVS, power;
- scan shift simulation, flat timing across the hierarchy;
- flat timing on the placed databases misses by 134 ps at SS in func mode
  on `scan_en`: the top's and the partition's buffer trees each fit their own
  level's 300 ps budget but not their sum (`doc/integration.rst`);
- two mutant survivors that no test at the ports reaches
  (`doc/verification.rst`);
- with the rounding ECO applied, the final adder stage keeps 135.5 ps in
  trial synthesis against its 140 ps reserve (`runs/eco_trials.rst`);
- the partition's detailed routing: the register files and the RAM needed
  their pins on the M4 tracks (`runs/02_lane_route.rst`);
- the RTL freeze, which follows these.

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

Other targets: `make lane` and `make top` (flow through placement and
checks), `make images`, `make xcheck`, `make bench`, `make scan-shift`,
`make flat-timing`, `make targets` (each own check with a `-fault` twin
that must catch a deliberate fault).
