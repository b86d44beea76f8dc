Pyrolusite-SIU integration notes
================================

Pyrolusite-SIU is delivered as one hard block, ``siu_top``, 380.16 x 190.08 um
and routed on M1 to M7. It holds four copies of the hardened partition
``siu_lane`` (``u_lane0`` to ``u_lane3``, 84.132 x 146.34 um, M1 to M6) in
one row along its north edge, and the top's own logic fills a strip along
the south edge. Every signal enters on the south or the west edge. The
ports, registers and resets are specified in the Pyrolusite-SIU interface
specification, and the floorplan, pins and power grid are described in the
physical design notes.

The partitions stand at y = 42.66 um, 11.772 um apart, from x = 3.888 um
(``u_lane0``) to 375.732 um (``u_lane3``), so the strip under them is
41.58 um high. The five ``fakeregfile_64x64`` of the quad queue stand
upright at y = 6.48 to 34.48 um, in two groups at the ends of the strip:

.. list-table::
   :header-rows: 1

   * - Instance (``u_quad_queue.u_queue_ram``)
     - Holds
     - Orientation
     - x (um)
   * - ``g_macro[4].u_regfile``
     - order counts
     - MY
     - 11.880 to 20.240
   * - ``g_macro[3].u_regfile``
     - sample order
     - R0
     - 28.890 to 37.250
   * - ``g_macro[0].u_regfile``
     - i origin, slot and tag
     - R0
     - 343.710 to 352.070
   * - ``g_macro[1].u_regfile``
     - j origin and setup count
     - MY
     - 352.620 to 360.980
   * - ``g_macro[2].u_regfile``
     - w origin
     - R0
     - 369.630 to 377.990

These positions and the pins below are those of top runs 17 and 18, and
so of release 1.1 (commit 4830f49). Release 1.0 (commit 012f21c) is
410.4 x 205.2 um with the files upright at the west end of the strip.

Pins
----

The pins are placed by ``flow/siu_top/floorplan.tcl`` from the groups of
``flow/siu_top/setup.tcl``. South pins lie on M5 along the whole edge and
west pins on M4 within the height of the strip. Each group takes a stretch
of its edge in proportion to its pin count, and its pins are spread evenly
over it on the layer's tracks, in bit order from the west (south edge) or
from the south (west edge). A south pin is 24 x 96 nm and the pins are 0.528 to 0.576 um
apart. A west pin is 96 x 24 nm, 0.336 to 0.384 um apart.

The counts and positions below are read from the PINS section of top run
17 (``build/siu_top/placed.def``, written by ``make top-image``), which
holds 805 pins: 803 signal pins and the two supply pins. The pins do not
move after placement. The counts per port come from::

   awk '/^PINS/,/^END PINS/' build/siu_top/placed.def |
     awk '/^ *- /{n=$2; sub(/\[.*/,"",n)} /LAYER/{l=$3}
          /FIXED|PLACED/{if(n!~/^V(DD|SS)$/) print ($5<=100 ? "south" : "west"), l, n}' |
     sort | uniq -c

.. list-table:: South edge, M5, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - x (um)
   * - Setup packets
     - ``s_ready``, ``s_valid``, ``s_data[223:0]``
     - 226
     - 2.268 to 123.852
   * - Quads
     - ``q_ready``, ``q_valid``, ``q_data[159:0]``
     - 162
     - 124.428 to 211.452
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 211.980, 212.508
   * - Output handshake
     - ``o_valid``, ``o_ready``
     - 2
     - 213.036, 213.612
   * - Output lane 0
     - ``o_data[75:0]``
     - 76
     - 214.140 to 254.652
   * - Output lane 1
     - ``o_data[151:76]``
     - 76
     - 255.228 to 295.740
   * - Output lane 2
     - ``o_data[227:152]``
     - 76
     - 296.268 to 336.828
   * - Output lane 3
     - ``o_data[303:228]``
     - 76
     - 337.356 to 377.868
   * - Total
     -
     - 696
     -

