Run 018: completed cubes behind a stuck head, and the register side after rst_reg_n
===================================================================================

Two RTL faults were left after run 017. The first is the part of the
five-cycle rule that run 017 listed as open (design review F8). The second
was made by the repair of the table FIFO's flushes (F5) and is new (F9).
Both change the RTL, so the block was laid out again and signed off at both
grades.

Faults and repairs
------------------

- F8, a cube that another cube's reply completes, behind a stuck head. The
  waiting buffer took a reply at once when the first triangle behind the
  beat on offer waited for it, wherever the ends of the asker and of the
  cubes it completes lay. With ``triangle_ready`` low on the reply's edge
  the port and skid registers and a beat on offer stand ahead, and a beat
  formed while the next cube waited can hold one triangle, so only eight
  slots behind it are sure to leave by R+5. An asker of four or five
  triangles and a five-triangle cube that reads its edge take nine or ten.
  Such a reply is now taken only with no beat on offer. None can form
  before the reply, because the first triangle waits for it, so the beat
  register loads at R+1 whatever the port held, and three full beats,
  twelve slots, leave by R+5 (the specification's 5-cycle section).
- F9, the register side after ``rst_reg_n`` alone. The core's state flag,
  which drives STATUS bit 0 and holds every access but ``ID`` and
  ``STATUS`` reads, followed a flag that the table FIFO's read-side reset
  clears. Since the repair of F5 that reset is released only after the
  register side's release has crossed into ``clk``, so the flag rose at the
  fifth ``clk_reg`` edge after the release at 6.4 times and the sixth at
  five times. The register side's copy of the BIST result was reset by
  ``rst_reg_n`` and rebuilt one edge too late for a STATUS read after the
  third edge. The flag now follows the end of the flush that ``rst_n``
  starts and only ``rst_n`` clears it. The copy of the BIST result has no
  reset, because ``BIST_STATUS`` is reset by ``rst_n`` only. Accesses wait
  for the core and the FIFO's write half, no longer for its read half.

The twelve-slot bound leaves one case by reasoning (design review F10,
signoff/pending, completed-runs-over-twelve): two or more cubes that one
reply completes after its asker can take more than twelve slots, and so can
a full buffer whose completed cubes are still to be admitted at the reply.
A probe outside the tree printed every reply taken with its asker or a
completed cube ending more than eight slots behind the head, and every reply
taken while a walked cube that it completes was not yet admitted. Over
twelve bench runs of the final RTL and bench (face_heavy, workload, dense,
fold, backpressure, parity_hold, reset_core and random seeds 1 to 5) it
found 749 replies at nine or ten slots in face_heavy and one at nine in
random seed 4, none beyond ten, and none of the second kind.

Neither case can occur, and F10 was closed after this run with no change to
the RTL, the bench or the layout. A cube that asks for no number crosses
none of its own face edges; a face square crosses an even number of edges,
so its z = 0 face crosses its row-array edge and its y-edge together or not
at all, and in the x = 0 and y = 0 faces the edge from the z-edge register
cannot be the only crossing. Such a cube therefore waits only on the last
number of the cube just before it, and a second one would need an asker
between. One reply completes at most its asker and the next cube of the
row, ten slots, and while that cube is not admitted the buffer holds at
most the asker's five triangles. A count outside the tree over 800 random
sign fields of whole blocks, with the case table of model/case_table.py and
the walk's sharing rule of the specification, found at most one completed
cube besides the asker per request, always the next cube, and at most ten
slots.

Tests
-----

The two scenarios were written from the fault report and the interface
notes, apart from the RTL repairs. Each follows a run of the same subject in
one simulation, so the sign-off bench keeps its twelve runs.

- ``reply_followers`` (in ``face_heavy``) draws a block whose z = 0 and
  z = 1 layers hold 176 pairs of an asker of four or five triangles that
  asks last for its edge 5 and a five-triangle cube that reads that edge as
  its edge 4 and asks for nothing. The block is sent twice: once with the
  triangle port always ready, to learn each asker's reply edge, and again
  with ``triangle_ready`` low on R-5 to R around each planned reply. Every
  pair's last triangle must leave by R+5 where the port is high on R+1 to
  R+5.
- ``reg_reset_access`` (in ``reset_reg``) runs a BIST, loads the case table
  and keeps blocks streaming, then asserts ``rst_reg_n`` alone for 2 to 4
  ``clk_reg`` cycles and raises one access after each of the first seven
  edges after the release: reads of every register and three writes. It
  checks each acknowledge cycle and read value against the Resets table, at
  6.25 ns and at 8 ns (five times ``clk_reg``).
- The check of every completed cube in every run no longer leaves out runs
  of nine or ten slots.

======================  ==========  =========================================  ==========
scenario                in run      before the repairs (RTL of e24ed4a)        after
======================  ==========  =========================================  ==========
reply_followers         face_heavy  fails: 4 errors, two pairs at R+6 (e.g.    passes
                                    (26,8,1) after (25,8,1) of block 1)
reg_reset_access        reset_reg   fails: 35 errors. STATUS reads 0x00000001  passes
                                    after E0+1 to E0+3 at 6.25 ns, and
                                    0x00000009 after E0+4 at 8 ns; other
                                    accesses acknowledged a cycle late
                                    at 8 ns
check of completed      every run   fails in face_heavy: 8 cubes at R+6 and    passes
cubes, up to ten slots              one at R+45 (a stall from R+6)
======================  ==========  =========================================  ==========

The ``face_heavy`` run fails with 12 errors and ``reset_reg`` with 35 on the
RTL before the repairs. After them every bench run passes in the simulator
and in the sign-off's Verilator bench (16 of 16 items). The workload keeps
4,506 cycles a block. The face-heavy block, whose triangle port stalls
often, takes 17,502 cycles in the simulator against 16,547 before the
repair, because a reply for a stuck head now waits for the beat on offer to
leave (16,752 in the sign-off's Verilator bench, below). The deliberate bugs of
``make bench-cases`` are all still caught. The mutant draw (``--only
lock,design,bench,coverage,mutants`` on 49f67ac) passed with the same five
survivors as run 017.

Layouts
-------

Run 018a was a trial of the RTL with F8 alone repaired (commit 3c23790).
The routed database read -0.785 ns of setup at slow on the flow's
extraction (13 endpoints of emit lane 3, from C3's capture registers) and
global routing left 1,675 tracks of overflow. The ECO's clock step took 812
pads out, and its second round met at +0.052 ns on the router's
extraction. It was not signed off.

Run 018b is the full repair (commit 49f67ac), built at 5.882 ns on eight
threads in 21 minutes, ECO included. Synthesis gave 167,284 cells by the
sign-off's count (167,757 in run 017). The placement differs from run
017b's, and it routed far better:

===============================  ============  ============
figure, 5.882 ns                 017b          018b
===============================  ============  ============
setup slow, placement            -0.422        -0.202
setup slow, clock tree           -0.007        -0.049
setup slow, routed (router)      -0.043        +0.155
hold, routed (router)            +0.013        +0.078
global-route overflow, tracks    4,798         1,215
router violations                0             0
ECO clock pads taken out         243           57
ECO rounds to meet               3             1
setup slow after ECO (sign-off)  +0.055        +0.153
===============================  ============  ============

The ECO read +0.152 ns of setup and +0.072 ns of hold on sign-off's
extraction before its repair. Its clock step found the sinks at 2.332 to
2.976 ns at slow against a limit of 2.882 ns for the latest and took 57
pads out, and one round met. The flow's own timing check on the routed
database now passes, so the route-slack row left signoff/pending. CI on a
fresh clone of 9af0bd7 with an empty home folder rebuilt the same routed
database (+0.155 ns, +0.078 ns) and passed 15 steps, none failed or
pending, in 21.7 minutes.

Instances and area (mm2) by kind, from scripts/area_by_kind.py:

===================  ===============  ===============  ===============  ===============
kind                 017b placed      017b final       018b placed      018b final
===================  ===============  ===============  ===============  ===============
logic                149,875 / 3.695  147,891 / 3.681  150,787 / 3.707  148,693 / 3.693
antenna diodes       0                2,670 / 0.015    0                2,678 / 0.015
clock trunk          0                84 / 0.003       0                83 / 0.003
clock tree           0                9,526 / 0.159    0                9,410 / 0.157
clock pads           0                2,494 / 0.023    0                2,847 / 0.026
clock gate copies    0                475 / 0.015      0                459 / 0.014
hold buffers         20 / 0.000       2,700 / 0.027    27 / 0.000       4,113 / 0.043
repair buffers       37,011 / 0.283   40,786 / 0.320   37,686 / 0.284   41,393 / 0.321
resized or remapped  3,799 / 0.036    6,428 / 0.062    1,573 / 0.015    4,287 / 0.042
port buffers         1,203 / 0.009    1,202 / 0.009    1,184 / 0.009    1,183 / 0.009
tie cells            7,173 / 0.052    7,173 / 0.052    7,169 / 0.052    7,169 / 0.052
all                  199,081 / 4.075  221,429 / 4.365  198,426 / 4.067  222,315 / 4.374
utilization          62.1%            64.9%            62.0%            65.0%
===================  ===============  ===============  ===============  ===============

The final utilization is 65.03% of the core, 0.03 points above the
project's upper bound of 65% (about 3,000 um2). Against run 017b the
layout added 1,413 more hold buffers and resized fewer cells. The project's final floorplan check fails on it and
on the strips (60.7%, 60.9% and 62.6% against about 60%), and both are
listed. On the placed DEF every figure is met.

Recorded run of the 160 MHz grade
---------------------------------

Run 018c is ``make signoff SIGNOFF_ARGS=--record GRADES="capua_mc
capua_mc_170"`` on commit aed5f3a with run 018b's build, four sign-off
jobs, the specification's grade first. Its part for the 160 MHz grade ran
from 15:01 to 16:56 (114 minutes, with a CI run, the views and probes on
the machine at times), and the machine's used memory peaked at 35.8 GB.

::

    PASS  crossings    7 of 7 items passed, 1629 s
    PASS  lvs          11 of 11 items passed, 2815 s
    PASS  slack        42 of 42 items passed, 3554 s
    PASS  ir           2 of 2 items passed, 4079 s
    PASS  routing      6 of 6 items passed, 5521 s
    PASS  gatesim      24 of 24 items passed, 6279 s
    PASS  mutants      2 of 2 items passed, 6843 s
    SIGNOFF PASS capua_mc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =========  =========  =========
figure, 6.250 ns (run 018c)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.521     +1.623     +2.061
hold, func                          +0.207     +0.118     +0.072
setup, shift                        +17.362    +19.839    +21.283
hold, shift                         +0.207     +0.118     +0.072
==================================  =========  =========  =========

The worst setup path at slow is edge-cache macro E2a's read into its
capture register, and the worst hold path runs from emit lane 3's walked
flags into the lookup unit's ``walk_seq`` (run 017d: +0.423 ns setup,
+0.024 ns hold). The crossing check passed on the new register block. Power
is 551.0 mW (run 017d: 549.3 mW), the worst drop 0.87% on VDD and 0.86% on
VSS. The reply pins read +0.794 ns of setup at slow and +0.123 ns of hold
at fast (``make port-paths``). The bench's twelve runs took 41 s (45 s in
run 017), coverage reached 99.9% of lines and 99.7% of branches, and the
mutant draw caught 28 of 30 and 17 of 20 with the survivors of run 017
(20, 23, 94, 108 and 109). The face-heavy block took 16,752 cycles in the
sign-off's bench (16,547 in run 017d), the dense block 8,785 (8,769).

The project's own checks on the same layout, run beside the 170 MHz
grade's sign-off: known outputs pass, scan shift passes 16 of 16 chains,
memory BIST on the final netlist passes all 24 macros (2,637 core cycles),
and the clock-cell drop of this run is 0.87% on VDD and 0.86% on VSS
against 1.2%. The clock tree is within its limits:

==================================  =========  =========  =========
clock tree, ``clk`` (run 018b)      slow       typ        fast
==================================  =========  =========  =========
insertion at the latest sink        2.878      1.896      1.338
skew over every sink                0.539      0.394      0.287
macros ahead of registers' mean     0.380      0.240      0.159
==================================  =========  =========  =========

The macros lead their capture registers by 0.314 to 0.320 ns (1P) and
0.405 to 0.428 ns (2P) at the tree, against 0.30 and 0.40 ns. The final
floorplan check fails as listed above. ``make views`` and ``make
views-check`` passed (LEF 1,242 pins, Liberty 138 arcs within 6.0 ps), and
the integration notes' clock table and output transitions were made again
from them and from this run's parasitics.

Recorded run of the 170 MHz grade
---------------------------------

Run 018d is the second part of the same ``make signoff``, on the same
build, from 16:56 to 18:47 (111 minutes, with the own checks and the hand-off
figures of run 018c made beside it). The project's own checks followed
(5 passed, final floorplan failed as listed).

::

    PASS  crossings    7 of 7 items passed, 2873 s
    PASS  slack        42 of 42 items passed, 3434 s
    PASS  lvs          11 of 11 items passed, 3656 s
    PASS  ir           2 of 2 items passed, 5051 s
    PASS  routing      6 of 6 items passed, 5664 s
    PASS  gatesim      24 of 24 items passed, 6148 s
    PASS  mutants      2 of 2 items passed, 6680 s
    SIGNOFF PASS capua_mc_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =========  =========  =========
figure, 5.882 ns (run 018d)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.153     +1.255     +1.693
hold, func                          +0.207     +0.118     +0.072
setup, shift                        +17.362    +19.839    +21.283
hold, shift                         +0.207     +0.118     +0.072
==================================  =========  =========  =========

Setup at slow rose from +0.055 ns (run 017e) to +0.153 ns, on the same
edge-cache read path as at 160 MHz. The reply pins read +0.426 ns of setup
at slow and +0.123 ns of hold at fast. Power is 585.3 mW (run 017e: 583.5
mW), the worst drop 0.92% on VDD and 0.91% on VSS (1.15% and 1.14% at 1.25
times), and the worst clock cell 0.92% and 0.91% against 1.2%.
runs/ir-report.rst and the integration notes' power section were made again
from this run (``make ir-report``). The mutant draw caught 28 of 30 and 17
of 20 with the same survivors, and the bench took 33 s.

Both grades are signed off on the layout of run 018b. The shift mode still
holds ``scan_en`` at 1, so the scan-enable network stays untimed in a
sign-off mode (design review F6), and F7 and F10 stay open.
