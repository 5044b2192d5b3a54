r21: compact level, from placement to sign-off
===============================================

The compact level went from the floorplan of r20 to GDS with release 1.1's
flow (``make compact``), at commit ``537c1e5``, in ``build/compact``. Its
sign-off (``signoff run signoff/txgb_compact.toml``, first run without
``--record``, then with it) and its own checks (``make compact-reports``)
ran on that layout, as did the hand-off views and the model check (``make
check-model-compact``).

.. image:: img/r21_floorplan.png

Placement, tree and routing
---------------------------

Placement gave +25.7 ps at SS with ideal clocks and 67.2% of the core in
cells and macros. The clock tree stage balanced the forwarded clocks as in
release 1.1 (least flow slack -0.4 and -0.6 ps for lanes 0 and 1 before the
ECO stage). Global routing ended with 14 cells one track over the capacity
left by the 25% layer adjustment, none over the real tracks, and detailed
routing with no violation. The ECO stage's three rounds brought the lane 0
and 1 windows to +0.5 and +0.2 ps of flow slack at SS. Routed utilization is
70.1% of the core (cells with taps and macros).

The first hand-off of this layout stopped in the abstract, on its own check
that the notch of pin ``scan_in[6]`` on M5 meets net ``scan_out[6]``.
``scan_out[6]`` ran from its driver along the south die edge on M4 at
y = 0.05 um, rose to M5 beside ``scan_in[6]``'s pin and crossed it on M6. A
top routing into the notch that the abstract leaves at ``scan_in[6]`` would
meet that metal. The route stage now blocks the layers that run along each
edge in a strip at the die edge, where the level sets one (commit
``537c1e5``). Blocking the whole 2.16 um margin left 298 router violations,
all against the blockage (the grid's VSS at the core edge and the pins' own
vias). A strip of 0.3 um, deeper than the pins (0.084 um) with their spacing,
routed clean and the hand-off passed. txgb sets no strip, and release 1.1's
rebuilt final DEF still equals r14's byte for byte (sha256 ``1cd1bdb4...``).

The congestion map of this layout (296 cells over after the first rip-up
round, 23 after the last, before the repair's incremental route brought them
to 14) has the same places as r20's trial T2: the pin edges of the bank
columns, the lane 1 FIFOs and the RS encoder.

.. image:: img/r21_congestion.png

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 228 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  ir           2 of 2 items passed, 529 s
   OPEN  mutants      1 of 2 items passed, 571 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN txgb_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run failed the record check, since ``runs/signoff.csv`` had no row
for the level, and the mutants bar, whose pending row was then written. The
second run, with ``--record``, wrote the level's 20 figures. Mutants: 25 of 30
caught, the draw and survivors of release 1.4 (survivors 2, 9, 17, 20, 22).
The goals written before the first run all pass.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - measured
   * - cell area
     - at most 5,841.2 um2 (release 1.4 + 2%)
     - 5,741.4 um2
   * - signal wire
     - below 246,914 um
     - 218,264 um
   * - power on the workload, against release 1.4
     - recorded
     - 0.999 (87.52 mW)
   * - die area (locked limit)
     - at most 12,650 um2
     - 12,602.4 um2

Against release 1.4
-------------------

Releases 1.4 and 2.0 at one scale, by unit, and release 2.0's routed layout:

.. image:: img/r21_side_by_side.png

.. image:: img/r21_routed.png

