r12: trial top with two copies of the block, from the hand-off views
===================================================================

The router top has one copy of the block for each of its two USB4 ports.
``make top-trial`` lays out ``txgb_pair`` (``trial/txgb_pair.v``) with two
copies, u_port0 and u_port1, from the hand-off views alone: the LEF abstract
for place and route, and the merged GDS for the final layout. We ran it three
times. The first run used the abstract of release 1.0, the second a first
notched abstract, and the third the abstract that the hand-off now writes.
Each run that decided something is below. Timing of the top is recorded
separately and was not part of these runs.

.. image:: img/r12_trial.png

The picture (``scripts/layout_picture.tcl`` on ``build/trial/txgb_pair.def``
of r12c) shows u_port0 above the channel and u_port1 below it, the copies'
M8 obstructions and M9 pins, the top's M9 straps, the transport pins on the
west edge, the lane pins on the east edge, the scan pins on the north and
south edges, and the shared pins at the west end of the channel.

Floorplan
---------

=================================  ==============================================
item                               value
=================================  ==============================================
die                                191.16 x 201.96 um
u_port1                            (10.80, 10.80), R0
u_port0                            (10.80, 106.38), MX
margins and channel                10.8 um each (one M9 pitch)
top pins                           790, of which 10 shared at the channel
power grid                         M8 and M9 straps, 1.6 um at 10.8 um pitch
supply joins                       62 M9 boxes, one on each copy supply pin
signal layers                      M2 to M7
=================================  ==============================================

u_port0 is mirrored about x so that the ring pins of both copies (north
edge of the block) face the channel. The ring from u_port0 to u_port1, the
ring controls and ``ring_clk`` then cross only the channel. The price is
``scan_en`` and ``test_mode``, which are held static in each mode, and whose
two routes go round a copy through the margins. Without the mirror the ring
and its controls would go round u_port0 as well. Both copies keep their west
edge toward the transport layer and their east edge toward the PHYs, which
rules out a mirror about y.

A port whose net meets one copy at a pin facing the die edge is placed
opposite that pin, on its layer, so every transport, lane and scan pin is
reached by a straight wire. The other ten ports (``core_clk``, ``ring_clk``,
``ring_rst_n``, ``ring_in``, ``ring_capture``, ``ring_shift``,
``ring_update``, ``ring_out``, ``scan_en``, ``test_mode``) stand on the west
edge at the channel. The pin plan is computed from the copies' pins in
``trial/floorplan.tcl``.

The top grid is made by the grid generator, which keeps its straps off the
copies and ends them 2 um short of the copies' M9 pins. Each supply pin is
therefore covered by a box of its net over the copy's full height, which
laps onto the straps in the margin and the channel.

r12a: abstract of release 1.0
-----------------------------

Inputs at ``0ca1b0b`` with ``TRIAL_LEF`` set to a copy of the release 1.0
abstract. The router closed with no violation and reached every pin, but
only by running 24 nm into the obstruction at each of the 800 pin landings.
That abstract closes M4 and M5 over the pins, and this router lets a pin's
wire into the obstruction of the pin's own block. The route check counts
every such wire, so the run fails there.

::

   router_violations 0
   signal_nets 791 pins 1590 unreached 0 open 0
   shorts 0
   into_obstruction u_port0 M4 367
   into_obstruction u_port0 M5 33
   into_obstruction u_port1 M4 367
   into_obstruction u_port1 M5 33
   FAIL 800 wires run into the copies' obstructions in all

The cause is the abstract. The hand-off now leaves a notch at each signal
pin on its own layer (commit ``17f5c79``), and the abstract's check in the
hand-off requires one (``96bfb57``). The release 1.0 abstract fails that
check::

   abstract FAIL pin core_clk lies under an obstruction on M4; pin core_rst_n
   lies under an obstruction on M4; pin lane01_clk lies under an obstruction
   on M4; 397 more pins under obstructions

r12b: notches of one pitch
--------------------------

Inputs at ``96bfb57``. The notch left one track pitch (48 nm) beside each
pin. The router then could not close, and left 1,601 violations after four
rounds, two at every pin landing::

   violation type: Metal Spacing
       srcs: net:port1_tl_data[0] inst:u_port1
       bbox = (10.8000, 23.9520) - (10.8840, 24.0000) on Layer M4

