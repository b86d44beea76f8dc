Placement of both levels
========================

Both levels were taken from synthesis through detailed placement at commit
``6a1481a`` on the full RTL, with scan flops swapped in at the floorplan and
the chains stitched after global placement. Timing is at SS (WC) with ideal
clocks, placement parasitics, 5% derates and 28 ps of setup uncertainty.
The top reads the partition through views written from the placed
partition, and the memories have typical-only views, so these figures are
estimates.

The partition placed at -5.7 ps on its first full run. Its worst path runs
through the plane evaluator's alignment stage::

   Startpoint: u_plane_i.key_max_s1[0]$_DFF_P_
   Endpoint: u_plane_i.aligned_y_s2[17]$_SDFF_PP0_

The first top run placed at -74.9 ps, with a total of -29.3 ns. Every
failing endpoint was a scan enable pin at the end of the ``scan_en`` buffer
tree, which reaches all 7,400 scan flops of the top::

   924.13 v place5519/Y (BUFx5_ASAP7_75t_L)
   927.61 v g_port[3].u_return_fifo.g_entry[3].stored[18]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -54.53   slack (VIOLATED)

The flow left the net to the placer's buffering, which built a chain of
fanout-50 buffers. One setup repair pass after legalization rebuilt the tree
in 13 s, and register-to-register paths already had margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - siu_lane
     - siu_top, first run
     - siu_top, repair after legalization
   * - Worst setup slack
     - -5.7 ps
     - -74.9 ps
     - +9.3 ps
   * - Total negative slack
     - -11.9 ps
     - -29.3 ns
     - 0
   * - Worst hold slack, before the tree
     - -8.7 ps
     - 
     - -4.2 ps
   * - Cells placed, taps excluded
     - 31,782
     - 
     - 26,507
   * - SLVT share
     - 9.7%
     - 
     - 4.0%

Both placed databases passed ``scripts/check_floorplan.tcl`` and
``signoff run --early`` (lock, placement, sdc, constrained and exceptions;
verdict PARTIAL). Not checked here: clock trees, routing, hold after the
tree, IR drop.

.. image:: siu_lane_placed.png
.. image:: siu_top_placed.png
