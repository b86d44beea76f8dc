Pyrolusite-SIU verification
===========================

The top-level testbench ``siu_tb`` (``tb/siu_tb.sv``) holds ``siu_top`` as
``dut`` and works through its ports alone. It was written from the
Pyrolusite-SIU interface specification, not from the RTL. Every expected
sample comes from the reference model: ``tests/gen_cases.py`` runs each case
through ``model/siu_model.py`` ahead of time and writes the stimulus and the
expected output to ``tests/cases/``, which the bench loads with
``$readmemh``. The bench itself holds no arithmetic.

Testbench
---------

The bench has four parts:

* a stimulus driver, which offers the items of a case file in file order on
  the quad, setup and AHB-Lite ports;
* an AHB-Lite master on ``hclk``, which pipelines address and data phases
  and checks read data;
* a core monitor, which counts accepted quads and setup packets and checks
  every output beat against the expected samples;
* a sequencer, which picks the run from ``+test``, drives ``o_ready`` and
  the resets, and acts on the registers while a case is running.

``clk`` takes its period from ``+period_ns`` and ``hclk`` runs at 1.876 ns,
starting 0.35 ns after ``clk`` so that the two drift against each other.
Random gaps and ``o_ready`` patterns come from ``$urandom``, seeded by
``+seed``. They change the timing of a run but never its expected output.
A run stops at its twelfth error. ``+error_limit=N`` raises that limit, so
that every failing case of a run is reported.

Inputs change 0.2 cycle after a rising edge. The monitor samples at 0.75
cycle and the driver decides acceptance at the falling edge. Nothing is
driven or read at the edge itself, because Verilator may run bench code
before or after the flops on gated clocks in the same time step.

A setup packet followed by a quad may be offered in the same cycle. The
driver raises ``q_valid`` only once ``s_ready`` shows that the setup packet
is taken at the same edge or earlier, so the file order is kept.

Checks
------

Normal operation is checked on every output transfer:

* every valid lane is compared bit for bit, lane 0 first, with the next
  expected sample, which covers loss, duplication, order, tag, pixel,
  sample, the last flag and both barycentrics;
* a beat has one to four valid lanes, contiguous from lane 0, and
  ``o_valid`` is high only with lane 0 valid;
* a valid lane carries no unknown bit, and the fields of an invalid lane
  are not compared;
* after a cycle with ``o_valid`` high and ``o_ready`` low, ``o_valid`` is
  still high and the lane valid bits and valid lanes are unchanged;
* in the workload run, and for the idle quads of the latency run, every
  beat holds four samples;
* in the latency run, every fully covered quad accepted into an idle unit
  delivers its first sample exactly 26 cycles after its acceptance edge;
* ``ahb_hreadyout`` is high and ``ahb_hresp`` low at every ``hclk`` edge
  after the first reset, and read data is compared where the case gives it.

A drain item waits until every sample of the quads accepted so far has
arrived. At the end of a run no expected sample may be left.

Configuration changes in mid-stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a commit or a fabric reset lands while quads are offered, the bench
cannot know in advance which quads are accepted before the load. The
generator therefore writes one expectation file for each configuration in
force during the case (up to three), in the order they come into force.
The bench accepts a quad when all its samples match one configuration that
is no older than the one used by the quad before it. So a quad never mixes
two configurations and the switch happens once, in order. A quad accepted
after the bench has read ``STATUS.PENDING`` as zero must use the last
configuration, and each of these cases must end on it.

Where the bench writes the commit itself, it also bounds the switch from
below. The commit edge is the last ``clk`` edge strictly before the rising
edge of ``hclk`` that ends the data phase of the ``COMMIT`` write. No request
for the new set exists before that edge, and the core loads only after
``q_ready`` has been low for a cycle. Every quad accepted up to the last edge
before the first edge after the commit with ``q_ready`` low must therefore
use the first configuration. Quads between that bound and the ``PENDING``
read may use either.

Resets
~~~~~~

``rst_n`` alone falls 0.3 cycle after a rising edge of ``clk``, and together
with ``hresetn`` at the same time as ``hresetn``. After the initial reset it is
held for exactly its minimum length of 8 cycles, and ``hresetn`` for exactly
4 ``hclk`` cycles, except where a test holds one of them longer on purpose.
``hresetn`` changes just after a rising edge of ``hclk``.

