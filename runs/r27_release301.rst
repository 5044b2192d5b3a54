r27: release 3.0.1, the layout tool's own options in hooks
===========================================================

Release 3.0.1 changes scripts and records, not designs. The layout scripts
used three options and one database class that only the place and route
tool takes. They now stand in hooks in ``tools/hooks``, and every final
layout is byte for byte as before. ``make signoff`` now judges all seven
configurations in ``signoff/``. This record also gives the hold budget at
the macro inputs that r25 explained wrongly.

Options of the layout tool
--------------------------

``make layout-options`` (``tools/layout_options.py``) reads every Tcl file
of ``flow``, ``scripts``, ``trial`` and ``eco`` and the constraints, and asks
one session of each tool for its commands, ``help NAME`` of every word used,
the option lists of Tcl procedures and the wrapped database and timer
methods. On the scripts of ``1112eb1`` it failed with 20 findings:

.. list-table::
   :header-rows: 1

   * - finding
     - uses
     - now
   * - ``clock_tree_synthesis -max_skew``
     - ``flow/cts.tcl``
     - hook ``clock_tree.tcl``
   * - ``set_cts_config -leaf_gates``
     - ``flow/cts.tcl``
     - hook ``clock_tree.tcl``
   * - ``odb::dbWireShapeItr``, which OpenROAD's Tcl interface does not wrap
     - 4: ``flow/handoff.tcl``, ``eco/txgb_eco_lib.tcl`` (2), ``eco/txgb_eco2.tcl``
     - hook ``wire_shapes.tcl`` (``wire_boxes``)
   * - ``write_timing_model -corner``
     - ``flow/handoff_model.tcl``
     - ``-scene``, which both take
   * - ``report_checks -scene`` and ``find_timing_paths -scene``
     - 13 in the flow, ECO and report scripts
     - ``-scenes``, which both take

The first three were known; the database class and the 13 uses of
``-scene`` were found by the check. On the new scripts it passes (48 files,
933 command uses, 668 options, 1,113 method calls). Its 109 lines of options
outside any command were read: Tcl's own options, words in a pattern, and options of OpenROAD's
``check_setup``, ``find_timing_paths`` and ``save_image`` in scripts that
OpenROAD or OpenSTA run. A method is matched by its name only, not by the
class of its object.

A stage asks for its hook by name and stops when it is missing. Run by hand
without it, the tree stage ended with ``the clock_tree hook is missing:
/tmp/nohooks/clock_tree.tcl`` and the hand-off with ``LAYOUT_HOOKS is not
set, so the stage has no wire_shapes hook``, each before it wrote anything.

The same work found a make fault: the ECO stages' stamps listed
``$(FLOW_INPUTS)`` before the Makefile defined it, so they were blind to the
flow's settings, constraints and libraries. It is now defined ahead of the
includes. No built file changes by it.

Nothing moved
-------------

We built ``1112eb1`` from a clean clone and the new scripts from an empty
build folder, each with ``make final eco1 spares eco2 compact lp sp
handoff-sp`` at the pinned eight threads (36 min each, side by side). Of 231
result files (DEF, netlists, SPEF, databases, scan chain tables, LEF,
Liberty, SDC and model notes, every level), 223 are byte for byte equal.
The other eight are the GDS files, which differ only in their time stamps:
KLayout's layout comparison finds each pair equal, and finds release 1.1's
and release 1.2's GDS different.

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, sha256
     - as in
   * - 1.1
     - ``1cd1bdb4...``
     - r26
   * - 1.2 (ECO 1)
     - ``6b7deb88...``
     - the build of ``1112eb1``
   * - 1.3 (spare cells)
     - ``b8636ec7...``
     - the build of ``1112eb1``
   * - 1.4 (ECO 2)
     - ``373a7cd2...``
     - the build of ``1112eb1``
   * - 2.0
     - ``8fe88b48...``
     - r26
   * - 2.1
     - ``97bedb16...``
     - r26
   * - 3.0
     - ``c51faead...``
     - r26

Release 3.0's Liberty models at SS, TT and FF, written with ``-scene`` in
place of ``-corner``, are byte for byte those of ``1112eb1``.

