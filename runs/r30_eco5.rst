r30: ECO 5 on release 3.2, release 3.3
======================================

A review of release 3.2 found two faults in the ring's configuration
handshake around a core reset (r29), and a review of the first form of
their mend found a third. Release 3.3 is ECO 5, a metal-only change on
release 3.2's routed database that mends all three.

The faults
----------

* Power-up (TXGB design review, H1). With ``ring_clk`` first running after
  ``core_rst_n`` had released, the ring's synchronizer never showed the
  core in reset, so release 3.2's handshake reset stayed high, and a load
  flag that powered up high raised a request during the ring's own reset.
  The core, out of reset and having seen the request low, copied the
  unreset ``cfg_data``.
* Synchronizer lag (H2). The ring sees ``core_rst_n`` two of its edges
  late and cleared its request on any edge of its own reset on which it
  saw the core in reset. ``ring_rst_n`` asserted within two ring edges
  after ``core_rst_n`` released could so drop a request that the core had
  taken as fresh, and the core's late answer ended the next request.
* Late acknowledge of a cleared request (H3). Even a request that the core
  met first in its reset, and so took as stale, is acknowledged once
  ``core_clk`` runs. With the core's synchronizer holding it and the clock
  stopped, that acknowledge ended the ring's next request after the clear;
  a core slower than ``ring_clk`` then copied a request that the ring had
  already dropped, and the copy's acknowledge ended the request after it.
  The update was lost, and the core's ``cfg_need`` no longer asked for a
  copy, since it had made one.

No rule in the ring alone mends H3, because the ring cannot tell whether the
core holds a request that it cleared. The core can: once its synchronizer has
shown the request low after its reset, nothing of the cleared request is left
in it.

The mend
--------

* ``cfg_loaded`` is cleared by the ring's reset again, and no request rises
  while that reset is asserted (H1).
* The request is cleared without an acknowledge only while both resets are
  seen and only if it rose no later than the ring edge on which the
  synchronizer sampled ``core_rst_n`` low. A flop holds the request seen low
  with the ring out of reset one edge earlier, the request's age. The core
  then met the request first in its own reset, and a younger request stays
  up until the core acknowledges it (H2). The ring's own reset enters the
  age one edge late, through the first filled flag of ECO 3, so that a reset
  asserted at a ring edge cannot split the raise from the age.
* A flop holds the ring from loading a pending update after a clear until
  the core's ``cfg_need`` asks for a copy, and the core raises ``cfg_need``
  only once ``cfg_stale`` has fallen, that is, once its synchronizer has
  shown the request low (H3).

The first form of the ECO (commit ``7fa7160``) had the first two and was
laid out with four spares and 13 rerouted nets. A partial sign-off run on it
(``--only logic,layout,timing,decks``) passed its 22 checks. Its review
found H3 and two more, which stay as they are (TXGB design review, H4 and
H5): an update whose request has not risen when ``ring_rst_n`` is asserted no
longer reaches the core, and a four-state simulation with both resets seen
together on only two ring edges leaves the request unknown. The targets were
written again for the nine spares at ``4d697b5``, before the first whole
sign-off run.

Layout
------

The stage (``eco/txgb_eco5.tcl``) runs on release 3.2's routed database,
takes each spare nearest the cell that it serves, and routes only the nets
whose pins change, inside the box of their pins, on M2 to M4 with the clock
leaf, every other wire held. Its report (``build/eco5/eco/txgb_eco.rpt``)::

   used spare_g14_nor2_2 NOR2x1_ASAP7_75t_R 12.86 um from u_ring.cfg_req$_DFFE_PP_
   used spare_g09_dff_2 DFFHQNx1_ASAP7_75t_R 25.38 um from spare_g14_nor2_2
   used spare_g14_inv_1 INVx2_ASAP7_75t_R 12.56 um from _58573_
   used spare_g14_nand2_2 NAND2x1_ASAP7_75t_R 12.50 um from _58573_
   used spare_g14_oai21_2 OAI21x1_ASAP7_75t_R 15.25 um from _54983_
   used spare_g09_dff_1 DFFHQNx1_ASAP7_75t_R 25.66 um from spare_g14_oai21_2
   used spare_g14_nand2_3 NAND2x1_ASAP7_75t_R 15.18 um from _54983_
   used spare_g09_nand2_2 NAND2x1_ASAP7_75t_R 32.92 um from u_link.cfg_need$_DFF_P_
   used spare_g09_inv_2 INVx2_ASAP7_75t_R 33.18 um from u_link.cfg_need$_DFF_P_
   layers old M1,M2,M3,M4,M5,V1,V2,V3,V4 new M1,M2,M3,M4,V1,V2,V3 all M1,M2,M3,M4,M5,V1,V2,V3,V4
   rerouted_other_nets 0
   router_violations 0

Both spare flops take ``clknet_leaf_11_ring_clk``. In the layout tool's
timing the paths to them have over 9 ns of setup slack at SS and +47.5 ps
of hold at FF, and the path to ``cfg_need`` through the two new gates has
+300.6 ps of setup at SS and +85.7 ps of hold at FF. ``core_clk``'s worst
setup at SS moved from +77.9 to +76.5 ps there. The ``core_rst_n`` pin
reaches the ring's synchronizer 283.4 ps after the port at SS, against the
two ``core_clk`` cycles that the age rule needs. The final DEF is
``d5c05d9c``.

.. image:: img/r30_eco5_area.png

The picture shows the north-east of the die before (left) and after: the
ring's handshake gates by the north edge, the two spare flops of group 9
south of them with their clock leaf, and the core's ``cfg_need`` gates, with
the spares used in red.

.. image:: img/r30_routed.png

Bench
-----

The bench patch (written by a second engineer) adds two runs. Figures are
rounds failed of 24.

