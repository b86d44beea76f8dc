ECO revision: first build of the revised partition
==================================================

The revision carries ECO 1 (whole-pixel issue, top) and ECO 2
(round-to-nearest-even under ``MODE.ROUND``, partition). Its RTL and test
changes are the patches in ``eco/``, applied to a copy of the sources by
``make eco-source``. This record covers the first build of the revised
partition, ``siu_lane_eco``, from partition run 7. The revised top,
``siu_top_eco``, was not built.

Verification of the revision
----------------------------

``make eco-bench`` runs the revision's bench on the patched copy: 16 of 16
items pass, with 4000 samples per kcycle, 26 cycles of latency and 3000
samples per kcycle on coverage 0x7777 (three samples a beat, since a beat
never splits a pixel). ``make eco-bench-fault`` leaves out one RTL patch at
a time, and the bench fails on both copies (a beat that ends inside a pixel
without ECO 1, a halfway case rounded the wrong way without ECO 2). The
model's revision option has its own unit tests (41 passed, 10 deliberate
variants fail as they must).

Netlist edit
------------

``make lane-eco-netlist`` edits the routed partition into the netlist that
synthesis makes from the patched RTL with the base's settings
(``flow/lib/eco_netlist.tcl`` and ``scripts/eco_cones.py``). Cells are matched
by structure and then by simulation, and a match counts only once it is
proved. Registers that change get the revised cone, new flops join the
clock leaf and scan chain of a nearby flop, and dead gates go. On the base
with no patch the edit changes nothing.

.. list-table::
   :header-rows: 1

   * - Edit
     - Cells added
     - Removed
     - New flops
     - equiv, frozen
   * - Flow synthesis of the patched RTL
     - 474
     - 71
     - 17
     - pass, pass
   * - Correction-form synthesis for matching, patch remapped for count
     - 368
     - 0
     - 17
     - pass, pass

The flow's synthesis maps stage 3 of both final multiplies anew, so little
of the revised stage matches the base. The second edit synthesizes, for
matching only, a multiplier that forms the truncated product exactly as the
base does and adds rounding as a correction (``flow/siu_lane/eco2_fp_mult.sv``,
proved equal to the patched module). It adds 368 cells against the limit
of 400 before routing, but at placement estimates stage 3 then misses
setup by about 310 ps, because the rounding increment follows the
truncated product through five AND4 gates. That edit was not routed.

Routing the first edit
----------------------

The routed ECO stage (``flow/lib/route_eco.tcl``) took the 474-cell edit
list on the signed-off partition. Its first try stopped in the router's
second pass on a pin without an access point::

   [ERROR DRT-1231] Pin u_result_queue.head_data\[21\]$_DFFE_PP_/SE does not have access point

With the wires of the changed cells' neighbours taken out as well (4,946
wires for 496 changed cells), detailed routing ended with no marker of its
own, and the stage read on its extraction::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup -513.5 ps (TNS -13540.2), hold 3.4 ps (TNS 0.0).
   [INFO FLW-0974] ECO cells: added 496, removed 71, resized 0, swapped 36, moved 0.

Sign-off of the revised partition
---------------------------------

``signoff run signoff/siu_lane_eco.toml -j 4 --record``::

   SIGNOFF FAIL siu_lane_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

Bench, gate-level simulation, coverage, mutants, equivalence with the
resynthesized patched RTL, frozen (ports, pins, their order, outline and
clock tree, with the 17 new flops excepted), static drop and power pass.
The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - goals
     - ``eco_cells`` 496 against 400
     - the edit from the flow's own synthesis, with 22 delay cells of the stage
   * - slack
     - setup -513.5 ps at SS on 64 endpoints, -79.3 ps at TT
     - the rounding increment after the truncated product in stage 3, and
       flavour swaps chosen on estimates of unplaced cells
   * - routing, drc
     - 2,432 corner-spacing markers on M2 to M5, 11,332 V1 enclosure markers
     - the stage wrote its database after extraction, which drops the
       router's patches (found on the top afterwards, where the same
       stage gave 16,572 M2 minimum-area markers, and fixed there); the
       partition was not routed again
   * - lvs, drc
     - 9 wires or vias of the database missing from the GDS
     - likely the same dropped patches, not checked
   * - clocks
     - port skew 92.0 ps at SS on ``round_mode``
     - the new flop joined a leaf near its cone, 92 ps before the mean

The flavour swaps of this run saw a setup slack of -912 ps before
legalization, where the same edit timed alone read -200 ps. New cells that
stand unlegalized at the centres of their connections get long wire
estimates once incremental global routing is on, so the swaps went to the
wrong cells.

What is left
------------

The revision is not signed off at either level. For the partition: the
rounding increment must start from the fraction bits in parallel with the
truncated product (a shallow prefix over bits that stay matched base nets),
so that it fits in the reserve that the base keeps on that stage; the edit must stay under 400
cells with its repair; and the stage's routing must be checked with a fresh
rule check before fill. The revised top needs the revised partition's views
and then ``make top-eco-final``. The scan shift simulation, the four-state
check and flat timing were not run on the revision.
