TXGB design review
==================

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. Each worked concrete cases through it.
A second review of the plan added cases C1 to C3. Every finding below held for
the plan, and the fix is in the specification. Case C4 was found later by a
bench model of late synchronizer decisions, and cases T1 to T6 are gaps in the
bench that surviving mutants showed, with no fault behind them. The last column names the
testbench run or report that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Whole blocks dealt to lane k mod L leave some lane 0 words without a
       block start (two-lane, frame 0: words 2, 5 and 7), so a transfer that
       just misses one block waits a whole extra word. Latency spread 1.9 lane
       cycles against 1.
     - serious
     - Every slot is cut into equal slices across the lanes, parity travels in
       four 24-bit pieces in the next frame, so every lane 0 word holds a slot
       start, and the framer admits each transfer at a fixed lane 0 word past
       the read count seen at arrival.
     - bench run ``latency`` (three-lane and two-lane distributions over
       random clock phases, two seeds)
   * - R2
     - With lane 2's clock 100 ppm slow and fixed shares, lanes 0 and 1 drain
       4 bits/us faster than they fill and send unwritten words after about
       80 us.
     - serious
     - One frequency reference for both PHYs as an integration requirement.
       A lane drives a word only when the synchronized write pointer shows it
       written, and reports an underrun. The core also takes an occupancy of
       48 words as an overflow. Either restarts the link.
     - bench run ``ppm``
   * - R3
     - Lane 2's clock stops before lane 2 sees its run flag fall, so it keeps
       read pointer 37 into the next three-lane start, reads stale words, and
       stalls lanes 0 and 1.
     - serious
     - Separate run flags for lanes 0 and 1 and for lane 2. A lane with its
       flag low clears its pointer and reports stopped. A link starts only
       when every active lane is out of reset and stopped. ``lane2_rst_n`` is
       held while ``lane2_clk`` is gated.
     - bench run ``modes``
   * - R4
     - A 10 ns core reset resets the configuration copy, which only moves on
       the next ring update, so the link never restarts. After a ring reset
       alone, a capture shows defaults, and a read-modify-write clears the
       enable.
     - serious
     - The core asks for a fresh copy when ``core_rst_n`` releases. Capture
       shows both the update register and the applied configuration.
     - bench run ``resets``
   * - R5
     - The 256 initial credit pulses collide with credits for entries read in
       the meantime, so credits are lost or, with a sender that keeps its
       count through reset, 356 credits exist for 256 entries.
     - minor
     - One counter of credits owed (256 at reset, plus one per entry read,
       minus one per pulse). The sender clears its count on ``core_rst_n``.
     - bench run ``credit``
   * - R6
     - A forwarded clock made as data through a mux earns no common-path
       credit, and 5% derates on 500 ps of unshared path use the whole
       ±50 ps window.
     - minor
     - The forwarded clock is a clock path through a clock cell, split from
       the output registers' clock within about 100 ps of the pins.
     - per-lane output skew report at SS and FF, and the port budgets of the
       lane data ports in sign-off
   * - R7
     - Latency was counted to the launch edge, while the requirement counts to
       the pin, about 0.5 ns later at SS.
     - minor
     - The end point is the lane 0 pin, and the budget has a row for clock
       insertion, clock-to-output and wire.
     - latency report: bench figures plus the extracted pin delay at SS
   * - C1
     - Separate run flags for lanes 0 and 1, each with its own synchronizer,
       can start the two lanes one lane cycle apart (2.0 ns of skew against
       200 ps), and static timing cannot see it.
     - serious
     - Lanes 0 and 1 share one run flag, synchronized once into
       ``lane01_clk``, which starts and stops both read pointers.
     - every bench run: the scoreboard requires lanes 0 and 1 to carry slices
       of the same slots on the same edge
   * - C2
     - A restart after a lane reset or an underrun applies a mode written in
       advance, so a two-lane link with lane 2 held in reset becomes a
       three-lane start that never happens.
     - serious
     - A restart reuses the applied mode and seed. New values load only at a
       fresh start, after ``link_enable`` was cleared or after ``core_rst_n``.
     - bench run ``modes`` (mode written while running, then a lane
       reset)
   * - C3
     - Clearing ``link_enable`` had no defined stop. Dropping the run flags at
       once loses about ten blocks whose credits were already returned, and
       stopping at a frame end loses that frame's parity.
     - serious
     - An orderly stop: end admission, finish the frame with idle blocks,
       send slots 0 to 3 of the next frame, seal each lane's last word with
       zeros, drain, then lower the run flags. Unread ingress entries stay.
     - bench run ``stop``
   * - C4
     - A synchronizer that resolves one destination cycle late shows the lane
       0 read count or the write pointer a cycle later. Lane 2 then underran
       30 ns after each three-lane start with one word of margin, and the
       admission target moved a whole word for one arrival edge, spreading
       the latency by up to 2.89 ns against 2.0.
     - serious
     - ``LEAD_WORDS`` 10 and ``ADMIT_WORDS`` 12 give every FIFO one more word.
       The link tracks the phase of the lane 0 reads and flags a read that
       is due but not yet seen, and the admission target adds it in.
     - latency check (``make check-latency``): latency runs built with late
       decisions at seeds 1 to 3 in both modes, r05. Bench test ``drift``
       (second test of run ``two_lane``) for a slow drift, r10
   * - T1
     - No run took the lane FIFOs away from the fill that pacing holds, so a
       fault in lane 1's written check or read pointer went unseen.
     - test gap
     - None needed in the design. Lanes 0 and 1 start late against a full
       ingress buffer, their clock pauses twice in a stream, and short lane
       resets fall while the core writes. Lane 1 still never exceeds 10
       words, so the faults stay out of reach (r06).
     - bench run ``fill``
   * - T2
     - No three-lane orderly stop checked that lane 2 shows only written
       words and then zeros.
     - test gap
     - None needed in the design.
     - bench run ``fill`` (three stops in three-lane operation)
   * - T3
     - No run checked when a capture shows a ring update, or that the applied
       configuration is fetched again after a core reset.
     - test gap
     - None needed in the design. The interface bounds the handshakes only
       from above, so a faster handshake stays legal.
     - bench run ``ring``
   * - T4
     - No run stopped ``core_clk`` or ``ring_clk``, or ran ``core_clk``
       slower than ``ring_clk``, while a handshake was under way. A
       configuration request that falls before its acknowledge, a load that
       does not wait for the acknowledge to fall, and a status request that
       drops early all went unseen.
     - test gap
     - None needed in the design. The specification states what each
       handshake promises with either clock stopped or slow, including when
       a capture after a ``ring_clk`` stop may first show a newer snapshot.
     - bench test ``handshake``, the second test of run ``ring`` (r10)
   * - T5
     - No run drifted the lane clocks against ``core_clk``, so the read-phase
       tracker's run of late sightings never reached its limit.
     - test gap
     - None needed in the design.
     - bench test ``drift``, the second test of run ``two_lane``: lanes 100
       ppm slow and fast, in both modes, with latency and data checked
       throughout (r10)
   * - T6
     - No run ended streams in every phase of the lane words or stopped the
       link while a lane reset restarted it, and the causes given for lane
       1's surviving faults left out the drain tail.
     - test gap
     - None needed in the design. Lanes 0 and 1 always hold equal counts, so
       lane 0's written flag masks lane 1's at the tail (r11).
     - bench run ``stop`` (tail cases)

