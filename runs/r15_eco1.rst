r15: ECO 1 on the routed database of release 1.1
================================================

ECO 1 makes ``credit_errors`` stop at ``16'hFFFF`` until ``core_rst_n``
(TXGB interface, section Credit errors in ECO 1). The released RTL, constraints
and layout scripts stay as they are. The RTL and model change is
``eco/txgb_eco1_design.patch`` and the bench change
``eco/txgb_eco1_bench.patch``, both applied by make to a copy in
``build/eco1/src``. The netlist change is ``eco/txgb_eco1.tcl``, a stage on
``build/eco/txgb_eco.odb``, the final database of release 1.1 rebuilt by make
(its DEF is byte for byte that of r14, sha256 ``1cd1bdb4...``). This record
covers the patch, the stage and the first sign-off of the ECO, at commit
``8eaebf2`` with the released bench. The release run with the ECO's own bench
is r16.

Smallest change
---------------

The patched copy was synthesized with the released script, and
``scripts/compare_cones.py`` compared every register, clock gate enable and
macro pin of the two syntheses on random vectors at five densities of ones,
which reach a count at all ones::

   compared 8985 endpoints: registers, clock gate enables, macro inputs and outputs
   changed  16
     u_link.credit_errors[0]: cone of 10 cells in base, 35 in patched
     ...
   base nets feeding every changed endpoint and no other
     _07409_: driven by leaf_n u_ingress.credit_error
     _30601_: driven by AND2x2_ASAP7_75t_R _55053_
     _30602_: driven by INVx1_ASAP7_75t_R _55054_
   patched cells whose function the base lacks: 38

Synthesis rebuilt all 16 bits' logic (38 cells whose function the released
netlist lacks). The released netlist already feeds the drop flag to the count
through two gates that read nothing else but the reset, an inverter for the
increment and an AND for the hold, and it already holds the carry into bit 15
(high unless bits 14:0 are all ones) at bit 15's XNOR. So the patch is two
gates:

* ``eco1_credit_errors_full_nor`` (NOR2x1): carry net NOR bit 15's QN, high
  when all 16 bits are ones;
* ``eco1_credit_errors_enable_or`` (OR2x2): the drop flag's QN OR full, which
  replaces the flag at both gates.

The stage finds the drop flag and bit 15 by their register names, the two
gates as the flag's loads other than scan inputs, and the carry through bit
15's D pin, and stops if any of them is not as expected. Each new gate takes
filler sites in the row nearest its loads, every other cell locked. The
fillers under a gate are removed and listed; no other cell is removed::

   removed FILLER_232_2790 FILLER_ASAP7_75t_R under eco1_credit_errors_enable_or
   removed FILLER_232_2792 FILLER_ASAP7_75t_R under eco1_credit_errors_enable_or
   removed FILLER_232_2794 FILLER_ASAP7_75t_R under eco1_credit_errors_enable_or
   placed eco1_credit_errors_enable_or OR2x2_ASAP7_75t_R at 152.820 64.800 R0, 0.45 um from the centre of its pins
   removed FILLER_227_2821 FILLER_ASAP7_75t_R under eco1_credit_errors_full_nor
   removed FILLER_227_2823 FILLER_ASAP7_75t_R under eco1_credit_errors_full_nor
   removed FILLER_227_2825 FILLER_ASAP7_75t_R under eco1_credit_errors_full_nor
   placed eco1_credit_errors_full_nor NOR2x1_ASAP7_75t_R at 154.494 63.450 MX, 0.39 um from the centre of its pins
   antenna_repairs 0
   rerouted_nets 5 _06699_ _07409_ _30638_ eco1_credit_errors_enable_n eco1_credit_errors_full
   rerouted_clock_or_lane_nets 0
   router_violations 0
   runtime_s 39.6

Only the five nets whose pins changed lost their wires. The router's
incremental pass finished with no violation and touched no other net, by the
stage's own comparison of every net's wires and by sign-off's frozen check.

.. image:: img/r15_eco1_area.png

The picture is written by ``scripts/eco_picture.py`` (``make
build/eco1/eco/txgb_eco_area.png``). Left release 1.1, right the ECO: cells in grey, the drop flag register, bit 15
of the count, the two enable gates and the two new gates in red, and the five
rerouted nets by layer. The drop flag's net now runs on M2 to the OR gate.

