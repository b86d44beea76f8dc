Top run 16: the smaller outline with turned register files (stopped)
===================================================================

Release 1.0's top was 410.4 x 205.2 um (84,214 um2). The specification's
goal on the top's outline is now at most 72,300 um2, so this run builds
the top in 380.16 x 190.08 um (72,260 um2), with a 41.58 um strip under
the same partitions (partition run 7, unchanged). The register file row
moved from the west end of the strip to under the quad pins, turned so
that each file blocks 8.36 um of the strip's height instead of 28 um. The
routes across the strip were counted before the first run
(``doc/physical.rst``, Routes across the strip): the busiest cut carries
801 routes on 1,497 free tracks (54%), where upright files would give 93%.

Each floorplan was judged at global routing on the same five readings:
overflow and the congestion map (``make top-congestion``), setup in the
flow's estimate, the compaction pick's reserve on global routes
(``make top-reserves-grt``), an estimate of the static drop with the
register files at 2 mW and the partitions at 43.7 mW
(``make top-ir-estimate``), and ECO 1's edit probed on that floorplan
(``make top-eco-probe``). The drop estimate and the probe were also run on
release 1.0's global routing, so that they are read against a top that
signed off. Every figure below comes from these runs at commit 1f82b4c or
from the candidates' runs just before it.

Candidates
----------

Two rows of turned files were built side by side, from the same synthesis:

* Files north: R90, pins facing south, the row's top edge 8.64 um below
  the partitions (5.4 um at first).
* Files south: R270, pins facing north, the row 0.54 um above the core's
  south edge; the quad pins reach the logic on M5 over the files.

The first try of the north row, 5.4 um below the partitions, stopped in
detailed placement (DPL-0033) on 15 overlaps and 562 misaligned cells, all
in the rows between the files and lanes 1 and 2, in columns 8.36 um wide
at the west end of each file::

   [INFO DPL-0310] Assigned 26157 cells into segments.  Movement in X-direction is 1848366.000000, movement in Y-direction is 540.000000.
   [WARNING DPL-0200] Unexpected displacement during legalization.
   [ERROR DPL-0033] detailed placement checks failed.

Legalization itself had placed every cell. The placement optimizer that
follows it took each turned file with its upright outline, 8.36 um wide
and 28 um high, from the file's corner, so it saw cells above the files
as overlapping them. A larger gap (8.64 um) failed the same way. The top
now runs without that optimizer (``ENABLE_DPO = 0``), and the north row
then placed cleanly. The south row (R270) passed with it.

.. list-table:: Candidates at global routing
   :header-rows: 1

   * - Reading
     - Release 1.0 (run 15)
     - Files north (R90)
     - Files south (R270)
     - Run 16 (north, rows 1.35 um)
   * - Die area
     - 84,214 um2
     - 72,260 um2
     - 72,260 um2
     - 72,260 um2
   * - Strip height
     - 56.7 um
     - 41.58 um
     - 41.58 um
     - 41.58 um
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - Setup, flow estimate at SS
     - +10.1 ps
     - -12.4 ps (TNS -46.6)
     - +10.3 ps
     - +10.3 ps
   * - Slew, capacitance, fanout violations
     - 0
     - 3 slew
     - 0
     - 0
   * - Compaction pick reserve (at least 140 ps)
     - not read (176.6 ps routed)
     - 151.0 ps
     - 152.8 ps
     - 154.8 ps
   * - Drop estimate VDD / VSS
     - 11.3 / 35.6 mV (1.62 / 5.08%)
     - 75.4 / 6.6 mV (10.8 / 0.94%)
     - 6.6 / 6.8 mV (0.94 / 0.97%)
     - 7.3 / 7.1 mV (1.04 / 1.02%)
   * - ECO 1 probe: cells added
     - 363
     - 361
     - 367
     - 357
   * - ECO 1 probe: setup / hold
     - -350.4 / -5.1 ps
     - -307.6 / +2.0 ps
     - -537.7 / -81.2 ps
     - -368.4 / -0.4 ps
   * - Wire length at global routing
     -
     - 442,195 um
     - 457,566 um
     - 431,374 um

