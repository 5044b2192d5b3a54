r26: release 3.0 from a clean checkout
======================================

Release 3.0 is commit ``7a89ed6``. We cloned it into an empty folder, made
``build`` a link to an empty folder, and ran ``make signoff``, then ``make
check-model-sp`` and ``signoff run signoff/txgb_sp.toml --release --out
build/signoff/sp_release`` in the same checkout. The run had no shared lock
beside it, so sign-off's lock check is not applicable there. CI (``.ci/run``)
passed on a clean clone of ``6bc9876``, whose code and make rules are
release 3.0's, in 768 s (12.8 min), beside other jobs.

``make signoff`` ended with exit 0 after 4,699 s (78.3 min), with one
verdict for each level that it covers::

   SIGNOFF OPEN txgb (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN txgb_lp (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txgb_sp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of the three levels passed: the scan shift, four-state
reset, SLVT, clock tree, gate, lane window and latency checks of each, the
gating benches of releases 2.1 and 3.0 and their hand mutants, release
3.0's bank bench, its five arbitration mutants and the chip-enable check
with its mutant, and both link-stopped power runs::

   PASS bank: 13 runs
   PASS gating: 14 runs on release 3.0
   SCAN CE PASS: 192 macro edges checked in shift
   SCAN CE FAIL: 192 faults in 192 macro edges, first clock edge with ce_in x in ... at 2.500 ns
   power_mw 39.16
   power_mw 39.18

The compact level (release 2.0) was built for release 2.1's link-stopped
comparison, and its sign-off is left out of ``make signoff`` (``make
signoff-compact``), as are those of releases 1.2 to 1.4.

Every final DEF repeats:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, sha256
     - as in
   * - 1.1
     - ``1cd1bdb4...``
     - r14
   * - 2.0
     - ``8fe88b48...``
     - r21
   * - 2.1
     - ``97bedb16...``
     - r23
   * - 3.0
     - ``c51faead...``
     - r25, T2

The figures of release 3.0 therefore equal r25's final layout: power 52.18
mW on the workload and 39.18 mW with the link stopped, cell area 5,984.9 um2,
wire 233,750 um, 2,539 hold cells, func setup +84.4 ps at SS and hold +10.4
ps at FF, lane windows +1.06 / +1.79 ps at SS and +1.12 / +9.81 ps at FF,
latency 24.175 ns with a spread of 1.995 ns (``runs/r26_lane_skew.txt``,
``runs/r26_latency.txt``), ``core_clk`` skew 41.9 ps and insertion 315.1 ps at
SS, static drop 0.73%.

``make check-model-sp`` built the hand-off views in the release checkout,
read the SDC of both modes back (PASS), and failed, as in r25, on
``ring_capture`` hold (10.5 ps at SS, 5.3 ps at FF, model pessimistic). The
release bars pass::

   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS txgb_sp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

After the run, ``make check-views-sp`` (``scripts/readback_views.tcl`` and
``scripts/readback_gds.py``, added after ``7a89ed6``) read back the release
checkout's views: the abstract (163.08 x 81.54 um, 400 signal pins), the
models at SS, TT and FF (cell ``txgb`` with 407 pins each), the netlist
(38,535 cells linked), the three extractions (every driven net annotated;
898 outputs drive no net) and the GDS (top ``txgb``, the abstract's size),
with a PASS. Both scripts were seen to fail on a truncated extraction, a
missing abstract and a wrong outline.

Release 3.0 is signed off by sign-off, with every own check of ``make
signoff`` passing. Two own checks of its hand-off stay open in
``signoff/pending``: the model check and the trial top's timing comparison
(r25), both on the ring's hold with the model pessimistic. The trial top was
not run again in the release checkout, whose views come from the same final
DEF as r25's. Releases 1.1 and 2.1 stay SIGNOFF OPEN on their mutants bar,
and release 2.1 also on its wire goal.
