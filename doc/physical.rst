Physical design
===============

Pyrolusite-SIU is built in two levels on the ASAP7 PDK. The partition
``siu_lane`` is placed and hardened once and used four times as
``u_lane0`` to ``u_lane3`` under the top level ``siu_top``. Both levels run
through OpenROAD-flow-scripts, driven from the root ``Makefile``, with the
block settings in ``flow/<level>/config.mk`` and the block scripts beside it.
Every placement decision is made by a script that finds its objects by
query: macros by master name, partitions by instance name and pins by port
name patterns.

Partition floorplan
-------------------

The partition is a rectangle of 84.132 x 146.34 um (core 81.972 x 144.18 um,
1.08 um margin) routed on M1 to M6. Data enters on the south edge, runs north
through the gradient RAM read, the plane evaluation and the reciprocal, and
comes back south through the final multiplies to the result buffer, whose
outputs leave again on the south edge.

We sized the outline from a synthesis of the full RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 30,812 (3,720 flops, 22 clock gates)
   * - Standard cell area after synthesis
     - 3,885 um2
   * - Scan flop swap (3,720 x 0.073 um2)
     - +271 um2
   * - ``fakeram7_64x256`` (33.25 x 46.80 um)
     - 1,556 um2
   * - Two ``fakeregfile_32x46`` (6.08 x 16.80 um)
     - 204 um2
   * - Core area at 50% starting utilization
     - 11,832 um2

The aspect ratio follows from the top level. Four partitions, three 12 um
channels and a 40 um strip form a 2:1 top only if the partition height is
``2 W - 22 um`` for a partition width ``W``. With the core area above this
gives 84.132 um wide (1,558 sites) and 146.34 um high (542 rows), 1.74:1,
and a core of 11,819 um2. The starting utilization measured after tapcells
and tie cells is given under Status below. If the synthesized area moves by
more than a few percent before the floorplan is frozen, the outline is
derived again the same way, and the die and core areas in both
``config.mk`` files change together.

Macros are placed by ``flow/siu_lane/floorplan.tcl``:

* The gradient RAM stands against the east edge at the top of the north
  half, so its pins (all on its west edge, M4) face the logic. It is
  mirrored in y (MX), because on that row R0 would leave every pin halfway
  between two M4 tracks.
* The two result register files stand against the east edge, stacked, in
  R0 with their pins facing west. The lower one starts at least 10.8 um
  above the core edge, which leaves room for the result output registers
  next to the ``res_`` pins.
* Every memory's pins lie on the M4 tracks. The pins are 24 nm squares, 48
  or 96 nm apart, and an off-track pin needs a stub that also takes the
  track beside it, so that along these pin edges the router runs out of
  tracks. Rows that put the pins on the tracks repeat every 2.16 um (eight
  rows), and each register file stands on the lowest such row above its
  planned place (``::siu::on_track_row``): y = 12.96 and 32.40 um. The
  routing runs that found this are in ``runs/02_lane_route.rst``.
* Rows are cut 2.16 um around each macro in x and 1.08 um in y. These
  keep-outs keep cells off the macro pins and give the router a clear M2 and
  M3 approach to the M4 pins.
* A 5.4 um band west of the RAM pin edge carries a partial blockage of 40%
  during global placement. The RAM needs 50 ps of hold on every input at
  every corner, about five hold buffers per input, and the band keeps room
  for them next to the pins after the tree is built. The blockage is removed
  before legalization (``flow/lib/pre_detail_place.tcl``), since the
  legalizer treats it as hard and would strand the row-end cells inside it.
  The check holds the placed band to at most 60% of its area.

Partition pins
--------------

Every signal pin is on the south edge, on M5, in the order below from west
to east. Each group takes a stretch of the edge in proportion to its pin
count, and its pins are spread evenly over that stretch, one to an M5 track
and in bit order. The control group is centred so that ``clk`` sits at the
middle of the edge, and the ``grd_`` bus is split around it. The pins are
placed by ``::siu::place_edge_groups`` in ``flow/lib/floorplan.tcl`` from the
groups listed in ``flow/siu_lane/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - Issue
     - ``iss_*``
     - 125
   * - Gradient, low half
     - ``grd_valid``, ``grd_slot``, ``grd_data[95:0]``
     - 103
   * - Control
     - ``rst_n``, ``cfg_round``, ``scan_in``, ``scan_en``, ``clk``, ``test_mode``, ``scan_out``
     - 9
   * - Gradient, high half
     - ``grd_data[191:96]``
     - 96
   * - Results
     - ``res_*`` (``res_pop`` included)
     - 78

Partition port budgets
----------------------

Every partition port is registered on both sides, so each budget covers one
flop, one buffer and a short wire outside the partition. The port delays of
``constraints/siu_lane_func.sdc`` count from the mean clock arrival at the
partition registers, like those of the top. We derived them from the
slow-corner LVT scan flop (``SDFHx2``) at 20 to 40 ps of clock slew and a few
fF of load:

.. list-table::
   :header-rows: 1

   * - Term
     - Input (ps)
     - Output (ps)
   * - Top flop clock to output
     - 80
     -
   * - Port buffer and wire across the channel (10 um)
     - 30
     - 30
   * - Top flop setup
     -
     - 35
   * - Residual skew between top and partition registers
     - 30
     - 30
   * - Margin
     - 20
     - 65
   * - Port delay in the SDC
     - 160
     - 160

