Run 016: the 170 MHz speed grade
================================

Release 1.2 met 160 MHz with +0.152 ns of setup at slow (run 015). The
faster grade runs the same design at 5.882 ns, 0.368 ns less, with every
other limit unchanged. On release 1.2's sign-off timing at slow, 643
endpoints had less than 0.368 ns: 639 macro read paths (C2 and C3 at
+0.152 ns, C0 and C1 at +0.26 ns, the edge caches from +0.286 ns at E5a,
the slice store from +0.321 ns at P1) and four logic paths (the cube
compactor's ``head[201]``, ``head[203]`` and ``head[205]``, and E3a's
``bist_fail``).

Read-path budget
----------------

Figures at slow, 5.882 ns, from the kit's Liberty at a clock edge of about
0.06 ns and a data load of 5 to 6 fF, and from run 015's C2 path. The
access includes the 5% late derate, and the setup is that of
``sg13g2_sdfrbpq_1``.

==================================  ==============  ==============
term                                C0-C3 (1P)      P0-P3, E0a-E7b
                                                    (2P, read port)
==================================  ==============  ==============
period                              5.882           5.882
setup uncertainty                   -0.190          -0.190
capture register setup              -0.317          -0.317
access, derated                     -5.451          -5.559
left for the clock paths            -0.076          -0.184
==================================  ==============  ==============

On release 1.2 the clock paths cost 0.140 ns on C2. Its macro's clock left
the trunk at ``clock_trunk_middle_0_3`` (1.27 ns) and passed eleven pads to
``A_CLK`` at 2.843 ns (late), while its capture register was clocked from
the next spine through a tap and eight pads at 2.649 ns (early). Without
derates the macro led its own capture register by only 0.08 ns (2.707
against 2.789 ns), and the derates on the 2.2 ns of each path below their
split at ``clock_trunk_south_3`` took 0.22 ns, of which clock reconvergence
gave back 0.054 ns. So C2 read +0.152 ns at 6.25 ns and would read
-0.216 ns at 5.882 ns, and no larger lead would reach it: 0.25 ns more on
C2 and C3 would take the skew over every sink past 0.6 ns.

With the capture registers on the macro's own tap (doc/plan.rst, Macros and
their capture registers), only the wire to the macro pins (dm) and the
capture tap and its tree (dr) are not common, and the read slack is about
-0.076 + 0.95 dr - 1.05 dm for the case tables and -0.184 + 0.95 dr -
1.05 dm for the two-port macros. A lead dr - dm of 0.30 ns on the case
tables and 0.40 ns on the two-port macros gives about +0.20 ns on both.

Clock budget
------------

===================================  =========  =========  =========
figure (release 1.2, run 015)        slow       typ        fast
===================================  =========  =========  =========
insertion at the latest sink         2.941      1.932      1.369
margin to 3.0 ns                     0.059      1.068      1.631
skew over every sink                 0.502      0.348      0.265
margin to 0.6 ns                     0.098      0.252      0.335
macros ahead of the registers' mean  0.269      0.162      0.105
===================================  =========  =========  =========

The registers' arrivals at slow spanned 2.568 to 2.960 ns (mean 2.774 ns).
The new branches add no depth above the macro taps, so the insertion stays
set by the latest register tap. The skew over every sink becomes the
macros' lead over their own capture registers plus the capture registers'
distance from the latest register: with the registers padded to the latest,
about 0.30 to 0.45 ns plus the capture tree's spread, inside 0.6 ns if the
lead is held near its need and no further.

Changes
-------

- Constraints (one file for both grades): the func mode takes the core
  period from ``CORE_PERIOD_NS``, which each grade's sign-off configuration
  sets, and the Makefile sets to 5.882 ns for synthesis and the layout. The
  test and reset ports' 40% budget and the one-period bounds on crossings
  and resets follow it. Both modes hold every output to a 0.4 ns
  transition.