.. list-table:: West edge, M4, south to north
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - y (um)
   * - Fabric clock and reset
     - ``hclk``, ``hresetn``
     - 2
     - 3.276, 3.612
   * - AHB-Lite
     - ``ahb_*``
     - 79
     - 3.948 to 31.356
   * - Test control
     - ``scan_en``, ``test_mode``
     - 2
     - 31.692, 32.076
   * - Scan inputs
     - ``scan_in[11:0]``
     - 12
     - 32.412 to 36.252
   * - Scan outputs
     - ``scan_out[11:0]``
     - 12
     - 36.636 to 40.476
   * - Total
     -
     - 107
     -

The AHB-Lite group starts with its single-bit ports and then runs through
the buses by bit index, so bit 0 of ``ahb_haddr``, ``ahb_hrdata``,
``ahb_hsize``, ``ahb_htrans`` and ``ahb_hwdata`` come first, then bit 1 of
each, and so on. Release 1.0's top (410.4 x 205.2 um) had the same groups in the same
order, spread over its longer edges. The ECO revision keeps every pin of the base (see `ECO
revision`_).

The partition has 411 signal pins, all on its south edge on M5, from
x = 2.076 to 81.996 um, with ``clk`` at 42.252 um, next to the middle of the
edge (``build/siu_lane/final.def``, partition run 7). Its groups are listed
in the physical design notes, section Partition pins. The top places each
partition on the common step of the sites and the M5 tracks, so that every
partition pin lies on an M5 track of the top.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``, core
     - 941 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``hclk``, fabric (AHB-Lite)
     - 1876 ps
     - 10 ns
     - 55 ps
     - 8 ps

