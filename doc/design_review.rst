Capua-MC design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan added R1 to
R5, and an independent review of the frozen RTL added R6. The 170 MHz
grade changed the clock plan (the macros' capture registers on their macro
taps), and an independent review of that change added G1 to G7. Faults
found later against the requirements and the interface notes are F1 to F10
(Faults found after the 170 MHz layout). Each row gives
the failing case, its severity, what changed and the test or run that
covers it. Whether a covering run has passed is recorded under
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A fold of eight sheets makes every surface cube of the z=1 slice ask
       for its two z=0 face edges, 520 requests in 136 beats, so a block
       takes at least 4,880 cycles against a goal of 4,545.
     - serious
     - Each face edge is requested at most once a slice, with a reply cache
       for edges that two cubes of a slice share. Cubes with replies out wait
       in a buffer so that the emit lanes keep working. The rate condition
       (about one new face edge a beat) is stated in the plan.
     - ``workload`` run (``bench_block_cycles`` goal), ``face_heavy`` run
       (``face_block_cycles``)
   * - D2
     - With the reply taken at cycle 0, a 5-triangle cube that is emitted
       only after its reply puts its last triangle out at cycle 8 or 9.
     - serious
     - Triangles are built and parked while the cube waits. The reply
       reaches the triangle output register through one register, and
       completed triangles go ahead of the lanes' triangles.
     - RTL assertion in the lookup unit, port check in the testbench, with
       5-triangle face cubes in ``face_heavy``
   * - D3
     - Cube (6,1,1) in lane 0 at beat 141 needs voxel 39 (lane 7, 137 beats
       back), but a read at b-136 rotated by one lane gives voxel 47. The
       x-edge owned by (x, y-1, z-1) is 140 or 141 beats back.
     - serious
     - The slice store and each cache bank keep their previous read word for
       lane 0, and the cache reads pass a 4 and 5 beat delay line for that
       field.
     - every run's scoreboard, which checks each triangle in every lane
   * - D4
     - At eight crossings a beat a surface gives about sixteen triangles a
       beat, so a workload that saturates crossings takes about 18,000 cycles
       a block.
     - moderate
     - The workload is triangle-bound, at 3.3 triangles and 1.6 crossings a
       beat. Four triangles a beat would fill the 384-bit triangle port in
       every cycle and leave no room for the rate. The dense run exercises the
       divider lanes' peak.
     - ``workload`` FIGURE lines for triangles and crossings a beat,
       ``dense`` run
   * - D5
     - With 16 requests outstanding and a slow responder, a ``rst_n`` pulse
       leaves stale replies that the first request after reset receives.
     - serious
     - The responder and the stream partners are reset with ``rst_n``, as
       the plan and the interface notes state.
     - ``reset_core`` run with 16 lookups outstanding
   * - D6
     - A ``rst_reg_n`` pulse in mid-block tears the vertex base that the
       emit lanes add, and a posted table write acknowledged while the core
       enters reset is lost.
     - serious
     - The core keeps its own configuration copy, taken through a handshake
       and reset only by ``rst_n``. Table writes cross an asynchronous FIFO,
       ``reg_ack`` is withheld while the core is in reset, and the sticky
       ``DROPPED`` bit records a write that ``rst_n`` drops (``rst_reg_n``
       clears it).
     - ``reset_reg`` and ``reset_core`` runs, each with an access in the
       first cycle after release
   * - D7
     - Cube (1,32,32) waits 200 cycles on a held request ready while cubes of
       the next block emit first, which breaks a block order of triangles.
     - moderate
     - No order is promised. Triangles carry global indices and are compared
       as a multiset.
     - ``face_heavy`` run with held request ready
   * - D8
     - A mostly idle table load ahead of the stream brings the average power
       to about 0.85 of streaming power, so the drop would be judged low.
     - serious
     - The workload prints FIGURE lines at the end of the table load and of
       the stream, and the sign-off power window lies between them. Table
       writes are posted.
     - sign-off ``power`` and ``ir`` on the windowed workload
   * - D9
     - The power estimate left out about 115 mW of clock network, and the
       stock grid (2.2 um straps at 75.6 um) drops about 4%.
     - serious
     - The grid is sized for 0.43 W, starting from 10 um TopMetal straps at
       75.6 um with full via arrays.
     - sign-off ``ir`` per rail and the project's clock-cell drop script
   * - D10
     - SRAM write-data hold is 1.03 to 1.07 ns at slow and 0.40 ns at fast,
       so about 1,250 macro input pins miss hold with an early macro clock.
     - moderate
     - One delay cell per macro address and data pin is budgeted in the
       channels. The early macro clock stays for the read path.
     - sign-off hold slack at slow and fast, skew script (macro offset)
   * - D11
     - The middle strip holds about 38k cells in 1.52 mm2, about 80% after
       the tree and repair.
     - moderate
     - The register block and BIST controller move to the south band under
       column A. No strip may pass about 60% placed density.
     - floorplan check at placement (density of each strip)
   * - D12
     - ``cells = 200000`` lets up to 300,000 synthesized cells through the
       size check, while sign-off fits about 150,000 on this machine.
     - serious
     - Not changed. The limit is a ceiling. ``LANES`` is set at the first
       synthesis and taken below 4 only if synthesis passes 150,000.
     - first synthesis cell count in the runs table
   * - D13
     - At ``LANES`` = 4 a block takes about 8,990 cycles, which the goal of
       4,545 fails, and skew, insertion delay and utilization have no limit.
     - moderate
     - The goal is restated if ``LANES`` goes below 8. Skew, insertion and
       utilization are measured by the project's own scripts.
     - clock and utilization scripts in the sign-off run
   * - R1
     - A cube's reply returns while the cube is still in the queue behind a
       low ``triangle_ready``. The reply cache drops the row before the cube
       is emitted, so its reply is lost.
     - serious
     - Face edges are walked as cubes leave the queue, in cube order, so the
       reply cache's rows advance with the cubes that use them. A reply is
       taken only when the cube that asked for it has parked its triangles,
       and an emit lane keeps the last 16 replies in a table of its own.
     - ``face_heavy`` and ``backpressure`` runs, scoreboard and port-level
       5-cycle check
   * - R2
     - ``rst_reg_n`` clears the configuration source registers while their
       transfer is in the core's synchronizer, so the core takes a zero
       vertex base. A register-side reset that clears only the write pointer
       of the table FIFO makes the core see words that nobody sent.
     - serious
     - The configuration payload registers have no reset and the handshake
       is four-phase, so a reset can only abort a transfer. Either reset
       flushes both sides of the table FIFO, and ``reg_ack`` waits until the
       flush is done.
     - ``reset_reg`` run in mid-traffic, and its ``rst_reg_n`` pulses at
       -1, 3, 7, 11, 15 and 20 ns from the ``clk_reg`` edge that launches a
       ``VERTEX_BASE`` transfer (the core takes it 12.5 to 18.75 ns after
       that edge) and once after ``STATUS`` shows a transfer done. The
       block after each pulse must carry the old or the new base whole,
       the old one before the launch and the new one after the take. Before
       each pulse a table entry is written wrong and then right as the
       FIFO's 8th and 9th words, and it must stay right. The run fails with
       the payload registers on ``rst_reg_n``
       (tests/cases/payload_reset.patch) and with the FIFO's read side on
       ``rst_n`` alone (tests/cases/fifo_read_side.patch).
   * - R3
     - Sixteen 5-triangle cubes each wait on one reply and the responder
       answers one a cycle, so the last cube's triangles leave 18 cycles
       after its reply.
     - serious
     - ``lookup_rsp_ready`` is high only when the asker's parked triangles
       stand within eight of the first triangle behind the waiting buffer's
       beat on offer (twelve from the head before R6). The buffer sends up
       to four completed triangles a cycle ahead of the lanes.
     - RTL assertion, ``face_heavy`` run with replies back to back
   * - R4
     - Cubes of block N still queued when the header of block N+1 is taken
       get block N+1's vertex base.
     - serious
     - Each cube carries its block's parity, and the emit lanes add the base
       of that parity. A header waits while cubes of the parity that it
       would reuse are still queued.
     - ``backpressure`` run with ready low across block boundaries, and
       ``parity_hold``, which keeps cubes in the emit lanes across an empty
       block and a header that reuses their parity
   * - R5
     - Port budgets counted from the clock pin leave out the insertion
       delay, so vertex outputs miss by the tree's latency.
     - moderate
     - Budgets count from the mean clock arrival at the registers, at each
       corner. The integration notes require the neighbours' clocks to
       arrive within that window, and the hand-off gives the latency per
       corner.
     - sign-off ``sdc`` and ``clocks`` checks, integration notes
   * - R6
     - ``triangle_ready`` is low on the edge R that takes a reply and high on
       the five edges after it. The port's skid register is full after R, so
       the beat register cannot load at R+1, and with a partial beat on
       offer the asker's last triangle leaves at R+6 (random seed 1, cube
       (30,21,1) of block 2, reply at edge 27,785, last triangle at edge
       27,791).
     - serious
     - The waiting buffer's deadline counts from behind the beat on offer, at
       eight triangles, so the port, skid and offered beats and two more
       leave by R+5. The workload keeps its rate (4,507 cycles a block).
     - testbench 5-cycle check, which needs ``triangle_ready`` high on R+1
   * - G1
     - At slow the two-port macros' read port takes 5.294 ns (5.559 ns
       derated, at 0.06 ns clock edge and 5 fF), 0.11 ns more than the case
       tables' 5.190 ns. With a 0.30 ns lead below the macro tap their read
       slack at 5.882 ns is about +0.10 ns on 640 endpoints, not the +0.2 ns
       that the plan gave from the case tables.
     - moderate
     - The plan budgets both macro kinds. The flow holds the lead below the
       macro tap at 0.40 ns (about +0.20 ns for the two-port macros).
     - sign-off setup at slow in the 170 MHz configuration, worst read path
       of each macro kind (runs/016)
   * - G2
     - The plan quoted release 1.2's lead as 0.27 ns and its derate cost as
       0.23 ns, which predicts +0.332 ns for C2 at 6.25 ns where run 015
       read +0.152 ns.
     - serious
     - The 0.27 ns was the lead over the registers' mean. C2 led its own
       capture register by 0.08 ns without derates, and the derates on the
       2.2 ns below the split took 0.22 ns, which gives +0.152 ns. The plan
       now states the terms of that path.
     - sign-off setup at slow, run 015 and runs/016
   * - G3
     - A capture register behind a clock gate gets a buffer and the gate
       below its capture tap (0.43 to 0.47 ns at slow), so its macro leads
       the latest register by about 0.72 ns, over the 0.6 ns skew limit.
     - moderate
     - No capture register may stand behind a gate, and the clock trunk
       script stops if one does. None does (896 registers, every one on the
       clock pin's net).
     - the clock trunk script's count, the clock-tree check at every corner
   * - G4
     - The clock ECO takes pads out above branches that end late. Above a
       capture register the nearest pads are those that set the lead below
       the macro tap, and taking one out (0.137 ns) takes the two-port read
       slack from +0.10 to -0.03 ns.
     - moderate
     - Below a capture tap the ECO looks for pads only above the macro tap,
       which moves the macros with their registers.
     - sign-off setup at slow after the timing ECO (runs/016)
   * - G5
     - The macros' reads during BIST launch from the BIST clock pins, which
       have no timing arc to the data outputs, so a BIST clock fed from
       another branch would be untimed.
     - moderate
     - Every clock pin of a macro, the BIST clocks included, is driven by its
       macro tap. The SRAM wrappers connect the BIST clocks to ``clk``, and the
       clock trunk script puts every macro pin on that net onto the channel's
       macro tap, so a BIST clock pin shares its functional pin's net.
     - the clock trunk script; the clock-tree check lists the 44 functional
       clock pins only, since the timer sees no sink at a BIST clock pin
   * - G6
     - A capture register was defined as taking a macro output through at
       most three gates, and one buffer (0.126 ns at slow) takes the
       two-port read slack below zero.
     - minor
     - A capture register takes the output on its D pin with no cell
       between, as the flow places it.
     - sign-off setup at slow in the 170 MHz configuration
   * - G7
     - The timing plan gave the acceptance gate and the port figures at
       6.25 ns although the layout is made at 5.882 ns.
     - minor
     - The plan gives the 5.882 ns figures: a WNS of -0.294 ns at
       placement, 3.382, 2.782 and 3.082 ns inside the block.
     - sign-off port budgets in the 170 MHz configuration
       to R+5 only, in ``random`` seed 1 and in ``face_heavy``, whose
       triangle port stalls end on a reply's edge (both fail on the old
       deadline). RTL assertion ``reply_within_two_beats`` in the waiting
       buffer, and the FIGURE ``five_cycle_reply_stalls``

