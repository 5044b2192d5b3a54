TXGB integration notes
======================

TXGB is the transmit gearbox and lane distributor of one USB4 version 2 host
router port. It takes 128-bit transfers on a credit-based link at its west
edge, frames them into 132-bit blocks, scrambles them, protects every frame of
12 blocks with two interleaved RS(105,99) codewords and deals the coded stream
onto two or three 40 Gb/s lanes at its east edge, each lane with a forwarded
clock. It is built in ASAP7 as one flat level, ``txgb``, with a 1.0 GHz core
clock at the slow corner (SS, 0.63 V, 100 C), and contains nine register-file
macros (four ``fakeregfile_128x64`` ingress banks and five
``fakeregfile_64x64`` FIFO macros). The router top places it as a hard macro.
It has one supply pair, ``VDD`` and ``VSS``, in a single voltage domain.

The behaviour behind these notes is in the TXGB specification and the TXGB
interface. Figures taken from a run name the run, and the run records hold the
reports. The block is not signed off. Release 1.1 (run r14), release 1.2
(run r16) and releases 1.3 and 1.4 (run r19) end with SIGNOFF OPEN, and in
each the only open check is the mutant bar of the testbench.

=============================  ===========================================  ========
item                           figure                                       run
=============================  ===========================================  ========
die                            169.56 x 84.78 um (14,375.3 um2), fixed at
                               RTL freeze
core                           (2.16, 2.16) to (167.40, 82.62) um, inset
                               2.16 um on every side
placed cells                   37,010                                       r08
utilization                    52.2% from synthesized cells and macros      r02
utilization after repair       60.7% with scan, taps and repair buffers     r08
supply                         ``VDD`` and ``VSS``, 0.63 V at SS
power on the workload at TT    87.6 mW                                      r08
=============================  ===========================================  ========

Clocks
------

==============  ===========================  ==========  ===========  ===============================
clock           pin or source                func        shift        domain
==============  ===========================  ==========  ===========  ===============================
``core_clk``    west pin                     1.000 ns    5.0 ns       ingress to gearbox, FIFO
                                                                      write sides
``lane01_clk``  east pin, between lanes      2.000 ns    5.0 ns       FIFO read sides and outputs
                0 and 1                                               of lanes 0 and 1
``lane2_clk``   east pin, at lane 2          1.600 ns    5.0 ns       FIFO read side and outputs
                                                                      of lane 2
``ring_clk``    north pin                    10.000 ns   5.0 ns       register ring
``fwd0``        ``lane0_fwd_clk``            2.000 ns                 from ``lane01_clk``
``fwd1``        ``lane1_fwd_clk``            2.000 ns                 from ``lane01_clk``
``fwd2``        ``lane2_fwd_clk``            1.600 ns                 from ``lane2_clk``
==============  ===========================  ==========  ===========  ===============================

The four source clocks are asynchronous to each other inside the block, and
every crossing between them is synchronized there (TXGB specification,
section Crossings). The top therefore owes no phase relation between
``core_clk``, ``ring_clk`` and the lane clocks. Setup uncertainty is 3% of
each period and hold uncertainty 10 ps, in both modes. In shift mode all four source clocks run at 5.0 ns and
the scan chains shift on them (see Scan).

The lane clocks are the exception. PHY A and PHY B must take one frequency
reference, so that ``lane01_clk`` and ``lane2_clk`` differ only in phase
(TXGB specification, section Integration requirements). Every slot is cut
into equal slices across the lanes, and no fixed share can follow two
free-running clocks. With lane 2's clock 100 ppm slow, fixed shares drain
lanes 0 and 1 in about 80 us (TXGB design review, R2). The block catches this
as an underrun or an overflow and restarts the link, but that is a fault path
and not a mode of operation.

``lane2_clk`` is gated off in two-lane operation. ``lane2_rst_n`` must be
asserted before the clock stops and held asserted until it runs again. This
is part of the fix for a stale lane 2 read pointer at the next three-lane
start (TXGB design review, R3). ``lane01_clk`` may stop in the same way while
``lane01_rst_n`` is asserted, once it has had a rising edge in the reset,
from which lanes 0 and 1 drive zeros (TXGB interface, section Lanes).

``core_clk`` may stop or relock only while the link is stopped or
``core_rst_n`` is asserted. A stop inside a link underruns and restarts it,
or, if shorter, leaves the latency outside its window until the next link
start.

Each forwarded clock is its lane clock driven through one clock cell, and it
runs whenever the lane clock runs. Data and forwarded clock leave on the same
rising edge. The forwarded clocks share one balanced leaf group with their
lane's output registers and split from them close to the pins (TXGB
specification, section Clock trees).

Each source clock has its own tree inside the block. The limits hold per
domain at SS and FF.

=====================================  =========  ================================  =====
figure                                 limit      measured                          run
=====================================  =========  ================================  =====
clock skew per domain                  80 ps      55.3 ps worst (``core_clk``, SS)  r08
insertion delay per domain             350 ps     302.9 ps worst (``core_clk``,     r08
                                                  SS)
sign-off's clock skew and latency                 27.7 ps and 235 ps                r08
=====================================  =========  ================================  =====

Resets
------

