Revised top: buffers at the partition inputs of shared nets
===========================================================

The revised top of run 19 (``runs/19_top_eco_reload.rst``) signed off, but
flat timing across the hierarchy missed setup at SS by 32.4 ps on
``cfg_round`` into lane 3. This run mends the cause on every net of that
kind and rebuilds the revised top on top run 18 with the mend in its first
routed pass.

Cause
-----

Run 19's flat timing, func SS::

   g_port[3].u_transport.cfg_round$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   2 loads  13.6 fF  175.3 ps   745.0
   _38438_/Y (INVx5_ASAP7_75t_R)                                      4 loads  95.9 fF  218.6 ps   832.0
   u_lane3/eco_input_cfg_round/Y (BUFx2_ASAP7_75t_R)                          443.1 ps delay 1275.1
   u_lane3/round_mode$_DFF_P_/D                                  arrival 1406.3, required 1373.9, slack -32.4

Synthesis merges the transport flops of a bit that every partition takes,
so one flop and one INVx5, both in the west of the strip, drive the
``cfg_round`` pins of all four partitions over about 290 um. Of the net's
95.9 fF, 5.5 fF sit inside each partition (its SPEF), and the partition's
view gives the pin 6.0 fF, so the top's own timing sees the load. What it
does not see is the cost of the slew: the view's setup constraint on
``cfg_round`` is a single value, whatever the slew at the pin, while in the
partition the input buffer of ECO 2 takes 443 ps at 882 ps of input slew.

The other top nets that drive pins of more than one partition from one
driver were listed from the revised top's netlist and timed flat (func SS,
run 19, worst path through the last partition on the net):

