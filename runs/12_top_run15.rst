Top run 15: the register tree's trunk, memory clock buffers on straps
=====================================================================

Top run 14 (``runs/10_top_closure.rst``) left three classes open at sign-off:
hold at FF on register file 2's write data, port skew on the setup
interface, and static drop on VDD. Run 15 restarts from run 14's placement
(commit 0261040 for the tree and everything after it) and signs off on all
of them.

Causes, read on the run 14 database
-----------------------------------

The late port registers sat on two leaves fed by ``clkbuf_1_0_0_clk_regs``,
which stands at x = 155 um. Its net also fed the five register files' own
clock buffers, which run 14 hung straight on that net midway between leaf
and file (x = 48 to 74 um), so the net ran 40 um further west than its
leaves::

   57.8   18.7   30.6  433.2 ^ clkbuf_1_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         257.5   85.1  518.3 ^ clkbuf_leaf_17_clk_regs/A (BUFx24_ASAP7_75t_L)
   28.4   36.9   66.7  585.0 ^ clkbuf_leaf_17_clk_regs/Y (BUFx24_ASAP7_75t_L)
         49.1   11.2  596.2 ^ u_setup_buffer.s_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The buffers were joined after the leaf balance, so the balance never saw
that load. The one pin over the slew limit, lane 3's ``res_pop``, stood
78 um from its leaf with no leaf of its tree nearer.

The VDD peak (9.25 mV) was at the clock buffer of register file 1, in the
channel between files 2 and 3. Its rail segment there runs from 47.25 to
53.73 um and reaches the grid only through the M5 strap at 48.35 um, 4.7 um
away, because the strap at 53.75 um lies in file 3's halo and stops above
the row. At 53 uA, the largest current of any cell in the strip, that rail
gave most of the drop.

What run 15 changed
-------------------

* The files near one leaf share a feed ``BUFx12`` beside that leaf, on its
  input net, and each file keeps its own ``BUFx12`` at its clock pins.
* Each memory clock buffer stands centred on the nearest M5 VDD strap over
  a row; the second buffer of a mirrored pair stands four rows higher.
* A register with no leaf of its tree within 40 um gets ``BUFx4`` repeaters
  from its leaf (four registers, one repeater each).
* The memories are joined before the leaf balance. The partitions' clock
  pins stay off until their feeds are built, after a first try hung them on
  leaves in between and the balance moved four leaves' registers behind
  buffers of their own (the setup-ready register then sat 47 ps later on a
  ``BUFx4`` split at global routing, and that try was stopped there).
* The register files' inputs take delay cells to 30 ps of hold before
  repair, as the input-capture registers do.

From the tree to the routed top
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Leaf means after the balance (SS, ps)
     - 360.6 to 387.3
     - 360.7 to 420.4 (repeater leaves late)
   * - Port and memory delay cells before repair
     - 1,731 and 320
     - 1,729 and 380
   * - Setup after repair at the tree (flow estimate)
     - +10.1 ps
     - +11.8 ps
   * - Global route overflow
     - 0
     - 0
   * - Port registers from the mean arrival at global route (own probe)
     - not measured
     - 17.8 ps (54.6 ps in the first try above)
   * - Detailed route markers
     - 0
     - 0
   * - Routed ECO (flavour swaps), flow extraction
     - setup +7.0, hold -21.1 ps before swaps
     - setup +9.5, hold +4.4 ps after swaps

Sign-off
--------

``signoff run signoff/siu_top.toml -j 6 --record`` on the closure variant
of run 15 read every check as passing; its verdict was FAIL only because
the pending rows of the three classes no longer had anything to fail
under (``nothing fails under the pending row siu_top:slack: remove the
row``). The rows were removed and the command run again
(``runs/signoff.csv`` holds its figures).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 15
   * - Setup at SS, func
     - +7.0 ps
     - +9.5 ps
   * - Hold at FF, func and shift
     - -11.6 ps (31 endpoints)
     - +6.0 ps (``q_data[1]`` to ``q_ready``)
   * - Port skew at SS / TT / FF
     - 63.7 / 68.0 / 72.9 ps on 17 registers
     - 29.6 / 23.7 / 21.7 ps
   * - Clock-pin slew at TT
     - 85.6 ps on 1 of 7,080 pins
     - 52.2 ps
   * - Static drop VDD / VSS
     - 1.32% / 0.90%
     - 0.83% / 0.92% (``clkbuf_leaf_13_clk``)
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
   * - Power at TT (workload)
     - 231.2 mW
     - 231.2 mW
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The drop maps after the change are ``runs/siu_top_drop_VDD.png`` and
``runs/siu_top_drop_VSS.png``. The register files read 5.3 to 5.6 mV each
as one node, which is the locked macro power (their Liberty power plus
2 mW a file) and not a figure of the grid near them.

Not done here: a clean-checkout ``make signoff`` has not rebuilt run 15;
the run was built stage by stage in one work folder.