The rest of the period (941 - 160 - 28 ps of uncertainty) is left for the
wire from the pin to the partition flop, which stands next to the pin. The
test inputs and ``scan_out`` come straight from top ports and get 300 ps.
``rst_n`` of the partition comes from a retiming flop of the top and is
timed like any other registered input.

Synthesis merges the top flops of a bit that several partitions take.
``cfg_round`` leaves one flop and one inverter for all four partitions, and
``grd_valid`` and the partitions' reset reach lanes 1 to 3 and lanes 2 and 3
from one buffer each. Such a net runs up to 290 um, against the budget's
short wire. The
top times each partition by its Liberty view, whose setup constraint does
not grow with the input slew, so the top's own timing does not see what
that slew costs inside the partition. The revised top therefore buffers
every partition input of such a net (Routed ECO), and flat timing checks
both tops across the boundary. In the base partitions ``cfg_round`` has no
load, and flat timing of the base top passes on the other two nets.

Top floorplan
-------------

Synthesis of the top gave 25,289 instances: 25,280 standard cells (7,404
flops and 60 clock gates), the five register files and the four partitions.
Its own cell area is about 3,640 um2, 4,180 um2 after the scan swap, so the
outline is set by the partition row and by the routes across the strip under
it, not by the top logic.

The top is 380.16 x 190.08 um (72,260 um2), exactly 2:1 with the long edge
south, routed on M1 to M7. The partitions take 146.34 um of the height with
the core margins, which leaves a strip of 41.58 um under them.

* The partitions stand in one row against the north edge of the core, R0
  with pins facing south, ``u_lane0`` west to ``u_lane3`` east, centred in
  the width.
* They stand on multiples of 0.432 um, the common step of the 0.054 um
  sites and the 0.048 um M5 tracks, so that every partition pin lies on an
  M5 track of the top. Equal channels then come to 11.772 um (218 sites).
  With the partitions off that step, every pin lay 6 or 18 nm off the
  tracks and pin access found no access point for ``cfg_round`` on any
  partition (DRT-0073).
* The rows above the strip are removed, so the channels and the slivers at
  both ends of the row stay plain and all top logic is placed in the strip.
  The strip's top is read from the placed partitions (``::siu::strip_top``),
  by the floorplan, the partitions' clock feeds and the floorplan check.
* The five ``fakeregfile_64x64`` stand upright in two groups at the ends of
  the strip, where the fewest routes cross it (next section): the order
  counts and the sample order (files 4 and 3) at the west end, 10.8 um in
  from the edge for the AHB-Lite slave, and the i, j and w origins (files
  0, 1 and 2) against the east edge. In a group, mirrored files face each
  other across an 8.64 um pin channel, and the east group's single file
  faces the logic. Orientations run MY, R0 in the west and R0, MY, R0 in
  the east. Both groups stand on the nearest row below 6.48 um under the
  partitions that puts their pins on the M4 tracks (y = 6.48 to 34.48 um).
* The registers that drive a partition pin or capture one (transport,
  reset retiming, configuration and return registers, 401 for each
  partition) are moved after global placement under the pin that they
  serve, into the eight rows below the partition's halo, and their clock
  gates to the registers' mean (``flow/lib/pin_registers.tcl``). Each has one
  wire on either side, and global placement had left twelve transport
  registers of lane 3 near the crossbar, 130 um from their clock leaf and
  200 um from their pin (top run 10).

Routes across the strip
~~~~~~~~~~~~~~~~~~~~~~~

Every route between the top's units, and between them and the partitions,
runs east or west along the strip, so we size the strip by the routes that
cross each vertical cut of it. The routes are counted from the RTL's nets,
one per bit, between the planned places of their ends. The partition pins
lie at fixed offsets in each partition (``iss_`` in its west 23 um, ``grd_``
in the middle, ``res_`` in its east 18 um), and the south pins are placed
as described under Top pins.

.. list-table::
   :header-rows: 1

   * - Routes
     - Bits
     - From x (um)
     - To x (um)
   * - ``grd_*`` trunk, setup buffer to the four partitions
     - 199
     - 48 (lane 0)
     - 336 (lane 3)
   * - Crossbar to ``iss_*`` of lanes 0, 1, 2 and 3
     - 125 each
     - 16, 112
     - 168 (crossbar), 207, 303
   * - ``res_*`` of lanes 0 to 3 to the drain
     - 78 each
     - 77, 173, 269
     - 296 (drain), 365
   * - Configuration snapshot to the shadow and crossbar
     - 129
     - 5
     - 168
   * - Queue writes and reads of files 4 and 3, to the west end
     - 84 and 69
     - 24
     - 150
   * - Queue writes and reads of files 0, 1 and 2, to the east end
     - 110 and 110
     - 165
     - 360
   * - Queue addresses and enables, to both ends
     - 14 each way
     - 24
     - 360
   * - Setup fence, control
     - 18
     - 5 to 64
     - 168 to 375

The queue counts its 194 written and 179 read bits, not the 640 data pins
of the five files: bits that are written as constants or never read
(pixel bases, unused fields) have no route.

