Run 017: repairs of six faults and a new layout
===============================================

Six faults were found in the design of release 1.3's layout against the
requirements, the interface notes and the specification (design review, F1
to F6). Four show at the ports in RTL simulation, one is a reset crossing
that simulation cannot show, and one is a constraint. The repairs change
the RTL, the constraints and the timing ECO, so the block was laid out again
and signed off at both grades.

Faults and repairs
------------------

- F1, BIST against a held header. The BIST drain waited for the voxel input
  to be idle, which needed the skid and port registers empty, while a header
  held there by the parity rule or ENABLE waited for BIST. The drain now
  counts only an open block, the beat stage and the two advances that still
  read P0 to P3.
- F2, ``TABLE_DATA`` writes after ``rst_reg_n`` in BIST. The register side's
  hold on table writes was reset by ``rst_reg_n`` while the core's BIST ran
  on. The core's BIST flag now crosses to the register side through a
  synchronizer, and the writes also wait while it is seen.
- F3, a header that cuts the z = 1 slice. The held request numbers of edges
  5 and 9 were released only at a new slice, so the next block's first face
  cubes, in the same slice number, overwrote them with their reader counts
  taken. Every walked face cube now releases the held numbers that it does
  not read.
- F4, the five-cycle rule for a cube completed by another cube's reply. A
  reply waited only for its asker's triangles. It now also waits until every
  cube walked so far that it completes is admitted and its last triangle
  stands within the deadline.
- F5, the table FIFO's flushes. Each reset cleared the other clock's half of
  the FIFO asynchronously. Each now reaches the other half only through a
  two-flop synchronizer in that clock, and the func constraints lose the two
  bounds from each reset pin into the other clock.
- F6, the scan enable. The layout bounded it to 37.5 ns against a reason
  that gives the shift period less one core period, and no sign-off mode
  timed it. The layout now holds one bound of 33.75 ns (less the 160 MHz
  period) from the tester's 16 ns input delay. A shift mode with
  ``scan_en`` free timed it in run 017c, but the crossing check then failed
  in that mode (below), so the shift mode holds ``scan_en`` at 1 again and
  the scan-enable timing is listed as a miss.

Tests
-----

Each scenario was written from the fault report and the interface notes,
apart from the RTL repair, and each checks at the ports. The sign-off bench
takes twelve runs at most and already had twelve, so each scenario follows a
run of the same subject in one simulation (``next_scenario``).

====================  ===============  ==========================================  ==========
scenario              in run           before the repairs                          after
====================  ===============  ==========================================  ==========
bist_held_header      parity_hold      fails: BIST not done after 417              passes
                                       ``BIST_STATUS`` reads over 8,009 cycles,
                                       in all three cases
bist_reg_reset        reset_reg        fails: first ``TABLE_DATA`` write           passes
                                       acknowledged at cycle 374, BIST ended at
                                       2,776; 492 triangles lost with
                                       ``DROPPED`` clear
table_reset_sweep     registers        passes (the fault does not show in          passes
                                       zero-delay simulation)
cut_slice             face_heavy       fails: no progress for 2,000 cycles at      passes
                                       block 1's beat 158
reply_deadline        backpressure     fails: 11 cubes completed through another   passes
                                       cube's request leave at R+6
five-cycle check of   every run        fails in ``parity_hold`` and                passes
completed cubes                        ``reply_deadline``
====================  ===============  ==========================================  ==========

The sweep was seen to fail with a host that ignores ``DROPPED`` (163
errors). The workload's block rate is 4,506 cycles (4,507 before), and
the face-heavy block's 16,547 cycles (16,240 before). The bench's twelve
runs took 60 s under Verilator, over the 40 s above which the sign-off's
gate-level simulation and mutant draw slow down; cut_slice and
bist_reg_reset were then cut to five cuts and two delays.

Two faults were found while repairing F3 and F4 and are left open
(design review F7 and F8, signoff/pending): a header with no data right
after a cut can give the cut block's last cubes the next block's tag, and
an asker and a five-triangle cube that its reply completes can span nine or
ten slots, whose last triangles then leave at R+6. The check of completed
cubes leaves the second case out.