After ``rst_n`` falls, transfers up to the third rising edge are checked as
usual, and then every expected sample still outstanding is dropped. From
the fourth edge until four edges after ``rst_n`` rises, ``q_ready``,
``s_ready`` and ``o_valid`` must be low. The core must then resume on its own
with the configuration held in the fabric registers. The bench writes new
sample positions before the reset without committing them, so the first
quads after the reset show whether the core waited for that transfer.
Nothing is checked before the first reset has been asserted for four
cycles.

Runs
----

Each run is one entry of the bench's plusargs. The sign-off tool appends
``+period_ns`` to every entry.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - What the run checks
   * - ``+test=workload``
     - 256 fully covered quads over 55 perspective-correct primitives, with
       a setup packet before each primitive and ``o_ready`` high. Beats of
       four, and ``FIGURE samples_per_kcycle`` counted from the first output
       transfer to the last (cycles counted inclusively). It is also the
       activity run for power.
   * - ``+test=latency``
     - Three fully covered quads into an idle unit, each with a latency of
       exactly 26 ``clk`` edges from the acceptance edge to the first output
       transfer (``FIGURE quad_latency_cycles`` gives the largest). Then 240
       quads of one sample each, ``FIGURE sparse_samples_per_kcycle``.
       Last, 18 held releases of ``o_ready`` (see Held release).
   * - ``+test=coverage +seed=1`` to ``+seed=4``
     - 316 quads of random coverage (zero, single samples, whole pixels,
       full), lone partial quads with idle gaps between them, frequent slot
       reuse and random input gaps. ``o_ready`` is random at 70%, in random
       bursts, toggling every cycle and random at 20%. Then the output stall
       described below.
   * - ``+test=ordering +seed=4``
     - The setup ordering cases below, each after a leading quad of zero to
       three samples so that it starts at every lane position, first with
       ``o_ready`` high and then random. Then quad A waits behind a stalled
       output while setup S1, quads B1 and B2, setup S2 and quad C queue
       behind it, and the output is released.
   * - ``+test=config +seed=5``
     - Register reset values in the first cycle after ``hresetn`` rises,
       write and read-back of every register, ignored transfers, commits
       with quads between them, two commits under full back-pressure,
       quads offered while a commit lands, and a commit at eight offsets
       into a stream of one quad a cycle.
   * - ``+test=reset_core +seed=6``
     - ``rst_n`` alone in mid-traffic, three times, with ``o_ready`` random,
       held low and toggling, and once more in test mode. Then 20 core
       resets with register writes while ``rst_n`` is low (see Reload after
       a core reset).
   * - ``+test=reset_fabric +seed=7``
     - ``hresetn`` alone in mid-traffic, both resets together in
       mid-traffic, ``rst_n`` released 48 cycles before ``hresetn``,
       ``hresetn`` released about 120 cycles before ``rst_n``, the
       test-mode core reset of the ``reset_core`` run, and ``hresetn``
       at three offsets while the core waits for a drain that the held
       output blocks.
   * - ``+test=reset_sweep +seed=8``
     - A reset started at every ``clk`` cycle of one configuration
       transfer, for ``hresetn`` alone, ``rst_n`` alone and both together.
   * - ``+test=special +seed=9``
     - Special FP32 values under two sets of sample positions (one with
       offsets 0, 15, 16 and 31), then 768 quads whose planes cancel to a
       small signed sum.

The setup ordering cases are:

* a quad, then a setup packet for another slot, then a quad of that slot,
  in one window;
* a setup packet that rewrites the slot of the quad just before it and of
  the quad just after it, for a partial and a fully covered first quad;
* a six-sample quad, then a setup packet and a quad of the new slot;
* a fully covered quad in flight, then a setup packet rewriting its slot,
  then a fully covered quad of that slot;
* three setup packets in a row, each followed by one quad of its slot.

The configuration run also covers these register cases:

* reads of ``MODE``, ``STATUS`` (``PENDING`` set), ``COMMIT``, the unmapped
  offset 0x0C and the four ``SAMPLE_POS`` registers, back to back in the
  first cycles after ``hresetn`` rises;
* writes ignored because ``ahb_hsel`` is low, ``ahb_htrans`` is IDLE or
  BUSY, ``ahb_hsize`` is not a word, or the register is read-only;
* a SEQ write, address bits 1 and 0 ignored, and a read in the cycle right
  after a write to the same register;
* ``STATUS.PENDING`` read as one right after every commit, and ``MODE.ROUND``
  set without any effect on the results.

