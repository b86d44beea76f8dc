Top run 18: core reset reload, clock gate repeaters, straps at the rail ends
===========================================================================

Top run 18 rebuilds the top from synthesis on the floorplan of run 17
(``runs/17_top_split_files.rst``) with three changes.

* The core's reload after ``rst_n`` (commit b9d5aa8). The need level was
  reset to one, so the fabric took its snapshot while ``rst_n`` was still
  low, and the core resumed with that snapshot. After a reset during a
  commit's transfer it loaded the commit's snapshot, taken before the reset.
  The need level now rises in the first cycle after the release, and a load
  ends the reload only when the core has seen the request low three cycles
  or more after the release. Four flops and a few gates.
* Clock gates far from their trunk driver take repeaters (commit e18158f).
  Run 17's sign-off failed clock-pin slew at TT (105.4 ps on 16 ingress
  registers). The far-register pass now takes the last level of each clock
  gate's subtree for a leaf, and a clock gate more than 40 um from its
  driver gets repeaters, as a far register does.
* Strap pairs at rail ends beside register files (this run).

Partition run 7 is rebuilt unchanged from a clean checkout, and so is the
revised partition. Their sign-off runs pass as before (29 and 30 checks,
record compared).

Reset reload
------------

The bench's ``reset_core`` run now ends with 20 core resets that write a
second configuration while ``rst_n`` is low. On the RTL before the change
all 20 failed, each with the first set's positions::

   ERROR 1363.309 ns cycle 1447: sample 1605: got tag 58 pixel 2 sample 0 last 0 i 3ecb49fe j 3edf2d24, expected tag 58 pixel 2 sample 0 last 0 i 3eca4416 j 3ed60ea7

.. list-table::
   :header-rows: 1

   * - Reset (RTL before the change)
     - Pixels on the first set
     - Errors
   * - Unit idle, writes from cycle 0
     - 2 and 3
     - 8
   * - Unit idle, writes from cycle 1 or 2
     - 1 to 3
     - 12
   * - Unit idle, writes from cycle 3 to 12
     - all
     - 16
   * - During a transfer, idle or with quads held
     - all
     - 16

The revision's bench showed ``ROUND`` from the second set with the
positions of the first for writes starting at cycle 3 or 4, a set that was
never written as a whole. With the change both benches pass all 16 items,
and ``make internal-checks`` and ``make xcheck`` pass.

Clock tree
----------

After the tree, 12 registers moved to a nearer leaf and 16 repeaters were
added, 10 of them for 8 clock gates between 45.6 and 90.2 um from their
driver::

   [INFO FLW-0936] u_drain.g_entry\[0\].u_entry_gate.u_icg takes 2 repeaters over 90.2 um from its driver.
   [INFO FLW-0936] u_setup_buffer.g_entry\[2\].u_entry_gate.u_icg takes 2 repeaters over 85.4 um from its driver.
   [INFO FLW-0939] 12 registers moved to a nearer leaf, 16 repeaters.

Timed at TT on placement estimates after the tree, no clock pin is over
60 ps (worst 50.7 ps on an ingress register, 7,145 pins), where run 17's
tree read 18 pins up to 116.4 ps by the same estimate.

Rails beside the register files
-------------------------------

The first build (commit e18158f) routed globally with no overflow and
+10.2 ps of setup, but the drop estimate at global routing
(``make top-ir-estimate``) read far above run 17's 7.4 mV::

   Worstcase IR drop: 1.70e-02 V
   Percentage drop  : 2.43 %
   Worstcase IR drop: 1.37e-02 V
   Percentage drop  : 1.96 %

The peak sat on the rails beside file 3 (x = 38.4 to 42 um, y = 10 to
15 um), where the sample-order logic was placed against the file. The
rails there start at the file's halo and reach the first M5 pair of the
grid 5.24 um further east, so they are fed from one end only. Run 17 had
other cells there. ``::siu::rail_end_offsets`` (``flow/lib/pdn.tcl``) now
adds an M5 pair 0.5 um outside the halo on every side of a file without
pins where the rails end more than 2 um from the grid (files 3 and 4). A
first try at 0.2 um put the extra VSS strap within the spacing rule of a
regular pair that the halo cuts off, and pdngen trimmed the strap off the
end rail (9.9 mV on VSS there). The second build, a flow variant from
synthesis with the extra pairs, kept the placement:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Without the extra pairs
     - With them
   * - Overflow
     - 0
     - 0
   * - Setup, flow estimate at SS
     - +10.2 ps
     - +11.6 ps
   * - Drop estimate VDD / VSS
     - 17.0 / 13.7 mV (2.43 / 1.96%)
     - 6.1 / 6.1 mV (0.87 / 0.87%)
   * - Wire length
     - 452,116 um
     - 451,626 um

The first build had routed in detail with 0 markers when the grid was
changed. Its finish stage then started again from the floorplan, since the
flow makes the grid stage depend on ``flow/siu_top/pdn.tcl``, and was
stopped. The second build's stages were copied into the top's work folder
and finished there.

Detailed routing of the second build ended with 0 markers (393,537 um of
wire).

Closure
-------

The routed closure started with "flavour hold" as in run 17::

   [INFO FLW-0973] ECO before: setup 11.8 ps (TNS 0.0), hold -2.8 ps (TNS -3.0).
   [INFO FLW-0976] ECO hold pass 0: 5 delay cells, 0 paths without room for one.
   [ERROR DRT-1231] Pin u_setup_buffer.g_entry\[2\].stored\[132\]$_DFF_P_/D does not have access point
   [WARNING FLW-0977] Detailed routing stopped (DRT-1231), 597 more wires taken out (reach 3.0 um).
   [ERROR DRT-1231] Pin u_setup_buffer.g_entry\[2\].stored\[132\]$_DFF_P_/D does not have access point