ECO 1
-----

The change that makes ``credit_errors`` stop at ``16'hFFFF`` (TXGB
specification, section Changes after release) was given, with the
specification alone, to a reviewer who had no part in it, to read against the
released RTL. The reviewer worked each case in a bench of their own, which
passed the patched RTL over 77,505 drops and resets of every domain and failed
the released RTL at the 65,536th drop. The RTL line was found correct. The
findings below are in the specification or the ECO's bench, and E4 is a limit
of both releases that ECO 1 does not change. E5 came from writing the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No bench run made more than 65,535 drops, so the ECO's bench passed
       the wrapping count of release 1.1 as well as the patched one, and its
       final field check compared the count with the drops uncapped.
     - serious
     - Bench test ``saturate`` reads the count at 65,534, 65,535, 65,536 and
       65,540 drops and after 3,000 more, through a ring reset, a drain and a
       core reset, and the final check caps the count at ``16'hFFFF``.
     - bench test ``saturate``, the second test of run ``credit``; sign-off's
       fault ``eco1_counter_wraps``, where it fails on release 1.1's count
   * - E2
     - The interface did not say what a capture shows while ``core_rst_n`` is
       asserted or before the first snapshot after it. With the count at
       ``16'hFFFF``, a capture 8.5 ns after the release still reads
       ``16'hFFFF`` while the core holds ``16'h003A``.
     - minor
     - Interface, section Credit errors in ECO 1: such a capture shows the
       count from before the reset, until the first snapshot about 52 core
       cycles plus three ring cycles after the reset ends.
     - bench test ``saturate`` reads 0 one snapshot age after the reset. A
       capture inside the stale window is not tested.
   * - E3
     - After ``ring_rst_n`` alone, the Handshakes table said that bits 49:25
       show the core's copy at once. They show reset values until the next
       snapshot, so a capture two ring cycles after the release reads 0 while
       the core holds ``16'hFFFF``.
     - minor
     - Interface, section Handshakes: bits 169:25 read their reset values
       until the next snapshot arrives, within about 10 ring cycles.
     - bench test ``saturate`` reads ``16'hFFFF`` one snapshot age after a
       ring reset. A capture inside the reset-value window is not tested.
   * - E4
     - A status handshake cut short by ``core_rst_n`` while ``ring_clk`` is
       stopped, or slower than about 38 MHz, lets the ring take the snapshot
       while the core loads a new one, because the core's 48-cycle reset wait
       assumes that the ring has answered by then. Release 1.1 has the same
       fault.
     - minor
     - None in ECO 1, which covers ``credit_errors`` alone. At the specified
       100 MHz ``ring_clk`` the fault cannot occur. ECO 2 (release 1.4)
       fixes it: the first load after the reset also waits for a
       configuration copy that began after the reset.
     - the status-handshake bench of ECO 2, with ``ring_clk`` stopped and
       slow, which fails on releases 1.2 and 1.3; sign-off's fault
       ``eco2_status_early``
   * - E5
     - The specification left it implied that a dropped transfer returns no
       credit, and did not say that one snapshot takes all its fields on one
       edge.
     - minor
     - Both stated in the interface.
     - bench test ``saturate`` checks that no credit returns while transfers
       are dropped and that the other counters stand still