Scan enable on release 1.3's layout
-----------------------------------

With the new shift constraints, the 160 MHz configuration's timing checks on
run 016c's layout (``--only slack, electrical, sdc, constrained,
exceptions``) failed on the scan-enable network alone::

    fail setup/shift/slow_1p08V_125C: -0.35375 ns (at least 0), scan_en to
      g_emit_lane[2].u_emit_lane.reply_entries[9].word[7]$_DFF_P_/SCE;
      13 of 128812 endpoints miss, by 2.532 ns in all

The layout had built ``scan_en`` as a chain of 46 small buffers and
inverters taking 17.2 ns against the old bound and a 2.35 ns input delay.
Every other shift path, data inputs included, passed, and the exceptions,
constrained and sdc checks passed with the new exception. The layout now
gives ``scan_en`` the shift mode's 16 ns input delay, so that its repair
sees the same budget.

Layouts
-------

A trial layout of the RTL with F1 and F2 repaired and the new scan-enable
bound, at 5.882 ns, closed in the ECO's two rounds: sign-off before the ECO
-0.166 ns at slow, seven clock pads taken out, +0.052 ns on the router's
extraction after it.

Run 017a is the full repair (commit 2bcff34). Synthesis gave 167,757 cells (166,514 before).
The routed database read -0.043 ns of setup at slow on the flow's
extraction (TNS -0.04 ns, one lookup-unit endpoint; release 1.3: -0.262 ns)
and +0.013 ns of hold, and global routing left 4,798 tracks of overflow
before detailed routing (release 1.3: 5,109). On sign-off's extraction the
clock sinks at slow ran from 2.362 ns (column B's edge-cache macros, E3a to
E7b) to 3.127 ns (emit lanes 3 and 2), against 2.360 to 2.992 ns on release
1.3, so the ECO's clock step took 243 pads out of 215 chains to bring the
latest sink within 0.55 ns of the earliest. That moved the lookup unit's
capture clocks earlier, and its ``walk_code`` to ``late_seq`` paths, which
end on a weak gate driving a long wire, fell from -0.043 to -0.257 ns:

==============  ==========  ===========  ==========  ==========  ==========
run 017         before,     before,      round 1     round 2     round 3
                router      sign-off
==============  ==========  ===========  ==========  ==========  ==========
setup slow      -0.043      -0.020       -0.214      -0.076      +0.048
hold fast       +0.039      -0.012       +0.027      +0.027      +0.027
==============  ==========  ===========  ==========  ==========  ==========

Rounds 1 to 3 are on the router's extraction. Run 017a stopped after two
rounds. Run 017b is the same layout with the ECO allowed four rounds
(commit c2144b0), which met in the third, and is the recorded layout.

Area
----

Instances and area (mm2) by kind, from scripts/area_by_kind.py on run
017b's placed and final DEFs, against release 1.3's run 016c:

===================  ===============  ===============  ===============  ===============
kind                 016c placed      016c final       017b placed      017b final
===================  ===============  ===============  ===============  ===============
logic                151,857 / 3.701  148,568 / 3.671  149,875 / 3.695  147,891 / 3.681
antenna diodes       0                2,672 / 0.015    0                2,670 / 0.015
clock trunk          0                85 / 0.003       0                84 / 0.003
clock tree           0                9,441 / 0.157    0                9,526 / 0.159
clock pads           0                2,918 / 0.026    0                2,494 / 0.023
clock gate copies    0                489 / 0.015      0                475 / 0.015
hold buffers         22 / 0.000       4,220 / 0.043    20 / 0.000       2,700 / 0.027
repair buffers       36,534 / 0.286   43,856 / 0.336   37,011 / 0.283   40,786 / 0.320
resized or remapped  1,458 / 0.014    5,135 / 0.048    3,799 / 0.036    6,428 / 0.062
port buffers         1,161 / 0.009    1,160 / 0.009    1,203 / 0.009    1,202 / 0.009
tie cells            7,168 / 0.052    7,168 / 0.052    7,173 / 0.052    7,173 / 0.052
all                  198,200 / 4.062  225,712 / 4.375  199,081 / 4.075  221,429 / 4.365
utilization          62.0%            65.0%            62.1%            64.9%
===================  ===============  ===============  ===============  ===============

