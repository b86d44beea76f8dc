Pyrolusite-SIU integration notes
================================

Pyrolusite-SIU is delivered as one hard block, ``siu_top``, which holds four
copies of the hardened partition ``siu_lane`` (``u_lane0`` to ``u_lane3``).
The ports, registers and resets are specified in the Pyrolusite-SIU
interface specification, and the floorplan, pins and power grid are
described in the physical design notes.

Scan
----

Every flop of both levels is a scan flop of the kit (``SDFH``, output
``QN`` only). A chain holds the flops of one clock. Chains 0 to 3 run through
the top's own flops, and chains 4 to 11 each run through one chain of one
partition copy, from ``scan_in[4 + 2k + c]`` to ``u_lane<k>/scan_in[c]`` and
back from ``u_lane<k>/scan_out[c]`` to ``scan_out[4 + 2k + c]``.

To shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and runs
``clk`` and ``hclk`` at 100 MHz, the rate that the shift constraints time.
``scan_en`` opens every clock gate. Chain 0 is clocked by ``hclk`` and every
other chain by ``clk``, so both clocks must run. Data are taken on the
rising edge. Our shift check holds ``rst_n`` and ``hresetn`` high and every
other input low.

Every flop inverts, and so does every inverter between two flops. A chain
with an odd number of inversions therefore delivers the complement of what
was shifted in. In the table, *true* means that ``scan_out`` shows the bit
driven on ``scan_in`` exactly *length* rising edges earlier, and *inverted*
that it shows its complement.

.. list-table:: Chains of siu_top
   :header-rows: 1

   * - Chain
     - Clock
     - Through
     - Length
     - Polarity
   * - 0
     - ``hclk``
     - top
     - 304
     - true
   * - 1
     - ``clk``
     - top
     - 2,366
     - true
   * - 2
     - ``clk``
     - top
     - 2,367
     - inverted
   * - 3
     - ``clk``
     - top
     - 2,367
     - inverted
   * - 4 to 11
     - ``clk``
     - ``u_lane<k>`` chain ``c``
     - 1,894 each
     - true

.. list-table:: Chains of siu_lane
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Polarity
   * - 0
     - ``clk``
     - 1,894
     - true
   * - 1
     - ``clk``
     - 1,894
     - true

The top holds 7,404 scan flops of its own and 3,788 in each partition,
22,556 in all, and every one of them sits on exactly one chain. The lengths
come from the placed databases. The chains are stitched by placement, so the
lengths of the top's own chains can change by a few flops whenever the top
is placed again, and the table is updated from the shift check.

Clock balance
-------------

Each partition builds its own clock tree from its ``clk`` pin, and the top's
tree reaches the four partition ``clk`` pins earlier by the partition's own
insertion delay. Top and partition registers are thus balanced across the
boundary, which no single-level timing run can see. The flat timing check
below measures it.

Project checks
--------------

The sign-off command judges each level on its own. Three short scripts of
ours cover what it leaves out. Each has a fault run that must fail, made on
a scratch copy under ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Fails when
   * - ``scan-shift``
     - ``scripts/scan_shift/run.sh``
     - a chain is broken, forks, loops, ends on another chain's port or
       leaves a scan flop out, or a shifted bit arrives late, early, wrong or
       unknown
   * - ``flat-timing``
     - ``scripts/flat_timing.sh``
     - setup or hold slack is negative in either mode at either corner, timed
       flat across both levels
   * - ``targets``
     - ``scripts/targets.sh``
     - a partition is over 1:2, the top is not 2:1 with the long edge south,
       a channel is wider than 12 um or holds cells, a level has more than
       25% SLVT cells, or a shape lies above M6 (partition) or M7 (top)

Scan shift
~~~~~~~~~~

The check writes the netlist of the newest database of each level (the
routed ``final.odb`` once it is newer than ``placed.odb``) with OpenROAD. It
walks every chain in the netlist from ``scan_in`` through scan flops,
buffers and inverters to ``scan_out``, which gives each chain's length and
polarity, and it checks that the lengths add up to every scan flop of the
level. It then simulates the netlist with Icarus and the kit's cell models,
in shift mode, and drives a pseudo-random pattern (runs of 1 to 16 equal
bits) into all chains at once. Each chain's output must stay unknown until
its first bit arrives, and must then match the pattern, delayed by the
chain's length and with its polarity, for the 256 or more bits that pass the
whole chain. The top is simulated with the netlist of the partition in all
four copies.