==================  =====  ================  ==================================================
port                edge   released on       resets
==================  =====  ================  ==================================================
``core_rst_n``      west   ``core_clk``      ingress, credit counter, coded stream, counters,
                                             configuration copy
``lane01_rst_n``    east   ``lane01_clk``    read sides and outputs of lanes 0 and 1
``lane2_rst_n``     east   ``lane2_clk``     read side and output of lane 2
``ring_rst_n``      north  ``ring_clk``      ring shift and update registers
==================  =====  ================  ==================================================

Every reset is active low. It is asserted asynchronously and released through
a two-stage synchronizer of its own domain, so the top may release it at any
time. The domain leaves reset on the second rising edge of its clock after the
pin rises and works normally from the third, which means the clock must run
for a release to take effect. The block bounds the path from each reset pin to
its synchronizer by one period of the domain and checks no hold on it.

The specification sets no order in which the four resets must release at
power-up. Five of its rules bear on the order:

* After ``ring_rst_n`` the update register holds ``link_enable`` at 0, so no
  link starts until software sets it through the ring.
* When ``core_rst_n`` releases, the core asks the ring for a copy of the
  configuration, which arrives within about 10 ring cycles.
* A link starts only when the core's copy has ``link_enable`` set and every
  active lane is out of reset and reports that it has stopped.
* ``lane2_rst_n`` stays asserted in two-lane operation while ``lane2_clk`` is
  gated.
* From release 3.2 the ring's configuration handshake starts idle when
  ``ring_rst_n`` and ``core_rst_n`` are asserted together on at least four
  ``ring_clk`` edges. In release 3.2 ``ring_clk`` must run while both are
  asserted, because if it first runs after ``core_rst_n`` has released, the
  ring can raise a request from its power-up state and the core can copy the
  ring's unreset configuration data (r29). From release 3.3 that order is
  safe: the ring raises no request during its reset, and the core takes a
  request that stands high from power-up as stale (r30). A four-state
  simulation of that order leaves the request unknown, so a simulation of the
  chip should still run ``ring_clk`` while both resets are asserted.

The sender on the transport link must clear its own credit count while
``core_rst_n`` is asserted and starts with no credits after release. The block
then owes 256 credits and returns them as ``tl_credit`` pulses, at most one a
cycle, from the third ``core_clk`` edge after release. A sender that kept its
count through the reset would hold more credits than the buffer has entries
(TXGB design review, R5).

A reset of one domain alone has the effect below (TXGB specification, section
Resets of one domain).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears the ingress buffer, the credit counter, the coded stream, the
       counters and the configuration copy. ``tl_credit`` is low from the
       first ``core_clk`` edge of the reset, and ``tl_valid`` is ignored while
       it is asserted. The run flags fall and the lanes drive zeros. After release the core fetches the configuration
       and starts fresh if ``link_enable`` is set.
   * - ``lane01_rst_n``
     - Resets the read sides and outputs of lanes 0 and 1 to zero. The core
       restarts the link once both are out of reset.
   * - ``lane2_rst_n``
     - Resets the read side and output of lane 2 to zero. The core restarts
       the link in three-lane operation and ignores the reset in two-lane
       operation.
   * - ``ring_rst_n``
     - The ring returns to its reset values. Traffic and the core's
       configuration copy continue. From release 3.2 a configuration
       handshake whose request rose before the reset completes, so the core
       can take a value that the update register no longer shows, and no
       other handshake starts. From release 3.3 an update whose request has
       not risen when the reset is asserted does not reach the core. The ring
       control inputs are ignored while it is asserted.

Port timing
-----------

Every input is sampled and every output launched on the rising edge of its
clock. Sign-off takes every input as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 4 fF, in both modes. These are assumptions of the
block's own sign-off and nothing more. The Liberty models of the hand-off are
written without them, so the top applies its own drivers and loads.

West and north budgets
~~~~~~~~~~~~~~~~~~~~~~

The budgets below count from the mean arrival of the clock edge at the
block's registers, not from the clock pin. The constraints take this
reference from a register clock pin of the built tree (``at_mean_arrival``).
With up to 302.9 ps of insertion delay in the block (r08), that edge comes
later than the edge at the clock pin. An input delay is the time the top may
take from that edge to the pin, and an output delay the time it keeps for
itself after the pin. The figures hold in func and shift mode.

===================================================  ============  ===============  ========  =====
ports                                                kind          clock            max       min
===================================================  ============  ===============  ========  =====
``tl_data``, ``tl_ctrl``, ``tl_valid``               input         ``core_clk``     450 ps    0
``tl_credit``                                        output        ``core_clk``     500 ps    0
``ring_in``, ``ring_capture``, ``ring_shift``,       input         ``ring_clk``     4.0 ns    0
``ring_update``
``ring_out``                                         output        ``ring_clk``     4.0 ns    0
``scan_in[k]``, ``scan_out[k]``                      both          clock of         40% of    0
                                                                   chain k          period
===================================================  ============  ===============  ========  =====

``scan_en`` and ``test_mode`` are held by case analysis in each mode and carry
no budget. The reset pins are bounded as described under Resets. The sender
must not put ``4'hC`` on ``tl_ctrl``, because a receiver takes such a block
for an idle block (TXGB specification, section Blocks).

