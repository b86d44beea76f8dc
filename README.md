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

The base design is signed off at both levels; the revision with both ECOs
is not signed off yet.

- `siu_lane` (partition run 7) gives SIGNOFF PASS from the sign-off
  command, rebuilt identically by `make signoff` from a clean checkout
  (`runs/07_lane_kept_adder.rst`, `runs/09_top_closure.rst`).
- `siu_top` (top run 15, `runs/12_top_run15.rst`) gives SIGNOFF PASS, 29
  checks passing: setup +9.5 ps at SS, hold +6.0 ps at FF, port skew
  29.6 ps, clock-pin slew 52.2 ps, static drop 0.83% / 0.92%, DRC and LVS
  pass. Run 15 was built stage by stage in one work folder; no
  clean-checkout `make signoff` has rebuilt it yet.
- The revision (`siu_lane_eco`, `siu_top_eco`) is being rebuilt on these
  bases; its figures below are those of its first build
  (`runs/11_eco_revision.rst`).

Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit e481efa (`rtl/` as of that commit). Both ECO
stages keep their 140 ps reserve on the routed levels (compaction pick
154.7 ps in top run 14, multiply stage 2 189.6 ps in partition run 7), and
both ECO patches were tried on this base (`runs/eco_trials.rst`). From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the two ECOs go in as patches in `eco/`.

## Targets and measured results

Figures name the run that made them: partition run 7, top run 15 and the
first build of the revised partition, each timed by the sign-off command on
extracted parasitics unless marked. Top run 15 is run 14's placement
(commit 9a2a4ef) with the tree and everything after it from commit 0261040;
it was built stage by stage in one work folder, and no clean-checkout `make
signoff` has rebuilt it yet. Paths through the register files and
the IR figures rest on typical-only or specified macro models, so they are
estimates. Bench figures come from `signoff run --only bench`.

| Target | Limit | siu_lane | siu_top | siu_lane_eco | Run |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | FAIL (23 pass) | partition run 7, top run 15, `runs/11_eco_revision.rst` |
| Core clock at SS, worst setup slack | >= 0 ps at 941 ps | +16.5 ps | +9.5 ps | -513.5 ps (64 endpoints) | sign-off `slack` |
| Hold at SS / FF | >= 0 ps | +20.6 / +5.2 ps | +25.9 / +6.0 ps | +6.2 ps at FF | sign-off `slack` |
| Port skew at SS | <= 47.05 ps | 13.8 ps | 29.6 ps | 92.0 ps on `round_mode` | sign-off `clocks` |
| Clock-pin slew at TT | <= 60 ps | pass | 52.2 ps | pass | sign-off `clocks` |
| Router markers, DRC, LVS | 0, pass | 0, pass | 0, pass, pass | markers, fail | sign-off `routing`, `drc`, `lvs` |
| Static IR drop, VDD / VSS | 2.0% / 1.0% | 0.95% | 0.83% / 0.92% | pass | sign-off `ir`, estimates |
| Power at TT (workload) | | 43.7 mW | 231.2 mW with the partitions | 44.0 mW | sign-off `power`, estimates |
| Throughput, fully covered quads | >= 4000 samples/kcycle | | 4000 | 4000 (revision bench) | bench `+test=workload` |
| Latency, acceptance to first sample | <= 28 cycles | | 26 | 26 (revision bench) | bench `+test=latency` |
| Cells added and moved by an ECO | <= 400 per level | | | 496 | sign-off `goals` |
| SLVT share of cells | <= 25% | 11.3% | 3.6% | | `make targets` |
| Outline | partition <= 1:2, top 2:1 | 84.13 x 146.34 um (1:1.74) | 410.4 x 205.2 um (2:1) | frozen | `make targets` |
| Starting utilization | partition 50% | 51.4% | | | `make targets` |
| Top channels | <= 12 um, plain | | 11.772 um, plain | | `make targets` |
| Routing layers | M1-M6 / M1-M7 | M6 | M7 | M6 | `make targets` |
| Cells as placed | plan 36,300 / 31,000 within 5%, block 176,200 (specification's estimate 27,000 / 18,000, about 126,000) | 36,256 | 32,081 | | `make targets`; plan corrected from partition run 7 and top run 12, since flop inverters, hold, port and tree cells outgrew the estimate |
| RTL line / branch coverage | >= 90% | 100% / 100% | 100% / 99.4% | pass | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | pass | sign-off `mutants` |
| Scan shift through every chain | all chains | 2 chains, pass | 12 chains, pass | not run | `make scan-shift` |
| Four-state check after reset | no unknown control output | pass | pass | not run | `make xcheck` |
| ECO reserve, setup slack of each ECO's stage at SS | >= 140 ps | multiply stage 2: 189.6 ps | compaction pick: 154.7 ps | | `make lane-reserves`, `make top-reserves` |
| Flat timing | >= 0 ps | | func FF hold -11.6 ps, fails; func SS +7.0 / +20.8 ps, shift passes | not run | `make flat-timing` |

The plan's cells as placed were corrected from the measured figures
(design plan, section Planned size). The top's own logic is above 18,000
with the smallest window (`WINDOW_QUADS = 1`), and the four return FIFOs,
the four copies of the gradient write, the output registers, the tree's
balance buffers and the port delay cells come on top. The partition has
31,834 cells at synthesis with its full function.

## Status

Closed so far:
- specification, reference model and bit-exact RTL of both levels, and the
  self-checking testbench at both levels; the RTL is frozen;
- the partition through the whole flow to GDS, signed off by the command in
  both modes and at every corner;
- the top through the whole flow to GDS, with setup met at every corner,
  DRC and LVS passing, its clock tree balancing the top's registers and the
  partitions' and the ECO 1 reserve kept;
- the routed ECO stage (`flow/lib/route_eco.tcl`), used for the top's last
  hold misses and for the revision;
- the revision's specification, model, bench patches and their fault runs,
  its netlist ECO with equivalence and frozen checks, and its sign-off
  configurations;
- `make signoff`, which rebuilds every level from a clean checkout and runs
  the command and the own checks, one line per item; it was run end to end
  for the base levels once (`runs/09_top_closure.rst`), and not since the
  revision was added.

Open (each with its figure in `signoff/pending`):
- the top's hold at FF on register file inputs, port skew and one clock
  pin's slew, and static drop at the register file row;
- the revised partition's timing, cell count and routing, and the revised
  top, which is not built;
- the release run, which was not made.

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
| `eco/` | Patches of the two functional ECOs and their tests, and the revision's make targets |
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
run, the bench with internal checkers (`make internal-checks`), `signoff run --only lock,design,bench` on both levels, the mutant check
of the top bench, coverage of both levels, the partition's flow through placement with its floorplan
checks, the top's synthesis, and `signoff run --early` on both levels. It
ends with one line, `ci: N passed, N failed`.

`make signoff` rebuilds both levels and the revision to GDS from a clean
checkout, runs `signoff run` on each and then the own checks, and prints
one summary line per item. It takes hours and runs outside CI. `make
handoff` then collects each signed-off level's views (GDS, netlist, SPEF per
corner, SDC per mode, and the partition's LEF and Liberty per corner) into
`build/handoff/`.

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
