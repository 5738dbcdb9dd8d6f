Closure on the north-edge floorplan
===================================

Run 009 left setup at slow 0.715 ns short, on nets that detoured round the
stack of case tables in the middle of the middle strip, and column A's
macros stood on their column's west edge without a keep-out. This record
moves the tables and the columns and closes the rest with the timing ECO.
Every layout ran on eight threads from the same frozen RTL. The floorplan
figures are global routing's, read from its congestion report, and setup at
placement, after the tree and after routing is the flow's own estimate
(``make place``, ``cts`` and ``route`` reports). The timing ECO's figures
are its own report (eco.rpt), and sign-off's come from ``signoff run
--only parasitics,slack,electrical,antenna`` with four jobs.

What crossed the stack
----------------------

On the routed layout of run 009c (commit 252ada2) 18,722 cells lay in the
band above the case-table stack, within 150 um of its sides: 2,814 cells of
the emit lanes and 557 of the lookup unit by name, and the rest synthesis
and repair cells. 198 nets had pins both north and south of the stack. They
routed 349 mm against 207 mm of half perimeter, and 24 of them at over three
times. Global routing overflowed 40,185 tracks, 6.8% of the die above 100%,
with the tightest area beside the stack at (1353.6, 2347.2) um.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 14 18

   * - run
     - floorplan
     - setup at placement / after the tree (ns)
     - overflow (tracks)
     - die above 100%, tightest
     - setup after global-route repair (ns)
   * - 009c
     - tables at mid-height, level with the columns' tops
     - n/a
     - 40,185
     - 6.8%, 147%
     - n/a
   * - 011a
     - tables against the north edge, columns centred in x and y
     - -0.430 / +0.160
     - 12,445
     - 3.1%, 143% at (1353.6, 2289.6)
     - +0.005
   * - 011b
     - 011a with the columns' tops 10 rows below the tables
     - -0.236 / +0.199
     - 3,146
     - 1.8%, 130% at (1440.0, 2692.8)
     - -0.070 (22 endpoints)
   * - 011c
     - 011b with table channels of 29 rows
     - -0.205 / -0.036
     - 10,843
     - 2.7%, 152% at (2332.8, 2088.0)
     - -0.079 (135 endpoints)
   * - 011d
     - 011b with table channels of 25 rows and the columns' tops 100 um
       below the tables
     - -0.377 / -0.643
     - 14,408
     - 3.6%, 178% at (1454.4, 2390.4)
     - global routing stopped (GRT-0116)
   * - 011e
     - 011b with the table channels' density limit at 25% instead of 40%
     - same as 011b
     - 3,146
     - identical to 011b
     - identical to 011b

- 011a: with the tables at the edge, no cell lies beyond them and overflow
  fell to a third. The columns' tops, centred north to south, stood level
  with the middle of the table stack. The wires of the columns' top
  channels and of the tables' channels then met in the 172 um gaps between
  the stack and the columns, where the overflow was vertical (9,784 of
  12,445 tracks at y 2,100 to 2,400 um).
- 011b: with the columns' tops below the tables, the gaps carry only the
  tables' wires. What overflow remained was horizontal at the mouths of the
  table channels: about 650 wires leave a channel of two tables (367 west
  and 288 east for C0 and C1 at placement), on some 380 horizontal tracks of
  a 79.4 um channel.
- 011c and 011d: wider table channels took the mouths' overflow away but
  made the table stack taller, which pushed the columns down and the south
  band under them to 218 um and then 174 um. The cells that left the middle
  strip then filled the bands above the columns, whose wires again passed
  the gaps beside the tables, and the south band overflowed horizontally
  under column A. 011d failed global routing.
- 011e: the placer gave the same placement as 011b at 25% and at 40%, and
  also at six threads instead of eight, so the channels' density limit does
  not act on this placer.

We kept 011b. Its 3,146 tracks of overflow, 8% of run 009c's, were left to
detailed routing, which finished with no violation. Detailed routing thus
started with overflow, against the plan's rule; no floorplan of this record
removed it.

Timing ECO
----------

