Top closure: pick reserve, grid, pin registers and routed ECO
============================================================

Runs 11 to 13 of the top were made with the views of partition run 7. They
act on the misses of top run 10 (``runs/08_top_route.rst``): the ECO 1
reserve of the compaction pick, static IR drop, FF hold at register file 4,
two slew pins and clock-pin slew at the lane 3 transport registers.

Compaction pick (runs 11 and 12)
--------------------------------

In run 10 the pick drove, through ``from`` and the retire decision, the
clear of all 108 quad-field bits of every crossbar register and the 110-bit
load select of the window entry::

   FAIL  compaction pick: 58.2 ps, from 116 registers, worst from u_compact.entry_valid[0]$_DFF_P_/QN to u_compact.cross_origin[13]$_DFF_P_/D

Commit 45006df changes ``rtl/siu_compact.sv`` in two places. An idle lane
now keeps the first entry's quad fields, since ``cross_valid`` qualifies
them and the transport registers load only on a valid sample. The first
entry's finish comes straight from its count (four or fewer samples left),
which holds for the base pick and for the whole-pixel pick of ECO 1. Bench,
coverage and mutants pass on the change, and the ECO 1 patch was
regenerated (``runs/eco_trials.rst``).

Run 11 was stopped after global routing. The pick then read 80.1 ps on the
placed parasitics, now at the valid bits, credit counts, setup pointer and
prefetch head. Two causes stood in the path: the window registers, behind
their clock gate, were clocked 105 ps after the crossbar's valid flops, and
the pick's first gates were x1 cells driving 10 to 19 loads. Repair never
looked at these paths, which met the clock with its 10 ps margin.

Run 12 adds to the top's flow constraints a maximum delay of 941 - 140 ps
from the window registers (``constraints/siu_top_flow.sdc``). It only
tightens, and sign-off reads the functional constraints. The pick read
187.0 ps after global routing and, on the routed database::

   pass  compaction pick: 158.6 ps, from 116 registers, worst from u_compact.written[1]$_SDFF_PN0_/QN to u_quad_queue.prefetch_head[131]$_DFFE_PP_/D

Power grid
----------

The drop in run 10 had two parts (``doc/physical.rst``). Sign-off feeds
each partition's current at one node near its centre, and the drop there
followed the distance to the nearest M7 strap of the net (3.6 mV for
lane 2 at 0.4 um, 8.3 mV for lane 0 at 3.0 um). The register files drew
their current through one core M5 pair each and read 20 mV. Runs 11 and 12
set the M7 pitch to 10.656 um, with a pair centred on every partition, and
give each file M5 pairs every 1.35 um.

.. list-table::
   :header-rows: 1

   * - Static drop (sign-off)
     - Run 10
     - Run 12
   * - VDD, worst
     - 2.86% (20.0 mV, file 2)
     - 1.28% (8.93 mV, file 4)
   * - VSS, worst
     - 2.68%
     - 1.26% (8.81 mV, file 1)
   * - Partition nodes, VDD
     - 3.6 to 8.3 mV
     - 3.94 mV each

The partitions are now well inside the top's 7 mV. The peak is in the
register file row and the channels between the files, where cells read up
to 8.3 mV. The M7 VDD straps nearest file 4 pass just outside it (61.6 and
72.2 um, the file spans 63.7 to 72.1 um), so its current runs along M6 to
them. The next step is a denser M7 grid over the file row, which needs a
new floorplan and a full top run; it was not made in this session.

Pin registers and slew
----------------------

Registers that drive or capture partition pins are moved under those pins
after global placement (``flow/lib/pin_registers.tcl``, 401 for each
partition). In run 12 the two slew pins of run 10 are gone (``electrical``
passes), and clock-pin slew over 60 ps at TT fell from 12 pins at 171.7 ps
to 3 pins at 130.5 ps. The three remaining pins sit on one leaf of the
ungated tree that spans 160 um under lanes 2 and 3, because the few
ungated registers there (valid bits, reset retiming, configuration) are
sparse. Synthesis also merged the four ``grd_valid`` flops into one, which
the move then put under lane 3; a register that serves several partitions
should stay where placement put it. That change to the move was not made.