In the output stall of the coverage runs, four setup packets are followed
by 40 fully covered quads and 120 quads of random nonzero coverage, all of
those four slots, so that the stalled output stops the quads and not the
setup packets. The bench holds ``o_ready`` low until ``q_ready`` has stayed
low for 32 cycles (80 quads were accepted in the last run), which is only
possible once the quad queue, every lane's result buffer and every return
FIFO are full. After another 100 cycles the output is released in the
run's own ``o_ready`` pattern, and every sample is checked as usual.

Under full back-pressure in the configuration run, the bench holds
``o_ready`` low until ``q_ready`` has stayed low for 32 cycles (80 quads
were accepted in the last run).
It then writes new positions and ``MODE``, commits, checks that
``PENDING`` stays set for 40 ``hclk`` cycles, writes a second set and
commits again while the first transfer is still waiting, and releases
``o_ready``. The quads use three configurations in order.

The commit sweep at the end of the configuration run targets the quads
that are still in the skid register, the ingress register, the queue bypass
and the window when the request reaches the core. Its 96 quads have one to
four samples each, so the queue stays empty and a quad is accepted every
cycle with ``o_ready`` high. The new positions are written first. The
``COMMIT`` write then goes out 12 ``hclk`` cycles after an ``hclk`` edge,
and the stream starts 0 to 7 ``clk`` cycles after that same edge. The two
position sets alternate and differ in every nibble, so every sample tells
them apart. In the last run the commit edge fell 16 to 25 edges after the
first quad and the last quad before ``q_ready`` fell was accepted 6 edges
after the commit edge. At every offset the first quad with the new set was
the first one accepted after ``q_ready`` fell.

The abandoned load at the end of the fabric reset run is repeated three
times. Each time the bench commits a first set with the unit idle and offers
140 fully covered quads with ``o_ready`` held low until ``q_ready`` has
stayed low for 32 cycles. It writes and commits a second set, waits 20
``clk`` cycles so that the request has reached the core, waits 0, 3 or 10
``hclk`` cycles more and pulses ``hresetn`` for exactly 4 ``hclk`` cycles.
The core can load nothing yet, because the held output blocks the drain.
``STATUS.PENDING`` must read one and the ``SAMPLE_POS`` registers their
reset values before ``o_ready`` is released. The expectation files hold the
first set and the reset values only, so a quad that used the abandoned set
fails. The commit bound above keeps the 80 quads of the fill on the first
set, and quads accepted after ``PENDING`` reads zero must use the reset
values. In the last run the first quad after the fill was the first with
the reset values, at all three offsets.

We made both new checks fail on purpose in a copy of the bench. With the
second expectation of the abandoned load pointed at the committed set, the
run fails at the first quad after the release (tag 16). With the
``q_ready`` bound moved 40 edges late, the sweep fails at the first quad
with the new set.

The reset runs check these cases:

* in mid-traffic, the outputs before the reset edge are a correct prefix,
  and nothing that was dropped comes out afterwards;
* a setup packet and a quad are already offered when ``rst_n`` rises and
  must be taken once the core has loaded its configuration;
* an AHB write and a read back of ``MODE`` in the first ``hclk`` cycle
  after ``hresetn`` rises, followed by reads of ``PENDING`` (one) and of
  the ``SAMPLE_POS`` reset values;
* a write issued while ``hresetn`` is low is ignored;
* with ``hresetn`` held, the core stays stopped after ``rst_n`` rises, and
  ``PENDING`` stays set while ``rst_n`` is held.

In test mode the core reset bypasses the synchronizer, so the bench
requires the three handshake outputs low one edge after ``rst_n`` falls.

The sweep first measures how long an idle commit keeps ``PENDING`` set (27
``clk`` cycles in the last run). It then starts a reset 0 to 29 cycles after
the commit write and checks a new setup packet and quad after each one,
against the committed positions after ``rst_n`` alone and against the reset
values otherwise. The positions alternate between two sets, so a stale
shadow is caught.

The special values are zero of both signs, denormals, infinities, four NaN
patterns and the largest and smallest normal numbers, each as every origin
and as every gradient. They are followed by zero, negative and extreme 1/w,
overflow and underflow in the planes and in the final multiplies, exact and
near cancellation, small exact values whose sums are powers of two, random
bit patterns and random exponents over the whole range.

Reload after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric registers keep their values through ``rst_n`` alone, and the
core loads them through a transfer of its own before it resumes (interface
specification, section Resets). Writes to ``MODE`` and ``SAMPLE_POS`` while
``rst_n`` is low are legal, so the set that the core loads must be the
registers as they stand after the release. The ``reset_core`` run ends with
20 resets that check this. Three sets are used:

