TXGB interface
==============

This is what TXGB shows at its ports and in its register ring. The stream
format, link control and reset behaviour are defined in the TXGB
specification, and this document gives only what a user of the ports needs
beyond it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``tl_data``
     - in
     - 128
     - ``core_clk``
     - west
     - transfer payload
   * - ``tl_ctrl``
     - in
     - 4
     - ``core_clk``
     - west
     - transfer header (block bits 3:0)
   * - ``tl_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a transfer in this cycle
   * - ``tl_credit``
     - out
     - 1
     - ``core_clk``
     - west
     - one credit returned in this cycle
   * - ``lane01_clk``
     - in
     - 1
     -
     - east
     - word clock of lanes 0 and 1, 500 MHz
   * - ``lane01_rst_n``
     - in
     - 1
     - async
     - east
     - reset of lanes 0 and 1, active low
   * - ``lane2_clk``
     - in
     - 1
     -
     - east
     - word clock of lane 2, 625 MHz, gated off in two-lane operation
   * - ``lane2_rst_n``
     - in
     - 1
     - async
     - east
     - reset of lane 2, active low
   * - ``lane0_data``
     - out
     - 80
     - ``fwd0``
     - east
     - lane 0 word
   * - ``lane0_fwd_clk``
     - out
     - 1
     -
     - east
     - forwarded clock of lane 0
   * - ``lane1_data``
     - out
     - 80
     - ``fwd1``
     - east
     - lane 1 word
   * - ``lane1_fwd_clk``
     - out
     - 1
     -
     - east
     - forwarded clock of lane 1
   * - ``lane2_data``
     - out
     - 64
     - ``fwd2``
     - east
     - lane 2 word
   * - ``lane2_fwd_clk``
     - out
     - 1
     -
     - east
     - forwarded clock of lane 2
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - north
     - serial data in
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - north
     - load the shift register
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - north
     - shift one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - north
     - copy the shift register into the update register
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - north
     - serial data out
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers, low in functional operation
   * - ``scan_in``
     - in
     - 12
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - south
     - scan chain outputs, driven low until the chains are stitched

Every input is sampled and every output launched on the rising edge of its
clock. For timing, every input is taken as driven by a ``BUFx4_ASAP7_75t_R``
cell and every output as loaded with 4 fF, in both modes.

Transport link
--------------

A transfer is taken on each ``core_clk`` edge at which ``tl_valid`` is high
and ``core_rst_n`` is released. Its ``tl_ctrl`` becomes the block header and
``tl_data`` the payload, bit k of ``tl_data`` at block bit 4 + k.

Each reset port is released through a two-stage synchronizer. The logic of
the domain leaves reset on the second rising edge of its clock after the port
rises and works normally from the third edge on. For the transport link,
``tl_valid`` is sampled and the first ``tl_credit`` pulse is launched from the
third ``core_clk`` edge after ``core_rst_n`` rises.

``tl_credit`` is high for one cycle per credit returned. After reset the block
owes 256 credits, and it owes one more for each entry that leaves the buffer.
The sender starts with no credits after ``core_rst_n`` and may send one
transfer per credit received. A credit may be used in the cycle of its
``tl_credit`` pulse. A dropped transfer takes no entry, so it returns
no credit.

.. list-table::
   :header-rows: 1

   * - case in one cycle
     - outcome
   * - an entry leaves the buffer and a credit is returned
     - the count owed is unchanged
   * - a transfer arrives with 256 entries taken
     - the transfer is dropped and ``credit_errors`` grows by one
   * - a transfer arrives and an entry leaves, buffer full
     - the transfer is dropped, because the arrival is judged on the
       occupancy before the cycle
   * - ``tl_valid`` while ``core_rst_n`` is asserted
     - ignored

Lanes
-----

Each lane drives one word per cycle of its lane clock. The word launches on
the lane clock's rising edge and the forwarded clock is the lane clock itself,
driven through a clock cell, so every data bit changes within ±50 ps of the
forwarded clock's rising edge at the pins. The PHY centres its sampling clock
and needs 200 ps of setup and 200 ps of hold around it.

A stopped lane, a lane in reset and a lane after an underrun drive all-zero
words. Lane 2 drives zeros in two-lane operation. From release 3.1 lane 2's
output registers clear when ``lane2_rst_n`` is asserted, so its pins are
zero from the assertion on, whether ``lane2_clk`` runs or not. Lanes 0 and 1
drive zeros from the first ``lane01_clk`` edge of their reset, and until then
the word that they drove last, or their state at power-up. Up to release
3.0.1 lane 2 does as lanes 0 and 1.

