ECO trials before the RTL freeze
================================

We applied each ECO patch of ``eco/`` with ``patch -p1`` to a copy of the
repository and synthesized the copy and an unpatched copy in the same way.
The base RTL in ``rtl/`` is unchanged. Both patches apply on their own and
one after the other.

* ``eco/eco1_whole_pixel.patch`` changes the pick in ``siu_compact``. Each
  window entry marks the samples that end a pixel from its stored order
  (the pixel field changes or no sample follows), a sample is taken only
  when a pixel end follows it inside the beat, and a later entry starts only
  when every earlier entry ends inside the beat. No flop is added.
* ``eco/eco2_round_nearest.patch`` changes ``siu_fp_mult`` and wires
  ``round_mode`` of ``siu_lane`` to both multipliers. Stage 2 registers one
  more product bit and the OR of product bits 21:0. Stage 3 selects
  fraction, guard and sticky for either alignment, adds the rounding
  increment and takes the carry from two AND trees of the stage 2 bits.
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
  ``u_mult_j``. Stage 3: from the registers on the stage 15 clock gate.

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
     - 30,812
     - 31,739
     - +927
     - 
   * - ECO 2, stage 3 cone logic of both multipliers
     - 262
     - 503
     - +241
     - 
   * - ECO 2, logic only in the sticky cone
     - 0
     - 122
     - +122
     - 
   * - ECO 2, flops
     - 3,720
     - 3,737
     - +17
     - 
   * - ECO 2, attributable total
     - 
     - 
     - +380
     - 400
   * - ECO 2, ``siu_fp_mult`` alone, plain mapping
     - 2,508
     - 2,673
     - +165 each
     - 
   * - ECO 2, stage 2 slack (ps)
     - 95.1
     - 143.4
     - +48.3
     - 140 kept
   * - ECO 2, stage 3 slack (ps)
     - 565.1
     - 238.7
     - -326.4
     - 140 kept

Worst paths as reported::

   base_top   Startpoint: u_compact.written[1]_reg  Endpoint: u_setup_buffer.count[1]_reg   237.0 slack (MET)
   eco1_top   Startpoint: u_compact.written[0]_reg  Endpoint: u_compact.credit[3][4]_reg    215.9 slack (MET)
   base lane  Startpoint: u_mult_j.partial_carry_s1[9]  Endpoint: u_mult_j.product_high_s2[23]  95.1 slack (MET)
   eco2 lane  Startpoint: u_mult_i.product_high_s2[25]  Endpoint: u_mult_i.product[22]        238.7 slack (MET)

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

The first version used a plain ``+`` for the increment. ABC mapped it to a
chain of about 15 OR gates, and the carry then steered the exponent select
and every output bit. Stage 3 dropped from 565 ps to 84 ps, under the
reserve. A Kogge-Stone adder instance gave 94 ps, because ABC rebuilt the
same chain. Taking the carry from two AND trees on the stage 2 register bits
fixed it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage 3 variant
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
   * - Carry from AND trees (patch)
     - 238.7
     - 31,739
     - 503

The carry can only occur when bit 47 of the product is clear, because
(2^24 - 1)^2 < 2^48 - 2^24. So the carry only ever takes the exponent of
the other alignment, and no third exponent has to be registered.

ECO 2 fits, at about 380 cells against 400 and 239 ps in stage 3. The
base, however, already misses the reserve in stage 2, where the 48-bit
final adder leaves 95 ps, 45 ps short of 140. The sticky OR hangs on the
low product bits, which settle early, and the patched run shows 143 ps
there, within the run-to-run variation. The base should gain those 45 ps
before the freeze, for example by registering the carry out of the low
24 bits of the final add and finishing the upper bits in stage 3 with a
carry-select adder. Stage 3 then has to be timed again with ECO 2 applied,
because rounding takes about 330 ps of it.

Functional checks
-----------------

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
mantissas that give exact ties, and random patterns with specials. Four
mutants of the rounding logic (tie rule dropped, ties always up, bit 22
missing from the sticky bit, carry not moving the exponent) were all
caught.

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
  the SLVT share were not checked.
* No equivalence check was run between the base and ECO 2 with ROUND
  held at 0.
* Neither ECO was tried as an ECO script on a frozen database, so the cell
  counts are estimates from synthesis.
