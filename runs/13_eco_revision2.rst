ECO revision: second build of both levels
=========================================

The first build of the revision (``runs/11_eco_revision.rst``) left the
revised partition 513.5 ps short of setup, 96 cells over its limit and
unrouted after a faulty write, and the revised top unbuilt. This build
makes ECO 2 again on partition run 7 and ECO 1 on top run 15
(``runs/12_top_run15.rst``).

ECO 2, the rounding in the partition
------------------------------------

Three changes brought the netlist edit from 474 cells to 339:

* The sticky bit comes from the operands in stage 1. Product bits 21:0 are
  all clear exactly when the two significands' trailing zeros add up to 22
  or more, which ``make eco-sticky-proof`` proves for every operand pair.
  The base drops partial sums 5:0 and the low adder's sum bits, since
  nothing reads them, and the edit no longer has to build them back: 12
  flops and about 80 cells a multiply fewer. The patch in ``eco/`` carries
  the change, and the revision's bench passes with it (16 of 16). With the
  comparison reversed the bench failed its special run with 12 errors.
* The rounding increment is given in cells
  (``flow/siu_lane/eco2_fp_mult.sv``, module ``siu_fp_round_increment``):
  AND trees of four fraction bits, a chain over the groups with the round
  decision at its root, and one XOR a bit. Mapped by the flow, the same
  logic had taken about 130 cells more.
* The guide's multiplier is proved equal to the patched one before it is
  used (``make lane-eco-guide-proof``).

Three faults of the edit itself were found and fixed on the way. 58 of the
clock tree's dummy loads (``clkload``) had been taken as spare inverters,
since nothing reads their outputs; the tree's cells are now left out. The
mode flop had joined a clock gate's early input net, 90 ps before the mean
arrival; clock gates no longer count as registers to join. Matched against
the database, the revision's netlist, which has no scan chains, tied the
partition's two scan outputs low, which the sign-off command reported as
constant outputs; the scan outputs are now left as the layout drives them
(``--inserted-port``).

.. list-table::
   :header-rows: 1

   * - Step
     - First build
     - This build
   * - Netlist edit, cells added / new flops
     - 474 / 17
     - 339 / 7
   * - After legalization and routing, cells added
     - 496
     - 348 (9 hold delay cells)
   * - Setup at SS after the first pass (flow extraction)
     - -513.5 ps
     - -52.2 ps, on the rounding increment
   * - After the second pass of flavour swaps
     - none
     - +4.4 ps (43 swaps)

The first pass's miss was in the increment, which the edit places after the
packed fraction::

   ^ place4873/Y (BUFx2_ASAP7_75t_L)                          827.0
   ^ _40379_/Y (OA21x2_ASAP7_75t_R)                            910.8
   ^ eco_u_mult_j_u_increment_g_group_0__u_ones/Y (AND4x1)     984.1
   ^ eco_u_mult_j_u_increment_u_group_4/Y (AND5x1)            1077.5
   ^ eco_u_mult_j_u_increment_u_group_5/Y (AND2x2)            1131.2
   ^ eco_u_mult_j_u_increment_g_flip_5__u_flip_2/Y (AND3x1)   1184.3
   ^ eco_u_mult_j_u_increment_g_correct_22__u_correct/Y       1222.6
   -51.7 slack (VIOLATED)

The routed ECO stage therefore takes a second pass of flavour swaps on the
first pass's own extraction (``make lane-eco-swaps``).

The stage's log line counts flavour swaps separately and gives resized 0.
The sign-off command counts them as resized: a base cell that ends in
another flavour is resized, and a swapped new cell stays among the added
ones. A comparison of the two databases by cell name gives the same counts.
For this layout the release run's sign-off (``runs/15_release.rst``) gives
348 cells added, 0 moved, 0 removed and 18 resized.

Sign-off of the revised partition
---------------------------------

