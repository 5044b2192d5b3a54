r07: lane windows, scan enable tree and the frozen outline
==========================================================

Four layouts were built with ``make final`` on the RTL of commit
``bb3a608``, each from the floorplan on, with the outline now taken from the
frozen figures (die 169.56 x 84.78 um). The flow's timer after the ECO stage
gave the window slacks below, for the lane 0 bit that binds. The layout of
attempt 3 is the one kept (flow of commit ``11b50f1``), and sign-off read on
it (``signoff run signoff/txgb.toml``, lanes 0 and 1, worst bit)::

   SS  setup +1.16 ps (lane1_data[3])   hold +1.02 ps (lane0_data[46])
   FF  setup +1.03 ps (lane1_data[3])   hold +8.44 ps (lane0_data[40])
   TT  setup +1.08 ps                   hold +6.37 ps

against +0.58 / +0.94 ps at r04. Lane 2 read +3.55 / +14.9 ps at SS and
+4.50 / +21.3 ps at FF.

Window budget
-------------

Each lane 0 and 1 bit must change within ±50 ps of its forwarded clock edge
at the pins, at SS and FF. The output delays of -50 ps (max) and +50 ps (min)
against the forwarded clock, with 60 ps of setup uncertainty (3% of 2.0 ns)
and 10 ps of hold uncertainty, leave a window from 40 ps to 10 ps before the
clock edge, 30 ps wide. What the window must hold, for the path of
``lane0_data[5]`` at SS, before the attempts (first layout) and after
attempt 2:

.. list-table::
   :header-rows: 1

   * - term
     - before
     - after
   * - data after the lane driver, late / early (group driver, register,
       inverter, wire)
     - 93.9 / 79.5 ps
     - 74.5 / 62.7 ps
   * - forwarded clock after the lane driver, late / early (chain, port
       driver, wire)
     - 116.3 / 103.4 ps
     - 99.5 / 87.2 ps
   * - late minus early, data and clock together (5% derates, rise against
       fall of the data, slew)
     - 27.3 ps
     - 24.1 ps
   * - bit-to-bit spread along the lane clock net
     - 2 ps
     - 3 ps, absorbed by per-bit flavours
   * - shift from SS to FF (setup / hold slack at FF)
     - -0.4 / +13.7 ps
     - +1.0 / +10.1 ps
   * - setup plus hold slack at SS
     - 2.6 ps
     - 3.3 ps (3.6 ps after attempt 3)

The common path up to the lane driver is credited back (18.8 to 21.8 ps of
clock reconvergence pessimism), so only what follows the lane driver counts.
FF leaves 10 ps or more of total slack, and SS binds: its delays are the
largest, and so are the derates on them. The data path's rise and fall differ
by about 4 ps through the inverter that the inverted-only scan flop needs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - lane 0 setup / hold, SS
     - lane 0 setup / hold, FF
   * - before
     - groups of ten registers, each on a BUFx6f group driver, and the
       wrapper's BUFx4 port driver
     - -0.9 / +2.9 ps
     - -0.4 / +13.7 ps
   * - 1
     - every register on the lane driver's net, port driver a BUFx12f
     - -0.5 / +2.9 ps
     - +0.2 / +10.9 ps
   * - 2
     - lane driver a BUFx24 in SLVT instead of a BUFx16f in LVT
     - +0.3 / +3.0 ps
     - +0.2 / +11.5 ps
   * - 3
     - each bit takes its own register and inverter flavours, chosen for
       every chain candidate
     - +0.3 / +3.3 ps
     - +1.0 / +10.1 ps
   * - 4 (not kept)
     - no port inverter: the registers hold the word inverted and the flop
       drives the pin
     - -0.7 / +3.3 ps
     - +1.7 / +8.7 ps

Attempt 1 removed 28 ps from the data side and 30 ps from the clock side,
but the BUFx16f lane driver then drove 80 registers with a 62 ps slew, which
slowed the registers and the first chain cell and widened their late-early
difference, so the total stayed at 2.5 ps. Attempt 2 took the slew to 40 to
48 ps. Attempt 3 sets the bits that see the lane clock early one flavour
slower, and lets the chain move later. An ECO run of attempt 3's balancing on
attempt 2's routed layout gave +0.1 / +4.0 ps at SS, and the full rebuild
+0.3 / +3.3 ps. A trial with larger port inverters
(INVx4 to INVx6) on the layout of attempt 3 gave at most 0.4 ps more, and was
not kept.

A fourth attempt took the port inverter out altogether: the output registers
held each word inverted in the RTL, so that the scan flop's inverted output
drove the pin. It gave -0.7 / +3.3 ps at SS, 1 ps worse than attempt 3: the
flop's output stage then drove the 5 fF of the port and wire in 62 to 71 ps,
more than the flop and inverter together (55 to 64 ps), and its rise and fall
differed as much. The RTL and the flow were put back, and no commit carries
the attempt.

What limits the window: after the attempts, a bit's own late-early
difference is about 24 ps of the 30 ps, so setup plus hold slack is 3.6 to
4.1 ps at SS in the flow's timer and 2.2 ps in sign-off's, whose extraction
reads setup 0.9 ps better and hold 2.3 ps worse on this layout. The slacks can be centred, but not widened, by
balance: 3 ps on each side at SS needs about 2 ps less of the late-early
difference, that is some 20 ps less delay after the lane driver, while the
register and its inverter alone take 55 to 64 ps and the forwarded clock must
trail them by about 25 ps to centre the data. Lane 2's window is 42 ps wide
(its period is 1.6 ns) and has 3.5 / 15.0 ps at SS.

Scan enable tree
----------------

The tree stopped once the top level had 24 loads or fewer, so the scan_en
port drove 13 trunk buffers across the die, whose inputs reached 0.315 ns of
slew at SS against the 0.32 ns limit (r04). The trunk now groups by place
with at most eight loads a buffer up to one root, 355 buffers on four levels.
Its worst input slew is 0.199 ns at SS, 38% under the limit (the flow's timer
on the layout of attempt 2).

Frozen outline
--------------

The floorplan now takes the die and core from fixed settings. The floorplan
check holds them to the frozen figures and the die area to the locked goal of
14,374 to 14,377 um2. On a copy of the placed database with the die widened to
170.0 um it failed::

   FAIL die is (0.0, 0.0, 170.0, 84.78) um, not the frozen (0, 0, 169.56, 84.78)
   FAIL die area is 14412.6 um2, outside 14374 to 14377
   FAIL die is 2.005 times as wide as high, not 2
