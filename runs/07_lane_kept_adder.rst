Partition run 7: kept final adder and the flow constraints
==========================================================

Run 7 rebuilt the partition from synthesis to GDS with two changes, and
its sign-off run gives SIGNOFF PASS again. It is now the partition that
the top reads.

Causes
------

Stage 2 of the final multiplies must keep 140 ps of setup slack for the
rounding ECO. Timed on run 6's extracted parasitics at SS, it kept less::

   STAGE low carry: 2 D pins, worst 84.751648 at u_mult_j.low_carry_s2$_DFF_P_/D
   STAGE low top: 2 D pins, worst 117.679642 at u_mult_i.low_top_s2$_DFF_P_/D
   STAGE upper carry: 48 D pins, worst 148.853043 at u_mult_j.upper_sum_carry_s2[16]$_DFF_P_/D

The low adder is a Kogge-Stone adder in the RTL, but logic mapping met the
clock with a ripple of 17 majority gates from ``partial_carry_s1[6]`` to
``low_carry_s2`` (about 600 ps of the path). ``siu_prefix_adder`` now takes
``KEEP_TREE``, which keeps every level of the prefix tree as a net that
mapping cannot fold, and the final multiply sets it on the low adder only.
Synthesized alone, the 25-bit adder went from 143 to 298 generic cells and
from 22 to 11 logic levels.

Run 6 had been placed before the functional constraints held ``scan_en`` low
by case analysis. A clean rebuild with those constraints gave the enable no
port buffer and no tree, 3,810 pins on the port's net. The flow now reads
``constraints/siu_lane_flow.sdc``, which is the functional file with the
enable left free, as run 6 had it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Multiply stage 2, worst setup at SS (ps)
     - 84.8
     - 189.6
   * - Synthesized cells
     - 31,245
     - 31,834
   * - Placed cells (sign-off)
     - 36,444
     - 36,256
   * - Setup at SS (ps)
     - +23.0
     - +16.5
   * - Hold at SS / FF (ps)
     - +18.0 / +3.8
     - +20.6 / +5.2
   * - Port skew (ps)
     - 26.6
     - 13.8
   * - Clock latency / skew at SS (ps)
     - 271 / 72
     - 277.5 / 46.4
   * - Static IR drop, VDD
     - 0.95%
     - 0.95%
   * - Power (mW, estimate with macro models)
     - 43.9
     - 43.7
   * - Router markers, DRC
     - 0, 0
     - 0, 0

The sign-off command's own line::

   SIGNOFF PASS siu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Stage figures come from ``make lane-reserves`` (``scripts/stage_slack.tcl``)
on each routed database, with extracted parasitics at SS. On run 6 it fails,
as above, and on run 7 every stage keeps its reserve::

   pass  multiply stage 2, low adder: 430.7 ps over 4 registers, worst at u_mult_i.low_top_s2$_DFF_P_/D
   pass  multiply stage 2, upper adders: 189.6 ps over 96 registers, worst at u_mult_j.upper_sum_carry_s2[20]$_DFF_P_/D
   pass  multiply stage 3: 264.2 ps over 64 registers, worst at u_mult_i.product[2]$_SDFF_PN0_/D

The run took 54 minutes on six threads, and the sign-off run 8 minutes.

Not checked: the rounding ECO on run 7's database, since the ECO
revision has no flow stage yet.
