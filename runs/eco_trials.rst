ECO trials before the RTL freeze
================================

We applied each ECO patch of ``eco/`` with ``patch -p1`` to a copy of the
repository and synthesized the copy and an unpatched copy in the same way.
Both patches apply on their own and one after the other.

The first trial showed that the base missed the 140 ps reserve in stage 2 of
the final multiplies. We then restructured that stage and the alignment
stage of the plane evaluators in the base RTL (see `Base restructure`_),
regenerated ECO 2 against the new ``siu_fp_mult`` and measured it again.
The ECO 1 figures below are from the first trial. Its patch touches only
``siu_compact`` and the specification, and still applies.

* ``eco/eco1_whole_pixel.patch`` changes the pick in ``siu_compact``. Each
  window entry marks the samples that end a pixel from its stored order
  (the pixel field changes or no sample follows), a sample is taken only
  when a pixel end follows it inside the beat, and a later entry starts only
  when every earlier entry ends inside the beat. No flop is added.
* ``eco/eco2_round_nearest.patch`` changes ``siu_fp_mult`` and wires
  ``round_mode`` of ``siu_lane`` to both multipliers. Stage 2 registers
  product bit 22 and the OR of product bits 21:0 from the low half of the
  split adder. Stage 3 selects the upper half by the low carry as in the
  base, then selects fraction, guard and sticky for either alignment, adds
  the rounding increment and takes the carry from two AND trees of the
  selected bits.
* Both patches update ``doc/interface.rst``. The reference model takes
  ``SiuModel(revision="eco")`` and ``fmul(a, b, round_nearest=True)``, and
  its default stays the base behaviour.

How we measured
---------------

The partition was synthesized with the project flow (``make lane-synth``
with ``WORK`` in a scratch folder). The top was synthesized with yosys,
because ``make top-synth`` stops in the base as well::

   ERROR: Design elaboration failed; see full log for details
   make[2]: *** [Makefile:273: do-yosys-canonicalize] Error 1

The yosys run reads the RTL with ``read_slang --blackboxed-module siu_lane``,
runs ``synth -flatten -noabc`` and ``chformal -remove``, maps flops with
``dfflibmap`` and logic with ``abc -script abc_speed.script -D 941`` to the
LVT and RVT SS libraries, with the flow's driver and load constraints and
dont-use list. Without the speed script the netlist has no buffering, and
the pick showed -1864 ps through an unbuffered net of fanout 315, so we did
not time the plain mapping.

Timing is OpenSTA on each synthesized netlist with the SS libraries, an
ideal ``clk`` of 941 ps, 28 ps setup uncertainty and derates of 0.95 and
1.05. The stage figure is the worst slack over every endpoint reached from
the stage's startpoints:

* ECO 1: from the window state of ``u_compact`` (``entry_*``, ``written``,
  ``credit_ok``, ``sequence_number``, ``lane_slot``), 415 startpoints and
  1294 endpoints.
* ECO 2 stage 2: from the stage 1 registers of ``u_mult_i`` and
  ``u_mult_j``. Stage 3: from their stage 2 registers.

In the second trial we timed the ``make lane-synth`` netlists of the old
base, the restructured base and its patched copy in OpenSTA with
``constraints/siu_lane_func.sdc`` (the same clock, uncertainty and
derates) and the SS libraries of all three threshold voltages, with ideal
clocks. The old base gives the first trial's 95.1 ps again. Stage figures
of the plane evaluators are taken the same way, from the registers of the
previous stage (stage 1 to its own registers, since it starts at the
gradient memory).

Cells are counted three ways, because ABC restructures the whole level.
The level total moved by about 700 cells between two ECO 2 variants that
differ only in stage 3, so level totals are not a measure of the ECO. The
attributable figure counts the logic in the fan-in cone of the changed
registers, and the module figure synthesizes the changed module alone with
plain ``abc -D 941``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - Base
     - Patched
     - Change
     - Limit
   * - ECO 1, ``siu_top`` cells (level)
     - 27,311
     - 27,858
     - +547
     - 
   * - ECO 1, logic in the pick cone
     - 4,508
     - 5,061
     - +553
     - 400
   * - ECO 1, ``siu_compact`` alone, plain mapping
     - 4,589
     - 4,728
     - +139
     - 400
   * - ECO 1, pick slack (ps)
     - 237.0
     - 215.9
     - -21.1
     - 140 kept
   * - ECO 2, ``siu_lane`` cells (level)
     - 31,248
     - 31,611
     - +363
     - 
   * - ECO 2, stage 3 cone logic of both multipliers
     - 416
     - 598
     - +182
     - 
   * - ECO 2, logic only in the sticky cone
     - 0
     - 113
     - +113
     - 
   * - ECO 2, flops
     - 3,788
     - 3,805
     - +17
     - 
   * - ECO 2, attributable total
     - 
     - 
     - +312
     - 400
   * - ECO 2, ``siu_fp_mult`` alone, plain mapping
     - 2,670
     - 2,773
     - +103 each
     - 
   * - ECO 2, stage 2 slack (ps)
     - 224.0
     - 135.5
     - -88.5
     - 140 kept
   * - ECO 2, stage 3 slack (ps)
     - 531.1
     - 191.7
     - -339.4
     - 140 kept

