r13: timing of the trial top, timing model against flat timing
===============================================================

The trial top ``txgb_pair`` holds two copies of the block, u_port0 and
u_port1, with shared ``core_clk`` and ``ring_clk`` and the ring chained from
u_port0 into u_port1. We timed it in func mode at SS and FF with
``make top-trial-timing`` (now part of ``make top-trial``) on the views of release 1.0
(``build/handoff``, unchanged), once without top parasitics and once with the
routed top's SPEF from the trial layout. Each corner has two open timer
sessions:

* flat: the top netlist, ``txgb.v`` for both copies and one SPEF that joins
  each copy's extraction to the top's wires (``scripts/stitch_spef.py``);
* model: the top netlist with ``txgb_func_CORNER.lib`` and the top's SPEF.

Both read ``trial/txgb_pair_func.sdc``. The script
(``scripts/compare_top.tcl``) compares 1,462 figures a corner: setup and
hold slack of every transport input and of ``tl_credit`` for both ports, the
ring from u_port0 into u_port1, the ring pins at the top, the forwarded
clock arrivals at the top's pins, and the window slack of all 224 lane bits
of each port. The limit is 5 ps, as in ``make check-model``.

Constraints
-----------

The block's port budgets count from the mean arrival of each clock at its
registers, and a timing model has no registers to average. The trial
constraints therefore add the mean arrival of the released layout to each
budget, as a number per corner, so that both sessions take one reference.
The numbers were measured in this run with the block's own constraints on
its final layout (``mean_clock_arrival``):

==============  ==========  ==========
clock           SS (ps)     FF (ps)
==============  ==========  ==========
``core_clk``    234.7       129.0
``ring_clk``    128.0       69.8
``lane01_clk``  118.2       68.4
``lane2_clk``   87.9        47.7
==============  ==========  ==========

The session sets ``TRIAL_CORNER`` before it reads the constraints. The lane
windows, uncertainties, derates, drivers and loads are those of the block.
The block's crossing bounds are set on each copy where flat timing sees its
cells. Every top port is timed but for the twelve clock pins (six source clocks
and six forwarded clocks) and the two test controls.

Finding 1: a copy's SPEF read with -path
----------------------------------------

With each copy's SPEF read with ``-path u_port0`` and ``-path u_port1`` the
open timer keeps the parasitics on the nets inside the instance, so every
net that crosses a copy's edge was partly annotated::

   Found 1236 unannotated drivers.
   Found 791 partially unannotated drivers.
    ring_clk
     u_port0/clkbuf_0_ring_clk/A
     u_port1/clkbuf_0_ring_clk/A

