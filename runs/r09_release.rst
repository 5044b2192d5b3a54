r09: release 1.0
================

Release 1.0 is commit ``4208f85``. A clean checkout of it, with an empty build
folder and the locked limits beside it, ran in this order:

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 15.5 min
     - SIGNOFF OPEN, 28 checks pass, mutants open; own checks all pass
   * - ``make handoff``
     - 1.1 min
     - every view written, both constraint files read back alone
   * - ``make check-model``
     - 0.9 min
     - PASS, model within 2.1 ps of flat timing at SS and FF
   * - ``signoff run signoff/txgb.toml --release``
     - 7.5 min
     - SIGNOFF FAIL, 28 checks pass, mutants fail

The rebuilt final DEF is byte for byte the one of r08, so every figure of r08
holds for the release. The release bars leave nothing open, so the mutants
item, which ``make signoff`` lists as open from ``signoff/pending``, fails
there::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       21 of 21 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL txgb (not signed off): 28 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults

The project's own checks from ``make signoff``::

   scan       PASS scan shift: 12 chains, 7431 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 1.2% of 37010 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

The block is therefore **not signed off**. It is handed over with the mutants
bar open (r06) and the lane 0 and 1 windows at about 1 ps of slack at SS
(r07).

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - where
     - state
   * - GDS
     - ``build/handoff/txgb.gds``
     - merged, register files as references without layout
   * - netlist
     - ``build/handoff/txgb.v``, ``txgb_physical.v``
     - without and with the physical-only cells
   * - constraints, func and shift
     - ``build/handoff/txgb_func.sdc``, ``txgb_shift.sdc``
     - stand alone, read back clean
   * - timing model
     - ``build/handoff/txgb_func_ss.lib``, ``_tt``, ``_ff``
     - one session a corner, no port driver or load; arcs through the
       register files are estimates, and none sets an arc in this release
   * - LEF, SPEF
     - ``build/handoff/txgb.lef``, ``txgb_ss.spef``, ``_tt``, ``_ff``
     - supply pins on M9; one extraction for the three corners
   * - per-lane output skew at SS and FF
     - ``runs/r09_lane_skew.txt``
     - every bit within -25.1 to -18.5 ps of its forwarded clock (lanes 0
       and 1) and -15.0 to -8.7 ps (lane 2); lanes 0 and 1 within 56.3 ps
   * - latency distribution
     - ``runs/r09_latency.txt``
     - worst 24.19 ns at the lane 0 pin against 25.0 ns, spread 1.996 ns
       against 2.0 ns, over 1,200 transfers in two- and three-lane
       operation, four of ten runs with late synchronizer decisions

The two tables in ``runs/`` are the reports of this run as the check scripts
wrote them.