ECO 2
-----

The change that makes the first status load after ``core_rst_n`` wait for a
configuration copy (TXGB interface, section Status after a core reset in ECO
2) was given, with the specification and the RTL patch alone, to a reviewer
who had no part in it. The reviewer worked the handshakes in a small event
model of the interface text, over core periods of 1 to 4 ns, ring periods of
10 to 100 ns, reset widths and ring updates before and after the reset. The
findings were then run on the RTL in the status-handshake bench, which was
written from the specification by someone other than the RTL's author. E9
came from writing that bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E6
     - A ring update two edges before ``core_rst_n`` leaves the configuration
       request, and the core's acknowledge, in flight across the reset. If
       the core took a copy from that request, the copy would end one ring
       edge before the ring samples the cut status request, and the reviewer's
       model tore a capture at ring periods of 27 to 46 ns. The interface did
       not say what the core does with such a request, and the ECO's argument
       rested on it.
     - minor
     - None in the RTL, which acknowledges a request already high after the
       reset without a copy and keeps asking. Interface, section Handshakes,
       now states that rule, and the argument in section Status after a core
       reset in ECO 2 and the patch comment use it.
     - handshake bench runs ``update_slow``, ``update_gated`` and
       ``update_gated_slow_core``: 495 trials, none torn. A copy of the RTL
       that takes the stale copy fails all three.
   * - E7
     - The interface, section Credit errors in ECO 1, still said that the
       first snapshot after ``core_rst_n`` is loaded when the 48-cycle wait
       ends.
     - minor
     - The sentence names releases 1.2 and 1.3, and points to the ECO 2
       section for release 1.4.
     - handshake bench run ``nominal10`` measures the first new snapshot at
       the ring 11.8 to 13.5 ring cycles after the reset ends
   * - E8
     - The ECO 2 table said that with ``ring_clk`` stopped for good releases
       1.2 and 1.3 load snapshots. They load one and hold it.
     - minor
     - Table row corrected.
     - text only
   * - E9
     - In releases 1.2 and 1.3 a cut request can leave the status handshake
       one request out of step after ``ring_clk`` runs again. The ring then
       answers each request on the first edge after it rises, from the value
       its synchronizer still holds, until a ring reset.
     - minor
     - ECO 2 removes it: the bench counts such early answers, 2,721 in run
       ``stopped1`` on release 1.2 and none on release 1.4.
     - counted by the bench, not checked as a failure (open)