The stage's last fallback routes every signal net again, about 50 minutes.
It was stopped, and a copy of the stage with flavour swaps only (12 cells
slower for hold, no cell added, every wire kept) was timed one corner a
session. Every corner met, so the top's closure now takes swaps only:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +28.8
     - +26.2
   * - func FF
     - +199.6
     - +0.9
   * - shift SS
     - +28.8
     - +31.8
   * - shift FF
     - +346.0
     - +5.3

The stage's own figure after the swaps read -642.2 ps of setup (TNS
-1278.0) with both corners loaded, and +11.8 ps once the parasitics were
read again at its end. The corner reports above, one corner a session,
agree with the latter.

Sign-off
--------

``signoff run signoff/siu_top.toml -j 8 --record`` on the closed top::

   SIGNOFF PASS siu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass slew/func/TT 49.558 ps (at most 60), u_quad_ingress.ingress_record[51]$_DFFE_PP_/CLK; 0 of 7083 pins over
   pass port_skew/func/SS/clk 0.039004 ns (at most 0.04705), u_drain.g_entry[0].stored[20]$_DFF_P_/CLK at 0.5466, mean 0.5075; 0 of 1477 port registers over
   pass drop/VDD 0.78957 % (at most 1), 5.53 mV at u_quad_queue.u_queue_ram.g_macro[1].u_regfile (356.8, 20.4)
   pass drop/VSS 0.75171 % (at most 1), 5.26 mV at u_quad_queue.u_queue_ram.g_macro[0].u_regfile (347.89, 20.4)

A first run, with the row ``siu_top:clocks:slew/*/TT`` still in
``signoff/pending``, failed only that row ("nothing fails under the
pending row"). It was stopped, the row removed and the run made again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Top run 17
     - Top run 18
   * - Setup, func SS / TT / FF
     - +19.1 / +113.5 / +163.0 ps
     - +28.8 / +179.6 / +255.6 ps
   * - Setup, shift SS
     - +30.7 ps
     - +11.8 ps (``rst_n`` into ``q_ready``)
   * - Hold, SS / TT / FF
     - +25.2 / +14.1 / +1.9 ps
     - +26.2 / +14.5 / +0.9 ps
   * - Port skew at SS
     - 31.9 ps
     - 39.0 ps (limit 47.05)
   * - Clock-pin slew at TT
     - 105.4 ps on 16 pins
     - 49.6 ps
   * - Static drop VDD / VSS
     - 0.79% / 0.75%
     - 0.79% / 0.75%
   * - Power at TT (workload)
     - 232.2 mW
     - 231.8 mW
   * - Wire length
     - 418,799 um
     - 393,540 um

The repeaters make the far gated registers later, and port skew rose from
31.9 to 39.0 ps. The sign-off drop peaks at the register files, as in run
17, and not at the rails beside file 3, where the estimate had read
17 mV before the extra pairs. The first build's layout was not signed off,
so the pairs' effect on the sign-off figure itself is not measured.

Own checks on top run 18: ``make scan-shift`` passes (12 top chains, 2516
cycles, and 2 partition chains), and ``make top-reserves`` reads 152.5 ps on
the compaction pick (at least 140). ``make flat-timing`` on the two sign-off
runs' extractions passes: func SS +17.7 / +20.8 ps, func FF +195.9 /
+0.9 ps, shift SS +17.6 / +20.8 ps, shift FF +341.5 / +0.9 ps (setup /
hold), with all 21,931 registers clocked in both modes.

The first flat timing of this run read shift SS +25.5 / +31.8 ps and shift
FF +343.7 / +5.3 ps and passed, while its log listed 21,433 register clock
pins without a rising arrival in both shift sessions. Only the 498 ungated
registers had been timed in shift mode. The cause is in OpenSTA: with
``scan_en`` held at 1 by case analysis, the ICG's falling arc from ``CLK``
carries the condition ``(ENA) + (!ENA * SE)``, and the timer then passes no
rising edge to ``GCLK``. A probe on one return FIFO entry gate read::

   shift: GCLK rise -INF fall 5494.544922
   scan_en 0: GCLK rise 447.890839

The check now reads the sequential libraries from a run-time copy without
that condition on the ICG's timing arcs (the same ten lines in each
library that the sign-off command's own copy leaves out), and fails when
any register has no ``clk`` arrival. With the stock libraries the changed
check fails as it should::

   worst setup slack 25.5 ps, total negative setup slack 0.0 ps, worst hold slack 31.8 ps
   flat timing shift SS: FAIL, 21433 registers without a rising clk arrival

The sessions also report 2,037 drivers without parasitics. Listed, they
are outputs that drive nothing: 1,511 dummy clock loads, 461 unused
memory output bits and 65 reserved or unused input bits.

The sign-off command's own timing was not affected, since it times these
registers itself. ``make targets`` measures no clock figure in shift mode
(its balance is taken in func mode, and no SDC limits the slew on clock
paths), so it was not affected. Its sessions read the copy too.
``make targets`` was not run, since it also measures the revised top,
which is not rebuilt.

Not run: the revised top on top run 18 (``make top-eco-final``) and its
sign-off, and the release run.