- Clock (flow/clock_trunk.tcl, flow/post_cts.tcl): each channel's capture
  registers hang on its macro tap behind a capture tap, so that the read
  path's two clocks are common down to the macro tap. Pads ahead of the
  capture tap or ahead of the macro pins then hold the lead below the tap
  at 0.30 ns for the case tables and 0.40 ns for the two-port macros,
  within a window of 0.12 ns. The trunk script stops if a capture register
  is behind a clock gate.
- Timing ECO (flow/eco_clock.tcl, Makefile): above a capture register the
  clock step takes pads only above the macro tap, and no longer takes pads
  out above such macros' pins. Setup is repaired to 0.05 ns on the router's
  extraction.

Layouts
-------

Each layout was judged at the tree, at global routing and on sign-off's
timing of its ECO layout. Run 016a is the first layout at 5.882 ns with the
capture registers on the macro taps and a lead of 0.40 ns for every macro.
Run 016b adds the lead by macro kind and its trim, and the ECO's setup
margin.

At the tree, on placement-style wires at 5.882 ns, run 016a read -0.074 ns
on three ``lookup_req_data`` outputs and met every other endpoint; the read
paths read +0.381 ns on C2 and +0.194 ns on P0 (release 1.2 at 6.25 ns: C2
+0.152 ns on sign-off's wires). The macros led their capture registers by
0.405 to 0.511 ns with no pad needed.

========================================  ===========  ===========  ===========
figure                                    016a         016b         release 1.2
                                                                    (run 015)
========================================  ===========  ===========  ===========
global-route overflow, before detailed    2,917        5,109        3,789
routing (tracks)
routed, flow's extraction, setup at slow  -0.182       -0.262       (at 6.25 ns)
sign-off before the ECO, setup at slow    -0.152       -0.220       +0.153
sign-off before the ECO, hold at fast     +0.001       -0.006       -0.001
ECO clock step, pads taken out            112          70           13
sign-off after the ECO, setup at slow     +0.001       +0.061       +0.152
  (5.882 ns)
sign-off after the ECO, hold at fast      +0.034       +0.023       +0.022
skew over every sink at slow              0.602        0.527        0.502
insertion at slow                         2.907        2.911        2.941
macros ahead of the registers' mean,      0.382        0.353        0.269
  slow
utilization, final                        65.0%        65.0%        64.8%
                                          (4.370 mm2)  (4.375 mm2)  (4.352 mm2)
========================================  ===========  ===========  ===========

Run 016a failed the skew limit: the case tables' capture trees hold 128
registers each, so their macros led by 0.51 ns and stood 0.602 ns ahead of
the latest register (``C0.u_macro/A_CLK`` at 2.305 ns against a cube
compactor register at 2.907 ns). Run 016b holds the case tables at 0.30 ns,
which their faster read port allows, with one pad ahead of the macro pins of
each case-table channel; the leads became 0.32 ns (1P) and 0.41 to 0.43 ns
(2P), and the skew 0.527 ns.

On 016a's ECO layout every sign-off timing group passed at 5.882 ns
(slack, clocks, electrical, sdc, constrained, exceptions), with setup
+0.0009 ns at slow. The worst paths were the crossing compactor's
``read_pointer[0]`` into stage A's ``a_d0`` and ``a_d1`` (22 endpoints under
0.1 ns), whose launch register stood 0.17 ns later than the capturing one
(2.870 against 2.703 ns), where release 1.2 had it 0.06 ns earlier. With
the ECO's setup margin of 0.05 ns, 016b read +0.061 ns.

Tried and not kept: a main-flow hold margin of 0.05 ns in place of 0.1 ns
(run 016d, to detailed routing only), meant to leave the narrow hold ends
to the ECO on sign-off's wires. Global routing's hold repair then added
more buffers, not fewer (5,616 hold buffers at the routed stage against
4,220), the cells grew to 4.386 mm2 (65.1%) and the routed setup on the
flow's extraction fell to -0.432 ns (016b: -0.262 ns).

Recorded run of the 170 MHz grade
---------------------------------