The ECO's netlist against both syntheses::

   patched   changed  0                      PASS
   released  changed  16 (u_link.credit_errors[0..15])   PASS

The stage was run twice before the ECO's targets were written into its
sign-off configuration; both runs gave the result above. The targets were
taken from the planned patch (two cells, five nets) and committed before the
first sign-off run.

First sign-off
--------------

``signoff run signoff/txgb_eco1.toml`` at ``8eaebf2``: SIGNOFF FAIL on
mutants (no pending row yet) and on record (no row for ``txgb_eco1`` in
``runs/signoff.csv`` yet); every other check passed::

   PASS  frozen       6 of 6 items passed
         figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        every ECO target and every release 1.1 figure within 2%

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (r14)
     - ECO 1 (r15)
   * - setup slack func SS / TT / FF (ps)
     - +1.159 / +1.083 / +1.031
     - +1.159 / +1.083 / +1.031
   * - hold slack func SS / TT / FF (ps)
     - +1.021 / +6.373 / +8.441
     - +1.021 / +6.373 / +8.441
   * - setup slack shift SS / TT / FF (ps)
     - +378.4 / +531.4 / +613.4
     - +378.4 / +531.4 / +613.4
   * - hold slack shift SS / TT / FF (ps)
     - +17.5 / +11.5 / +8.5
     - +17.5 / +11.5 / +8.5
   * - cell area (um2)
     - 5,684.80
     - 5,684.98
   * - wire length (um)
     - 246,378
     - 246,385
   * - power at TT (mW)
     - 87.601
     - 87.601
   * - IR drop (%)
     - 0.969
     - 0.969
   * - clock latency, skew, port skew (ps)
     - 235.0, 27.7, 11.6
     - 235.0, 27.7, 11.6

The func slacks that sign-off reports are the lane windows at the pins. The
new paths have room: at SS the worst setup through the OR gate is +90.9 ps
(bit 0 to bit 3 of the count, through the carry, the NOR, the OR and the hold
gate), and at FF the worst hold through it is +79.6 ps, both by the layout
tool's timer. The stage report's timing, clock tree and lane lines equal
release 1.1's, but for lane 2's setup at TT (760.4 to 760.6 ps).

The project's own checks on the ECO's layout and patched sources all pass
with release 1.1's figures: scan shift through 12 chains and 7,431 flops,
four-state reset, SLVT 1.2% of 37,012 cells, clock trees, lane outputs
(lanes 0 and 1 at -25.1 to -22.5 ps from the forwarded edge at SS, 56.3 ps
apart) and latency (24.192 ns at the lane 0 pin, spread 1.996 ns).

Equivalence
-----------

The ECO's netlist against the patched RTL::

   Verdict: EQUIVALENT (exit 0)

Against the released RTL the proof does not close, and what it leaves are the
count's bits::

   verdict INCONCLUSIVE (exit 2)
   differences 0, undecided 16
   named points 8, all in u_link.credit_errors
   note: the report names 8 of its 16 undecided points; the rest are not read
   PASS

Sixteen undecided points are the count's width, and the cone comparison above
shows those 16 registers and no other differ.

Hand-off
--------

``make handoff-eco1`` wrote every view of the ECO's layout into
``build/eco1/handoff``. The LEF and both SDC files equal release 1.1's. The
Liberty models differ by the two cells' area (+0.175 um2) and by at most
0.01 ps in a few table entries. ``make check-model-eco1`` fails as release
1.1's does, on ``ring_capture`` hold alone (15.1 ps at SS, 9.5 ps at FF), with
every other figure within 4.0 ps.

Own checks run on the wrong folder
----------------------------------

The first ``make signoff-eco1`` ran the own checks with ``BUILD`` pointed at
``build/eco1``. The released stage rules then matched the ECO's result files,
and make began the whole flow from the patched synthesis in that folder. It
overwrote the ECO stage's results before it was stopped; the sign-off run
before it had already finished on the ECO's own layout. The ECO stage was
rerun and gave the same DEF byte for byte (sha256 ``6b7deb88...``). The own
checks now take the ECO's files through their ``FINAL_*`` settings, and the
hand-off through ``HANDOFF_LAYOUT_DIR``, with ``BUILD`` left alone.

Not checked here
----------------

* The ECO's bench (test ``saturate``) joined after this run; r16 runs it.
* Mutants: sign-off's draw for the ECO equals release 1.1's and places no
  mutant in the changed count, so the check says nothing about the change.