Hold at the macro inputs
------------------------

r25 and the README put release 3.0's 598 hold cells on SRAM inputs down to
macro clocks that arrive after the launching registers at FF. That is
true of both releases, and it is not the whole budget. Both macro views ask
for 50 ps of hold at every corner, since they are typical-only.
``scripts/macro_hold.tcl`` (``make sp-macro-hold``) cuts the worst FF hold
path of every write data pin into its terms, from the timer's own report on
the final layout and extraction, and sorts the hold cells by the endpoints
that their outputs reach. It runs in OpenROAD as the own checks do, not in
sign-off. Figures in ps; the pin with the least slack of each kind:

.. list-table::
   :header-rows: 1

   * - term at FF
     - bank ``u_bank1`` ``wd_in[42]``
     - FIFO ``u_fifo0`` upper ``wdata_in[17]``
   * - launch clock at the register
     - 127.8 (``g_hold[0].data[106]``)
     - 121.5 (``u_lane0.word[57]``)
   * - capture clock at the macro pin
     - 155.3
     - 150.4
   * - macro clock after the launch clock
     - 27.6
     - 28.9
   * - macro hold time
     - 50.0
     - 50.0
   * - hold uncertainty
     - 10.0
     - 10.0
   * - clock reconvergence credit
     - -8.9
     - -12.4
   * - needed after the launch edge
     - 78.6
     - 76.5
   * - clock to output
     - 43.0
     - 38.6
   * - other cells
     - 12.1 (one OAI22)
     - 14.7 (one inverter)
   * - wire
     - 1.2
     - 0.8
   * - given without the hold cells
     - 56.2
     - 54.2
   * - hold cells
     - 37.9 (3)
     - 40.2 (3)
   * - slack
     - +15.5
     - +17.9

Clock to output and a short path give 54 to 60 ps, about what the 50 ps of
hold and the 10 ps of uncertainty ask less the reconvergence credit. The
hold cells therefore pay for the macro clock's arrival after the launching
register, 27.6 and 28.9 ps here, of which 22.4 and 22.3 ps are left after
the path, and for the slack beyond it. Over every timed write data pin:

.. list-table::
   :header-rows: 1

   * - mean at FF
     - banks, 2.1
     - banks, 3.0
     - FIFOs, 2.1
     - FIFOs, 3.0
   * - launch clock at the register
     - 138.1
     - 129.7
     - 137.5
     - 126.8
   * - capture clock at the macro pin
     - 154.9
     - 155.7
     - 148.1
     - 152.0
   * - macro clock after the launch clock
     - 16.8
     - 26.0
     - 10.6
     - 25.2
   * - needed after the launch edge
     - 69.0
     - 79.0
     - 63.0
     - 76.2
   * - given without the hold cells
     - 84.9
     - 59.7
     - 62.5
     - 60.8
   * - hold cells on the worst path
     - 0.8 (17.4 ps)
     - 3.4 (51.7 ps)
     - 1.7 (27.6 ps)
     - 3.1 (46.1 ps)
   * - slack
     - +33.2
     - +32.4
     - +27.1
     - +30.6
   * - hold cells that reach only these inputs
     - 174
     - 1,040
     - 443
     - 748

The FIFO inputs gained 305 hold cells, not about 710: r25's 710 was release
3.0's own count before the inverters that feed the FIFOs. They gained them
because the FIFO write clock now arrives 25.2 ps after the gearbox registers
that launch the data, against 10.6 ps. The registers' clock comes 10.7 ps
earlier and the FIFO pins' 3.9 ps later. In release 2.1 the flow hung each
FIFO write gate on the tree net that put its output within 15 ps of the
registers' mean arrival (offsets -14.4 to +11.8 ps at SS, r23's T5). In
release 3.0 the tree builder takes every macro gate as a sink, and the
macro pins stay at the late side of a tree whose registers now arrive
earlier. The banks gained 866: their clock arrives 26.0 ps after the
launching registers against 16.8 ps, and their data now comes from the
holding registers beside them through one OAI22, which gives 59.7 ps
against the 84.9 ps of release 2.1's longer path from the input register.