Run 016c is ``make signoff SIGNOFF_ARGS=--record GRADES=capua_mc_170`` on
commit 76ab6eb with an empty build folder, four sign-off jobs. It rebuilt
016b's layout exactly (routed setup -0.262 ns on the flow's extraction,
5,109 tracks of overflow, the same ECO table). The build took 18 minutes,
the sign-off command 83 minutes and the own checks 4 minutes (17:29 to
19:14, 105 minutes); the machine's used memory peaked at 36.9 GB.

The sign-off command passed 27 checks and failed two, power and ir: the
workload had run at the bench's default 6.25 ns, and the power check holds
it to the period that func signs off. Each grade's configuration now passes
its period to the workload (``+period_ns``), and ``--record --only
power,ir`` on the same layout then passed both at 170 MHz:

::

    PASS  power        4 of 4 items passed, 871 s
            note: activity is counted from 61863 to 274639 ns of the run's 274645
    PASS  ir           2 of 2 items passed, 1322 s
    figures: power_mw=581.08

The other checks of 016c::

    PASS  bench        16 of 16 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 1759 s
    PASS  electrical   19 of 19 items passed, 1941 s
    PASS  slack        42 of 42 items passed, 1947 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  clocks       16 of 16 items passed, 3039 s
    PASS  routing      6 of 6 items passed, 3661 s
    PASS  gatesim      24 of 24 items passed, 4617 s
    PASS  mutants      2 of 2 items passed, 4985 s
    N/A   record       42 figures were written to runs/signoff.csv, not compared

==================================  =========  =========  =========
figure, 5.882 ns (run 016c)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.061     +1.194     +1.675
hold, func                          +0.238     +0.143     +0.023
setup, shift                        +17.021    +19.652    +21.110
hold, shift                         +0.238     +0.143     +0.023
insertion at the latest sink        2.911      1.894      1.340
skew over every sink                0.527      0.350      0.273
macros ahead of registers' mean     0.353      0.217      0.140
==================================  =========  =========  =========

