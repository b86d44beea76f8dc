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

The top is built in 380.16 x 190.08 um (72,260 um2, the specification's
outline goal is at most 72,300 um2), with the queue's register files in two
groups at the ends of the strip (`doc/physical.rst`, Top floorplan). The
picture above is top run 18 (`runs/18_top_reload.rst`).

Release 1.1 (commit 4830f49, `runs/21_release.rst`) signs off both
revisions at both levels: one `make signoff` from a clean checkout rebuilt
all four levels to GDS and gave `SIGNOFF PASS` at each, every own check
passed (flat timing across the hierarchy among them), and `signoff run
--release` passed on all four configurations.

- `siu_lane`, the partition (run 7, `runs/07_lane_kept_adder.rst`).
- `siu_top`, the top with the core reset's reload mend of commit b9d5aa8
  (top run 18, `runs/18_top_reload.rst`).
- `siu_lane_eco`, the partition with ECO 2 (`runs/13_eco_revision2.rst`).
  The sign-off command counts 348 cells added, 0 moved, 0 removed and
  18 resized (flavour swaps), against 400 added and moved.
- `siu_top_eco`, the top with ECO 1 over the revised partition, on top
  run 18 with a buffer at each partition input of a net that several
  partitions share (run 20, `runs/20_top_eco_partition_inputs.rst`). The
  sign-off command counts 309 cells added, 10 moved, 249 removed and 485
  resized, against 400 added and moved.

Release 1.0 (commit 012f21c, `runs/15_release.rst`) is the one before. It
does not carry the reload mend, and its tops (84,214 um2) miss the outline
goal.

## Top run 18 and its revision

Top run 18 and its revision (ECO 1 on it, run 20,
`runs/20_top_eco_partition_inputs.rst`) timed by the sign-off command on
extracted parasitics, against release
1.0's top and top run 17 (`runs/17_top_split_files.rst`), the first build
in the smaller outline.