On 011b sign-off's own extraction of the routed layout (the ECO's first
rows) read -0.138 ns at slow, on 45 endpoints, every one a read path of a
macro into its capture register: lane bank 0 (E0a, E0b) and E2b. Hold passed
at every corner (+0.024 ns at fast). The latest clock sink read 3.013 ns on
sign-off's wires and 2.989 ns by ``make clock-tree``. Lane bank 0's macros
lead their capture registers by 0.13 ns where the plan wants about 0.3, and
the other pairs by 0.12 to 0.34 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - ECO
     - setup at slow, router (ns)
     - hold at fast (ns)
     - cells added
     - note
   * - clock goal 2.95 ns, hold margin 0.05 ns, two rounds
     - -0.346, then -1.233
     - +0.068
     - 3,075 and 127
     - the clock step made lane bank 0's capture registers earlier; the
       second round buffered a reset net into a -1.5 ns recovery path
   * - read-path step added, hold margin 0.02 ns, one round
     - -0.126
     - +0.078
     - 2,163
     - sign-off -0.122 ns on 21 endpoints, all macro read paths
   * - clock goal 2.98 ns, read margin 0.1 ns
     - -0.017
     - +0.088
     - 2,143
     - three pads for lane bank 0 gained 0.215 ns, not 0.39; sign-off
       -0.011 ns on 2 endpoints (P3)
   * - pads counted at 0.075 ns of read gain, skew floor at 0.075 ns
     - -0.013
     - +0.081
     - 2,138
     - ten pads; ``make clock-tree`` failed the skew (0.687 ns at slow,
       lane bank 0's macros at 2.246 ns)
   * - as committed (3b0376c): skew floor at 0.11 ns a pad, second round
       of timing repair only
     - -0.011, then +0.004
     - +0.081
     - 2,139 and 8
     - seven pads above three macro branches; the second round sized the
       single-strength buffer on a lane-bank-0 output

The single-strength buffers came from the first round's design repair, which
put ``sg13g2_buf_1`` cells on macro outputs over their capacitance limit.
On sign-off's files their new nets had no wires yet, so setup repair saw no
miss, and after routing one such buffer drove 60 fF in 0.40 ns with a
0.39 ns slew, which also raised the capture register's setup time to
0.44 ns.

Result
------

Sign-off's ``parasitics,slack,electrical,antenna`` checks on the committed
ECO's layout (four jobs, 12 minutes):

::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    figures: period_ns=6.25 setup_slack_ns=0.007968 hold_slack_ns=0.077434

The slack and electrical checks failed only on the two pending rows for
setup and capacitance, which had nothing left under them and were removed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typical
     - fast
   * - setup, ``func`` (ns)
     - +0.008
     - +1.522
     - +2.014
   * - hold, ``func`` (ns)
     - +0.252
     - +0.131
     - +0.077
   * - setup, ``shift`` (ns)
     - +16.653
     - +19.381
     - +20.960
   * - clock insertion / skew (ns, ``make clock-tree``)
     - 2.934 / 0.522
     - 1.947 / 0.383
     - 1.386 / 0.287
   * - macros ahead of the registers (ns)
     - 0.241
     - 0.149
     - 0.103
   * - reply pins, setup / hold (ns, ``make port-paths``)
     - +0.631 / +0.637
     - +1.660 / +0.314
     - +2.186 / +0.119

The latest clock sink is now a slice-store capture register at 2.934 ns,
21 stages from the pin (``make trunk-stages``). The floorplan check at
placement passes, with every keep-out blocked and clear. The final floorplan
check fails on utilization (67.4%) and on the west, middle and east strips'
final densities (63.3%, 63.6% and 65.3% against 60%).

Area from placement to the final DEF
------------------------------------

Count / area in mm2 by kind (scripts/area_by_kind.py on the DEFs of run
011b, the last column the timing ECO's final DEF; macros and fill left out):

===================  ===============  ===============  ===============
kind                 placement        routed           eco
===================  ===============  ===============  ===============
logic                152,060 / 3.700  149,378 / 3.680  149,378 / 3.680
antenna diodes       0 / 0.000        7,275 / 0.040    7,275 / 0.040
clock trunk          0 / 0.000        85 / 0.003       85 / 0.003
clock tree           0 / 0.000        9,673 / 0.286    9,673 / 0.286
clock pads           0 / 0.000        4,629 / 0.069    4,620 / 0.069
clock gate copies    0 / 0.000        562 / 0.017      562 / 0.017
hold buffers         21 / 0.000       4,425 / 0.042    6,410 / 0.057
repair buffers       35,713 / 0.270   38,896 / 0.305   39,058 / 0.307
resized or remapped  1,066 / 0.010    3,739 / 0.036    3,739 / 0.036
port buffers         1,201 / 0.009    1,196 / 0.009    1,196 / 0.009
tie cells            11,027 / 0.080   15,583 / 0.113   15,583 / 0.113
all                  201,088 / 4.069  235,441 / 4.600  237,579 / 4.616
===================  ===============  ===============  ===============

Of the 0.547 mm2 added after placement, the clock tree takes 0.286, the pads
that balance its branches 0.069, the macro diodes 0.040, design and timing
repair 0.063 (and 0.026 in resized cells), hold buffers 0.057 and tie cells
0.033. The ECO added 1,985 hold buffers, although sign-off's hold had passed
before it with +0.024 ns at fast: its hold repair went on to +0.080 ns where
0.02 ns was asked, and we did not find what drove it there. Nothing else was
cut on this floorplan. The pads balance the tree to its latest natural
branch, and the tie cells (one for each register without a reset, shared by
neighbours) grew by 4,556 after placement for a reason not traced.

Not run
-------

Sign-off's power and drop checks passed on the ECO's layout (``--only
power,ir``, two jobs): 602.1 mW in the workload's window, 0.97% on VDD and
0.95% on VSS, 1.21% and 1.19% at 1.25 times (runs/ir-report.rst), and the
worst clock cells at 0.97% and 0.95% (``scripts/check_clock_drop.py``). The
rest of the whole sign-off on this layout (DRC, LVS, gate-level simulation,
equivalence, the release bars) was not run: a rebuild from a
clean checkout of 3873731 with ``make signoff SIGNOFF_ARGS=--record`` was
started and stopped unfinished for lack of time. The parasitic correlation
of the worst 100 paths at placement and global route against sign-off
(runs/008's method) was not made again on this floorplan. Only the timing
ECO's first rows compare the router's extraction with sign-off's on this
layout (-0.142 against -0.138 ns at slow).
