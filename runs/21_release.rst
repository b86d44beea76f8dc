Release 1.1: make signoff from a clean checkout
===============================================

``make signoff`` ran once on a fresh clone of main at commit 4830f49, with
an empty build folder and the default ``SIGNOFF_JOBS=4``, from 08:02 to
14:16 (6 h 14 min). The clone was not changed while it ran. The release
carries the core reset's reload mend (commit b9d5aa8), the top in the
smaller outline (top run 18) and the revised top with the buffers at the
partition inputs of shared nets (run 20).

Results
-------

The script's summary::

   eco-source           PASS    0 min  exit 0
   xcheck-eco           PASS    0 min  xcheck: PASS
   xcheck               PASS    0 min  xcheck: PASS
   internal-checks      PASS    4 min  internal-checks: PASS
   eco-sticky-proof     PASS    0 min  eco-sticky-proof: the trailing-zero sticky equals the product's
   lane-final           PASS   67 min  exit 0
   lane-eco-final       PASS   38 min  exit 0
   top-final            PASS  103 min  exit 0
   top-eco-final        PASS  144 min  exit 0
   signoff-siu_lane     PASS   17 min  SIGNOFF PASS siu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-siu_top      PASS   59 min  SIGNOFF PASS siu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-siu_lane_eco PASS   19 min  SIGNOFF PASS siu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-siu_top_eco  PASS   52 min  SIGNOFF PASS siu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan-shift           PASS   15 min  scan-shift: PASS
   flat-timing          PASS    5 min  flat timing: PASS
   targets              PASS    4 min  targets: PASS
   scan-shift-eco       PASS   12 min  scan-shift: PASS
   flat-timing-eco      PASS    4 min  flat timing: PASS
   eco-reserves-lane    PASS    0 min  exit 0
   eco-reserves-top     PASS    1 min  exit 0
   signoff: 20 passed, 0 failed

Every level's final layout is the same as the stage-by-stage build that
was signed off before (DEF compared without its date line, GDS not
compared): partition run 7, top run 18, the revised partition's second
build and the revised top of run 20. Each sign-off run's figures therefore
lie on the rows of ``runs/signoff.csv``, and the record checks pass.

The partition took 67 min (50 in release 1.0) and the base top 103 min (73),
since the top, the revised partition and their sign-off runs shared the
machine's 15 cores. The revised top took 144 min on 12 threads (158 in
run 20). The base top's sign-off run took 59 min.

.. list-table:: Worst slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Level
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - siu_lane
     - +16.5 / +20.6
     - +267.4 / +13.2
     - +378.2 / +5.2
     - +7643.5 / +20.6
     - +7802.7 / +5.2
   * - siu_top
     - +28.8 / +26.2
     - +151.2 / +14.5
     - +199.6 / +0.9
     - +11.8 / +26.2
     - +337.8 / +0.9
   * - siu_lane_eco
     - +4.4 / +20.0
     - +267.2 / +13.3
     - +378.7 / +5.2
     - +7644.6 / +20.0
     - +7803.6 / +5.2
   * - siu_top_eco
     - +0.5 / +25.3
     - +153.2 / +13.5
     - +204.8 / +2.9
     - +5.5 / +25.3
     - +369.5 / +2.9

.. list-table:: Other figures of the sign-off runs
   :header-rows: 1

   * - Level
     - Static drop, worst rail
     - Port skew at SS
     - Clock-pin slew at TT
     - Power at TT
     - Cells as placed
     - ECO cells added / moved / removed / resized
   * - siu_lane
     - 0.95% (limit 2.0%)
     - 13.8 ps
     - 48.9 ps
     - 43.7 mW
     - 36,256
     -
   * - siu_top
     - 0.79% (limit 1.0%)
     - 39.0 ps
     - 49.6 ps
     - 231.8 mW
     - 32,497
     -
   * - siu_lane_eco
     - 0.95%
     - 13.6 ps
     - 48.9 ps
     - 43.8 mW
     - 36,604
     - 348 / 0 / 0 / 18 (limit 400 added and moved)
   * - siu_top_eco
     - 0.79%
     - 36.2 ps
     - 49.9 ps
     - 232.3 mW
     - 32,557
     - 309 / 10 / 249 / 485

Flat timing of the base (top run 18 with partition run 7): func SS +17.7 /
+20.8 ps, func FF +195.9 / +0.9 ps, shift SS +17.6 / +20.8 ps, shift FF
+341.5 / +0.9 ps, partition registers within 25.0 ps of the top's mean
arrival (limit 30 ps). Flat timing of the revision: func SS +0.5 / +20.9 ps, func FF
+198.1 / +2.9 ps, shift SS +13.6 / +20.9 ps, shift FF +376.2 / +2.9 ps,
partition registers within 28.0 ps of the top's mean arrival.
Scan shift passes on 12 chains at the top (2,516 cycles) in both
revisions. SLVT share: 11.3% (partition), 3.6% (top), 11.3% (revised
partition) and 4.2% (revised top), limit 25%. Reserves of the base:
compaction pick 152.5 ps, multiply stage 2 189.6 ps (limit 140 ps).

Release runs
------------

``signoff run --release`` ran on each configuration over the release's
build, each with its own output folder. The partitions' runs started once
their sign-off runs in ``make signoff`` had ended, and the tops' runs
beside the revised top's sign-off run::

   SIGNOFF PASS siu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then collected the views of all four levels from the
release's build (11 views for each partition, 7 for each top).

The longest chain (partition, base top, revised top, its sign-off run and
flat timing) set the run's length. The pictures of these layouts are those
of top run 18 and run 20, since the layouts are the same.
