r01: first synthesis and the staging depth
==========================================

The complete RTL was synthesized at SS with RVT and LVT cells, SLVT held back,
every flop mapped to a type with a scan twin, and register names kept
(``make synth``). ``STAGING_BLOCKS`` was then set from the cell counts, as the
specification's sizing section asks, to come nearest the planned 50,000
placed instances.

.. list-table::
   :header-rows: 1

   * - ``STAGING_BLOCKS``
     - synthesized cells
     - registers
   * - 2
     - 29,409
     - 6,975
   * - 3
     - 30,298
     - 7,202
   * - 4
     - 31,754
     - 7,429

The counts for 2 and 3 come from the same RTL with only the parameter changed,
synthesized in a scratch copy. Each step of depth adds one 80-bit word to the
staging registers of lanes 0 and 1 and one 64-bit word to lane 2's, with their
write enables. Throughput does not change, because only the fill word and the
next one are ever live.

We chose 4, the largest allowed depth. Placed with scan, taps and repair
buffers it gives 37,410 instances (r02), which is still 25% under the planned
50,000. The design is smaller than planned mainly because the RS encoder and
the scrambler reduce to fixed XOR networks of about 5,000 cells together, and
the gearbox rotators shift by bit pairs within a two-word window rather than
across the whole staging register. We neither pad the design nor cut its
function, so the difference stands.

Synthesis reported, at depth 4::

   [FLOW-040] 31754 cells, 7429 of them registers, area 6898.9; the clock of
   1000 ps is met with 5 ps to spare, by an estimate of the layout

The latest path runs from the scrambler's slot index register into the RS
encoder's remainders. RVT takes 97.2% of the cells and LVT 2.8%, with no SLVT.
Equivalence of the synthesized netlist with the RTL was proved
(``make equiv``).