Hold at the register file inputs
--------------------------------

The file inputs now take delay cells before hold repair, like the port
loads (25 inputs in run 12). File 4 no longer misses. Sign-off of run 12
found other hold misses at FF, at registers that capture inputs::

   fail hold/func/FF: -0.01611 ns (at least 0), s_valid to u_setup_buffer.write_pointer[0]$_SDFF_PN0_/D; 47 of 15659 endpoints miss, by 0.09254 ns in all
   fail setup/func/SS: -0.008235 ns (at least 0), g_port[1].u_return_fifo.read_pointer[1]$_SDFF_PN0_/QN to u_drain.g_entry[1].stored[258]$_DFF_P_/D; 5 of 15793 endpoints miss, by 0.02175 ns in all

The flow's own extraction of run 12 gives the same two figures (-16.1 and
-8.2 ps), so the misses come from the estimate that the route stage
repairs against, not from a difference in extraction.

Gate-level simulation
---------------------

Sign-off's gatesim failed 12 of 24 runs on run 12, all from one random
start, at the partition's checker::

   [2.000 ns] %Error: siu_lane.sv:336: Assertion failed in siu_tb.dut.u_u_lane3: 'assert' failed.

The checkers were armed by any cycle of reset. From a random start the
retimed partition reset pulsed low for one cycle ahead of the real reset,
and the check then read random state. The checkers of both levels are now
armed by a reset of at least four cycles (commit e481efa), and
``signoff run --only bench,gatesim`` passes 24 of 24 on the top. The
synthesized netlists do not change, since synthesis skips the checkers.

Routed ECO (run 13, failed)
---------------------------

A scripted ECO stage was tried in the fill step on the routed database
(``flow/lib/route_eco.tcl`` of commit e481efa). It extracted the layout,
buffered long clock wires, repaired slew, setup and hold on the extracted
parasitics of each corner, legalized only new and resized cells, and routed
again. A first trial on run 10, with only the changed nets taken out, saw
the router lay new wires over the kept ones (843,081 markers at 70% of its
first pass), and was stopped. With every signal wire taken out and routed
again along its guide, the trial ended with no markers and took FF hold
from -16.1 ps to -0.7 ps (flow extraction) in 78 minutes on three threads.

Run 13 applied the stage, with a hold margin of 15 ps, to run 12. It
buffered 11 long clock nets (24 buffers), fixed 13 slew nets, and took
setup to +10.4 ps and hold to +15.0 ps in its own estimate with 2,015 hold
buffers (2,076 cells changed). Detailed routing ended with no markers, but
the extraction after it read::

   worst slack min -14.6
   worst slack max -4.2

and the fill step stopped on one overlapping cell::

   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The estimate that repair worked against after the ECO's changes did not
hold once every wire was routed again: new nets have no extracted
parasitics, and the resizer fell back to wire load models (EST-0027). So
the stage gained 1.5 ps of hold and 4 ps of setup for 2,000 cells and 50
minutes. It was taken out of the flow. A working stage needs the changed
nets timed on their global routes before detailed routing, and only the
new and moved cells legalized, including the clock buffers.

make signoff from a clean checkout
----------------------------------

