Top tree, outline and first route
=================================

Runs 8 to 10 of the top were made with the views of partition run 7. They
closed the tree stage, found that the first outline could not be routed,
and took the top with a larger outline through global and detailed routing.

Leaf balance
------------

The balancing of ``runs/06_top_leaf_balance.rst`` had looked up tree cells
with ``get_pins``, which reads the escaped brackets of flat names as a
pattern. Those leaves were never delayed, and each pass moved others. The
procedure now builds and connects its buffers with odb calls, and shares a
buffer among up to four early drivers on one input net within 15 um.
Run 10::

   [INFO FLW-0935] 614 leaves of clk after 1 splits, leaf means 321.8 to 411.0 ps, target 394.9 ps.
   [INFO FLW-0937] Pass 4: 1 early leaves, 176 buffers so far, leaf means 375.0 to 411.0 ps.
   [INFO FLW-0933] Top registers at 532.7 ps after 6 root buffers, partition insertion 278.0 ps, clk pin target 254.7 ps.
   [INFO FLW-0934] u_lane2/clk at 262.7 ps after 2 feed and 6 delay buffers, partition registers +7.9 ps from the top's.

Hold after the tree
-------------------

With the leaves balanced, hold repair still met 6,240 failing endpoints and
stopped at its buffer limit (RSZ-0060, 6,011 buffers). Two causes were
found in the paths.

* Registers that capture an input port missed hold by 50 to 90 ps. The
  input's minimum delay counts from the reference register's clock arrival,
  with no reconvergence credit against the capturing register, and both
  sit about 530 ps down the tree::

     u_quad_ingress.skid_record[8]$_DFF_P_/D ... -72.7 slack (VIOLATED)
     (reference 490.6 ps early, capture 575.4 ps late, common path 335 ps)

  ``repair_timing`` stalled on one of them for 4,000 iterations. The flow
  now puts ``HB4xp67`` delay cells in front of such register inputs first
  (``flow/lib/hold.tcl``), about 1,500 of them in two passes.
* Scan paths between flops behind different clock gates missed by up to
  57 ps. Chains are now stitched gate by gate at the top.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold endpoints after the tree
     - Hold buffers by repair
     - Result
   * - Run 8 (location stitching, no port delay)
     - 6,240
     - 6,011
     - stopped, RSZ-0060
   * - Run 9 (gate stitching, port delay cells)
     - 1,295
     - 1,872
     - hold +10.0 ps, setup +15.8 ps
   * - Run 10 (taller outline)
     - 1,210
     - 58
     - hold -66.7 ps at one register file input

The flow's constraints also take ``scan_en`` out of timing at the top
(``constraints/siu_top_flow.sdc``). Timed at the core clock from the mean
arrival, its paths into ``hclk`` flops missed the 941 ps crossing bound by
245 ps and its pins took most of the hold buffers.

Congestion of the first outline
-------------------------------

Global routing of run 9 (375.84 x 187.92 um) ran its congestion iterations
for over 40 minutes without converging and was stopped. A separate global
route of the same database with three iterations gave::

   Total          3228393        587611           18.20%            21 /  6 / 5318

Every overflowing gcell lay between x = 40 and 80 um, beside and over the
register file row (x = 11.9 to 72.1 um, y = 6.5 to 34.5 um in a 39.4 um
strip), on M2, M4 and M6. The strip's cell area there was only 27 to 30%,
so the demand is the routes out of the row, not the cells. Run 10 grows
the outline at 2:1 to 410.4 x 205.2 um, which makes the strip 56.7 um high,
and global routing then has no overflow::

   M4              944396        160546           17.00%             0 /  0 /  0
   Total          5280331        573411           10.86%             0 /  0 /  0

The top's core grows by 19%, and the partitions are unchanged.

Test mode
---------

``test_mode`` was held low by case analysis in the flow as well, got no
port buffer, and reached the four partitions and the reset bypass on one
wire with 690 ps of slew (limit 320 ps). The flow's constraints leave it
free, so it is buffered. Free, it opens the reset bypass to timing, and the
flow then times ``rst_n`` through the bypass to every reset flop against
the 941 ps bound (-22.5 ps at global routing, 81 endpoints). Sign-off holds
``test_mode`` low in ``func`` and high in ``shift``, where the clocks are at
10 ns, so sign-off does not time that path in either mode.

Route and sign-off of run 10
----------------------------

Global routing had no overflow and setup of +10.8 ps (flow figures at SS).
Detailed routing went from 11,072 violations after the first pass to none,
in 39 minutes on six threads. The top has 31,424 cells as placed
(5,095 um2), 1,097 of them clock buffers and about 1,500 port delay cells.

``signoff run signoff/siu_top.toml -j 8`` (23 minutes) gave::

   FAIL  ir           drop/VDD: 2.862 % (at most 1), 20 mV at u_quad_queue.u_queue_ram.g_macro[2].u_regfile (41.98, 31.2)
   FAIL  slack        hold/func/FF: -0.016064 ns (at least 0), u_quad_ingress.ingress_record[1]$_DFFE_PP_/QN to u_quad_queue.u_queue_ram.g_macro[4].u_regfile/wdata_in[7]; 6 of 16307 endpoints miss
   FAIL  electrical   slew/func/SS: 2 pins over; worst _21390_/Y 0.3465 ns (at most 0.32), _38660_/Y 0.3329 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 171.66 ps (at most 60), g_port[3].u_transport.iss_end$_DFF_P_/CLK; 12 of 7404 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL siu_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, electrical, record

Structure and crossings failed only for want of entries: the reserved and
unread inputs, the AHB slave's two constant outputs and the three
crossings are now listed in ``signoff/siu_top.toml``, and a run of those
two checks alone passes. The second whole run, made with ``--record``
after those entries, gave::

   SIGNOFF FAIL siu_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
 Figures of the run: setup +1.1 ps at SS, hold
+12.8 ps at SS and -16.1 ps at FF, clock latency 500.9 ps, skew 72.1 ps,
port skew 25.9 ps, power 231.7 mW (214 mW of it the partitions' and
register files' models, an estimate).

Diagnosis of what is left, not yet acted on:

* IR drop. The peak lies on the register files in the strip. The
  partition's files got M5 pairs of their own every 1.35 um for the same
  reason (``runs/04_lane_signoff.rst``); the top's files have not.
* Hold at FF. The six endpoints are write data of register file 4, whose
  paths are setup-critical as well (ingress logic in front of the file), so
  repair left them.
* Clock-pin slew. Twelve transport flops of lane 3 were placed about
  130 um west of their leaf buffer (``clkbuf_4_8__f_g_port[3]...sample_clk``
  at x = 242 um, flop at x = 112 um), since their data comes from the
  crossbar.
* ECO 1 reserve. ``make top-reserves`` gives 58.2 ps for the compaction
  pick (``u_compact.entry_valid[0]`` to ``u_compact.cross_origin[13]``)
  against 140 ps, where trial synthesis gave 216 ps. The RTL is therefore
  not frozen.

Own checks on the final databases: ``make scan-shift`` passes on both
levels (12 top chains, 2,623 shift cycles); ``make targets`` fails only on
cells as placed (36,256 and 31,424 against 27,000 and 18,000).