Worst paths as reported::

   base_top   Startpoint: u_compact.written[1]_reg  Endpoint: u_setup_buffer.count[1]_reg   237.0 slack (MET)
   eco1_top   Startpoint: u_compact.written[0]_reg  Endpoint: u_compact.credit[3][4]_reg    215.9 slack (MET)
   base lane  Startpoint: u_mult_i.partial_carry_s1[6]     Endpoint: u_mult_i.low_carry_s2   224.0 slack (MET)
   eco2 lane  Startpoint: u_mult_i.partial_carry_s1[6]     Endpoint: u_mult_i.low_carry_s2   135.5 slack (MET)
   eco2 lane  Startpoint: u_mult_j.upper_sum_carry_s2[23]  Endpoint: u_mult_j.product[22]    191.7 slack (MET)

ECO 1
-----

The pick keeps 216 ps, so the 140 ps reserve holds with 76 ps to spare. As
a local patch the change is about 140 cells. Re-synthesizing the whole pick
cone with the speed script adds 553, which is 153 over the limit, because
ABC duplicates the beat-position selects that drive the 120-bit crossbar
muxes. The netlist ECO must therefore patch the cone locally and must not
re-map ``u_compact``. If that is not possible, the base should keep the
beat-position logic (``start``, ``offset``, ``taken``) in its own hierarchy
behind registered selects, so that the re-mapped part stays small.

With a stream of coverage 0x7777 every beat now holds three samples, and
full coverage still gives four. On a mixed random stream the ECO took 3158
cycles where the base took 2748.

ECO 2
-----

In the first trial a plain ``+`` for the increment was mapped by ABC to a
chain of about 15 OR gates, and the carry then steered the exponent select
and every output bit. Stage 3 fell to 84 ps, and to 94 ps with a
Kogge-Stone adder instance, because ABC rebuilt the same chain. Taking the
carry from two AND trees of the stage 2 bits gave 239 ps on the old base,
and the regenerated patch keeps that form.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage 3 variant (first trial, old base)
     - Slack (ps)
     - Lane cells
     - Stage 3 cone logic
   * - Base
     - 565.1
     - 30,812
     - 262
   * - Plain increment
     - 83.7
     - 
     - 
   * - Prefix adder for the increment
     - 94.2
     - 31,050
     - 
   * - Carry from AND trees
     - 238.7
     - 31,739
     - 503

The carry can only occur when bit 47 of the product is clear, because
(2^24 - 1)^2 < 2^48 - 2^24. So the carry only ever takes the exponent of
the other alignment, and no third exponent has to be registered.

On the restructured base, ECO 2 adds about 312 cells against 400, and
stage 3 keeps 192 ps. The carry select in front of the rounding costs
about 47 ps of the first trial's 239 ps.

Stage 2 of the patched run shows 135.5 ps at ``low_carry_s2``, whose cone
the patch does not change. ABC maps the carry out of the 25-bit low adder
as a ripple of 17 majority gates in every run, and in the patched run it
arrives 66 ps later than in an earlier base run (762 ps against 696 ps).
The patch's own endpoints keep more (``sticky_s2`` 151.6 ps,
``low_top_s2`` 141.9 ps). We read the difference as mapping variation of
the remapped level, of the same kind that moved the old base from 95 ps to
143 ps in the first trial. Note that the placed netlist, and not
synthesis, will decide this margin. If it stays short, the low half can be
split again at bit 16 with one more carry select.

Base restructure
----------------

Two stages of the lane were too tight for the ECO reserve and for closure
at 941 ps. Both were restructured without changing the function, the
ports or the 17-edge latency of the lane.

* Final multiply, stage 2. The 48-bit final adder is split at bit 24. The
  low half forms product bits 23:0 and its carry out. The upper half is
  formed twice, without and with a carry in, and both are registered. In
  stage 3 the registered low carry selects one of them. All 48 product
  bits are still formed in stage 2, so rounding reuses them. This adds 50
  flops per lane.