The reviewer also asked whether ``wait_done`` stays high. It does not: it
falls for 16 or 12 core cycles at each link start and stop. ``status_open``
holds once set, so one cycle with all three terms true is enough, and every
trial of the handshake bench sees snapshots resume after the reset.


Compact floorplan (release 2.0)
-------------------------------

The specification with its new section, Compact floorplan (release 2.0), was
given alone to a reviewer who had no part in it. The reviewer worked area and
pins against the outline, routing demand across five cuts through the narrowed
channels, the lane windows and the latency, and the static drop. Cuts through
the east bank column, the bank channel, the FIFO columns and the gap between
the lane FIFOs came to between 9% and 40% of their tracks, and the lane
windows and latency derivations were found to hold. The section was written
after three placement trials of the outline (r20), which fixed the channel
width, and not before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Ten of the fifteen grid centres of the spare-cell kit fall on a macro
       keep-out and move aside, which leaves 42 um between centres over the
       bank channel and between the outer FIFO columns. Row points there lie
       24.6 um from the nearest centre, and with a group's own spread the
       reviewer estimated about 28 um against the 25 um limit. The reviewer
       proposed six columns of groups.
     - serious
     - None. The distance is measured to each group's placed box, which
       reaches toward those points, and the floorplan stage samples every row
       each micron and fails above 25 um. It measured 22.64 um (r20), so the
       grid of five columns stays. The margin is 2.4 um.
     - the floorplan stage's coverage line (r20, r21)
   * - P2
     - The budget gave "up to 47 um" from the FIFO macro pins to the output
       registers, which holds for lanes 0 and 1 only. Lane 2's FIFO stands in
       the westmost column, about 70 um from its output registers.
     - minor
     - The budget table gives lane 2 its own row, about 70 um against about
       83 um in release 1.4, on a 1.6 ns lane cycle.
     - sign-off's slack at SS for ``lane2_clk`` (r21)
   * - P3
     - The section said the current per strap rises by about 14%, while the
       current density over the rows rises by about 22%, and a default-activity
       estimate scaled by that would approach 3% on VSS. The section did not
       say at which activity the limit is checked.
     - minor
     - The section states that sign-off checks the 3% on the bench's workload
       with 3 mW a macro, expects about 1.2%, and gives both placement
       estimates from the same script as a comparison only.
     - sign-off's ir check (r21)
   * - P4
     - The reviewer held that 19.4 um channels would leave 23.3 um between the
       east bank column and lane 2's FIFO, enough for a tapped row, so the
       reason given for 15.4 um channels would not hold.
     - minor
     - None for the width. The trial floorplan with 19.4 um channels put the
       bank column's east edge at 58.04 um and lane 2's FIFO at 72.58 um,
       14.5 um apart, and its rows there were dropped. The section now gives
       those figures, and that 31.0 um of the 35.3 um middle region holds
       rows.
     - trial T1 of r20

Clock gating (release 2.1)
--------------------------