The repaired RTL placed 0.013 mm2 more cells, and the layout added 0.290
mm2 after placement against 0.313 mm2, mostly 1,520 fewer hold buffers
(0.016 mm2) and fewer repair buffers.

Recorded run of the 170 MHz grade
---------------------------------

Run 017c is ``make signoff SIGNOFF_ARGS=--record`` on commit c2144b0 with
run 017b's build, four sign-off jobs, from 06:14 to 08:15 (122 minutes,
with views, simulations and a CI run on the machine at times); the
machine's used memory peaked at 34.7 GB. Its shift mode left ``scan_en``
free (commit cc9040d's constraints). The sign-off command passed 28 checks
and failed one::

    FAIL  crossings    8 of 9 items passed, 608 s
            fail reset/rst_n: in mode shift, rst_n to C0.bist_fail: stage 1 of 2
            (C0.bist_fail) must feed one flip-flop of its own clock and nothing
            else, and feeds C0.bist_fail, u_mbist_controller.fail_seen[20], ...
            note: scan_en is taken as 0, so paths along the scan chains are not searched
    PASS  slack        42 of 42 items passed, 1463 s
    PASS  lvs          11 of 11 items passed, 2665 s
    PASS  drc          3 of 3 items passed, 3702 s
    PASS  power        4 of 4 items passed, 3916 s
    PASS  ir           2 of 2 items passed, 4735 s
    PASS  routing      6 of 6 items passed, 5759 s
    PASS  gatesim      24 of 24 items passed, 6732 s
    SIGNOFF FAIL capua_mc_170 (not signed off): 28 passed; failed: crossings

With ``scan_en`` free the crossing check takes it as 0 and searches the
capture paths of test mode, where the reset synchronizers are bypassed and
``rst_n`` reaches the case tables' ``bist_fail`` registers, which feed
themselves and the BIST controller. Held at 1, as before, the shift mode
passed that check on every earlier layout. The shift mode holds it at 1
again (commit ec92979), the scan-enable timing is listed as a miss with
this run's figures, and the layout, which reads only the layout
constraints, is unchanged. With those constraints ``--only crossings`` on
the same layout at 170 MHz passed::

    PASS  crossings    7 of 7 items passed, 170 s
            note: mode shift only shifts scan chains, and was not searched

Run 017e below ran the grade whole again with them.

==================================  =========  =========  =========
figure, 5.882 ns (run 017c)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.055     +1.308     +1.734
hold, func                          +0.099     +0.084     +0.024
setup, shift (scan_en free)         +5.393     +9.978     +12.739
hold, shift                         +0.099     +0.084     +0.024
insertion at the latest sink        2.919      1.895      1.349
skew over every sink                0.545      0.360      0.279
macros ahead of registers' mean     0.341      0.209      0.134
==================================  =========  =========  =========

The shift mode's worst path is the scan enable to
``u_lookup_unit.answer_ok[9]``'s SCE pin, 11.5 ns of network after the
16 ns input delay (release 1.3's layout: a 17.2 ns chain). The reply pins
read +0.337 ns of setup at slow and +0.129 ns of hold at fast (``make
port-paths``), and the slowest output edge is 0.218 ns (``reg_rdata[16]``,
``make port-transitions``). Power is 583.5 mW (run 016c: 581.1 mW), the
worst drop 0.92% on VDD and 0.91% on VSS (1.16% and 1.13% at 1.25 times),
and the worst clock cell 0.92% and 0.91% against 1.2% (``make
clock-cell-drop`` on this run's drop results). The bench's twelve runs took
45 s, coverage reached 99.9% of lines and 99.7% of branches, and the mutant
draw caught 28 of 30 and 17 of 20; survivor 108 is new (signoff/pending,
mutant-108). The clock tree and the final floorplan figures are from the
project's own checks on the same layout. ``make views`` and ``make
views-check`` passed (LEF 1,242 pins, Liberty 138 arcs within 6.4 ps).

CI on a fresh clone of ec92979 with an empty home folder failed one step,
bench-cases: the deliberate bug ``fifo_read_side`` patched the reset
synchronizer that F5 replaced. The case was rewritten for the new register
block (commit ca7635e).

Recorded run of the 160 MHz grade
---------------------------------

Run 017d is ``signoff run -j 4 --record signoff/capua_mc.toml`` on the same
build with the final constraints (commit ec92979 and later, whose changes
after c2144b0 leave the layout's inputs as built), from 08:15 to 10:13 (118
minutes, a CI run beside it for its first 20); the machine's used memory
peaked at 41.7 GB with both. The project's own checks followed.

::

    PASS  crossings    7 of 7 items passed, 373 s
    PASS  slack        42 of 42 items passed, 3523 s
    PASS  drc          3 of 3 items passed, 3566 s
    PASS  lvs          11 of 11 items passed, 4699 s
    PASS  routing      6 of 6 items passed, 6042 s
    PASS  gatesim      24 of 24 items passed, 6602 s
    PASS  mutants      2 of 2 items passed, 7037 s
    SIGNOFF PASS capua_mc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =========  =========  =========
figure, 6.250 ns (run 017d)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.423     +1.676     +2.102
hold, func                          +0.099     +0.084     +0.024
setup, shift                        +17.257    +19.766    +21.168
hold, shift                         +0.099     +0.084     +0.024
==================================  =========  =========  =========

Power is 549.3 mW, the worst drop 0.87% on VDD and 0.85% on VSS (1.09% and
1.07% at 1.25 times), the worst clock cell 0.87% and 0.85%, and the reply
pins +0.705 ns of setup at slow and +0.129 ns of hold at fast.

Recorded run of the 170 MHz grade with the final constraints
------------------------------------------------------------

Run 017e is ``make signoff SIGNOFF_ARGS=--record GRADES=capua_mc_170`` on
commit 51c2808, whose constraints and layout inputs are those of run 017d,
on the same build (nothing was rebuilt), from 10:36 to 12:27 (111 minutes,
alone on the machine); used memory peaked at 33.5 GB. The project's own
checks followed.

::

    PASS  crossings    7 of 7 items passed, 731 s
    PASS  slack        42 of 42 items passed, 1893 s
    PASS  lvs          11 of 11 items passed, 2411 s
    PASS  drc          3 of 3 items passed, 3689 s
    PASS  ir           2 of 2 items passed, 4580 s
    PASS  routing      6 of 6 items passed, 4978 s
    PASS  gatesim      24 of 24 items passed, 6201 s
    PASS  mutants      2 of 2 items passed, 6643 s
    SIGNOFF PASS capua_mc_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =========  =========  =========
figure, 5.882 ns (run 017e)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.055     +1.308     +1.734
hold, func                          +0.099     +0.084     +0.024
setup, shift                        +17.257    +19.766    +21.168
hold, shift                         +0.099     +0.084     +0.024
==================================  =========  =========  =========

The func figures, power (583.5 mW) and drop (0.92% on VDD, 0.91% on VSS)
equal run 017c's. The record's rows for this grade in runs/signoff.csv now
hold the final shift mode: 181,058 timed endpoints, 784 excepted, and
45.882 ns as the largest maximum delay (017c: 223,073, 44,499 and
79.632 ns). The bench's twelve runs took 43 s, coverage reached 99.9% of
lines and 99.7% of branches, and the mutant draw caught 28 of 30 and 17 of
20, with the same survivors as run 017d.

The own checks on this layout: known outputs pass (three RTL runs and the
netlist's workload), scan shift passes on all 16 chains, memory BIST on the
final netlist passes on all 24 macros in 2,637 core cycles, the clock tree
is within its limits at every corner (the figures of run 017c's table), the clock cells' drop
is 0.92% and 0.91% against 1.2%, and the final floorplan check fails on the
west and east strips' 62.5%, as listed.
