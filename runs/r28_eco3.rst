r28: ECO 3 on release 3.0, release 3.1
=======================================

Two faults at reset boundaries stood in every release from 1.1 on.

* Lane 2's output registers had a synchronous reset only. With
  ``lane2_clk`` gated from power-up and ``lane2_rst_n`` held, as two-lane
  operation asks, they never got an edge and ``lane2_data`` kept its
  power-up state. A PHY that stopped the clock on the edge at which it
  asserted the reset left the last word on the pins.
* After ``ring_rst_n`` the ring's acknowledge synchronizer restarts from
  zero while the core's acknowledge of an earlier handshake can still be
  high. An update on the first edges after the reset loaded, raised its
  request and took that old acknowledge, once synchronized, as the answer.
  With ``core_clk`` stopped inside the handshake the core never saw the
  request, and the write was lost.

ECO 3 mends both on release 3.0's routed database (``eco/txgb_eco3.tcl``,
``eco/txgb_eco3_design.patch``): lane 2's output registers take an
asynchronous reset, and the ring counts the acknowledge as high until its
synchronizer has sampled it on two edges after the reset.

Three layouts before the one taken
----------------------------------

The first design gated the pins of all three lanes with the synchronized
reset: a NOR2 in place of each port inverter, on the inverter's sites and
those that a smaller scan flop (SDFHx2 for SDFHx4) freed. The data reached
the pins about 17 ps later at SS and 9 ps at FF, and the stage chose each
lane's forwarded clock chain again to follow. The 5% derates on the longer
unshared paths ate the windows of lanes 0 and 1, which had about 1 ps to
spare:

.. list-table::
   :header-rows: 1

   * - layout tool's timer, SS
     - lane 0 setup / hold
     - lane 1 setup / hold
     - lane 2 setup / hold
   * - release 3.0
     - +0.9 / +3.6 ps
     - +0.2 / +2.8 ps
     - +3.8 / +14.7 ps
   * - all lanes gated
     - -2.3 / +0.4 ps
     - -2.9 / +1.3 ps
     - +3.2 / +7.6 ps
   * - lane 2 gated
     - +0.9 / +3.6 ps
     - +0.2 / +2.7 ps
     - +3.4 / +7.5 ps
   * - lane 2's registers with a reset (taken)
     - +1.0 / +3.6 ps
     - +0.3 / +2.7 ps
     - +6.0 / +6.4 ps

The balance could not help, since setup plus hold, not their split, had
fallen below zero. Lanes 0 and 1 therefore keep their registers and drive
zeros from the first ``lane01_clk`` edge of their reset, which the interface
now says. ``lane01_clk`` runs in operation, and the integration notes let it
stop in reset only after one edge.

With lane 2 alone gated, sign-off's electrical check failed on all 64 of its
ports::

   fail port_buffers: 64 ports meet logic with no buffer or pad between: lane2_data[0], ...

so the reset went into the registers instead. No scan flop of the kit has an
asynchronous reset, so each of lane 2's registers became DFFASRHQNx1 on the
scan flop's origin, with a TIEHIx1 for its set input in the freed sites, and
left chain 10. Passing the bits by through their scan buffers left up to 64
buffers in a row, and func mode timed the chain end at SS::

   Startpoint: u_lane2_out.stopped$_DFF_P_
   Endpoint: scan_out[10] (output port clocked by lane2_clk)
   ...  lane2_scan_buffer_63/Y ... lane2_scan_buffer_55/Y ... scan_out[10]
   slack (VIOLATED) -819.0