Release 1.4's figures are r19's (sign-off of ECO 2, own checks of release
1.1, whose clock trees and lane paths ECO 2 keeps). Slack is sign-off's, in
ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - die
     - 169.56 x 84.78 um, 14,375.3 um2
     - 158.76 x 79.38 um, 12,602.4 um2 (-12.3%)
   * - synthesized cells and macros over the core
     - 52.3%
     - 59.9%
   * - cells and macros over the core, placed after repair / signed off
     - 58.7% / 60.3%
     - 67.2% / 69.3%
   * - cell area (sign-off)
     - 5,726.7 um2
     - 5,741.4 um2 (+0.26%)
   * - signal wire
     - 246,914 um
     - 218,264 um (-11.6%)
   * - power on the workload, TT
     - 87.60 mW
     - 87.52 mW
   * - static drop, worst rail
     - 0.97% (VSS)
     - 0.92% (VSS)
   * - func setup, SS / TT / FF
     - +48.7 / +344.8 / +403.5
     - +111.7 / +366.2 / +406.1
   * - func hold, SS / TT / FF
     - +17.5 / +11.5 / +8.5
     - +26.2 / +20.1 / +9.7
   * - shift setup, SS / TT / FF
     - +378.0 / +531.3 / +613.3
     - +323.0 / +476.2 / +559.1
   * - shift hold, SS / TT / FF
     - +17.5 / +11.5 / +8.5
     - +26.2 / +20.1 / +9.7
   * - lane windows, setup / hold, SS
     - +1.16 / +1.02
     - +1.13 / +1.98
   * - lane windows, setup / hold, FF
     - +1.03 / +8.44
     - +1.30 / +9.44
   * - lane data against forwarded clock, SS (lanes 0, 1, 2)
     - -25.1 to -22.5, -25.1 to -22.6, -15.0 to -11.5
     - -25.0 to -22.6, -25.3 to -22.5, -15.2 to -12.0
   * - lanes 0 and 1 against each other, SS / FF
     - 56.3 / 41.0
     - 60.1 / 41.7
   * - latency at the lane 0 pin, worst
     - 24.192 ns
     - 24.199 ns
   * - latency spread at the pin
     - 1.996 ns
     - 1.996 ns
   * - ``core_clk`` skew / insertion, SS
     - 55.3 / 302.9
     - 36.9 / 281.7
   * - ``core_clk`` skew / insertion, FF
     - 23.9 / 157.1
     - 21.0 / 146.9
   * - lane clocks and ring, worst skew / insertion, SS
     - 29.9 / 143.9
     - 25.9 / 150.3
   * - SLVT share
     - 1.2%
     - 1.1%

Shift setup at SS fell by 55 ps, on the path from the ``ring_capture`` input
to the ring's shift register. We did not trace why, and it keeps 323 ps.
Every other sign-off slack held or grew.

Own checks and hand-off
-----------------------

* Floorplan check: passes on the level (59.9%, ratio 2.000, 12 chains). Run
  on release 1.1's placed database, which releases 1.2 to 1.4 keep, with the
  compact level's targets, it fails with five faults::

     FAIL die is (0.0, 0.0, 169.56, 84.78) um, not the frozen (0, 0, 158.76, 79.38)
     FAIL core is (2.16, 2.16, 167.4, 82.62) um, not the frozen (2.16, 2.16, 156.60, 77.22)
     FAIL die area is 14375.3 um2, outside 0 to 12650
     FAIL synthesized cells and macros fill 52.3 % of the core, not 60 %
     FAIL bank columns do not stand next to the west edge

* Placement check, scan shift (12 chains, 7,431 flops, reordered by the new
  placement), four-state reset, SLVT share, clock trees, lane skew and
  latency: every one passes. The reports are ``r21_lane_skew.txt`` and
  ``r21_latency.txt``.
* Spare cells: 375 in 15 groups, worst distance from a row to a group
  22.64 um.
* Hand-off views: GDS, LEF, netlists, SPEF and Liberty at SS, TT and FF, SDC
  for both modes, each read back.
* Model check: FAIL. The models agree with flat timing within 5 ps but for
  ``ring_capture`` hold (19.5 ps at SS, 11.2 ps at FF) and ``ring_shift``
  hold (10.0 and 6.6 ps), with the model on the safe side in all four. The
  ``ring_shift`` path now passes an ``OAI22x1``, and ``ring_capture``'s an
  ``AO32x1``, whose state-dependent arcs the two timers take differently, the
  cause found in r13. It stands in ``signoff/pending`` as
  ``check-model-compact``.

Not run here: the trial top with two compact copies, and a whole ``make
signoff`` from a clean checkout, which is r22.
