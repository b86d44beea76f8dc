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
