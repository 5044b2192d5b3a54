r22: release 2.0 from a clean checkout
=======================================

Commit ``492f99a`` was cloned beside the project with an empty build folder
and built with ``make signoff``, then ``make check-model-compact`` and
``make compact-pictures``. Later commits change documents only.

``make signoff`` ran for 76.0 minutes and exited 0. It gave one verdict for
each level::

   SIGNOFF OPEN txgb (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN txgb_spares (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN txgb_eco2 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN txgb_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The compact level's record check now compares its figures with r21's and
passes. Every own check of the four levels passes, and so do ECO 2's
status-handshake bench, cone comparisons and equivalence runs. For the
compact level::

   scan       PASS scan shift: 12 chains, 7431 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 1.1% of 37303 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

Every final DEF repeats byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - sha256 of the final DEF
     - as in
   * - 1.1
     - ``1cd1bdb4...``
     - r14
   * - 1.2
     - ``6b7deb88...``
     - r16
   * - 1.3, the spare-cell base
     - ``b8636ec7...``
     - r19
   * - 1.4
     - ``373a7cd2...``
     - r19
   * - 2.0
     - ``8fe88b48...``
     - r21

So every figure of r21 holds for release 2.0, and the skew and latency
reports of this run, ``r22_lane_skew.txt`` and ``r22_latency.txt``, equal
r21's. The congestion map and the side-by-side picture came out byte for byte
as r21's.

``make check-model-compact`` wrote and read back every hand-off view and
failed the model comparison on ``ring_capture`` and ``ring_shift`` hold, as
in r21 (``check-model-compact`` in ``signoff/pending``).
``signoff run signoff/txgb_compact.toml --release`` gave SIGNOFF FAIL on the
mutants bar alone, with 28 checks passing.

``make signoff-eco1``, the hand-off views of releases 1.1 to 1.4 and the trial
top were not run here.