.. list-table::
   :header-rows: 1

   * - Net
     - Partitions
     - Driver
     - Flat setup slack, run 19
   * - ``cfg_round``
     - ``u_lane0`` to ``u_lane3``
     - INVx5, 95.9 fF
     - -32.4 ps (lane 3), +2.4 ps (lane 2)
   * - ``grd_valid``
     - ``u_lane1`` to ``u_lane3``
     - BUFx3, 38.5 fF
     - +89.8 ps (lane 3's write gate; 215 ps in its first buffer)
   * - partition reset
     - ``u_lane2``, ``u_lane3``
     - BUFx3, 31.0 fF
     - +217.1 ps
   * - ``test_mode``
     - ``u_lane2``, ``u_lane3``
     - buffer
     - constant in both modes

The base top has the same four nets. There ``cfg_round`` has no load in
the partitions, and flat timing of top run 18 reads +105.9 ps on
``grd_valid`` and +220.3 ps on the reset, so the base is left as it is.

Fix
---

The routed ECO stage takes a new repair, ``partition``
(``::siu::buffer_partition_nets``). A net that drives inputs of two or more
partitions takes one ``BUFx6f`` at each of them, chained in order of
distance from the driver, so that each buffer drives its partition's pins
and the wire to the next. A first version counted the register files as
partitions (any block master) and counted two pins of one partition as
two partitions. It was stopped before routing, and the repair now takes
only the partition instances and groups the pins by instance.

Trial as a fifth pass
---------------------

The repair was first run as a fifth pass on run 19's routed database, on
6 threads::

   [INFO FLW-0973] ECO before: setup 1.7 ps (TNS 0.0), hold 3.9 ps (TNS 0.0).
   [INFO FLW-0986] ECO: g_port\[0\].u_transport.cfg_round into u_lane0 buffered by eco_partition_1.
   ...
   [INFO FLW-0986] ECO: net5666 into u_lane3 buffered by eco_partition_11.
   [INFO FLW-0972] ECO: 11 cells changed, 15 nets on them and 385 on their neighbours, 374 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup 5.0 ps (TNS 0.0), hold 1.8 ps (TNS 0.0).
   [INFO FLW-0974] ECO cells: added 11, removed 0, resized 0, swapped 0, moved 0.

Detailed routing went from 1,437 violations after the first iteration to
0 after six, in 39.7 minutes. The sign-off run on this layout (without
``--record``) passed every check but ``record``, which compares with the
figures of run 19 (``eco_cells: 318, recorded as 307``): setup func SS
+5.0 ps, hold FF +1.9 ps, 308 cells added and 10 moved. Flat timing then
passed in all four sessions (func SS +4.4 / +20.9 ps, FF +201.9 / +1.9 ps;
shift SS +21.1 / +20.9 ps, FF +379.5 / +1.9 ps), and the ``cfg_round``
paths read:

.. list-table::
   :header-rows: 1

   * - Endpoint (func SS, flat)
     - Run 19
     - Fifth pass
   * - ``u_lane0/round_mode``
     - +343.2 ps
     - +403.8 ps
   * - ``u_lane1/round_mode``
     - +116.7 ps
     - +348.8 ps
   * - ``u_lane2/round_mode``
     - +2.4 ps
     - +227.8 ps
   * - ``u_lane3/round_mode``
     - -32.4 ps
     - +188.4 ps
   * - ``u_lane3/u_write_gate.u_icg`` (``grd_valid``)
     - +89.8 ps
     - +146.6 ps

The worst flat setup path at SS is now inside the partitions (the
multiplier's partial sum, +4.4 ps, as in the revised partition's own
sign-off).

Rebuild with the repair in the first pass
-----------------------------------------

The repair belongs with the edit, whose first pass routes every signal net
again anyway, so ``make top-eco-route`` now asks for ``flavour hold
partition`` and the chain keeps four passes. Each pass routes in detail
over the whole die, 24 to 40 minutes on 6 threads even for two new cells,
and the revised top's four passes took about four hours in run 19. The
passes now run on 12 threads (``TOP_ECO_CORES``), since in ``make
signoff`` they run alone once the base top's sign-off has ended. The
revised top was rebuilt from top run 18 with ``make top-eco-final``, in
2 h 38 min (the trial's sign-off shared the machine for the first 90
minutes)::

   first pass   [INFO FLW-0974] ECO cells: added 302, removed 249, resized 1, swapped 0, moved 0.
                [INFO FLW-0973] ECO after: setup -601.6 ps (TNS -27612.5), hold -0.2 ps (TNS -0.2).
   second pass  [INFO FLW-0973] ECO flavours: setup -222.9 ps (TNS -1392.6), hold -0.2 ps (TNS -0.2).
                [INFO FLW-0973] ECO after: setup -218.9 ps (TNS -1357.4), hold -0.6 ps (TNS -0.6).
   third pass   [INFO FLW-0973] ECO sizes: setup -9.6 ps (TNS -9.6), hold -0.6 ps (TNS -0.6).
                [INFO FLW-0973] ECO buffers: setup 4.7 ps (TNS 0.0), hold -0.6 ps (TNS -0.6).
                [INFO FLW-0973] ECO after: setup 0.7 ps (TNS 0.0), hold -2.3 ps (TNS -2.3).
   fourth pass  [INFO FLW-0976] ECO hold pass 0: 2 delay cells, 0 paths without room for one.
                [INFO FLW-0973] ECO after: setup 0.5 ps (TNS 0.0), hold 3.6 ps (TNS 0.0).

Detailed routing of the four passes took 52.8, 27.4, 28.4 and 23.6
minutes. Every pass ended with 0 violations. The layout differs from
run 19's in every pass, since routing splits its work by thread, but the
same repairs follow in the same order and end at the same paths.

Sign-off
--------

``signoff run signoff/siu_top_eco.toml -j 4 --record`` gave ``SIGNOFF
PASS`` (30 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Setup func SS / shift SS
     - +1.7 / +12.8 ps
     - +0.5 / +5.5 ps
   * - Hold SS / FF
     - +25.5 / +3.1 ps
     - +25.3 / +2.9 ps
   * - Port skew at SS
     - 37.3 ps
     - 36.2 ps
   * - Clock-pin slew at TT
     - 51.1 ps
     - 49.9 ps
   * - Static drop VDD / VSS
     - 0.79% / 0.75%
     - 0.79% / 0.75%
   * - Power at TT (workload)
     - 232.3 mW
     - 232.3 mW
   * - Cells added / moved / removed / resized
     - 297 / 10 / 249 / 511
     - 309 / 10 / 249 / 485
   * - Added and moved (at most 400)
     - 307
     - 319
   * - Flat timing func SS setup
     - -32.4 ps
     - +0.5 ps

The worst setup path at SS is the compaction's credit counter again
(``u_compact.entry_left[0][4]`` to ``u_compact.credit[2][3]``, +0.5 ps),
and in shift mode the core reset into ``u_config_shadow.drained``
(+5.5 ps). Sizing aims at 10 ps above zero on the start's extraction and
reached +4.7 ps there, and the routing of the third and fourth passes
took the rest.

In flat timing the ``cfg_round`` paths read +398.7, +322.1, +228.2 and
+181.4 ps into lanes 0 to 3, and ``grd_valid`` into lane 3's write gate
+145.1 ps.

Own checks on this layout: ``make flat-timing-eco`` passes (func SS +0.5 /
+20.9 ps, FF +198.1 / +2.9 ps; shift SS +13.6 / +20.9 ps, FF +376.2 /
+2.9 ps), ``make scan-shift-eco`` passes (12 top chains, 2,516 cycles) and
``make targets`` passes (SLVT 4.2% of 32,557 cells at the revised top).
The row of ``flat-timing-eco`` in ``signoff/pending`` is removed.

Not run here: the release run from a clean checkout (``make signoff``),
which is the next work. By the times of release 1.0 and of this run, its
longest chain (partition, base top, revised top, the revised top's
sign-off and its own checks) takes about five and a half hours. The
base top keeps its shared nets unbuffered, as argued above. The setup
margin of the revised top at SS is +0.5 ps.
