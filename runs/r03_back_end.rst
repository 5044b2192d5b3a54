r03: clock trees, routing, ECO and the first full sign-off
==========================================================

The placed design of r02 went through the clock-tree, route, ECO and GDS
stages (``make final``, inputs at commit ``78ccf07``) and then through the
whole sign-off (``signoff run signoff/txgb.toml``).

.. image:: img/r03_routed.png

Clock trees and lane windows
----------------------------

The first tree hung every lane register on one leaf net. After routing the
bits of a lane spread by about 5 ps along the 23 um leaf wire, and the lane
windows missed: SS hold -2.5 ps and FF setup -3.4 ps. The window is only
±50 ps less 60 ps of setup uncertainty, so a few ps decide it. The registers
now stand in the row of their own pins, each with the inverter that the
inverted-only scan flop needs, in groups of ten on a lane driver that also
feeds the forwarded-clock chain. The spread fell under 1 ps.

The windows are bound at both corners at once: the clock chain and the
registers' clock-to-output scale alike from SS to FF, but wire does not. The
ECO stage therefore balances each lane on the extracted wires at SS, TT and
FF, by swapping threshold flavours of the chain cells in fixed slots. The
flow's timer read about 1 ps more pessimistic on setup and 1 to 2 ps more
optimistic on hold than sign-off's, so the balance aims 1.4 ps inside the
window. This is a weak point: lanes 0 and 1 pass by under 1 ps, and a small
change upstream can fail them again.

One detour cost a run: chain nets named like instances could not be
annotated by sign-off's extraction, and it read -16 ps where the flow read
+0.5 ps. The nets were renamed.

First full sign-off
-------------------

The first full run on this layout gave::

   FAIL  structure    3 of 6 items passed
         fail loop: 1 combinational loops not listed ... (_32907_)
         fail undriven: 152 undriven nets and pins ... hold3757.A ...
         fail drivers: 153 nets with drivers that can fight ... lane01_rst_n ...
   FAIL  equiv        4 of 7 items passed
         fail outputs: 1 of 229 outputs differ from the synthesised netlist: ring_out
   FAIL  rtl          4 of 7 items passed
   ERROR record       runs/signoff.csv has no row for txgb
   SIGNOFF FAIL txgb (not signed off): 24 passed; failed: equiv, rtl, structure, record; open: mutants

Every other check passed, slack at SS, TT and FF in both modes among them.
The cause was in the clock-tree stage's port buffers. Each buffered port was
moved onto a new net, and the port's own name stayed on the net beyond the
buffer. The DEF is legal that way, but a netlist written from it joins the
port to the far net: the port and the buffer then drive one net, the buffer's
input net has no driver, and ``ring_out`` loops back into the ring. Our own
equivalence run had passed, because the flow's netlist writer renames the
colliding net. The ECO stage now gives each port's net the port's name back
before it writes its results; a rerun of structure, equiv, rtl and routing on
the new DEF passed all four.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (one leaf net a lane)
     - final
   * - lane 0/1 window at SS, setup / hold
     - -0.6 / -2.5 ps
     - +0.58 / +0.94 ps (sign-off)
   * - lane 0/1 window at FF, setup
     - -3.4 ps
     - +0.66 ps (sign-off)
   * - structure faults
     - 306 (port nets)
     - 0

Stage run times at 8 threads: floorplan to placement about 8 s, clock tree
128 s, route 59 s, ECO 98 to 115 s, GDS 7 s. The router reported no DRC
marker. Global route converged with 7 tracks of overflow against the derated
capacity and none against the real track count, the fullest spot about 104%
at the corner of lane 2's FIFO macro.
