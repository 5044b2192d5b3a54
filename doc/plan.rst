TXGB specification
==================

TXGB is the transmit gearbox and lane distributor of one USB4 version 2 host
router port. It takes transport transfers from the west on a 128-bit
credit-based link, frames them into 132-bit blocks, scrambles the payload,
protects every frame of 12 blocks with two interleaved Reed-Solomon codewords,
and deals the coded stream onto two or three 40 Gb/s lanes that leave on the
east edge, each with a forwarded clock. The block is built in ASAP7, runs its
core at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), and is hardened as one
flat level named ``txgb``.

The ports and the register ring are defined in the interface specification
(the document "TXGB interface"). This document fixes the stream format, the
units, the clocks, the latency budget and the floorplan.

Units and data flow
-------------------

Data flows west to east through these units, all on ``core_clk`` up to the
lane FIFOs.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_ingress``
     - ``txgb_ingress``
     - west input register, four ``fakeregfile_128x64`` banks (``u_bank0`` to
       ``u_bank3``), a 256-entry control store, credit counter
   * - ``u_link``
     - ``txgb_link``
     - configuration copy, link start, stop and restart, lane run flags,
       status counters
   * - ``u_framer``
     - ``txgb_framer``
     - data and idle blocks, frame count, pacing, fixed-latency admission
   * - ``u_scrambler``
     - ``txgb_scrambler``
     - additive scrambling of the 128 payload bits
   * - ``u_rs_encoder``
     - ``txgb_rs_encoder``
     - two interleaved RS(105,99) codewords, parity pieces
   * - ``u_slot_repeater``
     - ``txgb_slot_register``
     - one register stage on the slot bus toward the gearbox
   * - ``u_gearbox``
     - ``txgb_gearbox``
     - slicing, and one rotator and staging register per lane (``u_lane0``
       to ``u_lane2``)
   * - ``u_fifo0`` to ``u_fifo2``
     - ``txgb_lane_fifo``
     - two-clock lane FIFOs on five ``fakeregfile_64x64`` macros
   * - ``u_lane01_out``, ``u_lane2_out``
     - ``txgb_lane_out``
     - lane read control, output registers, forwarded clocks
   * - ``u_ring``
     - ``txgb_ring``
     - register-ring slave on ``ring_clk``

Stream format
-------------

Blocks
~~~~~~

A block has 132 bits. Bits 3:0 are the header and bits 131:4 are the payload.
A data block takes its header from ``tl_ctrl`` and its payload from
``tl_data`` (block bit 4 + k is ``tl_data[k]``). An idle block has header
``4'hC`` and an all-zero payload before scrambling. The sender must not use
``4'hC`` on ``tl_ctrl``. A transfer that does is still sent and counted as
data, but a receiver will take it for an idle block.

The framer sends an idle block whenever it issues a slot and has no admitted
transfer for it.

Scrambler
~~~~~~~~~

The payload is scrambled by adding a binary sequence a(n) to it. The header
and the parity pieces are not scrambled. At each link start the sequence is
loaded from the 23-bit seed of the applied configuration:

* a(n) = seed[n] for n = 0 to 22,
* a(n+23) = a(n+21) xor a(n+16) xor a(n+8) xor a(n+5) xor a(n+2) xor a(n).

This is the recurrence of x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Payload
bit k of block m, counting every block (data or idle) from 0 at the link start,
is XORed with a(128m + k). A seed of zero gives an all-zero sequence, so the
payload goes out unscrambled. The RTL advances the state by 128 steps in one
cycle, as a fixed XOR network.

FEC frames and parity
~~~~~~~~~~~~~~~~~~~~~

A frame is 12 consecutive blocks, numbered 0 to 11 from the link start. The
codewords cover the blocks as sent, after scrambling. A frame's
1,584 bits form the frame bit string, in which frame bit 132b + j is bit j of
block b. Byte m of the frame (m = 0 to 197) holds frame bits 8m to 8m + 7,
with frame bit 8m as the byte's least significant bit. Even bytes are the
message of codeword A and odd bytes that of codeword B, so each codeword has
exactly 99 message bytes. Byte 0 (and byte 1 for B) is the coefficient of
highest degree.

Each codeword is RS(105,99) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``), primitive element alpha = ``0x02`` and
generator g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^5), which is

    g(x) = x^6 + 3Fh x^5 + 01h x^4 + DAh x^3 + 20h x^2 + E3h x + 26h.

The parity of a codeword is m(x) x^6 mod g(x), six bytes P5 to P0, P5 the
coefficient of x^5. The 96 parity bits of a frame form the string Q, in
which byte 2i of Q is byte P(5-i) of codeword A and byte 2i + 1 is byte
P(5-i) of codeword B (i = 0 to 5), least significant bit first as above.

The parity of frame n travels in the next frame as four 24-bit pieces. Piece q
holds Q bits 24q to 24q + 23 and follows block q of frame n + 1. The frame
before a link start counts as all zeros, so the pieces in frame 0 are zero.

Slots and lanes
~~~~~~~~~~~~~~~

A slot is one block, with its parity piece if it carries one. Slots 0 to 3 of
a frame have 156 bits (the block in bits 131:0 and the piece in bits 155:132).
Slots 4 to 11 have 132 bits. A frame is therefore 1,680 bits.

With L active lanes (L = 2 or 3) each slot of S bits is cut into L equal
slices of w = S / L bits. Slice k, slot bits kw to kw + w - 1, goes to lane k,
lowest bit first.

.. list-table::
   :header-rows: 1

   * - mode
     - lanes
     - slice of a 156-bit slot
     - slice of a 132-bit slot
     - bits per lane and frame
   * - three-lane
     - 0, 1, 2
     - 52
     - 44
     - 560
   * - two-lane
     - 0, 1
     - 78
     - 66
     - 840

Each lane packs its slices into words, first bit in word bit 0. Lanes 0 and 1
use 80-bit words and lane 2 uses 64-bit words. Stream bit n of a lane since the
link start is bit n mod W of lane word floor(n / W), for word width W. Every
lane carries the same number of bits from every slot, and a block always
starts on lane 0. Because no lane 0 slice is longer than 80 bits, every lane 0
word contains the start of at least one slot.

When a link stops in an orderly way, each lane's last partly filled word is
written with its unused bits at zero.

Throughput
~~~~~~~~~~

In three-lane operation each lane moves 40 bits per ns, 120 Gb/s in all. A
frame of 1,680 bits leaves in 14.0 ns, so a slot is due every 1.17 core cycles
and the core issues a slot in 86% of its cycles. With a backlog in the ingress
buffer every slot is a data block, and the coded rate (data blocks and parity
pieces) equals the lane rate, 120 Gb/s. In two-lane operation a slot is due
every 1.75 core cycles, for 80 Gb/s.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - domain
   * - ``core_clk``
     - west port
     - 1.000 ns
     - 5.0 ns
     - ingress to gearbox, FIFO write sides
   * - ``lane01_clk``
     - east port
     - 2.000 ns
     - 5.0 ns
     - FIFO read sides and outputs of lanes 0 and 1
   * - ``lane2_clk``
     - east port
     - 1.600 ns
     - 5.0 ns
     - FIFO read side and outputs of lane 2
   * - ``ring_clk``
     - north port
     - 10.000 ns
     - 5.0 ns
     - register ring
   * - ``fwd0``, ``fwd1``
     - ``lane0_fwd_clk``, ``lane1_fwd_clk``
     - 2.000 ns
     -
     - generated from ``lane01_clk``
   * - ``fwd2``
     - ``lane2_fwd_clk``
     - 1.600 ns
     -
     - generated from ``lane2_clk``

The four source clocks are asynchronous to each other. The PHY reference and
the router PLL are independent, so the lane clocks also drift against
``core_clk``. We design for up to 100 ppm between them, the offset of design
review case R2. Setup uncertainty is 3% of each period and hold uncertainty
10 ps, in both modes.

Each domain has its own active-low reset port. It is asserted asynchronously
and released through a two-stage reset synchronizer of its own domain. All
other registers reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. From release 3.1 lane 2's output registers are the
exception: they clear as soon as ``lane2_rst_n`` is asserted, since
``lane2_clk`` may stand in reset, and they are not scan flops (section
Changes after release). In ``test_mode`` each synchronizer passes its port
straight through, so the resets are controlled from the pins during scan.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - core
     - lane
     - FIFO write pointers (Gray), run flags
     - two-stage synchronizer
   * - core
     - lane
     - FIFO words in the macros
     - qualified by the synchronized write pointer
   * - lane
     - core
     - read pointers (Gray), stopped and in-reset flags
     - two-stage synchronizer
   * - lane
     - core
     - underrun events
     - toggle and synchronizer (pulse synchronizer)
   * - ring
     - core
     - configuration
     - request and acknowledge handshake
   * - core
     - ring
     - status snapshot and applied configuration
     - request and acknowledge handshake

Each Gray pointer path gets a maximum delay no longer than the faster of its
two clock periods, so that a pointer never arrives with bits from two values.

Integration requirements
~~~~~~~~~~~~~~~~~~~~~~~~

