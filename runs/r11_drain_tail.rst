r11: the drain tail of lanes 0 and 1, and lane 2's drain decision
==================================================================

Survivors 2, 20 and 22 sit in lane 1's FIFO and survivor 17 in lane 2's
drain test. r06 explained 2 and 20 by fill levels alone. Reading the RTL
again showed that the mutated written check also differs at the drain tail,
where every orderly stop takes a lane one entry past its last written one.
We traced all four with probes in a scratch copy of the RTL outside the
repository, added the tail cases to the bench run ``stop``, and ran the
bench on scratch copies with each mutant applied by hand. A run of its own
(``tail``) passed, but sign-off's design check allows at most 12 bench runs,
so the cases follow the existing stop sequence in ``stop``.

Where the mutants differ
------------------------

Lanes 0 and 1 share every control input. Their gear lanes take the same
slot valid, slice width and seal, so ``lane0_write`` and ``lane1_write`` are
one signal in effect. Their FIFOs share the write reset and clear, the read
clock, reset, clear and read enable. The two written checks therefore compare
equal pointers, and the lane output drives a word only when both say
"written".

* Mutant 2 (``wr_ptr_seen[5]`` stuck at 1 in lane 1) adds 32 to
  ``written_ahead`` whenever that bit is 0. The flag then says "written" at
  0 and at 97 to 127, and "not written" at 33 to 64.
* Mutant 20 (``rd_entry[2]`` stuck at 0) adds 4 when that bit is set. The
  flag says "written" at 0 and 125 to 127, and "not written" at 61 to 64.