``clk`` and ``hclk`` are asynchronous. Every path between them, and every
path from ``rst_n``, is bounded to 941 ps by ``set_max_delay
-ignore_clock_latency`` and has no hold check, so the chip needs no timing
relation between the two clocks. Both levels are timed with 5% OCV (derates
0.95 and 1.05), and the memories with 0.90 and 1.10, because their views are
typical only. Setup and hold are signed off at SS, TT and FF. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` held at 1.

Every port budget counts from the mean clock arrival at the level's own
registers. The constraints take it from ``at_mean_arrival`` of the sign-off
command, which gives the register nearest the mean as ``-reference_pin``. A
chip that clocks its registers at the same time as the block's registers
(its tree reaches the ``clk`` pin earlier by the mean arrival, as the top
does for the partitions) sees the budgets as plain register-to-port times.
The means at sign-off were:

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
   * - ``siu_top``, ``clk`` (top run 12)
     - 493.3
     - 372.9
     - 305.1
   * - ``siu_top``, ``hclk`` (top run 12)
     - 195.4
     - 143.5
     - 115.2
   * - ``siu_lane``, ``clk`` (partition run 7)
     - 277.5
     - 207.0
     - 168.0

The budgets of the top in functional mode follow. Every minimum delay is
zero, inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 3 fF.
The block's share is the rest of the period, before uncertainty.

.. list-table:: Port budgets of siu_top, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Block's share (ps)
   * - ``q_valid``, ``q_data``
     - ``clk``
     - 425
     -
     - 516
   * - ``s_valid``, ``s_data``
     - ``clk``
     - 375
     -
     - 566
   * - ``o_valid``, ``o_data``
     - ``clk``
     -
     - 515
     - 426
   * - ``q_ready``, ``s_ready``
     - ``clk``
     -
     - 515
     - 426
   * - ``o_ready``
     - ``clk``
     - 425
     -
     - 516
   * - ``ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - 940
     -
     - 936
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     -
     - 940
     - 936
   * - ``scan_en``
     - ``clk`` and ``hclk``
     - 300
     -
     -
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``hclk``
     - 300
     - 300
     -
   * - ``scan_in[11:1]``, ``scan_out[11:1]``
     - ``clk``
     - 300
     - 300
     -
   * - ``rst_n``
     -
     - 941 maximum delay
     -
     -

The specification's targets budget the data ports and AHB-Lite but not the
ready signals. We budget each ready signal like the ports of the opposite
direction on the same spine (physical design notes, section Top
constraints). ``q_ready``, ``s_ready``, ``o_valid`` and ``o_data`` come from
flops, the output side through one two-way select, and ``o_ready`` only
selects between the output register and its skid register. In functional
mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so the
300 ps of ``scan_en`` is not timed at speed and ``test_mode`` has no
budget. In shift mode every port has 2000 ps in and out against its clock.

The partition's budgets are met inside the top, since every partition port
has a top flop on its far side. They are derived in the physical design
notes, section Partition port budgets.

.. list-table:: Port budgets of siu_lane
   :header-rows: 1

   * - Ports
     - Direction
     - Functional (ps)
     - Shift (ps)
   * - ``rst_n``, ``iss_*``, ``grd_*``, ``res_pop``, ``cfg_round``
     - in
     - 160
     - 2000
   * - ``res_valid``, ``res_end``, ``res_last``, ``res_tag``,
       ``res_pixel``, ``res_sample``, ``res_i``, ``res_j``
     - out
     - 160
     - 2000
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 300
     - 2000 (``scan_en`` held at 1)
   * - ``scan_out``
     - out
     - 300
     - 2000

The partition's minimum delays are zero, inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 2 fF. Its Liberty views are written
without the driving cells (see `Views`_).

Resets
------

Both resets are active low. Their minimum lengths count cycles of a running
clock (interface specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum length
     - What it does alone, at the ports
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Asserted and released asynchronously. It takes effect at the third
       rising edge of ``clk`` after it falls (the fourth inside the
       partitions) and is released three to four cycles after it rises.
       From that edge ``q_ready``, ``s_ready`` and ``o_valid`` are low, and
       every transfer accepted but not yet delivered is lost. After the
       release the core asks the fabric for a configuration transfer and
       keeps ``q_ready`` and ``s_ready`` low until it has been loaded. The
       AHB-Lite port keeps working and its registers keep their values, and
       writes made while ``rst_n`` is low are in the loaded set. The
       gradient memories are undefined, so a quad may then use only slots
       written by setup packets accepted after the reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles (7.5 ns)
     - Released synchronously to ``hclk``, as AHB-Lite requires, and timed
       as an ``hclk`` input. ``MODE`` and ``SAMPLE_POS`` return to their
       reset values, ``PENDING`` is set and a transfer in progress is
       abandoned. The slave ignores transfers while ``hresetn`` is low and
       takes one in the first cycle after it rises. The core keeps taking
       quads until it sees the fabric's transfer of the reset values, and
       then holds ``q_ready`` low for that load.

With both resets asserted, each domain behaves as above and the core
resumes once the reset values have been loaded. With ``test_mode`` high the
core reset follows ``rst_n`` directly, bypassing the synchronizer.

Power
-----

Each level has one supply pair, ``VDD`` and ``VSS``. The chip grid feeds the
top at its M7 straps, and the top joins the partitions' M6 straps from M7.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Straps
   * - ``siu_top``
     - M7, vertical, over the whole block
     - 0.544 um wide, 5.328 um pitch (the partitions' 95.904 um pitch over
       18), with a ``VSS`` and ``VDD`` pair centred on every partition
   * - ``siu_lane``
     - M6, horizontal, across the core width
     - 0.288 um wide, 5.4 um pitch, 27 of each net in partition run 7

Top run 12 still had the M7 pitch of 10.656 um, 38 straps of each net in
its DEF. The halved pitch gives 77 of each net, as counted in the routed top
of runs 14 and 15.

The specification's static drop of 3% per rail is shared between the levels,
since their drops add: 2.0% for the partition and 1.0% for the top. The
sign-off analysis runs at TT (0.7 V), where these shares are 14 mV and
7 mV. It feeds each net at the level's own supply pins, so the drop of the
chip's grid up to the M7 straps is not part of these figures and must fit
in the chip's own budget.

The sign-off command adds the specification's macro power to the Liberty
power of each memory at the workload. At the top each partition draws the
power of its own sign-off run, fed in at one node near its centre, which is
why an M7 pair is centred on every partition. The analysis therefore used:

.. list-table:: Power drawn in the static drop analysis
   :header-rows: 1

   * - Instance
     - Level
     - Specified (mW)
     - Drawn (mW)
   * - ``fakeram7_64x256``, one
     - partition
     - 4
     - 7.00
   * - ``fakeregfile_32x46``, two
     - partition
     - 2
     - 7.84 each
   * - ``fakeregfile_64x64``, five
     - top
     - 2
     - 7.85 each
   * - ``siu_lane``, four
     - top
     - its own run
     - 43.7 each

The figures are those of partition run 7 (43.7 mW in all) and top run 15
(231.2 mW with the partitions), and they rest on the memories' typical
views, so they are estimates. Partition run 7 read 0.95% of its 2.0%, and
top run 15 0.83% on ``VDD`` and 0.92% on ``VSS`` of its 1.0%
(``runs/12_top_run15.rst``).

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

Views
-----

``make handoff`` runs ``scripts/handoff.sh`` and collects the views of each
level into ``build/handoff/LEVEL``, for the levels ``siu_lane``,
``siu_top``, ``siu_lane_eco`` and ``siu_top_eco`` (``HANDOFF_LEVELS``). The
netlist and the parasitics are those of the level's sign-off run, so a
level's views can be collected only after ``signoff run`` has run whole on
it. That run empties ``build/signoff/LEVEL`` first, and a later partial run
(with ``--only``) must not come between the two. The script fails for a
level with any file missing and names the file. It does not read the
verdict, which stands in each run's ``report.json`` and in the README.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL``
     - Taken from
   * - Layout
     - ``LEVEL.gds``
     - ``build/LEVEL/final.gds``
   * - Netlist
     - ``LEVEL.v``
     - ``build/signoff/LEVEL/layout/final.v``, written by sign-off from the
       routed database
   * - Parasitics, SS, TT and FF
     - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``, the sign-off
       command's extraction
   * - Constraints, ``func`` and ``shift``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/siu_lane_MODE.sdc`` or ``siu_top_MODE.sdc``, the same
       for both revisions
   * - Abstract, partition only
     - ``LEVEL.lef``
     - ``build/LEVEL/siu_lane.lef``
   * - Timing model, partition only, WC, TC and BC
     - ``LEVEL_WC.lib``, ``_TC``, ``_BC``
     - ``build/LEVEL/siu_lane_CORNER.lib``

The partition's LEF and Liberty are written by ``flow/lib/abstract.tcl``
from the routed partition, with its extracted parasitics and built tree.
Each corner is written in an OpenROAD session of its own, because with
several corners loaded every view gets the slow clock-to-output. The views
are written from an SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` counts an input's driving cell into every arc. The
slow view states the partition's insertion delay as
``max_clock_tree_path``.