* the reset values;
* a first set, with ``MODE.ROUND`` set;
* a second set, whose ``SAMPLE_POS`` registers are the complement of the
  first set's, so that every sample moves, and with ``ROUND`` clear.

In every reset the second set is written in five back-to-back transfers
(``MODE``, then ``SAMPLE_POS[0]`` to ``SAMPLE_POS[3]``) while ``rst_n`` is
low, and never committed. ``rst_n`` rises 6.6 to 7.3 cycles after the last
data phase and 20 to 32 cycles after it fell, with ``o_ready`` high. Once
``q_ready`` is high and ``PENDING`` reads zero, one setup packet and one
fully covered quad are sent, and all 16 samples must match the model under
the second set. The resets differ in what comes before them:

* 13 resets with the unit idle and the first set committed and loaded. The
  writes start 0 to 12 cycles after ``rst_n`` falls, so the last data phase
  ends 12.5 to 24.8 cycles after the fall.
* 6 resets during a transfer. The reset values are committed and loaded,
  and the first set is written and committed. ``rst_n`` falls 0.8 to 6.5
  cycles after the ``COMMIT`` data phase, before the core can load it, and
  the writes start 4 cycles after the fall.
* The same with four fully covered quads held at the output by ``o_ready``
  low, so that the load waits for a drain, and ``rst_n`` falling 11 cycles
  after the commit.

A core that loads the snapshot of the commit, a snapshot taken while
``rst_n`` is low, or nothing at all therefore fails on the positions. In
the base revision ``ROUND`` has no effect. In the ECO revision the second
set's expectations are those of truncation, so a quad that the core rounds
under the first set's ``ROUND`` fails there.

Signed sums near zero
~~~~~~~~~~~~~~~~~~~~~

A plane whose terms nearly cancel leaves a sum ``R`` with its leading one
at a low bit (``L`` mostly from 4 to 23 in these vectors), so every bit of
``|R|`` reaches the mantissa. Then an error of one or two units in the signed sum,
such as a wrong count of negative terms in the two's complement correction,
changes the result. With large sums it only shows through a rare carry.

The ``cancellation`` case builds such a sum for each plane of every quad,
at sample ``s`` of some pixel. Every quad is fully covered, so that sample
goes to lane ``s``, and each lane gets 192 quads. The sample positions are
one mixed set whose offsets are never zero. For every sign pattern of
origin, ``d_dx`` and ``d_dy`` and both signs of ``R``, a quad is built in
each of these ways that the pattern allows:

* all three terms live, with the origin chosen to leave ``R``;
* two terms that cancel exactly, with a small third term whose full random
  mantissa loses bits below the 5 guard bits when it is aligned;
* one term zero or denormal with its sign bit set or clear, and the other two
  nearly cancelling.

That gives 48 combinations, each made four times in every lane and plane:
twice with values near one, once near 2^-97 and once near 2^107. Near 2^-97
the largest key ``K`` lies between 20 and 41, so the underflow limit of the
normalization is reached from both sides. Near 2^107, 1/w is large but w
stays a normal number, so it does not hide the other two planes. All values
are exact in FP32, and each combination was checked against the model for
the intended sign of ``R``.

Test vectors
------------

``tests/gen_cases.py`` writes the case files with a fixed seed, so they only
change with the generator or the model. Its note ``tests/cases/README.rst``
says how to regenerate them. With ``--revision eco`` it writes the same
stimulus with the expectations of the ECO revision to ``tests/cases_eco/``,
which is not generated by default. ``NAME.stim.hex`` holds one 256-bit word
a line and ``NAME.exp.hex`` one 80-bit word a line, both in hexadecimal.

.. list-table:: Stimulus items (bits 255:248 give the command)
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Item
   * - 0x00
     - End of the stimulus
   * - 0x01
     - Quad, ``q_data`` in bits 159:0
   * - 0x02
     - Setup packet, ``s_data`` in bits 223:0
   * - 0x03
     - AHB write of the word in bits 31:0 to the address in bits 36:32
   * - 0x04
     - AHB read of the address in bits 36:32, compared with bits 31:0
   * - 0x05
     - Write 1 to ``COMMIT``, then poll ``STATUS`` until ``PENDING`` reads 0
   * - 0x06
     - Offer nothing new for the number of ``clk`` cycles in bits 31:0
   * - 0x07
     - Wait until every sample of the quads accepted so far has arrived

Line 0 of an expectation file holds the number of samples. Each later line
holds one output lane, zero-extended to 80 bits, in output order (valid,
last, tag, pixel, sample, i and j, as in the lane format of the output beat).