Lane windows
~~~~~~~~~~~~

Every lane data bit changes within ±50 ps of its forwarded clock's rising edge
at the pins, at SS and FF. Sign-off checks this against the pins, not against
the mean clock arrival, as an output delay of -50 ps (max) and +50 ps (min)
against ``fwd0``, ``fwd1`` or ``fwd2`` on the same edge, with 3% setup
uncertainty (60 ps for lanes 0 and 1, 48 ps for lane 2). The PHY centres its
sampling clock and needs 200 ps of setup and 200 ps of hold around it.

Lanes 0 and 1 must land at the PHY within 200 ps of each other, and
``lane01_clk`` enters between their pins for that reason. The block uses 56 ps
of this at SS, which leaves 144 ps at SS for the top's routes from the pins to
the PHY. Those routes also add their own skew between each data bit and its
forwarded clock, for which the block's documents set no budget. Over SS and
FF together, every lane 0 and 1 data bit lies 18.5 to 25.1 ps before its
forwarded clock edge at the pins, and every lane 2 bit 8.7 to 15.0 ps before
it (r08). The per-bit figures are in the lane output report of each run.

=========================================  ===================  =================  ==================  =====
figure                                     SS                   TT                 FF                  run
=========================================  ===================  =================  ==================  =====
window slack, setup / hold, lanes 0, 1     +1.16 / +1.02 ps     +1.08 / +6.37 ps   +1.03 / +8.44 ps    r08
window slack, setup / hold, lane 2         +3.55 / +14.9 ps                        +4.50 / +21.3 ps    r08
lanes 0 and 1 against each other           56.3 ps                                 41.0 ps             r08
=========================================  ===================  =================  ==================  =====

A stopped lane, a lane in reset and a lane after an underrun drive all-zero
words, and lane 2 drives zeros in two-lane operation. During scan shift the
lane words carry chain contents and are timed against the lane clocks at 40%
of the shift period, so the PHY sees them toggle.

Pins
----

Signal pins stand on the die edge, on M4 at the west and east edges and on M5
at the north and south edges. Positions are pin centres in um from the die's
lower left corner, as the floorplan places them. The west, east and north
pins are centred on the core.

West edge, M4, 0.432 um pitch, north to south:

====================================================  ===============================
pins                                                  y (um)
====================================================  ===============================
``tl_data[127]`` to ``tl_data[64]``                   71.532 to 44.316
``tl_ctrl[3]`` to ``tl_ctrl[0]``                      43.884 to 42.588
``tl_valid``, ``core_clk``                            42.156, 41.724
``core_rst_n``, ``tl_credit``                         41.292, 40.860
``tl_data[63]`` to ``tl_data[0]``                     40.428 to 13.212
====================================================  ===============================

East edge, M4, 0.288 um pitch, north to south:

====================================================  ===============================
pins                                                  y (um)
====================================================  ===============================
``lane2_data[63]`` to ``lane2_data[32]``              75.516 to 66.588
``lane2_rst_n``, ``lane2_fwd_clk``, ``lane2_clk``     66.300, 66.012, 65.724
``lane2_data[31]`` to ``lane2_data[0]``               65.436 to 56.508
``lane0_data[79]`` to ``lane0_data[40]``              56.220 to 44.988
``lane0_fwd_clk``                                     44.700
``lane0_data[39]`` to ``lane0_data[0]``               44.412 to 33.180
``lane01_clk``, ``lane01_rst_n``                      32.892, 32.604
``lane1_data[79]`` to ``lane1_data[40]``              32.316 to 21.084
``lane1_fwd_clk``                                     20.796
``lane1_data[39]`` to ``lane1_data[0]``               20.508 to 9.276
====================================================  ===============================

North edge, M5, 1.728 um pitch, west to east:

====================================================  ===============================
pins                                                  x (um)
====================================================  ===============================
``ring_clk``, ``ring_rst_n``, ``ring_in``             79.596, 81.324, 83.052
``ring_capture``, ``ring_shift``                      84.780, 86.508
``ring_update``, ``ring_out``                         88.236, 89.964
====================================================  ===============================

South edge, M5, west to east. Each ``core_clk`` chain has its pair of pins
below the ninth of the core that it covers, ``scan_out[k]`` 0.864 um east of
``scan_in[k]``. The test controls and the other chains stand near the middle
and at the east end.

====================================================  ===============================
pins                                                  x (um)
====================================================  ===============================
``scan_in[0]`` to ``scan_in[4]``                      10.908, 29.292, 47.628, 66.012,
                                                      84.348
``scan_in[5]`` to ``scan_in[8]``                      102.732, 121.068, 139.452, 157.788
``scan_in[11]``, ``test_mode``                        81.324, 83.052
``scan_en``, ``scan_out[11]``                         86.508, 88.236
``scan_in[9]``, ``scan_out[9]``                       160.812, 161.676
``scan_in[10]``, ``scan_out[10]``                     162.540, 163.404
====================================================  ===============================

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid, so
the top connects to them on M9. Signals inside the block route on M2 to M7
(M1 holds the cell pins and rails), clock nets on M4 to M7, and M8 and M9
carry only power.

