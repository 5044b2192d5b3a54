r05: late synchronizer decisions in the bench
=============================================

The latency spread of r04 (1.985 ns against 2.0 ns) came from zero-delay RTL
simulation, in which every synchronizer decides at a fixed point. We gave the
synchronizer wrapper a simulation-only option: at each destination edge the
first stage takes, at random, either its input or the input's value one
destination cycle earlier. The whole word moves together, so a Gray pointer
never shows a value that it did not hold. A first version that delayed each
bit on its own produced Gray values that no pointer held, and was dropped.
The runs below chose at random with a plusarg ``+sync_late``. Sign-off's
design check then failed on the system tasks in the RTL, so the option is now
compiled in only when a build sets ``TXGB_SYNC_LATE`` to a seed, and a 16-bit
LFSR makes the choice (commit ``e728cc7``). The latency check builds its own
runs with it at seeds 1 to 3 (r08).

Runs on the RTL of commit ``3398bc7`` with the option added in the working
copy (it was committed only with the fixes), Verilator, ``+test=latency``:

.. list-table::
   :header-rows: 1

   * - run
     - three-lane
     - two-lane
   * - seed 1
     - 20.01 to 21.93 ns, spread 1.91 ns, pass
     - 20.02 to 21.98 ns, spread 1.96 ns, pass
   * - seed 1, ``+sync_late``
     - 19.75 to 68.5 ns, three link cuts without a cause, fail
     - 19.08 to 21.97 ns, spread 2.89 ns
   * - seed 3, ``+sync_late``
     - 19.09 to 67.8 ns, link cuts, fail
     - 19.22 to 21.98 ns, spread 2.76 ns

Two faults showed.

* Lane 2 underran about 30 ns after each three-lane start. The written check
  compares the read entry with the synchronized write pointer, and with one
  late decision lane 2 saw the pointer one lane 2 cycle later. Its FIFO held
  only one word of margin in steady state, so the check failed and the link
  restarted. The bench caught it as a link cut without a reset or an
  underrun that it expected.
* The admission target took ``rd0_count`` in whatever cycle the synchronizer
  showed a read, so a late decision moved one arrival edge into the next
  word, and the spread grew by one core cycle.

Fixes (commit ``bb3a608``): ``LEAD_WORDS`` 9 to 10 puts one more lane 0 word
between writer and reader, and ``ADMIT_WORDS`` 11 to 12 keeps the target word
opening after the transfer reaches the framer. The link tracks the phase of
the lane 0 reads, which come every second core cycle and are never seen
early, and raises ``rd0_early`` when a read is due but not yet seen. The
target adds it in. The TXGB specification, section Fixed-latency admission,
derives the new figures.

After the fixes every bench run passes with and without ``+sync_late``:

.. list-table::
   :header-rows: 1

   * - run
     - three-lane
     - two-lane
   * - seed 1
     - 22.01 to 23.93 ns, spread 1.91 ns
     - 22.02 to 23.98 ns, spread 1.96 ns
   * - seed 2
     - 22.01 to 23.99 ns, spread 1.98 ns
     - 22.09 to 23.99 ns, spread 1.91 ns
   * - seed 1, ``+sync_late``
     - 22.00 to 23.98 ns, spread 1.98 ns
     - 22.05 to 23.97 ns, spread 1.92 ns
   * - seed 3, ``+sync_late``
     - 22.09 to 23.97 ns, spread 1.88 ns
     - 22.02 to 23.98 ns, spread 1.96 ns

To show that the read-phase tracking carries the spread, we built the RTL
once more with ``rd0_early`` left out of the target: with ``+sync_late`` the
spread was 2.89 ns (seed 1) and 2.80 ns (seed 3), and the bench failed. The
worst latency at the launch rose by 2 ns, as the specification expects, and
the coded throughput of the workload run stays 120.000 Gb/s with and without
the option.

The model has one known flaw. It compares the input with its value at the
previous destination edge, however long ago that was, so after a stopped
destination clock it can still take the value from before the stop. The bench
run ``fill``, which pauses ``lane01_clk`` for 150 to 450 ns, therefore fails
in a build with the option at seed 2 ("lane 0 is still zero on lane01_clk edge
4 after a 185.1 ns stop"), although a real synchronizer whose input settled
long before the edge cannot resolve late. That run is not one of the latency
check's, and sign-off's bench runs without the option.