Across a cut, the strip offers its horizontal tracks: M2 six per 0.27 um row
(the seventh lies under the rail), M4 one per 0.048 um and M6 one per
0.064 um less 13% under the supply straps. The global router keeps 75% of
each layer (layer adjustment 0.25). An upright register file blocks M1 to
M4 over 28 um of the strip's height, and M6 passes over it.

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Routes
     - Free tracks
     - Share
   * - 25 to 35 (west files)
     - 429
     - 862
     - 50%
   * - 60 (under lane 0)
     - 628
     - 1,767
     - 36%
   * - 120 (quad pins)
     - 841
     - 1,767
     - 48%
   * - 167 (crossbar, the busiest)
     - 908
     - 1,767
     - 51%
   * - 200
     - 847
     - 1,767
     - 48%
   * - 280 (under lane 2)
     - 800
     - 1,767
     - 45%
   * - 345 to 355 (east files)
     - 396
     - 862
     - 46%

Under the quad pins, where the queue's data would stay local, an upright
file column has 862 free tracks against about 800 routes (93%). The same
count calibrates against the earlier outlines, whose files stood upright in
one row at the west end of the strip. There the cut beside the row carried
the queue both ways (373), the trunk, lane 0's crossbar bits and the
snapshot, about 836 routes. On the first outline's 39.42 um strip that is
836 on 771 free tracks (108%), and global routing overflowed by 5,318 gcell
edges, all beside the row. On release 1.0's 56.7 um strip it is 836 on
1,504 (56%), which routed. Split between the two ends, each group's
columns carry under half of what they offer, and the queue's 373 routes
cross the middle of the strip at full height.

