r25: single-port banks, from the plan to sign-off
=================================================

Release 3.0 is the level ``txgb_sp``: release 2.1's function with the four
ingress banks on the kit's single-port SRAM ``fakeram7_128x64`` (TXGB
specification, section Single-port banks). This record covers the section
and its review, the bank bench, the design patch, the trace of release 2.1's
setup loss, the placement trials on release 2.1's netlist, and two layouts of
the level in ``build/sp`` (``make sp``), with sign-off (``signoff run
signoff/txgb_sp.toml``) and the project's own checks on both.

.. image:: img/r25_floorplan.png

The picture shows the final layout by unit over its floorplan: the banks b0
to b3 in two columns back to back at the west, b0 and b2 facing west toward
the input register and b1 and b3 facing east, the ingress logic (blue)
around them, framer and scrambler (yellow) and RS encoder (orange) in the
rows before lane 2's FIFO f2, and the gearbox (red) beside the FIFO macros.

Plan, review and bench
----------------------

The section was committed (``4b6c730``) before the patch was synthesized.
One reviewer with the requirements and the section alone returned V1 to V7
(TXGB design review), beside S1 to S4 of the plan's review. The section took
the fixes (``cc6f997``): the hold budget at the macro inputs (V2), a wire
estimate of 231,500 um (V3), the holding registers' duty range (V4) and the
measured channels (V7). V1 and V5 got no change, with their reasons.

The bank bench (``eco/txgb_sp_bank.sv``, ``make sp-bank``) was written from
the section by someone other than the patch's author and committed
(``d9d5916``) before the patch (``7ad3594``). The patch was drafted while
the bench was written, and its first synthesis, which fixed the outline, ran
before either was committed. The bench binds a checker into the
design beside twelve runs of the locked bench and runs a directed top of its
own that resets the core while a write is held or loaded. On release 3.0's
sources all 13 runs pass (``PASS bank: 13 runs``), every one of the 17
possible phases of reads against writes is hit on both pairs, and none of
the ten impossible ones::

   PASS workload            0.7 s  ... 2400 writes (1070 held), 2400 reads
   PASS directed            0.8 s  14049 cycles, 11610 writes (5027 held), 10117 reads, 6 core resets (3 with a write held)
   0      1      1      possible         5830
   1      0      0      possible         5808
   PASS bank: 13 runs

Release 2.1's gating bench, carried over with the banks' single clock pin
and the two holding register gates (``make sp-gating``), passes 14 of 14
runs. On the workload each bank clock has a duty of 0.241 and each holding
register gate 0.054, against 0.03 in the section's estimate (V4). The locked
bench passes all 12 runs on the patch, with 120.000 Gb/s on the workload.

Hand mutants (``make sp-mutants``, ``make sp-scan-ce``):

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``sp_write_priority``: a write from the link before a read
     - bank bench, 12 of 13 runs: read of entry 9 missing at pair 1
   * - ``sp_drain_late``: the held write drained a cycle late
     - bank bench, 12 of 13 runs: held write of entry 3 not stored in the next cycle
   * - ``sp_hold_no_reset``: ``hold_valid`` not cleared by ``core_rst_n``
     - bank bench, 13 of 13 runs: unknown control at the bank pins; the locked bench too
   * - ``sp_halves_mapping``: release 2.1's halves in place of parity
     - bank bench, 13 of 13 runs: a load with the write and the read on different pairs
   * - ``sp_hold_load_in_reset``: a load wins over the reset
     - bank bench, the directed run and ``resets`` at seed 2: a bank access in reset
   * - ``sp_scan_ce``: no ``scan_en`` term in the chip enable
     - the chip-enable check of the scan bench, 192 faults in 192 macro edges; the locked and bank benches pass

