r29: ECO 4 on release 3.1, release 3.2
======================================

Two items. ECO 3's goal for rerouted nets had been raised from 260 to 320
after a sign-off run counted 303, so release 3.1 read SIGNOFF PASS against a
goal relaxed after the measurement. And release 3.1 still lost a
configuration write when ``ring_rst_n`` cut a handshake that the core
answered late.

ECO 3's goal set back
---------------------

``signoff/txgb_eco3.toml`` holds ``nets_rerouted`` at 260 again, and the miss
stands in ``signoff/pending``. A whole run on release 3.1's layout, rebuilt
from a clean build folder (final DEF ``6ee7dce2``, as in r28), gives::

   OPEN  goals        17 of 18 items passed, 0 s
   SIGNOFF OPEN txgb_eco3 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

A first attempt at that run gave SIGNOFF FAIL on gatesim, size, equiv and
record, because the ECO's patched synthesis, which ``make eco3`` does not
build, was missing from the fresh build folder. The layout was not run again.

The fault
---------

A core whose request synchronizer has taken the ring's request answers it
whenever ``core_clk`` runs. ``ring_rst_n`` cleared ``cfg_req``,
``cfg_loaded`` and ``cfg_pending`` at once. When the core answered the cut
request within the two ring cycles that the acknowledge synchronizer needs
before the next load, the ring loaded the next update, raised its request,
took the late acknowledge as the answer on the next edge and dropped the
request. A core gated again, or slower than ``ring_clk``, never sampled it,
and the write was lost. ECO 3's guard looked only at the acknowledge's level
as the reset ended, so it could not tell a late answer to the cut request
from an answer to the next one. No timing rule can: a real answer also
reaches the ring's synchronizer two edges after its request at the earliest.

The mend keeps the request and load through ``ring_rst_n`` alone and drops
the request only on an acknowledge that the synchronizer shows. A flop with
no reset would leave the four-state reset check unknown, so the two are
cleared while the ring sees ``core_rst_n`` asserted too, through a two-flop
synchronizer of the pin. That clear loses nothing, since the core takes no
copy from a request that it saw before its own reset. The pin's path to the
synchronizer is bounded by the existing one-period maximum delay from
``core_rst_n``, so the constraints are unchanged.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - nets routed
     - layers of the new wires
     - result
   * - T1, base layers
     - five new cells in free sites
     - 11, every other wire held
     - M1 to M5
     - timing as release 3.1; not taken, because the kit holds every cell
       and the specification asks for a metal-only change then
   * - T2, spares
     - five spares
     - 15, four tie nets among them
     - M1 to M6 (the clock leaf on the clock layers)
     - routed clean; the clock leaf's new wire reached M6
   * - T3, spares, clock leaf on M2 to M4 (taken)
     - five spares
     - 15
     - M1 to M4
     - routed clean, V5 and above untouched

The stage's report (``build/eco4/eco/txgb_eco.rpt``)::

   used spare_g07_buf_1 BUFx2_ASAP7_75t_R 3.61 um from u_core_reset_sync.first_q$_DFF_PN0_
   used spare_g14_dff_2 DFFHQNx1_ASAP7_75t_R 12.81 um from u_ring.u_core_sync.stage_q\[3\]$_DFF_P_
   used spare_g14_dff_1 DFFHQNx1_ASAP7_75t_R 2.16 um from spare_g14_dff_2
   used spare_g14_inv_2 INVx2_ASAP7_75t_R 0.81 um from spare_g14_dff_1
   used spare_g14_nand2_1 NAND2x1_ASAP7_75t_R 12.30 um from _58573_
   synchronizer first spare_g14_dff_2 clock clknet_leaf_5_ring_clk second spare_g14_dff_1 clock clknet_leaf_5_ring_clk
   layers old M1,M2,M3,M4,M5,V1,V2,V3,V4 new M1,M2,M3,M4,V1,V2,V3 all M1,M2,M3,M4,M5,V1,V2,V3,V4
   rerouted_other_nets 0
   router_violations 0

The core reset's pin path to the first spare flop arrives at 283.4 ps at SS
against its 1,000 ps bound, and the hold between the two flops is +18.9 ps
at FF. Every other figure of the stage's timing report equals release 3.1's
within 0.3 ps. The final DEF is ``479f6972``, and the stage repeats it byte
for byte.

.. image:: img/r29_eco4_area.png

The picture shows the north half of the die before (left) and after: the
core reset's buffer chain and the tap beside the core's reset synchronizer,
its route north to the ring, and the ring's clock leaf and gates, with the
spares used in red.

.. image:: img/r29_routed.png

Bench
-----

The bench patch (written by a second engineer) adds three tests. Each is
chained after an existing run, since the run list may hold twelve.

.. list-table::
   :header-rows: 1

   * - run
     - release 3.1's sources
     - release 3.2's
   * - ``ring_reset_update`` then ``ring_reset_late_ack`` (32 rounds)
     - fails 32 of 32 rounds (31 or 32 over seeds 1 to 12)
     - passes
   * - ``latency`` then ``ring_reset_first_update`` (32 rounds)
     - fails 24 of 32 rounds (24 to 26 over seeds 1 to 12)
     - passes
   * - ``lane2_gated`` then ``ring_core_reset`` (8 rounds)
     - passes
     - passes

The first whole sign-off run failed on mutants alone::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   note: survivor 10 (all): .../txgb_sync.sv:33: u_ring.u_core_reset_sync.stage_q[1] stuck at 1