* Plane evaluation, stage 1 and 2. The old stage 2 subtracted each key
  from ``key_max_s1``, saturated the distance and only then drove the
  shifter. This was the worst path of the placed partition at global
  placement (-29 ps). Stage 1 now forms the six key distances between the
  terms side by side, takes the comparisons from their signs, and
  registers saturated 6-bit shift amounts (``shift_*_s1``) and the leading
  term. Stage 2 shifts by registered amounts and forms ``key_max`` from
  the registered exponents, which only stage 3 needs. This adds 6 flops
  per evaluator.

Stage slacks of the lane at SS, before and after, from the same flow. The
last column is an earlier synthesis of the same logic, whose RTL differed
only in the width of bits that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage
     - Before (ps)
     - After (ps)
     - Same logic, earlier run (ps)
     - Worst endpoint after
   * - Plane stage 1 (gradient read)
     - -11.2
     - 13.3
     - 52.7
     - ``shift_origin_s1``
   * - Plane stage 2 (alignment)
     - 67.0
     - 95.4
     - 148.4
     - ``aligned_x_s2``
   * - Plane stage 3
     - 69.1
     - 103.8
     - 139.0
     - ``magnitude_s3``
   * - Plane stage 4
     - 115.8
     - 133.2
     - 217.0
     - ``value``
   * - Final multiply stage 1
     - 99.9
     - 95.3
     - 162.1
     - ``partial_sum_s1``
   * - Final multiply stage 2
     - 95.1
     - 224.0
     - 200.8
     - ``low_carry_s2``
   * - Final multiply stage 3
     - 565.1
     - 531.1
     - 531.1
     - ``product``
   * - ``siu_lane`` cells
     - 30,812
     - 31,248
     - 31,674
     - 
   * - ``siu_lane`` flops
     - 3,720
     - 3,788
     - 3,788
     - 
   * - ``siu_lane`` cell area (um^2)
     - 5,567
     - 5,632
     - 5,685
     - 

The worst path before started at ``u_grad_ram.u_ram/rd_out[55]`` and ended
at ``u_plane_i.key_max_s1[6]``. After the change the lane's worst slack is
13.3 ps, from the same memory (``rd_out[119]``) into
``u_plane_j.shift_origin_s1[0]``, and its total negative slack is zero.

The final multiply's stage 2 now keeps more than 200 ps in both runs. The
plane evaluators gained less for certain. Their stages move by 35 to 85 ps
between two runs of the same logic, and stages 3 and 4 and multiply stage
1, whose RTL did not change, move as much, because ABC remaps the whole
level. ABC also maps the 29-bit term adders of stage 2 as ripple carries,
and that adder followed by the shifter is now the worst path of the
alignment stage. What the change removes for certain is the key
subtraction and saturation in front of the shifter, the path that failed
at global placement. Plane stages 1 to 3 still keep less than 140 ps at
synthesis, so the placed partition must confirm them.

Functional checks
-----------------

These checks ran on the restructured base and on ECO 2 regenerated for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base
     - Patched
   * - Lane lint (Verilator ``-Wall``)
     - the three unused inputs of the base only
     - 
   * - Unit benches against the model, five seeds of 20,000 vectors each
       for plane evaluation, reciprocal and multiply
     - pass, 0 errors
     - 
   * - Lane bench against the model, eight seeds of 6,000 samples, with
       and without reset, and once in Icarus
     - pass, latency 17 edges
     - 
   * - Multiplier bench, 200,000 operand pairs in each mode
     - 
     - 400,000 products, 0 errors
   * - Lane bench, 2,558 samples against the model
     - 
     - ROUND 0 and 1 pass
   * - ``signoff run signoff/siu_lane.toml --only design,bench``
     - pass, 14 and 15 items, 4000 samples per kcycle, latency 26
     - 
   * - ``signoff run signoff/siu_top.toml --only bench,coverage``
     - bench passes (16 items), lines 100 % (866 of 866), branches
       99.4 % (310 of 312)
     - 

The two branches left are ``else`` arms in ``siu_compact`` (lines 233 and
243), outside the lane. The same run with the old lane RTL leaves the same
two arms (305 of 307), so the restructure adds 35 lines and 5 branches and
covers all of them.