The scan shift simulation of the final netlist binds the same check (S3),
which passes with 6,284 macro edges checked in shift, and every chain
shifts (``PASS scan shift: 12 chains, 7704 flops``). Its judge was seen to
fail on a copy of that log with the check's verdict turned to a FAIL line,
and on one with the verdict taken out (``FAIL no verdict of the bound macro
check``).

RTL freeze and outline
----------------------

The first synthesis gave 32,763 cells, 7,712 of them registers, and
7,340.0 um2 of cells and macros by their Liberty areas. At 60% over the
core, with the height on the row pair grid, the frozen die is 163.08 x 81.54
um (13,297.5 um2) with the core at (2.16, 2.16) to (160.92, 79.38) um. The
floorplan check reads 60.6% with the macros' footprints (S2) and checks pin
sides, orientation and keep-outs on every placement (S1).

Release 2.1's setup loss
------------------------

Sign-off's func setup at SS fell from +111.7 ps (release 2.0) to +34.0 ps
(release 2.1) on the ``fec_frames`` counter. We timed the saved databases
of both releases at SS with the func constraints, placement estimates for
placement and the tree, and the stage SPEF for route and ECO. Our timer
reads about 10 ps below sign-off in both.

.. list-table::
   :header-rows: 1

   * - release, stage
     - counter slack (ps)
     - net skew (ps)
     - data path (ps): clock to output, gates, wires
     - gates on the path
   * - 2.0, placement
     - +90.3
     - ideal
     - 99.3, 746.9, 2.4
     - 16, mixed RVT and LVT
   * - 2.0, tree
     - +206.7
     - -11.9
     - 110.8, 620.3, 2.0
     - 16, 13 LVT
   * - 2.0, route and ECO
     - +204.8
     - -12.0
     - 110.6, 620.7, 3.2
     - same
   * - 2.1, placement
     - +194.4
     - ideal
     - 99.6, 641.3, 2.3
     - 17, 13 LVT then 4 RVT
   * - 2.1, tree
     - +25.0
     - -1.5
     - 113.4, 810.8, 2.2
     - 17, all RVT
   * - 2.1, route and ECO
     - +24.1
     - -1.4
     - 113.5, 810.4, 3.4
     - 17, all RVT

The cause is the repair of the tree stage, not the clock or the placement.
With a setup margin of zero, repair gives every slack above zero away for
power and area. In release 2.1 the counter's carry chain came out of
placement with 194 ps and mostly LVT, and the tree stage's repair swapped
all 17 gates to RVT (4,126 cells resized there, 2,841 of them by threshold),
which left 25 ps. The chain has 3.4 ps of wire, so routing gave nothing
back, while release 2.0's worst paths were wire-heavy and gained about 65 ps
after extraction. Swapping the chain's RVT gates back to LVT on release
2.1's ECO database took the counter from +24.1 to +230.2 ps. The counter's
skew is 10.6 ps better in release 2.1, and its flops are packed tighter.

The fix in ``txgb_sp`` is a setup margin of 40 ps in every repair
(``flow/levels/txgb_sp.tcl``). On the first layout's placement the tree
stage gave +40.7 ps at SS without it and +65.2 ps with it, for 4.6 um2 less
cell area, and sign-off's func setup at SS is +84.4 ps in the final layout.

Gated groups
------------

On release 2.1's netlist (``build/lp/synth``) we tried to hold each control
store group's flops together before the timing-driven placement, at
placement alone:

.. list-table::
   :header-rows: 1

   * - trial
     - wire length after legalization
     - WNS at placement
   * - release 2.1 as laid out
     - 182,922 um
     - +35.7 ps
   * - a region for every logic gate's flops, at 0.4 of the rows
     - legalization failed, 965 cells without a site
     - 
   * - a region for each of the 16 control store groups, at 0.4
     - 342,419 um (+87%)
     - +54.6 ps
   * - the same at 0.7, kept out of other cells' way (exclusive)
     - 257,145 um (+41%)
     - +34.1 ps
   * - the same at 0.7, open to other cells (inclusive)
     - 258,385 um (+41%)
     - -0.0 ps
   * - each group gathered at its median before the timing-driven placement
     - 197,792 to 199,645 um (+8 to 9%)
     - +30.3 to +33.9 ps