Note these points when the views are read at the chip:

* The kit's extraction rules have one process corner, so the three SPEF
  files of a level hold the same parasitics (those of partition run 7 and
  top run 12 are identical byte for byte). The corners differ in the cell
  libraries only.
* The top's GDS contains the partition's layout of the same revision,
  merged by the flow. The memories (``fakeram7_64x256``,
  ``fakeregfile_32x46`` and ``fakeregfile_64x64``) ship no layout, so no
  GDS carries their contents (``GDS_ALLOW_EMPTY``).
* The top's netlist instantiates ``siu_lane`` by name, so it is read with
  the partition's netlist and parasitics of the same revision
  (``read_spef -path u_lane<k>``), as the flat timing check does.
* Both SDC files of each level source the sign-off command's
  ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. That file must be
  present where the SDC is read, or every port delay needs a reference of
  its own.
* No abstract LEF or Liberty view of ``siu_top`` is built. The chip must
  place the block from its GDS and time it from its netlist and SPEF.

The make targets below build each level before its sign-off run. ``make
signoff`` runs them in this order, with the top and the revised partition
built side by side once the partition is done, and starts the sign-off
command on each level as soon as that level and its partition's sign-off
run are written. ``make handoff`` follows it. The revision's targets do not
depend on the base's or on ``eco-source`` in make, so they must be run in
this order by hand as well.

