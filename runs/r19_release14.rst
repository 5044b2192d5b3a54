r19: releases 1.3 and 1.4
=========================

Release 1.3 is release 1.2 with the spare-cell kit (r17), and release 1.4 is
release 1.3 with ECO 2, made in metal alone (r18). Both are commit
``416e3af``. A first clean checkout, of commit ``3355621``, showed two make
faults, which were fixed without a change to any built file:

* ``make signoff-spares`` stopped at once, on a prerequisite that expanded to
  ``/txgb.v`` (fixed in ``9a19617``);
* ``make handoff-eco2`` failed its read-back on ``check_setup -no_clock`` for
  the 30 spare flops, whose clock pins are tied by design (``855483b``).

That checkout was brought to the fixes for the hand-off views and the release
runs. A second clean checkout, of commit ``416e3af`` with an empty build
folder and the locked limits beside it, then ran the whole ``make signoff`` in
one go.

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff`` (``416e3af``)
     - 58.2 min
     - exit 0. Release 1.1: SIGNOFF OPEN, 28 checks pass. Base: SIGNOFF
       OPEN, 30 checks pass. ECO 2: SIGNOFF OPEN, 30 checks pass. The
       mutants bar is open in all three, and every own check of each passes.
       The handshake bench passes 8 of 8 runs, and the cones and the three
       equivalence runs pass.
   * - ``make handoff-eco2``, ``make check-model-eco2`` (``855483b``)
     - not timed
     - every view written and read back; model check FAIL on
       ``ring_capture`` hold alone (15.1 ps at SS, 9.5 ps at FF), as in
       releases 1.1 and 1.2
   * - ``make handoff-spares`` (``a1fa30b``)
     - 1.7 min
     - every view written and read back
   * - ``signoff run signoff/txgb_eco2.toml --release`` (``3355621``)
     - 10.7 min
     - SIGNOFF FAIL, 30 checks pass, mutants fail
   * - ``signoff run signoff/txgb_spares.toml --release`` (``3355621``)
     - 8.7 min
     - SIGNOFF FAIL, 30 checks pass, mutants fail

In both checkouts every final DEF came out byte for byte as before: release 1.1 as r14
(sha256 ``1cd1bdb4...``), release 1.2 as r16 (``6b7deb88...``), and the base
and ECO 2 as the last trials of r17 (``b8636ec7...``) and r18
(``373a7cd2...``).

Frozen checks
-------------

Release 1.3 against release 1.2::

   PASS  frozen       7 of 7 items passed
      pass ports | 0 changes
      pass pins | 0 changes
      pass pin_order | 0 changes
      pass outline | 0 changes
      pass placement | 0 changes
      pass clock_tree | 0 changes
      pass listed | 0 frozen.except names that match no change
   figures: cells_added=375 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=60

Release 1.4 against release 1.3::

   PASS  frozen       16 of 16 items passed
      pass base_layers | 0 changes
      pass ports | 0 changes
      pass pins | 0 changes
      pass pin_order | 0 changes
      pass outline | 0 changes
      pass clock_tree | 0 changes
      pass layer/V4 | 0 changes
      ... (M5, V5, M6, V6, M7, V7, M8, V8 alike)
      pass layer/M9 | 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

ECO 2 changes the masks M1, V1, M2, V2, M3, V3 and M4. Every goal of both
configurations passes (22 of 22 items each).

Timing
------

Worst slack in each mode and corner, from sign-off. The func figures are the
lane windows at the pins; the worst ``core_clk`` register path at SS is given
beside them.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.2 / 1.3 / 1.4 (ps)
     - hold 1.2 / 1.3 / 1.4 (ps)
   * - func SS
     - +1.159 / +1.159 / +1.159 (registers +48.73 / +48.71 / +48.71)
     - +1.021 / +1.021 / +1.021
   * - func TT
     - +1.083 / +1.083 / +1.083
     - +6.373 / +6.373 / +6.373
   * - func FF
     - +1.031 / +1.031 / +1.031
     - +8.441 / +8.441 / +8.441
   * - shift SS
     - +378.42 / +378.39 / +378.04
     - +17.55 / +17.55 / +17.55
   * - shift TT
     - +531.38 / +531.36 / +531.30
     - +11.55 / +11.55 / +11.55
   * - shift FF
     - +613.38 / +613.36 / +613.27
     - +8.46 / +8.46 / +8.46