The model takes a quad to use the gradients of its slot after every setup
item before it, and the configuration of the last 0x05 item before it. A
case reads only slots it has written itself, since the gradient memories
are undefined after a core reset.

Results
-------

All twelve runs pass on the RTL of the current checkout with Verilator
5.046 (``signoff run --only design,bench,coverage``). Together they take
about 2 s of simulation. They reach 100% of the RTL lines and 324 of 326
branches (99.4%, commit 45006df). The two branches missed are the ``else``
arms at lines 247 and 257 of ``rtl/siu_compact.sv``, which cannot be reached
with ``WINDOW_QUADS`` at 1. Branches that the parameter switches off
altogether, such as the later window entries in the lane select, are not
counted by the tool (17 points). The same runs also pass under the partition's own
configuration (``signoff/siu_lane.toml``), which checks ``siu_lane``
through its four instances in ``siu_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Run
     - Cycles
     - Samples
     - Result
     - Figures
   * - ``test=workload``
     - 1097
     - 4096
     - pass
     - ``samples_per_kcycle`` 4000 (goal at least 4000)
   * - ``test=latency``
     - 1829
     - 288 before the held releases (total not recounted)
     - pass
     - ``quad_latency_cycles`` 26 (exactly 26 required), ``sparse_samples_per_kcycle`` 1000
   * - ``test=coverage`` (four seeds)
     - 2436 to 6392
     - 3463 each
     - pass
     - input stopped after 80 quads with the output held
   * - ``test=ordering``
     - 657
     - 964
     - pass
     -
   * - ``test=config``
     - 4389
     - 6716
     - pass
     -
   * - ``test=reset_core``
     - 4300
     - 1937
     - pass
     -
   * - ``test=reset_fabric``
     - 3945
     - 8650
     - pass
     -
   * - ``test=reset_sweep``
     - 8848
     - 1440
     - pass
     - 90 resets over 30 cycles
   * - ``test=special``
     - 7655
     - 25440
     - pass
     -

The bench fails a run when an idle quad's latency is not exactly 26 cycles,
when the workload gives fewer than 4000 samples per 1000 cycles or when the
sparse stream gives fewer than 1000, since the specification states all
three.

Mutants
~~~~~~~

Both levels run the same bench. The top's draw covers every module of
``siu_top``, and the partition's draw (``signoff/siu_lane.toml``) puts its
mutants in ``u_lane0``. These are the figures of
``signoff run --only lock,design,bench,mutants`` before and after the held
release described below was added:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Configuration
     - Draw
     - Before
     - After
   * - ``siu_lane``
     - all
     - 29 of 30 (survivor 31)
     - 30 of 30
   * - ``siu_lane``
     - control
     - 19 of 20 (survivor 103)
     - 20 of 20
   * - ``siu_top``
     - all
     - 28 of 30
     - 28 of 30 (also on commits 45006df and 186f000)
   * - ``siu_top``
     - control
     - 20 of 20
     - 20 of 20

At least 85% of all and 70% of control mutants must be caught. Besides
these, the partition's draw over all modules has one more mutant proved
equivalent and one set aside as a scan-only change. The top's has three
more proved equivalent, and its control draw one. Earlier draws left survivors that led to the
test-mode reset, the near-cancellation values, the exact idle latency, the
output stall, the signed sums near zero and the held release.

Survivors of the top
^^^^^^^^^^^^^^^^^^^^

Two mutants of the top's draw survive. The latest figures come from
``signoff run signoff/siu_top.toml --only lock,design,bench,mutants`` on
commit 186f000. Its RTL is that of the freeze, and its RTL and bench are
unchanged at afffb23. The run's ``mutants.csv`` lists the two as:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Effect
   * - 2
     - Bit 1 of the constant in ``credit[k] + 6'(result_return[k]) < 6'd2``
       (``rtl/siu_compact.sv``, line 379) inverted for lane 1, which turns
       the limit into zero
     - Only lanes 0, 2 and 3 hold the issue back, and lane 1 can take a
       33rd sample
   * - 11
     - Pin ``SE`` of ``g_port[1].u_return_fifo.u_return_gate.u_icg`` stuck at
       one
     - The return register of lane 1 loads in every cycle

