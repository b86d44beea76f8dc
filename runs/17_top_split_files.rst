Top run 17: upright register files in two groups at the ends of the strip
========================================================================

Top run 16 (``runs/16_top_outline.rst``) put the five register files of the
quad queue, turned, in one row under the quad pins of the 380.16 x
190.08 um top. It routed globally, but detailed routing could not reach the
files' pins, which lie 96 nm apart along M4. Upright files reach every pin
in the plane (release 1.0), but an upright column leaves only 862 free
tracks across the 41.58 um strip, and under the quad pins about 800 routes
cross it.

Run 17 (commit 669e63a) stands the files upright where the fewest routes
cross the strip: files 4 and 3 (order counts and sample order) at the west
end, 10.8 um in from the edge for the AHB-Lite slave, as a mirrored pair
sharing one pin channel, and files 0, 1 and 2 (the origins) against the
east edge, R0, MY, R0, with the single file facing the logic. The queue's
373 routes then cross the middle of the strip at its full height. By the
count in ``doc/physical.rst`` the file columns carry 429 and 396 routes on
862 free tracks (50% and 46%), and the busiest full-height cut 908 on 1,767
(51%). Everything else is as in run 16: the outline, the partitions, rows
1.35 um from every macro and straps 1.08 um, and the strip's top read from
the placed partitions.

At global routing
-----------------

::

   Total          3408910        728905           21.38%             0 /  0 /  0
   worst slack max 0.43
   pass  compaction pick: 149.5 ps, from 116 registers
   [INFO FLW-0974] ECO cells: added 368, removed 298, resized 0, swapped 0, moved 0.

