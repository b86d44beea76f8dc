Routing the partition
=====================

The partition was taken from synthesis through global routing on the RTL of
commit ``569d18f`` (final adder split at bit 24, plane shift amounts
registered), with the tree, repair after the tree and global routing as
described in ``doc/physical.rst``. Placement, the tree and global routing
were clean on every run below. Detailed routing stopped twice in its first
iteration, on the same few pins of the two result register files.

Detailed routing stops at the register files
---------------------------------------------

The tool's lines from the first run::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 70% with 11206 violations.
   Failed to find a path between pin u_result_queue.u_ram.u_high/wdata_in[28] and source aps:
   ( 339 756 3 ) (Idx) / ( 75810 19308 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net g_info\[16\].info\[10\] in worker of routeBox ( 75810 15960 ) ( 79800 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_3_clk in worker of routeBox ( 75810 23940 ) ( 79800 27930 ).

Four nets failed, all in workers whose west side lies 1.14 um west of the
register files' pin edge (x = 76.95 um). Global routing had no overflow and
used 20.6% of the resources, so the cause was local to the pins.

We first suspected the power grid. A VSS strap on M5 (x = 76.92 to
77.04 um) lay right over the pin edge of both files, where it takes the via
up from every pin. The strap offset is now chosen by
``::siu::strap_offset`` to keep every pair 2.45 um from the macro pin edges.
The second run failed on four pins of the same kind in the same workers
(``wdata_in[25]``, ``wclk``, ``wmask_in[10]``, ``rdata_out[25]``), so the
strap was not the cause, though the change stays because it frees M5 at
the pins.

The second cause is the pins' place on the track grid. The pins of
``fakeregfile_32x46`` are 24 nm squares on M4, every 96 nm along the west
edge. With the files on the rows that the floorplan first chose
(y = 11.88 and 29.97 um), every pin centre lay halfway between two M4 tracks.
Each pin then needs an off-track stub, which also takes the track beside
it, so the 154 pins of a file use all M4 tracks of the 1.1 um strip between
the worker's edge and the pins. The floorplan now stands each file on the
lowest row that puts its pins on the M4 tracks (``::siu::on_track_row``):
y = 12.96 and 32.40 um.

The RAM's pins follow
---------------------

With the register files on the tracks, the third run passed its first
iteration and the files routed clean. The violations then stopped falling
at about 7,400, and we stopped the run after five iterations::

   [INFO DRT-0199]   Number of violations = 17221.
   [INFO DRT-0199]   Number of violations = 8519.
   [INFO DRT-0199]   Number of violations = 8259.
   [INFO DRT-0199]   Number of violations = 7493.
   [INFO DRT-0199]   Number of violations = 7453.
   [INFO DRT-0199]   Number of violations = 7417.

All but two of the 7,417 markers lay on the RAM's pin edge (x = 49.78 to
49.80 um, y = 95 to 140 um): 4,480 end-of-line keep-outs, 1,248 shorts,
1,106 cut spacings and 332 metal spacings, between neighbouring read-data
nets. ``fakeram7_64x256`` has 520 pins 48 nm apart, every pin centre 12 nm
above a multiple of 48 nm in the master, and on its row (y = 98.28 um) in R0
each centre lay halfway between two M4 tracks. The RAM must stay on that
row to stand against the north edge, and mirrored in y (MX) the same row
puts every pin on a track, so the RAM is now placed in MX. The floorplan
stops with an error if a later outline moves it off the tracks again.