With that mutant the ring never drops its request on a joint reset, and the
core acknowledges the request without a copy, so no value differs. Its
timing does: the first status snapshot after ``core_rst_n`` reaches the ring
on its 10th or 11th edge when no request from before the reset is high, and
on the 13th or 14th when one is (TXGB interface, section Status after a core
reset in ECO 2). ``ring_core_reset`` holds a status request with
``core_clk`` stopped, so that the ring takes the counters from before the
reset, raises a configuration request, asserts both resets over four to six
ring edges and captures on the 12th edge after ``core_rst_n``. Over 24 seeds
of 192 rounds the patched RTL placed that snapshot on edge 10 (153) or 11
(39), the mutant on 13 (115) or 14 (77). The three fault patches each fail
their runs in sign-off's faults check, and the twelve runs take 21.8 s
together in Verilator.

Sign-off
--------

The second whole run, ``signoff run signoff/txgb_eco4.toml --record``::

   PASS  frozen       15 of 15 items passed, 165 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 912 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       3 of 3 items passed, 135 s
   SIGNOFF PASS txgb_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   nets_rerouted: 15 (at most 15); cells_added: 0 (at most 0)

It took 21.6 min, with 6.0 GB in its largest process. Its four survivors lie
in lane 1's FIFO (three) and in the link's count of lane 2 reads past the
written entries (one). The ``--release`` run on the same layout gives
SIGNOFF PASS txgb_eco4: 31 passed, the record among them, in 18.5 min.

Own checks
----------

* Cones (``make eco4-cones``): against the patched synthesis only lane 2's
  64 registers differ, as in ECO 3, with the two spare flops taken as the
  synchronizer's stages (``--rename``); against release 3.1's netlist only
  ``u_ring.cfg_req`` and ``u_ring.cfg_loaded``. Without ``--rename``, and
  with the two names swapped, the comparison fails.
* Reports (``make eco4-reports``): scan shift over 12 chains and 7,640
  flops, four-state reset with and without ``lane2_clk`` gated, SLVT 1.2%,
  clocks (``core_clk`` 41.9 ps of skew and 315.1 ps of insertion at SS), gates,
  lane windows and latency pass.
* ``make eco4-xprop-mutant``: the four-state check fails on the ring that
  never sees ``core_rst_n``, as it must.
* ``make check-views-eco4`` passes. ``make check-model-eco4`` fails on
  ``ring_capture`` hold, 10.5 ps at SS and 5.3 ps at FF apart, the model on
  the safe side, as in releases 3.0 and 3.1.
* ``make eco4-equiv`` fails as ``make eco3-equiv`` does: ``lane2_data[10]``
  apart after 288 frames with ``test_mode`` free. The tool finds no partner
  for the RTL's ``u_framer.bit_offset[0]``, which synthesis drops as
  constant. The same proof of release 3.0's final netlist against its own
  RTL passes. With ``test_mode`` held at 0 the tool ends undecided and asks for
  the resets to be named, and with the four resets named it ends undecided
  when its search budget runs out (trials outside the make rules).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 3.1 (r28)
     - release 3.2
   * - cells added, removed, resized, moved; nets rerouted
     - 143, 128, 3, 0; 303
     - 0, 0, 0, 0; 15
   * - cell area, signal wire
     - 5,979.2 um2, 233,290 um
     - 5,979.2 um2, 233,413 um
   * - power on the workload at TT
     - 52.09 mW
     - 52.09 mW
   * - ``core_clk`` setup / hold at SS, hold at FF
     - +84.5 / +38.2 ps, +10.4 ps
     - +84.5 / +38.2 ps, +10.4 ps
   * - shift setup at SS
     - +198.4 ps
     - +198.4 ps
   * - static IR drop
     - 0.73%
     - 0.73%
   * - latency to the lane 0 pin, spread
     - 24.471 ns, 1.952 ns (bench)
     - 24.471 ns, 1.952 ns (bench)

Review
------

A reviewer with no part in the change worked cases through the RTL in a
bench of its own and found two faults that stay open:

* F1, power-up: when ``ring_clk`` first runs after ``core_rst_n`` has
  released, the ring's synchronizer never shows the core in reset, so a
  load set in the ring's power-up state raises a request during the ring's
  own reset and the core copies the unreset configuration data. 34 of 1,000
  random power-ups failed on release 3.2, none on release 3.1.
* F2: the synchronizer lags the pin by two ring edges, so ``ring_rst_n``
  asserted within two edges after ``core_rst_n`` releases can drop a
  request that the core has already taken. With ``core_clk`` then stopped
  before the copy and running again slower than ``ring_clk``, the late
  answer ends the next request and that update is lost (81 of 20,000 random
  trials, against 297 on release 3.1).
* The documents said that no handshake starts during ``ring_rst_n``, but a
  load on the reset's first edge still raises its request, and they gave
  the clear condition by the pins' overlap rather than the synchronizer's
  view. Both are corrected.

A fix that gates the ring's load with its own reset mends F1 in the
reviewer's bench. F2 needs the clear without the lagging term, which leaves
the request without a power-up value in four-state simulation. Neither was
laid out.

Not run
-------

``make signoff`` over all nine configurations, a trial top of release 3.2,
and release 3.1's ``--release`` run after its goal was set back. The power-up
case in which ``ring_rst_n`` and ``core_rst_n`` overlap on fewer than four
ring edges was reasoned through and not simulated.
