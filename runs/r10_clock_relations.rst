r10: handshakes with stopped or slow clocks, and lane clock drift
=================================================================

Three survivors of the last draw sit in the ring handshakes and one in the
read-phase tracker. No run stopped a clock or slowed ``core_clk`` during a
handshake, and no run drifted the lane clocks against ``core_clk``, so all
four could change without a run failing. We added two bench tests for them,
``handshake`` and ``drift``, on the RTL of commit ``dc94ab7``, which this work
leaves unchanged.

Before writing the specification text we read the handshakes in
``txgb_ring`` and ``txgb_link``. The ring holds ``cfg_req`` until it sees the
acknowledge, loads a new copy only with its request low and the acknowledge
seen low, and keeps ``cfg_pending`` until then. The core holds ``sts_req``
until it sees ``sts_ack`` and loads the next snapshot only once both are low.
Both handshakes are therefore four-phase, and the TXGB interface, section
Handshakes, and the TXGB specification, section Register ring, now say what
that gives with a stopped or slow clock.

Sign-off allows twelve bench runs, and the bench already had twelve. With the
two tests as runs of their own the design check failed ("14 runs (at most
12)"), so a run now takes ``+then=NAME`` for a second test after its first.
``handshake`` follows ``ring`` and ``drift`` follows ``two_lane``, and each
still runs alone with ``+test=NAME``.

Handshake test
--------------

The test runs in three parts, each with traffic before and after:

* ``core_clk`` stops 35 ns after a ring update, while the core still
  acknowledges that copy. A new mode and seed are written while it stands,
  and the link must then start fresh with them, which the scoreboard checks
  at the lane pins.
* ``core_clk`` runs at 15 ns with the lanes held in reset while a further mode
  and seed are written. A capture must show the core's copy with
  ``link_enable`` set, and the start after ``core_clk`` is back at 1.000 ns
  must use them.
* ``ring_clk`` is held six times, for 500 to 800 ns each, while the core
  requests status copies. A capture on the fourth ring edge after each
  restart must show ``data_blocks`` no higher than the transfers accepted
  before the stop and no lower than those out 1 us before it.

Drift test
----------

The specification names no frequency tolerance between the PHY reference and
``core_clk``. It requires only that PHY A and PHY B share one reference. We
took 100 ppm, the offset that design review case R2 uses for a PHY clock, and
moved ``lane01_clk`` and ``lane2_clk`` together. At 100 ppm a lane 0 read
moves 0.2 ps a lane cycle against the core edges and crosses one every 10 us.
The test drives single transfers with the buffers empty through three
sections: three-lane with slow lanes for 22 us, three-lane with fast lanes
for 11 us and two-lane with slow lanes for 22 us. Each section must cross at
least two core edges (one with fast lanes), and the scoreboard checks every
lane word. A scratch copy of the RTL that prints when ``late_run`` meets its
limit showed four limits at seed 1, 65 ns (32 lane cycles) after each
crossing with slow lanes.

The first version judged all three-lane transfers at once against the 2.0 ns
spread of the latency runs, and failed at 2.002 ns. With slow lanes the
tracker keeps the old phase for 32 reads after a crossing. Meanwhile
``rd0_count`` + ``rd0_early`` steps one core cycle ahead of the read that is
now seen, so launches reached 24.008 ns against the [22.0, 24.0) ns of the
specification's latency analysis. With fast lanes the 14 lane cycles from
the counted read to the launch are 2.8 ps shorter, and launches went down to
21.997 ns. Within one section the spread stayed below 2.0 ns at seeds 1 to
8 (1.943 to 1.998 ns). The test now judges each section against the 25.0 ns
pin limit and against 2.0 ns plus the drift over 32 lane cycles, 2.0064 ns.
The TXGB specification, section Read phase, says that the sum steps on the
true phase whatever the synchronizer decides. Under drift that holds only to
within this 6.4 ps, and the specification does not say so yet.

Results
-------