======================  ===========================================  ======  =======  =====  ======
layer                   use                                          width   spacing  pitch  offset
======================  ===========================================  ======  =======  =====  ======
M1, M2                  rails along the rows                         0.018
M5                      straps over the cells                        0.12    0.072    2.7    0.3
M6                      straps over the cells                        0.288   0.096    2.7    0.513
M7                      coarse mesh                                  0.544   0.544    10.8   2.16
M8                      coarse mesh                                  1.6     1.6      10.8   3.24
M9                      coarse mesh and supply pins                  1.6     1.6      10.8   3.24
M5 over each macro      joins the macro's M4 supply pins to M6       0.12    0.072    2.16   1.0
======================  ===========================================  ======  =======  =====  ======

Sizes are in um. The straps stand at half the pitch of the platform's own
grid, to keep the static drop within the limit. The platform gives M8 and M9
no resistance, and the flow sets 8.4e-3 and 8.9e-3 for them
(``set_layer_rc``) before its grid analysis. A top-level analysis needs values
for these layers too.

The static drop may reach 3% per rail in all, counting 3 mW for each
register-file macro. The block's figure below is measured with the block fed
over its M9 pins, so the top level's drop down to those pins comes on top of
it and must fit in the remainder of the 3%.

============================================================  ====================  =====
figure                                                        value                 run
============================================================  ====================  =====
static drop of the block, fed at its M9 pins, TT, 0.70 V      0.97% (6.8 mV)        r08
placement estimate with the flow's default activity           2.33% (VDD),          r02
                                                              2.46% (VSS)
============================================================  ====================  =====

Sign-off analyses the drop at the typical corner, 0.70 V, on the workload's
power of 87.6 mW. That power holds each register file's own Liberty power on
the workload (4.2 mW for each 64x64, 5.5 mW for each 128x64) plus the 3 mW per
macro that the specification counts, so 7.2 and 8.5 mW a macro. The block
takes 0.97% of the 3%, which leaves 2.03% (14.2 mV at 0.70 V) per rail to the
levels above.

Scan
----

The block has 12 scan chains, each within one clock domain, so no lockup
latches are needed. Macros are not in chains, and no chain ends on a
synchronizer's first stage.

==========  ================  ==========================
chains      clock             flops (r08)
==========  ================  ==========================
0 to 8      ``core_clk``      746 to 747 each
9           ``lane01_clk``    236
10          ``lane2_clk``     105
11          ``ring_clk``      375
==========  ================  ==========================

The chains of the final netlist hold 7,431 flops in all (r08). The flow
writes the order and length of every chain to its chain list,
``build/place/txgb_scan_chains.tsv``.

For shift, every source clock runs at 200 MHz (5.0 ns), ``scan_en`` and
``test_mode`` are held high, and the clock gates are opened by their test
enable. ``test_mode`` bypasses the reset synchronizers, so the four reset pins
reach their flops directly and are controlled from the pins during scan. Both
controls must be low in functional operation.

The chains invert. The ASAP7 scan flop has only an inverted output (QN), so
every stage inverts the shifted bit, and every second flop of a chain holds
its bit inverted against ``scan_in``. The chain list marks those flops. A
chain of odd length ends on an inverter, so ``scan_out`` repeats ``scan_in``
after as many shifts as the chain has flops.

The ``scan_en`` buffer tree is fixed after placement and has a single root,
so the pin drives one buffer. Its worst input slew is 0.199 ns against a
0.32 ns limit at SS (r07), with ``scan_en`` driven by the assumed
``BUFx4_ASAP7_75t_R``.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into
``build/handoff/``.

======================================  =====================  ==========================================
view                                    one per                note
======================================  =====================  ==========================================
merged GDS                                                     register files stay as references
LEF abstract                                                   pins, notched obstructions, M9 supply pins
netlist with physical-only cells
netlist without physical-only cells
SPEF                                    corner (SS, TT, FF)
SDC                                     mode (func, shift)
Liberty timing model                    corner (SS, TT, FF)    no port driver or load assumptions
======================================  =====================  ==========================================

Two parts of these views rest on estimates. The register files have a
typical-only timing view, which every corner takes with a 10% derate (against
5% on every other cell), so every timing arc through a macro is an estimate.
In r08 no arc of the model is set by such a path, and a notes file beside
each model lists the paths through a macro. The register files also have no
GDS, so the merged GDS holds them only as references to cells it does not
contain.

The top must know three things about the timing model. Its setup and hold
arcs carry the block's 5% derates, while its clock-to-output arcs do not, so
the top derates the instance's delays as it does any cell's. The model holds
no path exceptions, so the top creates ``fwd0``, ``fwd1`` and ``fwd2`` on the
forwarded clock pins and applies the lane windows itself. The three SPEF
files hold one extraction, since ASAP7 has one set of extraction rules. In the
LEF, M1 to M7 are closed over the whole block except for one notch at each
signal pin on its own layer (M4 at the west and east edges, M5 at the north
and south edges). A notch runs from the die edge to the pin's inner end and
72 nm beyond the pin on either side along the edge, which is the router's
spacing from wide metal on M4 and M5. A top reaches each pin from outside
on that layer and never over the block. M8 keeps the grid's shapes as an
obstruction. M9 holds only the ``VDD`` and ``VSS`` pins and has no
obstruction, so that a top's M9 meets the pins directly.

