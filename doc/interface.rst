Pyrolusite-SIU interface
========================

This document specifies what is seen at the ports and registers of
``siu_top`` and of its partition ``siu_lane``, fully enough to verify the
block from. The arithmetic is bit-exact: the reference model in
``model/siu_model.py`` implements this document and nothing else.

Terms
-----

quad
   Four pixels in a 2 x 2 square, numbered 0 (upper left), 1 (upper right),
   2 (lower left) and 3 (lower right). Pixel ``p`` lies at column
   ``p & 1`` and row ``p >> 1`` of the quad.

sample
   One of four sample positions inside a pixel, index 0 to 3. Sample ``s``
   of pixel ``p`` is covered when coverage bit ``4p + s`` is set.

beat
   One issue cycle of the compaction logic. A beat carries one to four
   covered samples, each to one lane.

slot
   One of 64 entries of the gradient memory, named by the setup packet that
   writes it and by every quad that reads it.

Ports of siu_top
----------------

Every port except the clocks and resets is synchronous to the clock named
in the table. Bit 0 is the least significant bit of every vector.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted and released asynchronously
   * - ``hclk``
     - in
     - 1
     - 
     - Fabric clock, 533 MHz (1876 ps), asynchronous to ``clk``. The
       core needs it only for a configuration transfer.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released synchronously to ``hclk`` as
       AHB-Lite requires
   * - ``q_valid``
     - in
     - 1
     - ``clk``
     - Quad offered
   * - ``q_ready``
     - out
     - 1
     - ``clk``
     - Quad accepted when ``q_valid`` and ``q_ready`` are both high at a
       rising edge; driven by a flop
   * - ``q_data``
     - in
     - 160
     - ``clk``
     - Quad packet, see `Quad packet`_
   * - ``s_valid``
     - in
     - 1
     - ``clk``
     - Setup packet offered
   * - ``s_ready``
     - out
     - 1
     - ``clk``
     - Setup packet accepted when ``s_valid`` and ``s_ready`` are both
       high; driven by a flop
   * - ``s_data``
     - in
     - 224
     - ``clk``
     - Setup packet, see `Setup packet`_
   * - ``o_valid``
     - out
     - 1
     - ``clk``
     - Output beat present
   * - ``o_ready``
     - in
     - 1
     - ``clk``
     - Output beat taken when ``o_valid`` and ``o_ready`` are both high
   * - ``o_data``
     - out
     - 304
     - ``clk``
     - Four output lanes of 76 bits, see `Output beat`_
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 5
     - ``hclk``
     - Byte address within the register block; bits 1 and 0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type; only bit 1 (NONSEQ or SEQ against IDLE or BUSY) is
       used
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size; only word transfers (``3'b010``) write
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Always high: every transfer completes with no wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - Always low (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode; the core reset is taken straight from ``rst_n``
   * - ``scan_in``
     - in
     - 12
     - 
     - Scan chain inputs, see `Scan`_
   * - ``scan_out``
     - out
     - 12
     - 
     - Scan chain outputs

Quad packet
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``coverage``
     - Bit ``4p + s`` set when sample ``s`` of pixel ``p`` is covered
   * - 21:16
     - ``slot``
     - Gradient slot of the quad's primitive
   * - 27:22
     - ``tag``
     - Returned with every output sample of the quad
   * - 31:28
     - reserved
     - Ignored
   * - 63:32
     - ``origin_i``
     - i/w at the quad origin, FP32
   * - 95:64
     - ``origin_j``
     - j/w at the quad origin, FP32
   * - 127:96
     - ``origin_w``
     - 1/w at the quad origin, FP32
   * - 159:128
     - reserved
     - Ignored

The quad origin is the upper left corner of pixel 0. A quad whose coverage
is zero is accepted, reads no gradients and produces no output, so it may
name any slot.

Setup packet
------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``slot``
     - Gradient slot written
   * - 31:6
     - reserved
     - Ignored
   * - 63:32
     - ``di_dx``
     - Gradient of i/w per pixel in x, FP32
   * - 95:64
     - ``di_dy``
     - Gradient of i/w per pixel in y
   * - 127:96
     - ``dj_dx``
     - Gradient of j/w in x
   * - 159:128
     - ``dj_dy``
     - Gradient of j/w in y
   * - 191:160
     - ``dw_dx``
     - Gradient of 1/w in x
   * - 223:192
     - ``dw_dy``
     - Gradient of 1/w in y

Output beat
-----------

``o_data`` carries four lanes. Lane ``k`` occupies bits ``76k + 75`` to
``76k``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Lane bits
     - Field
     - Meaning
   * - 75
     - ``valid``
     - The lane carries a sample
   * - 74
     - ``last``
     - This is the last covered sample of its quad
   * - 73:68
     - ``tag``
     - The quad's tag
   * - 67:66
     - ``pixel``
     - Pixel index within the quad
   * - 65:64
     - ``sample``
     - Sample index within the pixel
   * - 63:32
     - ``i``
     - Perspective-correct barycentric i, FP32
   * - 31:0
     - ``j``
     - Perspective-correct barycentric j, FP32

A beat with ``n`` samples has lanes 0 to ``n - 1`` valid and the other lanes
invalid. Fields other than ``valid`` of an invalid lane are unspecified and
must not be checked. ``o_valid`` is high only when lane 0 is valid.

Sample order
------------

The covered samples of a quad form its *sample order*: pixel 0 to 3, and
within a pixel sample 0 to 3. Every covered sample of every accepted quad
leaves the block exactly once, and the output carries them in quad
acceptance order and, within a quad, in sample order. Flattening the valid
lanes of consecutive output beats (lane 0 first) gives exactly that
sequence.

A beat is formed by the compaction logic from the next one to four covered
samples of the window, which holds up to ``WINDOW_QUADS`` quads (1 in this
revision). A beat can therefore end inside a pixel, and with a larger window
it can hold samples of two quads. Each output beat carries the samples of exactly one issue beat.
How many samples a beat holds depends on arrival and stall timing and is
not part of this interface, beyond these rules:

* a beat holds at least one and at most four samples;
* with every quad fully covered, a steady input and ``o_ready`` high, every
  beat holds four samples;
* a beat holds no sample of a quad that a pending setup packet fences (see
  `Ordering of setup packets and quads`_).

Handshakes
----------

All three streaming interfaces follow valid/ready. Once ``q_valid`` or
``s_valid`` is high it must stay high, with its data unchanged, until the
transfer. ``o_valid`` and ``o_data`` behave the same way towards the sink.
``q_ready`` and ``s_ready`` come from flops, and each input has a skid
register for the one transfer that can arrive in the cycle after ready
falls. ``o_ready`` may change in any cycle; the output keeps its full rate
through a one-beat skid register.

A setup packet and a quad accepted at the same edge are ordered setup first.

Ordering of setup packets and quads
-----------------------------------

Every quad reads the gradients of its slot as they stand after every setup
packet accepted before it, and before any setup packet accepted after it.
The block keeps this with a count: each quad carries the number of setup
packets accepted before it, modulo 4, and none of its samples issues until
that many setup packets have been written to the gradient memories. At most
three setup packets are pending (two in the setup buffer and one in the
skid register), so the count cannot wrap past a pending one.

The write of a setup packet travels with one beat, to all four partitions
at once. That beat is the one that issues the last sample of the quads
accepted before the setup packet, or a later beat that comes before the
first sample of a quad accepted after it. The write takes effect after its
beat: samples of that beat and of
earlier beats use the old gradients, and samples of later beats the new
ones. The write uses a beat in which no lane reads its gradient memory. A
lane reads its memory only when its sample's slot differs from the slot of
the lane's previous sample. When no such beat comes before the first fenced
quad, the write goes in an empty beat (a bubble), as does the write of a
setup packet with no quad after it, so a setup packet never waits for a
quad.

With every quad fully covered, three beats in four leave every memory free,
so setup packets cost no throughput. With partial coverage, one setup
packet costs at most two beats: the beat before the fenced quad may end
short, and one bubble may follow it.

Writing a setup packet to a slot that quads in flight still use is allowed:
they use the old gradients when accepted before the setup packet.

Registers
---------

The register block sits on ``hclk`` behind the AHB-Lite slave. Every
transfer completes in one data phase with ``ahb_hresp`` OKAY. Reads of
unmapped addresses return zero, and writes to them, to read-only registers
or with a size other than a word are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``MODE``
     - RW
     - 0x00000000
     - Bit 0 ``ROUND``: rounding of the final multiplies, reserved for
       round-to-nearest-even. This revision truncates whatever its value.
       Bits 31:1 read as zero.
   * - 0x04
     - ``COMMIT``
     - WO
     - 
     - Writing 1 to bit 0 commits ``MODE`` and the ``SAMPLE_POS``
       registers to the core. Reads return zero.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00000001
     - Bit 0 ``PENDING``: a commit, or the transfer of the reset values
       after ``hresetn``, has not yet been loaded by the core. The reload
       after ``rst_n`` alone does not set it.
   * - 0x10 + 4p
     - ``SAMPLE_POS[p]``
     - RW
     - 0xEAA26E26
     - Sample positions of pixel ``p`` (0 to 3). Byte ``s`` holds sample
       ``s``: bits 3:0 the x position and bits 7:4 the y position, in
       sixteenths of a pixel from the pixel's upper left corner.

The reset value of each ``SAMPLE_POS`` register places the four samples of
every pixel at (6, 2), (14, 6), (2, 10) and (10, 14) sixteenths, the usual
rotated-grid pattern.

Writes to ``MODE`` and ``SAMPLE_POS`` change only the fabric-side
registers, and read back at once. The core keeps its own copy (the shadow),
which changes only when a committed set is loaded.

Configuration transfer
----------------------

A write of 1 to ``COMMIT`` bit 0 sets ``PENDING``. When no transfer is in
progress, the fabric side copies ``MODE`` and the four ``SAMPLE_POS``
registers into a snapshot register and raises a request level towards the
core. A commit made while a transfer is in progress is remembered and
starts a new transfer, with a new snapshot, once the current one has ended.
``PENDING`` clears when the last transfer has ended and no commit is
waiting. Several commits before a transfer starts are loaded as one.

When the core sees the request, it holds ``q_ready`` low. It loads its
shadow from the snapshot only when all of these hold:

* ``q_ready`` is low and has been low for at least one cycle;
* the quad skid register, the ingress register, the quad queue, the
  prefetch register and the window are empty;
* every lane has all 32 of its result credits back.

It then raises its acknowledge level and allows ``q_ready`` again. The
fabric drops the request when it sees the acknowledge, the core drops the
acknowledge when it sees the request fall, and the transfer ends when the
fabric sees the acknowledge fall. Both levels cross through two-flop
synchronizers, and the snapshot stays unchanged from before the request
rises until after the acknowledge falls.

A quad therefore uses the configuration that was in force in the core when
it was accepted, for all of its samples, and no sample in flight sees a mix
of two configurations. Software that needs a known configuration for a
quad commits, waits for ``PENDING`` to read zero, and only then lets that
quad be sent. Setup packets are not held during a load and do not depend on
the configuration.

If the request falls before the core has loaded (a fabric reset), the core
abandons the load once its synchronizer shows the fall. Up to three ``clk``
cycles after the fall it can still load the snapshot and raise its
acknowledge for one cycle, so quads accepted before the reset values are
loaded may use that committed set.

The shadow drives ``cfg_round`` of every partition.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the core domain and every partition. The input queue, the
       window, every lane's pipeline and result buffer, the return FIFOs,
       the output registers and the setup buffer are emptied; every quad,
       setup packet and sample in flight is lost. The core reset takes
       effect at the third rising edge of ``clk`` after ``rst_n`` falls
       (the fourth inside the partitions). From that edge until the block
       resumes, ``q_ready``, ``s_ready`` and ``o_valid`` are low, and a
       transfer accepted before it but not yet delivered is lost.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Returns ``MODE`` and ``SAMPLE_POS`` to their reset values, sets
       ``PENDING`` and abandons any transfer in progress. The slave
       ignores transfers while ``hresetn`` is low, and takes a transfer in
       the first cycle after it rises.

``rst_n`` passes through a two-flop synchronizer and one retiming flop for
each partition, so the core reset is released three to four cycles after
``rst_n`` rises. Eight cycles cover the synchronizer, the retiming and one
cycle of synchronous reset everywhere, with margin. Four ``hclk`` cycles
(7.5 ns) cover the core's synchronizer on the request level, a late load
with its one-cycle acknowledge, and the 941 ps bound on each crossing, so
the fabric cannot start a new snapshot while the core may still sample the
old one or raise a late acknowledge. Both minimum lengths hold with ``clk``
at 941 ps or faster and ``hclk`` at 1876 ps or slower.

After ``rst_n`` alone, the core asks the fabric for a transfer through a
third synchronized level, keeps ``q_ready`` and ``s_ready`` low until that
transfer has been loaded, and then resumes. The fabric registers keep their
values, so the core comes back with the last programmed configuration. The
level rises in the first cycle after the core reset is released, and the
core resumes only with a snapshot whose request it has seen low three or
more cycles after the release, so that snapshot was taken after the
release. Writes to ``MODE`` and ``SAMPLE_POS``
while ``rst_n`` is low are therefore in the set that the core resumes
with, committed or not. A transfer that is under way across the reset
completes its handshake first and is followed by the requested one. The
gradient memories are not cleared, but their contents are undefined after
a core reset: a quad sent after a core reset may use only slots written by
setup packets accepted after that reset.

After ``hresetn`` alone, the fabric sends its reset values as an ordinary
transfer, and ``PENDING`` reads one until the core has loaded them. Quads
keep flowing in the core until it sees that request.

When both resets are asserted together, each domain behaves as above, and
the core resumes once the reset values have been loaded.

In test mode (``test_mode`` high) the core reset follows ``rst_n``
directly, bypassing the synchronizer.

Lane arithmetic
---------------

Each sample is evaluated from its quad's three origins, its slot's six
gradients and its position. All values are IEEE 754 single precision
(FP32), with these simplifications used throughout:

* a denormal input is taken as zero of the same sign;
* a result whose biased exponent would be 0 or less is a zero of the
  result's sign;
* a result whose biased exponent would be 255 or more is an infinity of
  the result's sign;
* every NaN produced is the canonical NaN 0x7FC00000;
* every result is truncated (rounded toward zero), never rounded up.

For a finite nonzero FP32 value ``a`` we write ``e(a)`` for its biased
exponent and ``M(a) = 2^23 + mantissa`` for its 24-bit significand, so
``a = (-1)^sign * M(a) * 2^(e(a) - 150)``.

Sample position
~~~~~~~~~~~~~~~

Sample ``s`` of pixel ``p`` has the offset, in sixteenths of a pixel from
the quad origin,

* ``ox = 16 * (p & 1) + x[p][s]``
* ``oy = 16 * (p >> 1) + y[p][s]``

where ``x`` and ``y`` come from the shadow of ``SAMPLE_POS[p]`` byte ``s``.
Both offsets lie between 0 and 31.

Plane evaluation
~~~~~~~~~~~~~~~~

Each of the three planes (i/w, j/w and 1/w) is evaluated as
``v = origin + d_dx * ox / 16 + d_dy * oy / 16`` in one fused step with a
single truncation at the end. The three terms are:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Term
     - Significand ``S`` (29 bits)
     - Exponent key ``Y``
     - Zero when
   * - 0
     - ``M(origin) * 2^5``
     - ``e(origin)``
     - ``e(origin) = 0``
   * - 1
     - ``M(d_dx) * ox``
     - ``e(d_dx) + 1``
     - ``e(d_dx) = 0`` or ``ox = 0``
   * - 2
     - ``M(d_dy) * oy``
     - ``e(d_dy) + 1``
     - ``e(d_dy) = 0`` or ``oy = 0``

Each term equals ``(-1)^sign * S * 2^(Y - 155)``; the sign of terms 1 and
2 is that of the gradient. The evaluation is then:

1. If any of the three inputs has a biased exponent of 255 (infinity or
   NaN), the result is the canonical NaN.
2. If every term is zero, the result is +0.
3. ``K`` is the largest ``Y`` among the nonzero terms.
4. Each nonzero term is aligned to ``A = floor(S * 2^5 / 2^(K - Y))``, so
   bits shifted below the 5 guard bits are dropped (a shift of 34 or more
   gives zero).
5. ``R`` is the signed sum of the aligned terms. If ``R = 0`` the result
   is +0.
6. Otherwise let ``L`` be the position of the leading one of ``|R|``
   (``|R| < 2^36``). The biased exponent is ``E = L + K - 33``, the sign
   is that of ``R``, and the mantissa is the 23 bits of ``|R|`` below the
   leading one, filled with zeros below bit 0 when ``L < 23``.
7. ``E`` of 0 or less, or of 255 or more, gives a zero or an infinity as
   above.

Reciprocal
~~~~~~~~~~

The value ``q`` of the 1/w plane is inverted to ``w``:

* ``q`` NaN gives the canonical NaN; ``q`` infinite gives a zero, and ``q``
  zero an infinity, each with the sign of ``q``.
* Otherwise, with ``X = M(q)`` and ``e = e(q)``, the steps below are
  exact integer operations (``>>`` drops the bits shifted out):

  1. Seed: ``t = mantissa(q) >> 16`` (0 to 127) and
     ``Y0 = floor(2^18 / (257 + 2t) + 1/2)``, a value from 513 to 1020
     read from a 128-entry table.
  2. ``D1 = (2^34 - X * Y0) >> 14`` and ``Y1 = (Y0 * D1) >> 11``.
  3. ``D2 = (2^42 - X * Y1) >> 13`` and ``Y2 = (Y1 * D2) >> 20``.
  4. ``Y2`` lies between ``2^25`` and ``2^26 - 1`` for every mantissa
     (the reference model checks all 2^23 of them). The mantissa is bits
     24:2 of ``Y2`` and the biased exponent ``E = 253 - e``.
  5. The sign is that of ``q``; ``E`` of 0 or less gives a zero.

``Y0``, ``Y1`` and ``Y2`` approximate ``1 / x`` with ``x = X / 2^23`` at
10, 18 and 26 fractional bits. Every step approaches from below, so ``w``
is never larger in magnitude than the exact reciprocal of ``q``. For
``q`` a power of two the result lies one unit in the last place below the
exact value.

Final multiplies
~~~~~~~~~~~~~~~~

The outputs are ``i = (i/w) * w`` and ``j = (j/w) * w``, each an FP32
product of the evaluated plane value and ``w``:

* a NaN operand, or zero times infinity, gives the canonical NaN;
* otherwise an infinite operand gives an infinity, and a zero operand a
  zero, with the exclusive OR of the signs;
* otherwise ``P = M(a) * M(b)`` (48 bits). If bit 47 of ``P`` is set, the
  mantissa is bits 46:24 and ``E = e(a) + e(b) - 126``; else the mantissa
  is bits 45:23 and ``E = e(a) + e(b) - 127``. The sign is the exclusive
  OR of the signs, and ``E`` is limited as above.

``MODE.ROUND`` is wired to these multipliers as ``cfg_round`` and has no
effect in this revision.

Accuracy
~~~~~~~~

For inputs whose three terms in each plane do not cancel (the magnitude of
the evaluated plane is at least 1/64 of its largest term) and whose results
are normal numbers, ``i`` and ``j`` lie within 2^-18 of the double
precision values, relative to their magnitude. The reference model's unit
tests check this bound on random perspective-correct triangles.

Throughput and latency
----------------------

* A stream of fully covered quads, with a setup packet between primitives
  and ``o_ready`` held high, leaves at four samples a cycle once the
  pipeline has filled: 4000 samples per 1000 cycles, counted from the
  first output transfer to the last.
* With the block idle, a fully covered quad's first sample leaves exactly
  26 cycles after its acceptance edge (the requirement allows 28): the
  latency
  is the number of ``clk`` cycles from the rising edge at which the quad is
  accepted to the rising edge at which its first sample is transferred.
* Refill of the window is one quad a cycle once the pipeline has filled,
  so sparse coverage (one sample a quad) runs at one sample a cycle.

Partition interface
-------------------

``siu_lane`` is one lane. Every port is registered on both sides of the
boundary, so a port carries a flop output of the sender and is captured in
a flop of the receiver. All ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous, from a retiming flop of the top
   * - ``iss_valid``
     - in
     - 1
     - A sample issued to this lane
   * - ``iss_end``
     - in
     - 1
     - The sample ends its issue beat
   * - ``iss_last``
     - in
     - 1
     - The sample is the last of its quad
   * - ``iss_tag``
     - in
     - 6
     - Quad tag
   * - ``iss_pixel``
     - in
     - 2
     - Pixel index
   * - ``iss_sample``
     - in
     - 2
     - Sample index
   * - ``iss_slot``
     - in
     - 6
     - Gradient slot
   * - ``iss_offset_x``
     - in
     - 5
     - ``ox``, sixteenths of a pixel
   * - ``iss_offset_y``
     - in
     - 5
     - ``oy``
   * - ``iss_origin_i``
     - in
     - 32
     - i/w at the quad origin
   * - ``iss_origin_j``
     - in
     - 32
     - j/w at the quad origin
   * - ``iss_origin_w``
     - in
     - 32
     - 1/w at the quad origin
   * - ``grd_valid``
     - in
     - 1
     - A gradient write, in the same cycle as the beat that carries it
   * - ``grd_slot``
     - in
     - 6
     - Slot written
   * - ``grd_data``
     - in
     - 192
     - The six gradients, bits 223:32 of the setup packet
   * - ``res_pop``
     - in
     - 1
     - The top asks for one more result
   * - ``res_valid``
     - out
     - 1
     - A result
   * - ``res_end``
     - out
     - 1
     - Copy of ``iss_end``
   * - ``res_last``
     - out
     - 1
     - Copy of ``iss_last``
   * - ``res_tag``
     - out
     - 6
     - Copy of ``iss_tag``
   * - ``res_pixel``
     - out
     - 2
     - Copy of ``iss_pixel``
   * - ``res_sample``
     - out
     - 2
     - Copy of ``iss_sample``
   * - ``res_i``
     - out
     - 32
     - Barycentric i
   * - ``res_j``
     - out
     - 32
     - Barycentric j
   * - ``cfg_round``
     - in
     - 1
     - ``MODE.ROUND`` from the core's shadow; changes only while the lane
       is empty
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs

The lane takes at most one sample a cycle and returns results in issue
order. Results are requested: each cycle with ``res_pop`` high asks for
one result, and the lane sends results, one a cycle at most, while
requests are outstanding and results are available. The top never has more
than 32 samples in a lane that have not come back on ``res_valid`` (its
result credits), and never more requests outstanding than samples issued
to the lane.

A gradient write with ``grd_valid`` writes ``grd_data`` to slot
``grd_slot`` of the lane's memory. The top sends it only in a beat in which
the lane does not read its memory. A sample of the same beat and of earlier
beats uses the old gradients, even when it uses the slot written.

Scan
----

Every flop is on a scan chain, and a chain holds flops of one clock only.
In shift mode ``scan_en`` and ``test_mode`` are high, both clocks run at
100 MHz, and every clock gate is open.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Flops
   * - top 0
     - Fabric domain (``hclk``)
   * - top 1 to 3
     - Core domain of the top level
   * - top 4 + 2k + c
     - Chain ``c`` (0 or 1) of ``u_lane`` ``k``, through that partition's
       ``scan_in[c]`` and ``scan_out[c]``

The chains invert where a scan flop has only an inverted output, so a
chain's output is its input, delayed by its length, and possibly inverted;
``doc/integration.rst`` lists each chain's length and polarity once the
chains are stitched.

ECO revision
------------

The block ships in two revisions. The ECO revision changes two things in
the base described above: the compaction issues whole pixels, and the final
multiplies round to nearest while ``MODE.ROUND`` is set. Ports, registers
and their reset values, handshakes, the ordering of setup packets, the
configuration transfer, resets and latency are those of the base.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Behaviour
     - Base
     - ECO revision
   * - Samples in one beat
     - The next one to four covered samples that may issue, so a beat can
       end inside a pixel
     - The most whole pixels that may issue and fit in four samples, so a
       beat never ends inside a pixel
   * - Output beat
     - The samples of one issue beat
     - The samples of one issue beat, so every covered sample of a pixel
       leaves in one output beat
   * - Beats of a steady stream of coverage 0x7777 with ``o_ready`` high
     - Four samples
     - Three samples
   * - Final multiplies with ``MODE.ROUND`` clear (reset value)
     - Truncated
     - Truncated, bit for bit as in the base
   * - Final multiplies with ``MODE.ROUND`` set
     - Truncated
     - Rounded to nearest, ties to even

Whole-pixel issue
~~~~~~~~~~~~~~~~~

The covered samples that may issue in a cycle are those of unfenced quads in
the window while every lane has a result credit, taken in sample order. Of
these, the beat takes the longest leading run that consists of whole pixels
and holds at most four samples. A pixel has at most four covered samples, so
a beat always holds at least one whole pixel. With ``WINDOW_QUADS`` at 1 a
beat holds pixels of one quad only.

The rules of `Sample order`_ still hold, and the output order is unchanged.
In addition:

* every pixel that has a sample in a beat has all of its covered samples in
  that beat;
* with a steady input and ``o_ready`` high, every beat holds four samples
  when every quad is fully covered (4000 samples per 1000 cycles, as in the
  base), and three when every quad has coverage 0x7777 (3000 samples per
  1000 cycles).

Because an output beat carries exactly one issue beat, the rule can be seen
at the output. A beat ends on a pixel boundary when its last valid lane is
the last sample of its quad, or when the next sample in output order
belongs to another pixel.

Rounding of the final multiplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode is taken from the shadow in force when a quad is accepted, so
every sample of a quad is rounded the same way. Plane evaluation and the
reciprocal truncate in both modes. NaN, infinite and zero operands give the
results of `Final multiplies`_ in both modes. For finite nonzero operands
``a`` and ``b`` the product is formed in these steps:

1. ``P = M(a) * M(b)`` (48 bits). If bit 47 of ``P`` is set, the 24-bit
   significand ``F`` is bits 47:24, the guard bit ``G`` is bit 23, the
   sticky bit ``S`` is the OR of bits 22:0 and ``E = e(a) + e(b) - 126``.
   Otherwise ``F`` is bits 46:23, ``G`` is bit 22, ``S`` is the OR of bits
   21:0 and ``E = e(a) + e(b) - 127``.
2. With ``MODE.ROUND`` clear, ``F`` is kept as it is, which gives the base
   result. With ``MODE.ROUND`` set, one is added to ``F`` when ``G`` is set
   and ``S`` or bit 0 of ``F`` is set. An exact halfway case (``G`` set,
   ``S`` clear) therefore goes to the even ``F``.
3. If the addition carries out of 24 bits, ``F`` becomes 2^23 and ``E``
   increases by one. The carry needs bit 47 of ``P`` clear, because
   (2^24 - 1)^2 < 2^48 - 2^24.
4. The mantissa is ``F`` without its leading one and the sign is the
   exclusive OR of the signs. ``E`` is limited after rounding: 255 or more
   gives an infinity, 0 or less a zero.

Rounding before the limit decides both ends of the range. A product with
``E = 254`` and ``F`` all ones that rounds up is an infinity, and one with
``E = 0`` and ``F`` all ones that rounds up is the smallest normal number.
With ``E = -1`` the carry gives ``E = 0``, which is still a zero. Wherever the
rounded result is a normal number, it equals the IEEE 754 product of the
two FP32 operands rounded to nearest even.

.. list-table:: Final multiply examples (``a`` and ``b`` as FP32 bit patterns)
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - ``a``
     - ``b``
     - ROUND 0
     - ROUND 1
     - Case
   * - 0x3FC00000
     - 0x3F800001
     - 0x3FC00001
     - 0x3FC00002
     - Halfway, odd ``F``, rounds up
   * - 0xBFC00000
     - 0x3F800001
     - 0xBFC00001
     - 0xBFC00002
     - The same, negative
   * - 0x3F800003
     - 0x3FC00000
     - 0x3FC00004
     - 0x3FC00004
     - Halfway, even ``F``, stays
   * - 0x3FC00002
     - 0x3FC00000
     - 0x40100001
     - 0x40100002
     - Halfway with bit 47 set
   * - 0x3FC00001
     - 0x3FC00000
     - 0x40100000
     - 0x40100001
     - Bit 47 set, bit 22 alone makes ``S``
   * - 0x3F800001
     - 0x3F800001
     - 0x3F800002
     - 0x3F800002
     - ``G`` clear
   * - 0x3F800001
     - 0x3FFFFFFE
     - 0x3FFFFFFF
     - 0x40000000
     - Carry into the exponent
   * - 0x3F842108
     - 0x3FF80000
     - 0x3FFFFFFF
     - 0x40000000
     - Halfway with a carry (``P = 2^47 - 2^22``)
   * - 0x7F400000
     - 0x3F800001
     - 0x7F400001
     - 0x7F400002
     - Halfway at ``E = 254``, stays finite
   * - 0x7F000001
     - 0x3FFFFFFE
     - 0x7F7FFFFF
     - 0x7F800000
     - Largest finite rounds to an infinity
   * - 0x00800001
     - 0x3F7FFFFE
     - 0x00000000
     - 0x00800000
     - Zero rounds up to the smallest normal
   * - 0x00800001
     - 0x3EFFFFFE
     - 0x00000000
     - 0x00000000
     - Carry from ``E = -1``, stays a zero