* PHY A and PHY B take one frequency reference, so that ``lane01_clk`` and
  ``lane2_clk`` differ only in phase. The lanes carry equal shares of every
  slot, and no fixed share can follow two free-running lane clocks.
* ``lane2_rst_n`` is held asserted while ``lane2_clk`` is gated.
* The sender clears its own credit count while ``core_rst_n`` is asserted.
* Lanes 0 and 1 land at the PHY within 200 ps of each other. ``lane01_clk``
  enters between their pins for that reason.

Core pipeline and latency
-------------------------

Latency runs from the ``core_clk`` edge that captures a transfer in the west
input register to the time its first bit appears at a lane 0 pin. The limit is
13 core cycles plus 6 ``lane01_clk`` cycles, 25.0 ns, with the buffers empty,
and its spread over runs with random clock phases is at most one lane cycle,
2.0 ns.

.. list-table::
   :header-rows: 1

   * - core cycle
     - stage
   * - 1
     - west input register (arrival)
   * - 2
     - bank write
   * - 3, 4
     - bank read, read data register
   * - 5
     - framer
   * - 6
     - scrambler
   * - 7
     - RS encoder
   * - 8
     - slot repeater
   * - 9, 10
     - slicing and rotation, staging register
   * - 11
     - FIFO write
   * - up to 2
     - admission wait

Fixed-latency admission
~~~~~~~~~~~~~~~~~~~~~~~

If the framer put a transfer into the next free slot, its latency would vary by
the slot spacing plus the position of the slot in its lane word, over 2 ns.
Instead each transfer gets a target lane 0 word when it arrives, and the
framer puts it into the first slot that starts in that word or later.

The core keeps ``rd0_count``, a 10-bit count of lane 0 words read. It
advances by one whenever the synchronized lane 0 read pointer advances by one,
ignores any other change (a lane clearing its pointer), and resets only with
``core_rst_n``. The framer numbers its lane 0
words on the same scale: at each link start its issue word is set to
``rd0_count``.

* On arrival the transfer is stored with the target word
  T = ``rd0_count`` + ``rd0_early`` + ``ADMIT_WORDS`` (modulo 1,024), where
  ``ADMIT_WORDS`` is 12 and ``rd0_early`` is defined below.
* The head transfer goes into a slot whose lane 0 start word S meets
  (T - S) mod 1,024 = 0 or (T - S) mod 1,024 >= 16. Otherwise the slot is an
  idle block. A target from before a long stop can wrap into the 15 words
  ahead and then waits at most 15 words, which only happens with a backlog.
* The framer issues a slot only if its lane 0 start word S meets
  (S - ``rd0_count``) mod 1,024 < ``LEAD_WORDS``, where ``LEAD_WORDS`` is 10.
  This pacing keeps a fixed count of bits in flight ahead of the reader, with
  no report back from the staging registers.

Read phase
~~~~~~~~~~

A synchronizer decides at a point that moves with the phase of the two clocks,
and when its input changes close to the sampling edge it can resolve one
destination cycle late. The core would then see a lane 0 read one core cycle
late at random, and a target taken straight from ``rd0_count`` would move by a
whole word for a transfer that arrives in that cycle. Late decisions alone give
a spread of up to 2.9 ns in the bench's latency runs.

We therefore track the phase of the reads. Lane 0 reads once every lane cycle,
which is two core cycles, and no read is ever seen early, so the phase of the
earliest sighting is the true one. The link keeps that phase and raises
``rd0_early`` for one cycle when a read is due in it but has not been seen.
A sighting one cycle after the due cycle counts as late and leaves the phase
alone. A sighting outside the phase with no read due moves the phase at once,
and so do 32 late sightings in a row, which is how a slow drift between
``core_clk`` and ``lane01_clk`` shows. The sum ``rd0_count`` + ``rd0_early``
then steps on the true phase whatever the synchronizer decides. Under drift
the kept phase lags the true one while the 32 late sightings build up, by the
drift over 32 lane cycles, 6.4 ps at 100 ppm, and the sum steps on the true
phase only to within that. Pacing keeps
``rd0_count`` itself, which can only open a word one cycle later.

Latency and its spread
~~~~~~~~~~~~~~~~~~~~~~

Let t be the arrival edge. The target stored at t counts the reads that
happened before about t - 4 ns (lane read pointer register, two synchronizer
stages, the count register and the target register). The last counted read
therefore lies in [t - 6, t - 4) ns, and word T is read 2 x (12 + 1) = 26 ns
after it, at t + 20 to t + 22 ns. The word is launched from the output
register one lane cycle after its read, and reaches the pin about 0.2 ns later
at SS (clock insertion, clock-to-output and wire; the plan allowed 0.5 ns). The
latency is then

    L in [2 ADMIT_WORDS - 1.8, 2 ADMIT_WORDS + 0.2) ns = [22.2, 24.2) ns,

which meets 25.0 ns with 0.8 ns to spare. The bench's latency runs measure the
launch time over random clock phases; adding the extracted pin delay gives the
figure at the pin.

The spread is made of two quantizations and no more:

* Arrivals come on the ``core_clk`` grid, and the two core edges that fall in
  one lane cycle see the same count, so they share a target word. Their
  latencies differ by one core cycle, 1.0 ns.
* The read that the core counts lies anywhere in the last core cycle before it
  is seen, depending on the phase of ``lane01_clk`` against ``core_clk``. This
  moves the launch against the arrival grid by less than one core cycle.

Together they give less than two core cycles, which is one lane cycle, 2.0 ns.
A late synchronizer decision adds nothing, because ``rd0_early`` restores the
read at its due cycle. A read that lies exactly on a core edge may be counted
in either of two cycles, which moves its target by one word but its arrival
window by the same cycle, so the latency stays in the same 2 ns range. The
path from the lane register to the pin is one fixed delay per layout and
corner and does not widen the spread, apart from the bit-to-bit offset of the
lane 0 pins, a few picoseconds. The measured spread is given with each run
record.

The limit of one lane cycle is on the spread between runs, each at a fixed
phase. Under drift the phase moves during a run, so one run's latencies sweep
the whole range, and a launch can come up to 10 ps past either end at 100 ppm.
The tracker's lag (section Read phase) gives 6.4 ps of that, the drift over
the 26 ns from the last counted read to the launch 2.6 ps, and the bench's
1 ps time step the rest. The bench's drift test measured
launches from 21.997 to 24.008 ns, and a spread of 2.002 ns over the
three-lane transfers of one run (r10).

Pacing places word T within reach one or two cycles after the transfer reaches
the framer: by then the count has moved on so that slots up to word T - 1 may
issue, and word T opens with the next read that the core sees. Admission never
happens earlier, because the framer may not issue a slot that starts in word T
before that read is seen.

The bits must be in the FIFO in time. The slot that completes word T enters
the FIFO at most about 13 core cycles after arrival (admission, one late
sighting, one more slot, six stages), while the word is driven no earlier than
t + 22 ns. The lane checks the synchronized write pointer when it drives a
word, so the write must precede the drive by the two synchronizer stages, one
late decision and up to one lane cycle of phase, 8 ns at most. This leaves
about 1 ns of margin.

FIFO target
~~~~~~~~~~~

Pacing holds the issue word at most ``LEAD_WORDS`` - 1 = 9 words past
``rd0_count``, which itself lags the reader by about 1.5 words. About three
words are in the pipeline between framer and FIFO. The steady lane 0 FIFO
occupancy is therefore about 9 - 1.5 - 3 = 4.5 words, and at least three words
always separate writer and reader, which covers the write pointer's two
synchronizer stages and a late decision. Lane 1 is read in step with lane 0.
Lane 2 is read on its own clock at the same bit rate, so its occupancy differs
from lane 0's by the phase of its clock, less than two words. With
``LEAD_WORDS`` at 9, lane 2 kept a single word of margin and underran after a
late decision, which is why it is 10.

At a link start the framer fills the lanes with idle blocks until pacing stops
it, and the run flags rise once lane 0 has ``START_WORDS`` = 6 words written.
The FIFOs have 64 entries, so they never fill in normal operation.

Lanes 0 and 1 write their words in the same core cycle and read them on the
same lane clock edge, so their FIFOs always hold the same number of words, and
no lane FIFO holds more than ``LEAD_WORDS`` + 1 words that its reader has not
yet taken.

Link control
------------

Configuration
~~~~~~~~~~~~~

The ring holds the configuration that software writes: ``link_enable``,
``three_lane`` and the 23-bit ``seed``. The core keeps its own copy, taken
through a request and acknowledge handshake after each ring update. When
``core_rst_n`` releases, the core asks the ring for a fresh copy, so a core
reset alone never loses the configuration.

The applied mode and seed are latched from the copy at a fresh start, that is
the first start after ``core_rst_n`` or after ``link_enable`` was cleared. A
restart after a lane reset, an underrun or an overflow reuses the applied mode
and seed, whatever has been written since. A mode written while the link runs
therefore waits for the next fresh start.

Start
~~~~~

A link starts when the core's copy has ``link_enable`` set and every active
lane (lanes 0 and 1, and lane 2 in three-lane operation) is out of reset and
reports that it has stopped. At the start the core:

