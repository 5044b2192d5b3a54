r04: full sign-off, open on mutants only
========================================

The whole sign-off ran on the layout of commit ``19b42e7`` with the port net
names restored (r03), and recorded its figures in ``runs/signoff.csv``
(``signoff run signoff/txgb.toml --record``)::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN txgb (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func (worst, other than lane windows)
     - +61.6 ps, scrambler to RS encoder
     - +350 ps
     - +401 ps
   * - hold, func
     - +35.2 ps
     - +21.2 ps
     - +9.5 ps
   * - lane window setup / hold, func
     - +0.58 / +0.94 ps
     - +0.95 / +8.5 ps
     - +0.66 / +12.2 ps
   * - setup / hold, shift
     - +385 / +35.2 ps
     - +531 / +21.2 ps
     - +609 / +9.5 ps

Other figures of the run: 36,982 placed cells, 60.9% utilization after
repair, 245,192 um of signal wire, clock skew 22.4 ps and latency 243 ps
(sign-off's clocks figures), clock slew 27.8 ps at TT, power 87.7 mW on the
workload at TT, static drop 0.97% (6.8 mV).

Correction, read from the power and IR reports of the later run r08 (87.6 mW,
same make-up): the macros' 70.3 mW is not 3 mW each. Each register file draws
its own Liberty power on the workload (4.2 mW for each 64x64, 5.5 mW for each
128x64, 43.3 mW for the nine), and sign-off adds the 3 mW per macro of the
lock's ``macro_mw`` on top (27.0 mW). The static IR-drop analysis takes every
instance at that power, so it fed 7.2 mW to each 64x64 and 8.5 mW to each
128x64 register file, 87.6 mW in all at TT, 0.70 V, which is why its 6.8 mV
is 0.97%. The drop is fed over the block's M9 supply pins,
as a block is fed from the level above, so the top level's own share comes
on top of it.

The project's own checks on the same layout (``make reports``): scan shift
through all 12 chains of the final netlist, the four-state reset run, the
SLVT share (0.6%), clock skew and insertion per domain at SS and FF (worst
51.0 ps and 302.4 ps, ``core_clk`` at SS), every lane data bit within
-24.6 to -9.6 ps of its forwarded clock at SS and FF, lanes 0 and 1 within
56 ps of each other, and a worst latency of 22.18 ns at the lane 0 pin with a
spread of 1.985 ns, all pass.

What stays open: the mutants bar (24 of 30 over all modules against 26), in
``signoff/pending`` with its cause. The macro timing rests on typical-only
register-file views with a 10% derate, so every path through a macro is an
estimate. The lane windows pass by under 1 ps (r03).

``make signoff`` was then run from a clean checkout of commit ``b3050e4``
with an empty build folder. It rebuilt synthesis, placement, the clock trees,
routing, the ECO stage and the GDS in about 7 minutes, gave a final DEF equal
byte for byte to the one above, and ended with the same verdict, the record
check now passing against ``runs/signoff.csv``::

   PASS  record       21 of 21 items passed
   SIGNOFF OPEN txgb (not signed off): 27 passed; open: mutants
   scan       PASS scan shift: 12 chains, 7421 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 0.6% of 36982 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

The lock check was not applicable in that copy, which had no locked limits
beside it; the run in the project's own folder compared them and passed.
