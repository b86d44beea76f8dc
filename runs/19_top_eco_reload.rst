Revised top on top run 18: gate sizing after the edit
=====================================================

The revised top takes ECO 1 on the routed database of top run 18
(``runs/18_top_reload.rst``), with the revised partition of release 1.0,
rebuilt unchanged. The revision's netlist is the patched RTL of commit
b9d5aa8 synthesized with the base's settings. The edit and its first two
routed passes are the stages of release 1.0 (``runs/14_eco_top_buffers.rst``),
and a third pass was added after the second read -211.3 ps.

First pass: the edit
--------------------

::

   eco_cones: 158 sinks change, 0 registers added, 0 removed, 120 renamed
   [INFO FLW-0982] ECO netlist: 261 cells added, 249 removed, 0 resized, 1068 nets changed.
   [INFO FLW-0976] ECO hold pass 0: 5 delay cells, 0 paths without room for one.
   [INFO FLW-0974] ECO cells: added 291, removed 249, resized 1, swapped 0, moved 0.
   [INFO FLW-0979] ECO: every signal net is routed again, 29202 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup -593.7 ps (TNS -26688.9), hold 2.2 ps (TNS 0.0).

The edit is smaller than on top run 15 (261 cells against 340), and 12
edited nets of 62 to 76 loads took a ``BUFx16f`` each. Detailed routing
reached 0 violations in eight iterations. The second pass then swapped
666 cells to faster flavours and 6 to slower ones and buffered one net for
slew, and ended at -211.3 ps on its own extraction. Release 1.0's revision
had reached +3.7 ps at the same point.

Cause
-----

The failing endpoints are the compaction's credit counters
(``u_compact.credit[*][*]``, 18 endpoints after the swaps) and one core
reset path into ``u_config_shadow.drained``. The worst path after the first
pass::

   u_compact.entry_order[0][14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   9 loads  19.6 fF  248.1 ps slew
   _37639_/Y (OR3x1_ASAP7_75t_R)                                    5 loads  12.2 fF  187.7 ps
   _37979_/Y (AND2x2_ASAP7_75t_R)                                  13 loads  21.2 fF  167.6 ps
   eco_37870/Y (AND3x1_ASAP7_75t_SL)                                2 loads  18.0 fF  214.0 ps
   eco_37879/Y (AOI21x1_ASAP7_75t_R)                                1 load   10.7 fF  190.1 ps
   u_compact.credit[2][3]$_SDFF_PN0_/D                  arrival 1955.1, required 1361.4, slack -593.7

The edit's cones reuse base gates where they stand and hang new loads on
them, so gates and a register of drive 1 drive 10 to 21 fF. Flavour swaps
keep each cell's drive, so they cannot repair this. The rule for edited
nets of 48 loads or more does not reach these nets either.

Fix: gate sizing in a third pass
--------------------------------

The routed ECO stage takes a new repair, ``size`` (``make top-eco-sizes``,
run after the second pass). ``repair_timing`` sizes cells of failing setup
paths up or to a faster flavour, registers included, and then buffers
where that falls short, aiming at 10 ps above zero on the start's
extraction. A probe on the first pass's database, before the stage was
written, showed what the registers add: with registers held, sizing left
-80.5 ps, and buffering then stopped on the drive-1 register's net
(``RSZ-3006``). With registers free it reached +1.8 ps. In the final layout
12 registers of the compaction have another cell, nine of them from drive
1 to drive 2 or 4 and three in flavour only. The frozen check passes with
them, since they stay on their clock leaves and chains.

On the second pass's database::

   [INFO FLW-0973] ECO before: setup -211.3 ps (TNS -1337.6), hold 2.1 ps (TNS 0.0).
   [INFO RSZ-0051] Resized 69 instances: 35 up, 0 up match, 0 down, 34 VT
   [INFO FLW-0973] ECO sizes: setup -11.1 ps (TNS -13.3), hold 2.1 ps (TNS 0.0).
   [INFO RSZ-0045] Inserted 3 buffers, 2 to split loads.
   [INFO FLW-0973] ECO buffers: setup 0.1 ps (TNS 0.0), hold 2.1 ps (TNS 0.0).
   [INFO FLW-0972] ECO: 28 cells changed, 84 nets on them and 892 on their neighbours, 792 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup 2.0 ps (TNS 0.0), hold 0.8 ps (TNS 0.0).
   [INFO FLW-0974] ECO cells: added 3, removed 0, resized 25, swapped 10, moved 11.

The margin of 10 ps was not reached: the last path is the core reset from
``rst_n`` into ``u_config_shadow.drained`` (941 ps bound), which gained
34 ps when the edit's net ``net4422`` (73 loads, reset logic shared with
the pick) took its ``BUFx16f``. Sizing and three buffers brought it to
+0.1 ps on the second pass's extraction and +2.0 ps on the third's.

Hold after sizing: a fourth pass
--------------------------------

