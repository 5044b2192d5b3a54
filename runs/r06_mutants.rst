r06: surviving mutants and the tests written for them
=====================================================

Sign-off's mutant draw (``signoff run signoff/txgb.toml --only
design,bench,coverage,mutants``, no seed given) caught 24 of 30 mutants over
all modules against a bar of 26, and 16 of 20 in control logic against 14.
We wrote tests from the specification and the interface for each survivor,
and ran the draw again on the RTL of commit ``bb3a608`` with the bench of
commit ``e728cc7``::

   PASS  bench        18 of 18 items passed (12 runs, 2.4 s of run wall time in all)
   PASS  coverage     3 of 3 (lines 98.036 %, branches 97.189 %)
   OPEN  mutants      all: 24 of 30 caught (at least 26); control: 16 of 20 (passes)

No survivor was caught. Each was traced in a scratch copy of the RTL with the
mutant applied by hand, outside the repository.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test written
     - outcome
   * - 2
     - lane 1: bit 5 of the synchronized write pointer stuck at 1 in the
       written check
     - run ``fill``: lanes 0 and 1 started late against a full ingress
       buffer, lane01_clk paused twice in a stream, short lane resets while
       the core writes
     - not caught. The check differs only at 33 to 64 words in lane 1.
       Lanes 0 and 1 run in lockstep and pacing follows lane 0's reads, so
       lane 1 never held more than 10 words in any run (a probe over all 12
       runs, seeds 1 and 2)
   * - 20
     - lane 1: bit 2 of the read entry stuck at 0
     - run ``fill``
     - not caught, for the same reason (61 to 64 words)
   * - 22
     - lane 1: bit 0 of the read pointer seen by the core inverted
     - run ``fill``
     - not caught. Its overflow test needs 47 to 49 words, and in the drain
       it delays the core's decision by at most one lane cycle
   * - 17
     - lane 2: bit 0 of the write pointer stuck at 1 in the drain's read-past
       test
     - run ``fill``: three orderly stops in three-lane operation, each
       checking that lane 2 shows only written words and then zeros
     - not caught. It delays the core's "lane 2 drained" by at most one lane
       2 cycle, while lane 2 already drives zeros. A scratch lane 2 that skips
       its written check does fail the new check
   * - 9
     - bank 1: read enable stuck at 1
     - none possible
     - not caught. The extra reads are never captured, and a scratch copy
       with the read enable tied high gave byte-identical bench output in all
       ten test types. Sign-off sets aside reads that no output uses only for
       macros with the pin names of a kit's RAM, and the ASAP7 register files
       have other pin names (``rclk``, ``ren_in``), so its proof counts the
       macro's read enable as an output
   * - 3
     - ring: the configuration request falls one ring cycle after it rises
     - run ``ring``: a capture on the edge after an update shows it, and the
       applied configuration is fetched after a core reset
     - not caught. It only makes the handshake faster, and the TXGB
       interface, section Handshakes, bounds the handshakes only from above
       (within about 10 ring cycles, about every eight ring cycles)

Correction (r11): the causes given for 2, 20 and 22 are incomplete. Their
mutated flags and pointer also differ at the drain tail, where every orderly
stop takes lanes 0 and 1 to a check at 0 words ahead, and there lane 0's own
flag or drain test, on pointers equal to lane 1's, masks them. Lanes 0 and 1
always hold equal counts, so 2, 20 and 22 are redundant logic, and 22 and 17
only delay the fall of the run flags, which no pin or ring field shows. The
argument and the probes are in r11.

Each new check was seen to fail once on a scratch RTL with one fault: a
three-stage run synchronizer (the first launch after a resume comes late), a
core that restarts when lane 0's read pointer stalls (a pause restarts the
link), a capture one ring cycle late, and a ring that ignores the core's copy
request.

Survivors in the control draw, which passes: 91 (the ring loads a copy
without waiting for the acknowledge to fall), 97 (the scrambler's seal flag
loses its reset, which differs only inside a core reset), 102 (the status
request drops after one core cycle) and 109 (the read-phase tracker's run of
late sightings never reaches its limit, because no run drifts lane01_clk
against core_clk; coverage shows those two lines unreached).

The mutants bar stays open at 24 of 30, in ``signoff/pending`` with these
causes. Mutant 9 alone is a limit of the command. Were it set aside, a fresh
mutant would take its place, and the bar would still need two more catches
among mutants that no input the specification allows can reach.
