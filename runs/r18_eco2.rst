r18: ECO 2, metal only, on the spare-cell base
==============================================

ECO 2 closes design review finding E4: after ``core_rst_n``, a status request
that the reset cut short could still be sampled by a stopped or slow ring
while the core loaded its next snapshot (TXGB interface, section Status after
a core reset in ECO 2). This record covers the test, the patch, its review,
the stage and the first sign-off runs. The figures in the tables come from
the clean checkout of r19 (commit ``3355621``), whose ECO DEF is byte for byte
the one of the last trial here.

The test first
--------------

No bench run stopped ``ring_clk`` across ``core_rst_n``. The status-handshake
bench (``eco/txgb_eco2_bench.patch``, run by ``make eco2-handshake``) was
written from the specification by someone other than the RTL's author. The
simulator has no delays, so the bench puts every ring edge on a core edge, and
a monitor takes a ring sample on the edge at which the core loads a new
snapshot as torn: it writes a mix of the two snapshots into the ring's
snapshot register, and the capture check at the ring port must then find a
word that the core never loaded. On release 1.2's sources it failed four of
its five runs::

   MONITOR: the ring took sts_data on its edge at 373492.000 ns, 0.000 ns from the core's load at 373492.000 ns, ...
   BENCH FAIL stopped2: torn capture at 373502.000 ns (restart 52 core cycles after the release, ...)
   FAIL handshake: 4 of 5 runs failed

The run at 100 MHz passes on both releases, as it should. Sign-off's fault
``eco2_status_early`` puts release 1.2's condition back into the ECO's copy,
and ``make eco2-handshake`` fails on it with "torn capture" (r19).

The patch
---------

The first load after the reset now also waits for a configuration copy whose
handshake has ended (``eco/txgb_eco2_design.patch``)::

   -    end else if (wait_done) begin
   +    end else if (wait_done && config_valid && !cfg_ack) begin

A copy counts only if its request rose after the reset: the RTL acknowledges
a request that is already high then without a copy. The ring raises a counted
copy's request on an edge after the reset ended, and drops it only after it
has seen the core's acknowledge, while it samples a cut status request no
later than its second edge after the reset began. ``!cfg_ack`` matters where
a ring update just before the reset lets the fresh request rise on the first
edge after it: without it, the load could come before that second edge.

The review (TXGB design review, E6 to E9) found the interface silent on the
stale request rule, on which the argument rests, and two text errors. Its
case E6 became three more bench runs: 495 trials with ring updates one to six
ring edges before the reset, ring periods of 27 to 46 core cycles, and a
gated ring with core periods of 1, 2.5 and 3.3 ns. None tears on release 1.4,
and a copy of the RTL that takes a copy from a stale request fails all three.
Two mutants made by hand in the condition fail the bench too: without
``config_valid`` three runs fail, and without ``!cfg_ack`` two
(``update_slow``, ``update_gated``). At 100 MHz the first new snapshot reaches
the ring 11.8 to 13.5 ring cycles after the reset ends, against 7.4 to 8.3 in
release 1.3.

The reference model has no handshake timing and is not changed. The cone
comparison (``make eco2-cones``) found the ECO's netlist equal to the patched
synthesis in all 8,973 endpoints, and different from release 1.2's in
``u_link.status_open`` alone, through the two spare gates. Its first trial
failed on the 30 spare flops, which only the ECO's netlist has; they are now
left out, as the scan outputs are.

The stage
---------

``eco/txgb_eco2.tcl`` finds ``status_open`` and the AOI21 that loads it, takes
the AOI21's other AND input as the wait and checks that its fan-in is the six
``wait_count`` bits, and finds ``config_valid`` and ``cfg_ack`` by name. It
takes the nearest free NAND2 of the kit to the AOI21 and the nearest free
NOR2 to that NAND2, frees their inputs from the tie net, and wires::

   eco2_status_ready   = NOR2(wait_done_n, config_valid_n)     spare_g14_nor2_1
   eco2_status_ready_n = NAND2(eco2_status_ready, cfg_ack_n)   spare_g14_nand2_1
   _57183_/A2          = eco2_status_ready_n                   (was wait_done_n)