Review of the reply copies
--------------------------

The copy of the lookup unit's reply registers in every emit lane (the
plan's RTL freeze section) was reviewed independently, from the
requirements and the plan only. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - finding
     - action
   * - The copies load from the reply pins in the same cycle as the lookup
       unit's registers, so no cycle is added between a reply's transfer
       and the triangles it completes. The 5-cycle count holds.
     - none; the 5-cycle check of every bench run covers it, and R6 the
       one case that the count missed before
   * - The copies and the lookup unit's registers have the same sources and
       reset, so they agree in every cycle, but only in functional mode: in
       shift mode each takes its own scan chain's data.
     - plan wording corrected; lane assertion ``reply_copy_equal`` in every
       bench run
   * - The plan said a lane's vertex words see "only the lane's own logic";
       the waiting buffer's grant and the triangle port's ready reach the
       lane's stage-2 load from outside it.
     - plan wording corrected
   * - The reply pins now drive a register in each lane besides the port's,
       and the input budget must cover the wire to the farthest lane. The
       review could not measure this.
     - measured on their own by ``make port-paths`` from sign-off's
       endpoint tables: on the ECO's layout of run 009e the worst reply
       path had +0.334 ns of setup at slow (emit lane 1's copy) and
       +0.157 ns of hold at fast, on that of run 011b +0.631 ns and
       +0.119 ns, and on that of the release run 015 +0.434 ns and
       +0.116 ns; none of the 166 endpoints fails at any corner

Review of the north-edge floorplan
----------------------------------

Before the first layout with the case tables against the north edge
(runs/011), the plan's floorplan and clock sections were reviewed
independently against the requirements alone. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - finding
     - action, and the run that covers it
   * - The clock's reach figures disagree (4.3 mm at 0.24 ns/mm is about
       1 ns, not 1.4), and the farthest tap may be the east strip's
       north end rather than the middle strip's.
     - The latest sink and its stages are measured on every layout by
       ``make trunk-stages``. On run 011b it is a case-table capture
       register reached through the middle spine, and most of its delay
       is pads that balance it to the latest branch. The plan's clock
       section gives the measured figures.
   * - The macros' 0.3 ns lead takes half of the 0.6 ns skew limit and
       costs setup into the macros and hold at fast.
     - The skew is measured over every register and macro clock pin
       (``make clock-tree``), and the macro inputs have over 5 ns of
       setup to spare. Hold at fast into the macros is in sign-off's hold
       check. The read-path budget is stated in the plan: 6.25 - 0.19 -
       5.55 leaves 0.51 ns, of which the 5% derate takes 0.28 ns.
   * - No drop figure is given for the clock cells, and the pad chains sit
       where the drop was worst.
     - The review saw an excerpt that ended before the plan's limits. The
       clock-cell drop script on sign-off's drop of run 011b read 0.97% on
       VDD and 0.95% on VSS at the worst clock cells, and on that of the
       release run 015 0.87% on both rails, against 1.2%.
   * - The drop figure predates the new floorplan and names the workload,
       not the power virus.
     - The plan's power-virus section shows that the workload is the run
       of highest joint activity (runs/010). On run 011b sign-off's drop
       was 0.97% on VDD and 0.95% on VSS at 602.1 mW, 1.21% and 1.19% at
       1.25 times; on the release run 015 it is 0.87% on both rails at
       550.8 mW, 1.09% and 1.08% at 1.25 times, with the hot spots in
       runs/ir-report.rst.
   * - The cell area and outline do not follow from the requirements'
       estimates.
     - none: the outline is the specification's die goal, refitted to the
       placed area at RTL freeze (runs/005), and the cell count is within
       the limits' size check.
   * - The side gaps beside the tables are given as 172 um where the
       centred stack leaves 182 um.
     - Plan corrected: 182 um each, 172 um beyond the keep-out.
   * - No Metal5 budget is given for the wide buses over the columns.
     - Global routing's per-layer figures are recorded for each layout
       (runs/011). Metal5 stays below 35% use on every layout of the
       record.
   * - The strap window and the column moves rest on unstated figures.
     - Plan corrected: the 37.8 um alternation is stated, and a stack's
       place is a site in the window.
   * - The register clock, the scan-shift mode and the scan chains are
       not covered.
     - none in these sections: the plan's clocks, resets and modes and its
       scan sections give them, and sign-off times both modes.
   * - The lookup pins are 1.9 to 2.4 mm from the lookup unit.
     - Measured on their own by ``make port-paths``: on the layout of run
       009e the reply pins' paths had +0.334 ns of setup at slow and
       +0.157 ns of hold at fast, on run 011b +0.631 ns and +0.119 ns
       (runs/011), and on the release run 015 +0.434 ns and +0.116 ns
       (runs/015).
   * - The antenna diodes are placed before global routing only, and the
       count does not follow from the memories.
     - The timing ECO checks and repairs antennas after its own routing,
       and sign-off's antenna check runs on the final layout. Each 2P
       macro has 308 input pins and each 1P macro 282 (their LEFs), each
       with its gate area. A diode is placed on every such net that a
       cell drives (2,677); tied inputs get none. With every macro diode
       taken out of a routed layout, the router's antenna check and
       sign-off's found the same two nets (runs/014). The kit's deck read
       more strictly (``make antenna-strict``) finds no marker on the
       signed-off GDS and 190 on a copy without the diodes (runs/015).
   * - How taps behind an odd number of inversions keep the clock's
       polarity is not stated.
     - ``flow/clock_trunk.tcl`` makes such a tap an inverter, so that
       every tap drives the true clock.