A sign-off run on the third pass's layout (with ``--record``, its figures
not kept) failed ``slack`` alone::

   fail hold/func/FF: -0.00191 ns (at least 0), u_setup_buffer.entry_enable[1]$_SDFF_PN0_/QN to u_quad_queue.prefetch_head[0]$_DFFE_PP_/SI; 2 of 15671 endpoints miss, by 0.002068 ns in all

The same scan path had +1.9 ps in the base's sign-off run (whose worst
hold path read +0.9 ps). Its data arrive 4.0 ps later than there, but its
capture clock 7.7 ps later: the leaf
buffer ahead of the prefetch clock gate carries 11.02 fF against 10.21 fF
in the base (75.1 to 80.0 ps) with the same three loads of the same
cells. The clock wires stay as built, but the first pass routes every
signal net again, and the new neighbours add to their capacitance. Both
of its hold buffers are already of the slowest flavour, so swaps cannot
help. A fourth pass (``make top-eco-hold``) puts delay cells on inputs
under 3 ps of hold in the flow's timing::

   [INFO FLW-0973] ECO before: setup 2.0 ps (TNS 0.0), hold 0.8 ps (TNS 0.0).
   [INFO FLW-0976] ECO hold pass 0: 2 delay cells, 0 paths without room for one.
   [INFO FLW-0973] ECO delays: setup 2.0 ps (TNS 0.0), hold 3.5 ps (TNS 0.0).
   [INFO FLW-0972] ECO: 2 cells changed, 4 nets on them and 75 on their neighbours, 73 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup 1.7 ps (TNS 0.0), hold 3.9 ps (TNS 0.0).

Sign-off
--------

``signoff run signoff/siu_top_eco.toml -j 8 --record`` on the fourth
pass's layout gave ``SIGNOFF PASS`` (30 checks). The stale pending row of
release 1.0's outline had failed ``goals`` in the run before, and was
removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 revised top
     - Third pass (not kept)
     - Fourth pass (signed off)
   * - Die area
     - 84,214 um2
     - 72,261 um2
     - 72,261 um2
   * - Setup func SS / shift SS
     - +11.0 / +10.0 ps
     - +2.0 / +13.0 ps
     - +1.7 / +12.8 ps
   * - Hold SS / FF
     - +25.3 / +5.7 ps
     - +25.3 / -1.9 ps
     - +25.5 / +3.1 ps
   * - Port skew at SS
     - 30.2 ps
     - 37.2 ps
     - 37.3 ps
   * - Clock-pin slew at TT
     - 51.5 ps
     - 51.1 ps
     - 51.1 ps
   * - Static drop VDD / VSS
     - 0.83% / 0.92%
     - 0.79% / 0.75%
     - 0.79% / 0.75%
   * - Power at TT (workload)
     - 231.7 mW
     - 232.3 mW
     - 232.3 mW
   * - Cells added / moved / removed / resized
     - 368 / 0 / 288 / 113
     - 295 / 10 / 249 / 511
     - 297 / 10 / 249 / 511
   * - Added and moved (at most 400)
     - 368
     - 305
     - 307

The worst setup path at SS is a credit counter again
(``u_compact.entry_order[0][18]`` to ``u_compact.credit[0][3]``, +1.7 ps),
and in shift mode the core reset into ``u_config_shadow.drained``
(+12.8 ps). The resized count includes every flavour swap of the four
passes.

Own checks on this layout: ``make scan-shift-eco`` passes (12 top chains,
2,516 cycles) and ``make targets`` passes (SLVT 4.2% of 32,545 cells at
the revised top; 3.6% at top run 18). ``make flat-timing-eco`` fails::

   worst setup slack -32.4 ps, total negative setup slack -32.4 ps, worst hold slack 20.9 ps
   flat timing func SS: FAIL, negative setup slack

   g_port[3].u_transport.cfg_round$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   2 loads  13.6 fF  175.3 ps   745.0
   _38438_/Y (INVx5_ASAP7_75t_R)                                      4 loads  95.9 fF  218.6 ps   832.0
   u_lane3/eco_input_cfg_round/A (BUFx2_ASAP7_75t_R)                          882.2 ps slew 1123.3
   u_lane3/round_mode$_DFF_P_/D                                  arrival 1406.3, required 1373.9

Synthesis keeps one ``cfg_round`` register for the four transports, and
it sits with lane 3's, where the far-register pass of top run 18 gave it a
repeater (launch at 604.7 ps, 60 ps after the mean). One INVx5 then drives
all four partition pins, and with the partitions' inner wires to their
input buffers the net carries 95.9 fF. Lanes 2 and 3 read +2.4 and
-32.4 ps. The top's sign-off times the partition by its Liberty view,
and neither level's sign-off reports this slew. How much of the inner
wire the view's pin capacitance holds was not examined. The other three sessions pass (func FF
+202.4 / +3.1 ps, shift SS +20.5 / +20.9 ps, shift FF +379.0 / +3.1 ps).
The miss stands in ``signoff/pending`` and needs an ECO on the revised
top, for example a buffer at each partition's pin.

Not run here: the release run from a clean checkout. The three passes were
run as ``make top-eco-final`` (first and second) and ``make top-eco-sizes``
(third) in the working build, which is the order that ``make
top-eco-final`` now runs them in.