1. latches mode and seed if the start is fresh,
2. resets the frame count, scrambler, parity (previous frame all zeros),
   fill offsets and FIFO write pointers, and sets the framer's issue word to
   ``rd0_count``,
3. issues idle blocks under pacing until lane 0 has ``START_WORDS`` words
   written,
4. raises the run flags of the active lanes, and admits transfers.

Lanes 0 and 1 share one run flag, synchronized once into ``lane01_clk``, so
both start on the same lane clock edge and stay in step. Lane 2 has its own
flag, which stays low in two-lane operation. Lane 2's first word of a link
launches between 3.2 ns before and 0.4 ns after lane 0's.

Orderly stop
~~~~~~~~~~~~

When the copy's ``link_enable`` is cleared while the link runs, the core

1. stops admitting transfers, which stay in the ingress buffer,
2. completes the current frame with idle blocks,
3. sends slots 0 to 3 of the next frame as idle blocks, so that the parity of
   the last frame goes out,
4. has every lane write its last partial word with zero fill,
5. waits until every active lane has read all words written, as the core sees
   the read pointers, and
6. lowers the run flags.

A running lane reads on every cycle, so after the last word it reads past the
write pointer and records an underrun. The core expects that during a stop and
does not count it.

No transfer that was admitted is lost. Setting ``link_enable`` again during
steps 1 to 6 takes effect as a fresh start after the stop completes.

Lane run and stop
~~~~~~~~~~~~~~~~~

A lane whose run flag (as synchronized) is high reads one word every lane
cycle, from read pointer 0 onwards, and drives it from its output registers
one cycle later. A lane whose run flag is low holds its read pointer at 0,
drives all-zero words and reports that it has stopped. The forwarded clocks
run whenever the lane clocks run.

A lane reads its next entry on every lane cycle while it runs and drives the
word in the next cycle. A word whose entry the synchronized write pointer does
not yet show as written when the word would be driven is an underrun. The lane
then drives an all-zero word in its place, stops reading, drives all-zero
words until its run flag falls, and sends an underrun event to the core. No
unwritten word ever reaches the pins. The core also watches each active lane's
occupancy as it sees it, and takes 48 words or more as an overflow. Both come
only from a lane clock at another frequency (see the integration
requirements). On either the core restarts the link and adds one to
``lane_underruns``.

Restart
~~~~~~~

A restart happens after an underrun, an overflow, or a reset of an active lane
(``lane01_rst_n``, or ``lane2_rst_n`` in three-lane operation). The core

1. stops issuing slots, clears the slots in flight between framer and FIFOs,
   the staging registers and the FIFO write pointers,
2. lowers the run flags of all lanes at once,
3. keeps the ingress contents, and
4. starts again (not fresh) once every active lane is out of reset and
   stopped.

Each lane stops when its own synchronized run flag falls, so lane 2 can drive
a few more written words than lanes 0 and 1, and a reset in the first cycles
of a link can leave the start of the idle fill on lane 2 alone.

Transfers already taken from the ingress buffer and not yet read out by lane
0 are lost. Their credits were returned when they left the buffer, and they
are counted in ``data_blocks``. The new link begins with frame 0, zero parity
pieces and a reseeded scrambler.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - clears the ingress buffer, the credit counter (256 at release), the
       coded stream, the counters and the configuration copy. ``tl_credit`` is
       low from the first ``core_clk`` edge of the reset, and ``tl_valid`` is
       ignored while it is asserted. The run flags fall, so the lanes stop and
       drive zeros. After release the core fetches the
       configuration and starts fresh if ``link_enable`` is set.
   * - ``lane01_rst_n``
     - resets the read sides and outputs of lanes 0 and 1 to zero. The core
       restarts the link as above once lanes 0 and 1 are out of reset.
   * - ``lane2_rst_n``
     - resets the read side and output of lane 2 to zero. In three-lane
       operation the core restarts the link. In two-lane operation it has no
       effect on the core.
   * - ``ring_rst_n``
     - resets the ring's shift and update registers to their reset values.
       Traffic and the core's configuration copy continue. A configuration
       handshake whose request rose before the reset completes, and no other
       starts. ``ring_capture``, ``ring_shift`` and ``ring_update`` are ignored
       while it is asserted.

Ingress and credits
-------------------

The ingress buffer holds 256 entries. Entries 0 to 127 live in banks 0 (bits
63:0) and 1 (bits 127:64), entries 128 to 255 in banks 2 and 3. The header
and the admission target of each entry live in a 256 x 14 flop array beside
the banks. Entries are written and read in order.

The core keeps one counter of credits owed to the sender. It is 256 when
``core_rst_n`` releases, grows by one for each entry read out, and falls by one
for each ``tl_credit`` pulse, at most one a cycle. A transfer that arrives
with all 256 entries taken is dropped and counted in ``credit_errors``. In
release 1.1 that count wraps. ECO 1 (release 1.2) makes it stop at
``16'hFFFF`` until ``core_rst_n``, as given in the TXGB interface, section
Credit errors in ECO 1.

Register ring
-------------

``u_ring`` is a data register on ``ring_clk`` with the capture, shift and
update discipline of an IEEE 1149.1 data register, as in "Learning system for
IC security", sections 2.1.3 (Registers) and 2.1.4 (Test Access Port (TAP)
Controller). The ring control inputs take the place of the TAP controller's
Capture-DR, Shift-DR and Update-DR states. The field layout is in the
interface specification.

The core publishes a status snapshot and the applied configuration to the ring
domain through a second handshake, which repeats continuously. Capture loads
the last snapshot that arrived.

Both handshakes are four-phase, so they hold at any ratio of ``core_clk`` to
``ring_clk``. A configuration written while ``core_clk`` is stopped or slower
than ``ring_clk`` reaches the core once ``core_clk`` runs, and a status copy
that the core requests while ``ring_clk`` is stopped reaches the ring once
``ring_clk`` runs again. A router can therefore configure a port whose
``core_clk`` is gated, or whose PLL relocks without a core reset. The cases are
listed in TXGB interface, section Handshakes. ``core_clk`` may stop or relock
only while the link is stopped or ``core_rst_n`` is asserted. A stop inside a
link underruns and restarts it, or, if shorter, leaves the latency outside its
window until the next link start.

Sizing
------

The gearbox staging depth per lane, ``STAGING_BLOCKS``, holds that many of the
lane's largest slices, rounded up to whole words. It was planned at 3 and may
lie between 2 and 4 without a change in throughput, because every slice is
written in the cycle after it arrives and each full word leaves in the next
cycle.

.. list-table::
   :header-rows: 1

   * - ``STAGING_BLOCKS``
     - lanes 0 and 1 (80-bit words)
     - lane 2 (64-bit words)
   * - 2
     - 160 bits
     - 128 bits
   * - 3
     - 240 bits
     - 192 bits
   * - 4
     - 320 bits
     - 256 bits

The value chosen after the first synthesis, and the cell counts that decided
it, are in the run records.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``bb3a608``, together with the outline below.
Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and its commit message names that reason.

Changes after release
~~~~~~~~~~~~~~~~~~~~~

After release 1.1, ``rtl/`` and ``rtl/models`` are closed, and a change is
made as an ECO on the released layout. The released RTL, constraints and
layout scripts stay as they are, so that make still rebuilds the released
database exactly. Each ECO has:

* a patch in ``eco/`` with its RTL, model and testbench changes, which make
  applies to a copy of the sources, on top of the patches of earlier ECOs;
* a scripted stage that edits the routed database of the release before it,
  finds every object by a query on register and pin names, keeps every
  existing cell where it stands, and reroutes only the nets whose pins
  changed;
* its own sign-off configuration, with the block's limits, a frozen table
  against the database that it starts from and its own targets, written
  before its first sign-off run.

There are two kinds of ECO. A base-layer ECO adds cells in free sites beside
their loads, so every mask may change. A metal-only ECO adds no cell. It
takes the nearest free spares of the kit below, frees their inputs from their
tie nets and connects them in metal, so only the metal and via masks that its
routes use change. Its frozen table keeps the base layers and holds every
other layer, and the masks that change are chosen before its first sign-off
run. We take a metal-only ECO wherever the fix fits the kit, and fall back to
a base-layer ECO, with the reason written down, where it does not.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - kind
   * - 1.2
     - ECO 1: ``credit_errors`` stops at ``16'hFFFF`` until ``core_rst_n``
     - base layers
   * - 1.3
     - spare-cell kit in the free sites of release 1.2
     - base layers
   * - 1.4
     - ECO 2: the status handshake after ``core_rst_n`` waits for the ring
     - metal only
   * - 3.1
     - ECO 3 on release 3.0: lane 2's output registers clear when
       ``lane2_rst_n`` is asserted, and the ring's first configuration load
       after ``ring_rst_n`` waits for its acknowledge synchronizer
     - base layers
   * - 3.2
     - ECO 4 on release 3.1: ``ring_rst_n`` alone no longer ends a
       configuration handshake under way
     - metal only
   * - 3.3
     - ECO 5 on release 3.2: the ring's configuration handshake around a
       core reset, at power-up and in the ring's synchronizer lag
     - metal only