Margins: setup 0.061 ns (1.0% of the period), hold 0.023 ns, insertion
0.089 ns (release 1.2: 0.059 ns), skew 0.073 ns. The reply pins read
+0.532 ns of setup at slow and +0.097 ns of hold at fast (``make
port-paths``). Power is 581.1 mW (release 1.2 at 160 MHz: 550.8 mW), the
worst drop 0.90% on VDD and 0.91% on VSS at the workload's power (1.12% and
1.13% at 1.25 times), and the worst clock cell 0.90% and 0.91% against 1.2%
(scripts/check_clock_drop.py on that run's drop results). The output ports'
slowest edges at slow are 0.218 ns (lookups), 0.207 ns (vertices), 0.206 ns
(register port), 0.192 ns (triangles), 0.143 ns (scan) and 0.105 ns
(``voxel_ready``) against the 0.4 ns limit (``make port-transitions``); the
ECO's log no longer names an output without a buffer and a limit.

Own checks of 016c: known outputs, scan shift, memory BIST on the netlist and
the clock tree passed. The final floorplan check failed on the utilization,
65.04% against 65% (cells 4.375 mm2), and on the west and east strips, 62.3%
and 63.8% against about 60% (release 1.2: 60.6% and 61.7%). The clock-cell
drop check had no drop results in 016c's own folder; on the power and ir
run's results it passed as above.

Area
----

Instances and area (mm2) by kind, from scripts/area_by_kind.py on the
placed and final DEFs:

===================  ===============  ===============  ===============  ===============
kind                 1.2 placed       1.2 final        016c placed      016c final
===================  ===============  ===============  ===============  ===============
logic                152,060 / 3.700  150,205 / 3.689  151,857 / 3.701  148,568 / 3.671
antenna diodes       0                2,675 / 0.015    0                2,672 / 0.015
clock tree           0                9,745 / 0.164    0                9,441 / 0.157
clock pads           0                3,513 / 0.032    0                2,918 / 0.026
clock gate copies    0                562 / 0.017      0                489 / 0.015
hold buffers         21 / 0.000       3,624 / 0.034    22 / 0.000       4,220 / 0.043
repair buffers       35,713 / 0.270   39,462 / 0.309   36,534 / 0.286   43,856 / 0.336
resized or remapped  1,066 / 0.010    2,784 / 0.027    1,458 / 0.014    5,135 / 0.048
port buffers         1,201 / 0.009    1,198 / 0.009    1,161 / 0.009    1,160 / 0.009
tie cells            7,159 / 0.052    7,159 / 0.052    7,168 / 0.052    7,168 / 0.052
all                  197,220 / 4.041  221,012 / 4.352  198,200 / 4.062  225,712 / 4.375
utilization          61.8%            64.8%            62.0%            65.0%
===================  ===============  ===============  ===============  ===============

(The clock trunk's 85 cells, 0.003 mm2, are in both final columns.) The
placed cells grew 0.021 mm2 with synthesis at 5.882 ns (166,514 cells
against 166,432), and the layout added 0.313 mm2 after placement against
0.311 mm2, 0.028 mm2 more repair buffers and 0.021 mm2 more resized cells
for the shorter period, less 0.021 mm2 of clock tree, pads and gate copies.
The final utilization, 65.04%, misses the 65% bound by 0.04 points; run 016a
ended at 64.99%. The area was not recovered in this work (signoff/pending,
final-floorplan).

Findings from release 1.2
-------------------------

- route-slack: the CI timing check now extracts the routed database with
  the kit's rules and times slow on maximum and fast on minimum wires, as
  the ECO does. On release 1.2's routed database it read +0.103 ns at
  6.250 ns (passes) and -0.265 ns at 5.882 ns (fails, the bad case), in 21 s.
  On 016c's routed database it reads -0.262 ns at 5.882 ns, so the row
  stays: the flow's layout before the ECO does not meet 170 MHz, and the
  ECO closes it on sign-off's extraction.
- Output transitions: both modes' constraints now limit every output to
  0.4 ns. The ECO's log of 016c names no output without a buffer and a
  limit (release 1.2: three, ``lookup_req_data[19]`` at 0.819 ns), and the
  slowest output edge is 0.218 ns at slow. The integration notes give each
  group's figure at every corner.
- global-route-overflow moved from 3,789 to 5,109 tracks, and 2,917 on
  016a, whose layout differed only in two clock pads and what global
  routing's repair did after them. final-floorplan moved from 60.6% and
  61.7% to 62.3% and 63.8% on the west and east strips, and the
  utilization from 64.8% to 65.04%.

Not done in this run: the counted ``--release`` runs of both grades, which
must be the first runs of a session on a fresh clone.

Recorded run of the 160 MHz grade
---------------------------------

Run 016e is ``make signoff SIGNOFF_ARGS=--record GRADES=capua_mc`` on the
same build as 016c, started while 016c's power and ir run was still going
(the machine's used memory peaked at 40.8 GB with both). Its configuration
had the workload's period in a form that the power check does not read, so
power and ir stopped with an error; the sign-off command passed the other 27
checks in 78 minutes. ``--record --only power,ir`` with the corrected
configuration then passed both:

::

    PASS  power        4 of 4 items passed, 825 s
            note: activity is counted from 61863 to 287909 ns of the run's 287916
    PASS  ir           2 of 2 items passed, 1289 s
    figures: power_mw=547.05

==================================  =========  =========  =========
figure, 6.250 ns (run 016e)         slow       typ        fast
==================================  =========  =========  =========
setup, func                         +0.429     +1.562     +2.043
hold, func                          +0.238     +0.143     +0.023
setup, shift                        +17.021    +19.652    +21.110
==================================  =========  =========  =========

The reply pins read +0.900 ns of setup at slow and +0.097 ns of hold at
fast. Power is 547.0 mW (release 1.2: 550.8 mW), the worst drop 0.85%
(1.07% at 1.25 times), and the worst clock cell 0.84% on VDD and 0.85% on
VSS. The own checks gave the same results as 016c's: final floorplan failed
as listed, and the clock-cell drop check had no drop results in the run's
own folder (on the power and ir run's results it passed as above). The
recorded figures of both grades are in runs/signoff.csv.

The counted runs are ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone, first in a session and alone, which runs both grades; the own checks'
clock-cell drop then reads each grade's drop results from its own folder.