The shift setup path is ``ring_shift`` into ``u_ring.shift_register[113]``
in every release. It loses 0.04 ps with the kit and 0.35 ps more with ECO 2.
No cell on it changed, so the loss comes from the extracted coupling of the
new wires. The path through ECO 2's gates
has +501.5 ps of setup at SS and +65.6 ps of hold at FF (the stage's report).

Figures of both releases
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - release 1.3
     - release 1.4
   * - placed cells
     - 37,012
     - 37,387
     - 37,387
   * - cell area
     - 5,685.0 um2
     - 5,726.7 um2
     - 5,726.7 um2
   * - wire length, vias
     - 246,385 um, 375,180
     - 246,839 um, 376,724
     - 246,914 um, 376,768
   * - power on the workload at TT, leakage
     - 87.6012 mW, 1.18228 mW
     - 87.6023 mW, 1.18231 mW
     - 87.6025 mW, 1.18231 mW
   * - static IR drop
     - 0.969%
     - 0.969%
     - 0.969%
   * - clock latency, skew, port skew
     - 235.04, 27.72, 11.606 ps
     - 235.05, 27.72, 11.607 ps
     - 235.05, 27.72, 11.607 ps
   * - bench latency at the pin, spread
     - 24.471, 1.952 ns
     - 24.471, 1.952 ns
     - 24.471, 1.952 ns
   * - coded throughput
     - 120.000 Gb/s
     - 120.000 Gb/s
     - 120.000 Gb/s
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass

Own checks
----------

The own checks of ECO 2's layout and sources all pass::

   scan       PASS scan shift: 12 chains, 7431 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 1.2% of 37387 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

The scan report lists the flops outside the chains: 8 reset synchronizer
stages and 30 spares. The per-lane output skew and the latency distribution
of release 1.4 are ``r19_lane_skew.txt`` and ``r19_latency.txt``. Their
summaries equal release 1.2's (lanes 0 and 1 at -25.1 to -22.5 ps from the
forwarded edge at SS, 56.3 ps apart; worst latency 24.192 ns at the lane 0
pin, spread 1.996 ns), and four single bits moved by 0.1 ps.

``make eco2-handshake`` passed its eight runs, and sign-off's fault
``eco2_status_early`` failed them with "torn capture". The cone comparison
found no endpoint changed against the patched synthesis and
``u_link.status_open`` alone against release 1.2's. The equivalence checker proved the base
equal to release 1.2's RTL and ECO 2 equal to the RTL with both patches;
against release 1.2's RTL ECO 2 differs in ``ring_out`` and
``u_link.status_open`` only.

Hand-off views
--------------

Release 1.4's views against release 1.2's (r16):

* LEF: the pins and the routing-layer obstructions are equal. The
  implant-layer obstructions (LVT and RVT) differ in 74 lines where the RVT
  spare cells stand.
* SDC: the constraints are equal, but the ring ports' delays now name
  ``u_ring.snapshot[57]`` as the register of mean clock arrival where
  release 1.2's named ``u_ring.shift_register[2]``; the ring's clock arrivals
  moved by 0.1 ps.
* Liberty: the same arcs and tables. Area is 41.77 um2 larger, and 13,071
  of 92,570 numbers at SS differ, by at most 0.63 ps (0.38 at TT, 0.26 at
  FF).
* The model check fails only on ``ring_capture`` hold, by 15.1 ps at SS and
  9.5 ps at FF, exactly as for releases 1.1 and 1.2.

Open
----

Both releases' mutant draws equal release 1.2's, so ``txgb_spares:mutants``
and ``txgb_eco2:mutants`` stand in ``signoff/pending`` with the same five
survivors (25 of 30 against 26, control logic 19 of 20). ``check-model-eco2``
stands there with ``ring_capture`` hold. Release 1.2's own sign-off
(``make signoff-eco1``) is no longer part of ``make signoff``; its figures are
r16's and its layout was rebuilt byte for byte here. Neither release is
signed off.
