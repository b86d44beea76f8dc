Release 1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_JOBS=4`` ran once on a fresh clone of main with an
empty build folder, from 15:35 to 19:51 (4 h 16 min). It started at commit 57db8cf,
whose ``scripts/signoff.sh`` builds the top and the revised partition side
by side once the partition is done and starts each level's sign-off run as
soon as its inputs exist. The sequential script had taken over seven hours.

The clone was fast-forwarded three times while the run went on, each time
before any stage that reads the changed files had started:

.. list-table::
   :header-rows: 1

   * - Time
     - To commit
     - Files changed
     - Stage running then
   * - 16:02
     - e04903c
     - the revised top's routed ECO stage (``flow/lib``, top setup,
       ``constraints/siu_top_eco_flow.sdc``, ``Makefile``)
     - the partition's global routing
   * - 17:35
     - 5e65b91
     - the slew repair of the routed ECO stage, ``doc/``
     - the base top's final report, after its routed ECO stage had ended
   * - 18:35
     - 012f21c
     - ``runs/``, ``signoff/pending`` (rows of the revised top removed),
       ``README.md``, ``doc/``
     - the revised top's first pass

No base stage reads the changed files, and the revised levels were built
after the changes that they read. The release therefore stands for commit
012f21c. Later commits change comments, documents and one helper procedure
of ``flow/lib/eco.tcl`` that was checked to give the same cells and names.

Results
-------

The script's summary::

   eco-source           PASS    0 min  exit 0
   xcheck-eco           PASS    0 min  xcheck: PASS
   xcheck               PASS    0 min  xcheck: PASS
   internal-checks      PASS    2 min  internal-checks: PASS
   eco-sticky-proof     PASS    0 min  eco-sticky-proof: the trailing-zero sticky equals the product's
   lane-final           PASS   50 min  exit 0
   lane-eco-final       PASS   31 min  exit 0
   top-final            PASS   73 min  exit 0
   top-eco-final        PASS   88 min  exit 0
   signoff-siu_lane     PASS   13 min  SIGNOFF PASS siu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-siu_top      PASS   37 min  SIGNOFF PASS siu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-siu_lane_eco PASS   14 min  SIGNOFF PASS siu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-siu_top_eco  PASS   36 min  SIGNOFF PASS siu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan-shift           PASS    6 min  scan-shift: PASS
   flat-timing          PASS    2 min  flat timing: PASS
   targets              PASS    3 min  targets: PASS
   scan-shift-eco       PASS    6 min  scan-shift: PASS
   flat-timing-eco      PASS    2 min  flat timing: PASS
   eco-reserves-lane    PASS    0 min  exit 0
   eco-reserves-top     PASS    0 min  exit 0
   signoff: 20 passed, 0 failed

Every level's final layout is the same as the stage-by-stage build that
was signed off before (DEF compared without its date line): partition run 7,
top run 15, the revised partition's second build and the revised top of
``runs/14_eco_top_buffers.rst``. Each sign-off run's figures therefore lie
on the rows of ``runs/signoff.csv`` and the record checks pass.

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
     - +267.5 / +13.2
     - +378.2 / +5.2
     - +7643.5 / +20.6
     - +7802.7 / +5.2
   * - siu_top
     - +9.5 / +25.9
     - +207.4 / +15.0
     - +292.8 / +6.0
     - +55.6 / +25.9
     - +372.0 / +6.0
   * - siu_lane_eco
     - +4.4 / +20.0
     - +267.2 / +13.3
     - +378.7 / +5.2
     - +7644.6 / +20.0
     - +7803.6 / +5.2
   * - siu_top_eco
     - +11.0 / +25.3
     - +209.0 / +14.5
     - +294.0 / +5.7
     - +10.0 / +25.3
     - +347.1 / +5.7

.. list-table:: Other figures of the sign-off runs
   :header-rows: 1

   * - Level
     - Static drop VDD / VSS
     - Port skew at SS
     - Clock-pin slew at TT
     - Power at TT
     - ECO cells added / moved / removed / resized
   * - siu_lane
     - 0.95% / 0.93% (limit 2.0%)
     - 13.8 ps
     - 48.9 ps
     - 43.7 mW
     -
   * - siu_top
     - 0.83% / 0.92% (limit 1.0%)
     - 29.6 ps
     - 52.2 ps
     - 231.2 mW
     -
   * - siu_lane_eco
     - 0.95% / 0.93%
     - 13.6 ps
     - 48.9 ps
     - 43.8 mW
     - 348 / 0 / 0 / 18 (limit 400 added and moved)
   * - siu_top_eco
     - 0.83% / 0.92%
     - 30.2 ps
     - 51.5 ps
     - 231.7 mW
     - 368 / 0 / 288 / 113

Flat timing of the base (top run 15 with partition run 7): func SS +9.5 /
+20.8 ps, func FF +168.4 / +5.6 ps, shift SS +54.6 / +32.4 ps, shift FF
+365.3 / +8.0 ps. Flat timing of the revision (revised top with the
revised partition): func SS +4.4 / +20.9 ps, func FF +168.3 / +5.6 ps,
shift SS +5.3 / +32.3 ps, shift FF +339.0 / +9.5 ps, partition registers
within 23.5 ps of the top's mean arrival (limit 30 ps). Scan shift passes on 12 chains at the top
(2,515 cycles) and 2 in the partition, in both revisions. Reserves of the base: compaction
pick 176.6 ps, multiply stage 2 189.6 ps.

Release runs
------------

``signoff run --release`` then ran on each configuration over the
release's build:

::

   SIGNOFF PASS siu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The revised top's run in ``make signoff`` also compared its figures with
``runs/signoff.csv`` (31 checks, the record check included), since its rows
were written by the sign-off run of the same layout.

``make handoff`` then collected the views of all four levels from the
release's build (11 views for each partition, 7 for each top).

Not run in the release: SLVT share of the revised levels (the base's is
11.3% and 3.8%, ``make targets``). ``make targets`` measured it afterwards on
databases with the same contents as the release's (sha256 compared):
11.3% for ``siu_lane_eco`` and 4.1% for ``siu_top_eco``.