ECO 3 needs a register with an asynchronous reset for each of lane 2's 64
bits, which the kit does not hold, so it is a base-layer change. Each new
register takes the origin of the scan flop that it replaces, being narrower,
and a tie cell for its set input takes part of the freed sites. The lane's
port inverters and forwarded clock stay, and only its delay chain and the
inverters' flavours are chosen again. Lanes 0 and 1 keep their registers
and drive zeros from the first ``lane01_clk`` edge of their reset, because
their windows have about 1 ps to spare. A trial that delayed all three
lanes' data by about 17 ps at SS left them about 1 ps outside (r28), and the
register with the reset is about 14 ps slower than their scan flops. The ring's part, two flops and four gates, would fit the kit,
but the change is one ECO.

ECO 4 keeps the ring's configuration request and load through
``ring_rst_n`` alone and clears them only while ``core_rst_n`` is asserted
too, as a two-flop synchronizer of that pin in the ring's domain shows it.
Its five cells, a buffer, two flops, an inverter and a NAND2, are spares of
the kit, so it is metal only. The pin's path to the new synchronizer is
bounded like its path to the core's own, by one ``core_clk`` period with no
hold check.

ECO 5 clears ``cfg_loaded`` with the ring's reset again and raises no
request while that reset is asserted. It drops the request without an
acknowledge only while both resets are seen and only if the request rose no
later than the ring edge on which the synchronizer sampled ``core_rst_n``
low, which a flop of the request's age tells. After such a drop a flop holds
the ring from loading a pending update until the core's ``cfg_need`` asks
for a copy, and the core raises ``cfg_need`` only once its synchronizer has
shown the request low after its reset. The age rule needs the ring to sample
the pin no later than about two ``core_clk`` cycles after the core's reset
synchronizer does, since the core takes no request before then. Both paths
are bounded by one ``core_clk`` period, and the pin reaches the ring's
synchronizer 283 ps after the port at SS (r30). The nine cells, two flops, a
NOR2, three NAND2, two inverters and an OAI21, are spares of the kit, so it is
metal only.

Spare cells
~~~~~~~~~~~

Release 1.3 adds a general-purpose kit of spare cells to release 1.2's
routed database. It was fixed before any metal-only fix was designed, and an
ECO may not add to it. The kit is 15 groups of 25 cells, 375 cells in all,
which is 1.0% of the 37,021 placed instances of release 1.2 (macros,
standard cells, and no tap or filler cells). Every cell is the RVT flavour
(``_ASAP7_75t_R``).

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - inputs tied
   * - ``INVx2``
     - 2
     - 2
   * - ``BUFx2``
     - 2
     - 2
   * - ``NAND2x1``
     - 3
     - 6
   * - ``NOR2x1``
     - 3
     - 6
   * - ``AOI21x1``
     - 2
     - 6
   * - ``OAI21x1``
     - 2
     - 6
   * - ``AOI22x1``
     - 1
     - 4
   * - ``OAI22x1``
     - 1
     - 4
   * - ``AO22x1``
     - 1
     - 4
   * - ``XOR2x1``
     - 1
     - 2
   * - ``XNOR2x1``
     - 1
     - 2
   * - ``DFFHQNx1``
     - 2
     - 4
   * - ``TIELOx1``
     - 4
     -
   * - group
     - 25
     - 48

The library has no two-input multiplexer, so ``AO22x1`` with one of the
inverters serves as one. ``DFFHQNx1`` has no scan input.

* Groups stand at the centres of a grid of five columns and three rows over
  the core, at x = 18.68, 51.73, 84.77, 117.82 and 150.86 um and y = 15.57,
  42.39 and 69.21 um. A centre lies 21.3 um from the far corner of its grid
  cell, so every point of the standard-cell area lies within about 25 um of a
  group once the group's own spread is added. The stage measures the worst
  distance and fails above 25 um.
* A centre that falls on a macro moves west or east to 3 um beyond the
  macro's nearer edge, so that no group straddles a macro.
* A group's cells take the free sites nearest its centre, in place of filler
  cells, one site clear of every other cell and clear of routed wires on M1,
  V1 and M2, so that the tie nets reach every pin without moving another
  wire. No placed cell moves.
* Every input is tied low through one of the group's four ``TIELOx1`` cells,
  at most 12 inputs to a tie cell. Every output is left unconnected. Tie nets
  are routed on M2 to M4, with M1 and V1 only at the pins, so that freeing a
  spare touches no mask above M4.
* Cells are named ``spare_gNN_CELL_K`` and tie nets ``spare_gNN_low_K``, with
  the group ``NN`` numbered from 0 at the south-west, by rows. No other
  object in the design begins with ``spare_``.

A spare flop's clock pin is tied low like its other inputs, and a metal
change joins it to a leaf net of ``core_clk``. We chose this over making the
spare flops sinks of the ``core_clk`` tree because sinks would change the
tree of release 1.2, and with it the skew and the port timing that it closed,
for 30 flops that may never be used. A metal change that uses a spare flop
adds one load to one leaf net, and its sign-off then measures that leaf's
skew.

Spare flops are not scan flops and join no chain. The scan check lists the
flops of the netlist that no chain holds, and passes only if each of them is
a spare, a stage of a reset synchronizer, whose asynchronous reset leaves it
without a scan twin, or a flop that the level names as such. Release 3.1
names lane 2's output registers and the ring's two filled flags. The four-state reset check simulates the RTL, which has no
spare cells, so it counts no spare flop.

Floorplan
---------

The outline is a 2:1 rectangle with the long axis west to east, sized at the
first synthesis for 52% utilization and fixed at RTL freeze. The measured cell
area at ``STAGING_BLOCKS`` = 4 gave a die of 169.56 x 84.78 um (14,375.3
um2), with the core inset 2.16 um on every side, at (2.16, 2.16) to
(167.40, 82.62) um. The floorplan takes these figures as they stand and no
longer derives them from the netlist, and the floorplan check fails on any
other outline. The nine macros take 2,294 um2. The units sit in data-flow
order from west to east.

::

                 north: ring_clk ring_rst_n ring_in ring_out ring_capture ring_shift ring_update
   +--------------------------------------------------------------------------------+
   | [b0][b1]                                                    [f2] [f0a][f0b]  o |  lane 2
 W | [b2][b3] ingress > framer > scrambler > RS > rpt > gearbox lanes 0,1,2  ...  u |  lane 0
   |                                                             [f1a][f1b]       t |  lane 1
   +--------------------------------------------------------------------------------+
                 south: scan_en test_mode scan_in scan_out

* West edge: ``tl_*``, ``core_clk`` and ``core_rst_n``, centred on the data
  path.
* East edge from north to south: lane 2, lane 0, then lane 1. Each lane's
  forwarded clock pin stands in the middle of its data pins. ``lane2_clk``
  enters at lane 2 and ``lane01_clk`` between lanes 0 and 1.
* The ingress banks stand upright in two columns of two near the west edge,
  pin edges facing east. The FIFO macros stand upright west of the output
  registers, pins facing west toward the gearbox.
* Every macro is flush with a core edge or leaves room for tapped rows.
* ``u_ring`` sits near the north edge, scan ports on the south edge.

Signals route on M1 to M7. M8 and M9 carry only power. Static IR drop is at
most 3% per rail, counting 3 mW for each SRAM macro.

Clock trees
~~~~~~~~~~~

Each source clock has its own tree, with at most 80 ps of skew and 350 ps of
insertion delay in its domain. The macros' clock pins hang on the register
tree. Each lane's output registers and its forwarded-clock driver share one
balanced leaf group. The forwarded clock is a clock path through a clock cell,
never data through a mux, so the shared tree earns common-path credit. Its
split from the registers' clock lies within about 100 ps of the pins, because
5% early and late derates on 500 ps of unshared path would spend the whole
±50 ps window.

Test
----

Scan chains stay within one clock domain, so no lockup latches are needed.
There are 12 chains: 9 on ``core_clk`` of at most 1,000 flops each, and one
each on ``lane01_clk``, ``lane2_clk`` and ``ring_clk``. From release 3.1 the
``lane2_clk`` chain holds 41 flops, without the lane's output registers. In ``shift`` every
source clock runs at 200 MHz, ``scan_en`` and ``test_mode`` are held high, and
the clock gates are opened by their test enable. No chain ends on a
synchronizer's first stage. Macros are not in chains.

Compact floorplan (release 2.0)
-------------------------------

Release 2.0 is the level ``txgb_compact``. It implements release 1.4's
function, the RTL with the design patches of ECO 1 and ECO 2 at
``STAGING_BLOCKS`` = 4, afresh from synthesis to GDS on a smaller outline.
Clocks, modes, port names, pin edges, grid layers, clock tree rules and scan
stay as in release 1.4. The flow scripts are shared, and the outline, the
channels and the spare-cell grid are the level's settings.

Outline
~~~~~~~

