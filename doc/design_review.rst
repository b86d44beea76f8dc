Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan followed
(rows S1 to S5), and a review of the top's smaller outline after release
1.0 (rows A1 to A5). Each row gives the failing case, its severity, the fix
and the test or run that covers it. The status column says what that test
or run has shown so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``o_ready`` registered, the output learns of a stall one cycle
       late and must either lose a beat or drop ``o_valid`` every other
       cycle (2000 samples per kcycle).
     - serious
     - ``q_ready`` and ``s_ready`` come from flops with a skid register
       behind each input. ``o_ready`` selects between the output register
       and a one-beat skid register.
     - bench runs ``workload`` and ``coverage``
     - passes (4000 samples per kcycle)
   * - R2
     - Quad A (slot 3), a setup for slot 7, then quad B (slot 7) issue in
       one beat, so B reads the old gradients. Slot reuse and a six-sample
       quad fail the same way.
     - serious
     - Quads are fenced by a count of setups accepted before them (see S1)
       and issue only after those writes. A setup and a quad accepted
       together are ordered setup first.
     - bench run ``ordering``
     - passes
   * - R3
     - A configuration write lands while the window is two beats into a
       quad, so its pixels get two sample patterns.
     - serious
     - A quad uses the configuration in force at its acceptance. The core
       holds ``q_ready`` low and loads the shadow only when the input side
       is empty and every credit is back (see S2).
     - bench run ``config``
     - passes
   * - R4
     - A lone quad with three covered samples never leaves if an output
       beat must hold four.
     - minor
     - An output beat carries one issue beat, one to four samples.
     - bench run ``coverage``
     - passes
   * - R5
     - Counted from acceptance, start-up latency keeps the throughput
       figure below 4000.
     - minor
     - Count from the first output transfer to the last.
     - bench run ``workload``
     - passes
   * - R6
     - One bubble beat per setup gives 3200 samples per kcycle with
       one-quad primitives.
     - serious
     - A row register per lane; the memory is read only when the slot
       changes, and a setup write rides a beat with no read.
     - bench runs ``workload`` and ``ordering``
     - passes
   * - R7
     - The register-file row placed between ingress and window leaves about
       640 usable tracks for 674 to 750 signals.
     - serious
     - The row moves to the west end of the strip, mirrored in pairs, above
       the setup ingress.
     - top placement and global route; cut recount on the placed design
     - global route without overflow from top run 10 on (after a taller strip, ``runs/08_top_route.rst``); cut recount not run
   * - R8
     - 140 ps at the pick's D pins leaves under 40 ps at a buffered clock
       gate enable.
     - serious
     - Window and crossbar registers are gated by registered enables, so
       the pick ends only at D pins.
     - placed and routed timing of the compaction endpoints (``make top-reserves``)
     - routed top run 10: 58.2 ps, fails; pick restructured, then routed top run 12: 158.6 ps, passes (``runs/09_top_closure.rst``)
   * - R9
     - The top's IR share passes with no partition current.
     - minor
     - Each partition draws its own sign-off power at its M6 pins, and the
       top's IR report must show it.
     - top sign-off run (``ir``)
     - the report shows each partition's current at its node (3.94 mV there in top run 12); the top's share still fails at the register files (1.28%)
   * - R10
     - With ``hresetn`` synchronized, an AHB write in the first cycle after
       reset is ignored yet completes with OKAY.
     - serious
     - ``hresetn`` resets the fabric domain directly as a synchronous reset.
     - bench runs ``reset_fabric`` and ``reset_sweep``
     - passes
   * - R11
     - After a core reset alone, the core cannot start a transfer, so
       ``q_ready`` stays low.
     - minor
     - A third synchronized level, raised in the first cycle after a core
       reset, asks the fabric for a transfer, and the core resumes only
       with a snapshot whose request it has seen low after the release.
     - bench runs ``reset_core`` and ``reset_sweep``
     - passes
   * - R12
     - A drain that packs any four samples splits pixels across output
       cycles after the whole-pixel ECO.
     - serious
     - Every sample carries an end-of-beat bit, and an output beat carries
       exactly one issue beat.
     - bench runs ``coverage`` (beat structure); ECO revision bench not run yet
     - base passes
   * - R13
     - In the base, ``cfg_round`` and the low product bits have no load, so
       the rounding ECO must rebuild about 330 cells.
     - serious
     - Both ECOs are tried on the RTL before the freeze, with added cells
       and stage slack measured, and the base is restructured if either
       does not fit.
     - ECO trial synthesis, ``runs/eco_trials.rst``
     - whole-pixel issue +272 cells at the level, base pick 335 ps (trial on commit 45006df); rounding about +312 cells, stage 3 192 ps, stage 2 136 ps (4.5 ps short at trial synthesis; the routed partition keeps 189.6 ps in the base)
   * - S1
     - With quad A stalled, then S1, B1, B2, S2, C: one fence bit makes B2
       wait for S2 (a hang) or lets C issue before S2 is written.
     - serious
     - Each quad carries the count of setups accepted before it, modulo 4,
       and waits until that many writes have issued. At most three setups
       can be pending.
     - bench run ``ordering``
     - passes
   * - S2
     - A quad still in ingress or in the skid register when the request
       arrives takes no credit yet, so the shadow loads under it.
     - serious
     - The shadow loads only with ``q_ready`` low for a cycle, the skid,
       ingress, queue, prefetch and window empty, and all credits back.
     - bench run ``config`` (commit swept over the stream)
     - passes
   * - S3
     - A fabric reset while the core waits for the drain changes the
       snapshot under a pending load.
     - serious
     - Snapshot flops are not reset, the core abandons a waiting load when
       the synchronized request falls, and ``hresetn`` lasts at least four
       ``hclk`` cycles.
     - bench run ``reset_fabric`` (hresetn during the drain wait)
     - passes
   * - S4
     - A setup rewriting the slot of the quad in flight reloads the row
       register one beat too early, so that quad's last samples use the
       new gradients.
     - serious
     - A write takes effect after the beat that carries it; the row
       register reload is delayed one stage.
     - bench run ``ordering``
     - passes
   * - S5
     - Settings in several registers cannot change together, so quads see
       a half-updated sample pattern.
     - serious
     - A ``COMMIT`` register takes the snapshot, and ``STATUS.PENDING``
       stays set until the core has loaded it.
     - bench run ``config``
     - passes
   * - A1
     - The released row of upright register files, moved under the quad
       pins of a 380.16 x 190.08 um top (strip 41.58 um), leaves about 856
       free tracks across the last file's column, where files 0 to 3 and
       the through routes would need 890 to 985 (104 to 115%).
     - serious
     - Every vertical cut of the strip is counted before the first run and
       held to about 70%. Turned files (8.36 um of the height, 54% at the
       busiest cut) routed globally but their pins could not be reached in
       detailed routing, so the files stand upright in two groups at the
       ends of the strip, where the fewest routes cross it.
     - count in the physical design notes (Routes across the strip), top
       runs 16 and 17, their global routing and congestion maps
     - file columns at 50% and 46%, busiest full-height cut 51%; top run
       16 (turned) 4,137 pin markers, stopped
   * - A2
     - The revised top adds 368 of its 400 cells, and a denser strip
       spreads the compaction pick's wide nets, so that repair buffers
       could take the revision over its budget.
     - minor
     - ECO 1's edit is probed at global routing on each floorplan
       (``make top-eco-probe``) and held to about 380 cells.
     - the probe on each candidate, the revised top's ``goals`` check
     - 357 cells on top run 16 at global routing, 363 on release 1.0;
       319 added and moved in the revised top on top run 18 (run 20)
   * - A3
     - Static drop on VSS had 0.56 mV left in release 1.0, and the same
       top logic moves into about two thirds of the rows.
     - minor
     - The drop of both rails, with the register files at 2 mW, is
       estimated at global routing on each floorplan
       (``make top-ir-estimate``) and judged at sign-off.
     - the estimate on each candidate, the top's ``ir`` check
     - the estimate found a VDD rail under the first turned row fed from
       its ends only (75 mV); rows now stop a row short of the straps'
       halo
   * - A4
     - The queue's routes were counted as its 640 data pins.
     - minor
     - The count takes the queue's routes from the RTL's nets: 194
       written and 179 read bits.
     - count in the physical design notes
     - done
   * - A5
     - The strip's top is typed into the top's setup as 57.78 um, and the
       partitions' clock feeds and the floorplan check read it, so in a
       new outline they would stand 13 um inside the partitions.
     - minor
     - The strip's top is read from the placed partitions
       (``::siu::strip_top``).
     - floorplan check on the new outline (it prints the strip's top)
     - passes on top run 16
