Top closure: grid, sparse clock leaves, port hold and the routed ECO
===================================================================

Top run 14 acts on the four misses of top run 12 (``runs/09_top_closure.rst``)
with the partition views of partition run 7, and brings back the routed ECO
stage that run 13 left out.

What run 14 changed
-------------------

* M7 straps at 5.328 um, half the pitch of run 12, still with a pair centred
  on every partition. In run 12 the VDD straps passed either side of
  register file 4 (``doc/physical.rst``, Power grid).
* Registers that serve several partitions stay where placement put them
  (3 registers). The merged ``grd_valid`` flop had been moved under lane 3.
* After the tree, a register more than 40 um from its leaf buffer moves to
  the nearest leaf buffer of the same tree (16 registers).
* Registers that capture inputs take delay cells to 30 ps of hold before
  repair, against 10 ps in run 12.
* The routed ECO stage (``flow/lib/route_eco.tcl``) runs on the routed top
  as the flow variant ``closure``.

A first attempt (14a) failed after the tree
-------------------------------------------

The first version of the sparse-register step, and the memories' clock
hookup, took any leaf buffer whose tree led back to ``clk``. The leaves of
the clock gates (the tree builder's ``clknet_leaf_N_clk``) lead there too,
but stand a gated subtree earlier than the register leaves. Four register
files joined such a leaf, and repair after the tree read::

      90* |       0 |      75 |       14 |      0 |     6 |    +0.0% |  -87.673 |   -64678.3 |    -8943.8 |    422 | u_quad_queue.u_queue_ram.g_macro\[3\].u_regfile/wdata_in[22]

from -170 ps at its start, with hold at -110 ps on the prefetch registers
that the files feed. The run was stopped there. A leaf's tree is now told
from its buffer's name (``clkbuf_leaf_11_clk_regs`` belongs to ``clk_regs``),
and the memories join leaves of their clock's register tree only. Run 14
then closed the tree stage at +10.1 ps setup and +10.0 ps hold in the
flow's estimate.

Run 14 to the routed database
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Port and memory delay cells before repair
     - 1,119 and 25
     - 1,731 and 320
   * - Hold buffers of the repair after the tree
     - 1,140 (functional)
     - 1,435
   * - Global route overflow
     - 0
     - 0 (M7 0.33% used)
   * - Detailed route markers
     - 0
     - 0 (43.6 min on six threads)
   * - Setup at SS, flow extraction
     - -8.2 ps
     - +7.0 ps
   * - Hold at FF, flow extraction
     - -16.0 ps
     - -21.1 ps

Setup at SS is met before the ECO. Hold at FF is worse: the worst endpoints
are now the write data of register files 2 and 0 (-21.1 and -18.3 ps) and
``q_ready`` (-16.5 ps). The files hang on their register tree's leaf, later
than in run 12, so 320 of their inputs took delay cells, and the margin of
10 ps that the memory inputs get before routing was not enough.

Static drop of run 14 before the ECO
------------------------------------

``signoff run --only ir`` on the routed database of run 14 (a copy of the
configuration pointed at it) read::

   fail drop/VDD: 1.3213 % (at most 1), 9.25 mV at clkmem_u_quad_queue_u_queue_ram_g_macro_1_u_regfile6061 (53.136, 46.17)
   pass drop/VSS: 0.90186 % (at most 1), 6.31 mV at clkbuf_leaf_13_clk (52.812, 24.84)

VSS now passes (1.26% in run 12), and VDD does not (1.28% in run 12). The
worst point moved from file 4 to the channel between files 2 and 3, where
the 320 memory delay cells and the five memory clock buffers stand
(``BUFx12``, one per file, all driven from one leaf's input). The denser M7
did not reach it, since the channel's current runs on the M1 and M2 rails
between the files' pin edges, which keep clear of M5 straps.

The routed ECO stage
--------------------

Run 13 had stopped on an overlapping cell (DPL-0033) at the fill step. Its
new cells had been legalized with every filler still in place. The stage
now removes the fillers first, locks every other cell around
``detailed_placement`` and places the fillers again at its end. A trial on
run 12 (variant ``eco12``), with an early version of the delay step that put
347 ``HB4xp67`` cells in front of inputs below 5 ps, showed that the stage
works::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:33:33, elapsed time = 00:54:19, memory = 14136.59 (MB), peak = 15259.39 (MB)
   [INFO DPL-0001] Placed 77624 filler instances.
   [INFO FLW-0973] ECO after: setup -11.3 ps (TNS -41.3), hold 5.0 ps (TNS 0.0).

Hold kept its 5 ps on the new extraction. Setup lost 3 ps, for two reasons
that were then fixed. The flavour swaps found nothing, because a path lists its pins from
the end back and the first version read them the other way. A slack query
also frees the paths that a loop is still reading, so every path's cells
are now collected before any slack is asked. And an ``HB4xp67`` in front of a
register file pin took 156 ps at SS, twice its nominal delay, where the
input had 80 ps of setup slack. The stage now uses ``BUFx2`` and places it
in front of the pin on the hold path nearest the endpoint whose setup slack
allows it, and takes it out again when that pin's setup slack falls under
10 ps.

On run 14 the stage read::

   [INFO FLW-0973] ECO before: setup 7.0 ps (TNS 0.0), hold -21.1 ps (TNS -491.6).
   [INFO FLW-0973] ECO flavours: setup 7.0 ps (TNS 0.0), hold -8.6 ps (TNS -83.1).
   [INFO FLW-0976] ECO hold pass 0: 41 delay cells, 1 paths without room for one.
   [INFO FLW-0973] ECO delays: setup 7.0 ps (TNS 0.0), hold 1.3 ps (TNS 0.0).

Detailed routing then stopped in its second pass on a pin that the stage
had not touched::

   [ERROR DRT-1231] Pin g_port\[1\].u_transport.iss_tag\[5\]$_DFF_P_/SI does not have access point

The partition's revision stopped the same way (below). The stage now also
takes out the wires of every net on a cell within 1 um of a changed cell,
and on DRT-1231 widens that reach and routes again. On run 14 that took
out 1,048 wires for 60 changed cells, and routing stopped on the same pin
once more::

   [WARNING FLW-0977] Detailed routing stopped (DRT-1231), 1316 more wires within 3.0 um taken out.

The second try was stopped in its first pass, since it would have ended too
late for sign-off in this session. The top's ECO therefore makes flavour
swaps only (variant ``closure``, which ``make top-final`` builds). The pin
keeps no access point with a delay cell beside it, so the next step is to
keep new cells a site or more away from pins of old cells (placement
padding on the new cells only) before any delay cell goes back into the
top's ECO.

.. list-table::
   :header-rows: 1

   * - Flow extraction
     - Run 14 routed
     - After flavour swaps
   * - Setup at SS
     - +7.0 ps
     - +7.0 ps
   * - Hold at FF
     - -21.1 ps (TNS -491.6)
     - -8.8 ps (TNS -116.7)
   * - Cells swapped
     -
     - 178 (no cell added, moved or resized)

The compaction pick keeps 154.7 ps (``make top-reserves``, limit 140 ps).

Two faults of the stage showed only at sign-off. Incremental global routing
takes a swapped cell's nets for changed and drops their wires, and the
first swaps-only database had 352 open nets (``lvs`` and ``parasitics``
failed). Without netlist edits the swaps now come before its snapshot. And
the stage wrote its database after extraction, which drops the router's
patches: sign-off's rule check then found 16,572 M2 minimum-area and 2,424
corner-spacing markers. The database is now written first.

Sign-off of top run 14
----------------------

``signoff run signoff/siu_top.toml -j 10 --record`` on the closure variant::

   SIGNOFF OPEN siu_top (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12
     - Run 14
   * - Setup at SS
     - -8.2 ps (5 endpoints)
     - +7.0 ps
   * - Hold at FF
     - -16.1 ps (47 endpoints)
     - -11.6 ps (31 endpoints, register file 2 write data)
   * - Clock-pin slew at TT
     - 130.5 ps on 3 pins
     - 85.6 ps on 1 pin (lane 3 ``res_pop``)
   * - Port skew at SS
     - 25.9 ps
     - 63.7 ps on 17 port registers (``u_setup_buffer.s_ready``)
   * - Static drop VDD / VSS
     - 1.28% / 1.26%
     - 1.32% / 0.90%
   * - Routing, DRC, LVS
     - pass
     - pass (62,439 markers in 15 rules that stock blocks break, not judged)
   * - Cells as placed
     - 31,004
     - 32,081

The slew pins fell from three to one and VSS now passes, but the port
registers of the setup interface are now clocked 64 to 73 ps after the
mean arrival, which run 12 did not show. The static drop of VDD rose, with
its peak in the channel between register files 2 and 3 (drop map
``runs/siu_top_drop_VDD.png``). The sign-off command draws each register
file at its own Liberty power plus the locked 2 mW, 7.85 mW a file, where
the specification gives 2 mW per 1R1W macro (``signoff/pending``).

What is open
------------

Hold at FF on the register file inputs, the setup interface's port skew and
one clock pin, and the static drop at the register file row. Each next step
needs a new run of the top from its tree: the memory inputs and port
registers need the same margin before routing as the input registers
(30 ps), new delay cells must keep a site from old pins so the ECO can route
them, and the channel between the files needs supply straps of its own.