* Mutant 22 (bit 0 of lane 1's read pointer as the core sees it inverted)
  moves ``occupancy1`` and ``read_past1`` by one. The overflow test fires at
  47 words when bit 0 is set. ``lanes_drained`` can only come early when lane
  0's own test, on an equal pointer, already holds it back, so the mutant can
  only delay the drain decision, by one lane cycle when the last write
  pointer is odd.
* Mutant 17 (bit 0 of lane 2's write pointer stuck at 1 in ``read_past2``)
  takes one from ``read_past2`` when the pointer is even, so "lane 2 drained"
  comes one lane 2 cycle later.

The tail does reach the mutated flags. A lane reads the
first unwritten entry, sees ``written_ahead`` 0, drives a zero word and
freezes. With mutant 2 or 20 lane 1's flag says "written" there, and only
lane 0's flag, which is false on the same pointers, keeps the word off the
pins. The wrapped values (97 to 127, 125 to 127) are not reached at a check,
because a frozen lane checks no more words. The probe over 12 bench runs
(all but ``cases``), seed 1, Verilator:

.. code-block:: text

   PROBE checks 82799, lane0/1 flags differ 0, pointer/entry differ 0, max written ahead 10
   m2: flag differs 20, pin-visible 0; m20: flag differs 14, pin-visible 0
   every flag difference at written_ahead 0 (mutant 32 or 4), lane 0 flag 0
   drains 40: m22 later 17, m17 later 5; overflow test differs (m22, RUN/FINISH) 0

In every drain ``lanes_drained`` rose 11 or 12 core cycles after the link
entered ``LINK_DRAIN``, against a ``TAIL_CYCLES`` wait of 12. A drain
decision that comes one lane cycle later therefore moves the fall of the run
flags, in 17 of the 40 drains for mutant 22 and in 5 for mutant 17.

Can lanes 0 and 1 hold different counts?
----------------------------------------

No. The specification states each step that the argument needs:

* TXGB specification, section Slots and lanes: every lane carries the same
  number of bits from every slot, lanes 0 and 1 both use 80-bit words, and at
  an orderly stop each lane's last partly filled word is written with zero
  fill. So lanes 0 and 1 hold the same number of words after every slot and
  after the seal.
* TXGB specification, section Sizing: every slice is written in the cycle
  after it arrives and each full word leaves in the next cycle. The slices of
  one slot arrive together, so both lanes write a word in the same core
  cycle.
* TXGB specification, section Start: lanes 0 and 1 share one run flag,
  synchronized once, so both start on the same lane clock edge and stay in
  step. Section Resets of one domain: ``lane01_rst_n`` resets both read sides.
  Section Restart: a restart clears all write pointers together.
* TXGB specification, section FIFO target: pacing holds the issue word at
  most 9 words past ``rd0_count``, which lags the reader, and at least three
  words separate writer and reader, which covers the synchronizer stages and
  a late decision. At the tail the last write has long settled in both
  synchronizers when the lanes reach it, so both see the same pointer.

A lane therefore never holds more than ``LEAD_WORDS`` + 1 words ahead of its
read entry (10 seen), far below the 33 that mutant 2 and the 61 that mutant 20
need. Where the mutants differ at a check, lane 0's flag is false, and
``txgb_lane_out`` drives only when both are true. Mutants 2 and 20 are
redundant logic. Mutant 22 is redundant for the same reason at the overflow
test (47 words), and at the drain it can only delay the decision, which the
next section covers.

The specification did not say in one place that the two FIFOs always hold
equal counts, nor that a lane never holds more than ``LEAD_WORDS`` + 1 words
ahead of its reader. Section FIFO target now ends with that statement.

What an orderly stop shows, and when
------------------------------------

After the clear, each lane sends its stream up to the last word, which ends
at slot 4 of a frame with its unused bits at zero. It then drives an all-zero
word on the next edge of its own clock, and zeros until the next start.
Lanes 0 and 1 do this on the same edge. The ring shows ``applied_enable`` 0
once the copy has arrived, and ``lane_underruns`` stays unchanged, because
the tail underruns are not counted. ``idle_blocks`` and ``fec_frames`` include
the stop's idle blocks and its last frame. The run flags fall after every
active lane has read all words written and the tail wait has ended
(TXGB specification, section Orderly stop, steps 5 and 6), but no pin or ring
field shows that moment, and the specification fixes no cycle for it or for
the fresh start that follows. Mutants 22 and 17 move only that fall, by one
lane cycle, and the bench output of all 13 runs on each mutant copy was
byte-identical to that of the design.

The tail cases in run ``stop``
------------------------------

The cases check the parts that are fixed, through the bench's decoder, which
already rejects any lane word after a stream's end and any stream that does
not end on a frame with its parity.

* Twelve orderly stops, nine three-lane and three two-lane, each made by one
  ring access that clears ``link_enable`` and one shift later sets it again
  with the next mode and seed. Each stop of a mode runs one frame longer than
  the last, so the streams end in both two-lane word phases (bits per lane
  mod 80 of 32 and 72) and in all four lane 2 phases (mod 64 of 0, 16, 32 and
  48, the first with no partial word). The run fails if a phase is missed.
  The capture of each access checks that ``lane_underruns`` is still 0.
* Six ``lane01_rst_n`` pulses spread over a frame (the probe saw framer slots
  0, 3, 5, 6 and 7 at the reset, so not every slot).
* Five lane resets (``lane01_rst_n`` and ``lane2_rst_n`` in turn) from 30 ns
  after to 90 ns before the update that clears ``link_enable``. The probe saw
  the reset cut the stop's own tail (``LINK_FINISH``), and the clear reach
  the core in the restart's wait (``LINK_HALT``), in its fill (``LINK_FILL``)
  and twice in ``LINK_RUN`` after it. The three restarts that got going ended
  in order (28, 28 and 88 slots), and no link started afterwards until
  ``link_enable`` was set again.

A restart that is stopped in its fill leaves a segment without data, and the
decoder used to drop the allowance for transfers lost at the restart there.
It now carries the allowance on to the next segment with data.

Results
-------

Bench runs on the RTL of commit ``dc94ab7`` with the bench of this record's
commit, seed 1. The ``tail`` run of commit ``5dd03cc`` gave the mutant
outcomes below: the full bench of 13 runs passed on each mutant copy in
Verilator with output byte-identical to the design's, and ``tail`` alone
passed on each copy in the team simulator. The cases were then moved into
``stop``, which passed on the design in both simulators and on the copies of
mutants 22 and 17 in Verilator. Sign-off's bench on the final bench
(``signoff run signoff/txgb.toml --only lock,design,bench``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        18 of 18 items passed, 42 s
   18 orderly tails; two-lane phases 11, three-lane lane 2 phases 1111   (run stop)
   Verilator: $finish at 60us; walltime 0.964 s                        (run stop)
   run wall time of the 12 runs 3.7 s in Verilator; make sim 12 passed in the team simulator

The 42 s of the bench item include the Verilator build. With a 13th run the
design check failed (``bench/runs: 13 runs (at most 12)``).

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test or argument
     - outcome on the scratch copy
   * - 2
     - lane 1's written check says "written" at 0 words ahead when
       ``wr_ptr_seen[5]`` is 0, and "not written" at 33 to 64
     - run ``stop``; the argument above (Slots and lanes, Sizing, Start,
       FIFO target)
     - not caught, 13 of 13 runs pass with identical output. Redundant: lane
       0's equal flag masks the tail, and no lane holds 33 words
   * - 20
     - lane 1's written check says "written" at 0 words ahead when
       ``rd_entry[2]`` is set, and "not written" at 61 to 64
     - run ``stop``; the same argument
     - not caught, identical output. Redundant for the same reason
   * - 22
     - lane 1's read pointer as the core sees it is off by one: overflow at
       47 words, drain decision one lane cycle late when the last pointer is
       odd
     - run ``stop``; the same argument for the overflow, and the section
       above for the drain
     - not caught, identical output. Redundant at the overflow test; at the
       drain it moves only the fall of the run flags
   * - 17
     - lane 2's drain decision one lane 2 cycle late when its last write
       pointer is even
     - run ``stop``: lane 2 tails in all four phases, zeros after them, ring
       status at each stop
     - not caught, identical output. Nothing visible moves

Each new check was seen to fail on a scratch RTL with one fault (run
``tail`` in both simulators, then run ``stop`` in Verilator):

.. list-table::
   :header-rows: 1

   * - scratch fault
     - first failure of run ``stop``
   * - mutant 2 with each lane driven by its own written flag, no AND
     - ``segment 6 (three-lane, seed 601fbd): slot 1648 (frame 137 position
       4) matches neither an idle block nor transfer 7101``
   * - lane 2 drives without its written check
     - ``segment 0 (three-lane, seed 7fffff): slot 1816 (frame 151 position
       4) matches neither ...`` (the stop sequence of r06 already catches it)
   * - the tail underruns counted in ``LINK_DRAIN``
     - ``ring field lane_underruns while the link runs after orderly stops
       reads 1, expected 0``

Not run or not checked: the probes ran in Verilator only, on seed 1. The
bench has no model of two synchronizers of one pointer deciding apart, so a
one-cycle disagreement between the pointers of lanes 0 and 1 rests on the
FIFO target margin, not on a run. No run checks the cycle at which the run
flags fall, because the specification does not fix it.

Sign-off's draw on the merged bench (commit ``0fce01f``, with the tail cases
of r11 in run ``stop``; ``make function``, no seed given)::

   PASS  bench        18 of 18 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 66 s
   OPEN  mutants      1 of 2 items passed, 183 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivors 2, 17, 20 and 22 survived the draw, as the scratch copies
predicted, and so did 9. Mutant 3 was caught (r10). The bar of 26 is missed
by one, and the five survivors are redundant logic (2, 20, 22), a moment
that no pin or ring field shows (17), or a read that no output uses (9).