The drop estimate reads release 1.0 at 1.62% and 5.08% where its sign-off
read 0.83% and 0.92%: it draws every cell's power at 20% input activity in
the slow corner, so it only ranks floorplans. The probe times the whole
top on global routes after the edit, and on release 1.0 it reads
-350.4 ps, which the routed ECO stage's second pass took to +11.0 ps. Both
probes' worst paths are the credit counters of the compaction loop.

Causes and choice
-----------------

The north row's VDD estimate of 75.4 mV sat on the row just under the
files, along their whole 146 um. The supply straps stop at the files' halo
of 1.08 um, and the rows stopped there too, so the last row's upper VDD
rail (y = 24.57 um) lay on the halo's edge: the M5 VDD straps ended at
their previous VDD rail (24.05 um) and that rail was fed from its two ends
only. Rows now stop 1.35 um from every macro (``MACRO_ROWS_HALO_Y``), one
row further than the straps, and the estimate on run 16 reads 7.3 mV.

The south row met setup and had the lowest drop, but its probe read
-537.7 ps and -81.2 ps of hold, 187 ps worse than release 1.0's, on the
same credit counters. Its whole top logic stands above the files, in 31 um
of the strip's height; the paths were not traced further. The probe also
found a second
fault of the ECO stage: a gate that repair resized stayed locked in place
and overlapped its neighbour (DPL-0033). Resized cells are now legalized
with the new ones.

The north row with rows stopped a row short of the halo was chosen and
built as run 16: setup met at global routing, the pick's reserve kept,
the estimate below release 1.0's on both rails, and the probe within
18 ps of release 1.0's with 357 cells. Its detailed routing then failed on
the files' pins (below), and the turned rows were given up.

Run 16 at global routing
------------------------

::

   Total          3416384        639787           18.73%             0 /  0 /  0
   worst slack max 10.29
   pass  compaction pick: 154.8 ps, from 116 registers
   [INFO FLW-0974] ECO cells: added 357, removed 286, resized 1, swapped 0, moved 0.

The congestion map (``runs/siu_top_congestion.png``) has no gcell over
capacity outside the partitions. Usage is highest in the rows under the
file row and the drain, at 70 to 90% of the gcells' capacity, where the
map of release 1.0 (``runs/16_congestion_release.png``) has the same
figures in narrower bands. The maps of the two candidates are
``runs/16_congestion_files_north.png`` and
``runs/16_congestion_files_south.png``. The placed top is
``runs/siu_top_placed.png``.

The floorplan check (``make top-check``) passes on run 16, with the strip's
top read from the placed partitions (42.66 um). It had failed on the top
since the flow took the scan enable out of timing: the scan enable pins
counted as unconstrained endpoints, and the chain tracer stopped at repair
buffers on long scan hops. Both are corrected, and a fault run
(``make lane-check-fault``) sees a broken chain fail.

Not run here: the congestion map is the GUI's routing heat map at all
layers, redrawn from its table, since the GUI writes no picture on this
machine.

Detailed routing (stopped)
--------------------------

Detailed routing of run 16 left 18,218 markers after its first iteration
and 4,137 after its fifth, when it was stopped::

   Viol/Layer          M3     M4
   EOL                  0    823
   Metal Spacing        2    823
   Min Area             0     20
   eolKeepOut           0   2469

Every marker of the fifth iteration's report lies at y = 25.68 to
25.704 um, on the files' pin edges, between the wires of neighbouring
pins::

   violation type: Metal Spacing
   	srcs: net:u_quad_queue.read_data\[197\] net:u_quad_queue.read_data\[198\]
   	bbox = (152.2330, 25.6800) - (152.2450, 25.7040) on Layer M4

A turned file's pins lie 96 nm apart along M4, its preferred direction, so
no pin can leave in the plane and each takes a via up to M5. The via's M4
landing (46 x 24 nm) is under M4's minimum area of 0.002 um2, and the
patch that makes it up, about 83 nm along the edge, reaches within 12 nm
of the next pin's. Upright files (release 1.0) leave each pin on its own
M4 track in the plane. The turned candidates' global routing could not
show this, since it does not model the pins' access.

The files therefore stand upright again in top run 17
(``runs/17_top_split_files.rst``), in two groups at the ends of the strip.
