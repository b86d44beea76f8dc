Top tree and partition pins
===========================

The first runs of the top's tree and global routing used the views of the
routed partition from ``03_lane_routed`` (insertion delay 282.5 ps at SS).
They decided how the partition clock pins are driven and where the
partitions stand.

Partition clock pins on the stock tree
--------------------------------------

Left on the clock net, the four partition pins went onto the tree builder's
macro tree with the clock gates, and all four hung on one leaf about 300 um
long. Moved to the best nearby ungated net after the tree, they still
arrived far too late for their target (top registers 378.3 ps, less
282.5 ps)::

   [INFO FLW-0933] Top registers at 378.3 ps, partition insertion 282.5 ps, clk pin target 95.8 ps.
   [INFO FLW-0934] u_lane0/clk at 224.8 ps on clknet_leaf_0_clk of 4 tried, partition registers +129.0 ps from the top's.
   [INFO FLW-0934] u_lane3/clk at 242.9 ps on clknet_leaf_4_clk of 4 tried, partition registers +147.1 ps from the top's.

A buffer chain of its own from the root to each pin (one ``BUFx12`` every
50 um) brought them to +20 to +107 ps. The outer partitions lie up to 200 um
from the ``clk`` port, and about 40 ps a stage at SS is what the chain
costs, so no tree from the port reaches them by 96 ps. Hold repair after
the tree then ran out of buffers on the paths into the late partitions::

   [ERROR RSZ-0060] Max buffer count reached.

The flow now keeps the chains and delays the top's own tree at its root
until the latest partition is balanced, then gives the earlier partitions
delay buffers at their pins (``doc/physical.rst``, Clock plan). The root
buffers lie on the common path of every pair of top registers, so they
cost no slack inside the top.

No access point for cfg_round
-----------------------------

With the tree in place, global routing stopped in pin access::

   [ERROR DRT-0073] No access point for u_lane1/cfg_round (siu_lane).
   [ERROR DRT-0073] No access point for u_lane0/cfg_round (siu_lane).

The partitions stood on the site grid with channels of 11.988 um, which
left every partition pin 6 nm (lanes 0 and 2) or 18 nm (lanes 1 and 3) off
the top's M5 tracks. We ran pin access alone on that database with the
nearby top cells removed, then with the power grid removed, and it failed
the same way each time. With the four partitions moved to multiples of
0.432 um, where the sites and the M5 tracks meet, it passed. The floorplan
now places them there (channels 11.772 um) and stops if a partition pin is
off the tracks.
