Revised top: buffers on the edit, the reserve released, slew repair
====================================================================

The revised top's previous build (``runs/13_eco_revision2.rst``) routed
with no marker but missed setup by 412.4 ps at sign-off, with 701 pins over
the slew limit: the netlist edit of ECO 1 copies the revision's synthesized
netlist, which has no buffers, and so hung the compaction pick's select
nets straight on 64 to 80 loads. This build keeps the same edit (340 cells
added, 288 removed) and changes only the routed ECO stage of the top.

Causes and fixes
----------------

The edit's nets were read on its database before legalization. Ten of them
carry 64 to 80 loads, each on a gate of drive 1 or 2 (``_30078_`` NOR2x1
on ``u_compact.lane_index[1]`` with 80 loads, ``_37280_`` AND3x1 with 71).
Three changes followed, each judged at global routing on a probe of the
stage before the full run:

* Buffers on the edited nets (``::siu::eco_buffer_edits``).
  ``repair_design`` runs on the edit's nets alone, every other net marked
  as not to be touched. Alone it put 64 small buffers on 14 nets, 404 cells
  with the edit, over the 400-cell budget. A net of 48 loads or more now
  first takes one ``BUFx16f`` at the centre of its loads, and repair then
  adds 13 buffers on 5 nets: 363 cells. Without the kit's wire resistance
  loaded (``setRC.tcl``) repair had estimated the wires as free and added
  only 28.
* The reserve is released. The base flow times the compaction window's
  paths against 801 ps so that the 140 ps for ECO 1 stays free; the
  revision's flow kept that bound. ``constraints/siu_top_eco_flow.sdc``
  takes it off. On the probe's placement estimate the worst pick endpoint
  read -52.3 ps against 801 ps and +87.8 ps against the clock.
* No flavour swaps on global-route estimates after the edit
  (``::siu::eco_early_swaps``). The previous build read -706.7 ps there
  and made 1,122 swaps that its extraction did not need.

At global routing, with the start's extraction for unchanged nets and
global routes for the changed ones, the probe read setup +9.5 ps (the
base's own worst path, in the drain) and hold +24.8 ps, with no pin over
its slew or capacitance limit.

First routed build (commit e04903c)
-----------------------------------

::

   [INFO FLW-0974] ECO cells: added 363, removed 288, resized 0, swapped 0, moved 0.
   [INFO FLW-0979] ECO: every signal net is routed again, 29073 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup -382.2 ps (TNS -2827.2), hold -1.8 ps (TNS -1.9).

The second pass swapped 169 cells to faster flavours and 8 to slower ones
on that extraction and ended at setup +3.7 ps and hold +2.7 ps. The stage's
log line counts these swaps separately, whereas the sign-off command counts
each base cell that ends in another flavour as resized. A sign-off
run on this build (without ``--record``, stopped after 20 checks to free
its threads) passed ``slack``, ``clocks``, ``frozen``, ``lvs`` and
``routing`` and failed ``electrical`` only::

   fail slew/func/SS: 27 pins over; worst eco_37962/B 0.3949 ns (at most 0.32)

The 27 pins lie on five nets whose drivers the edit reused where the base
had placed them, so their wires run far to the new loads. The routed
stage's repairs now include ``slew``: each net with a load over its limit
on the start's extraction takes one ``BUFx6f`` at its driver, which then
drives the loads, and the nets near it are routed again. The revised
top's second pass asks for it.

Second routed build (commit 5e65b91)
------------------------------------

The slew repair was run on the first build's result, as the second pass
now runs it::

   [INFO FLW-0985] ECO: _00095_ (10 loads) buffered by eco_slew_2 for slew.
   [INFO FLW-0972] ECO: 5 cells changed, 10 nets on them and 116 on their neighbours, 111 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup 11.0 ps (TNS 0.0), hold 2.9 ps (TNS 0.0).

``signoff run signoff/siu_top_eco.toml -j 4 --record`` on this build gave
``SIGNOFF PASS siu_top_eco: 30 passed`` (antenna, rebuilt, faults and record
not applicable; the figures went to ``runs/signoff.csv``)::

   setup/func/SS  0.011006 ns, u_compact.cross_sample[0]$_DFF_P_/QN to g_port[3].u_transport.iss_offset_y[0]$_DFF_P_/D
   hold/func/FF   0.005661 ns, q_data[4] to u_quad_ingress.q_ready$_SDFF_PN0_/D
   slew/func/SS   0 pins over; worst _37244_/A 0.3033 ns (at most 0.32)
   eco_cells      368 (at most 400)

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +11.0 / +25.3 ps
     - +209.0 / +14.5 ps
     - +294.0 / +5.7 ps
   * - shift
     - +10.0 / +25.3 ps
     - +229.0 / +14.5 ps
     - +347.1 / +5.7 ps

Port skew 30.2 ps at SS (limit 47.05), clock-pin slew 51.5 ps at TT on
7,080 pins, static drop VDD 0.83% and VSS 0.92% (limit 1.0%), power
231.7 mW at TT with the revised partitions, DRC and LVS pass with 0
router markers, ``frozen`` passes on ports, pins, pin order, outline and
clock tree. Coverage of the revised RTL is 100% of lines and 99.4% of
branches, mutants 28 of 30 and 20 of 20, as in the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build
     - First routed build
     - Second routed build
   * - Cells added / moved / removed / resized
     - 340 / 0 / 288 / not recorded
     - 363 / 0 / 288 / not recorded
     - 368 / 0 / 288 / 113 (release run's sign-off)
   * - Setup / hold at SS, flow extraction
     - -552.4 / -1.0 ps
     - +3.7 / +2.7 ps
     - +11.0 / +2.9 ps
   * - Pins over the slew limit at SS (sign-off)
     - 701
     - 27
     - 0
   * - Sign-off verdict
     - FAIL (slack, electrical)
     - electrical failed, run stopped
     - PASS, 30 checks

The second routed build was made from the first build's database by a run
of the second pass alone, whereas ``make top-eco-final`` runs the first pass
and then one second pass with both swaps and slew repair. The end-to-end
run of ``make signoff`` (``runs/15_release.rst``) built it that way and gave
the same layout (DEF compared without its date line), with the same five
slew buffers and the same figures at sign-off.
