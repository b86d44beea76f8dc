Top clock tree balance
======================

The top's clock tree stage was run on the top placed from the committed RTL
and constraints (``scan_en`` held low in ``func``), with the views of the
signed-off partition (insertion delay 303.3 ps at SS). The stage did not
finish, so the top has no routed database yet.

Skew of the stock tree
----------------------

Measured after the tree and the six root delay buffers, before any repair, at SS::

   ungated leaves   55 registers  387 to 551 ps
   gated leaves   6,801 registers  567 to 668 ps
   [INFO FLW-0933] Top registers at 575.0 ps after 6 root buffers, partition insertion 303.3 ps, clk pin target 271.7 ps.
   PROBE setup -199.3 ps  hold -74.3 ps

The registers spread over 250 ps, so hold repair met about 3,400 failing
endpoints, mostly scan paths between neighbouring flops on different leaves
(``u_setup_buffer``, ``u_compact``, the transport registers), and port
registers such as ``s_data`` captures sat 84 ps from the mean arrival against
the 47 ps that sign-off allows. ``-balance_levels`` gave the same tree.

The worst setup path is the write of a register file whose clock pin sat on
a tree net that arrived 270 ps after its launching flops.

Leaf balance
------------

``::siu::balance_leaves`` (``flow/lib/clock.tcl``) now delays every early
leaf in front of its driver, and the register files take a buffer of their
own from the input of the nearest leaf buffer. The first trial::

   [INFO FLW-0935] 635 leaves of clk, registers from 170.2 to 412.9 ps, target 388.5 ps.
   [INFO FLW-0937] Pass 0: 394 early leaves, 439 buffers so far, leaf means 232.8 to 503.8 ps.
   [INFO FLW-0937] Pass 7: 3 early leaves, 557 buffers so far, leaf means 273.4 to 603.7 ps.

Each pass after the first raised the latest leaf by another 17 ps while a
few leaves stayed early, so a delay inserted for one leaf also moved others.
The cause was not found before the end of this pass, and the procedure is
not yet fit for use. The hold repair that followed again met about 6,000
failing endpoints (worst -126 ps on a scan input) and was stopped.

Not run: the top's global and detailed routing, its GDS, its sign-off run,
flat timing on extracted parasitics, and the scan shift on a final top netlist.