Layout runs for D9 to D11
-------------------------

The rows that need a layout were first run on the frozen RTL (runs/007), and
again on the refitted outline (runs/009):

- D9: on the frozen RTL the sign-off drop analysis passed on both rails
  (1.40% on VDD and 1.42% on VSS at 0.571 W), and the clock-cell drop script
  failed (1.2% is the limit at that power), in the west third at
  mid-height. With 16 um straps on the refitted outline the sign-off drop
  fell to 0.968% at 0.577 W (runs/009, first layout of the outline). The
  final figures are in the README's table and runs/ir-report.rst.
- D10: on the timing ECO's layout of run 009e, hold is met at every corner
  in both modes (+0.063 ns at worst), macro input pins included. The macros'
  clock pins arrive 0.238 ns before the registers' mean at slow, 0.154 ns at
  typical and 0.107 ns at fast, short of the planned 0.3 ns at the faster
  corners; the macros' read paths need the lead at slow.
- D11: at placement the strips' densities are 56.4% west, 55.8% middle and
  59.8% east and the utilization 62.3% (the floorplan check's density and
  utilization items pass). After the tree, the repairs and the timing ECO
  they are 65.1%, 63.5% and 67.3%, and the utilization 67.7%.

Faults found after the 170 MHz layout
-------------------------------------

