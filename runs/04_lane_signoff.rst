Partition sign-off runs
=======================

The routed partition of ``03_lane_routed`` went through the whole sign-off
run (``signoff run signoff/siu_lane.toml -j 4``, 13.5 minutes). It failed
six checks. The flow was changed for four of them and the partition routed
again (run 5 below), and the second sign-off run was made with ``--record``.

First run
---------

The tool's own lines::

   FAIL  slack        setup/func/SS: -0.014194 ns (at least 0), row_from_ram$_SDFF_PN0_/QN to u_plane_w.shift_origin_s1[0]$_SDFF_PN1_/D; 11 of 11708 endpoints miss
   FAIL  electrical   slew/func/SS: 50 pins over; worst _46927_/A1 0.3726 ns (at most 0.32)
   FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  ir           drop/VDD: 2.2564 % (at most 2), 15.8 mV at u_result_queue.u_ram.u_low (79.99, 40.944)
   FAIL  structure    unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_round, test_mode
   FAIL  gatesim      synth/test=workload: fails from seed1, seed2, ones: %Error: siu_compact.sv:401: Assertion failed

Diagnosis and fixes:

* Setup and slew had one cause. The select of the gradient row
  (``row_from_ram``) drives 117 loads through one ``BUFx10``, whose slew
  after extraction was 372 ps, 16% above what global routing had estimated
  and repaired to. The next NOR2 took 127 ps. Slew and capacitance are now
  repaired with a 20% margin, and setup with a 10 ps margin, at every
  repair stage (``flow/common.mk``).
* The scan outputs had lost their port buffers. Stitching hangs the port
  buffer on the last flop of the chain, whose output also feeds logic, and
  a later repair removed the buffer. The stitch script now keeps the port's
  net from repair, and gives a tied port a buffer of its own.
* The drop peaked at the upper register file, which had one M5 pair over
  it once the pairs kept clear of the pin edge (``02_lane_route``). Each
  register file now has M5 pairs of its own every 1.35 um.
* ``cfg_round`` is reserved for rounding and ``test_mode`` has nothing to
  bypass in the partition, so both are listed under ``[[allow]]`` with their
  reasons.
* The gate-level runs stop at 0 ns on an assertion of the top's RTL
  (``siu_compact.sv`` line 401), which fires from a random start state before
  reset. That is outside the back end and was passed on.

Second run
----------

Run 5 routed with 0 router markers after four iterations. Its flow timing
at SS was +11.0 ps setup and +21.7 ps hold, and +5.9 ps hold at FF. The
sign-off run passed slack in every mode and corner, structure, LVS, DRC,
equivalence, routing and the clocks' slew, and failed these::

   FAIL  grid         pins: 4 supply pins are on no net of their kind: scan_port_buffer_scan_out_0_/VDD, ...
   ERROR ir           the current of scan_port_buffer_scan_out_0_, scan_port_buffer_scan_out_1_ cannot be counted
   FAIL  electrical   slew/func/SS: 26 pins over; worst u_row_gate.u_icg/SE 0.3485 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.054026 ns (at most 0.04705), g_info[15].info[10]$_DFF_P_/CLK at 0.331, mean 0.2769; 158 of 3788 port registers over
   FAIL  gatesim      as above

* The new port buffers were marked as not to be touched, and
  ``global_connect`` then left their supply pins open, so the drop could not
  be computed either. The stitch script now marks the port's net instead.
* The remaining slew misses lie on the scan enable tree (ICG and flop SE
  pins), whose extracted slew read up to 36% above the 256 ps that repair
  had aimed at. The slew margin is now 35%.
* Port skew is new in this run: 158 port registers arrive more than 47 ps
  from the mean clock arrival. Not fixed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (``03_lane_routed``)
     - Run 5
   * - Setup WNS / TNS at SS, sign-off
     - -14.2 / -58.4 ps
     - met (flow +11.0 ps)
   * - Hold at SS / FF, sign-off
     - +26.5 / +5.7 ps
     - met (flow +21.7 / +5.9 ps)
   * - Slew misses at SS
     - 50
     - 26
   * - Static drop, VDD
     - 2.26%
     - not computed
   * - Router markers
     - 0
     - 0
   * - Cells (taps excluded) / area
     - 36,168 / 6,597 um2
     - 36,587 / 6,629 um2
   * - Sign-off checks failed
     - 6
     - 5

Third run
---------

Run 6 kept the stitch fix (the port's net is kept from repair, not the
buffer) and the 35% slew margin, and routed with 0 router markers. Its flow
timing after extraction was +23.0 ps setup at SS and +3.8 ps hold at FF in
``func``, and +12.3 ps hold at FF in ``shift``. Before the sign-off run, the
functional mode of both levels was given ``set_case_analysis 0`` on
``scan_en``, since scan enable changes only between shift and capture with
the test clocks at 10 ns. The gate-level assertion stop was mended in the
RTL by arming each block's checks at the first reset.

The sign-off run (``-j 8``, 7.5 minutes) passed every check but ``record``,
which failed only because the exception count and the timed endpoints had
moved with the new case analysis. The run with ``--record`` then gave::

   SIGNOFF PASS siu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port skew fell to 26.6 ps with no change to the tree. While ``scan_en``
was timed in ``func``, every flop's scan enable pin made it a port register
(3,788 of them in run 5). With the case analysis, 447 registers remain on
port paths, and none is over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Setup WNS at SS, sign-off
     - met (flow +11.0 ps)
     - +23.0 ps
   * - Hold at SS / FF, sign-off
     - met (flow +21.7 / +5.9 ps)
     - +18.0 / +3.8 ps
   * - Slew misses at SS
     - 26
     - 0
   * - Port skew at SS
     - 54.0 ps
     - 26.6 ps (limit 47.05)
   * - Static drop, VDD
     - not computed
     - 0.95% (limit 2.0%)
   * - Clock latency / skew / slew, sign-off
     - 
     - 271 ps / 72 ps / 34 ps
   * - Sign-off checks failed
     - 5
     - 0

The memories are abstract or typical-only models, so power (43.9 mW) and
the drop are estimates. The DRC deck ran on 36 of the 135 windows that the
command draws, and 11,317 markers in 14 rules that stock blocks also break
were not judged.