Both simulators ran all twelve runs and passed (``make sim`` and
``make sim-verilator``, seed 1). The run wall time is what Verilator reports
for each run. Sign-off's own harness
(``signoff run signoff/txgb.toml --only lock,design,bench``) gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 32 s

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - Verilator wall time
   * - ``+test=ring +then=handshake``
     - 77 us
     - 1.30 s
   * - ``+test=two_lane +then=drift``
     - 73 us
     - 1.37 s
   * - all twelve runs
     -
     - 5.6 s (sign-off harness), 6.2 s (``make sim-verilator``)

The team simulator ran all twelve runs in 9.9 s, compiling each run.

Each survivor was applied by hand to a scratch copy of the RTL outside the
repository, and both new runs were built on it in Verilator. The four runs
were also repeated in the team simulator on the standalone tests, with the
same failures.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test written
     - outcome on the scratch mutant
   * - 3
     - ring: ``cfg_req`` falls one ring cycle after it rises
     - ``handshake``: mode and seed written while ``core_clk`` stands
     - caught: "link did not start: after core_clk ran again, with a two-lane
       start written while it stood". The 15 ns part alone catches it at 5
       of seeds 1 to 8, because the 10 ns request meets a 15 ns core edge
       two times in three
   * - 91
     - ring: a copy loads without waiting for the acknowledge to fall
     - ``handshake``: ``core_clk`` stops inside a handshake and the next
       update comes while it stands
     - caught, same line as mutant 3, at seeds 1 to 8
   * - 102
     - core: ``sts_req`` drops while ``sts_ack`` is not yet seen
     - ``handshake``: captures on the fourth ring edge after a ``ring_clk``
       stop
     - caught. Alone, "capture at 17188.470 ns shows data_blocks 4369,
       outside 3485 to 3990" (three of seven captures). After ``ring``, the
       status handshake stalled at the first stop and every later capture
       showed ``data_blocks`` 3539. Caught at seeds 1 to 8 alone
   * - 109
     - core: ``late_run`` never reaches its limit
     - ``drift``
     - caught: "drift three-lane, slow lanes: latency 25.492 ns to the lane 0
       pin exceeds 25.0 ns", spread 2.985 ns against 2.0064 ns

The commands were, for each mutant, a Verilator build of the scratch copy
with the flags of ``tools/bench.sh`` and then::

   obj/Vtxgb_tb +test=ring +then=handshake +period_ns=1.0
   obj/Vtxgb_tb +test=two_lane +then=drift +period_ns=1.0

None of the four fails the other new test, and with no mutant both runs pass
at seeds 1 to 8.

What was not run or not checked
-------------------------------

* Sign-off's mutant draw was not run on this bench. Coverage was not run by
  sign-off, so the lines of ``late_run``'s limit are shown reached only by the
  scratch probe above.
* The drift test takes 100 ppm from the design review and not from a
  tolerance of the specification, which names none.
* Mutant 102 is caught through the phase of the status handshake at each
  stop. Alone, three or four of the seven captures failed at seeds 1 to 6,
  and six stops caught it at every seed tried.
* The stop inside a handshake relies on the handshake's timing in this RTL
  (the core's acknowledge from about 23 to 52 ns after the update edge). A
  faster or slower handshake would still pass, but could let mutant 91 through.

Sign-off's draw on the merged bench (commit ``0fce01f``, with the tail cases
of r11 in run ``stop``; ``make function``, no seed given)::

   PASS  bench        18 of 18 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 66 s
   OPEN  mutants      1 of 2 items passed, 183 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Mutant 3 is now caught. The draw names run ``stop``, with the tail cases of
r11, as its first failing run, and we did not trace which of its checks
fails. The scratch copy above shows that ``handshake`` catches it too. 91 and
102 are caught by ``ring +then=handshake`` and 109 by ``two_lane
+then=drift``. The control draw
passes at 19 of 20. Its last survivor, 97, clears the scrambler's seal flag
only inside a core reset, where no output shows it. The draw over all
modules stays open at 25 of 30 against 26, with survivors 2, 9, 17, 20 and
22 (r11 and r06).