Note that the simulation differs from the written netlist in two ways:

* the kit ships RVT models only, so LVT and SLVT cells are simulated as
  their RVT twins.
* every flop output is delayed by 10 ps, because the zero-delay clock
  buffers and clock gates would otherwise race the data of the next flop.
  Hold timing of the shift paths is left to static timing.

The fault run (``scan-shift-fault``) swaps the scan inputs of one flop on
each partition chain, so that each chain ends on the other's port. Running
the script with ``--fault bypass`` instead takes one flop out of a chain.

Flat timing
~~~~~~~~~~~

One OpenSTA session for each mode (``func``, ``shift``) and corner (SS with
the slow libraries, FF with the fast ones) reads the final netlist of the top
and of the partition, links the top with the four copies flattened in, reads
the top's parasitics and those of the partition once for each copy
(``read_spef -path u_lane<k>``), and reads the top's constraints for the
mode. It reports the worst setup and hold slack and, once the clock trees are
built, the clock arrival at the registers of the top and of each partition
copy, with the mean offset of each copy from the top.

The sources are the sign-off run's ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` of both levels. Until these exist,
the check writes the netlists of the newest databases and estimates their
parasitics from placement, and says so.

The fault run (``flat-timing-fault``) cuts the core period from 941 to 741 ps
in a scratch copy of the constraints. It must fail on setup by more than
150 ps.

Targets
~~~~~~~

``scripts/targets.tcl`` reads the newest database of each level. It reports
the cells as placed against the plan's estimate (27,000 per partition and
18,000 at the top) and the partition's utilization, which are figures and
not limits. The SLVT share is measured by ``scripts/slvt_share.tcl``. A
placed database has no signal routing, so its signal layers cannot be
checked, and the script fails until a routed database exists.

The fault run (``targets-fault``) moves ``u_lane3`` 0.54 um east in a
scratch copy of the top, which widens its channel to 12.528 um.

Results
-------

We ran the checks on the routed partition of run 7 and the routed top of
run 12 (``runs/09_top_closure.rst``), with the netlists and extracted
parasitics of each level's sign-off run, in the end-to-end ``make signoff``
from a clean checkout. The fault runs were made earlier, on the placed
databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Scan shift
     - pass
     - 12 top chains (2,515 shift cycles) and 2 partition chains (2,150)
   * - Flat timing, func SS
     - fail
     - setup -8.2 ps at five drain endpoints, hold +15.2 ps
   * - Flat timing, func FF
     - fail
     - setup +174.4 ps, hold -19.4 ps at registers that capture inputs
   * - Flat timing, shift SS
     - pass
     - setup +79.8 ps, hold +35.7 ps
   * - Flat timing, shift FF
     - fail
     - setup +374.4 ps, hold -8.5 ps
   * - Targets
     - fail
     - cells as placed only
   * - ECO reserves
     - pass
     - compaction pick 158.6 ps, multiply stage 2 189.6 ps, against 140 ps

The partitions' registers arrive within 28.2 ps of the top's mean arrival
at SS and 17.9 ps at FF (limit 30 ps), so the top's tree meets the
partitions' insertion delay as the views give it.

The targets as measured:

.. list-table::
   :header-rows: 1

   * - Target
     - ``siu_lane``
     - ``siu_top``
   * - Cells as placed (plan)
     - 36,256 (27,000)
     - 31,004 (18,000)
   * - Starting utilization
     - 51.4%
     -
   * - Outline
     - 84.132 x 146.34 um, 1:1.739
     - 410.4 x 205.2 um, 2:1, long edge south
   * - Channels
     -
     - 11.772 um, no cells
   * - SLVT share
     - 11.3%
     - 4.1%
   * - Top layer of signals, supply and pins
     - M6
     - M7