.. list-table::
   :header-rows: 1

   * - Order
     - Target
     - Result
   * - 1
     - ``lane-final``
     - ``build/siu_lane``: ``final.odb``, ``final.gds``, ``final.def``,
       ``synth.v`` and the views ``siu_lane.lef`` and
       ``siu_lane_WC.lib``, ``_TC`` and ``_BC`` of the routed partition
   * - 2
     - ``top-final``
     - ``build/siu_top``: ``final.odb``, ``final.gds``, ``final.def`` and
       ``synth.v``, from the routed top after its routed ECO stage (flow
       variant ``closure``). It runs ``lane-final`` first.
   * - 3
     - ``eco-source``
     - ``build/eco/source``, a copy of the sources with the four patches of
       ``eco/`` applied
   * - 4
     - ``lane-eco-final``
     - ``build/siu_lane_eco``: ``final.odb``, ``final.gds``, ``synth.v``
       and the partition views, from ``build/siu_lane/final.odb`` edited
       into the patched netlist and routed again
   * - 5
     - ``top-eco-final``
     - ``build/siu_top_eco``: ``final.odb``, ``final.gds`` and ``synth.v``,
       from ``build/siu_top/final.odb`` with ECO 1's edits, routed with the
       revised partition's views. It runs ``lane-eco-final`` first.
   * - 6
     - ``signoff run signoff/LEVEL.toml``
     - ``build/signoff/LEVEL`` for each of the four levels
   * - 7
     - ``handoff``
     - ``build/handoff/LEVEL`` for each of the four levels

ECO revision
------------

The revision carries ECO 1 (whole-pixel issue) in the top and ECO 2
(round-to-nearest-even) in the partition. Each is an edit of the base's
routed database, and each level's sign-off configuration of the revision
(``signoff/siu_lane_eco.toml``, ``signoff/siu_top_eco.toml``) includes the
base's limits and holds the items of its ``[frozen]`` table to that
database.

.. list-table:: What integration sees
   :header-rows: 1

   * - Item
     - Revision against the base
   * - Ports, pin shapes, pin edge and order
     - The same (``[frozen]`` keeps ``ports``, ``pins`` and ``pin_order``)
   * - Outline, die and core
     - The same (``outline``)
   * - Clock tree
     - The same cells, places and sinks (``clock_tree``). ECO 1 adds no
       flop. ECO 2 adds 7 flops to each partition: the input register of
       ``cfg_round`` on the leaf net of the nearest register that captures
       a port, the others on the leaf net of the nearest flop of their
       gated clock. ``[frozen]`` excepts them by name.
   * - Power grid
     - The base's. It is not named in ``[frozen]``, but the ECO stage
       routes signal nets only, and sign-off checks the grid and the
       static drop again.
   * - Clocks, port budgets, SDC
     - The same limits, port tables and constraint files as the base. Only
       the revised top's own flow times the compaction window's paths at
       the clock again (``constraints/siu_top_eco_flow.sdc``), where the
       base flow held them to 801 ps to keep ECO 1's reserve.
   * - Cells
     - At most 400 added or moved at each level (goal ``eco_cells``):
       348 added in the partition, none moved, and in the revised top
       on top run 18, 309 added (11 of them buffers at partition inputs) and 10 moved
   * - Scan
     - The same ports and chains. Each of ECO 2's flops follows its
       clock neighbour in that flop's chain, so the two chains of each
       partition, and with them chains 4 to 11 of the top, grow by 7
       flops per partition.

The behaviour changes are specified in the interface specification,
section ECO revision. Ports, registers and their reset values, handshakes,
the ordering of setup packets, the configuration transfer, resets and
latency stay those of the base.

.. list-table:: Behaviour
   :header-rows: 1

   * - Behaviour
     - Base
     - Revision
   * - Samples in one issue beat
     - The next one to four covered samples, so a beat can end inside a
       pixel
     - The most whole pixels that fit in four samples, so a beat never
       ends inside a pixel
   * - Output beat
     - The samples of one issue beat
     - The same, so every covered sample of a pixel leaves in one output
       beat
   * - Steady stream of coverage 0x7777, ``o_ready`` high
     - Four samples a beat
     - Three samples a beat (3000 samples per 1000 cycles)
   * - Steady stream of fully covered quads
     - 4000 samples per 1000 cycles
     - 4000 samples per 1000 cycles
   * - Final multiplies, ``MODE.ROUND`` clear (reset value)
     - Truncated
     - Truncated, bit for bit as in the base
   * - Final multiplies, ``MODE.ROUND`` set
     - Truncated
     - Rounded to nearest, ties to even

``MODE.ROUND`` returns to 0 with ``hresetn``, so after a fabric reset the
revision truncates until software sets the bit and commits it. After
``rst_n`` alone the core loads the programmed ``MODE`` again, rounding
included.