The placer keeps other cells out of a region, so the read multiplexers that
the store's flops feed were pushed around the boxes. Gathered flops drifted
back to their own places (group 11 spans 57 x 14 um against 68 x 12 um), so
the data pulls them apart more than any clock wire that a box saves. Neither
was taken, and the level keeps the placer's spread. The placement report
gives every group's span.

The scan chains of ``txgb_sp`` are stitched gate by gate, and the macro
gates are sinks of the tree from the start. Release 2.1 had 2,224 scan paths
between flops behind different gates or between gated and ungated flops;
release 3.0 has 127.

First layout, T1
----------------

.. image:: img/r25_floorplan_t1.png

The first layout (``34f3ce8``) put both bank columns facing east (MY), 15.68 um apart.
Sign-off gave 26 passes, with func setup at SS +83.0 ps and power 52.20 mW,
and failed three checks::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   FAIL  goals        6 of 7 items passed
           fail wire_length_um: 2.381e+05 (at most 2.3613e+05)
   ERROR record       runs/signoff.csv has no row for txgb_sp

The wire was 238,098 um, 6.7% over release 2.1's, and the first placement's
wire length 195,363 um, 6.8% over, so the placement showed the miss. By the
drivers' places the signal wire moved east: +9.6 mm from nets that start
between x = 40 and 60 um, where the east bank column now stood, and +8.7 mm
between 100 and 120 um, against -12.0 mm between 60 and 80 um, where release
2.1's middle logic had stood. The wider columns took the middle region's
rows, and the west column's write data had to cross it from the input
register. Placement had put a buffer on ``ring_rst_n``, which a later repair
took out, so the port met an inverter and the reset synchronizer's flops.

Final layout, T2
----------------

T2 (``4e6b585``) turns the west column to face west (R0), toward the input register,
back to back with the east column 1.42 um away, inside the two halos, and
gives every switching input a kept buffer of its own. The first placement's
wire length fell to 192,755 um (-1.3%), WNS there rose from +59.3 to +107.0
ps, and the routed wire to 233,750 um. Sign-off passed 28 checks and failed
only the record, which ``signoff run signoff/txgb_sp.toml --record`` then
wrote::

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS txgb_sp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants now reach the bar: 26 of 30 over all modules (86.7%) and 19 of 20
in control logic, in sign-off's draw for this level.

.. image:: img/r25_congestion.png

The congestion map of T2's first global route (``make sp-pictures``): 182
cells over the adjusted capacity after the first round and 19 after the
last, none over the real tracks. The rows between the bank columns and lane
2's FIFO, where the framer, scrambler and RS encoder stand, hold a few of
them, and most lie along the pin edge of lane 1's second FIFO macro (f1b), as in
the earlier releases. Detailed routing ends with no violation.

.. image:: img/r25_routed.png

.. image:: img/r25_gates.png

The gates over the final floorplan: bank gates (cyan) at the pin edges of
both bank columns, holding register gates (magenta) beside them, FIFO write
gates (white) at the FIFOs' pin edges, control store gates (blue) and queue
gates (green) in the ingress region, staging gates (red) beside the lane
rotators, and the snapshot and lane 2 gates (yellow).

Wire and hold cells by cause
----------------------------

``make sp-causes`` sorts the routed wire by kind of net and the hold cells
by what they feed, on both final layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - clock nets
     - 12,095 um
     - 12,487 um
   * - nets to scan inputs alone
     - 1,808 um
     - 1,027 um
   * - scan enable nets
     - 8,283 um
     - 8,960 um
   * - other signal nets
     - 200,952 um
     - 211,275 um
   * - total
     - 223,138 um
     - 233,750 um
   * - hold cells on scan inputs
     - 1,722
     - 147
   * - hold cells on flop data inputs
     - 631
     - 476
   * - hold cells on macro inputs
     - 173
     - 598
   * - hold cells before other logic, or on several kinds of load
     - 531
     - 1,318
   * - hold cells in all
     - 3,057
     - 2,539