The first trial ran these checks on the old base:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base
     - Patched
   * - Top bench, 1,500 random quads with setups, ``o_ready`` 100, 60,
       50 and 25 percent, four seeds
     - order correct, 2,588 pixel splits in 2,620 beats
     - pass, no beat splits a pixel
   * - Top bench, fully covered stream of 600 quads
     - 4 samples a beat, 2,495 cycles
     - 4 samples a beat, 2,495 cycles
   * - Top bench, 600 quads of coverage 0x7777
     - 4 samples a beat, pixels split
     - 3 samples a beat
   * - ``tb/siu_tb.sv``, all nine tests, ECO 1 applied
     - 6 tests run, all pass
     - all pass, ``samples_per_kcycle`` 4000, latency 26
   * - Multiplier bench, 200,000 operand pairs in each mode
     - 
     - 400,000 products, 0 errors
   * - Lane bench, 2,558 samples against the model
     - ROUND 0 passes, ROUND 1 gives 1,865 mismatches
     - ROUND 0 and 1 pass
   * - Model unit tests
     - 17 passed, 4 xfailed
     - 32 passed, 4 xfailed

The operand pairs of the multiplier bench include the rounding cases of the
model's tests, products just below 2^47 with exponents at both limits, short
mantissas that give exact ties, and random patterns with specials. In the
first trial four mutants of the rounding logic (tie rule dropped, ties
always up, bit 22 missing from the sticky bit, carry not moving the
exponent) were all caught. We did not repeat them on the regenerated patch.

Third trial: ECO 1 on the restructured pick
-------------------------------------------

Top run 10 left the pick at 58.2 ps on the routed top, and commit 45006df
restructured it (``runs/09_top_closure.rst``). ``make eco-trials`` now runs
the trial as a script (``scripts/eco_trial.sh``). It copies ``rtl/`` and
``doc/``, applies the patch to one copy, synthesizes both copies with the
project flow's synthesis in a work folder of their own, and times the
stage on each netlist with ``scripts/stage_slack.tcl`` (SS libraries of
all three threshold voltages, ideal clocks, ``constraints/siu_top_func.sdc``).
The ECO 1 patch was regenerated against the new base and still applies
before the ECO 2 patch. Run on commit 45006df::

   == base
   pass  compaction pick: 335.0 ps, from 116 registers, worst from u_compact.written[1]$_SDFF_PN0_/QN to u_compact.credit[3][3]$_SDFF_PN0_/D
   cells 24398
   == eco
   pass  compaction pick: 379.9 ps, from 116 registers, worst from u_compact.entry_order[0][14]$_DFFE_PP_/QN to u_setup_buffer.read_pointer[0]$_SDFFE_PN0P_/D
   cells 24670

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (commit 45006df)
     - Base
     - Patched
     - Limit
   * - ``siu_top`` cells at synthesis (level)
     - 24,398
     - 24,670 (+272)
     - 400
   * - Pick slack at synthesis, ideal clocks (ps)
     - 335.0
     - 379.9
     - 140 kept

The patched netlist times better than the base because ABC maps the whole
level again, so the pick figure of the patched copy says only that the
patch fits. The level total includes the same remapping. The cone and
module counts of the first trial were not repeated.

Failed or not checked
---------------------

* With both patches, ``tb/siu_tb.sv`` passes eight tests and fails
  ``config``. That test commits ``MODE.ROUND`` = 1 with ``config_set_first``
  while the expectations of ``config_commit``, ``config_fill_first`` and
  ``config_fill_second`` come from the truncating model. The ECO revision
  needs those expectations generated with ``revision="eco"`` and with the
  mode written by that register file. This is a test change for the ECO
  revision and is not in the patches.
* The top was not synthesized with the project flow, and no level was
  placed, routed or timed with parasitics. Hold, the FF corner, scan and
  the SLVT share were not checked. The restructured lane was only
  synthesized, so its stage figures are not yet confirmed after placement.
* ECO 2 stage 2 measured 135.5 ps in the patched run, 4.5 ps short of the
  reserve, at an endpoint that the patch leaves unchanged (see `ECO 2`_).
* With the restructure the lane has 31,248 cells at synthesis, 436 more
  than before. Synthesized alone with plain mapping, ``siu_fp_mult`` grew
  from 2,508 to 2,670 cells and ``siu_plane_eval`` from 3,742 to 3,809, so
  about 525 cells of the lane come from the change, and the remapping
  recovered some. Both lane totals are above the 27,000 cells planned per
  partition as placed.
* ``tb/siu_tb.sv`` was not rerun with the regenerated ECO 2 patch, and the
  model's unit tests were not rerun.
* No equivalence check was run between the base and ECO 2 with ROUND
  held at 0.
* Neither ECO was tried as an ECO script on a frozen database, so the cell
  counts are estimates from synthesis.