Register ring
-------------

The ring is a 170-bit shift register with an update register for the
configuration. On a ``ring_clk`` edge:

* with ``ring_capture`` high, the shift register loads the snapshot below;
* otherwise, with ``ring_shift`` high, it shifts one place toward
  ``ring_out``: bit i takes bit i + 1, and bit 169 takes ``ring_in``;
* with ``ring_update`` high, the update register takes shift register bits
  24:0 as they were before the edge, whatever else happens on that edge.

``ring_out`` is shift register bit 0. Shifting 170 bits out and in reads every
field and writes the configuration, whose bits are the first 25 shifted in.
Capture and update on one edge write the update register from the old shift
contents and load the snapshot, with bits 24:0 from the update register as it
was before that edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - captured from
   * - 0
     - ``link_enable``
     - read, write
     - 0
     - update register
   * - 1
     - ``three_lane``
     - read, write
     - 1
     - update register
   * - 24:2
     - ``seed``
     - read, write
     - ``23'h7FFFFF``
     - update register
   * - 25
     - ``applied_enable``
     - read
     - 0
     - core's configuration copy
   * - 26
     - ``applied_three_lane``
     - read
     - 1
     - mode latched at the last fresh start
   * - 49:27
     - ``applied_seed``
     - read
     - ``23'h7FFFFF``
     - seed latched at the last fresh start
   * - 81:50
     - ``data_blocks``
     - read
     - 0
     - data blocks issued by the framer
   * - 113:82
     - ``idle_blocks``
     - read
     - 0
     - idle blocks issued by the framer
   * - 137:114
     - ``fec_frames``
     - read
     - 0
     - frames whose block 11 was issued
   * - 153:138
     - ``credit_errors``
     - read
     - 0
     - transfers dropped on a full buffer, wrapping in release 1.1 and
       stopping at ``16'hFFFF`` from release 1.2 on
   * - 169:154
     - ``lane_underruns``
     - read
     - 0
     - link restarts caused by an underrun or an overflow, one for each
       restart however many lanes underran

The counters wrap, but for ``credit_errors`` from release 1.2 on (below).
They and the applied fields are reset by ``core_rst_n``, and the ring's copies
of them by ``ring_rst_n``. Only ``ring_rst_n`` resets the update register.

Credit errors in ECO 1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with ECO 1, which changes ``credit_errors`` alone.
In release 1.1 the count wraps. A sender that ignores its credits can have a
transfer dropped in every ``core_clk`` cycle, so the count then wraps every
65.5 us and can read zero after a storm of drops. From ECO 1 on, the count
stops at ``16'hFFFF`` and holds there until ``core_rst_n``. The other counters
wrap in both releases.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2 (ECO 1)
   * - a transfer dropped with ``credit_errors`` below ``16'hFFFF``
     - grows by one
     - grows by one
   * - a transfer dropped with ``credit_errors`` at ``16'hFFFF``
     - wraps to 0
     - stays at ``16'hFFFF``
   * - 65,534, 65,535 and 65,536 drops since ``core_rst_n``
     - ``16'hFFFE``, ``16'hFFFF``, 0
     - ``16'hFFFE``, ``16'hFFFF``, ``16'hFFFF``
   * - ``core_rst_n``
     - clears the count
     - clears the count, which then grows from 0 again
   * - a capture while ``core_rst_n`` is asserted, and until the first
       snapshot after it
     - shows the count from before the reset
     - same
   * - ``ring_rst_n``
     - clears the ring's copy, and the next snapshot carries the count
     - same

The field reaches the ring through the status snapshot, so a capture shows the
count of the last snapshot that arrived (section Handshakes). The snapshot
register in the core has no reset. In releases 1.2 and 1.3 the first snapshot
after ``core_rst_n`` is loaded once the reset wait of 48 core cycles has
ended, so it reaches the ring about 52 core cycles plus three ring cycles
after the reset ends. Release 1.4 also waits for a configuration copy (section
Status after a core reset in ECO 2).

Handshakes
~~~~~~~~~~

After each update the ring sends the update register to the core through a
request and acknowledge handshake. The core's copy changes only when a
handshake completes. The core also requests a copy when ``core_rst_n``
releases.