The scan wire and the hold cells on scan inputs fell with the chains
stitched gate by gate. The signal wire rose by 10.3 mm, 4.8%. By the places
of their drivers, nets grew by 13.2 mm between x = 60 and 140 um, where the
middle logic, the gearbox and the FIFO columns moved east with the 4.3 um
longer die and the wider bank columns, and fell by 4.3 mm between x = 20 and
40 um. The ingress's own nets changed little: the bank read data fell from
5,241 to 3,669 um, the write data from the input register from 732 to 400
um, and the holding registers' outputs add 932 um. The hold cells on the
SRAMs' inputs rose from 173 to 598, and 471 more stand before the OAI22
multiplexers that feed the SRAMs' write data: the bank gates are sinks of
the tree, but the macro clocks still arrive after the registers that launch
address and data at FF (design review, V2). About 710 stand before the
inverters that feed the FIFO macros' inputs. r27 gives the hold budget of
these inputs term by term and corrects this cause.

Release 3.0 against release 2.1
-------------------------------

Release 2.1's figures are r24's sign-off and own checks; release 3.0's are
this record's final layout (T2). Slack is sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - power on the workload, TT
     - 51.83 mW
     - 52.18 mW (1.007)
   * - banks 0 to 3, each, workload
     - 0.81, 0.81, 0.75, 0.75 mW
     - 0.785, 0.785, 0.781, 0.782 mW
   * - lane 0 and 1 FIFO macros, each, workload
     - 2.31 mW
     - 2.31 mW
   * - lane 2 FIFO macro, workload
     - 2.88 mW
     - 2.88 mW
   * - 3 mW for each of the nine macros
     - 27.00 mW
     - 27.00 mW
   * - clock tree / sequential / combinational, workload
     - 1.78 / 3.69 / 4.11 mW
     - 1.77 / 3.77 / 4.39 mW
   * - holding registers / clock gates, workload
     - none / 0.063 mW
     - 0.033 / 0.063 mW
   * - leakage, workload
     - 1.18 mW
     - 1.18 mW
   * - power with the link stopped, TT (own run)
     - 39.16 mW
     - 39.18 mW
   * - macros with the link stopped (own run)
     - 8.22 mW (banks 0.129 each, FIFOs 1.474 and 1.810)
     - 8.22 mW (banks 0.129 each, FIFOs 1.474 and 1.810)
   * - clock tree / sequential, link stopped (own run)
     - 1.54 / 2.39 mW
     - 1.55 / 2.39 mW
   * - static drop, worst rail
     - 0.71%
     - 0.73%
   * - die
     - 12,602.4 um2
     - 13,297.5 um2 (goal at most 13,900)
   * - cell area
     - 5,816.4 um2
     - 5,984.9 um2 (goal at most 6,120)
   * - signal wire
     - 223,138 um
     - 233,750 um (goal at most 236,130)
   * - hold cells
     - 3,057
     - 2,539
   * - func setup, SS / TT / FF
     - +34.0 / +345.5 / +402.7
     - +84.4 / +357.5 / +405.8
   * - func hold, SS / TT / FF
     - +31.8 / +19.0 / +8.2
     - +38.2 / +21.5 / +10.4
   * - shift setup, SS / TT / FF
     - +348.0 / +484.6 / +555.3
     - +198.3 / +396.2 / +502.3
   * - shift hold, SS / TT / FF
     - +31.8 / +19.0 / +8.2
     - +38.2 / +21.5 / +10.4
   * - lane windows, setup / hold, SS
     - +1.12 / +1.86
     - +1.06 / +1.79
   * - lane windows, setup / hold, FF
     - +0.67 / +9.50
     - +1.12 / +9.81
   * - lanes 0 and 1 apart, SS / FF
     - 58.1 / 42.4 ps
     - 55.8 / 39.5 ps
   * - gate enables, setup / hold, SS (own check)
     - +145.5 / +191.9, 46 gates
     - +182.0 / +200.2, 44 gates
   * - gate enables, setup / hold, FF (own check)
     - +537.6 / +90.1
     - +556.1 / +95.0
   * - latency at the lane 0 pin, spread
     - 24.169 ns, 1.997 ns
     - 24.175 ns, 1.995 ns
   * - ``core_clk`` skew / insertion, SS
     - 53.7 / 331.4 ps
     - 41.9 / 315.1 ps
   * - ``core_clk`` skew / insertion, FF
     - 26.7 / 170.3 ps
     - 26.3 / 166.6 ps
   * - ``lane01_clk`` skew / insertion, SS
     - 24.0 / 125.9 ps
     - 21.8 / 133.3 ps
   * - ``lane2_clk`` skew / insertion, SS
     - 26.0 / 107.7 ps
     - 16.5 / 120.3 ps
   * - ``ring_clk`` skew / insertion, SS
     - 3.1 / 138.3 ps
     - 2.4 / 134.9 ps
   * - SLVT
     - 1.2%
     - 1.2%

