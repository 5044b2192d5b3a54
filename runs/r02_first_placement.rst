r02: first placement with scan
==============================

The depth-4 netlist of r01 (inputs at commit ``b009bcf``) went through the
floorplan, the power grid, the scan swap, a first global placement, chain
stitching by location, timing-driven global placement and design repair
(``make place check``). Figures are at SS with the func constraints and ideal
clocks.

.. image:: img/r02_placed.png

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 169.56 x 84.78 um (2:1)
   * - utilization, synthesized cells and macros over the core
     - 52.2%
   * - utilization after scan swap, taps and repair
     - 58.6%
   * - instances
     - 37,410 (34,319 cells, 3,082 taps and end caps, 9 macros)
   * - scan chains
     - 12: nine on ``core_clk`` of 714 to 715 flops, then 236, 105 and 375
   * - ``core_clk`` WNS, TNS
     - +26.5 ps, 0
   * - ``lane01_clk``, ``lane2_clk``, ``ring_clk`` WNS
     - +514.4, +439.5, +4,979.0 ps
   * - ``fwd0``, ``fwd1``, ``fwd2`` WNS
     - -129.7, -130.0, -121.7 ps (ideal clocks, see below)
   * - static drop estimate, VDD and VSS
     - 2.33% and 2.46% (the flow's default activity, not the workload)

The worst ``core_clk`` path runs through the RS encoder's remainder update::

   Startpoint: u_rs_encoder.remainder_even[47]$_DFFE_PP_
   Endpoint: u_rs_encoder.remainder_odd[1]$_DFFE_PP_
     ...   744.1 v _39915_/SN (FAx1_ASAP7_75t_R)
           910.8   data arrival time
           937.3   data required time
            26.5   slack (MET)

The full adder cells on this path are synthesis's choice for three-input XOR
terms. The path meets with room, so the RTL stays as it is.

The forwarded-clock windows read about -130 ps because the clocks are ideal.
The forwarded clock then reaches its pin with no delay, while the data
arrives after the output register's clock-to-output and wire. Both paths
start at the same lane clock edge, so the window can only be judged once the
clock tree exists and the forwarded-clock driver shares the registers' leaf
group. The clock-tree pass must make the forwarded branch about 130 ps longer
than the registers' clock, within the ±50 ps window. Note that the ASAP7
scan flop has only an inverted output, so each output register drives its pin
through an inverter, which the balance must include.

The early sign-off of this DEF (``signoff run --early``) passed lock,
placement taps, exceptions, constraints and the SDC checks in both modes::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

Equivalence of the placed netlist with the RTL, with ``scan_en`` held low and
the scan outputs removed, was proved (``make equiv-placed``).

Not done in this run: the clock tree, routing, hold, parasitic extraction,
and the drop on the workload's activity.