``make check-model`` compares a ``tl_data`` setup and hold, the
``tl_credit`` clock-to-output, ``ring_capture`` and ``ring_shift`` setup and
hold, and a lane 0 bit with its forwarded clock in the SS and FF models
against flat timing of the routed block, and fails beyond 5 ps. All but
``ring_capture`` hold agree within 4.0 ps. That hold is 15.1 ps (SS) and
9.5 ps (FF) apart, with the model on the safe side (r13).

Trial top
---------

``make top-trial`` builds the first integration trial, ``txgb_pair`` with
two copies u_port0 and u_port1, from the hand-off views alone: the LEF
abstract for place and route and the merged GDS for the final layout. It
runs in ``build/trial`` and is not part of ``make ci``. The routed DEF and
its SPEF are ``build/trial/txgb_pair.def`` and ``build/trial/txgb_pair.spef``.

u_port1 stands at the south margin in R0 and u_port0 above a channel,
mirrored about x (MX), so that the north-edge ring pins of both copies face
the channel. The ring from u_port0 to u_port1, the ring controls and
``ring_clk`` then stay in the channel. Only ``scan_en`` and ``test_mode``,
held static in each mode, go round a copy. A mirror about y is ruled out,
because the west edges must face the transport layer and the east edges the
PHYs. Each port that meets one copy at a pin facing the die edge stands
opposite that pin on its layer, and the ten shared or channel-facing ports
stand on the west edge at the channel.

=================================  ==============================================
item                               trial (r12c)
=================================  ==============================================
die                                191.16 x 201.96 um
copies                             u_port1 at (10.80, 10.80) R0, u_port0 at
                                   (10.80, 106.38) MX
margins, channel                   10.8 um (one M9 pitch)
grid                               M8 and M9, 1.6 um straps at 10.8 um, V8 at
                                   0.114 um cut pitch
supply joins                       one M9 box over each copy supply pin, 62
routing                            M2 to M7, 10,214 um, 25 vias
router violations                  0
unreached pins, opens, shorts      0 of 1,590 pins, 0, 0
DRC beyond the classes set aside   none
=================================  ==============================================

The grid generator keeps the top's straps off a block and ends them short of
its M9 pins. The trial therefore covers each copy supply pin with a box of
its net over the copy's full height, which laps onto the top's straps in the
margins and the channel. The top's M9 straps stand at the copies' pitch and
offset for that reason (VDD at 5.4 um and VSS at 8.6 um from a copy's west
edge, every 10.8 um).

The trial showed the abstract of release 1.0 wrong. Its router reached
every pin, but only by running each of the 800 pin landings 24 nm into the
obstruction that covered the pin, which the abstract forbids and the route
check counts. A first notch of one track pitch left 1,601 spacing violations,
because the router spaces its wires from an obstruction as from wide metal.
The notches above route with no violation, and the wiring is the same as
with the old abstract. Only the LEF changed among the views. The run record
r12 has the three runs.

The route check reads the routed DEF against the abstract and the router's
own report. The DRC deck of the platform runs on the merged GDS, restricted
to the top's own shapes, the copies' shapes within 1.0 um of their edges and
M8, V8 and M9 over the whole die. The copies' interiors are the released
block and are left to its own sign-off.

Trial top timing
----------------

The trial top ``txgb_pair`` (``trial/txgb_pair.v``) holds two copies of the
block, u_port0 and u_port1, with shared ``core_clk`` and ``ring_clk`` and the
ring chained from u_port0 into u_port1. Its func constraints
(``trial/txgb_pair_func.sdc``) give each port its own lane clocks
(``port0_lane01_clk`` and so on) and forwarded clocks (``port0_fwd0`` to
``port1_fwd2``), hold every lane bit within ±50 ps of its forwarded clock at
the top's pins, and keep the block's uncertainties, derates, port drivers and
loads. The link between the copies is a ``ring_clk`` path between registers
and has no budget.

The block's budgets count from the mean clock arrival at its registers, which
a timing model does not show. The trial constraints add that arrival to each
budget as a number per corner (``core_clk`` 234.7 ps at SS and 129.0 ps at
FF, r13), and ``TRIAL_CORNER`` must name the corner before they are read. The
top's own clock routes to the copies then count against the input hold
budgets, which a top that balances its senders to the copies' clock pins
would not see.

``make top-trial`` then times the top at SS and FF with
the open timer, flat and with the Liberty models, and compares every
transport pin, the ring and every lane bit within 5 ps. It takes the top's
SPEF from ``TRIAL_SPEF`` (default ``build/trial/txgb_pair.spef``) when it
exists. Flat timing must read one SPEF that joins each copy's extraction to
the top's wires (``scripts/stitch_spef.py``). A copy's SPEF read with
``-path`` leaves every net that crosses a copy's edge partly annotated, so
the shared clock drivers see the copies' pins without their wire.

With the routed trial top, the model and flat timing agreed as below (r13,
worst slack in ps, model / flat).