The revised top reads the revised partition's views from
``build/siu_lane_eco`` (``siu_lane.lef``, ``final.gds`` and
``siu_lane_WC.lib``, ``_TC`` and ``_BC``), and its sign-off checks the
levels against that partition's own sign-off run
(``build/signoff/siu_lane_eco``). Its netlist is synthesized against the
base partition's views, as the base top was. The partition keeps its
ports, but its layout and timing change, so at the chip ``siu_top_eco`` is
used only with the views of ``siu_lane_eco``.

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
     - a level's cells as placed are more than 5% from the plan, a
       partition is over 1:2 or starts more than 5 points from 50%
       utilization, the top is not 2:1 with the long edge south, a channel
       is wider than 12 um or holds cells, a level has more than 25% SLVT
       cells, or a shape lies above M6 (partition) or M7 (top)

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
copy, with the mean offset of each copy from the top. A register that
``clk`` does not reach fails the session, since it is not timed at all.

The sequential libraries are read from a copy made at run time under
``build/checks/liberty``, in which the clock gates' falling arc from ``CLK``
has no ``when`` condition. With the condition in place, OpenSTA passes no
rising edge through an ICG whose ``SE`` is held at 1, so in shift mode every
gated register would be left without a clock. The clock targets in
``make targets`` read the same copy.

The sources are the sign-off run's ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` of both levels. Until these exist,
the check writes the netlists of the newest databases and estimates their
parasitics from placement, and says so.

The fault run (``flat-timing-fault``) cuts the core period from 941 to 741 ps
in a scratch copy of the constraints. It must fail on setup by more than
150 ps.

Targets
~~~~~~~

``scripts/targets.tcl`` reads the final database of each level. It holds
the cells as placed to the plan as corrected in the design plan, section
Planned size, which gives 36,300 cells per partition and 32,600 at the top,
each within 5%. The specification's estimate (27,000 per partition and 18,000 at the top)
is printed beside them. The partition's starting utilization must lie
within 5 points of 50%. The SLVT share is measured by
``scripts/slvt_share.tcl``. A placed database has no signal routing, so its
signal layers cannot be checked, and the script fails until a routed
database exists.

The fault runs (``targets-fault``) move ``u_lane3`` 0.54 um east in a
scratch copy of the top, which widens its channel to 12.528 um, and add
2,500 unconnected buffers to a copy of the partition, which puts it 6.8%
above its plan.

Results
-------

We ran the checks on the routed partition of run 7 and the routed top of
run 15 (``runs/12_top_run15.rst``), with the netlists and extracted
parasitics of each level's sign-off run. They were run one by one, not in
an end-to-end ``make signoff``. The fault runs were made earlier.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Scan shift
     - pass
     - 12 top chains and 2 partition chains, 2,515 cycles
   * - Flat timing, func SS
     - pass
     - setup +9.5 ps, hold +20.8 ps
   * - Flat timing, func FF
     - pass
     - setup +168.4 ps, hold +5.6 ps
   * - Flat timing, shift SS
     - pass
     - setup +54.6 ps, hold +32.4 ps
   * - Flat timing, shift FF
     - pass
     - setup +365.3 ps, hold +8.0 ps
   * - Targets
     - pass
     - every target, cells as placed within 5% of the corrected plan
   * - ECO reserves
     - pass
     - compaction pick 176.6 ps, multiply stage 2 189.6 ps, against 140 ps

The partitions' registers arrive within 24.5 ps of the top's mean arrival
(limit 30 ps), so the top's tree meets the partitions' insertion delay as
the views give it.

The targets as measured:

.. list-table::
   :header-rows: 1

   * - Target
     - ``siu_lane``
     - ``siu_top``
   * - Cells as placed (plan, specification's estimate)
     - 36,256 (36,300, 27,000)
     - 32,610 (32,600, 18,000), top run 17
   * - Starting utilization
     - 51.4%
     -
   * - Outline
     - 84.132 x 146.34 um, 1:1.739
     - 380.16 x 190.08 um (72,260 um2), 2:1, long edge south
   * - Channels
     -
     - 11.772 um, no cells
   * - SLVT share
     - 11.3%
     - 3.8%
   * - Top layer of signals, supply and pins
     - M6
     - M7