The specification with its new section, Clock gating (release 2.1), was
given alone to a reviewer who had no part in it. The reviewer worked the
enable budgets at SS, glitches at the latch, each mode change with the first
cycle after each reset, reads and writes at pointer wraps, a read and a write
to one bank pair in one cycle, the queue's shift and fill in one cycle, the
staging register's two-word write and the snapshot load, and recomputed the
saving against the 70.0 mW goal (about 51.5 mW). These held, apart from the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - After an underrun restart or ``core_rst_n`` the slots in flight are
       cleared, ``slice_valid`` stays low and every staging gate stays shut,
       so a staging word that the restart should clear keeps its old bits.
       The table's "fill word i - 1" never opens word 0.
     - serious
     - None for the design. The staging words have no clear in release 2.0:
       a restart resets only the fill offset and fill word, and a word entered
       at offset zero is overwritten. The section now says that no gated group
       has a clear or a reset, and writes the neighbour as (i + 3) mod 4, as
       the RTL has it.
     - the locked bench's resets and stop runs on release 2.1, and the gating
       bench's "every access gets its edge" on the same runs
   * - G2
     - The budgets took the clock lead against the gate's own flops and left
       out the skew to the launching flops, so the worst case is 790 ps for a
       macro gate and 720 ps for a logic gate, not 870 and 800. Hold at a gate
       is not met by construction: a FIFO write enable is a bare register
       output and may change before the latch closes at FF.
     - minor
     - The budgets now take 80 ps of skew. The flow repairs hold at the gates'
       enables as at any flop, and the gate check reports every gate's setup
       and hold slack at SS and FF.
     - the gate check at SS and FF, and sign-off's timing
   * - G3
     - With the test enable on ``test_mode``, every gate is open in capture,
       so a stuck-at fault on an enable, its decode or the latch cannot be
       seen by scan. A control store group whose enable is stuck at 0 keeps
       stale entries and passes scan.
     - minor
     - Every gate's test enable is on ``scan_en``, lane 2's gate included, so
       each gate follows its enable in capture. The scan check checks that
       each test enable leads to ``scan_en``.
     - the scan check on release 2.1's final netlist
   * - G4
     - A bench that checks a gate's edges against its own enable net cannot
       see an enable that is wider than the load condition.
     - minor
     - The gating bench checks each gated pin against the group's load
       condition (the macro's ``wen_in`` or ``ren_in``, or the group's write
       condition) and reports each gate's duty. A hand mutant with one gate's
       enable held open is caught by it.
     - the gating bench and its two hand mutants
   * - G5
     - The FIFO read clocks cost 4 x 1.42 + 1.78 = 7.46 mW, not 7.1 mW, and
       the RS encoder's gate would save about 0.17 mW with its branch, not
       0.12 mW.
     - minor
     - Both figures are corrected. Neither changes a decision.
     - the section's tables

Single-port banks (release 3.0)
-------------------------------