=================================  ======================  ======================
figure                             SS                      FF
=================================  ======================  ======================
transport inputs, setup / hold     330.6 / 330.7,          428.4 / 428.4,
                                   34.5 / 34.4             6.3 / 6.4
``tl_credit``, setup / hold        159.2 / 159.0,          317.8 / 318.0,
                                   208.2 / 208.4           101.6 / 101.7
u_port0 into u_port1, setup        9296.1 / 9296.4         9505.3 / 9505.2
u_port0 into u_port1, hold         240.1 / 240.6           105.5 / 105.5
``ring_capture`` hold              113.0 / 125.9           38.4 / 44.5
lane 0 window, setup / hold        -17.6 / -0.6,           -8.7 / +0.8,
                                   -13.6 / +3.5            +0.7 / +10.2
lane 2 window, setup / hold        -4.5 / +2.6,            +0.3 / +4.2,
                                   +8.5 / +15.3            +17.8 / +21.5
=================================  ======================  ======================

The integrator must know three things from the trial.

* The lane windows cannot be judged on the timing model. Flat timing takes a
  clock reconvergence credit on the lane clock tree that data and forwarded
  clock share inside the copy, and a Liberty model cannot carry it between
  two of its arcs. The model is 17 ps pessimistic on lanes 0 and 1 at SS
  (10 ps at FF) and 7 ps on lane 2. Less that credit, model and flat agree
  within 1.2 ps.
* The model is 12.9 ps (SS) and 6.1 ps (FF) pessimistic on ``ring_capture``
  hold, and 5.6 ps on ``ring_capture`` and ``ring_shift`` setup at SS. The
  block alone shows the same against its flat timing (15.1 ps on the falling
  hold at SS). The model follows the layout tool's timer, which times the
  falling A2 arc of one ``AO32x1_ASAP7_75t_R`` on that path at 28.9 ps where
  the open timer takes 46.3 ps, because the two choose differently among the
  cell's state-dependent arcs.
* The top's routes from the copies' pins to its own cost the lanes 0 and 1
  windows 0.9 ps at SS, and flat timing fails them by 0.6 ps at the top's
  pins. The block sets no budget for these routes.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which makes ``credit_errors`` stop at
``16'hFFFF`` until ``core_rst_n`` (TXGB interface, section Credit errors in
ECO 1). Its views come from ``make handoff-eco1`` in ``build/eco1/handoff``.

* The LEF abstract and both SDC files equal release 1.1's, so a top built on
  release 1.1's abstract takes release 1.2 without change.
* The netlist has two more cells, ``eco1_credit_errors_full_nor`` and
  ``eco1_credit_errors_enable_or``, and the GDS differs only where they and
  their five nets lie (r15).
* The Liberty models differ by the two cells' area (+0.175 um2) and by at most
  0.01 ps in a few table entries. Every sign-off slack of the block is
  unchanged.
* The ECO adds no flop, so the scan chains, their order and length are those
  of release 1.1. Capture patterns made for release 1.1 must be made again,
  because a drop with the count at all ones now leaves it there.
* Firmware that reads ``credit_errors`` should take ``16'hFFFF`` as "at least
  65,535 drops since the core reset".

The ring's view of the status after resets, now stated in the TXGB interface,
holds for both releases. ``ring_clk`` must keep running at 38 MHz or more
across a ``core_rst_n``, or the first capture after that reset must be
ignored, because a status handshake cut short by the reset can otherwise let
the ring take a snapshot while it changes (TXGB design review, E4).

Releases 1.3 and 1.4
--------------------

Release 1.3 is release 1.2 with the spare-cell kit of the TXGB specification
(section Spare cells) in its free sites. It changes nothing at the ports. Its
views come from ``make handoff-spares`` in ``build/spares/handoff``.

Release 1.4 is release 1.3 with ECO 2, a metal-only change: after
``core_rst_n`` the first status snapshot waits for a configuration copy that
began after the reset (TXGB interface, section Status after a core reset in
ECO 2). Its views come from ``make handoff-eco2`` in ``build/eco2/handoff``.

* ECO 2 changes the masks M1, V1, M2, V2, M3, V3 and M4. Every base layer and
  every layer from V4 to M9 equal release 1.3's, by sign-off's frozen check.
* Against release 1.2's views (r19): the LEF's pins and routing-layer
  obstructions are equal, and only its implant-layer obstructions differ,
  where the spare cells stand. The SDC constraints are equal; the ring
  ports' delays name another ring register as the one of mean clock
  arrival. The Liberty models have the same arcs, 41.77 um2 more area and
  values within 0.63 ps at SS (0.38 ps at TT, 0.26 ps at FF).
* The netlist has 375 more cells, named ``spare_*``. Two of them,
  ``spare_g14_nand2_1`` and ``spare_g14_nor2_1``, carry ECO 2's logic, and
  the rest drive nothing. The hand-off read-back lets only the spare flops'
  tied clock pins go without a clock.
* The 30 spare flops are not in the scan chains, which keep release 1.1's
  order and length. Capture patterns must be made again for the new cells.