We size the outline by the measure that fixed the first one: synthesized
cells and macros over the core. The patched synthesis has 4,654.4 um2 of cells
and 2,294.0 um2 of macros, 6,948.4 um2, so 60% needs a core of 11,580.6 um2.
With the 2.16 um inset and a 2:1 die, the width solves
(W - 4.32)(W / 2 - 4.32) = 11,580.6, which gives W = 158.69 um. We round the
height to the row pair grid (0.54 um), which also puts both sides on the M2
and M3 tracks and the width on the site grid.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
   * - die
     - 169.56 x 84.78 um, 14,375.3 um2
     - 158.76 x 79.38 um, 12,602.4 um2
   * - core
     - (2.16, 2.16) to (167.40, 82.62) um
     - (2.16, 2.16) to (156.60, 77.22) um
   * - synthesized cells and macros over the core
     - 52.3%
     - 59.9%

The die is 12.3% smaller, under the goal of 12,650 um2. The outline is
frozen, and the floorplan check fails on any other for this level.

Macros and channels
~~~~~~~~~~~~~~~~~~~

A core 75.06 um high still holds two banks of 33.6 um stacked with a 1.0 um
gap, so the data-flow order and the macro orientations of release 1.4 stay.
What shrinks is the channels. A channel beside a macro column holds two halos
of 2.16 um, a tapped row piece and 1.08 um of end caps. With the 14 um row
piece of release 1.4 (19.4 um channels), the trial floorplan of this outline
left 14.5 um between the east bank column (ending at 58.04 um) and lane 2's
FIFO (at 72.58 um), so the 10.2 um of rows between their halos got no tap and
were dropped. We therefore take row pieces of 10 um, which still get one tap
each, and channels of 15.4 um. This also gives the middle region 12 um more
rows than 19.4 um channels would.

.. list-table::
   :header-rows: 1

   * - macros
     - x of the column (um)
     - y (um)
     - orientation
   * - banks 0 and 2, banks 1 and 3
     - 17.712, 41.472
     - 40.176 and 5.568
     - MY, pins east
   * - lane 2 FIFO
     - 85.104
     - 34.464
     - R0, pins west
   * - lane 0 FIFO halves, lane 1 FIFO halves
     - 108.864, 132.624
     - 34.464, 2.160
     - R0, pins west

Between the east bank column (ending at 49.832 um) and lane 2's FIFO lie
35.3 um, 31.0 um of full-height rows after the halos, for the framer,
scrambler, RS encoder and slot repeater. The output registers stand in the
15.6 um east of the outer FIFO column.

Pins
~~~~

The pin plan is release 1.4's on the shorter edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - span
   * - west
     - 136 (``tl_*``, ``core_clk``, ``core_rst_n``)
     - M4
     - 0.432 um
     - 58.3 um, centred on the core
   * - east
     - 231 (224 lane data, 3 forwarded clocks, 2 lane clocks, 2 lane resets)
     - M4
     - 0.288 um
     - 66.24 um of the 75.06 um core edge
   * - north
     - 7 (ring)
     - M5
     - 1.728 um
     - 10.4 um
   * - south
     - 26 (scan and test)
     - M5
     - a pair per chain strip of 17.16 um
     - the core width

Both side pitches are those of release 1.4, so the east edge keeps six M4
tracks a pin. Its 231 pins need 66.24 um, 88% of the core edge, against 82% in
release 1.4.

The router keeps the layers that run along each edge out of a 0.3 um strip
at the die edge, which holds the pins (0.084 um deep) and their spacing. Each
pin is then reached across the strip on its own layer, and no other net's
metal enters the notch that the abstract leaves at a pin (r21).

Power grid
~~~~~~~~~~

The grid is release 1.4's: M1 and M2 rails, M5 and M6 straps at 2.7 um, M7,
M8 and M9 straps at 10.8 um, the supply pins on M9, and an M5 macro grid over
each macro. The block's power is unchanged while its core is 13% smaller and
its rows 18% smaller, so the current density over the rows rises by about
22%, and a drop that scales with it would reach about 1.2% against release
1.2's 0.97% on the workload. The 3% limit is checked by sign-off on the
bench's workload with 3 mW for each macro, fed from the M9 pins. The
placement stage also estimates the drop at the flow's default activity, which
is no limit but compares floorplans: 2.32% (VDD) and 2.29% (VSS) on release
1.1's placement, and 2.38% and 2.53% on the compact trial placement. That
estimate peaks where cells crowd, not with the average density, so it rose
less than the density did.

Clock trees
~~~~~~~~~~~

The trees follow the rules of release 1.4: one per source clock, macros'
clock pins on the register tree, and each lane's output registers with its
forwarded-clock driver in one balanced leaf group near the pins. The clock
tree stage sends the forwarded clocks of lanes 0 and 1 on a detour of 35 um
(south for lane 0, north for lane 1) through cells on fixed sites within about
13 um of the east core edge, because wire delay does not scale with the
corner while cell delay does, and the detour holds both windows at SS and FF.
The detours fit, since the forwarded clock pins of lanes 0 and 1 stand about
40 and 16 um above the core's south edge.

Spare cells
~~~~~~~~~~~

The kit of the spare-cell base (section Spare cells) goes in with the
floorplan, after the flop swap, on a grid of five columns and three rows over
the core. A centre on a macro or its keep-out moves west or east, 3 um clear
of the keep-out. Each cell takes the free sites nearest its group's centre,
with a free site beside it, and is fixed and marked don't-touch. In the rows
of the lane detours, cells keep 16 um clear of the east core edge, where the
clock tree stage fixes its own cells. Its tie nets are routed with the
design. The 375 cells are 1.0% of the instances. The
floorplan reports the worst distance from any row to a group, and fails
above 25 um.

Scan
~~~~

The chains are stitched by location after the first placement of this
level, as for release 1.1, so their order follows the new placement. The
south pins of each core chain stand below its strip, now 17.16 um wide.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - release 1.4
     - release 2.0
   * - cells and macros over the core after scan, taps and repair
     - 58.7%
     - 67.4%
   * - standard cells over the free row area after repair
     - 58.3%
     - 71.4%
   * - slot repeater flops to each lane's rotator flops, centroid to centroid
     - 27 to 31 um
     - 23 to 44 um
   * - lane 0 and 1 FIFO macro pins to the output registers
     - up to 55 um
     - up to 47 um
   * - lane 2 FIFO macro pins to the output registers
     - about 83 um
     - about 70 um
   * - east pins over the core edge
     - 82%
     - 88%

Release 1.4's figures are from release 1.1's placement, and release 2.0's from
the trial placement of the settings above. The clock tree and hold repair add about two points of utilization, as in
release 1.4, so the routed density will be about 70% of cells and macros over
the core. The slot bus is one register stage to the rotators in both
releases and gets a full core cycle. The lane output paths begin at the
output registers beside the pins, so the FIFO distance adds only to the
read data and read address paths, which have a lane cycle (2.0 ns for lanes 0
and 1, 1.6 ns for lane 2).

Clock gating (release 2.1)
--------------------------

Release 2.1 is the level ``txgb_lp``. It keeps release 2.0's function,
outline and floorplan, and adds clock gates where release 2.0's clocks do
no work. The RTL is release 1.4's (the design patches of ECO 1 and ECO 2 at
``STAGING_BLOCKS`` = 4) with one more design patch for the gates. Every gate
is the block's gate cell, ``txgb_clock_gate``, with ``scan_en`` on its test
enable. Lane 2's gate, which had ``test_mode`` there since release 1.0, moves
to ``scan_en`` too, so that in capture every gate follows its functional
enable and the enable logic can be tested.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.0's sign-off (r21) measured 87.52 mW on the bench's workload at TT
(9,969 ns of traffic). The figures below are sign-off's per-instance power.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - note
   * - banks 0 to 3, each
     - 5.51 to 5.52
     - two pins on ``core_clk``, 2.76 mW a pin
   * - lane 0 and lane 1 FIFO macros, each
     - 4.18
     - ``wclk`` at 1 GHz (2.76), ``rclk`` at 500 MHz (1.42)
   * - lane 2 FIFO macro
     - 4.54
     - ``wclk`` at 1 GHz (2.76), ``rclk`` at 625 MHz (1.78)
   * - 3 mW for each of the nine macros
     - 27.00
     - added by the limits
   * - clock tree
     - 3.97
     - 6,717 sinks on ``core_clk``
   * - sequential cells
     - 9.06
     - of which the control store of the ingress buffer is 4.11
   * - combinational cells
     - 4.17
     -
   * - total
     - 87.52
     - leakage 1.18 mW is counted in the groups

The register files' Liberty charges its internal power on every edge of
``rclk`` and ``wclk``, whatever ``ren_in`` and ``wen_in`` say, so 43.3 mW of
the total follows the clock pins. The macros' own figures rest on a typical
view and are estimates.

Gated clocks
~~~~~~~~~~~~

On the workload a bank is written only while its pair takes the entries in
use, and read likewise, so each bank pin does work on 12% of the cycles. A
lane 0 or 1 FIFO is written on 31% of the core cycles and lane 2's on 38%,
since the link runs for 61% of the workload and the writes are half and
62% of the running cycles. The duties below are those of the enables in
release 2.0's sign-off activity.