The plan's own review of the derivative found S1 to S4. The specification
with its new section, Single-port banks (release 3.0), was then given with
the requirements alone to a reviewer who had no part in it. The reviewer
worked every phase of reads against writes at the link's full rate with
reads at 86%, 57% and stopped, a credit-error drop, the buffer full, each
reset alone (``core_rst_n`` with a write held among them), link stop and
restart and two-lane operation, and found the holding register's proof to
hold. The macro table, the read stages, the multiplexer and enable budgets,
the scan enable and the power per bank (0.129 mW of leakage and 2.69 pJ at a
duty of 0.24, 0.78 mW) were recomputed and held. The findings are V1 to V7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan put the SRAM's 138 signal pins on a short side. They lie on
       M4 along the 21.6 um side at x = 0. Turned R90 to stack four banks in
       one column, the pin edge faces the next bank, where horizontal M4
       cannot reach it, and four upright banks (86.4 um) exceed the core.
     - serious
     - Every bank stands upright with its pins toward the logic, in two
       columns of two: the east column MY with its pins east, and the west
       column R0 with its pins west toward the input register, back to back
       with the east one. The rows to lane 2's FIFO are 32.5 um wide.
     - the level's floorplan check (pin sides, orientation, keep-outs), its
       first placement and global route, and the congestion map of the
       channel (r25)
   * - S2
     - The SRAM's Liberty area (344.0 um2) was taken for its footprint
       (361.2 um2), so the placed blockage grows by 321 um2, not 275 um2.
     - minor
     - The outline comes from the synthesized area and the placed density
       from the footprints, both given in the section.
     - the section's outline derivation and the floorplan check's
       utilization figure, 60.6% with the footprints (r25)
   * - S3
     - With ``rd_ptr`` 5, ``wr_ptr`` 9 and nothing reserved in shift, pair 1's
       read enable is 1, and with ``ce_in`` on the gate's enable the banks
       take an access at a random address on every shift edge.
     - minor
     - ``ce_in`` is the gate's enable while ``scan_en`` is low and is low in
       shift. ``hold_valid`` clears on a drain and on ``core_rst_n`` and is
       not behind the holding register's gate.
     - the scan shift simulation's check that no bank ``ce_in`` rises while
       ``scan_en`` is high, seen to fail on a hand mutant without that term,
       and the bank bench's directed run, which resets the core while a
       write is held
   * - S4
     - 51.83 mW plus 5% is 54.42 mW, and the limit said 54.5 mW.
     - minor
     - The locked ceiling is 54.4 mW.
     - sign-off's power check
   * - V1
     - The requirements give 52% utilization, and at 52% the outline would
       be 174.0 x 87.0 um (15,133 um2), over the 13,900 um2 ceiling.
     - serious
     - None. The 52% fixed release 1.1's outline. The derivatives from
       release 2.0 on are held to 60% by the measure that fixed it, as their
       locked limits state, and the section now says so.
     - the floorplan check's frozen outline and utilization
   * - V2
     - With the bank gates as sinks, a macro clock arrives late by the gate's
       30 to 70 ps, while its address and data change about 60 ps after the
       registers' edge at FF, so 292 macro inputs could miss hold by 30 to
       75 ps and need 600 to 1,450 hold cells.
     - serious
     - The tree takes each macro gate as a sink with the time behind it and
       starts it early by that much, and hold repair covers any remainder.
       The cell area estimate takes about 50 um2 of hold cells more.
     - the clock tree stage's hold report at FF and sign-off's hold check at
       FF (r25)
   * - V3
     - The die is 2.7% longer, not 2.3%, the west bank column's 272 nets now
       cross a macro 16.72 um wide (about 2,270 um more), and clock wire was
       taken off a figure that counts it, so the expected wire is about
       231,300 um against a goal of 232,560 um.
     - minor
     - The estimate is 231,500 um and the goal 236,130 um, written before
       the level's first sign-off run.
     - sign-off's wire figure and the level's goal (r25)
   * - V4
     - The holding registers' load duty of 0.03 holds only for independent
       traffic. With a write and a read in every cycle an even number of
       entries apart, a register loads in every cycle.
     - minor
     - The power table gives the range. The total stays under 54.4 mW.
     - sign-off's power check on the workload
   * - V5
     - By the proof, one pair loads only while the other drains, so one
       shared holding register would do, and the second costs 135 flops
       (about 49 um2) and a gate.
     - minor
     - None. A shared register needs a pair select on its load and in front
       of both pairs' macro inputs, one more multiplexer level on the
       macros' setup paths for about 1% of the cell area, and each pair's
       register keeps the two pairs' paths apart.
     - the bank bench's checks of every drain
   * - V6
     - The new hazards have no test, while the section says the locked bench
       runs unchanged: a core reset with a write held, a credit drop right
       after a load, a lane reset with a write held, full rate at an even and
       an odd distance, and the ten phases that cannot occur.
     - minor
     - The bank bench runs beside every run of the locked bench and in a
       directed run of its own, asserts the ten phases that cannot occur and
       reports the phases hit.
     - the bank bench and its hand mutants (r25)
   * - V7
     - The section gave the channel to lane 2's FIFO as about 18 um without
       its place, and left the gap between the bank columns out, through
       which alone the west column's pins are reached.
     - minor
     - The section gives both from the frozen outline. With both columns
       facing east they stood 15.68 um apart with 18.3 um of rows to lane
       2's FIFO, and the first layout took 6.8% more wire length than release
       2.1. The west column now faces west, back to back with the east one,
       which leaves 32.5 um of rows.
     - the floorplan report and the congestion map (r25)