Both handshakes are four-phase. Each side holds its request or acknowledge
until it has seen the other side answer, so they work at any ratio of
``core_clk`` to ``ring_clk``, and a transfer that is under way while either
clock stands completes once that clock runs again.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an update while a copy is under way
     - the copy under way completes with the old value, and a second
       handshake then carries the new one. The core ends with the last value
       written.
   * - several updates during one handshake
     - only the last value is carried by the next handshake
   * - ``core_rst_n`` releases
     - the core asks for a copy, and the ring sends the update register as it
       then stands, within about 10 ring cycles
   * - a configuration request already high when the core's synchronizer
       first shows it after ``core_rst_n``
     - it may carry a value from before the reset, so the core acknowledges
       it without taking a copy, and keeps asking until a request rises again
   * - an update while ``core_clk`` is stopped or slower than ``ring_clk``
     - the ring holds its request until the core acknowledges it, so the
       copy completes once ``core_clk`` runs, however long it stood. If the
       clock stopped inside a handshake, that handshake completes first and
       the next one carries the new value.
   * - an update on the first edges after ``ring_rst_n``
     - the ring loads it only once a handshake from before the reset has
       ended and its acknowledge synchronizer, which restarts with the
       reset, has sampled the acknowledge low on two edges. The copy
       completes once ``core_clk`` runs, at any ratio of the clocks, and the
       core ends with the value written last. Up to release 3.0.1 an
       acknowledge still high from before the reset could end the new
       request, and up to release 3.1 so could the core's late answer to a
       request that the reset had cut. In both cases the core kept the
       earlier value.
   * - ``ring_rst_n`` alone
     - from release 3.2 a configuration handshake whose request rose before
       the reset completes. The ring holds its request through the reset
       until it has seen the core's acknowledge, and the core takes the value
       that the request carries. From release 3.3 no request rises while the
       reset is asserted, and a load whose request has not yet risen is
       dropped with the update register. An update on one of the two ring
       edges before the reset therefore does not reach the core, which keeps
       its copy. Release 3.2 still raised the request of a load on the
       reset's first edge. Up to release 3.1 the reset dropped the request,
       and the core either took that value or kept its copy. A capture after
       the reset shows the update register's reset values in bits 24:0,
       which can differ from the core's copy. Bits 169:25 show their reset
       values until the next status snapshot arrives, within about 10 ring
       cycles, and from then on the core's applied mode and seed and its
       counters.
   * - ``ring_rst_n`` and ``core_rst_n`` asserted together on four or more
       ``ring_clk`` edges
     - from release 3.2 the ring drops its request, since it samples
       ``core_rst_n`` through a synchronizer of its own. The core takes no
       copy from a request that it saw before its own reset, and asks for one
       when ``core_rst_n`` releases. A shorter overlap can leave the
       handshake to complete as for ``ring_rst_n`` alone, and the core then
       acknowledges the request without a copy. From release 3.3 the ring
       drops its request only if the request rose no later than the ring edge
       on which its synchronizer sampled ``core_rst_n`` low. A younger request
       stays up through the reset and ends on the core's acknowledge, because
       ``core_rst_n`` may have released within the synchronizer's two-edge lag
       and the core may have taken it. Release 3.2 dropped any request on
       such an edge, so ``ring_rst_n`` asserted within two ring edges after
       ``core_rst_n`` released could drop a request that the core was about
       to copy (r29).
   * - the ring has dropped a request without an acknowledge
     - from release 3.3 the ring starts no load for a pending update until the
       core asks for a copy, and the core asks only once its synchronizer has
       shown the request low after its reset. A core that took the dropped
       request before ``core_clk`` stopped still acknowledges it when the
       clock runs again, and that acknowledge can no longer end a later
       request. The copy that the core then asks for carries the update
       register as it stands. In release 3.2 the late acknowledge could end
       the next request, and that update was lost when ``core_clk`` ran
       slower than ``ring_clk`` (r29, r30).
   * - ``ring_clk`` first runs after ``core_rst_n`` has released, with
       ``ring_rst_n`` asserted
     - from release 3.3 the ring raises no request during its reset, and its
       request keeps its power-up value until the core answers it. The core
       takes a request that is high from its first sample as stale, so it
       copies no unreset data, and asks for a copy. In a four-state
       simulation the request then stays unknown, so it has a known value
       only when ``ring_clk`` runs on three or more edges while both resets
       are asserted. In release 3.2 a load in the ring's power-up state could
       raise a request during the reset, and the core could copy the unreset
       data (r29).
   * - a capture on the edge at which a new snapshot arrives
     - the capture loads the snapshot held before that edge
   * - snapshot age
     - the core publishes a new snapshot as soon as the previous handshake
       ends, about every eight ring cycles at the 100 MHz ``ring_clk``, so a
       capture shows counters well under 1 us old. Every field of one
       snapshot is taken on the same ``core_clk`` edge.
   * - ``ring_clk`` stopped while the core requests a status copy
     - the core holds its request, and the snapshot it carries, until the ring
       acknowledges it after ``ring_clk`` runs again. No newer snapshot is
       loaded before that handshake ends, so a capture on one of the first
       four ``ring_clk`` edges after the clock runs again shows counters taken
       no later than a few core cycles after it stopped.
   * - ``core_rst_n`` cuts a status handshake short
     - up to release 1.3, the core takes the handshake as ended 48 core
       cycles after the reset ends and then loads a new snapshot. That holds
       only while the ring answers within that time, which needs ``ring_clk``
       running at 38 MHz or more. With ``ring_clk`` stopped or slower, the
       ring can take the snapshot while it changes, and the first capture
       after the reset is not valid. Release 1.4 removes the limit (section
       Status after a core reset in ECO 2).

