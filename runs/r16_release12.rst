r16: release 1.2
================

Release 1.2 is commit ``34b62ac``: release 1.1 with ECO 1, which makes
``credit_errors`` stop at ``16'hFFFF`` until ``core_rst_n`` (r15). A clean
checkout, with an empty build folder and the locked limits beside it, ran in
this order:

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 44.0 min
     - release 1.1: SIGNOFF OPEN, 28 checks pass, mutants open; ECO 1:
       SIGNOFF OPEN, 30 checks pass, mutants open; own checks of both pass;
       cone comparison and both equivalence runs pass
   * - ``make handoff``, ``make check-model``
     - 2.6 min
     - every view written and read back; model check FAIL on ``ring_capture``
       hold alone, as in r14
   * - ``make handoff-eco1``, ``make check-model-eco1``
     - 3.0 min
     - every view written and read back, abstract check passes; LEF and
       both SDC files equal release 1.1's; model check FAIL on
       ``ring_capture`` hold alone (15.1 ps at SS, 9.5 ps at FF), every
       other figure within 4.0 ps
   * - ``signoff run signoff/txgb_eco1.toml --release``
     - 10.1 min
     - SIGNOFF FAIL, 30 checks pass, mutants fail

Release 1.1's final DEF came out byte for byte that of r14 (sha256
``1cd1bdb4...``), and the ECO's DEF byte for byte that of r15 (sha256
``6b7deb88...``).

Frozen check
------------

From the ECO's sign-off::

   PASS  frozen       6 of 6 items passed
         pass ports | 0 changes
         pass pins | 0 changes
         pass pin_order | 0 changes
         pass outline | 0 changes
         pass clock_tree | 0 changes
         pass placement | 0 changes
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ECO 1
   * - cells added
     - at most 4
     - 2 (``eco1_credit_errors_full_nor``, ``eco1_credit_errors_enable_or``)
   * - cells removed
     - none set
     - 0; six fillers under the new gates, listed by the stage
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 10
     - 5 (the drop flag, bit 15, the carry into it, and the two new nets);
       no clock or lane net

.. image:: img/r15_eco1_area.png

The picture of the changed area, release 1.1 left and release 1.2 right, is
that of r15, since the ECO's DEF is the same.

Timing
------

Worst slack in each mode and corner, from sign-off, before and after the ECO.
The func figures are the lane windows at the pins, and the worst register
path of ``core_clk`` at SS is given beside them.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.1 (ps)
     - setup, release 1.2 (ps)
     - hold, release 1.1 (ps)
     - hold, release 1.2 (ps)
   * - func SS
     - +1.159 (registers +48.7)
     - +1.159 (registers +48.7)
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
     - +378.4
     - +378.4
     - +17.5
     - +17.5
   * - shift TT
     - +531.4
     - +531.4
     - +11.5
     - +11.5
   * - shift FF
     - +613.4
     - +613.4
     - +8.5
     - +8.5

::

   PASS  slack        42 of 42 items passed
      pass setup/func/SS | 0.048727 ns (at least 0), u_rs_encoder.remainder_even[43]$_DFFE_PP_/QN to u_rs_encoder.remainder_odd[22]$_DFFE_PP_/D
      pass output_setup/func/SS | 0.001159 ns (at least 0), u_lane01_out.lane_data[83]$_DFF_P_/QN to lane1_data[3]
      pass output_hold/func/SS | 0.001021 ns (at least 0), u_lane01_out.lane_data[46]$_DFF_P_/QN to lane0_data[46]

DRC and LVS
-----------

::

   PASS  drc          3 of 3 items passed
      pass gds/wires | 0 wires, vias or pins of the database are missing from the GDS
      pass gds/cells | 0 cells differ between the GDS and the database
      pass deck | ran 258 rules
      note: 34818 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
      pass shorts | 0 shorts
      pass opens | 0 of 38327 nets open
      pass ports | 0 of 402 ports lack their label on their pin

The deck ran on 36 of the die's 153 windows, as for release 1.1, and ASAP7
has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins.

Function and equivalence
------------------------

The ECO's bench passes, with test ``saturate`` as the second test of run
``credit``. The fault that puts release 1.1's wrapping count back into the
ECO's copy is caught::

   PASS  faults       1 of 1 items passed
      pass eco1_counter_wraps | caught by bench:run/test=credit,then=saturate: BENCH FAIL: ring field credit_errors after 65536 drops reads 0, expected 65535

Sign-off's equivalence check proves all 7,439 registers and 229 outputs of
the ECO's netlist equal to the patched synthesis, and its RTL check proves
7,344 of 7,440 next states equal to the patched RTL, the rest (RS encoder
remainders, as in release 1.1) resting on 64 random runs. The team's
equivalence runs::

   patched RTL   Verdict: EQUIVALENT (exit 0)
   released RTL  verdict INCONCLUSIVE (exit 2), differences 0, undecided 16
                 named points 8, all in u_link.credit_errors
                 note: the report names 8 of its 16 undecided points; the rest are not read
                 PASS

The cone comparison gives the same answer by simulation: no endpoint differs
from the patched synthesis, and exactly the 16 bits of ``credit_errors``
differ from the released one.

Deliverables
------------

The per-lane output skew of release 1.2 at SS and FF and its latency
distribution are in ``r16_lane_skew.txt`` and ``r16_latency.txt``, generated by
the own checks of ``make signoff-eco1``. Both equal release 1.1's (r14) but for
the file names they cite: lanes 0 and 1 at -25.1 to -22.5 ps from the
forwarded edge at SS, 56.3 ps apart; worst latency 24.192 ns at the lane 0
pin, spread 1.996 ns. The own checks of both releases all pass::

   scan       PASS scan shift: 12 chains, 7431 flops
   xprop      PASS four-state reset: 4 output groups
   slvt       PASS SLVT 1.2% of 37012 cells
   clocks     PASS
   lane_skew  PASS
   latency    PASS

Open
----

The ECO's mutant draw equals release 1.1's, so ``txgb_eco1:mutants`` stays in
``signoff/pending`` with the same five survivors (25 of 30 against 26,
control logic 19 of 20). ``check-model-eco1`` stays there with
``ring_capture`` hold. Finding E4 of the design review is not covered by any
bench run. Release 1.2 is not signed off.