* ``ring_clk`` may now stop, or run slow, across ``core_rst_n``: the first
  capture after the reset is valid. It shows the snapshot from before the
  reset until the first new one reaches the ring, on the 10th or 11th
  ``ring_clk`` edge after the reset ends at 100 MHz, or the 13th or 14th when
  a configuration request from before the reset is still high then. With
  releases 1.2 and 1.3 the limit of 38 MHz stands (TXGB design review, E4).

Release 2.0
-----------

Release 2.0 is release 1.4's function on a smaller die, laid out afresh
(TXGB specification, section Compact floorplan). Its views come from ``make
handoff-compact`` in ``build/compact/handoff``, with the same file names as
release 1.4's. Ports, pin edges, pin order, pin layers and pitches, clocks,
modes, budgets and the supply pins' layer are release 1.4's. What differs:

* The block is 158.76 x 79.38 um, with the core at (2.16, 2.16) to (156.60,
  77.22) um, against 169.56 x 84.78 um.
* Every pin keeps its edge and its order but moves with the shorter edges.
  The positions are in the table below.
* The scan chains were stitched again by the new placement, so their order
  differs from release 1.4's, and capture and shift patterns must be made
  again from the chain file of ``make compact``.
* The 375 spare cells were placed before routing, on a grid over the whole
  core, with the same names and kit as release 1.3's.
* The timing models differ from flat timing on ``ring_capture`` and
  ``ring_shift`` hold by up to 19.5 ps at SS, on the safe side (r21), so a
  top that passes against them passes flat.

=================================================  ===============================
pins (edge, layer, pitch as in release 1.4)        position (um)
=================================================  ===============================
``tl_data[127]`` to ``tl_data[64]``                y 68.844 to 41.628
``tl_ctrl[3]`` to ``tl_ctrl[0]``                   y 41.196 to 39.900
``tl_valid``, ``core_clk``                         y 39.468, 39.036
``core_rst_n``, ``tl_credit``                      y 38.604, 38.172
``tl_data[63]`` to ``tl_data[0]``                  y 37.740 to 10.524
``lane2_data[63]`` to ``lane2_data[32]``           y 72.828 to 63.900
``lane2_rst_n``, ``lane2_fwd_clk``, ``lane2_clk``  y 63.612, 63.324, 63.036
``lane2_data[31]`` to ``lane2_data[0]``            y 62.748 to 53.820
``lane0_data[79]`` to ``lane0_data[40]``           y 53.532 to 42.300
``lane0_fwd_clk``                                  y 42.012
``lane0_data[39]`` to ``lane0_data[0]``            y 41.724 to 30.492
``lane01_clk``, ``lane01_rst_n``                   y 30.204, 29.916
``lane1_data[79]`` to ``lane1_data[40]``           y 29.628 to 18.396
``lane1_fwd_clk``                                  y 18.108
``lane1_data[39]`` to ``lane1_data[0]``            y 17.820 to 6.588
``ring_clk`` to ``ring_out`` (order as before)     x 74.220 to 84.588
``scan_in[0]`` to ``scan_in[8]``                   x 10.332 to 147.612, 17.16 apart
``scan_in[11]``, ``test_mode``                     x 75.948, 77.676
``scan_en``, ``scan_out[11]``                      x 81.132, 82.860
``scan_in[9]``, ``scan_out[9]``                    x 150.636, 151.500
``scan_in[10]``, ``scan_out[10]``                  x 152.364, 153.228
=================================================  ===============================

Each ``scan_out[k]`` of chains 0 to 8 stands 0.864 um east of its
``scan_in[k]``.

Release 2.1
-----------

Release 2.1 is release 2.0's function, outline and pins with clock gates on
the register files' clocks and on four register groups (TXGB specification,
section Clock gating). Its views come from ``make handoff-lp`` in
``build/lp/handoff``, with the same file names as release 2.0's. Ports, pin
positions, clocks, modes and budgets are release 2.0's. What differs:

* Every clock gate, lane 2's included, is opened by ``scan_en``, not by
  ``test_mode``. The tester must hold ``scan_en`` high while the chains
  shift, as before, and low during capture, when each gate follows its own
  enable.
* The scan chains were stitched again by this level's placement, so
  patterns must be made again from the chain file of ``make lp``.
* Power on the bench's workload at TT is 0.59 of release 2.0's (r23). With
  the link stopped and every clock running it falls further, since the
  banks and the FIFO write pins take no clock edge (r23).
* The timing models differ from flat timing on ``ring_capture`` and
  ``ring_shift`` hold by up to about 19 ps at SS, on the safe side, as in
  release 2.0 (r23).

Release 3.0
-----------

Release 3.0 is release 2.1's function at every port, with the four ingress
banks built from the kit's single-port SRAM ``fakeram7_128x64`` (TXGB
specification, section Single-port banks). Its views come from ``make
handoff-sp`` in ``build/sp/handoff``, with the same file names as release
2.1's. Ports, clocks, modes and budgets are release 2.1's. What differs:

* The outline is 163.08 x 81.54 um (13,297.5 um2), 5.5% more die than
  release 2.1's. The pin order and edges are release 2.1's, and every pin
  stands at its new place along the longer edges.
* The merged GDS holds ``fakeram7_128x64`` only as references for the
  banks, as it holds the register files, because the kit gives that macro
  no GDS either.
