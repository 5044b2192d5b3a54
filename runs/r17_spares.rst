r17: spare-cell base of release 1.3
===================================

Release 1.3 adds the spare-cell kit of the TXGB specification (section Spare
cells) to the routed database of release 1.2, so that later fixes can be made
in metal alone. The kit was committed before any fix was designed (``8f8ff14``):
15 groups of 21 gates and 4 ``TIELOx1`` cells, 375 cells, 1.0% of release
1.2's 37,021 placed instances. The stage is ``eco/txgb_spares.tcl`` on
``build/eco1/eco/txgb_eco.odb``, writing ``build/spares/eco``. This record
covers the stage's trials and the base's first sign-off runs. The figures in
the tables come from the clean checkout of r19 (commit ``3355621``), whose
base DEF is byte for byte the one of the last trial here.

Stage trials
------------

Each trial ran the whole stage (4 to 5 minutes) and was judged by its own
report: the nets whose wires changed, the router's violations and the worst
distance from a standard-cell site to a group.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - kit on the free sites nearest each centre, incremental global and
       detailed routing of the whole block
     - 79 nets rerouted, 19 of them not tie nets (among them
       ``scan_enable_0_246``), 0 violations. The stage's guard also took the
       tie nets into the spare flops' clock pins for clock nets.
   * - 2
     - one free site kept beside every kit cell; guard reads only other nets
     - still 19 other nets, now with ``clknet_leaf_125_core_clk``
   * - 3
     - every other net made special for the router's run, its wire shapes
       near the groups made obstructions
     - the router stopped, finding no access point for
       ``spare_g08_aoi21_1/A2``, whose pin lay under a held M2 wire
   * - 4
     - kit cells only on sites that no routed wire crosses on M1, V1 or M2
     - 60 nets rerouted, all tie nets, 0 violations; but four groups
       straddled a bank or FIFO macro
   * - 5
     - a centre that falls on a macro moves 3 um beyond its nearer edge
     - as trial 4, worst coverage 20.63 um; but 50 tie nets reached M5 and
       6 reached M6 or M7
   * - 6
     - tie nets routed on M2 to M4 alone
     - 60 nets rerouted, 0 other, 0 violations, every tie net on M1 to M4

The cause of trials 1 and 2 is the detailed router, which rips up and reroutes
neighbours wherever a new pin needs access. Holding every other wire keeps
them, but then a kit cell must not sit under a held wire on the layers of its
pin access. Trial 5's tie nets rose to M5 because the held wires fill the low
layers; had they stayed there, freeing a spare for a metal change would also
change M5 to M7. On M2 to M4 they still route clean, so a metal change that
frees spares touches no mask above M4 for them.

From the last trial's report::

   group spare_g14 centre 150.88 69.21 box 147.64 67.77 154.39 74.52 cells 25
   coverage_worst_um 20.63 at 101.91 50.09
   spare_cells 375
   held_nets 38325 obstructions 939223
   rerouted_nets 60
   rerouted_other_nets 0
   rerouted_clock_or_lane_nets 0
   router_violations 0

The detailed router ends the held run with a warning that about two million
markers remain. They are the obstructions against the held wires that they
copy, counted before the obstructions are taken out. The stage's
``drt::check_drc`` on the written database finds none, and sign-off's DRC and
routing checks pass.

.. image:: img/r17_spares.png

The whole die (``make build/spares/eco/txgb_spares.png``): cells grey, macros
blue, kit cells red, each group's box in yellow with its number. Seven group
centres (0, 1, 3, 7, 8, 10 and 11) moved off a macro or its 3 um keep-out, and
the groups are looser than the kit's 25 cells need, because the sites under
held wires are skipped.

Sign-off runs
-------------

The first run of ``make signoff-spares`` (trial 5's base) gave SIGNOFF FAIL on
three checks:

* ``frozen``: ``fail clock_tree: 30 changes: spare_g00_dff_1 (added), ...``.
  The check counts an added flop as a change of the tree, though the spare
  flops' clock pins are tied. ``signoff/txgb_spares.toml`` now excepts
  ``spare_g*_dff_*`` with that reason.
* ``mutants``: 25 of 30, the draw of release 1.2, now in ``signoff/pending``.
* ``record``: no rows yet for this configuration.

The second run (``--record``, trial 6's base) failed ``drc`` and ``lvs`` on
``gds/wires: 1027 wires, vias or pins of the database are missing from the
GDS``. The run had been started by hand without rebuilding the GDS after the
stage changed, so the GDS was trial 5's. Rebuilt by ``make spares``, ``--only
drc,lvs`` passed both. The project's scan check first failed on the eight
reset synchronizer stages, which have an asynchronous reset and no scan twin,
and now passes only if every flop outside the chains is one of those or a
spare (commit ``3355621``); it fails on a netlist with a spare flop renamed.

Frozen check and figures
------------------------

From r19's sign-off of the base::

   PASS  frozen       7 of 7 items passed
      pass ports | 0 changes
      pass pins | 0 changes
      pass pin_order | 0 changes
      pass outline | 0 changes
      pass placement | 0 changes
      pass clock_tree | 0 changes
      pass listed | 0 frozen.except names that match no change
   figures: cells_added=375 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=60

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2 (r16)
     - release 1.3 (r19)
   * - cells added
     - exactly 375
     -
     - 375 (``spare_g00_*`` to ``spare_g14_*``)
   * - cells moved, resized, removed
     - 0, 0, none set
     -
     - 0, 0, 0; the stage took out 1,485 fillers under the kit and put 105
       one-site fillers beside it, and lists both
   * - nets rerouted
     - at most 70
     -
     - 60, the tie nets; no other
   * - placed cells
     -
     - 37,012
     - 37,387
   * - cell area
     - 5,571.3 to 5,798.7 um2
     - 5,685.0 um2
     - 5,726.7 um2 (+41.8)
   * - wire length
     - 241,457 to 251,313 um
     - 246,385 um
     - 246,839 um (+454)
   * - power on the workload at TT
     - 85.85 to 89.35 mW
     - 87.6012 mW
     - 87.6023 mW
   * - IR drop
     - at most 0.988%
     - 0.969%
     - 0.969%
   * - clock latency, skew, port skew
     - at most 239.7, 28.3, 11.84 ps
     - 235.04, 27.72, 11.606 ps
     - 235.05, 27.72, 11.607 ps
   * - bench latency at the pin, spread
     - at most 24.96, 1.991 ns
     - 24.471, 1.952 ns
     - 24.471, 1.952 ns

Worst slack in each mode and corner, from sign-off (r16 for release 1.2,
r19 for release 1.3). The func figures are the lane windows at the pins.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.2 (ps)
     - setup, release 1.3 (ps)
     - hold, release 1.2 (ps)
     - hold, release 1.3 (ps)
   * - func SS
     - +1.159 (registers +48.73)
     - +1.159 (registers +48.71)
     - +1.021
     - +1.021
   * - func TT
     - +1.083
     - +1.083
     - +6.373
     - +6.373
   * - func FF
     - +1.031
     - +1.031
     - +8.441
     - +8.441
   * - shift SS
     - +378.42
     - +378.39
     - +17.55
     - +17.55
   * - shift TT
     - +531.38
     - +531.36
     - +11.55
     - +11.55
   * - shift FF
     - +613.38
     - +613.36
     - +8.46
     - +8.46

Func slack in every corner is equal to release 1.2's, the lane windows
included. Shift setup is 0.04 ps lower at SS (``ring_shift`` into the ring,
near groups 10 to 14), and hold is unchanged (r19, section Timing).