.. list-table::
   :header-rows: 1

   * - clock pin
     - gates
     - enable
     - duty on the workload
   * - ``wclk`` of banks 0 and 1, banks 2 and 3
     - one a macro, 4
     - bank pair write
     - 0.125, 0.116
   * - ``rclk`` of banks 0 and 1, banks 2 and 3
     - one a macro, 4
     - bank pair read
     - 0.125, 0.116
   * - ``wclk`` of the lane 0 and lane 1 FIFO macros
     - one a macro, 4
     - the lane's FIFO write
     - 0.305
   * - ``wclk`` of the lane 2 FIFO macro
     - 1
     - lane 2's FIFO write
     - 0.381

The FIFOs' read clocks are left alone. While a lane runs it reads a word
every lane cycle, so a gate would save only while the lane is stopped, and
its enable would have to come from the lane's run state on the lane clock,
in the domain whose output stage holds the ±50 ps windows.

Each macro keeps its enable pins on the same enable as its gate, so a gate
that passed an extra edge would still neither write nor read.

Register groups with enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate costs its own power (1.6 µW at 1 GHz for lane 2's gate in r21), the
power of its enable logic, and the power of its branch's first buffer,
which can no longer be shared with ungated flops (about 12 µW for a BUFx10
leaf at 1 GHz). We take 15 µW a gate. A gate saves the clock-pin power of its
flops and the tree power of their branch (0.53 µW a sink) on the cycles that
it holds closed. The groups below are every group of release 2.0's netlist
that shares one enable and has more than 50 flops, ranked by their power.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - mW
     - enable duty
     - saving, mW
     - gates
   * - ingress control store, ``tag_store``
     - 3,584
     - 4.11
     - 0.015 a group of 16 entries
     - 5.9
     - 16
   * - lane staging words, ``staging`` of lanes 0, 1 and 2
     - 896
     - 1.13
     - about 0.26 a word
     - 1.2
     - 12
   * - prefetch queue places, ``queue_data`` and ``queue_tag``
     - 426
     - 0.54
     - at most 0.3 a place
     - 0.5
     - 3
   * - status snapshot, ``sts_data``
     - 145
     - 0.17
     - below 0.05
     - 0.24
     - 1
   * - RS encoder remainders and held parity
     - 168
     - 0.26
     - not gated
     - 
     -
   * - ring shift register, ``ring_clk``
     - 170
     - 0.03
     - not gated
     -
     -

None of the gated groups has a clear or a reset. A restart or
``core_rst_n`` resets only the fill offset and fill word of a lane, and a
staging word entered at offset zero is overwritten, not merged, so a gated
word never needs an edge outside its writes. The RS encoder's registers
clear synchronously at every link start and reset, so their gate would have
to open for those cycles too, and at the slot rate (0.52) it would save about
0.17 mW with its branch. We leave them, and every group
of 50 flops or fewer (the link's counters and the scrambler state among
them), whose saving is within a few times a gate's cost. The ring shift
register shifts on 85% of the ring cycles of the workload, at 100 MHz.

Enables and budgets
~~~~~~~~~~~~~~~~~~~

A gate's latch takes its enable while the gate's clock is low, so the enable
must settle before the rising edge at the gate's clock pin, less the gate's
setup time (about 60 to 70 ps at SS). That pin sees the clock earlier than the
flops that feed the gate, by the clock lead below, and the flops that launch
the enable may be up to the 80 ps skew limit later still. Every enable is the
write or load condition that the group already had, so no register changes
its value in any cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - from registers
     - clock lead at SS
     - budget at SS
   * - bank write, pair k
     - ``write`` and bit 7 of ``wr_ptr`` equal to k
     - ``in_valid``, ``occupancy[8]``, ``wr_ptr[7]``
     - one leaf buffer, about 30 ps
     - 790 ps
   * - bank read, pair k
     - ``issue`` and bit 7 of ``rd_ptr`` equal to k
     - ``rd_ptr``, ``wr_ptr``, ``reserved``
     - about 30 ps
     - 790 ps
   * - FIFO write, lane n
     - the lane's ``write``
     - ``u_gearbox.u_lane<n>.write``
     - about 30 ps
     - 790 ps
   * - control store group g (16 entries)
     - ``write`` and bits 7 to 4 of ``wr_ptr`` equal to g
     - ``in_valid``, ``occupancy[8]``, ``wr_ptr``
     - gate and branch, about 100 ps
     - 720 ps
   * - queue place p
     - the place's shift or fill
     - ``head_take`` from the framer's issue decision, ``queue_valid``, ``read_valid``
     - about 100 ps
     - 720 ps
   * - staging word i of lane n
     - ``slice_valid`` and fill word i or (i + 3) mod 4
     - the slot repeater's ``out_valid``, ``fill_word``
     - about 100 ps
     - 720 ps
   * - status snapshot
     - ``sts_load``
     - ``status_open``, ``sts_req``, ``sts_loaded``, ``sts_ack_sync``
     - about 100 ps
     - 720 ps

The budget is the 1.0 ns period less 30 ps of setup uncertainty, the clock
lead, 80 ps of skew and the gate's setup. The longest enable is the queue's,
whose ``head_take`` comes from the framer's issue decision. Hold at a gate
is not met by construction. A launching flop may see the clock before the
gate does, and a FIFO write enable is a bare register output, so an enable
could change before the latch closes and move an edge by a cycle. The flow
therefore repairs hold at every gate's enable as at any flop, and the gate
check reports the setup and hold slack of every gate at SS and FF.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

A macro gate stands at the clock pin that it feeds, where releases 1.1 to
2.0 put a copy of the nearest leaf cell. The gate cell of the RTL is the
smallest, which drives a register file's 25 fF clock pin with about 390 ps
of slew at SS, so the tree stage gives each macro gate a cell of four times
the drive. A gate takes about 70 to 80 ps at SS from its clock to its
output, against about 30 ps for a leaf buffer, and no level of the tree
gives the arrival that it needs. The stage therefore tries each macro gate
on every tree net of the registers' polarity that has a pin within 40 um of
it, and keeps the net on which the gated pin comes closest to the mean
arrival at the domain's registers. A logic gate is placed by the placer with its flops, and
the tree builder gives it a branch of its own. After the tree, each gated
branch whose flops arrive outside the domain's skew limit of the other flops
is moved to the tree net where its mean arrival comes closest to theirs, as
the lane drivers are. The skew and insertion delay reports count the gated
flops and the macro pins with their domain.

Modes
~~~~~

- Shift. ``scan_en`` is high, so every gate passes every edge, and the flops
  behind the logic gates shift as before. In capture ``scan_en`` is low and
  each gate follows its enable. The scan check counts the gates and checks
  that each test enable leads to ``scan_en``. The router's timer passes the
  clock through a gate whose test enable is held high, so the flow's shift
  scenes time and repair the shift paths of the flops behind the gates with
  ``scan_en`` held high, as sign-off does. The open timer passes no rising
  edge there, so the project's own reports, which use it, time those flops
  in functional mode only.
- Two-lane operation. Lane 2's gate stays closed, and lane 2's staging gates
  stand behind it. Lane 2's FIFO write gate stays closed, because lane 2
  writes nothing.
- Link stop and start. The write gates follow the writes, so they pass the
  sealed last words of an orderly stop and close with them. The flush at a
  restart writes no macro. The banks keep taking writes while the link is
  stopped, until the buffer is full.
- ``core_rst_n``. Every enable is zero from the first ``core_clk`` edge of the
  reset, because each needs ``in_valid``, unequal ring pointers, a lane's
  ``write``, a valid slot, a valid queue head or read, or ``status_open``, and
  all of these reset. The latch of each gate is open while the clock is low,
  so it takes the zero in the first low phase, and every gate stays closed
  until its first enable. An enable that changes while the clock is high does
  not reach the gated clock, so there is no glitch.
- ``ring_clk`` stopped. No gate is on ``ring_clk``. The snapshot gate opens only
  on ``sts_load``, which waits for the status handshake, so with the ring
  stopped the snapshot holds, as it did before.

A lane reset alone (``lane01_rst_n`` or ``lane2_rst_n``) stops the stream and
flushes the lanes, which only stops the writes, so the write gates close.

Expected saving
~~~~~~~~~~~~~~~

On the workload the macro gates save 19.4 mW at the banks and 9.4 mW at the
FIFOs, and the logic gates about 7.9 mW, against about 0.7 mW for the gates
and their enables. We expect about 51 to 53 mW, against the goal of at most
70.0 mW. With the link stopped and every clock running, the banks and the
FIFO write pins take no edge, so the macros save 35.8 mW of their Liberty
power, and the logic gates close with the traffic. The read clocks of the
FIFOs (7.46 mW) and the 27 mW of the limits stay. The power with the link
stopped is measured by the project's own run on the final netlist.

The enable paths at 1 GHz, the skew between gated and ungated branches,
and enable mutants, which change power alone, are the risks. A gating bench
of its own checks every gated clock pin in the simulator against the
group's own load condition (the macro's ``wen_in`` or ``ren_in``, or the
write condition of the group), not against the gate's enable: every access
gets its edge, and no edge arrives in a cycle without one. It reports each
gate's duty. The locked bench cannot see an enable held open.

Single-port banks (release 3.0)
-------------------------------

