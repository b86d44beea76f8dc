Pyrolusite-SIU design plan
==========================

Pyrolusite-SIU is the sample-shading interpolation unit at the end of a
raster engine's spine. It takes quads from the rasterizer and primitive
gradients from setup, evaluates the i/w, j/w and 1/w planes at every covered
sample, inverts 1/w and returns perspective-correct FP32 barycentrics (i, j)
in pixel order. A GPU carries twelve of these units, one per raster engine.
The target is ASAP7 at 1.0625 GHz (941 ps) at SS (0.63 V, 100 C) with 5%
OCV, with hold also met at FF.

The block has two levels. ``siu_top`` holds the queue, the compaction logic,
the crossbar, the drain and the AHB-Lite configuration, and four instances
(``u_lane0`` to ``u_lane3``) of the hardened partition ``siu_lane``, which
evaluates one sample a cycle. The ports, packet formats, registers and
arithmetic are specified in ``doc/interface.rst``.

Data flow
---------

Top level, in flow order:

* **Ingress.** A skid register and the ingress register take one quad a
  cycle. The sample order (covered sample indices in pixel, then sample
  order, with the running count at each pixel boundary) is computed from
  the ingress register. Each quad also records how many setup packets were
  accepted before it.
* **Quad queue.** 64 entries in five ``fakeregfile_64x64`` register files.
  Three hold the used packet fields and the setup count, two hold the
  sample order. An empty queue is bypassed.
* **Window and compaction.** ``WINDOW_QUADS`` quads in flops behind a
  prefetch register. The one-cycle compaction loop picks the next one to
  four covered samples, advances past them and retires finished quads.
  The i-th sample of a beat goes to lane ``(seq + i) mod 4``.
* **Crossbar and transport.** Each lane's crossbar register holds its
  sample (about 120 bits). The sample position is looked up after it, and
  a transport register per lane sits at that partition's pin edge.
* **Setup path.** A two-entry buffer holds setup packets. The write of the
  oldest one rides a beat in which no lane reads its gradient memory, and
  is broadcast on ``grd_*`` to all four partitions.
* **Drain.** Results come back on ``res_*`` into a return register and a
  small FIFO per lane. The drain takes exactly one issue beat at a time,
  using the end-of-beat bit that every sample carries, and rotates it into
  output lanes 0 upwards.
* **Configuration.** AHB-Lite registers on ``hclk``, a snapshot on commit,
  and a four-phase transfer into the core's shadow.

Partition, in flow order: input registers, gradient memory
(``fakeram7_64x256``) with a row register that avoids rereading the same
slot, three plane evaluators, the reciprocal (seed table and two
Newton-Raphson steps), two final multipliers, and the result buffer (two
``fakeregfile_32x46``) with its output register.

Throughput
----------

The output carries four samples a cycle, so a fully covered quad (16
samples) leaves every four cycles. Each lane evaluates one sample a cycle.
Input refill is one quad a cycle, which bounds sparse coverage at one
sample a cycle, the same as the input rate.

Setup packets cost nothing with full coverage. A lane reads its gradient
memory only when its slot changes, which happens in the first beat of a
primitive's first quad, so three beats in four leave every memory free for
a write. With partial coverage a setup packet costs at most two beats (a
short beat before the fenced quad and one bubble).

Latency budget
--------------

From the edge that accepts a quad into an idle block to the edge of its
first output transfer, at most 28 cycles. We plan 26 and keep 2 for
repipelining during closure.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Edge
   * - ingress register, sample order, window (queue bypassed)
     - 2
     - A+2
   * - compaction to crossbar register
     - 1
     - A+3
   * - transport register, partition input register
     - 2
     - A+5
   * - gradient memory read
     - 1
     - A+6
   * - plane evaluation
     - 4
     - A+10
   * - reciprocal (seed and two steps)
     - 8
     - A+18
   * - final multiply, truncate, pack
     - 3
     - A+21
   * - partition output register (result buffer bypassed)
     - 1
     - A+22
   * - top return register, return FIFO, output register, transfer
     - 4
     - A+26