Only the six nets whose pins changed are routed, on M2 to M4, with every
other wire held as in r17. The first trial stopped on the wait check, whose
pattern did not match the escaped bracket of ``wait_count\[0\]``. The second
ran on trial 5's base of r17, where the freed tie net ``spare_g14_low_4`` had
wires on M5: the change would have touched M5 and V4 too, which led to the
base's tie nets on M2 to M4. On the final base::

   used spare_g14_nand2_1 NAND2x1_ASAP7_75t_R 11.49 um from _57183_
   used spare_g14_nor2_1 NOR2x1_ASAP7_75t_R 0.43 um from spare_g14_nand2_1
   rewired _57183_ AOI21x1_ASAP7_75t_R A2
   held_nets 38381 obstructions 81611
   layers old M1,M2,M3,M4,V1,V2,V3 new M1,M2,M3,M4,V1,V2,V3 all M1,M2,M3,M4,V1,V2,V3
   rerouted_nets 6 _07396_ _07436_ _18998_ eco2_status_ready eco2_status_ready_n spare_g14_low_4
   rerouted_other_nets 0
   rerouted_clock_or_lane_nets 0
   router_violations 0
   runtime_s 41.7

.. image:: img/r18_eco2_area.png

Release 1.3 left, release 1.4 right: cells grey, the two spares and the AOI21
in red, the six rerouted nets by layer (``make
build/eco2/eco/txgb_eco_area.png``).

Sign-off runs
-------------

The first sign-off (``--record``) failed ``frozen`` on
``layer/M1: 4 changes`` to ``layer/M4``. The ``layers`` key holds the layers
that it lists, and it had been written with the seven layers that may change.
It now lists V4 to M9, which the change must not touch, and ``--only frozen``
passed 16 of 16 items. The same masks were chosen before the run: M1, V1, M2,
V2, M3, V3 and M4. The mutants check failed on release 1.2's draw, now in
``signoff/pending``. Equivalence with release 1.2's RTL failed on
``ring_out`` as well as ``status_open``: the equivalence checker refutes the port with a
174-frame witness, since a capture shows the snapshot whose load the ECO
delays, so ``eco2-equiv`` now names both.

Frozen check and figures
------------------------

From r19's sign-off of ECO 2::

   PASS  frozen       16 of 16 items passed
      pass base_layers | 0 changes
      pass ports | 0 changes
      pass pins | 0 changes
      pass pin_order | 0 changes
      pass outline | 0 changes
      pass clock_tree | 0 changes
      pass layer/V4 | 0 changes
      pass layer/M5 | 0 changes
      ... (V5, M6, V6, M7, V7, M8, V8 alike)
      pass layer/M9 | 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.3
     - release 1.4
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 10
     -
     - 6: ``_18998_`` (wait), ``_07436_`` (``config_valid``),
       ``_07396_`` (``cfg_ack``), the two new nets and the tie net
       ``spare_g14_low_4``
   * - masks changed
     - M1, V1, M2, V2, M3, V3, M4 at most
     -
     - M1, V1, M2, V2, M3, V3, M4 (stage report); V4 to M9 unchanged
   * - cell area
     - 5,571.3 to 5,798.7 um2
     - 5,726.7 um2
     - 5,726.7 um2
   * - wire length
     - 241,457 to 251,313 um
     - 246,839 um
     - 246,914 um (+75)
   * - power on the workload at TT
     - 85.85 to 89.35 mW
     - 87.6023 mW
     - 87.6025 mW
   * - clock latency, skew, port skew
     - at most 239.7, 28.3, 11.84 ps
     - 235.05, 27.72, 11.607 ps
     - 235.05, 27.72, 11.607 ps
   * - path through the new gates
     -
     -
     - setup +501.5 ps at SS (``wait_count[0]`` to ``status_open``),
       hold +65.6 ps at FF (``cfg_ack`` to ``status_open``)

Worst slack in each mode and corner, from sign-off (r19). The func figures
are the lane windows at the pins.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.3 (ps)
     - setup, release 1.4 (ps)
     - hold, release 1.3 (ps)
     - hold, release 1.4 (ps)
   * - func SS
     - +1.159 (registers +48.71)
     - +1.159 (registers +48.71)
     - +1.021
     - +1.021
   * - func TT
     - +1.083
     - +1.083
     - +6.373
     - +6.373
   * - func FF
     - +1.031
     - +1.031
     - +8.441
     - +8.441
   * - shift SS
     - +378.39
     - +378.04
     - +17.55
     - +17.55
   * - shift TT
     - +531.36
     - +531.30
     - +11.55
     - +11.55
   * - shift FF
     - +613.36
     - +613.27
     - +8.46
     - +8.46

Func slack is unchanged, the lane windows included. Shift setup at SS, on
``ring_shift`` into the ring, is 0.35 ps lower; no cell on that path changed,
so the loss is the coupling of the new wires.