The router spaces a wire from an obstruction as from wide metal, which
takes 72 nm on M4 and M5. The extraction after it also refused the layout,
since the one short left joined ``ring_in`` and ``ring_between``. The notch
now reaches the layer's spacing to a wide shape on either side of the pin
(``c222db7``), and the check bounds the open area accordingly
(``a7594f0``).

r12c: abstract with the final notches
-------------------------------------

Inputs at ``a7594f0``, after ``make handoff``. Only the LEF changed among the
views. Both checks pass::

   drc          PASS
   route_check  PASS

The wiring is the same as in r12a, wire for wire, and now lies outside every
obstruction.

::

   router_violations 0
   signal_nets 791 pins 1590 unreached 0 open 0
   shorts 0
   wires_into_obstructions 0
   supply_pins 62 joined 62

The DRC deck ran on the top's own shapes, on every shape of the copies within
1.0 um of a copy's edge (taken whole, so that no cut edge reads as a fault),
and on M8, V8 and M9 over the whole die. The copies' interiors were not
checked. They are the released block, whose own sign-off ran the deck. The
80 markers found are all V5.M6.AUX.2, a class that the block's sign-off sets
aside. They lie at the top's single M5 to M6 vias, where routes turn in the
margins and the channel.

::

   rules 258
   rule V5.M6.AUX.2 80 set aside first at (10.08,9.344;10.104,9.376)
   markers_judged 80 beyond_set_aside 0

r12d: no M9 obstruction over the supply pins
--------------------------------------------

The abstract of r12c still carried the writer's M9 obstruction, and every one
of its 16 rectangles covered a ``VDD`` and a ``VSS`` pin. The trial joined the
pins anyway, since its M9 boxes overlap both, but an obstruction over a pin
tells a top that the pin cannot be reached. M9 holds the supply pins and
nothing else, so the hand-off now leaves the M9 obstruction out after
checking that every M9 shape of the grid lies inside a pin (commit
``02528de``), and the abstract's check fails on an M9 obstruction over a
supply pin (``de383c2``). On the r12c abstract it reads::

   abstract FAIL 16 M9 obstructions cover supply pins

``make handoff``, ``make top-trial`` and ``make check-model`` were run again at
``de383c2``. The routing and the DRC markers are those of r12c, and the model
agrees with flat timing within 1.7 ps at FF and the same 2.1 ps at SS::

   abstract: VDD and VSS pins on M9 and free, 400 signal pins free from the die edge on their layer ...
   drc          PASS
   route_check  PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12a (release 1.0 abstract)
     - r12b (48 nm notches)
     - r12c (72 nm notches)
   * - router violations
     - 0
     - 1,601
     - 0
   * - pin landings in an obstruction
     - 800
     - not checked (route failed)
     - 0
   * - unreached pins, opens, shorts
     - 0, 0, 0
     - not checked
     - 0, 0, 0
   * - supply pins joined
     - 62 of 62
     - not checked
     - 62 of 62
   * - DRC classes beyond those set aside
     - none (V5.M6.AUX.2 80)
     - not run
     - none (V5.M6.AUX.2 80)
   * - wire length, vias
     - 10,214 um, 25
     - not kept
     - 10,214 um, 25

Run times at eight threads: floorplan and grid under a second each,
global and detailed route about one second, GDS merge 3 s, the DRC deck
about 25 s. ``make top-trial`` took 31 to 37 s with every stage run.
``make handoff`` took 75 to 90 s to rebuild the views, and ``make
check-model`` passed on them (largest difference 2.1 ps, lane 0 at SS).

Checks seen to fail
-------------------

* The route check failed on r12a (wires into the obstruction), and on a
  copy of the r12a DEF with one net's wire removed and another's moved onto
  its track (4 unreached pins, 1 open net, 1 short).
* The DRC check failed on a copy of the merged GDS with an M2 line 10 nm
  wide and two M4 lines 10 nm apart added in the channel (M2.W.1 and M4.S.1
  beyond the classes set aside), and on a relative report path that left the
  deck without a marker file.
* The abstract's check failed on the release 1.0 abstract and on one with
  its central M4 obstruction removed.

Not done
--------

* Extraction of the placed top was refused for its 791 open nets, so the
  first SPEF is that of the routed top.
* The grid's drop at the top level was not analysed.
* No top-level buffers were added. The longest nets are ``scan_en`` (551 um)
  and ``test_mode`` (380 um), which go round the copies and are held static
  in each mode. ``core_clk`` and ``ring_clk`` have 108 and 101 um.