The shared ``ring_clk`` driver saw 4.4 fF instead of 20.9 fF (9.0 ps against
41.7 ps at SS), the lane data drivers saw the 4 fF load without their wire,
and the forwarded clock drivers their wire without the load. The flat
session now reads one joined SPEF in which each copy's port node is a node of
the top net. The 1,236 unannotated drivers that remain are the copies' own
open outputs (the clock tree's dummy loads and unused adder outputs), and no
clock or port net is among them.

The first joined SPEF kept the port nets' inner nodes under the copy's net
name, and the timer dropped their coupling capacitors, because neither node
belonged to the net that listed them. ``tl_credit`` then saw 14.95 fF instead
of 25.05 fF, and the model and flat timing were 26.4 ps apart. The inner
nodes of each port net are now renamed onto the top net.

Finding 2: lane windows on a timing model
-----------------------------------------

Every lane window was 16.8 to 17.4 ps worse on the model at SS (lanes 0
and 1), and 6.9 to 7.1 ps on lane 2. The flat path takes a clock
reconvergence credit on the lane clock tree that data and forwarded clock
share inside the copy, and the model cannot, because that tree lies inside
two separate arcs of the model (SS, no top parasitics)::

   flat   port0_lane0_data[27] setup   18.88  clock reconvergence pessimism   slack  +1.90
   model  port0_lane0_data[27] setup    2.65  clock reconvergence pessimism   slack -15.21

No Liberty model can carry this credit between two of its output arcs, so no
hand-off script was changed for it. The check now records the credit of
every lane path in both sessions and judges the difference less the credit.
What remains is at most 1.2 ps. An integrator must judge the lane windows
with flat timing of the copies, or add the credit back, because on the model
alone lanes 0 and 1 fail by about 17 ps at SS.

Finding 3: ring control inputs
------------------------------

``ring_capture`` hold stays 12.9 ps (SS) and 6.1 ps (FF) worse on the model
with the routed top, and 14.4 and 9.1 ps without it. Its worst flat endpoint
is ``u_ring.shift_register[169]`` in each copy, with a hold constraint of
-68.5 ps from the clock at the copy's pin, where the model's table gives
-49.9 ps (SS, no top parasitics). With a ``BUFx24_ASAP7_75t_R`` driving
``ring_clk`` the slacks are +180.4 ps on the model and +195.6 ps flat, still
15 ps apart, so the slew of the shared clock is not the cause. With the
routed top, ``ring_capture`` and ``ring_shift`` setup are also 5.6 ps apart
at SS. Every failing figure is pessimistic on the model.

The difference lies in the model itself. The comparison of ``make
check-model``, run by hand on the block alone with ``ring_capture`` added to
its arcs, gives at SS::

   ring_capture     hold    rise  early       -52.9      -61.6       +8.7
   ring_capture     hold    fall  early       -40.3      -55.4      +15.1
   ring_capture     setup   rise  late        331.2      327.2       +4.0

The released check covers no ring input, so it passed. The model follows the
layout tool's own timer, which writes it. On the block alone with the model's
constraints and zero slews, the layout tool's timer gives ``ring_capture`` a
hold constraint of -86.35 ps (rise) and -73.57 ps (fall), the model's table
values exactly, where the open timer gives -92.15 and -85.82 ps. The two
timers differ on one stage of the worst path to
``u_ring.shift_register[25]``::

   layout tool   _53634_/Y (AO32x1_ASAP7_75t_R)   A2 fall   28.90 ps
   open timer    _53634_/Y (AO32x1_ASAP7_75t_R)   A2 fall   46.27 ps

Every other stage agrees within 0.05 ps. ``AO32x1_ASAP7_75t_R`` has
state-dependent arcs (``when``) beside a default arc, and the two timers
choose among them differently. No hand-off script is at fault, and no view
was changed. Crossing exceptions (which the model writer warns that it
leaves out) and case analysis were ruled out on the way.

Figures
-------

Worst slack of each group in ps, model against flat, port0 (port1 gives the
same figures within 0.6 ps). "Before" is the joined SPEF that dropped the
coupling capacitors, without top parasitics. The two other columns use the
final script.

.. list-table::
   :header-rows: 1

   * - figure
     - before, SS
     - no top SPEF, SS
     - routed top, SS
     - routed top, FF
   * - transport inputs, setup
     - 306.9 / 306.8
     - 306.9 / 306.8
     - 330.6 / 330.7
     - 428.4 / 428.4
   * - transport inputs, hold
     - 61.5 / 61.4
     - 61.5 / 61.4
     - 34.5 / 34.4
     - 6.3 / 6.4
   * - ``tl_credit``, setup
     - 191.7 / 218.2
     - 191.7 / 191.4
     - 159.2 / 159.0
     - 317.8 / 318.0
   * - ``tl_credit``, hold
     - 178.9 / 160.8
     - 178.9 / 179.3
     - 208.2 / 208.4
     - 101.6 / 101.7
   * - u_port0 into u_port1, setup
     - 9305.8 / 9306.9
     - 9305.8 / 9306.8
     - 9296.1 / 9296.4
     - 9505.3 / 9505.2
   * - u_port0 into u_port1, hold
     - 241.9 / 242.5
     - 241.9 / 242.4
     - 240.1 / 240.6
     - 105.5 / 105.5
   * - ``ring_out``, setup / hold
     -
     - 5444.2 / 5447.1, 182.4 / 180.6
     - 5371.3 / 5373.1, 245.8 / 245.0
     - 5526.6 / 5526.1, 129.5 / 130.1
   * - ``ring_capture`` hold
     - 129.8 / 145.1
     - 129.8 / 144.2
     - 113.0 / 125.9
     - 38.4 / 44.5
   * - lane 0 window, setup
     - -16.7 / -0.2
     - -16.7 / +0.3
     - -17.6 / -0.6
     - -8.7 / +0.8
   * - lane 0 window, hold
     - -13.5 / +3.9
     - -13.5 / +3.3
     - -13.6 / +3.5
     - +0.7 / +10.2
   * - lane 2 window, setup
     - -3.7 / +3.4
     - -3.7 / +3.5
     - -4.5 / +2.6
     - +0.3 / +4.2
   * - largest difference, not lanes
     - -26.4, ``tl_credit``
     - -14.4, ``ring_capture``
     - -12.9, ``ring_capture``
     - -6.1, ``ring_capture``
   * - lanes, beyond the clock credit
     -
     - -1.2
     - -1.2
     - -1.1
   * - verdict
     - FAIL
     - FAIL (``ring_capture``)
     - FAIL (``ring_capture``, ``ring_shift``)
     - FAIL (``ring_capture``)

Forwarded clock arrivals agree within 2.1 ps on lanes 0 and 1 and within
4.6 ps on lane 2, where the model's lumped output load weighs most. No
compared figure rests on the register files' typical-only views: the model's
notes list no input or output arc that a path through a macro reaches, and
no compared flat path passes one.

The routed top's wires move flat and model alike. They cost the lanes 0 and 1
windows 0.9 ps of setup at SS, so flat timing of the trial fails them by
0.6 ps at the top's pins (``port0_lane0_data[27]``). The block's own
documents set no budget for the top's routes between a data bit and its
forwarded clock. With the routed top at FF, ``ring_in`` and ``ring_update``
hold are -3.4 and -11.1 ps in flat timing (-2.8 and -10.6 on the model). The
top's ``ring_clk`` route delays the copies' clocks, while the budget's
reference stays the block's own mean arrival from its clock pin, so a sender
without a tree balanced to the copies would see these figures.

Model check and a model from the open timer
-------------------------------------------

``make check-model`` now compares ``ring_capture`` and ``ring_shift`` setup
and hold too (commit ``0c7026c``). On the views of ``de383c2`` it fails at
both corners on ``ring_capture`` hold, the model being the pessimistic side,
and passes every other figure::

   ring_capture     hold    fall  early       -40.3      -55.4      +15.1   (SS)
   ring_capture     hold    fall  early        -9.2      -18.7       +9.5   (FF)
   ring_shift       hold    fall  early         5.1        2.3       +2.9   (SS)

We tried writing the SS model with the open timer's own model writer on the
same layout and constraints, so that the model would follow the timer of
flat timing. That model was 11 to 26 ps apart on every compared figure, gave
no arc from ``lane01_clk`` to ``lane0_fwd_clk``, and the session stopped on an
assertion in the path search after the model was written. It was not kept,
and the views stay those of the layout tool. The difference on
``ring_capture`` hold stays open, with the model on the safe side.

``make top-trial`` runs this comparison after the DRC and route checks. At
``0c7026c`` its summary reads::

   drc          PASS
   route_check  PASS
   timing/top   FAIL ring top ring_capture->u_port0 setup: model 5268.8 ps, flat 5274.4 ps, -5.6 ps apart, ...

Check seen to fail
------------------

With the SS model given as the FF one (``TRIAL_MODEL_FF``, no top
parasitics), the FF comparison failed on 1,310 figures in every section and
``make`` stopped with status 2::

   FAIL output port0 port0_tl_credit setup: model 97.3 ps, flat 334.4 ps, -237.1 ps apart, ...
   FAIL ring top u_port0->u_port1 setup: model 9310.6 ps, flat 9513.0 ps, -202.4 ps apart, ...

Not run or not checked
----------------------

* No estimated top parasitics from the placed DEF. The routed SPEF was there
  before they were needed.
* The TT corner and shift mode were not timed. The trial constraints hold
  mean arrivals for SS and FF only.
* A missing session, section or figure and an unconstrained port were not
  each provoked on their own. The bad model exercised the figure comparison
  only.
* Which of the two timers takes the right ``AO32x1_ASAP7_75t_R`` arc was not
  settled, and the ``ring_shift`` setup difference at the top was not traced
  stage by stage.