Lanes are fed and drained by rotation, so under mutant 2 lane 1 never trails
another lane by more than one credit and goes at most one sample past its
32. Its result buffer holds 34 (32 entries, the read register and the head
register), so no result is lost, and the beat sizes that change are free in
the specification. The per-lane limit cannot be seen at the ports of
``siu_top``. The RTL's own assertion in ``siu_compact``
(``!(lane_valid[k] && credit[k] == 6'd0)``) does catch it in an ordinary
simulation of the coverage runs, but the mutant runs drop assertions.

Under mutant 11 the FIFO entries still take the return register only in the
cycle after ``res_valid``, when it holds the same result as in the design,
so no output changes while ``scan_en`` is low. ``signoff/siu_top.toml``
holds ``scan_en`` at 0 under ``[[inserted]]``, yet the tool reports the
mutant as a survivor rather than setting it aside, which its documentation
allows when its analysis does not finish on a large design.

We tried three checkers bound into the design from the bench:

* at the ports of every ``siu_lane``, at most 32 samples issued on
  ``iss_valid`` that have not come back on ``res_valid``, and never more
  requests on ``res_pop`` outstanding than samples in the lane;
* at the address pins of every ``fakeregfile_32x46``, at most 30 results
  in the RAM, because the head and read registers fill before it;
* at every ``ICGx1_ASAP7_75t_R``, no rising edge of the gated clock when
  its enable and the bench's ``scan_en`` were both low during the low phase
  of the clock.

All twelve runs pass with them on the RTL. On copies of the RTL with each
change applied by hand, and with the RTL's assertions removed as in the
mutant runs, they fail:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Copy
     - Failing runs
     - First error
   * - mutant 2
     - ``coverage`` seeds 2 and 4
     - ``u_lane1``: 33 samples in the lane have no result yet, more than
       its 32 credits (the RAM checker alone reports 31 results in the RAM
       of ``u_lane1``)
   * - mutant 11
     - all twelve
     - the gated clock of ``g_port[1].u_return_fifo.u_return_gate`` pulses
       with its enable and ``scan_en`` both low, in the first cycles of the
       run

The mutant runs simulate ``siu_top`` flattened, so the partition checker
finds no instance there. The RAM and clock gate checkers do, and with them
the top's draw gives 30 of 30 and 20 of 20. The design check rejects that
bench, however (``bench/inside: 3 places where the bench reaches inside the
design``), since the bench must work through the ports of ``siu_top`` alone.
The checkers are therefore not part of the bench, and both mutants remain
misses of the top's draw. The score still meets the bars of 85% and 70%.

The partition and clock gate checkers run instead as a check of their own,
``make internal-checks``. It builds the testbench with both checkers bound
in (Verilator) and passes when all twelve runs pass on the RTL.
``make internal-checks-fault`` applies each change as a patch to a copy of
the RTL, runs the twelve with the RTL's assertions off, and passes only
when the checker meant for that change reports it. On the copy of mutant 2
the partition checker fails ``coverage`` seeds 2 and 4 (``u_lane1``: 33
samples in the lane have no result yet, more than its 32 credits). On the
copy of mutant 11, in which that clock gate's test enable is tied high, the
clock gate checker fails all twelve runs at the first clock edge.

A second draw (``--seed 2``), run before the last change to the stage 1
logic of the plane evaluation, gives 28 of 30 and 20 of 20. Its two survivors
are of the same kind. One updates a lane's credit count from the count of
the lane two places away, which differs from its own by at most one sample
and is equal again whenever the unit is idle, so the same margin absorbs
it. The other holds the clock enable of a lane's result output register on,
which only adds loads while ``res_valid`` is low.

Held release
^^^^^^^^^^^^

The two survivors of the partition make one change. The head register of
the result buffer never takes an input (``take_input`` at line 49 of
``rtl/siu_result_queue.sv`` held at zero, once through its first three
terms and once through ``!fetched``). A result that the design puts in the
head register then goes through the RAM and its read register, which takes
two cycles more. Nothing is lost or reordered. A result that finds the
buffer empty with a request outstanding still goes straight to the output
register, so the idle latency and both throughput figures are unchanged.

At the ports of ``siu_top`` the change needs a result that reaches the
empty buffer with no request outstanding. That happens only when the lane's
return FIFO and the output registers are full, which means the output is
held. The mutant then sends that result up to two cycles late. The next
result, which arrives with its request already outstanding and which the
design passes straight on, now finds the buffer busy and also goes through
the RAM. The output shows this only when the drain asks for these results
within those two cycles. Random ``o_ready`` patterns and long stalls almost
never line this up, so no earlier run saw it.

The latency run therefore ends with a held release. The cases
``release_3`` and ``release_4`` hold one setup packet, an early group of
three or four fully covered quads, a gap of 11 or 14 cycles and four more
fully covered quads, all of slot 12. The bench holds ``o_ready`` low from
the first acceptance for 24 to 32 cycles, each case at each length, and then
high. The early group waits complete at the output and in the result
buffers while the later group is still in the lanes. In this stream a quad
can only wait for its idle latency and for the beats ahead of it. From the
release on, every beat must therefore leave exactly one cycle after the
previous one, except that the first beat of a quad leaves exactly 26 cycles
after its acceptance edge when that is later.

We found the pattern by comparing the design and the mutant cycle by cycle
in a scratch copy, and then swept group sizes of two to four quads, gaps of
4 to 17 cycles and hold lengths of 0 to 44 cycles at the ports (1,764
runs). The design kept the rule in every run. The mutant broke it in six,
each time with the first quad of the later group one or two cycles late.
The two cases at nine hold lengths give the bench 18 releases around the
two worst gaps, and the design passes all of them. With the mutant in
``u_lane0`` four of them fail, with lines such as::

   ERROR 1085.419 ns cycle 1152: beat 0 of quad 3 leaves at cycle 1152, expected 1150 (accepted at edge 1124, o_ready high from 1138)

In the sign-off run both mutants are caught by ``test=latency``. The held
release adds 1,254 cycles to the latency run, which now takes 1,829.

Some mutants are caught by one run only, because only that run has the
stimulus: the loss of the empty-queue bypass (two more cycles of idle
latency) and the head register of the result buffer by the latency run,
and faults in the sign correction and the underflow limit of the plane
evaluation by the special run. The test-mode reset is applied in both the
``reset_core`` and the ``reset_fabric`` run.

Not covered
-----------

* ``ahb_hready`` is held high. The slave's handling of wait states
  inserted by another slave is not exercised.
* How many samples a beat holds is free in the specification and is not
  compared with the model, apart from beats of four in the workload.
* The cost of a setup packet with partial coverage (at most two beats) is
  not measured.
* The limit of 32 samples in flight per lane is not visible at the ports,
  so it is checked only through the absence of lost or corrupted samples.
* ``PENDING`` is only checked to read one right after a commit or a fabric
  reset and zero at the end. Its exact clearing point is not checked.
* Unknown values can only show in a four-state simulator. Verilator is
  two-state, so the checks for unknown bits have no effect there.
* The bench has not yet been run on the synthesized or the final netlist.
* In the base revision the ``ROUND`` that the core holds is not visible at
  the ports, so the reload after a core reset checks it only in the ECO
  revision.

ECO revision
------------

The revision's bench is this bench with two test patches, applied with the
RTL patches to a copy of the sources. ``make eco-source`` (``eco/rtl.mk``)
copies ``rtl/``, ``sim/``, ``tb/``, ``tests/``, ``model/``, ``designs/`` and
``doc/`` to ``build/eco/source`` and applies, without fuzz and in this
order:

1. ``eco/eco1_whole_pixel.patch`` (RTL of ECO 1)
2. ``eco/eco1_tests.patch``
3. ``eco/eco2_round_nearest.patch`` (RTL of ECO 2)
4. ``eco/eco2_tests.patch``

``doc/`` is copied because the RTL patches also carry text for the
specification. The copy's case files are generated by its own generator with
``--revision eco --out tests/cases``, and ``eco-source`` fails when they
differ from what that generator writes. The sign-off command runs the bench
from the project's root, so the copy's design files are rewritten with paths
into the copy (``build/eco/siu_top.json`` and ``build/eco/siu_lane.json``),
and every run gets ``+cases`` pointing at the copy's case files.
``make eco-bench`` then runs
``signoff run eco/siu_top_eco_bench.toml -D eco=build/eco --only lock,design,bench``.

The test patches add these checks:

* every output beat of every run must end with the last sample of its quad
  or before a sample of another pixel, so no pixel spreads over two beats;
* the coverage runs add the ``whole_pixel`` case after their random stream,
  under the run's own ``o_ready`` pattern and input gaps. It holds every
  pattern of pixel sample counts (0 to 4 in each pixel, 625 quads) with
  random samples, a setup packet every one to six quads over four slots
  with reuse, single-sample and zero-coverage quads, idle gaps and lone
  quads. The output stall that follows is checked the same way;
* the latency run adds a steady stream of 64 quads of coverage 0x7777,
  in which every beat must hold exactly three samples, and prints
  ``FIGURE pixel_samples_per_kcycle`` (at least 3000);
* the special run adds the ``rounding`` case. Its gradients are zero, so
  i/w and j/w are the quad's origins and w is the reciprocal of its 1/w
  origin. The origins are solved for 60 products: halfway cases that go up
  and that stay even with bit 47 set and clear, one unit above and below
  halfway, carries into the exponent (six of them also halfway), the
  largest finite result rounding to an infinity, a zero rounding up to the
  smallest normal number and a carry from ``E = -1`` that stays a zero.
  They run as 30 quads of one pixel, first with ``MODE.ROUND`` set and then
  clear, followed by 40 quads of perspective-correct primitives in both
  modes. The generator fails if a kind of outcome is missing;
* the configuration run's commits with ``MODE.ROUND`` set
  (``config_commit`` and the first set of ``config_fill``) now expect
  rounded results.

Every sample is still compared bit for bit with the model, which now
includes its ECO revision, so the output order is checked as before. The
model's own tests (``python3 -m pytest -q model``, 41 passed and 10
expected failures) cover halfway cases, the carry, both ends of the range
and the issue grouping, and six wrong variants of the revision (ties away
from zero, ties toward zero, a carry that keeps the exponent, bit 22 left
out of the sticky bit, base grouping, one pixel a beat) must each fail them.

The bench check of ``make eco-bench`` gives these results, with the figures from its report in ``build/eco/signoff_bench``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Run
     - Cycles
     - Samples
     - Result
     - Figures
   * - ``test=workload``
     - 1097
     - 4096
     - pass
     - ``samples_per_kcycle`` 4000 (goal at least 4000)
   * - ``test=latency``
     - 2121
     - 3216
     - pass
     - ``quad_latency_cycles`` 26 (limit 28), ``sparse_samples_per_kcycle`` 1000, ``pixel_samples_per_kcycle`` 3000
   * - ``test=coverage`` (four seeds)
     - 5665 to 15862
     - 8616 each
     - pass
     -
   * - ``test=ordering``
     - 650
     - 964
     - pass
     -
   * - ``test=config``
     - 4403
     - 6716
     - pass
     -
   * - ``test=reset_core``
     - 4246
     - 1939
     - pass
     -
   * - ``test=reset_fabric``
     - 3983
     - 8643
     - pass
     -
   * - ``test=reset_sweep``
     - 8848
     - 1440
     - pass
     -
   * - ``test=special``
     - 8186
     - 26310
     - pass
     -

The twelve runs take 2.4 s of simulation. Run alone with
``--only coverage`` on the same copy, they reach 100% of the revision's RTL
lines (936 of 936) and 334 of 336 branches, missing the same two ``else``
arms of ``rtl/siu_compact.sv`` as the base.

``make eco-bench-fault`` runs the revision's bench on two copies that each
leave out one RTL patch, and passes only when both fail at the new checks:

* Without ECO 1, ten of the twelve runs fail at the whole-pixel check, for
  example ``beat of 4 samples ends inside pixel 1 of quad tag 1, after
  sample 1`` in the first coverage run. The latency run fails first at
  ``beat of 4 samples where every beat must hold 3``. Only the workload and
  the reset sweep, whose quads are fully covered, pass.
* Without ECO 2, the workload passes and the configuration and special runs
  fail. The first miss of the rounding case is a halfway case,
  ``got ... i 1f79f889 ..., expected ... i 1f79f88a``.

The rounding takes its sticky bit from the operands: product bits 21:0 are
all clear exactly when the trailing zeros of the two 24-bit significands add
up to 22 or more, since the trailing zeros of a product are the sum of its
factors'. ``make eco-sticky-proof`` proves that identity with a SAT solver
for every pair of significands (``eco/sticky_check.sv``), and fails with
the comparison reversed (``make eco-sticky-proof-fault``). The same
reversal in the RTL patch was caught by the revision's bench, with 12
errors in the special run. ``make lane-eco-guide-proof`` proves the
multiplier that guides the partition's netlist edit
(``flow/siu_lane/eco2_fp_mult.sv``) equal to the patched one, register for
register, and its fault target catches an increment that reads the wrong
fraction bit. CI runs both proofs.

Not covered in the revision:

* Beat sizes are compared with the model's grouping only for fully covered
  quads and for coverage 0x7777, because they depend on timing elsewhere.
* Coverage, mutants, gate-level simulation and equivalence with
  ``MODE.ROUND`` clear were not run by these targets. They belong to the
  revision's sign-off configurations.
* The bench was not run through ``designs/siu_lane.json`` of the copy.