The hold cells are added at the tree stage (1,984 of release 3.0's 2,539)
and on the global routes. On the tree stage's placement estimate the least
slack of these pins is +18.7 ps (banks) and +13.8 ps (FIFOs) against a
repair margin of 10 ps, so the slack of about 30 ps at sign-off is not all
left by the estimate. We did not trace the rest; one hold cell adds 12 to
18 ps at FF. The weakness stays listed with this cause.

Release run
-----------

Release 3.0.1 is commit ``db21bd6``. We cloned it where sign-off finds the locked limits,
made ``build`` a link to an empty folder, and ran ``make signoff``, then
``make handoff-sp check-views-sp`` in the same checkout. A first run at
``c9e2bcc`` was stopped after its first two sign-off runs: ``txgb_eco1``
failed 13 checks, because its configuration reads the ECO's patched sources
and synthesis, which the old ``signoff-eco1`` rule built in its cone
comparison before the sign-off run. ``make signoff`` now builds them with
the layouts.

``make signoff`` ended with exit 0 after 9,622 s (160.4 min): 32 min for
every level's layout, 64 min for the seven sign-off runs two side by side,
and 63 min for the own checks. The largest process of a sign-off run took
4.1 to 5.7 GB, and the machine's memory in use peaked at 32.7 GB of 47 while
two runs went side by side. CI ran beside the own checks for 13 minutes.
One verdict a level, from ``build/signoff/summary.txt``::

   txgb          own checks PASS  run 17:36.72  4.3 GB  SIGNOFF OPEN txgb (not signed off): 28 passed; open: mutants
   txgb_eco1     own checks PASS  run 18:29.40  5.5 GB  SIGNOFF OPEN txgb_eco1 (not signed off): 30 passed; open: mutants
   txgb_spares   own checks PASS  run 18:26.89  5.7 GB  SIGNOFF OPEN txgb_spares (not signed off): 30 passed; open: mutants
   txgb_eco2     own checks PASS  run 20:07.94  5.6 GB  SIGNOFF OPEN txgb_eco2 (not signed off): 30 passed; open: mutants
   txgb_compact  own checks PASS  run 17:18.68  4.2 GB  SIGNOFF OPEN txgb_compact (not signed off): 28 passed; open: mutants
   txgb_lp       own checks PASS  run 17:55.95  4.1 GB  SIGNOFF OPEN txgb_lp (not signed off): 27 passed; open: mutants, goals
   txgb_sp       own checks PASS  run 11:08.48  4.4 GB  SIGNOFF PASS txgb_sp: 29 passed

The lock check passes at every level. These are the earlier verdicts of
each level (r19, r22, r24, r26). Every own check passes: the scan shift,
four-state reset, SLVT, clock tree, gate, lane window and latency checks of
each level, the cone comparisons, equivalence of the ECOs' netlists and of
the compact and gated levels' placed netlists, ECO 2's handshake bench, the
gating benches of releases 2.1 and 3.0 with their hand mutants, release
3.0's bank bench, arbitration mutants and chip-enable check, both
link-stopped power runs, and ``make sp-macro-hold``
(``runs/r27_macro_hold.txt``). Every final DEF is as in the table above,
and release 3.0's lane skew and latency reports equal
``runs/r26_lane_skew.txt`` and ``runs/r26_latency.txt``.

``make handoff-sp`` wrote every view and read both SDC files back (PASS),
and ``make check-views-sp`` read back the abstract, the models, the netlist,
the three extractions and the GDS (top ``txgb``, 163.080 x 81.540 um) with a
PASS. The models are byte for byte those of the ``1112eb1`` build.

CI (``.ci/run``) passed on clean clones of ``c9e2bcc`` in 920 s and of
``db21bd6`` in 800 s, each beside the release run.

Not run here: ``make check-model-sp``, the trial tops and the ``--release``
runs. Their inputs are byte for byte release 3.0's, so they were not run
again; the model check and the trial top stay open as r25 and r26 give them.

Records
-------

The mutants rows of releases 2.0 and 2.1 now give both reasons why no better
test catches the unused bank read: sign-off's bench sees the ports alone and
never the inside of the design (``signoff help function``, the bench rules
under design), and the read changes no port; and the bench is locked for
those releases. The README says the same.