.. list-table::
   :header-rows: 1

   * - run
     - release 3.2
     - ECO 5's first form
     - release 3.3
   * - ``workload`` then ``ring_clear_late_ack``
     - 8 (8 to 12 over seeds 1 to 9)
     - 8
     - 0
   * - ``ppm`` then ``ring_reset_after_core_reset``
     - 11
     - 0
     - 0

On the faults, ``eco5_young_request_cut`` fails the second run in 14
rounds, and ``eco5_load_after_clear`` and ``eco5_need_while_stale`` fail the
first in 8. The power-up bench gives, for seeds 1, 2 and 3, bad trials of
500 in each loop:

.. list-table::
   :header-rows: 1

   * - sources
     - power-up
     - ring reset after core reset
     - cleared request answered late
   * - release 3.3
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - ``eco5_load_in_reset``
     - 100, 104, 94
     - 0
     - 0
   * - ``eco5_young_request_cut``
     - 0
     - 120, 122, 113
     - 0
   * - ``eco5_load_after_clear``
     - 0
     - 0
     - 51, 60, 51
   * - ``eco5_need_while_stale``
     - 0
     - 0
     - 59, 63, 55

The twelve runs take 29.6 s together in Verilator. ``ring_clear_late_ack``
loses the update on release 3.2 only when the ring's load lands just after
the core's copy, so it fails about a third of its rounds, and it builds W
from the shift register's reset value moved on by a few shifts, so it covers
only such values; the power-up bench draws both more widely. The review's
own bench, on sources equal in function to release 3.3, lost no update in
20,040 random episodes, 16,040 late-acknowledge trials (14 lost on release
3.2) and 8,400 power-ups (21 copies of unwritten data on release 3.2). With
``test_mode`` high it left 118 of 20,040 episodes with an update waiting for
the next core reset.

Sign-off
--------

A whole run before the fault entries were listed gave SIGNOFF FAIL on the
record alone (29 passed, faults N/A), since ``runs/signoff.csv`` had no row
for the level. The first run with the faults and ``--record`` failed the
power goal::

   FAIL  goals        17 of 18 items passed, 0 s
           fail power_mw/min: 42.009 (at least 51.05)

The workload run now goes on to ``ring_clear_late_ack`` with the link
stopped, and sign-off took that whole run's activity. ``[power]`` now names
the workload test's own plusargs, as releases 3.0 to 3.2 measured it, and
gives 52.09 mW. The goal is unchanged.

The third whole run, ``signoff run signoff/txgb_eco5.toml --record``, at
``ad6d836``, took about 15 minutes::

   PASS  frozen       15 of 15 items passed, 97 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       3 of 3 items passed, 120 s
   SIGNOFF PASS txgb_eco5: 30 passed; not applicable: antenna, rebuilt, levels, record

   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   nets_rerouted 24 (at most 24)
   power_mw/min 52.09 (at least 51.05)

The ``--release`` run on the same layout gives SIGNOFF PASS txgb_eco5: 31
passed, the record among them, in about 18 minutes. CI (``.ci/run``) passed on a clean clone of ``7b5aa3f``,
whose sources and bench are release 3.3's, in 15.6 minutes; later commits
change the sign-off configuration's power workload, records and documents.

Own checks
----------

* Cones (``make eco5-cones``): against the patched synthesis only lane 2's
  64 registers differ, as in ECO 3, with the four spare flops renamed;
  against release 3.2's netlist ``u_ring.cfg_req``, ``u_ring.cfg_loaded``,
  ``u_ring.cfg_pending`` and ``u_link.cfg_need`` differ, and 23 of the 25
  ``u_ring.cfg_data`` bits, whose load enable changed, are allowed to
  (``--allow``). Without ``--allow`` the comparison fails on those 23.
* Reports (``make eco5-reports``): scan shift over 12 chains and 7,640
  flops, four-state reset, SLVT 1.2%, clocks (``core_clk`` 41.9 ps of skew
  and 315.1 ps of insertion at SS, ``ring_clk`` 4.5 ps), gates, lane windows
  and latency pass.
* ``make eco5-xprop-mutant``: the four-state check fails on a ring that
  never sees ``core_rst_n``, as it must.
* ``make eco5-powerup`` passes and ``make eco5-powerup-faults`` sees it fail
  on each of the four faults.
* ``make check-views-eco5`` passes. ``make check-model-eco5`` fails on
  ``ring_capture`` hold, 10.5 ps at SS and 5.3 ps at FF apart, the model on
  the safe side, as in releases 3.0 to 3.2.
* ``make eco5-equiv`` fails as releases 3.1 and 3.2 do, on ``lane2_data[11]``
  with ``test_mode`` free.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 3.2 (r29)
     - release 3.3
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 15
     - 0, 0, 0, 0; 24
   * - cell area, signal wire
     - 5,979.2 um2, 233,413 um
     - 5,979.2 um2, 233,746 um
   * - power on the workload at TT
     - 52.09 mW
     - 52.09 mW
   * - ``core_clk`` setup / hold at SS, hold at FF
     - +84.5 / +38.2 ps, +10.4 ps
     - +83.2 / +38.2 ps, +10.4 ps
   * - shift setup at SS
     - +198.4 ps
     - +198.8 ps
   * - static IR drop
     - 0.73%
     - 0.73%
   * - latency to the lane 0 pin, spread
     - 24.471 ns, 1.952 ns (bench)
     - 24.471 ns, 1.952 ns (bench)

Not done
--------

``make signoff`` was not run over all ten configurations. No trial top was
built. H4 and H5 stay as described in the design review. ``cfg_cleared`` has
no reset: a flag that powers up high holds pending updates until the core
asks for a copy, which it does after its own power-up reset, so the block
must power up as one, as it does.