Release 3.0 is the level ``txgb_sp``. It keeps release 2.1's function at every
port, its clock gates included, and builds the four ingress banks from the
kit's single-port SRAM ``fakeram7_128x64`` in place of the two-port register
file ``fakeregfile_128x64``. The five lane FIFO macros stay
``fakeregfile_64x64``, because each is written on ``core_clk`` and read on a
lane clock, so the block keeps nine macros. The RTL is release 2.1's (release
1.1 with the design patches of ECO 1, ECO 2 and the gates) with one more
design patch, which changes ``u_ingress``, the bank wrapper and nothing else.
The locked bench runs unchanged.

The macro
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``fakeregfile_128x64`` (release 2.1)
     - ``fakeram7_128x64`` (release 3.0)
   * - ports
     - ``rclk``, ``wclk``, read and write address, enables, mask
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[6:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``
   * - accesses a cycle
     - one read and one write
     - one, a read or a write
   * - size, footprint
     - 8.36 x 33.6 um, 280.9 um2
     - 16.72 x 21.6 um, 361.2 um2
   * - Liberty area
     - 275.2 um2
     - 344.0 um2
   * - signal pins
     - M4, one long side
     - 138, M4, along the 21.6 um side at x = 0
   * - clock to ``rd_out``, setup of the inputs
     - 0.218 ns, 0.050 ns
     - 0.218 ns, 0.050 ns
   * - internal power of a clock edge
     - 1.345 pJ a transition on each clock pin
     - 1.345 pJ a transition on ``clk``

Both macros have one typical timing view, which every corner takes with the
10% derate of the register files, so every figure through a bank is an
estimate. The macro has no write mask. A cycle with ``ce_in`` high and
``we_in`` high writes ``wd_in`` at ``addr_in``; with ``ce_in`` high and
``we_in`` low it reads ``addr_in`` onto ``rd_out`` after the clock edge. The
kit gives no behavioural model, so the design patch carries one for
simulation, in which ``rd_out`` changes only on a read and a cycle with
``ce_in`` low leaves the macro as it was.

Entry mapping
~~~~~~~~~~~~~

The buffer still holds 256 entries of 128 bits, written and read in order
through ``wr_ptr`` and ``rd_ptr``. Entries are interleaved by parity.

.. list-table::
   :header-rows: 1

   * - entry e
     - pair
     - banks
     - address
   * - even
     - 0
     - ``u_bank0`` (bits 63:0), ``u_bank1`` (bits 127:64)
     - e / 2
   * - odd
     - 1
     - ``u_bank2`` (bits 63:0), ``u_bank3`` (bits 127:64)
     - e / 2

Release 2.1 put entries 0 to 127 in pair 0 and 128 to 255 in pair 1. With
parity, consecutive writes alternate between the pairs, and so do
consecutive reads, which is what keeps one holding register a pair enough.
The control store of the tags stays in flops and is indexed by entry, as
before.

Access arbitration
~~~~~~~~~~~~~~~~~~

In each cycle pair k has three possible requests:

- a read, ``issue`` with bit 0 of ``rd_ptr`` equal to k;
- a write from the link, ``write`` with bit 0 of ``wr_ptr`` equal to k;
- a drain, ``hold_valid[k]``, the write that waits in the pair's holding
  register.

Reads have priority, because the framer's issue decision and the
fixed-latency admission must never wait. A write from the link that meets a
read on its pair is loaded into the pair's holding register (128 data bits,
the 7-bit address and ``hold_valid``) and is written in the next cycle. A
write that meets no read goes straight to the macros. The proof below shows
that a drain never meets a read or a write from the link, so a drain is never
refused, and a holding register is never loaded while it holds a write.

.. list-table::
   :header-rows: 1

   * - request of pair k
     - ``ce_in``
     - ``we_in``
     - ``addr_in``
     - ``wd_in``
     - holding register
   * - read
     - 1
     - 0
     - ``rd_ptr[7:1]``
     - don't care
     - loads the write, if one meets the read
   * - drain
     - 1
     - 1
     - ``hold_addr[k]``
     - ``hold_data[k]``
     - clears ``hold_valid[k]``
   * - write, no read
     - 1
     - 1
     - ``wr_ptr[7:1]``
     - ``in_data``
     - as it was
   * - none
     - 0
     - 0
     - don't care
     - don't care
     - as it was

Both banks of a pair take the same controls. A write still counts in
``occupancy`` and in ``wr_ptr`` in the cycle that it arrives, whether it is
written or held, so the credits, the full flag and the issue rule are those
of release 2.1.

Proof of the holding register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the phase of a cycle be the pair of its write (none, 0 or 1), the pair of
its read (none, 0 or 1) and the pair whose holding register is valid (none,
0 or 1). Two facts hold at any rate of writes and reads. First, ``wr_ptr``
advances by one on every write, so the write after a write to pair k goes to
pair 1 - k, however many cycles lie between them. Second, ``rd_ptr``
advances by one on every read, so the read after a read of pair k goes to
pair 1 - k.

Suppose ``hold_valid[k]`` is set at the edge that ends cycle t. Then cycle t
had a write and a read, both on pair k. In cycle t + 1 a write, if any, goes
to pair 1 - k (first fact) and a read, if any, goes to pair 1 - k (second
fact). Pair k therefore has no other request in cycle t + 1, the drain is
written in that cycle, and ``hold_valid[k]`` clears at its end. The holding
register of pair 1 - k was not loaded at the end of cycle t, because cycle
t's write went to pair k, so at most one holding register is valid after any
edge, and a pair's register is always empty when a write and a read meet on
that pair.

No read reaches a waiting entry. The held entry h was written to pair k in
cycle t, and it can wait only during cycle t + 1. The read of cycle t was
pair k, so the read of cycle t + 1, if any, is of ``rd_ptr`` with bit 0
equal to 1 - k, which is not h. From cycle t + 2 on, h is in the macros. A
read of h in cycle t + 2 samples the macro one edge after the drain wrote it,
as a read in release 2.1 may follow its write by one cycle. The read data
therefore never needs forwarding from a holding register.

These are every phase that can occur, 17 of the 27.

.. list-table::
   :header-rows: 1

   * - holding register valid
     - write
     - read
     - phases
     - outcome
   * - none
     - none, 0 or 1
     - none, 0 or 1
     - 9
     - a write and a read on the same pair load that pair's register;
       otherwise each request is served at once
   * - pair k
     - none or 1 - k
     - none or 1 - k
     - 4 for each k, 8
     - the drain is written on pair k; a write and a read both on pair
       1 - k load pair 1 - k's register in the same cycle
   * - pair k
     - k, or any with a read of k
     - 
     - 10
     - cannot occur (facts one and two)

The facts need no bound on the rate, so the proof covers the link at its full
rate of one write a cycle against reads on up to every cycle, at the 86% of
three-lane operation, at the 57% of two-lane operation and with reads
stopped. A transfer that arrives with the buffer full is dropped and is no
write, so it neither advances ``wr_ptr`` nor loads a holding register, and the
next write after it goes to the pair after the last written entry, as the
first fact needs.

Read timing
~~~~~~~~~~~

The read keeps the stages of the latency budget. In cycle 3 the read's
address, ``ce_in`` and a low ``we_in`` reach the pair's macros, which take
them at the edge that ends the cycle. In cycle 4 ``rd_out`` settles 0.218 ns
after that edge (0.240 ns with the derate at SS) and passes the pair select,
which now follows bit 0 of the read's ``rd_ptr`` instead of bit 7, into the
prefetch queue. The macro's clock-to-output and setup equal the register
file's, so both stages keep their release 2.1 budgets. The path to the macro's
inputs gains one multiplexer in front of ``addr_in`` and ``wd_in``, chosen by
the read request, which comes from the issue decision, and by ``hold_valid``,
which is a register output. Its budget at SS is the 1.0 ns period less 30 ps
of uncertainty, 55 ps of setup with the derate, and the clock lead of the
macro's gated pin, which is negative, since the gate delays the macro's
clock.

Hold at the macro inputs needs care at FF. Each bank's clock passes its gate,
about 30 to 70 ps, so a macro clock pin hung on the registers' leaf level would
see the edge late, while its address and data change about 60 ps after the
registers' edge, against 55 ps of hold with the derate and 10 ps of
uncertainty. The bank gates are therefore sinks of the tree with the time
behind them (section Gated groups in placement and scan), so the tree takes
each gate's input early by the gate's delay and the macro pin meets the
registers' arrival. Hold repair covers any remainder at the 292 macro inputs,
and the clock tree stage's FF hold report on the bank pins shows it.

Latency with the buffers empty is unchanged, because the first read of an
entry comes at least one cycle after its write and an empty buffer has no
read for the write to meet.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

Each bank macro has one clock gate on ``clk``, in place of release 2.1's two.
Its enable is the pair's access, a read, a drain or a write from the link,
and ``ce_in`` is that enable while ``scan_en`` is low. In shift the gate
passes every edge on ``scan_en``, as every gate of release 2.1 does, and
``ce_in`` is held low, because the pointers then carry chain data and would
otherwise make a random access on every shift edge. ``we_in`` and the
address need no such term, since the macro ignores them with ``ce_in`` low.

