r20: compact floorplan trials
=============================

The compact level takes release 1.4's function, the RTL with both ECOs'
design patches, synthesized as for ECO 2 (4,654.4 um2 of cells and 2,294.0
um2 of macros). Its outline, 158.76 x 79.38 um, follows from 60% of that
area over the core (TXGB specification, section Compact floorplan). Three
trials placed it with the release 1.1 rules for everything but the channel
width, in build folders of their own, at commit ``aa2c1b8`` plus the level
files of ``84f0665``. Each was judged at placement (slack at SS with ideal
clocks, the picture and the drop estimate) and, where it got that far, at
global route. These trials ran before the specification's new section was
written and reviewed, not after it as planned, and fixed the channel width
that the section then states.

.. list-table::
   :header-rows: 1

   * - trial
     - row piece, channel
     - placement WNS at SS
     - cells and macros over the core
     - drop estimate VDD / VSS
     - outcome
   * - T1
     - 14 um, 19.4 um (release 1.1's)
     - -11.5 ps (TNS -21.2 ps)
     - 67.4%
     - 3.11% / 3.06%
     - rejected at the floorplan
   * - T2
     - 10 um, 15.4 um
     - +24.7 ps
     - 67.4%
     - 2.38% / 2.53%
     - taken, routed clean
   * - T3
     - 12 um, 17.4 um
     - +9.0 ps
     - 67.3%
     - 3.32% / 3.63%
     - rejected at the clock tree
   * - release 1.1, for comparison
     - 14 um, 19.4 um
     - +18.5 ps
     - 58.7%
     - 2.32% / 2.29%
     -

T1 kept release 1.1's channels. The east bank column then ends at 58.04 um
and lane 2's FIFO starts at 72.58 um, and the 10.2 um of rows between their
halos is too short for a tap, so the rows were dropped and the cells crowded
elsewhere (the black field left of lane 2's FIFO below). The floorplan rule
that every macro is flush with a core edge or leaves a tapped row beside it
fails there. The narrower channels of T2 and T3 move the bank columns west
and the FIFO columns east.

.. image:: img/r20_t1_placed.png

T3 failed in the clock tree stage, whose placement check found 14 overlaps,
the first of them ``u_lane2_out.lane_data[36]`` (``SDFHx4_ASAP7_75t_SL``) on
the tap ``TAP_TAPCELL_ROW_232_3_2893``. The stage puts lane 2's output
registers on fixed sites by the east edge, and with 12 um row pieces the taps
of the rows north of the FIFOs fall on those sites (x = 154.55 um, rows 232 to
261).

The lane output stage does not look for taps, and holds only for the tap
patterns of the two levels' floorplans. We list this as a weakness of the
flow rather than mend it for a trial that also had the worst drop estimate.

T2 went through the clock tree, routing and the ECO stage. Global routing
ended with 12 cells one track over the capacity left after the 25% layer
adjustment (11 on M6, 1 on M4, tightest cell 102% of what detailed routing
can fill), against 33 for release 1.1, and detailed routing finished with no
violation. The congestion maps (``make congestion-picture``) mark the cells
over capacity after the first rip-up round in orange and after the last in
red. In T2 they gather at the pin edge of banks 1 and 3, over the outer
lane 1 FIFO and under the RS encoder; release 1.1 has the same places and
more of them.

.. list-table::
   :header-rows: 1

   * - congested cells
     - after the first round
     - after the last round
   * - T2
     - 215
     - 12
   * - release 1.1
     - 362
     - 33

.. image:: img/r20_congestion_compact.png

.. image:: img/r20_congestion_release11.png

While adding the lane-row keep-out to the spare-cell groups after T3, we
found that T2's group 14 stood 9 um from the east edge in lane 2's rows,
next to the forwarded-clock chain. The kit now keeps 16 um clear of the east
edge in the lanes' rows (commit ``7b75f82``), which moved some of that
group's cells and nothing else. The level's settings are T2's.
