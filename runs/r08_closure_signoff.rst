r08: full sign-off, own checks and hand-off views of the closure layout
=======================================================================

``make final`` on commit ``c96ff91`` (flow of ``11b50f1``, RTL of
``e728cc7``) rebuilt the layout of r07's attempt 3 with a byte-identical
final DEF. On it we ran the whole sign-off with ``--record``, which rewrote
``runs/signoff.csv`` for the new latency and the 18 registers that the read
phase added, then ``make reports``, ``make handoff`` and ``make
check-model``.

.. image:: img/r08_floorplan.png

The picture (``scripts/floorplan_picture.py``, drawn from the final DEF)
colours the registers by unit, west to east: ingress (blue) around the four
banks b0 to b3, framer and scrambler (yellow), RS encoder and slot repeater
(orange), gearbox (red) beside the FIFO macros f0a to f2, lane output columns
(green) on the east edge, and link and ring (grey) near the north edge. The
pins are coloured by interface. The routed layout is in
``img/r08_routed.png``.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN txgb (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func, other than lane windows
     - +48.7 ps, RS encoder
     - not read
     - +347 ps
   * - hold, func, other than lane windows
     - +17.5 ps
     - not read
     - +8.5 ps
   * - lane 0 and 1 window, setup / hold
     - +1.16 / +1.02 ps
     - +1.08 / +6.37 ps
     - +1.03 / +8.44 ps
   * - setup / hold, shift
     - +378 / +17.5 ps
     - +531 / +11.5 ps
     - +613 / +8.5 ps

Other figures: 37,010 placed cells, 60.7% utilization, 246,378 um of signal
wire, clock skew 27.7 ps and latency 235 ps (sign-off's clocks figures),
clock slew 48.8 ps, power 87.6 mW on the workload at TT (70.3 mW in the
macros: 43.3 mW of their Liberty power and 3 mW each on top), static drop
0.97% (6.8 mV at 0.70 V). Coverage 98.0% of lines and 97.6% of branches.
Setup at SS fell from +61.6 to +48.7 ps against r04, on the RS encoder's
remainder, with the new read-phase logic and scan tree in the placement.

Own checks
----------

``make reports``::

   scan       PASS scan shift: 12 chains, 7431 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 1.2% of 37010 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

Clock trees (``scripts/clock_report.tcl``), limits 80 ps skew and 350 ps
insertion:

.. list-table::
   :header-rows: 1

   * - domain
     - skew SS / FF (ps)
     - insertion SS / FF (ps)
   * - ``core_clk``
     - 55.3 / 23.9
     - 302.9 / 157.1
   * - ``lane01_clk``
     - 21.2 / 18.2
     - 143.9 / 81.2
   * - ``lane2_clk``
     - 29.9 / 13.7
     - 113.4 / 59.7
   * - ``ring_clk``
     - 3.0 / 3.3
     - 140.2 / 76.4

Per-lane output skew (``scripts/lane_skew.tcl``; every bit in
``build/reports/lane_skew_CORNER_bits.txt``), offsets of data from the
forwarded clock at the pins, limit ±50 ps::

   Lane outputs at SS
   lane  clock early:late     data earliest:latest offset min:max       worst bit
   0     188.3:219.4          163.8:196.9          -25.1:-22.5          40
   1     188.8:220.1          164.3:197.5          -25.1:-22.6          38
   2     139.2:161.3          124.2:149.8          -15.0:-11.5          32
   lanes 0 and 1, every data and clock pin: 56.3 ps from first to last arrival

   Lane outputs at FF
   0     117.9:136.3          96.4:117.0           -22.6:-19.0          40
   1     118.7:137.4          97.8:118.6           -21.9:-18.5          40
   2     82.5:94.4            70.1:85.6            -12.4:-8.7           32
   lanes 0 and 1, every data and clock pin: 41.0 ps from first to last arrival

Across SS and FF the lane 0 and 1 bits lie 18.5 to 25.1 ps before their
forwarded clock edge, a spread of 6.6 ps (15 ps at r04).

Latency (``scripts/latency_check.py``), 600 transfers in each mode over
random phases of both lane clocks, four of the ten runs built with late
synchronizer decisions::

   all runs    three-lane   600   22.001   23.993   1.992
               two-lane     600   22.002   23.995   1.993
   lane 0 pin path: 0.194 to 0.197 ns (from build/reports/lane_skew_SS.txt)
   worst latency at the pin: 23.995 + 0.197 = 24.192 ns, limit 25.0 ns
   spread at the pin: 1.993 + 0.003 = 1.996 ns, limit 2.0 ns

The spread passes by 4 ps. It is strictly below two core cycles by the
argument of the TXGB specification, section Latency and its spread, and the
bench samples phases close to both ends of that range.

Hand-off views
--------------

``make handoff`` wrote every view into ``build/handoff`` in about a minute,
and both constraint files read back alone on the netlist. ``make
check-model``, limit 5 ps::

   Timing model against flat timing at SS
   tl_data[100]     setup   rise  late        -65.6      -65.5       -0.2
   tl_credit        output  rise  late        504.9      505.1       -0.3
   lane0_data[40]   output  fall  late        195.2      193.1       +2.1
   lane0_fwd_clk    clock   rise  late        221.3      219.4       +1.9
   PASS

No arc of the model is set by a path through a register file: the worst
paths through a macro have 221 to 810 ps more slack than the worst paths of
their clocks (``txgb_func_CORNER_notes.txt``).

Checks seen to fail
-------------------

Each own check was run once on a bad input of the kind a real fault would
give, in a folder of its own:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - final netlist with the scan inputs of two neighbouring flops of chain
       4 swapped
     - ``FAIL chain 4: 399 of 764 bits wrong``
   * - four-state reset
     - ingress RTL whose credit counter has no reset
     - ``FAIL tl_credit, scan_out: 9539 unknown of 9861 samples``
   * - SLVT share
     - final netlist with every RVT inverter, buffer and XOR swapped to SLVT
     - ``FAIL SLVT takes 36.2% of the cells, over 32%``
   * - clock trees
     - DEF with one ``core_clk`` trunk buffer (seven branches) a BUFx2
     - ``FAIL core_clk skew 100.8 ps exceeds 80 ps`` at SS
   * - lane windows
     - SPEF with 60 fF added to the output net of ``lane0_data[17]``
     - ``FAIL lane 0 data leave -25.1 to +69.4 ps from lane0_fwd_clk,
       outside +-50 ps (bit 17)``
   * - latency
     - the runs on the bench before the reset-race fix, one log with a
       bin deleted, one with a latency of 24.3 ns
     - ``FAIL run_3.log: the bench did not pass``, ``histogram holds 104
       of 120 transfers``, ``latency spread 2.299 ns exceeds 2.0 ns``
   * - model comparison
     - the SS model given as the FF one, and a model with the tl_credit
       arc raised by 50 ps
     - ``tl_credit output rise late: model 498.2 ps, flat 260.9 ps``,
       ``+52.2 ps apart, more than 5.0``
   * - floorplan
     - placed database with the die widened to 170.0 um (r07)
     - ``FAIL die area is 14412.6 um2, outside 14374 to 14377``

Not seen to fail: the lanes 0 and 1 pair limit of 200 ps and the 350 ps
insertion limit (the weak trunk buffer reached 347.6 ps), and the checks'
own paths for a missing file or an unparsed line were not exercised here.

What stays open: the mutants bar (r06), and the lane 0 and 1 windows at about
1 ps at SS against the 3 ps aimed at (r07).