The buffers went too, each load taking the buffer's input, and every path
group then met in both modes. A false path from lane 2's reset synchronizer
to its pins, written for the gated pins, matched no path once the registers
had the reset (sign-off's exceptions check failed on it). The stage without
it wrote a DEF byte for byte equal, so the ECO keeps release 3.0's
constraints.

Result
------

The stage takes 94 s at eight threads and reroutes the nets of the changed
pins alone:

.. code-block:: text

   lane_registers 64 register DFFASRHQNx1_ASAP7_75t_SL
   lane_reset lane2 sync u_lane2_reset_sync.second_q$_DFF_PN0_ registers 64 buffers 4 logic_at 152.52 63.45
   ring_ack sync u_ring.u_core_sync.stage_q\[3\]$_DFF_P_ loads 2 clock clknet_leaf_3_ring_clk
   round 1 forwarded lane2 least_slack_ps 6.2 flavours SL/SL:64 chain BUFx4_ASAP7_75t_L,BUFx4_ASAP7_75t_L,BUFx4_ASAP7_75t_SL was BUFx12f_ASAP7_75t_L,BUFx24_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
   round 2 forwarded lane2 least_slack_ps 5.0 kept
   cells_removed 128 cells_resized 3 cells_added 143
   scan_chain 10 registers_left 64 length 41
   router_violations 0

Sign-off of the final layout, ``signoff run signoff/txgb_eco3.toml --record``
(26 min beside the own checks, largest process 5.6 GB):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 207 s
   PASS  frozen       7 of 7 items passed, 376 s
           note: clock_tree: frozen.except allows 130 changes
           note: placement: frozen.except allows 128 changes
   PASS  slack        45 of 45 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 1321 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       2 of 2 items passed, 233 s
   SIGNOFF PASS txgb_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r26)
     - release 3.1
   * - power on the workload at TT
     - 52.18 mW
     - 52.09 mW
   * - cell area
     - 5,984.9 um2
     - 5,979.2 um2
   * - signal wire
     - 233,750 um
     - 233,290 um
   * - ``core_clk`` setup / hold at SS, hold at FF
     - +84.4 / +38.2 ps, +10.4 ps
     - +84.5 / +38.2 ps, +10.4 ps
   * - shift setup at SS
     - +198.3 ps
     - +198.3 ps
   * - lane 2 window at SS, setup / hold
     - bits 12.0 to 15.1 ps before the clock edge
     - +5.9 / +6.5 ps; bits 15.1 to 18.7 ps before the edge
   * - IR drop, latency at the pin, spread
     - 0.73%, 24.18 ns, 1.995 ns
     - 0.73%, 24.18 ns, 1.995 ns
   * - ``lane2_clk`` chain
     - 105 flops
     - 41 flops

``signoff run signoff/txgb_eco3.toml --release`` on the same layout, with
the committed record, ended ``SIGNOFF PASS txgb_eco3: 31 passed``. CI
(``.ci/run``) on a clean clone of ``afb5c35`` passed in 27.5 min, beside
that release run; it now also runs release 3.1's function checks.

Own checks: the cone comparisons (64 lane 2 registers differ from the
patched synthesis by release 3.0's redundant synchronous clear, 28 ring
endpoints from release 3.0), scan shift (12 chains, 7,640 flops), four-state
reset with and without ``lane2_clk`` gated, SLVT 1.2%, clock trees, gates,
lane windows and latency pass. The hand-off views of ``make handoff-eco3``
are read back by ``make check-views-eco3``, which passes.

The scan check is seen to fail on bad inputs: without naming lane 2's
registers and the filled flags it stops on ``66 flops are in no chain``, and
with release 3.0's chain list on ``chain 10 lists
u_lane2_out.lane_data[30]$_DFF_P_, which the netlist lacks``.

Open
----

* The proof of the ECO's netlist against the patched RTL (``make
  eco3-equiv``) fails: with ``test_mode`` free it finds ``lane2_data[10]``
  apart after 288 frames, from a start state that it chose, and with
  ``test_mode`` held at 0 it ends undecided and asks for the resets to be
  named. Sign-off's equivalence with the patched synthesis and its RTL check
  pass, and the cones differ only as above. The cause was not traced.
* The first bench patch checked lanes 0 and 1 from the assertion of their
  reset, and failed five runs on the design taken. The bench now follows the
  interface. That version of the bench was not run on release 3.0.1's full
  sources, only with the two fault patches, each of which fails its run.
* The bench's random starts of the netlist were not looked at for lane 2's
  new registers with ``lane2_clk`` gated from time zero. Sign-off's gate
  simulation passes every run from three random starts and all ones.
* ``make check-model-eco3`` fails on ``ring_capture`` hold, 10.5 ps at SS
  and 5.3 ps at FF apart with the model on the safe side, as release 3.0's.
  No trial top was built for release 3.1.
* The func constraints, which release 3.1 shares with release 3.0, say in a
  comment that the bench holds each lane's data to changes on its forwarded
  clock's rising edge. From release 3.1 the bench also accepts a change to
  zero while the lane's reset pin is low, which lane 2's cleared registers
  make; the lane windows are timed as before.