Ring handshake around resets (releases 3.2 and 3.3)
---------------------------------------------------

ECO 4 (release 3.2) and ECO 5 (release 3.3) change when the ring's
configuration handshake may drop a request without the core's acknowledge.
Each change was given, with the sources, the interface notes and the faults
that it meant to mend, to a reviewer who had no part in it. The reviewers
worked each reset alone and both together in every order, pulses and edges
near a clock edge, ``core_clk`` stopped at each point of the handshake,
``ring_clk`` stopped or starting late, power-up from random flop states and
an update in the first ring cycle after each reset, first by hand and then
in benches of their own with random timing. The review of release 3.2 found
H1 and H2, and that of ECO 5's first form H3 to H5. ECO 5 as released mends
H1 to H3 and keeps H4 and H5 with the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``ring_clk`` first runs after ``core_rst_n`` has released. The
       ring's load flag powers up high and is not cleared, because the ring
       does not see the core in reset, so the request rises during the
       ring's reset and the core copies the unreset data (34 of 1,000 random
       power-ups on release 3.2, none on 3.1).
     - serious
     - ECO 5: the load flag is cleared by the ring's reset and no request
       rises during it.
     - the power-up bench (``make eco5-powerup``) and its fault
       ``eco5_load_in_reset``
   * - H2
     - ``ring_rst_n`` falls within two ring edges after ``core_rst_n``
       releases. The ring still sees the core in reset and drops a request
       that the core has taken as fresh, and with ``core_clk`` stopped before
       the copy the late acknowledge ends the next request (81 of 20,000
       random trials on release 3.2).
     - serious
     - ECO 5: a request is dropped only if it rose no later than the ring
       edge on which the synchronizer sampled ``core_rst_n`` low.
     - bench test ``ring_reset_after_core_reset`` and the power-up bench,
       with the fault ``eco5_young_request_cut``
   * - H3
     - A request that the core met first in its reset is dropped as H2's
       fix allows, but the core's synchronizer holds it with ``core_clk``
       stopped. Once the clock runs, the stale acknowledge ends the ring's
       next request, and a core slower than ``ring_clk`` then copies a
       request that the ring has already dropped, whose acknowledge ends the
       request after it. The update is lost (14 of 16,040 trials on release
       3.2, 3 on ECO 5's first form).
     - serious
     - ECO 5: after a drop the ring loads a pending update only on the
       core's ``cfg_need``, and the core raises ``cfg_need`` only once its
       synchronizer has shown the request low. 0 of 16,040 in the
       reviewer's bench.
     - bench test ``ring_clear_late_ack`` with the faults
       ``eco5_load_after_clear`` and ``eco5_need_while_stale``
   * - H4
     - An update on one of the two ring edges before ``ring_rst_n`` no longer
       reaches the core. Release 3.2 raised the request of a load on the
       reset's first edge.
     - minor
     - None. On the ring's first edge of reset such a load cannot be told
       from H1's power-up state. The interface notes give the outcome.
     - the reviewer's directed case; the interface notes
   * - H5
     - In a four-state simulation ``cfg_req`` stays unknown when both
       resets are seen together on only two ring edges after the ring's
       reset synchronizer first clears, where release 3.2 cleared it (122
       against 71 of 400 power-ups with ``ring_rst_n`` asserted late).
     - minor
     - None. Taking the ring's reset into the age flop as it is sampled,
       not one edge later, removes the unknown but lets a reset that is
       asserted at a ring edge split the raise from the age, and a young
       request that the core took could then be dropped, after which no
       pending update would load until the next core reset. The integration
       notes ask for four edges of both resets.
     - the four-state reset check (``make eco5-reports``), which runs both
       resets over more edges