* The bank macros take no access while ``scan_en`` is high, so shift
  patterns leave their contents as they were.
* The scan chains were stitched again by this level's placement, with the
  flops behind each clock gate consecutive, so patterns must be made again
  from the chain file of ``make sp``.
* Power on the bench's workload at TT is 1.007 of release 2.1's (r25).
* The timing models differ from flat timing on ``ring_capture`` hold by up
  to 10.5 ps at SS, on the safe side, as in the earlier releases (r25).

Release 3.1
-----------

Release 3.1 is release 3.0 with ECO 3, a base-layer change on its routed
database (TXGB specification, section Changes after release). Its views come
from ``make handoff-eco3`` in ``build/eco3/handoff``, with the same file
names as release 3.0's. Ports, pins, outline, clocks, modes and budgets are
release 3.0's. What differs:

* Lane 2 drives zeros from the assertion of ``lane2_rst_n`` on, whether
  ``lane2_clk`` runs or not, so the lane may be gated from power-up in
  two-lane operation. Lanes 0 and 1 still drive zeros only from the first
  ``lane01_clk`` edge of their reset (TXGB interface, section Lanes).
* An update on the first ``ring_clk`` edges after ``ring_rst_n`` reaches the
  core when the core's acknowledge of an earlier handshake is still high as
  the reset ends. It can still be lost when the reset cut a request that
  the core answers only after it, which release 3.2 mends (TXGB interface,
  section Handshakes).
* Lane 2's 64 output registers are not scan flops, so the ``lane2_clk``
  chain holds 41 flops, and patterns must be made again from the chain file
  of ``make eco3``. The two new flops of the ring are not scan flops either.

Release 3.2
-----------

Release 3.2 is release 3.1 with ECO 4, a metal-only change on its routed
database that uses five spares of the kit (TXGB specification, section
Changes after release). Its views come from ``make handoff-eco4`` in
``build/eco4/handoff``, with the same file names as release 3.1's. Ports,
pins, outline, clocks, modes, budgets, scan chains and every base layer are
release 3.1's. What differs:

* ``ring_rst_n`` alone no longer ends a configuration handshake under way.
  The core takes the value that the request carries, which can differ from
  the update register's reset values after the reset (TXGB interface,
  section Handshakes).
* The ring clears its request and load only while ``ring_rst_n`` and
  ``core_rst_n`` are asserted together on four or more ``ring_clk`` edges,
  and samples the ``core_rst_n`` pin through two spare flops on a leaf of
  its clock tree. The pin's path to them is bounded by one ``core_clk``
  period, as its path to the core's own synchronizer.
* The spare cells ``spare_g07_buf_1``, ``spare_g14_dff_1``,
  ``spare_g14_dff_2``, ``spare_g14_inv_2`` and ``spare_g14_nand2_1`` are in
  use. The two flops are not scan flops.

Release 3.3
-----------

Release 3.3 is release 3.2 with ECO 5, a metal-only change on its routed
database that uses nine more spares of the kit (TXGB specification, section
Changes after release). Its views come from ``make handoff-eco5`` in
``build/eco5/handoff``, with the same file names as release 3.2's. Ports,
pins, outline, clocks, modes, budgets, scan chains and every base layer are
release 3.2's. What differs:

* ``ring_clk`` may first run after ``core_rst_n`` has released. The core
  copies no unreset configuration data (TXGB interface, section Handshakes).
* ``ring_rst_n`` asserted just after ``core_rst_n`` releases no longer loses
  an update, whatever ``core_clk`` does.
* An update whose request has not risen when ``ring_rst_n`` is asserted, at
  most two ``ring_clk`` edges after its ``ring_update``, does not reach the
  core. Release 3.2 still delivered an update loaded on the reset's first
  edge.
* With ``test_mode`` high, where the reset synchronizers are bypassed, a
  ``core_rst_n`` pulse with ``core_clk`` stopped does not reset the core, and
  a ring that cleared its request then waits for the core's ``cfg_need``
  until the next core reset. ``test_mode`` is high only in scan test.
* The spare cells ``spare_g09_dff_1``, ``spare_g09_dff_2``,
  ``spare_g09_inv_2``, ``spare_g09_nand2_2``, ``spare_g14_inv_1``,
  ``spare_g14_nand2_2``, ``spare_g14_nand2_3``, ``spare_g14_nor2_2`` and
  ``spare_g14_oai21_2`` are in use. The two flops are not scan flops.

Known weaknesses
----------------

* The lane 0 and 1 windows pass by about 1 ps at SS and FF (r08). A small
  change in the block can fail them, and any rebuilt view must be checked
  against them again.
* The latency spread over clock phases is 1.996 ns against 2.0 ns (r08).
* The router draws the lane clock nets at plain width, without the wide-wire
  rule set.
* Every path through a register-file macro rests on its typical-only view.
* The timing model is pessimistic on ``ring_capture`` hold by up to 15.1 ps
  at SS, and cannot carry the lane clock's reconvergence credit, so the lane
  windows must be judged with flat timing (r13).
* The top's routes between the lane pins of a copy and the PHY add their own
  skew between each data bit and its forwarded clock. In the trial they cost
  0.9 ps at SS, more than the windows' margin (r13).