F1 to F6 were found against the requirements, the interface notes and the
specification. The scenarios that cover F1 to F4 fail on the RTL before the
repair and pass after it. F7 and F8 were found while repairing F3 and F4,
and F9 was made by the repair of F5. F8 and F9 are repaired in the same
way as F1 to F4, each with a scenario that fails before the repair. F7 is
open. F10 cannot occur and needs no repair.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A BIST start while a header waits in the voxel skid register (held
       by the parity rule or by ENABLE) never finishes: the drain waits for
       the input to be idle, and the header waits for BIST.
     - serious
     - The drain no longer counts a header held at the voxel input, nor
       the beats behind it, which read no macro. The header waits until
       BIST is done.
     - scenario ``bist_held_header`` in the ``parity_hold`` run
   * - F2
     - ``rst_reg_n`` during BIST clears the register side's hold on
       ``TABLE_DATA`` writes, and the writes then reach the case tables
       under BIST and are cleared, with ``DROPPED`` clear.
     - serious
     - The core's BIST flag crosses to the register side through a
       synchronizer, and the writes wait while it is seen.
     - scenario ``bist_reg_reset`` in the ``reset_reg`` run
   * - F3
     - A header that cuts a block in its z = 1 slice leaves the held
       request numbers of edges 5 and 9 taken, and the next block stops.
     - serious
     - Every walked face cube releases the held numbers that it does not
       read, which covers a new row, slice and block alike.
     - scenario ``cut_slice`` in the ``face_heavy`` run, with cuts in the
       z = 0, 1, 2 and 8 slices
   * - F4
     - A cube completed by another cube's reply could leave at R+6: only
       the asker's triangles were bounded when the reply was taken.
     - serious
     - The reply also waits for every cube walked so far that it
       completes (F8 gives what is left).
     - the five-cycle check of every completed cube in every run, and the
       scenario ``reply_deadline`` in the ``backpressure`` run
   * - F5
     - Each reset cleared the other clock's half of the table FIFO
       asynchronously, under registers that it does not reset.
     - serious
     - Each reset reaches the other clock's half only through a two-flop
       synchronizer in that clock.
     - the sign-off crossing check, and scenario ``table_reset_sweep`` in
       the ``registers`` run, which cannot show the fault in zero-delay
       simulation and passes before and after the repair
   * - F6
     - The scan enable's layout bound (37.5 ns) disagreed with its reason,
       and no sign-off mode timed the scan-enable network.
     - moderate
     - One bound of 33.75 ns from the tester's 16 ns input delay, which the
       layout holds. No sign-off mode times it: with ``scan_en`` free in
       ``shift`` the crossing check fails on test mode's reset bypass, so
       the miss is listed with its figure (signoff/pending,
       scan-enable-timing).
     - timing reports of a shift mode with ``scan_en`` free, run 017c:
       +5.393 ns at slow
   * - F7
     - A header with no data within about two cycles of a header that cut
       a block can meet the cut block's last cubes still in the beat
       pipeline, which then take the next block's tag and base (RTL
       assertions ``tag_stable_while_used`` and ``base_stable_while_used``
       fire). The next block itself completes correctly.
     - moderate
     - open
     - none; seen in one of four seeds of a probe outside the bench
   * - F8
     - An asker of four or five triangles followed by a five-triangle cube
       that the same reply completes spans nine or ten slots, and with the
       triangle port low on the reply's edge the last triangles leave at
       R+6, against the requirement of five cycles.
     - moderate
     - A reply taken because the first triangle behind the beat on offer
       waits for it is taken only with no beat on offer, so three full
       beats, twelve slots, leave by R+5.
     - scenario ``reply_followers`` in the ``face_heavy`` run, and the
       check of completed cubes, which now takes runs of up to ten slots
   * - F9
     - After ``rst_reg_n`` alone, STATUS shows the core in reset and BIST
       not done for reads that the Resets table serves, and at ``clk`` five
       times ``clk_reg`` other accesses are acknowledged a cycle late.
     - moderate
     - The core's state flag follows the end of the flush that ``rst_n``
       starts and is cleared by ``rst_n`` alone, and the register side's
       copy of the BIST result has no reset, since ``BIST_STATUS`` is reset
       by ``rst_n`` only. Accesses wait for the core and the table FIFO's
       write half, no longer for its read half.
     - scenario ``reg_reset_access`` in the ``reset_reg`` run, at 6.25 ns
       and 8 ns
   * - F10
     - Two or more cubes that one reply completes after its asker, or a
       completed cube still to be admitted when the reply is taken, would
       take more than the twelve slots that leave by R+5.
     - none
     - none needed: one reply completes at most its asker and the next cube
       of its row, ten slots, and while that cube is not yet admitted the
       buffer holds at most the asker's five triangles, so it is admitted
       first
     - the specification's count of the 5-cycle rule; the check of
       completed cubes in every run