``make signoff`` was run once end to end, in a fresh clone with an empty
build folder, six flow threads and ``SIGNOFF_JOBS=4``. The clone was made at
commit 45006df and fast-forwarded twice while the partition was being
built, to aa4f39e (the delay cell names) and to 760555c (the pick's flow
constraint), before any top stage started. Neither commit touches a file
that the partition's stages read. Its summary::

   lane-final        PASS   55 min  exit 0
   top-final         PASS   73 min  exit 0
   eco-revisions     FAIL    0 min  eco-revisions: FAIL, not built: no flow stage applies the two ECOs (eco/) to the base databases, and the ECO revision has no sign-off configuration (listed in signoff/pending)
   signoff-siu_lane  PASS   15 min  SIGNOFF PASS siu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-siu_top   FAIL   49 min  SIGNOFF FAIL siu_top (not signed off): 24 passed; failed: gatesim, electrical, record; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults
   scan-shift        PASS   10 min  scan-shift: PASS
   xcheck            PASS    0 min  xcheck: PASS
   flat-timing       FAIL    3 min  flat timing: FAIL (listed in signoff/pending)
   targets           FAIL    3 min  targets: FAIL (listed in signoff/pending)
   eco-reserves-lane PASS    0 min  exit 0
   eco-reserves-top  PASS    0 min  exit 0
   signoff: 7 passed, 4 failed

The rebuilt partition gave the figures of partition run 7 exactly (setup
+16.5 ps, hold +5.2 ps, 4,802 um2), and the rebuilt top those of run 12
(setup -8.2 ps, hold -16.1 ps, 31,004 cells as placed), so both runs are
reproduced by the committed flow at six threads. Of the top's failures,
gatesim is the checker arming fixed in e481efa, electrical failed only for
a pending row of run 10 that no longer fails (removed), and record for
figures that moved from run 10 (recorded again on run 12).

Flat timing of run 12 with partition run 7, per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Result
   * - func SS
     - -8.2
     - +15.2
     - fails
   * - func FF
     - +174.4
     - -19.4
     - fails
   * - shift SS
     - 
     - 
     - passes
   * - shift FF
     - +374.4
     - -8.5
     - fails

The partitions' registers sit +28.2, +3.4, -9.5 and -10.5 ps from the
top's mean arrival at SS (limit 30 ps), and +17.9 to -16.2 ps at FF.

Sign-off on the frozen RTL
--------------------------

With the checkers of e481efa, ``signoff run signoff/siu_lane.toml --record``
gave SIGNOFF PASS (27 checks) on partition run 7, and
``signoff run signoff/siu_top.toml -j 8 --record`` on top run 12 gave::

   SIGNOFF FAIL siu_top (not signed off): 25 passed; failed: electrical; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Gatesim, levels and DRC pass. Electrical failed only because the run read
the pending row of run 10, which no longer fails; with the row removed,
``--only electrical`` passes (13 of 13). A second whole run on commit
80cde60, with the pending rows of run 12, gave::

   SIGNOFF OPEN siu_top (not signed off): 27 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The figures of run 12 are recorded in ``runs/signoff.csv``, and the second
run's record check passed against them.

Flavour swap probe
------------------

A scratch script swapped logic cells between the LVT, RVT and SLVT
flavours on the filled database of run 12 (same footprint, so no wire
changes), timed on its extraction with the functional constraints: slower
flavours on failing hold paths where setup kept 155 ps, faster ones on
failing setup paths where hold kept 20 ps::

   worst slack max -8.2
   worst slack min -17.4
   [INFO FLW-0980] Flavour pass 0: 69 cells slower for hold, 2 faster for setup.
   [INFO FLW-0980] Flavour pass 1: 0 cells slower for hold, 0 faster for setup.
   worst slack max 7.4
   worst slack min -12.9

Setup closes with two swaps. Hold stops at -12.9 ps, because the remaining
cells of the input capture paths also carry setup paths with less than
155 ps. The probe was not applied to the database, not signed off, and the
script was not kept; it is the first step for the next top run, ahead of
new cells.

Best database and what is open
------------------------------

Run 12 is the best routed top. Its figures are in the README, and
``signoff/pending`` lists its misses: static drop 1.28% (VDD) and 1.26%
(VSS) against 1.0% at the register file row, setup -8.2 ps at SS on five
endpoints of the drain, hold -16.1 ps at FF on 47 registers that capture
inputs, and three clock pins at 130.5 ps against 60 ps at TT.