``signoff run signoff/siu_lane_eco.toml -j 4 --record`` passed every check.
Its verdict was FAIL only because the six pending rows of the first build
had nothing left to fail under; they were removed, and the command run
again gave ``SIGNOFF PASS siu_lane_eco: 29 passed``. Coverage of the
partition's revised RTL is 100% of lines and branches, and mutants 29 of 30
(one set aside by the command) and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Check
     - First build
     - This build
   * - Setup at SS / hold at SS / hold at FF
     - -513.5 ps / pass / +6.2 ps
     - +4.4 / +20.0 / +5.2 ps
   * - Port skew at SS
     - 92.0 ps on ``round_mode``
     - 13.6 ps
   * - Clock-pin slew at TT
     - pass
     - 48.9 ps
   * - ``eco_cells`` (added plus moved)
     - 496
     - 348 (limit 400), with 0 removed and 18 resized in the release run
   * - Routing, DRC, LVS
     - fail
     - 0 markers, pass, pass
   * - Static drop VDD / VSS
     - pass
     - 0.95% / 0.93% (limit 2.0%)
   * - Power at TT
     - 44.0 mW
     - 43.8 mW
   * - Frozen (ports, pins, order, outline, clock tree)
     - pass
     - pass, with the 7 new flops excepted

ECO 1, the whole-pixel issue at the top
---------------------------------------

The netlist edit of ECO 1 on top run 15 adds 340 cells and removes 288.
Its first routed try stopped three times in detailed routing on one pin::

   [ERROR DRT-1231] Pin g_port\[1\].u_transport.iss_origin_w\[2\]$_DFF_P_/SI does not have access point

with the wires of the changed cells' neighbours taken out to 1, 3 and 9 um.
The pin belongs to an unchanged flop, and the wires around it did not
matter: a new cell legalized beside it had left the pin no access. The
stage now keeps a site clear beside each new cell at the top, and the try
was stopped. That try also swapped 1,244 cells to faster flavours on the
global routes' estimate of every net (-191 ps where the extraction read
+9.5 ps before the edit).

The third try routed with no marker left, past the pin access that had
stopped the first two::

   [INFO FLW-0979] ECO: every signal net is routed again, 29181 wires taken out.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] ECO after: setup -556.7 ps (TNS -80660.4), hold -4.9 ps (TNS -10.7).
   [INFO FLW-0974] ECO cells: added 340, removed 288, resized 0, swapped 944, moved 0.

The second pass of flavour swaps (762 cells) brought it only to -552.4 ps
and -1.0 ps of hold. The worst path runs through the compaction pick, where
the edit hung revised logic straight on nets that the base had buffered::

   71   61.0  659.8  285.3 1032.1 ^ _37280_/Y (AND3x1_ASAP7_75t_SL)
    8   10.0  121.2   67.6 1099.7 ^ _36756_/Y (OR3x1_ASAP7_75t_SL)
   10   13.3   84.3   60.5 1160.2 ^ eco_37171/Y (OR2x2_ASAP7_75t_SL)
   80   96.5  779.3  334.8 1495.0 v _30078_/Y (NOR2x1_ASAP7_75t_SL)
    1    3.8   61.7  256.6 1751.6 v _36744_/Y (OR3x1_ASAP7_75t_SL)
               127.1    0.1 1765.3 ^ u_compact.entry_left[0][1]$_DFFE_PP_/D
   -412.4 slack (VIOLATED)

A reused base gate with one load in the base (``_37280_``, ``_30078_``)
drives 71 and 80 loads after the edit, with 660 and 779 ps of slew. The
edit takes the revision's synthesized netlist, which has no buffer trees,
and the routed ECO stage has no buffering step. Both are the next change:
buffer the changed nets to the flow's fanout and slew limits before
legalization, counted in the top's 400 cells, or let the edit keep the
base's buffer trees where a revised net matches a buffered base net.

``signoff run signoff/siu_top_eco.toml -j 8`` (without ``--record``)
confirms it: ``SIGNOFF FAIL siu_top_eco: 28 passed; failed: slack,
electrical, record``. Setup misses by 412.4 ps at SS on 96 endpoints and by
84.0 ps at TT, 701 pins are over the slew limit and 7 over the capacitance
limit, and ``record`` fails because the run was made without ``--record``.
Bench, gate-level simulation, equivalence, frozen, clocks, routing, DRC,
LVS, static drop and mutants pass, and ``eco_cells`` is 340 against 400. ``make scan-shift-eco`` passes on the revised
levels (12 top chains, 2 partition chains). Flat timing was not run on
the revision.
