Runs
====

One row for each run that decided something. Figures are at SS with the func
constraints. WNS and TNS are for ``core_clk`` unless a row says otherwise.
Before the clock tree the clocks are ideal, hold is not judged and the
forwarded-clock windows are not meaningful (see the records).

.. list-table::
   :header-rows: 1

   * - run
     - commit of inputs
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ``b009bcf``
     - synthesis, ``STAGING_BLOCKS`` 2, 3 and 4
     - +5 (estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 6,899 cells and macros
   * - r02
     - ``b009bcf``
     - global placement with scan
     - +26.5
     - 0
     - not judged
     - not routed
     - not routed
     - 13,295 core, 7,795 cells and macros
   * - r03
     - ``78ccf07``
     - ECO and GDS, full sign-off (FAIL on port net names)
     - +61.6 (sign-off, func SS)
     - 0
     - +9.5 (FF)
     - 0 over real tracks
     - 0
     - 13,295 core, 5,707 cells
   * - r04
     - ``19b42e7``
     - full sign-off, OPEN on mutants only
     - +61.6 (sign-off, func SS); lane windows +0.58
     - 0
     - +9.5 (FF); lane windows +0.94
     - 0 over real tracks
     - 0
     - 13,295 core, 5,707 cells
   * - r05
     - ``bb3a608``
     - bench, latency runs with late synchronizer decisions
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not laid out
   * - r06
     - ``e728cc7``
     - bench, coverage and mutants; no survivor caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not laid out
   * - r07
     - ``11b50f1``
     - ECO and GDS, four lane window attempts, scan enable tree
     - +1.16 (sign-off, lane window, SS)
     - 0
     - +1.02 (sign-off, lane window, SS)
     - 0 over real tracks
     - 0
     - 13,295 core
   * - r08
     - ``c96ff91``
     - full sign-off, OPEN on mutants only; own checks; hand-off views
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks
     - 0
     - 13,295 core, 5,685 cells
   * - r09
     - ``4208f85``
     - release 1.0 from a clean checkout: make signoff OPEN, release FAIL on mutants
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks
     - 0
     - 13,295 core, 5,685 cells
   * - r10
     - ``dc94ab7``, bench ``9a4dd8a``
     - bench, handshake and drift tests; scratch mutants 3, 91, 102 and 109
       caught; sign-off's draw not run
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not laid out
   * - r11
     - ``dc94ab7`` (RTL)
     - bench, tail cases in run ``stop`` and probes of survivors 2, 20, 22 and 17; none caught, 2, 20 and 22 redundant
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not laid out
   * - r12a
     - ``0ca1b0b``, release 1.0 abstract
     - trial top routed; route check FAIL, 800 pin wires into the abstract's obstruction
     - not timed
     - not timed
     - not timed
     - 0
     - router 0; deck: no class beyond those set aside
     - 191.16 x 201.96 die
   * - r12b
     - ``96bfb57``
     - trial top, 48 nm pin notches; route FAIL, 1,601 router violations
     - not timed
     - not timed
     - not timed
     - 0
     - router 1,601
     - 191.16 x 201.96 die
   * - r12c
     - ``a7594f0``
     - trial top, 72 nm pin notches; DRC and route check PASS
     - not timed
     - not timed
     - not timed
     - 0
     - router 0; deck: no class beyond those set aside
     - 191.16 x 201.96 die
   * - r12d
     - ``de383c2``
     - trial top, no M9 obstruction over the supply pins; DRC and route check PASS
     - not timed
     - not timed
     - not timed
     - 0
     - router 0; deck: no class beyond those set aside
     - 191.16 x 201.96 die
   * - r13
     - ``ed63de9``
     - trial top timed at SS and FF, timing model against flat timing: FAIL on ``ring_capture`` and ``ring_shift``
     - -0.6 (flat, lane 0 window at the top's pins, SS); model -17.6
     - not read
     - -11.1 (flat, ``ring_update`` at FF, routed top)
     - not routed here
     - not checked here
     - trial top, two copies
   * - r14
     - ``128c15d``
     - release 1.1 from a clean checkout: make signoff OPEN, release FAIL on mutants (25 of 30); check-model and the trial's timing FAIL on ``ring_capture``
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks
     - 0
     - 13,295 core, 5,685 cells
   * - r15
     - ``8eaebf2``
     - ECO 1 stage on release 1.1's routed database, first sign-off: FAIL on mutants and record only; frozen 2 cells added, 5 nets rerouted, 0 moved
     - +48.7 (sign-off, func SS, unchanged); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks (5 nets rerouted)
     - 0
     - 13,295 core, 5,685 cells (+0.18)
   * - r16
     - ``34b62ac``
     - release 1.2 from a clean checkout: make signoff OPEN for release 1.1 and ECO 1, ECO release FAIL on mutants (25 of 30); frozen 2 cells added, 5 nets rerouted, 0 moved; check-model FAIL on ``ring_capture`` in both
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks
     - 0
     - 13,295 core, 5,685 cells
   * - r17
     - ``3355621``
     - spare-cell stage on release 1.2's routed database (six trials), first sign-off runs: FAIL on frozen clock_tree (spare flops), mutants, record, then a stale GDS; 375 cells added, 60 tie nets rerouted, 0 moved
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks (60 tie nets)
     - 0
     - 13,295 core, 5,727 cells (+41.8)
   * - r18
     - ``3355621``
     - ECO 2, metal only, on the spare-cell base: handshake bench first (fails on release 1.2), review, stage; first sign-off FAIL on frozen layers (key misread) and mutants; 0 cells added, 6 nets rerouted, masks M1 to M4
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks (6 nets)
     - 0
     - 13,295 core, 5,727 cells
   * - r19
     - ``416e3af`` (``3355621`` for the release runs)
     - releases 1.3 and 1.4 from a clean checkout: make signoff OPEN for release 1.1, the base and ECO 2 in 58 min; both release runs FAIL on mutants (25 of 30) alone; check-model-eco2 FAIL on ``ring_capture``
     - +48.7 (sign-off, func SS); lane windows +1.16
     - 0
     - +8.5 (FF); lane windows +1.02
     - 0 over real tracks
     - 0
     - 13,295 core, 5,727 cells
   * - r20
     - ``aa2c1b8`` with the level files of ``84f0665``
     - compact floorplan trials: T1 (release 1.1's 19.4 um channels) rejected at the floorplan, rows dropped beside lane 2's FIFO; T2 (15.4 um) taken and routed; T3 (17.4 um) rejected at the clock tree, lane 2 registers on taps
     - T1 -11.5, T2 +24.7, T3 +9.0 (placement, ideal clocks)
     - T1 -21.2, T2 and T3 0
     - not judged
     - T2: 12 cells over the adjusted capacity, 0 over real tracks
     - T2: 0
     - 11,592 core; 67.3 to 67.4% placed
   * - r21
     - ``537c1e5``
     - compact level to GDS, sign-off OPEN (27 pass, mutants open), own checks pass, hand-off views read back, model check FAIL on ``ring_capture`` and ``ring_shift`` hold; first hand-off stopped on a notch, fixed by a blocked strip at the die edge
     - +111.7 (sign-off, func SS); lane windows +1.13
     - 0
     - +9.7 (FF); lane windows +1.98 (SS)
     - 14 over the adjusted capacity, 0 over real tracks
     - 0
     - 11,592 core, 5,741 cells
   * - r22
     - ``492f99a``
     - release 2.0 from a clean checkout: make signoff OPEN for release 1.1, the base, ECO 2 and the compact level in 76 min; every final DEF repeats; compact --release FAIL on mutants alone; check-model-compact FAIL on ring hold
     - +111.7 (sign-off, func SS); lane windows +1.13
     - 0
     - +9.7 (FF); lane windows +1.98 (SS)
     - 14 over the adjusted capacity, 0 over real tracks
     - 0
     - 11,592 core, 5,741 cells
   * - r23
     - ``4c997c7`` (T1, T2), ``dca0655`` (T5, final)
     - gated level: plan, review, gating bench, patch; trials T1 to T6 at placement and global route, T1, T2, T4 and T5 routed and signed off; T5 taken, sign-off OPEN but for the wire goal (+2.23% against +2%), power 51.83 mW
     - +35.7 (placement, ideal clocks); +34.0 (sign-off, func SS); lane windows +1.12
     - 0
     - +8.2 (FF); lane windows +1.86 (SS)
     - T5: 23 over the adjusted capacity, 0 over real tracks (T1 47, T2 19, T4 13)
     - 0
     - 11,592 core, 5,816 cells
   * - r24
     - ``dca0655``
     - release 2.1 from a clean checkout: make signoff OPEN for releases 1.1, 1.4, 2.0 and 2.1 in 104 min; every final DEF repeats; gated level --release FAIL on mutants and the wire goal; CI passed in 19 min 20 s
     - +34.0 (sign-off, func SS); lane windows +1.12
     - 0
     - +8.2 (FF); lane windows +1.86 (SS)
     - 23 over the adjusted capacity, 0 over real tracks
     - 0
     - 11,592 core, 5,816 cells
   * - r25
     - ``34f3ce8`` (T1), ``4e6b585`` (T2, final)
     - single-port level: plan, review, bank bench, patch; release 2.1's setup loss traced; placement regions tried on release 2.1's netlist and not taken; T1 and T2 routed and signed off; T2 taken, SIGNOFF PASS (28 checks), power 52.18 mW
     - +107.0 (placement, ideal clocks); +84.4 (sign-off, func SS); lane windows +1.06
     - 0
     - +10.4 (FF); lane windows +1.79 (SS)
     - T2: 19 over the adjusted capacity, 0 over real tracks
     - 0
     - 12,259 core, 5,985 cells
   * - r26
     - ``7a89ed6``
     - release 3.0 from a clean checkout: make signoff in 78 min, OPEN for releases 1.1 and 2.1, PASS for release 3.0; every final DEF repeats; txgb_sp --release PASS; check-model-sp FAIL on ring hold; CI passed in 12.8 min
     - +84.4 (sign-off, func SS); lane windows +1.06
     - 0
     - +10.4 (FF); lane windows +1.79 (SS)
     - 19 over the adjusted capacity, 0 over real tracks
     - 0
     - 12,259 core, 5,985 cells
   * - r27
     - ``db21bd6``
     - release 3.0.1 from a clean checkout: make signoff over all seven configurations in 160 min, two sign-off runs side by side, peak 32.7 GB; OPEN for releases 1.1 to 2.1, PASS for release 3.0; every final DEF repeats; builds of ``1112eb1`` and of the new scripts equal; layout tool options in hooks
     - +84.4 (sign-off, func SS); lane windows +1.06
     - 0
     - +10.4 (FF); lane windows +1.79 (SS)
     - 19 over the adjusted capacity, 0 over real tracks
     - 0
     - 12,259 core, 5,985 cells
   * - r28
     - ``afb5c35``
     - release 3.1, ECO 3 on release 3.0: three layouts rejected (pin gates on all lanes broke the lane 0 and 1 windows, a gate at lane 2's pins failed sign-off's port buffer rule, a bypassed chain failed scan_out[10] at -819 ps in func), the fourth taken; SIGNOFF PASS (30 checks), own proof against the patched RTL open
     - +84.5 (sign-off, func SS); lane windows +1.09, lane 2 +5.9
     - 0
     - +10.4 (FF); lane 2 window +6.5 (SS)
     - no global route of its own; 303 nets rerouted
     - 0
     - 12,259 core, 5,979 cells
   * - r29
     - ``0acfc8d``
     - release 3.2, ECO 4 on release 3.1, metal only with five spares: base-layer trial not taken, clock leaf held to M2 to M4; first sign-off FAIL on mutants (25 of 30), a joint-reset bench test added, then SIGNOFF PASS (30 checks); release 3.1 judged again with its goal at 260: SIGNOFF OPEN
     - +84.5 (sign-off, func SS); lane windows +1.09, lane 2 +5.9
     - 0
     - +10.4 (FF); lane 2 window +6.5 (SS)
     - no global route of its own; 15 nets rerouted
     - 0
     - 12,259 core, 5,979 cells
   * - r30
     - ``ad6d836``
     - release 3.3, ECO 5 on release 3.2, metal only with nine spares: first form (four spares) reviewed and revised for a late acknowledge of a cleared request; a run failed the power goal on a workload run chained to a ring test, power then taken from the workload test alone; SIGNOFF PASS (30 checks)
     - +83.2 (sign-off, func SS); lane windows +1.09, lane 2 +5.9
     - 0
     - +10.4 (FF); lane 2 window +6.5 (SS)
     - no global route of its own; 24 nets rerouted
     - 0
     - 12,259 core, 5,979 cells