Status after a core reset in ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2 with spare cells in its free sites, and shows the
same behaviour at every port. Release 1.4 is release 1.3 with ECO 2, which
changes only when the core loads its first status snapshot after
``core_rst_n``.

The snapshot register in the core has no reset, so it holds the last snapshot
from before the reset while the ring may still answer a request that the
reset cut short. Up to release 1.3 the core loads a new snapshot as soon as
the reset wait of 48 core cycles has ended. A ring that is stopped or slow
can then still hold the cut request in its synchronizer, and sample the
snapshot register on the edge at which it changes.

From ECO 2 on, the core loads its first snapshot after the reset only once
the reset wait has ended and a configuration copy has ended, with the core's
acknowledge low again. Only a copy whose request the core saw rise after the
reset counts. A configuration request that is already high when the core's
synchronizer first shows it after the reset may come from before the reset.
The core acknowledges it without taking a copy, and keeps asking for one until
a request rises again (section Handshakes). A copy that counts has its request
raised on a ring edge after the reset ended. The ring drops that request only
after it has seen the core's new acknowledge, so on a later edge still. The
ring samples a cut status request no later than its second edge after the
reset began. So when the copy ends, the ring has either taken the snapshot
from before the reset, which is stable, or will never take it, at any speed of
``ring_clk``. The first load also waits, as before, until the ring's status
acknowledge is seen low.

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.2 and 1.3
     - release 1.4 (ECO 2)
   * - ``core_rst_n`` ends with ``ring_clk`` at 100 MHz
     - first snapshot loaded 48 core cycles after the reset ends
     - first snapshot loaded when both the reset wait and the configuration
       copy have ended. The ring samples it on the 10th or 11th
       ``ring_clk`` edge after the reset ends, or the 13th or 14th when a
       configuration request from before the reset is still high then,
       against 7 to 9 in release 1.3.
   * - ``core_rst_n`` cuts a status handshake short with ``ring_clk``
       stopped, or below 38 MHz
     - the ring can sample the snapshot while the core loads a new one, so a
       capture can show fields of two snapshots
     - the core loads nothing until the ring has run and answered. A capture
       shows the snapshot from before the reset or a later one, never fields
       of two snapshots.
   * - ``ring_clk`` stays stopped after ``core_rst_n``
     - the core loads one snapshot after the reset wait and holds it, with
       its request high, until the ring answers
     - the core loads no snapshot until ``ring_clk`` runs
   * - ``ring_rst_n`` alone, or any other case
     - as in section Handshakes
     - same

FIFO entries
~~~~~~~~~~~~

A lane FIFO entry is written on ``core_clk`` and read on its lane clock. The
read side drives a word only when the synchronized write pointer shows its
entry written. If an entry is read in the same period that it is written, the
read data is discarded and the lane records an underrun. Pacing keeps at least
two words between writer and reader in normal operation, so that never
happens without a lane clock at the wrong frequency.