| Figure | Limit | Release 1.0 top | Top run 17 | Top run 18 | Revised top on run 18 (run 20) |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (30 checks) | FAIL: 27 pass, clocks fail | PASS (29 checks) | PASS (30 checks) |
| Die area | <= 72,300 um2 | 84,214 um2 | 72,261 um2 | 72,261 um2 | 72,261 um2 |
| Worst setup, func SS | >= 0 ps | +9.5 ps | +19.1 ps | +28.8 ps | +0.5 ps (compaction credit counter) |
| Worst setup, shift SS | >= 0 ps | +55.6 ps | +30.7 ps | +11.8 ps (`rst_n` into `q_ready`) | +5.5 ps (`rst_n` into the shadow's drain flag) |
| Worst hold, FF | >= 0 ps | +6.0 ps | +1.9 ps | +0.9 ps | +2.9 ps |
| Port skew at SS | <= 47.05 ps | 29.6 ps | 31.9 ps | 39.0 ps | 36.2 ps |
| Clock-pin slew at TT | <= 60 ps | 52.2 ps | 105.4 ps on 16 of 7,080 pins | 49.6 ps (7,083 pins) | 49.9 ps (7,083 pins) |
| Static IR drop VDD / VSS | <= 1.0% | 0.83% / 0.92% | 0.79% / 0.75% | 0.79% / 0.75% | 0.79% / 0.75% |
| Power at TT (workload) | | 231.2 mW | 232.2 mW | 231.8 mW | 232.3 mW |
| Wire length | | 372,129 um | 418,799 um | 393,540 um | 404,015 um |
| ECO cells added / moved / removed / resized | added and moved <= 400 | | | | 309 / 10 / 249 / 485 |

## Release 1.1

Release 1.1 is commit 4830f49 (`runs/21_release.rst`). `make signoff` ran
on a fresh clone with an empty build folder in 6 h 14 min, and every final
layout equals the stage-by-stage build that the figures below come from.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `siu_lane` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `siu_top` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `siu_lane_eco` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `siu_top_eco` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Own checks in the same run: scan shift of both revisions, four-state check
of both revisions' RTL, bench with internal checkers, the ECO 2 sticky
proof, flat timing of both revisions, targets and both ECO reserves, all
passing. `make handoff` then collected the views of all four levels from
the release's build.

## RTL freeze

The RTL was frozen at commit e481efa. One change to the top followed: the
core's reload after `rst_n` now resumes only with a snapshot taken after the
release (commit b9d5aa8, interface specification, section Resets), which
both revisions carry and top run 18 is built from. The partition's RTL is
unchanged since the freeze. Both ECO
stages keep their 140 ps reserve on the routed levels (compaction pick
152.5 ps in top run 18, multiply stage 2 189.6 ps in partition run 7), and
the two ECOs go in as patches in `eco/` (`runs/eco_trials.rst`).

## Targets and measured results

Figures name the run that made them: partition run 7, top run 18, the
revision's second build for the partition and the revised top on top run
18 (run 20). Each is timed by the sign-off command on extracted parasitics
unless marked. Release 1.1 rebuilt all four to the same layouts, and its
sign-off runs give the same figures. Paths through
the memories and the IR and power figures rest on typical-only or
specified macro models, so they are estimates. Bench figures come from
`signoff run --only bench`.

| Target | Limit | siu_lane | siu_top | siu_lane_eco | siu_top_eco | Run |
|---|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks), top run 18 | PASS (30 checks) | PASS (31 checks), run 20 | release 1.1, `make signoff` and `--release` |
| Core clock at SS, worst setup slack | >= 0 ps at 941 ps | +16.5 ps | +11.8 ps (shift; func +28.8 ps) | +4.4 ps | +0.5 ps (func; shift +5.5 ps) | sign-off `slack` |
| Hold at SS / FF | >= 0 ps | +20.6 / +5.2 ps | +26.2 / +0.9 ps | +20.0 / +5.2 ps | +25.3 / +2.9 ps | sign-off `slack` |
| Port skew at SS | <= 47.05 ps | 13.8 ps | 39.0 ps | 13.6 ps | 36.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | <= 60 ps | pass | 49.6 ps | 48.9 ps | 49.9 ps | sign-off `clocks` |
| Router markers, DRC, LVS | 0, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop, VDD / VSS | 2.0% / 1.0% | 0.95% | 0.79% / 0.75% | 0.95% / 0.93% | 0.79% / 0.75% | sign-off `ir`, estimates |
| Power at TT (workload) | | 43.7 mW | 231.8 mW with the partitions | 43.8 mW | 232.3 mW with the partitions | sign-off `power`, estimates |
| Throughput, fully covered quads | >= 4000 samples/kcycle | | 4000 | 4000 (revision bench) | 4000 (revision bench) | bench `+test=workload` |
| Latency, acceptance to first sample | <= 28 cycles | | 26 | 26 (revision bench) | 26 (revision bench) | bench `+test=latency` |
| Cells added / moved / removed / resized by an ECO | added and moved <= 400 per level | | | 348 / 0 / 0 / 18 | 309 / 10 / 249 / 485 | sign-off (partition: release run) |
| SLVT share of cells | <= 25% | 11.3% | 3.6% | 11.3% | 4.2% | `make targets` |
| Outline | partition <= 1:2, top 2:1 | 84.13 x 146.34 um (1:1.74) | 380.16 x 190.08 um (2:1), sign-off `goals` and the floorplan check | frozen | frozen | `make targets` |
| Starting utilization | partition 50% | 51.4% | | | | `make targets` |
| Top channels | <= 12 um, plain | | 11.772 um, plain | | frozen | `make targets` |
| Routing layers | M1-M6 / M1-M7 | M6 | M7 | M6 | M7 | `make targets` |
| Cells as placed | plan 36,300 / 31,000 within 5%, block 176,200 (specification's estimate 27,000 / 18,000, about 126,000) | 36,256 | 32,497 (top run 18) | | | `make targets`; plan corrected from partition run 7 and top run 12, since flop inverters, hold, port and tree cells outgrew the estimate |
| RTL line / branch coverage | >= 90% | 100% / 100% | 100% / 99.4% | 100% / 100% | 100% / 99.4% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | all chains | 2 chains, pass | 12 chains, pass | 2 chains, pass | 12 chains, pass | `make scan-shift`, `make scan-shift-eco` |
| Four-state check after reset | no unknown control output | pass | pass | pass (revision RTL) | pass (revision RTL) | `make xcheck`, `make xcheck-eco` |
| ECO reserve, setup slack of each ECO's stage at SS | >= 140 ps | multiply stage 2: 189.6 ps | compaction pick: 152.5 ps | | taken by ECO 1 | `make lane-reserves`, `make top-reserves` |
| Flat timing | >= 0 ps | | pass (top run 18): func SS +17.7 / +20.8 ps, FF +195.9 / +0.9 ps; shift SS +17.6 / +20.8, FF +341.5 / +0.9 ps, every register clocked | | pass (run 20): func SS +0.5 / +20.9 ps, FF +198.1 / +2.9 ps; shift SS +13.6 / +20.9, FF +376.2 / +2.9 ps | `make flat-timing`, `make flat-timing-eco` |

The plan's cells as placed were corrected from the measured figures
(design plan, section Planned size). The top's own logic is above 18,000
with the smallest window (`WINDOW_QUADS = 1`), and the four return FIFOs,
the four copies of the gradient write, the output registers, the tree's
balance buffers and the port delay cells come on top. The partition has
31,834 cells at synthesis with its full function.

## Status

Closed:
- specification, reference model and bit-exact RTL of both levels, and the
  self-checking testbench at both levels;
- release 1.1 (commit 4830f49): one `make signoff` from a clean checkout
  gives `SIGNOFF PASS` at all four levels with every own check passing,
  and `signoff run --release` passes on all four;
- the partition and the revised partition (29 and 30 checks, record
  compared);
- the top in the smaller outline with the reload mend (top run 18, 29
  checks), with scan shift, flat timing and the compaction pick's reserve
  (152.5 ps) passing;
- the revised top on top run 18 (run 20, 30 checks, 319 ECO cells added
  and moved), with scan shift, flat timing and targets passing;
- the routed ECO stage (`flow/lib/route_eco.tcl`), used for the top's last
  hold misses and for both ECOs, with buffers for the edit's wide nets, a
  slew repair on the routed extraction, gate sizing, and buffers at the
  partition inputs of nets that several partitions share;
- the revision's specification, model, bench patches and their fault runs,
  and the proofs behind ECO 2 (`make eco-sticky-proof`,
  `make lane-eco-guide-proof`).

Nothing is open.

Known weaknesses are listed in the run records: the top's two
surviving mutants (caught by the internal checkers), figures that rest on
typical-only macro models (marked as estimates), the sticky proof, which
checks the formula of `eco/sticky_check.sv` rather than the patched RTL
itself (the guide proof and the revision's bench tie the two), the
drop estimate at global routing, which ranks floorplans but is not the
sign-off figure, the partitions' Liberty views, whose setup on an input
does not grow with its slew (flat timing is the check across the
boundary, and the base top keeps its nets shared by several partitions
unbuffered, since they pass there), and thin margins: the revised top's
setup at SS is +0.5 ps on the compaction's credit counters after gate
sizing, and the base top's hold at FF is +0.9 ps.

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
run, the bench with internal checkers (`make internal-checks`), `signoff
run --only lock,design,bench` on both levels, the mutant check of the top
bench, coverage of both levels, the two ECO 2 proofs, the partition's flow
through placement with its floorplan checks, the top's synthesis, and
`signoff run --early` on both levels. It
ends with one line, `ci: N passed, N failed`.

`make signoff` rebuilds both levels and the revision to GDS from a clean
checkout, runs `signoff run` on each and then the own checks, and prints
one summary line per item. After the partition, the top and the revised
partition are built side by side, and each sign-off run starts as soon as
its level is written. The revised top's routing runs on 12 threads, and
with the base top's sign-off beside its first hour the peak is about 18
threads. The longest chain (partition, base top, revised top, its sign-off
and flat timing) took 6 h 14 min in release 1.1, so the run is started at
the beginning of a working day, outside CI. `make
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
that must catch a deliberate fault; `xcheck-eco`, `scan-shift-eco` and
`flat-timing-eco` run the same checks on the revision),
`make eco-sticky-proof` and `make lane-eco-guide-proof` (the proofs behind
ECO 2, with `-fault` twins), and `make lane-reserves` and
`make top-reserves`, which time the stages of the two ECOs on the routed
levels against their 140 ps reserve. The reserve check has no fault twin;
it was seen to fail on partition run 6 (84.8 ps) and on top run 10
(58.2 ps). `make eco-trials` synthesizes copies of the RTL with and without
each ECO patch and times the ECO stages on both netlists.