The partition's share is 17 edges from capture to its output register, the
top's 9. Plane evaluation takes four stages rather than the three first
planned, because its signed three-term sum and normalization did not fit
three stages at 941 ps in a trial synthesis of the lane. The stage was found in the partition's output: a
result whose buffer is empty and whose pop is outstanding goes from the
final multiply straight into the output register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 941 ps
     - Core clock, 28 ps setup and 8 ps hold uncertainty
   * - ``hclk``
     - 1876 ps
     - Fabric clock, asynchronous, 55 ps setup and 8 ps hold uncertainty
   * - both, shift mode
     - 10 ns
     - ``scan_en`` and ``test_mode`` held at 1

The only crossing between the clocks is the configuration transfer: three
levels (request, acknowledge, and the core's request for a transfer), each
through a two-flop synchronizer, and the snapshot, which is loaded into the
shadow only while the synchronized request is high and is stable then. The
SDC bounds these paths by one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and removes their hold checks.

``rst_n`` is asynchronous and is synchronized in the core domain, then
retimed once for each partition, so the partition reset is a registered
top output like any other partition input. ``hresetn`` is released
synchronously by the system, as AHB-Lite requires, and resets the fabric
domain directly. Every flop uses a synchronous reset, because the kit's scan
flops have no asynchronous reset, and only control flops are reset.

Port budgets
------------

The specification's port budgets count from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget
     - Inside the block
   * - ``q_*`` in
     - 425 ps
     - 516 ps less uncertainty to the skid and ingress registers
   * - ``s_*`` in
     - 375 ps
     - 566 ps less uncertainty to the setup skid register
   * - ``o_*`` out
     - 515 ps
     - 426 ps from the output and skid registers through the select
   * - ``ahb_*`` in and out
     - 940 ps
     - 936 ps of the 1876 ps ``hclk`` period

``q_ready``, ``s_ready``, ``o_valid`` and ``o_data`` are driven by flops,
through one two-way select on the output side.

Every partition port is registered on both sides of the boundary. A top
flop at the partition's pin edge drives each input, and a partition flop
next to the pin captures it, so one port path is a clock-to-output, a short
wire across the channel and a setup time. The partition's constraints
budget half a period on each side of its pins (``doc/physical.rst``).

Area and floorplan
------------------

Estimated size is 27,000 cells per partition and 18,000 at the top, about
126,000 cells with 17 macros as placed. ``WINDOW_QUADS`` is chosen after the
first synthesis to bring the top nearest its figure.

* **Partition.** About 72 x 122 um (1:1.7), 50% starting utilization, M1 to
  M6. Every signal pin is on the south edge (``iss_`` west, ``grd_`` in the
  middle, ``res_`` east, ``clk`` at the centre). The gradient memory
  (33.25 x 46.8 um) stands against the east edge in the north half with its
  pins facing west, and the two result register files against the east
  edge near the south pins. Data runs north from the pins through the
  memory read, plane evaluation and reciprocal, and back south through the
  final multiplies to the result buffer.
* **Top.** About 327 x 164 um (2:1, long edge south), M1 to M7. The four
  partitions stand in one row along the north edge with 12 um channels, and
  the top logic fills a 40 um strip along the south edge. The five register
  files sit at the west end of the strip, mirrored in pairs, above the setup
  ingress, so no route crosses their row. Pins on the south edge, west to
  east: ``s_``, ``q_``, ``clk`` and ``rst_n``, then ``o_`` lanes 0 to 3.
  ``hclk``, ``hresetn``, ``ahb_`` and the test ports are on the west edge.

The busiest cut of the strip lies between lanes 1 and 2. It carries the
crossbar to lanes 2 and 3 (2 x 125 bits), the results of lanes 0 and 1
(2 x 76 bits), the ``grd_*`` trunk (199 bits) and control, about 590
signals, against about 1,100 free horizontal tracks on M4 and M6 in 40 um.
The count is repeated on the placed design.

Planned size
------------

The specification's estimate is 27,000 cells as placed per partition and
18,000 at the top, about 126,000 for the block with its 17 macros. The
routed levels on the frozen RTL carry 36,256 cells in the partition
(partition run 7) and 32,610 at the top (top run 17), about 177,600 for the
block. ``WINDOW_QUADS`` is already 1, its smallest value, so no setting of
the window brings the top nearer. The function is complete and no cell was
added for size, so we plan from the measured figures and keep the estimate
beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - ``siu_lane``
     - ``siu_top``
   * - Specification's estimate, as placed
     - 27,000
     - 18,000
   * - At synthesis (frozen RTL)
     - 31,834
     - 24,389
   * - As placed (partition run 7, top runs 12 and 17)
     - 36,256
     - 31,004 and 32,610
   * - Planned, as placed
     - 36,300
     - 32,600
   * - Accepted range (plan within 5%)
     - 34,485 to 38,115
     - 30,970 to 34,230

The block is planned at 4 x 36,300 + 32,600 = 177,800 cells with 17 macros.
The top's plan was 31,000 (top run 12) until its outline shrank to
380.16 x 190.08 um. With the register files at the two ends of the strip,
the queue's 373 routes cross it, and top run 17 placed 328 more wire
repeaters and 249 more hold buffers than top run 15 of release 1.0 (31,950
cells): 32,610 in all, 5.2% above the old plan. The plan follows the new
floorplan.
Cells as placed are counted as ``scripts/targets.tcl`` counts them: every
instance of the routed database except the macros, the partitions, tapcells,
fillers and decaps. Tie cells are counted. The targets check holds each
level to its planned figure within the tolerance and prints the estimate
beside it.

Tolerance
~~~~~~~~~

We take 5% on either side of the plan at both levels:

* Each ECO adds or moves at most 400 cells per level, so the revision with
  both ECOs can carry 800 cells more at a level, which is 2.2% of the
  partition's plan and 2.6% of the top's.
* Repair moves the count between routed runs. Partition runs 5, 6 and 7,
  which changed repair margins and one adder, placed 36,587, 36,444 and
  36,256 cells (0.9% apart), and top runs 10 and 12 placed 31,424 and
  31,004 (1.4% apart).
* The 1% left after the two terms above, about 300 cells at the top, was
  kept for the top's hold closure at FF, which adds delay cells in front of
  registers that capture inputs. Top run 15 closed it and placed 31,950
  cells, 3.1% above the plan of that time.

A level that comes out more than 5% below its plan has lost logic, so the
lower bound is checked as well.

Where the cells are
~~~~~~~~~~~~~~~~~~~

A unit is an instance in the level's own RTL file, or, for the level's own
registers, the RTL section (capital comment) that holds them. Clock gate,
synchronizer and gradient RAM wrappers count with the section around them.
Flops and clock gates carry their hierarchy path or source line in the
synthesized netlist. A gate is counted in the unit of the nearest register
or memory input that it feeds, since its own name is lost in flattening. A
gate that feeds no register or memory (one that drives a partition pin, for
example) goes to the unit of the nearest register that feeds it, and an
unloaded gate to the unit named by its output net. The placed column counts
the synthesized cells that are still in the routed database under their
names. Sizing, Vt swap and the scan swap keep the names, and most buffers
that synthesis inserted are removed at global placement.

The tables below are generated by ``scripts/cell_budget.tcl`` and are not
edited by hand. They come from the synthesized netlists and routed
databases of partition run 7 and top run 12, with this command::

   BUDGET_TOP_NETLIST=build/run12/1_2_yosys.v BUDGET_TOP_ODB=build/run12/6_final.odb make cell-budget

Without the two variables the command reads ``build/siu_top/final.odb`` and
the top's current synthesized netlist.

.. siu_lane from build/flow/results/asap7/siu_lane/base/1_2_yosys.v and build/siu_lane/final.odb
.. siu_top from build/run12/1_2_yosys.v and build/run12/6_final.odb

.. list-table:: ``siu_lane``
   :header-rows: 1
   :widths: 52 12 12 12

   * - Unit
     - Flops
     - At synthesis
     - As placed
   * - Plane evaluation (``siu_plane_eval`` x 3)
     - 1,131
     - 15,049
     - 14,050
   * - Final multiplies (``siu_fp_mult`` x 2)
     - 402
     - 7,013
     - 6,144
   * - Reciprocal (``siu_reciprocal``)
     - 532
     - 5,874
     - 5,374
   * - Plane values waiting for the reciprocal
     - 512
     - 1,024
     - 1,024
   * - Gradient row
     - 384
     - 826
     - 774
   * - Result queue and output (``siu_result_queue``)
     - 179
     - 809
     - 766
   * - Sample information pipeline
     - 192
     - 384
     - 384
   * - Input registers
     - 325
     - 332
     - 330
   * - Gradient read
     - 9
     - 243
     - 241
   * - Stage 1 operands
     - 106
     - 212
     - 212
   * - Pipeline valids and stage clocks
     - 16
     - 66
     - 64
   * - No register reached
     - 0
     - 2
     - 0
   * - Synthesized logic
     - 3,788
     - 31,834
     - 29,363

.. list-table:: ``siu_top``
   :header-rows: 1
   :widths: 52 12 12 12

   * - Unit
     - Flops
     - At synthesis
     - As placed
   * - Output (``siu_drain``)
     - 617
     - 7,700
     - 7,073
   * - Lane ports (``siu_return_fifo`` x 4)
     - 2,876
     - 3,904
     - 3,820
   * - Lane ports (``siu_transport`` x 4)
     - 1,287
     - 3,817
     - 3,723
   * - Compaction and crossbar (``siu_compact``)
     - 584
     - 3,341
     - 3,073
   * - Quad queue (``siu_quad_queue``)
     - 408
     - 2,993
     - 2,761
   * - Configuration (``siu_ahb_regs``)
     - 304
     - 934
     - 886
   * - Quad ingress (``siu_quad_ingress``)
     - 260
     - 755
     - 686
   * - Setup packets (``siu_setup_buffer``)
     - 606
     - 644
     - 642
   * - Configuration (``siu_config_shadow``)
     - 136
     - 292
     - 289
   * - No register reached
     - 0
     - 6
     - 0
   * - Reset (``siu_reset_sync``)
     - 2
     - 3
     - 3
   * - Synthesized logic
     - 7,080
     - 24,389
     - 22,956

.. list-table:: Gates between two units, 500 or more
   :header-rows: 1
   :widths: 16 34 34 16

   * - Level
     - Fed by
     - Counted in
     - Gates
   * - ``siu_top``
     - Lane ports (``siu_return_fifo``)
     - Output (``siu_drain``)
     - 5,699
   * - ``siu_lane``
     - Plane values waiting for the reciprocal
     - Final multiplies (``siu_fp_mult``)
     - 4,294
   * - ``siu_lane``
     - Gradient row
     - Plane evaluation (``siu_plane_eval``)
     - 2,751
   * - ``siu_lane``
     - Stage 1 operands
     - Plane evaluation (``siu_plane_eval``)
     - 1,469
   * - ``siu_top``
     - Setup packets (``siu_setup_buffer``)
     - Compaction and crossbar (``siu_compact``)
     - 1,326
   * - ``siu_lane``
     - Plane evaluation (``siu_plane_eval``)
     - Reciprocal (``siu_reciprocal``)
     - 1,301
   * - ``siu_top``
     - Quad ingress (``siu_quad_ingress``)
     - Quad queue (``siu_quad_queue``)
     - 928
   * - ``siu_lane``
     - Reciprocal (``siu_reciprocal``)
     - Final multiplies (``siu_fp_mult``)
     - 888
   * - ``siu_top``
     - Compaction and crossbar (``siu_compact``)
     - Lane ports (``siu_transport``)
     - 764

.. list-table:: Cells as placed by kind
   :header-rows: 1
   :widths: 52 16 16

   * - Kind
     - ``siu_lane``
     - ``siu_top``
   * - Synthesized logic
     - 29,363
     - 22,956
   * - Tie cells
     - 172
     - 452
   * - Port buffers
     - 404
     - 705
   * - Port delay cells
     - 0
     - 1,119
   * - Memory delay cells
     - 0
     - 25
   * - Clock tree, tree builder
     - 684
     - 1,322
   * - Clock tree, balance buffers
     - 0
     - 237
   * - Scan enable and scan port buffers
     - 121
     - 305
   * - Hold buffers, scan paths
     - 1,076
     - 620
   * - Hold buffers, functional paths
     - 2,223
     - 1,140
   * - Hold buffers, memory inputs
     - 3
     - 3
   * - Setup repair
     - 22
     - 25
   * - Slew, capacitance and wire repair
     - 2,188
     - 2,095
   * - Cells as placed
     - 36,256
     - 31,004

Most gates between two units are the first stage of a unit, fed by the
registers in front of it. The drain is the exception: the return FIFOs'
heads are not registered, so their read multiplexers are counted in the
drain with the rotator.

Reasons for the differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate gives no split by unit, so we compare level totals and name
the units and kinds that make up the difference. In the partition:

* The flops that synthesis may use have an inverted output only
  (``DFFHQN``, and ``SDFH`` after the scan swap), because ``DFFHQx4`` has no
  scan twin and is excluded. A register bit that is used true therefore
  takes an inverter as well. A register that only delays data costs two cells a bit,
  as the plane values waiting for the reciprocal (512 flops, 1,024 cells),
  the sample information pipeline and the stage 1 operands show.
* The three plane evaluators are 15,049 cells, nearly half of the
  partition at synthesis. Each has two FP32 products by the sample offset,
  a signed three-term sum and its normalization in four stages.
* The two final multiplies (7,013) and the reciprocal (5,874) follow. The
  multiplies include the low adder's prefix tree, kept level by level so
  that stage 2 keeps the rounding ECO's reserve, and its unloaded levels
  are removed in placement.
* The flow adds 6,893 cells and removes 2,471 synthesized ones. Hold
  buffers are the largest addition (3,302), and a third of them sit on scan
  paths from one flop's output to the next flop's scan input. Slew,
  capacitance and wire repair adds 2,188, the clock tree 684, port buffers
  404, tie cells at the memories' unused inputs 172 and the scan enable
  tree 121.

At the top:

* The drain is the largest unit (7,700 cells). It holds the output and skid
  registers (608 bits) and, by the rule above, the rotator and the read
  multiplexers of the four return FIFOs (5,699 gates fed from the FIFO
  entries).
* The four return FIFOs hold eight 76-bit entries and a return register
  each (2,876 flops, 3,904 cells).
* The four transport units (3,817 cells) carry the four copies of the
  gradient write (199 bits each) and each lane's issue register, with an
  inverter on every bit that leaves for a partition pin.
* The flow adds 8,048 cells. Delay cells in front of registers that capture
  ports (1,119) and at register file inputs (25) keep hold at the input
  ports and the register files.
  The clock tree has 1,322 cells from the tree builder and 237 balance
  buffers that align the leaves, the partitions' clock pins and the
  memories' clocks. Hold repair adds 1,763 (620 on scan paths), slew,
  capacitance and wire repair 2,095, port buffers 705, tie cells at the
  register files' and partitions' constant inputs 452, and the scan enable
  tree 305.

Not measured: the revision with both ECOs has no flow stage yet, so its
count rests on the ECOs' 400-cell limit. The tables are of top run 12, and
later runs of the top are held to the plan by the targets check alone.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its power
pins on M6. The top adds M7 straps over everything, joined to the
partitions' M6 pins, and is fed at its M7 pins. The 3% static drop per rail
is shared: 2.0% for the partition and 1.0% for the top. Macro power for the
analysis is 4 mW for each 64x256 memory and 2 mW for each register file.

Provision for the ECOs
----------------------

* Whole-pixel issue changes only the compaction pick, using the per-pixel
  counts that the window already holds. The pick ends only at flop D pins,
  and every endpoint of the pick keeps 140 ps of setup slack in the base.
* Round-to-nearest-even acts in the final-multiply stage on the reserved
  ``cfg_round`` input. The final adder forms the full 48-bit product, so
  rounding adds a sticky tree, an increment and a select. That stage keeps
  140 ps of setup slack in the base.
* Both are tried on the RTL before the RTL freeze, with their added cells
  and stage slack recorded in ``runs/``.