The holding register's data and address sit behind one gate a pair, enabled
by the load (a write and a read on the pair in one cycle). ``hold_valid[k]``
clears on a drain and on ``core_rst_n``, so it is on the ungated clock: a
gate enabled by the load alone would miss the clearing edges.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - from registers
     - clock lead at SS
     - budget at SS
   * - bank clock, banks of pair k
     - read, drain or write on pair k
     - ``rd_ptr``, ``wr_ptr``, ``reserved``, ``in_valid``, ``occupancy[8]``,
       ``hold_valid[k]``
     - one leaf buffer, about 30 ps
     - 790 ps
   * - holding register, pair k
     - write and read on pair k
     - as above
     - gate and branch, about 100 ps
     - 720 ps

The budgets are taken as in release 2.1 (section Enables and budgets), and
the longest enable is still the prefetch queue's. The gate check of release
2.1 covers the six new gates with the rest.

Resets, link states and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n``. The first edge of the reset clears ``hold_valid``, the
  pointers and ``in_valid``, so from the next cycle no pair has a request
  and every bank gate is closed. A write held when the reset is asserted may
  still be written at that first edge, into an entry that the reset frees,
  and it is never written after it. The first write after the reset ends goes
  to entry 0, pair 0, with both holding registers empty.
- ``lane01_rst_n`` or ``lane2_rst_n`` alone. The core stops the stream and
  flushes the lanes but keeps the ingress contents. Reads stop when the
  prefetch queue is full, writes go on until the buffer is full, and a held
  write drains in the next cycle, as at any time. The restart reads on from
  ``rd_ptr``.
- ``ring_rst_n`` alone. No effect on the banks.
- Link stop, start and restart. The banks see only writes and reads, so the
  proof holds across every stop, start and restart, with reads stopped for
  any number of cycles.
- Two-lane operation. Reads come on at most 57% of cycles. The proof needs
  no rate.
- Credit error. A transfer that arrives with 256 entries taken is dropped and
  counted, and it touches no bank and no holding register.
- Shift. ``ce_in`` is low on every bank while ``scan_en`` is high, and the
  holding registers shift with their chains. The bench starts functional
  operation with ``core_rst_n``, which clears ``hold_valid``.

Power
~~~~~

The single-port macro takes one clock edge for each access, a read or a
write, where the register file took a read edge on ``rclk`` and a write edge
on ``wclk``. The number of edges on the workload is therefore unchanged, and
a drain takes the edge that its write would have taken. Parity spreads the
accesses evenly over both pairs, where release 2.1's halves gave pair 0 a
little more. The figures for release 2.1 are r23's sign-off power on the
workload at TT.

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1, mW
     - release 3.0 estimate, mW
     - note
   * - banks 0 to 3, each
     - 0.81, 0.81, 0.75, 0.75
     - 0.78 each
     - one gated ``clk`` at a duty of about 0.24
   * - lane 0 and lane 1 FIFO macros, each
     - 2.31
     - 2.31
     - unchanged
   * - lane 2 FIFO macro
     - 2.88
     - 2.88
     - unchanged
   * - 3 mW for each of the nine macros
     - 27.00
     - 27.00
     - added by the limits
   * - clock tree
     - 1.78
     - 1.75
     - four bank gates fewer, two holding register gates more
   * - sequential cells
     - 3.69
     - 3.73 to 3.9
     - 270 holding register flops behind gates at a load duty of about 0.03
       on the workload, and up to 1 where writes and reads run an even
       number of entries apart
   * - combinational cells
     - 4.11
     - 4.18
     - ``addr_in`` and ``wd_in`` multiplexers
   * - total
     - 51.83
     - about 51.9
     - goal at most 54.4

With the link stopped and every clock running, writes go on until the buffer
is full and reads stop, so the banks take no edge once the buffer is full, as
in release 2.1 (0.13 mW a bank, own run). The project's own link-stopped run
is repeated on release 3.0's final netlist.

Outline
~~~~~~~

The outline is sized as release 2.0's was: a 2:1 rectangle, long axis west
to east, with the synthesized cells and macros at 60% of the core and a 2.16
um inset. The 52% of the first outline fixed release 1.1's die, and the
derivatives from release 2.0 on are held to 60% by their own limits. Release 2.1's synthesis has 4,658.0 um2 of cells. The holding
registers add about 272 flops and the multiplexers about 30 um2, so we
expect about 4,770 um2 of cells. The macros' Liberty area is
4 x 344.0 + 5 x 229.3 = 2,522.6 um2. For about 7,290 um2 the core is about
12,150 um2, and (W - 4.32)(W / 2 - 4.32) = 12,150 gives W = 162.4 um, a die
of about 162.4 x 81.2 um (13,180 um2) under the limit of 13,900 um2. The
synthesized area sets the outline. The placed density follows from the
macros' footprint, 4 x 361.2 + 5 x 234.1 = 2,615.3 um2, which is 92.7 um2
more than their Liberty area. The exact outline is fixed from the level's
first synthesis at its RTL freeze, rounded as release 2.0's, and the
floorplan check fails on any other.

The first synthesis has 4,817.4 um2 of cells and 7,340.0 um2 with the macros,
so 60% needs a core of 12,233.3 um2 and W = 162.91 um. We round the height
to the row pair grid (0.54 um), which puts the die at 163.08 x 81.54 um
(13,297.5 um2) and the core at (2.16, 2.16) to (160.92, 79.38) um. The
synthesized area fills 59.9% of the core by Liberty areas, and 60.6% with the
macros' footprints, which is the figure of the floorplan check.

Floorplan
~~~~~~~~~

M4 runs west to east, so the pin edge of a bank must stay vertical, and every
bank stands upright with its pins toward the ingress logic that writes and
reads it. Four upright banks take 86.4 um, more than the core's height of
about 77 um, so they stand in two columns of two at the west, each column
centred on the core's middle. The SRAM blocks M1 to M4 up to its pin edge, so
a column's pins are reached only from the side that they face.

The columns are 16.72 um wide instead of 8.36 um. With both facing east (MY),
as the register files did, the west column stood at x = 17.71 um and the east
column at 50.11 um, 15.68 um apart, the east column ended at 66.83 um and the
rows between it and lane 2's FIFO (at 89.42 um) shrank from about 31 um to
18.3 um. The first layout of that floorplan took 6.8% more wire length than
release 2.1's (r25). The west column therefore faces west (R0), toward the
input register that writes it and the west channel, and stands back to back
with the east column (MY) at 35.86 um, 1.42 um away, a gap inside the two
halos that holds no row. The channel between the columns goes, the east
column ends at 52.58 um, and 32.5 um of rows lie between it and lane 2's
FIFO for the framer, the scrambler and the RS encoder. The west column's read
data crosses both columns on M5 to M7 to the prefetch queue, about as far as
it crossed the east column and the channel before. That channel carries the framer, the
scrambler and the RS encoder, so its congestion is judged on the first
placement and global route, with a map of the channel. The FIFO columns, the
pin order, the grid and the lane output columns stay as in release 2.1.

Gated groups in placement and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 each logic gate headed a branch over flops spread through
their region, which added 2.9 mm of clock wire, and about 900 more hold
cells sat on scan inputs of flops whose scan neighbours hang behind other
gates, where the two clocks differ by up to the tree's skew (r23). Release
3.0 goes at both from its first placement:

- The scan chains are stitched so that the flops behind one gate are
  consecutive in their chain. A chain still covers its strip of the core,
  and each group follows the walking order from the place of its first flop.
  The placement report counts the scan paths that cross from one gated
  branch to another.
- The macro gates are built into the clock tree as its sinks from the start,
  with the stronger gate cell at their pins, and the tree balances the time
  behind them. The macro clock pins are no longer hung on trunk nets after
  the tree.
- Each gate's flops were to be placed together. On release 2.1's netlist a
  placement region for each control store group cost 41% more wire length
  at the placement density and 87% at 0.4, since the placer keeps other cells
  out of a region, and gathering each group before the timing-driven
  placement cost 8 to 9% with the groups' spans about unchanged (r25). The control
  store's flops follow their read multiplexers and the broadcast write data,
  so the placer keeps its own spread, and the placement report gives each
  group's span.

The wire and the hold cells are reported by cause against release 2.1's.

Targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

Every target of release 2.1 holds, at SS and FF in both modes. The project's
own goals stand in the level's sign-off configuration:

- the outline, as an exact range, from the RTL freeze;
- cell area at most 2% over the estimate of 6,000 um2, that is release
  2.1's 5,816.4 um2 plus about 135 um2 of holding registers and
  multiplexers after the scan swap and about 50 um2 of hold cells at the
  macro inputs, so at most 6,120 um2;
- signal wire at most 2% over the estimate of 231,500 um, that is release
  2.1's 223,140 um scaled by the 2.7% longer die (229,200 um) with 2,300 um
  more where the west bank column's 272 signal nets cross a macro twice as
  wide, so at most 236,130 um;
- hold cells recorded against release 2.1's 3,633;
- power recorded as a ratio to release 2.1's 51.83 mW.
