Partition routed
================

With the register files and the RAM standing on rows that put their pins on
the M4 tracks (``runs/02_lane_route.rst``), the partition routed at the
commit named in ``runs/runs.csv``. Global routing used 21.2% of the
resources with no overflow, and detailed routing converged::

   [INFO DRT-0199]   Number of violations = 8902.
   [INFO DRT-0199]   Number of violations = 1095.
   [INFO DRT-0199]   Number of violations = 759.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

Fill and the GDS merge followed. Timing from the flow's own parasitics, one
session for each mode and corner (``flow/lib/corner_timing.tcl``)::

   siu_lane func WC setup_wns -14.2 setup_tns -58.4 hold_wns 26.5 hold_tns 0.0 slew 50 cap 0 clk_latency 279.6
   siu_lane func BC setup_wns 257.9 setup_tns 0.0 hold_wns 5.7 hold_tns 0.0 slew 53 cap 0 clk_latency 169.6
   siu_lane shift WC setup_wns 7656.1 setup_tns 0.0 hold_wns 32.5 hold_tns 0.0 slew 50 cap 0 clk_latency 290.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``01_placement``)
     - Routed
   * - Setup WNS / TNS at SS, func
     - -5.7 / -11.9 ps (ideal clocks)
     - -14.2 / -58.4 ps
   * - Hold, SS / FF
     - -8.7 ps (before the tree)
     - +26.5 / +5.7 ps
   * - Router markers
     - 
     - 0
   * - Standard cells / area
     - 31,782
     - 37,797 / 4,837 um2 (6,263 repair buffers, 513 clock buffers)

Not checked yet: the sign-off command's whole run (its own extraction,
DRC, LVS, IR drop, power), the clock-pin slew limit at TT, and the top's
route on this partition's views. The -14.2 ps setup miss at SS is the next
closure item of the partition.