Turned files (R90, 8.36 um of the strip's height each) would leave 1,497
free tracks at every cut and keep the queue under the quad pins, at 54%.
Top run 16 built them and routed globally without overflow, but detailed
routing could not reach their pins (``runs/16_top_outline.rst``). A turned
file's 210 pins lie 96 nm apart along M4, and each pin's via to M5 needs
an M4 patch of about 83 nm for M4's minimum area, which comes within
12 nm of its neighbours' patches. All 4,137 markers left after five
iterations lay on the files' pin edges.

The partition row fixes the width. Four partitions and three 11.772 um
channels take 371.844 um, so the smallest 2:1 outline on the row grid is
374.22 x 187.11 um, with a 38.61 um strip. There an upright file column
offers 716 free tracks, and the west group's 429 routes fill 60% of it. We
take 380.16 x 190.08 um, within the specification's goal, which keeps the
file columns near half full and gives the strip 8% more rows for the same
logic. Static drop on VSS was 0.92% of the top's 1.0% in release 1.0, with
the same logic spread over 1.4 times the rows.

Release 1.0 was 410.4 x 205.2 um (84,214 um2), with the files in one row
at the west end of the strip, and the outline had been grown from
375.84 x 187.92 um until the routes beside the row fit.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Order (west to east, or south to north)
   * - South
     - ``s_*``, ``q_*``, ``clk`` and ``rst_n``, ``o_valid`` and ``o_ready``,
       then ``o_data`` lane 0 (bits 75 to 0) to lane 3 (bits 303 to 228)
   * - West
     - ``hclk`` and ``hresetn``, ``ahb_*``, ``scan_en`` and ``test_mode``,
       ``scan_in``, ``scan_out``

South pins share the whole edge in proportion to their counts, on M5. The
setup packets arrive at x = 2 to 124 um, under lane 0 and the west of
lane 1, the quads at 124 to 211 um, and the output lanes at 214 to 378 um,
under lanes 2 and 3. West pins lie within
the strip's height, on M4.

Top constraints
---------------

The top's port delays count from the mean clock arrival of their clock, with
minimum delays of zero. The specification gives the budgets of the data
ports. It gives none for the ready signals, so we took those of the opposite
direction on the same spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``q_valid``, ``q_data``
     - ``clk``
     - 425 in
   * - ``s_valid``, ``s_data``
     - ``clk``
     - 375 in
   * - ``o_valid``, ``o_data``
     - ``clk``
     - 515 out
   * - ``q_ready``, ``s_ready`` (assumed)
     - ``clk``
     - 515 out
   * - ``o_ready`` (assumed)
     - ``clk``
     - 425 in
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 940 in and out
   * - ``scan_en``
     - both
     - 300 in
   * - ``scan_in``, ``scan_out`` (chain 0 on ``hclk``)
     - ``clk``
     - 300 in and out

``rst_n`` is bounded to 941 ps by ``set_max_delay -ignore_clock_latency``
with no hold check, and so is every path between ``clk`` and ``hclk``. In
functional mode ``test_mode`` is held low by case analysis. In shift mode
both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are held high, and
every port gets 2 ns.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - Rails, 0.018 um on the 0.54 um row pitch
     - Rails in the strip
   * - M5
     - Straps 0.12 um, 5.4 um pitch
     - Straps in the strip
   * - M6
     - Straps 0.288 um, 5.4 um pitch, block pins
     - Straps in the strip
   * - M7
     -
     - Straps 0.544 um, 5.328 um pitch, over everything, top pins
   * - Macros
     - M4 pins joined to the M5 straps, result files with M5 pairs of their own every 1.35 um
     - Register files with M5 pairs of their own every 1.35 um, partitions joined M6 to M7

The M6 to M7 connections use a cut pitch of 0.34 x 0.08 um, because pdngen's
default V6 arrays space their cuts 34 nm apart where the rules ask for 45.
The static drop is shared 2.0% for the partition and 1.0% for the top, and
is judged at sign-off.

Two parts of the top's drop were found in top run 10, which read 2.86%:

* The sign-off analysis feeds each partition's current in at one node near
  the partition's centre. The drop there grew with the distance from that
  node to the nearest VDD strap on M7: 3.6 mV at 0.4 um (lane 2) to 8.3 mV
  at 3.0 um (lane 0), against the top's 7 mV. The partitions stand
  95.904 um apart, so the M7 pitch is that distance over nine, 10.656 um,
  and a VSS and VDD pair is centred on every partition
  (``::siu::partition_strap_pitch``).
* The register files drew their 2 mW through the one M5 pair of the core
  grid that crosses each 8.36 um file, and their supply pins read 20 mV.
  Each file now has M5 pairs of its own every 1.35 um, at least 0.6 um
  clear of its pin edge on either side, so that mirrored files are served
  alike.

After both changes top run 12 read 1.28% on VDD, with its peak at register
file 4. The M7 VDD straps passed either side of that file (61.6 and 72.2 um,
the file spans 63.7 to 72.1 um), and its current ran along M6 to them. The
M7 pitch is therefore halved to 5.328 um, the partitions' distance over 18,
which keeps a pair centred on every partition. M7 carried 0.24% of the
signal demand at global routing, so the straps cost no routing.

The M5 straps keep clear of the macro pin edges. The memories' signal pins
are 24 nm squares off the routing grid, and where a strap lies over a row of
them the router has no via up from those pins. With the first offset
(0.3 um) a VSS strap covered the pin edge of both result register files,
and detailed routing stopped on four of their nets (``runs/02_lane_route.rst``).
``::siu::strap_offset`` in ``flow/lib/pdn.tcl`` now picks the offset, on the
M5 track step, that keeps each VSS and VDD pair farthest from every macro
pin edge. It gives 2.784 um in the partition (pairs 2.45 um from the pins)
and is used the same way for the top's register files.

The strip's rails stop 1.08 um from each register file, so the rails beside
a file are fed from one end only. With the files in two groups the regular
pairs stood 5.24 um from the rail ends beside file 3 and 4.72 um beside file
4, and in top run 18 the drop estimate at global routing read 17.0 mV on
VDD and 13.7 mV on VSS at the sample-order logic placed against file 3,
against about 6 mV elsewhere. ``::siu::rail_end_offsets`` adds one M5 pair
0.5 um outside the halo wherever the rails on a file's side without pins end
more than 2 um from the regular grid, and the estimate then read 6.1 mV on
both rails. Pin sides are left to the router. At 0.2 um from the halo the
extra VSS strap came within the spacing rule of a regular pair that the
halo cuts off, and pdngen trimmed it off the end rail (9.9 mV on that rail).

Clock plan
----------

Each level builds its own tree with the stock tree builder, against M5 wire
parasitics (``set_wire_rc -clock -layer M5``), since the platform's default
clock estimate of 51 ohm/um is far above M5's 19. The clock pins of the RAM
and register files are taken off the clock net before the tree is built and
joined to the nearest register leaf afterwards, so the memories are clocked
with their flops rather than on an early tree of their own. After the tree,
``flow/lib/post_cts.tcl`` reads the SDC again with ``clock_tree_built`` set,
so that the port delays count from the built tree, and then repairs setup
and hold with a hold margin of 10 ps. The margin covers the 4 to 6 ps by
which hold inside a partition reads worse in flat timing than alone.

Most hold buffers of the partition sit on the scan paths from one flop's
output to the next flop's scan input. Those paths are timed in functional
mode too, since the scan flops' Liberty checks the scan input whatever the
enable.

The functional constraints hold ``scan_en`` low by case analysis, and the
flow reads its own copy of them (``constraints/<level>_flow.sdc``) in which
the enable is free. Held constant, the enable gets no port buffer and no
repair, and reached placement unbuffered on 3,810 partition and 7,468 top
pins. The partition's flow times the enable at the core clock. The top's
flow takes it out of timing as well, because from the top's 544 ps mean
arrival its paths ran into the 941 ps bound on the crossing into ``hclk``,
and hold repair spent 6,000 buffers on its pins. Sign-off holds it by case
analysis in both modes, so neither copy changes what is signed off.

Hold at the top's input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's minimum delay counts from the clock arrival at the reference
register that ``at_mean_arrival`` picks, and the timer gives that clock path
no reconvergence credit against the capturing register's. With the top's
registers about 510 ps behind the ``clk`` port, a register that takes a
port straight from its port buffer misses hold by 50 to 90 ps at SS, about
940 registers in all. ``repair_timing`` took them one at a time, stalled on
one of them and stopped at its buffer limit (RSZ-0060) after 6,000 buffers.
``::siu::delay_hold_endpoints`` (``flow/lib/hold.tcl``) runs first and puts one
``HB4xp67`` (67 ps at SS) in front of each such register input per pass,
where the input's setup slack allows it. Two passes place about 1,500 of
them, and the stock repair then closes the rest. The delay cell lies in
the platform's dont-use list, so only this step places it.

The register files' inputs are taken the same way. A file's clock comes on
a buffer of its own from the input of the nearest leaf, and at FF it
arrived about 87 ps after the ingress registers that write the file. After
global routing, repair left file 4's write data at -65 ps, and sign-off
read -16.1 ps at FF on six of its pins (top run 10).

The port registers are clocked up to 70 ps after the mean arrival that the
input delays count from, and their hold read 26 ps worse at FF on the routed
top than on the tree's placement estimate (top run 12). The delay cells at
input ports therefore aim at 30 ps of hold, against 10 ps for the stock
repair. The register files' write pins lost about as much in top run 14
(-21.1 ps routed from a 10 ps margin, at file 2's write data) and aim at
30 ps as well since top run 15. The routed ECO takes what is left.

Leaf balance at the top
~~~~~~~~~~~~~~~~~~~~~~~

At the top nearly every register sits behind one of 60 clock gates, and the
tree builder balances the gates' inputs on a tree of their own without the
subtrees below them. The top's registers arrived from 310 to 406 ps at SS,
and hold repair after the tree met over 3,400 failing endpoints.
``::siu::balance_leaves`` (``flow/lib/clock.tcl``) runs after the tree, once
the memories are joined and before the partitions' pins are:

* The target is the 95th percentile of the leaf means. Leaves more than
  20 ps earlier take delay buffers in front of their driving buffer or gate.
* Each pass puts one buffer in front of up to four early drivers that share
  an input net and lie within 15 um of each other, sized with their number
  (``BUFx2`` for one up to ``BUFx8`` for four), so that siblings share one
  chain and a step stays near 20 ps.
* Passes end when no leaf is early. Each pass is printed as ``FLW-0937``.

The buffers are created and connected with odb calls. Tree cell names carry
escaped brackets, which ``get_pins`` reads as a pattern, and an earlier
version that found its pins that way left some leaves untouched.

Sparse registers and the memories' leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers at the partition pins are moved under their pins after global
placement, and the tree builder then hung a few of them, far apart, on one
leaf buffer. In top run 12 one leaf spanned 160 um under lanes 2 and 3, and
three of its clock pins read 130 ps of slew at TT against 60 ps. After the
tree, ``::siu::rehome_far_sinks`` moves every register that lies more than
40 um from its leaf buffer to the nearest leaf buffer of the same tree, where
that one is nearer. The tree is told from the leaf buffer's name
(``clkbuf_leaf_11_clk_regs`` belongs to ``clk_regs``), because the leaves of
a clock's gates share its root but stand a gated subtree earlier. The first
version of the step took any leaf of the same root, and registers moved
onto gate leaves.

A register with no leaf of its tree within the 40 um gets repeaters
(``BUFx4``) on the way from its leaf, one every 40 um or less. In top run 14
a lone return FIFO register 78 um from its leaf read 86 ps of slew at TT.
The leaf balance delays such a repeater with its leaf's registers, and does
not move the leaf's registers behind a buffer of their own for it.

The register files join the nearest leaf of their clock's register tree in
the same way. Left to pick any leaf of the root, four files joined a gate
leaf in a first try of top run 14 and missed setup by 170 ps after the tree.
The files near one leaf share a feed buffer (``BUFx12``) beside that leaf,
on its input net, and each file has a ``BUFx12`` of its own at its clock
pins. In top run 14 the files' own buffers hung straight on that input net,
whose wire then reached 40 um further west. The leaves at its far end read
257 ps of slew at their inputs, and 17 setup port registers on them were
clocked 64 ps after the mean arrival, against the specification's 47 ps. The
memories are joined before the leaf balance, so that the balance sees their
load, while the partitions' pins stay off the tree until their own feeds are
built. Hung on leaves in between, they had made the balance move four
leaves' registers behind buffers of their own, 47 ps later.

A memory's clock buffer draws more current than any other cell of the
strip (53 uA), and in top run 14 one stood 4.7 um along the rails from the
nearest M5 strap, at the end of a short rail between two files: sign-off
read 9.25 mV there. Each such buffer now stands centred on the nearest VDD
strap of M5 over a row (``::siu::nearest_strap``), and the second buffer of
a mirrored pair four rows higher, so that the two do not share one rail and
its vias.
Registers that serve several partitions, such as the merged ``grd_valid``
flop of the gradient writes, are not moved under a partition's pins, since
one moved under lane 3 drove 300 um to lane 0.

The partitions' clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's registers sit behind its ``clk`` pin by the partition's own
insertion delay, which its slow view states as ``max_clock_tree_path``
(282.5 ps for the routed partition). The top's tree must reach each
partition pin earlier by that amount, so that top and partition registers
are balanced and the 30 ps of residual skew in the partition port budgets
holds. ``::siu::balance_partitions`` (``flow/lib/clock.tcl``) does this at
the slow corner:

* The four partition pins come off the clock net before the tree is built,
  like the memories. Left on it, the tree builder hung all four on one macro
  leaf about 300 um long, with arrivals of 118 to 243 ps at the pins.
* After the tree, each pin gets a chain of ``BUFx12`` of its own from the
  clock's root net, one buffer every 50 um, up from the ``clk`` port and
  along a corridor 2 um below the partitions.
* The target arrival at a pin is the mean arrival at the top's own
  registers less the insertion delay. Where a partition still lands late,
  buffers at the root of the top's own tree delay every top register alike.
  Those buffers lie on the common path of every top register pair, so they
  cost no slack inside the top, and the port budgets follow the mean
  arrival.
* A partition that is then early takes ``BUFx4`` delay buffers in front of
  its pin while each brings it nearer the target.

Each step and the residual skew of each pin are printed in the tree log
(``FLW-0933`` and ``FLW-0934``).

Routed ECO
----------

The last misses of a routed level are fixed on its routed database, and
the two functional ECOs use the same stage (``flow/lib/route_eco.tcl``,
helpers in ``flow/lib/eco.tcl``). Its inputs are a database, its extracted
parasitics, a list of Tcl files with netlist edits (empty for closure) and
the repairs to make. The stage runs in a flow variant of its own, and the
flow's final report and GDS steps then run on its result. For the top,
``make top-final`` runs it on the routed top (variant ``closure``), and the
signed-off top is that variant's.

The stage works in this order:

* The database is timed on its extraction with the flow's constraints.
* Fillers come out, every cell is recorded, and incremental global routing
  takes its snapshot.
* Netlist edits are applied.
* Flavour swaps, here only when there are no edits. On every failing hold
  path the cell with the most setup slack (at least 40 ps) moves to the
  next slower flavour, and on every failing setup path each cell whose hold
  slack allows moves to a faster one. The kit's flavours share footprint and
  pins, so no wire changes. Registers and clock tree cells keep theirs.
* Delay cells (``BUFx2``) for hold misses that remain below 3 ps. Each goes
  in front of the input pin on the hold path nearest the endpoint whose
  setup slack allows it, and comes out again when that pin's setup slack
  falls under 10 ps.
* Buffers for slew, where the repairs ask for them (the revised top's
  second pass). Each net with a load pin over its slew limit on the start's
  extraction takes one ``BUFx6f`` at its driver, which then drives the
  loads. The edit reuses gates of the base where they stand, so some of its
  nets run far, and the revised top's first routed build had 27 pins on
  five nets 0.1 to 75 ps over the 320 ps limit at SS.
* Buffers at partition inputs, where the repairs ask for them (the
  revised top's first pass). A net that drives inputs of two or more
  partitions takes one ``BUFx6f`` at each of those partitions, chained in
  order of distance from the driver, so that each buffer drives its
  partition's pins and the wire to the next (section Partition port
  budgets). On the revised top this gives 11 buffers on four nets. Without
  them one INVx5 drove ``cfg_round`` over 290 um and 96 fF, and flat timing
  read 882 ps of slew at lane 3's input buffer and -32.4 ps of setup at SS.
* Gate sizing, where the repairs ask for it (the revised top's third
  pass). ``repair_timing`` gives the cells of failing setup paths a larger
  drive or a faster flavour, registers included, and then adds buffers
  where that falls short, aiming at 10 ps above zero on the start's
  extraction. On the revised top of top run 18, flavour swaps alone left
  -211.3 ps on the compaction's credit counters, whose paths start at a
  register of drive 1 with nine loads and run through gates of the edit at
  150 to 250 ps of slew.
* At the top, with edits, buffers on the edited nets
  (``::siu::eco_buffer_edits``). The edit copies the revision's synthesized
  netlist, which has no buffers, so its select nets in the compaction pick
  reach 64 to 80 loads on gates of drive 1 or 2. Each edited net with 48
  loads or more first takes one ``BUFx16f`` at the centre of its loads, and
  ``repair_design`` then fixes slew, capacitance and fanout on the edited
  nets alone, with every other net marked as not to be touched. Repair
  alone put 64 small buffers on those ten nets, which with the edit's 340
  cells passes the 400-cell budget.
* Legalization with every recorded cell of its old footprint locked, so
  that only new and resized cells move. At the top each new cell keeps a site clear on either side
  (``::siu::eco_padding``), because a new cell beside a transport flop left
  that flop's scan input without an access point in the revision's first
  try. The wires of the nets on new or moved cells and their neighbours are
  taken out and global routing routes them again.
* With edits, in the partition, the flavour swaps come now, timed on global
  routes, with the start's extraction read over them for every net that it
  names. Changed nets that keep their names therefore keep their old
  parasitics. Before legalization the swaps read -912 ps for an edit that
  read -200 ps alone, and on global routes for every net the unchanged top
  read -191 ps and took 1,244 swaps. The top revision skips this pass
  (``::siu::eco_early_swaps``), since it read -706.7 ps there and made 1,122
  swaps that its own extraction did not need.
* At the top, with edits, every signal net with guides loses its wires
  (``::siu::eco_route_all``), because a transport flop's scan input had no
  access point in three tries that took out fewer.
* Detailed routing with antenna repair. A pin without an access point
  (DRT-1231) stops the router, and the wires of nets within a wider reach
  (3 and 9 um, then every signal net) are taken out before it starts again.
* Fillers go back in, and the result is extracted and timed again.

With edits, a second run of the stage without edits swaps flavours on the
first run's own extraction (``make lane-eco-swaps``, ``make top-eco-swaps``),
and at the top a third sizes gates on the second's (``make top-eco-sizes``)
and a fourth puts delay cells on the hold misses that follow
(``make top-eco-hold``). The signal nets routed again beside the clock
wires add to their capacitance, so on the revised top of top run 18 two
scan paths that the base held at under 2 ps at FF missed by up to 1.9 ps.
The revised top is timed with ``constraints/siu_top_eco_flow.sdc``, which
takes the base flow's 801 ps bound off the compaction window's paths,
since ECO 1 uses that reserve.
In the revised partition the first run ended at -52.2 ps on the rounding
increment, and 43 swaps brought it to +4.4 ps in the flow's extraction.

Run 13 stopped on an overlapping cell (DPL-0033) because the fillers were
still in place when new cells were legalized. A trial of the stage on top
run 12 with 347 delay cells (then ``HB4xp67``) routed with no markers after
five passes in 54 minutes on three threads, placed every cell legally and
held its 5 ps of hold on the new extraction (``runs/10_top_closure.rst``).

Scan
----

Synthesis maps plain flops only (``DFFHQx4``, which has no scan twin, is
excluded). ``flow/lib/scan_swap.tcl`` swaps every ``DFFHQN`` for the ``SDFH``
of the same drive and Vt before the floorplan is sized, and ties every scan
enable to ``scan_en``. ``flow/lib/scan_stitch.tcl`` stitches the chains after
global placement. Each clock's flops are cut into stripes by x, one per
chain, and each stripe is walked north along its west half and back south
along its east half, one 2.16 um band at a time. A chain that would end on a
synchronizer's first stage is reordered.

At the top, each half stripe is walked clock gate by clock gate
(``::siu::scan_by_gate``): the flops behind one gate in band order, and the
gates in the order of their mean row. A scan path between two gates sees the
derate on both gated branches of a 500 ps tree, and with chains stitched by
location alone hold repair after the tree met 5,304 failing endpoints, most
of them scan inputs. Stitched by gate it met 1,295.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
   * - Partition
     - 0 and 1 (``scan_in[1:0]``, ``scan_out[1:0]``)
     - ``clk``
   * - Top
     - 0
     - ``hclk``
   * - Top
     - 1 to 3
     - ``clk``
   * - Top
     - 4 to 11, through the partitions
     - ``clk``

``SDFH`` has only an inverted output, so each chain inverts at every flop.

Flow settings
-------------

Synthesis
   Flat at the partition, with the partition a black box at the top. The
   top leaves ``rtl/siu_lane.sv`` out and takes the partition's ports from
   its Liberty view, because the SystemVerilog front end otherwise turns the
   partition's generate loops into parameters of the black box. It also
   reads the partition's memory views, since the front end parses the
   partition's other sources. Slow corner (``CORNER = WC``), no adder map and ``-noabc`` before the
   final mapping, and Vt flavours LVT, RVT and SLVT, with LVT first so that
   flops and clock buffers are LVT. The clock gates in the RTL are kept.

Cells
   ``DONT_USE_CELLS`` is given on make's command line, because the
   platform's list bars the scan flops and clock gates. It keeps the
   platform's bar on the ``x1p`` and ``xp`` cells and adds ``DFFHQx4``.

Corners
   Every OpenROAD step reads the slow and fast corners (``CORNERS = WC
   BC``), with the memories' typical views in both.

Floorplan
   Fixed die and core areas from the derivation above, macros and pins from
   the floorplan script, a timing repair at the floorplan with wire-load
   estimates, and tapcells with the macro keep-outs.

Placement
   Timing- and routability-driven global placement at a target density of
   0.62 in the partition and 0.55 at the top, port buffers on every
   switching port, and the scan chains stitched after global placement.
   After legalization one setup repair pass (``flow/lib/post_detail_place.tcl``)
   rebuffers the scan enable, which reaches over 7,000 pins at the top, and
   sizes the worst paths.

Clock tree
   Stock tree builder with sink clustering, repair after the tree in
   ``POST_CTS_TCL`` (``SKIP_CTS_REPAIR_TIMING = 1``), setup margin 0 and
   hold margin 10 ps, as described under Clock plan.

Global routing
   Stock layer adjustment of the platform (0.25 on every layer), clock nets
   on M4 and up. The stage repairs slew, capacitance, setup and hold again on
   global-route parasitics. It stops on any overflow, and its congestion
   report and timing are read before detailed routing starts.

Detailed routing and finishing
   Stock detailed routing with up to 64 iterations, then the antenna passes,
   which find nothing because the ASAP7 technology LEF has no antenna rules.
   Filler and decap cells of the three Vt flavours fill every row. The
   final report writes the database and the DEF before it extracts the
   parasitics, and the GDS merge allows the memories, which ship no layout
   (``GDS_ALLOW_EMPTY = fake.*``).

Timing after routing
   ``flow/lib/corner_timing.tcl`` times the routed database in one session
   for each mode and corner, on the extracted SPEF, with the committed SDC of
   the mode read after the SPEF. The first line of each report
   (``6_timing_<mode>_<corner>.rpt``) gives setup and hold slack, the counts
   of slew, capacitance and fanout violations, and the mean clock latency.

Partition view
   The top reads the partition's abstract LEF and a Liberty view per
   corner, one corner per session (``flow/lib/abstract.tcl``). The views are
   written from an SDC without its ``set_driving_cell`` lines, because
   ``write_timing_model`` counts an input's driving cell into every arc and
   the top would read hold from the partition too kindly. CI writes them
   from the placed partition with ideal clocks. ``lane-final`` writes them
   again from the routed partition with its extracted parasitics and built
   tree, and those are the views that the routed top uses.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``lane-synth``, ``lane-floorplan``, ``lane-place``
     - ``build/siu_lane/synth.v``, ``build/siu_lane/placed.odb``
   * - ``lane-check``
     - floorplan check and SLVT share of the placed partition
   * - ``lane-abstract``
     - ``siu_lane.lef`` and ``siu_lane_WC.lib``, ``_BC`` and ``_TC``, in
       ``build/flow/results/asap7/siu_lane/base``
   * - ``ci-flow``
     - ``lane-place`` and ``lane-check``
   * - ``top-synth``, ``top-floorplan``, ``top-place``, ``top-check``
     - the same for the top, in ``build/siu_top``
   * - ``lane-cts``, ``lane-grt``, ``lane-route``
     - ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` of the partition
   * - ``lane-final``
     - the routed partition: ``build/siu_lane/final.odb``, ``final.gds``,
       ``final.def``, ``final.png``, ``synth.v``, and the views
       ``siu_lane.lef`` and ``siu_lane_WC.lib``, ``_TC`` and ``_BC``
   * - ``lane-timing``, ``lane-views``
     - the corner timing reports and the routed views alone
   * - ``top-cts``, ``top-grt``, ``top-route``, ``top-final``, ``top-timing``
     - the same for the top; ``top-final`` runs ``lane-final`` first
   * - ``all``
     - ``lane-final`` and ``top-final``
   * - ``images``
     - ``build/siu_lane/placed.png`` and ``build/siu_top/placed.png``

Every stage leaves its database in ``build/flow/results/asap7/<level>/base``
(``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``, ``6_final.odb``), and ORFS skips a stage whose database is
newer than its inputs, so each target restarts from the last current
database. A change of the RTL, a library view or a stage's script makes
the stages after it run again. The thread count is fixed at 6, and at 12
for the revised top's routed ECO passes (``TOP_ECO_CORES``), which in
``make signoff`` run alone once the base top's sign-off has ended. A run
repeats exactly only at its own thread count, since detailed routing
splits its work by thread.

A long run can be pinned to a copy of the RTL with ``RTL_DIR``, for example
``make lane-final RTL_DIR=build/flow/rtl_run2``. Edits in ``rtl/`` during
the run then wait for the next run instead of restarting this one from
synthesis.

Checks
------

``make lane-check`` and ``make top-check`` run ``scripts/check_floorplan.tcl``
on the placed database and ``scripts/slvt_share.tcl`` on the same database.
The floorplan check fails on any of these:

* outline aspect, long edge, starting and placed utilization;
* a macro that is not fixed, outside the core, off the site grid,
  overlapping, in the wrong orientation, off its edge or out of its region;
* a channel wider than 12 um or partitions out of order;
* a cell inside a macro keep-out, or the hold buffer band beside the RAM
  pins more than 60% full;
* a pin on the wrong edge, out of group order, on a layer not allowed, or
  ``clk`` away from the middle of the partition edge;
* a routing layer setting other than the level's top layer, a supply wire
  above it, or supply pins on another layer;
* an unconnected supply pin, a grid that fails ``check_power_grid``, or an
  illegal placement;
* a scan flop off a chain, a chain that does not reach its port or ends on
  a synchronizer's first stage;
* an SDC name that matches nothing, or any finding of ``check_setup``
  (unconstrained endpoints, unclocked registers, loops).

Status at placement
-------------------

This section keeps the first placement of both levels, before the top's
outline grew and the partition's final adder changed. The routed levels are
recorded in ``runs/07_lane_kept_adder.rst`` and ``runs/08_top_route.rst``.

Both levels were run from synthesis through detailed placement on the full
RTL, followed by the checks above and an early sign-off run on each placed
database. Timing is at the slow corner with ideal clocks, placement
parasitics, the SDC of functional mode, 5% derates and the setup
uncertainty. The top's figures rest on the partition's views written from
the placed partition, and the memories have typical views only, so every
figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``siu_lane``
     - ``siu_top``
   * - Cells after synthesis
     - 30,812
     - 25,289
   * - Cells placed (taps excluded)
     - 31,782
     - 26,507
   * - Outline (um)
     - 84.132 x 146.34
     - 375.84 x 187.92
   * - Starting utilization
     - 50.5%
     - 78.8% (partitions included)
   * - Placed utilization
     - 51.3%
     - 78.9%
   * - Worst setup slack
     - -5.7 ps
     - +9.3 ps
   * - Total negative setup slack
     - -11.9 ps
     - 0
   * - Worst hold slack, before the tree
     - -8.7 ps
     - -4.2 ps
   * - SLVT share (limit 25%)
     - 9.7%
     - 4.0%
   * - Scan chains
     - 2 x 1,860 flops
     - 304 (``hclk``), 3 x about 2,370 (``clk``)

The partition runs from an empty build folder through placement and the
checks in 8.2 minutes on 6 threads (``make ci-flow``), of which global
placement takes 2.3 minutes and synthesis 1.3. The top takes about 11
minutes from synthesis through its checks. Without the setup pass after
legalization the top placed at -74.9 ps, all of it on the ``scan_en``
tree; the pass brought it to +9.3 ps in 13 s.

Not run yet: clock tree synthesis of the top (the partition's had one trial
run), routing, the partition views from a routed partition, IR drop, and the
full sign-off runs. The
scan chains are stitched, but no shift simulation has been run through
them.
