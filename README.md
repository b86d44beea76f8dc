# Pyrolusite-SIU

Pyrolusite-SIU is the sample-shading interpolation unit of a desktop GPU's
raster engine, in ASAP7 at 1.0625 GHz (941 ps). It takes quads from the
rasterizer and primitive gradients from setup, evaluates the i/w, j/w and
1/w planes at every covered sample, inverts 1/w and returns
perspective-correct FP32 barycentrics in pixel order, four samples a cycle.
The top level `siu_top` holds the quad queue, compaction, crossbar, drain
and AHB-Lite configuration over four instances of the hardened partition
`siu_lane`, each of which evaluates one sample a cycle.

![siu_top routed](runs/siu_top_routed.png)

The design is **not signed off**. The partition `siu_lane` is routed with a
GDS and gives SIGNOFF PASS from the sign-off command (run 7,
`runs/07_lane_kept_adder.rst`, rebuilt identically by `make signoff` from a
clean checkout). The top `siu_top` is routed with a GDS, no router markers,
DRC and LVS passing (run 12, `runs/09_top_closure.rst`), but its sign-off
run leaves three checks open: static IR drop at the register file row,
setup and hold misses of 8.2 ps and 16.1 ps, and clock-pin slew on three
flops. Every other check passes, among them DRC, LVS, equivalence,
gate-level simulation, coverage and mutants. The ECO revision is not built. Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit e481efa (`rtl/` as of that commit). Both ECO
stages keep their 140 ps reserve on the routed levels (compaction pick
158.6 ps in top run 12, multiply stage 2 189.6 ps in partition run 7), and
both ECO patches were tried on this base (`runs/eco_trials.rst`). From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the two ECOs go in as patches in `eco/`.

## Targets and measured results

Figures name the run that made them: partition run 7 and top run 12, each
timed by the sign-off command on extracted parasitics unless marked. Paths
through the register files and the IR figures rest on typical-only or
specified macro models, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Limit | siu_lane | siu_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (28 checks) | OPEN (27 checks pass; ir, slack, clocks open) | `runs/07_lane_kept_adder.rst`, `runs/09_top_closure.rst` |
| Core clock at SS, worst setup slack | >= 0 ps at 941 ps | +16.5 ps | -8.2 ps (5 endpoints) | partition run 7, top run 12 |
| Hold at SS / FF | >= 0 ps | +20.6 / +5.2 ps | +11.9 / -16.1 ps (47 endpoints) | partition run 7, top run 12 |
| Port skew at SS | <= 47.05 ps | 13.8 ps | 25.9 ps | partition run 7, top run 12 |
| Clock-pin slew at TT | <= 60 ps | pass | 130.5 ps on 3 of 7,080 pins | sign-off `clocks` |
| Router markers, DRC, LVS | 0, pass | 0, pass | 0, pass | partition run 7, top run 12 |
| Static IR drop, VDD / VSS | 2.0% / 1.0% | 0.95% | 1.28% / 1.26% (fails) | partition run 7, top run 12, estimates |
| Power at TT (workload) | | 43.7 mW | 231.1 mW with the partitions | sign-off `power`, estimates |
| Throughput, fully covered quads | >= 4000 samples/kcycle | | 4000 | bench `+test=workload` |
| Latency, acceptance to first sample | <= 28 cycles | | 26 | bench `+test=latency` |
| SLVT share of cells | <= 25% | 11.3% | 4.1% | `make targets` |
| Outline | partition <= 1:2, top 2:1 | 84.13 x 146.34 um (1:1.74) | 410.4 x 205.2 um (2:1) | `make targets` |
| Starting utilization | partition 50% | 51.4% | | `make targets` |
| Top channels | <= 12 um, plain | | 11.772 um, plain | `make targets` |
| Routing layers | M1-M6 / M1-M7 | M6 | M7 | `make targets` |
| Cells as placed | plan 36,300 / 31,000 within 5%, block 176,200 (specification's estimate 27,000 / 18,000, about 126,000) | 36,256 | 31,004 | `make targets`; plan corrected from partition run 7 and top run 12, since flop inverters, hold, port and tree cells outgrew the estimate |
| RTL line / branch coverage | >= 90% | 100% / 100% | 100% / 99.4% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | all chains | 2 chains, pass | 12 chains, pass | `make scan-shift` |
| Four-state check after reset | no unknown control output | pass | pass | `make xcheck` |
| ECO reserve, setup slack of each ECO's stage at SS | >= 140 ps | multiply stage 2: 189.6 ps | compaction pick: 158.6 ps | `make lane-reserves`, `make top-reserves` |
| Flat timing | >= 0 ps | | see `signoff/pending` (flat-timing) | `make flat-timing` |

Both levels are above their planned cells as placed. The top's own logic
is above 18,000 with the smallest window (`WINDOW_QUADS = 1`, chosen as
nearest the plan); its largest blocks are the four return FIFOs, the four
copies of the gradient write and the output registers, and the tree's
balance buffers and about 1,100 port delay cells come on top. The
partition has 31,834 cells at synthesis with its full function.

## Status

Closed so far:
- specification, reference model and bit-exact RTL of both levels, and the
  self-checking testbench at both levels; the RTL is frozen;
- the partition through the whole flow to GDS, signed off by the command in
  both modes and at every corner;
- the top through the whole flow to GDS with no router markers, DRC and LVS
  passing, its clock tree balancing the top's registers and the
  partitions' within 12 ps, and the ECO 1 reserve kept;
- `make signoff`, which rebuilds both levels from a clean checkout and runs
  the command and the own checks, one line per item; it was run end to end
  once (`runs/09_top_closure.rst`);
- ECO trial patches of both functional ECOs (`runs/eco_trials.rst`).

Open (each with its figure in `signoff/pending`):
- the top's static IR drop in the register file row, its setup and hold
  misses, and clock-pin slew on three flops;
- cells as placed above the plan at both levels;
- the ECO revision, which has no flow stage yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | Simulation models of the kit's memory macros |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Case generator, generated cases, four-state check, fault patches |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by level and mode, and each level's flow copy |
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
of the top bench, coverage of both levels, the partition's flow through placement with its floorplan
checks, the top's synthesis, and `signoff run --early` on both levels. It
ends with one line, `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff run` on each and then the own checks, and prints one summary line
per item. It takes hours and runs outside CI.

The flow decides what to rebuild from file times. In a new checkout over a
kept `build/` folder, `scripts/restamp.sh` first sets every committed file
to the time of the last commit that changed it, so that only the stages
whose inputs changed in content run again.

Other targets: `make lane` and `make top` (flow through placement and
checks), `make images`, `make xcheck`, `make bench`, `make scan-shift`,
`make flat-timing`, `make targets` (each own check with a `-fault` twin
that must catch a deliberate fault), and `make lane-reserves` and
`make top-reserves`, which time the stages of the two ECOs on the routed
levels against their 140 ps reserve. The reserve check has no fault twin;
it was seen to fail on partition run 6 (84.8 ps) and on top run 10
(58.2 ps). `make eco-trials` synthesizes copies of the RTL with and without
each ECO patch and times the ECO stages on both netlists.
