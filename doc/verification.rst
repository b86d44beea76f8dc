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
     - Three fully covered quads into an idle unit, ``FIGURE
       quad_latency_cycles`` as the largest number of ``clk`` edges from the
       acceptance edge to the first output transfer. Then 240 quads of one
       sample each, ``FIGURE sparse_samples_per_kcycle``.
   * - ``+test=coverage +seed=1`` to ``+seed=4``
     - 316 quads of random coverage (zero, single samples, whole pixels,
       full), lone partial quads with idle gaps between them, frequent slot
       reuse and random input gaps. ``o_ready`` is random at 70%, in random
       bursts, toggling every cycle and random at 20%.
   * - ``+test=ordering +seed=4``
     - The setup ordering cases below, each after a leading quad of zero to
       three samples so that it starts at every lane position, first with
       ``o_ready`` high and then random. Then quad A waits behind a stalled
       output while setup S1, quads B1 and B2, setup S2 and quad C queue
       behind it, and the output is released.
   * - ``+test=config +seed=5``
     - Register reset values in the first cycle after ``hresetn`` rises,
       write and read-back of every register, ignored transfers, commits
       with quads between them, two commits under full back-pressure and
       quads offered while a commit lands.
   * - ``+test=reset_core +seed=6``
     - ``rst_n`` alone in mid-traffic, three times, with ``o_ready`` random,
       held low and toggling, and once more in test mode.
   * - ``+test=reset_fabric +seed=7``
     - ``hresetn`` alone in mid-traffic, both resets together in
       mid-traffic, ``rst_n`` released 48 cycles before ``hresetn``, and
       ``hresetn`` released about 120 cycles before ``rst_n``.
   * - ``+test=reset_sweep +seed=8``
     - A reset started at every ``clk`` cycle of one configuration
       transfer, for ``hresetn`` alone, ``rst_n`` alone and both together.
   * - ``+test=special +seed=9``
     - Special FP32 values under two sets of sample positions (one with
       offsets 0, 15, 16 and 31).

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

Under full back-pressure the bench holds ``o_ready`` low until ``q_ready``
has stayed low for 32 cycles (81 quads were accepted in the last run).
It then writes new positions and ``MODE``, commits, checks that
``PENDING`` stays set for 40 ``hclk`` cycles, writes a second set and
commits again while the first transfer is still waiting, and releases
``o_ready``. The quads use three configurations in order.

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

Test vectors
------------

``tests/gen_cases.py`` writes the case files with a fixed seed, so they only
change with the generator or the model. Its note ``tests/cases/README.rst``
says how to regenerate them. ``NAME.stim.hex`` holds one 256-bit word a line
and ``NAME.exp.hex`` one 80-bit word a line, both in hexadecimal.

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
5.046 (``signoff run --only design,bench,coverage,mutants``). Together they
take 0.69 s of simulation and reach 100% of the RTL lines and branches.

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
     - 575
     - 288
     - pass
     - ``quad_latency_cycles`` 26 (goal at most 28), ``sparse_samples_per_kcycle`` 1000
   * - ``test=coverage`` (four seeds)
     - 1600 to 3742
     - 1975 each
     - pass
     -
   * - ``test=ordering``
     - 626
     - 964
     - pass
     -
   * - ``test=config``
     - 2899
     - 5140
     - pass
     -
   * - ``test=reset_core``
     - 1399
     - 1629
     - pass
     -
   * - ``test=reset_fabric``
     - 1114
     - 1532
     - pass
     -
   * - ``test=reset_sweep``
     - 8848
     - 1440
     - pass
     - 90 resets over 30 cycles
   * - ``test=special``
     - 4041
     - 13152
     - pass
     -

The bench fails a run when the latency is over 28 cycles, when the workload
gives fewer than 4000 samples per 1000 cycles or when the sparse stream gives
fewer than 1000, since the specification states all three.

Of the 30 mutants drawn over all modules, 26 are caught (at least 85% is
required, three more were proved equivalent), and 20 of 20 in control logic
(at least 70%). The test-mode reset and the near-cancellation values were added
after a first draw left them as survivors. These four remain:

* the credit limit of the compaction (``credit[k] + result_return[k] < 2``
  with the constant changed to zero), which no run turns into a lost or
  corrupted sample;
* the bypass of an empty quad queue, whose loss raises the latency to
  exactly 28 cycles, still within the specification;
* a clock-gate test enable stuck at one, which changes no output;
* a sign term of the j-plane evaluation in lane 3, which no value set so
  far exposes.

Not covered
-----------

* ``ahb_hready`` is held high. The slave's handling of wait states
  inserted by another slave is not exercised.
* How many samples a beat holds is free in the specification and is not
  compared with the model, apart from beats of four in the workload.
* The cost of a setup packet with partial coverage (at most two beats) is
  not measured.
* ``PENDING`` is only checked to read one right after a commit and zero at
  the end. Its exact clearing point is not checked.
* Unknown values can only show in a four-state simulator. Verilator is
  two-state, so the checks for unknown bits have no effect there.
* The bench has not yet been run on the synthesized or the final netlist.