The ``core_clk`` insertion at SS is 315.1 ps, 34.9 ps under its limit
against 18.6 ps in release 2.1, with the macro gates as sinks of the tree.

Shift setup at SS fell from +348.0 to +198.3 ps on the ring's capture
enable. In T1 it was +356.9 ps. In T2 ``ring_capture`` enters through its
kept port buffer, an OR2 and an inverter, and then eight buffer levels that
repair built to the 170 shift register flops (0.52 ns). The target holds with
198 ps to spare, and we did not change it.

Hand-off, model and trial top
-----------------------------

``make handoff-sp`` wrote the views and read each back. ``make
check-model-sp`` fails on ``ring_capture`` hold, with the model on the safe
side, for the cause given in r21::

   FAIL ring_capture hold rise early: model -3.7 ps, flat -14.1 ps, +10.5 ps apart, more than 5.0
   FAIL ring_capture hold fall early: model 7.4 ps, flat -1.4 ps, +8.8 ps apart, more than 5.0

At FF the same arcs are 5.3 and 5.1 ps apart. ``make sp-top-trial`` laid
out and routed two copies from the views: the DRC and the route check pass
(1,590 pins reached, no open or short), and the timing comparison fails on
the ring's setup and hold by up to 7.0 ps at SS, model pessimistic::

   FAIL ring top ring_capture->u_port0 hold: model 71.5 ps, flat 78.6 ps, -7.0 ps apart

.. image:: img/r25_trial.png

In flat timing of the copies the lane windows at the top's own pins read
+0.1 ps (lane 0) and -0.9 ps (lane 1) of setup at SS and +0.3 ps or more at
FF, against -0.4 ps in release 2.1's trial. The models differ from flat
timing there by about 16 ps at SS, the clock reconvergence credit that a
model cannot carry, so the lane windows of a top must be judged flat.

What failed or went unchecked
-----------------------------

- T1 failed sign-off on the wire goal and the port buffer of ``ring_rst_n``,
  both fixed in T2.
- The placement regions were tried on release 2.1's netlist, at placement
  only, and never routed.
- The fec_frames trace timed release 2.1's databases with the layout tool's
  timer, about 10 ps below sign-off's; the LVT what-if kept the placement.
- The bank and gating benches run one seed each. The scan chip-enable check's
  mutant was run on the RTL, whose scan bench has no chains, so only the
  check is judged there.
- Figures through a bank or FIFO macro rest on their typical-only views and
  are estimates.