.. list-table::
   :header-rows: 1

   * - Reading
     - Release 1.0 (run 15)
     - Run 16 (turned, stopped)
     - Run 17
   * - Die area
     - 84,214 um2
     - 72,260 um2
     - 72,260 um2
   * - Strip height
     - 56.7 um
     - 41.58 um
     - 41.58 um
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup, flow estimate at SS
     - +10.1 ps
     - +10.3 ps
     - +0.4 ps (a reset path into lane 0's transport register)
   * - Compaction pick reserve (at least 140 ps)
     - 176.6 ps routed
     - 154.8 ps
     - 149.5 ps
   * - Drop estimate VDD / VSS
     - 11.3 / 35.6 mV
     - 7.3 / 7.1 mV
     - 7.4 / 7.4 mV (1.05%)
   * - ECO 1 probe: cells added, setup, hold
     - 363, -350.4, -5.1 ps
     - 357, -368.4, -0.4 ps
     - 368, -298.5, -6.6 ps
   * - Wire length at global routing
     -
     - 431,374 um
     - 477,882 um

The drop estimate and the probe are read against release 1.0 as in run 16:
the estimate ranks floorplans only (it read release 1.0 at 1.62% and 5.08%
where sign-off read 0.83% and 0.92%), and the probe's worst paths are again
the compaction loop's credit counters, which the routed ECO stage took from
-382.2 ps to +11.0 ps in release 1.0. The congestion map is
``runs/siu_top_congestion.png``; the file columns and the rows under the
partitions' pin registers are the busiest, with no gcell over capacity
outside the partitions. The placed top is ``runs/siu_top_placed.png``.

Routed top
----------

Detailed routing converged in seven iterations (52 minutes on 6 threads)::

   Number of violations: 12687, 1419, 1082, 40, 8, 8, 0

The routed closure stage first swapped flavours only, as for release 1.0.
Timed one corner a session afterwards, hold at FF in functional mode read
-7.0 ps (TNS -17.7) on the write inputs of register file 3 from the ingress
register, and -2.1 ps on one crossbar register, which no swap could
reach::

   Startpoint: u_quad_ingress.ingress_record[5]$_DFFE_PP_
   Endpoint: u_quad_queue.u_queue_ram.g_macro[3].u_regfile
                                 -7.0   slack (VIOLATED)

The closure now also takes hold delay cells (``SIU_ECO_REPAIR="flavour
hold"`` for the top), as the revised partition does. Delay cells stopped
detailed routing twice in top run 14; the stage has since learnt to route
every signal net again when a pin has no access point, which was not
needed here::

   [INFO FLW-0976] ECO hold pass 0: 18 delay cells, 0 paths without room for one.
   [INFO FLW-0976] ECO hold pass 1: 6 delay cells, 0 paths without room for one.
   [INFO FLW-0972] ECO: 24 cells changed, 43 nets on them and 504 on their neighbours, 480 wires taken out.
   [INFO FLW-0973] ECO after: setup 5.5 ps (TNS 0.0), hold -2.2 ps (TNS -2.4).

The stage's own figures load both corners at once. The corner reports of
the result (``make top-timing``, one corner a session, flow extraction):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +19.1
     - +25.2
   * - func FF
     - +163.0
     - +1.9
   * - shift SS
     - +39.5
     - +31.6
   * - shift FF
     - +361.4
     - +1.9

The routed top holds 32,610 cells, 660 more than release 1.0's top: 328
more wire repeaters on the queue's routes across the strip, 249 more hold
buffers, 62 more slew buffers and the 24 delay cells. The plan of the
top's cells follows it (32,600, ``doc/plan.rst``). The routed picture is
``runs/siu_top_routed.png``.

Sign-off
--------

``signoff run signoff/siu_top.toml -j 4 --record`` on the routed top::

   SIGNOFF FAIL siu_top (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/TT 105.37 ps (at most 60), u_quad_ingress.ingress_record[3]$_DFFE_PP_/CLK; 16 of 7080 pins over
   pass die_area_um2 72261 (at most 72300)
   fail pending/die_area_um2 nothing fails under the pending row siu_top:goals:die_area_um2: remove the row
   pass drop/VDD 0.78943 % (at most 1), 5.53 mV at u_quad_queue.u_queue_ram.g_macro[1].u_regfile (356.8, 20.4)
   pass drop/VSS 0.75214 % (at most 1), 5.26 mV at u_quad_queue.u_queue_ram.g_macro[0].u_regfile (347.89, 20.4)

The outline meets the goal, and its pending row is removed. Slack,
electrical, IR, DRC, LVS, routing, power, bench, gate-level simulation,
equivalence, coverage and mutants pass. The one open class is clock-pin
slew at TT: 16 ingress registers, the part of the quad's record that is
written to the west files, were placed 90 to 105 um from the last buffer
of the ingress clock gate's subtree (``clkbuf_4_0__f_u_quad_ingress.ingress_clk``
at x = 115.6 um, its registers at x = 9.6 to 27.5 um). The tree's pass for
far registers (``::siu::rehome_far_sinks``, 40 um) took only the register
trees' leaves (``clkbuf_leaf_*``) for leaves, so these registers were
neither moved to a nearer leaf nor given repeaters. The pass now takes the
last level of each clock gate's subtree too. The top has not been rebuilt
from its tree with it; only the tree stage was rerun, in a scratch variant
from run 17's placement, and timed at TT on placement estimates with the
functional constraints:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 60 ps at TT (estimate)
     - Worst
   * - Run 17
     - 18
     - 116.4 ps, ``u_quad_ingress.ingress_record[0]``
   * - With the pass on gated leaves (21 registers moved, 37 repeaters)
     - 1
     - 80.4 ps, the clock pin of ``u_setup_buffer.g_entry[1].u_entry_gate.u_icg``

The estimate counts 18 pins where sign-off counted 16 on the routed top.
The clock gate's own pin is left: the pass moves registers only, not clock
gates. The repeaters make those registers' clocks later, and their effect
on port skew and on the paths into the west files is not yet measured.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 15)
     - Run 17
   * - Die area
     - 84,214 um2
     - 72,261 um2
   * - Setup, func SS / TT / FF
     - +9.5 / +207.4 / +292.8 ps
     - +19.1 / +113.5 / +163.0 ps
   * - Setup, shift SS / TT / FF
     - +55.6 / +262.1 / +372.0 ps
     - +30.7 / +244.4 / +360.4 ps
   * - Hold, SS / TT / FF (both modes)
     - +25.9 / +15.0 / +6.0 ps
     - +25.2 / +14.1 / +1.9 ps
   * - Port skew at SS
     - 29.6 ps
     - 31.9 ps (limit 47.05)
   * - Clock-pin slew at TT
     - 52.2 ps
     - 105.4 ps on 16 pins (limit 60)
   * - Static drop VDD / VSS
     - 0.83% / 0.92%
     - 0.79% / 0.75% (limit 1.0%)
   * - Cells as placed
     - 31,950
     - 32,610
   * - Power at TT (workload)
     - 231.2 mW
     - 232.2 mW
   * - Wire length
     - 372,129 um
     - 418,799 um

Not run on run 17: flat timing, scan shift simulation, ``make targets``
and ``make top-reserves`` on the routed top, and the revised top's
sign-off.
