Parasitic correlation with sign-off
===================================

Before the timing ECO, the same routed paths read +0.273 ns at placement,
-0.876 ns with the layout estimate, -1.111 ns with the router's extraction
and -2.028 ns with sign-off's (First full layout and sign-off of the frozen
RTL, Timing ECO). Every repair step therefore worked on delays that were
too short. We compared the flow's parasitics with sign-off's net by net and
path by path, and set the flow's wire values from sign-off's extraction.

All figures below are of one run: the base layout of 860602e on the old
outline (the finished database before the timing ECO, 230,710 routed nets,
21.7 m of wire), with the parasitics and timing of a sign-off run of that
layout limited to parasitics and slack. Sign-off's own timer read
-2.022 ns, 546 of 86,378 endpoints missing by 217 ns in all. Slack is
setup in ``func`` mode at slow. The flow's slack was taken by
scripts/parasitic_slacks.tcl on the same database, with the same libraries
and constraints, and the tables come from
scripts/parasitic_correlation.py.

Cause
-----

Sign-off extracts with the same rules file as the flow and takes the via
resistances of the technology LEF (20 ohm for Via1 to Via4). The rules hold
one nominal model, and sign-off writes the slow file with a capacitance
unit of 1.12 pF and the fast file with 0.88 pF. Resistance is the same at
every corner. Against that, the flow had three faults:

- The platform's RC file sets Via1 to Via4 to 2 ohm and the top vias to a
  tenth of the LEF's values too. Its via values replace the database's
  own, which the router's extraction reads, so that extraction had a tenth
  of the via resistance as well. Its nets' resistance came to 0.27 of
  sign-off's.
- The flow read its nominal extraction at every corner, 0.91 of sign-off's
  capacitance at slow.
- The platform's layer values give 1.4 to 5.8 times the wire resistance
  that the extraction finds (0.44 ohm/um on Metal2 to Metal5) and 0.56 to
  0.89 of its capacitance at slow, Metal5 lowest.

Coupling is not a cause. Both extractions keep couplings and the timer
grounds them, and the router's extraction gives 2% more total capacitance
than sign-off's at the same corner, although it assigns more of it to
coupling (58% against 37%).

The worst paths have a cause of their own. The nets on the worst 100 paths
were routed 1.45 times their Steiner length, against 1.09 over all signal
nets. The worst three paths run through net379474, a single inverter of
size 1 that drives 2,384 um of wire (0.49 pF), routed east to x = 3,195 um
and back. Its global route was 1,044 um and its Steiner length 875 um. No
estimate made before detailed routing can see that detour.

Per layer
---------

Resistance in ohm/um and capacitance in fF/um per routed micron, at slow.
The sign-off and extraction rows are least-squares fits over the 229,314
signal nets (resistance on length and vias, capacitance on length alone,
so that the layer values take in the vias' capacitance):

====================  =============  =============  =============  =============  ===========
values                Metal2         Metal3         Metal4         Metal5         Via1 to 4
====================  =============  =============  =============  =============  ===========
sign-off, fitted      0.441 / 0.215  0.441 / 0.206  0.440 / 0.208  0.440 / 0.152  20 ohm
extraction before     0.438 / 0.195  0.439 / 0.185  0.440 / 0.184  0.440 / 0.140  2 ohm
extraction after      0.438 / 0.219  0.439 / 0.207  0.440 / 0.206  0.440 / 0.157  20 ohm
platform's layer set  2.535 / 0.169  1.543 / 0.183  0.631 / 0.166  0.684 / 0.086  2 ohm
flow/set_rc.tcl       0.440 / 0.188  0.440 / 0.180  0.440 / 0.183  0.440 / 0.133  20 ohm
====================  =============  =============  =============  =============  ===========

The layer capacitance in flow/set_rc.tcl is the fitted value less 13%.
With the layer values alone, the global-route estimate of this layout gives
1.14 times sign-off's signal capacitance. Most of that is capacitance
that the estimate adds to the length of its own: with 0.1 fF/um on every
layer it gave 2,438 pF for 21.9 m of global route, 11% over the 2,189 pF
of the length alone. The layer values were scaled to bring the estimate's
total to sign-off's.

Placement takes one value per kind of net. For signal nets we took
sign-off's resistance and capacitance over the Steiner length of all signal
nets, 2.51 ohm/um and 0.206 fF/um at slow (the platform's were 2.07 and
0.173). The resistance takes in the vias and the capacitance the routed
length. For clock nets the fit gives 1.43 ohm/um and 0.168 fF/um, but the
clock trunks are estimated with the layer values at placement as well: a
clock value of a third left the clock nets' capacitance unchanged, and
halving the layer values halved it.

Net totals
----------

Totals of each source against sign-off's slow file, capacitance over
resistance. "Worst paths" are the signal nets on sign-off's worst 100
setup paths (819 nets):

===================  =============  =============  =============
source               signal nets    clock nets     worst paths
===================  =============  =============  =============
extraction before    0.912 / 0.265  0.898 / 0.405  0.914 / 0.323
extraction after     1.022 / 0.995  1.006 / 0.985  1.024 / 0.995
placement before     0.841 / 0.858  0.861 / 0.941  0.686 / 0.847
placement after      1.004 / 1.298  1.090 / 0.587  0.826 / 1.193
global route before  0.869 / 0.586  1.255 / 0.897  0.803 / 0.558
global route after   1.001 / 1.053  1.416 / 0.910  1.027 / 0.961
===================  =============  =============  =============

Worst paths
-----------

Setup slack in ns, and the mean and mean absolute difference from
sign-off at sign-off's worst 100 endpoints and at all 548 that fail there
(positive is optimistic). "Sign-off file" is sign-off's slow file read by the flow's
timer, which checks the comparison itself:

===================  ======  ======  =======  ============  ============  ============  ============
source               worst   tns     failing  worst 100     worst 100     failing 548   failing 548
                                              mean          absolute      mean          absolute
===================  ======  ======  =======  ============  ============  ============  ============
sign-off             -2.022  -217.4  548
sign-off file        -2.028  -218.4  551      -0.001        0.002         -0.002        0.002
extraction before    -1.111  -51.9   180      +0.650        0.650         +0.470        0.470
extraction after     -2.043  -241.5  596      -0.044        0.044         -0.041        0.048
placement before     -0.876  -27.7   124      +1.269        1.272         +0.822        0.838
placement after      -1.613  -238.7  799      +0.832        0.875         +0.365        0.525
global route before  -2.151  -196.5  329      +1.026        1.026         +0.301        0.665
global route after   -1.149  -246.4  686      +0.596        0.634         +0.110        0.276
===================  ======  ======  =======  ============  ============  ============  ============

The placement and global-route rows are the estimates on the finished
database, so the netlist and the clock tree are sign-off's. The
global-route estimate on 5_1_grt.odb gave the same figures before and
after (-2.151 and -1.149 ns, TNS -196.5 and -246.4 ns), because the
finished database keeps the same global routes.

The router's extraction now agrees with sign-off within 0.05 ns on the
worst 100 paths, under 1% of the 6.25 ns period. The estimates do not meet
5% there: the global-route estimate is 0.60 ns optimistic (9.5% of the
period) and the placement estimate 0.83 ns, nearly all of it on the
detoured nets. Over all failing endpoints they are 0.11 and 0.37 ns
optimistic, and their total negative slack is 10% and 13% over
sign-off's.

We tried values fitted to the worst 100 paths instead. Placement values of
2.45 ohm/um and 0.252 fF/um at slow brought the worst 100 to +0.22 ns, but
the total negative slack to -1,201 ns, and the layer capacitance without
the 13% cut brought the global-route estimate to +0.18 ns and -664 ns.
Repair with those would buffer three to five times as many paths as
sign-off fails, so we kept the values fitted to all nets. The detoured
nets want a fix in routing or in the ECO, which now sees them as sign-off
does.

Corners in the flow's extraction
--------------------------------

The flow's extraction now uses sign-off's corner scaling. flow/eco.tcl
writes the extraction once and reads a copy for each corner with the
capacitance unit of flow/set_rc.tcl's corner scale (1.12 at slow, 0.88 at
fast), as sign-off does. scripts/clock_arrivals.tcl does the same for its
one corner, and flow/report_timing.tcl and both scripts source
flow/set_rc.tcl. The flow's stages find it through LAYER_PARASITICS_FILE,
which the flow's scripts read. SET_RC_TCL is set to the same file, but
the flow's scripts do not read it, and detailed placement sources the
platform's file for its own report.

The ECO's extraction step, run alone on this database with the new
settings, read:

======  ====================  ===========  ===========
corner  figure                ECO's step   sign-off
======  ====================  ===========  ===========
slow    setup                 -2.043 ns    -2.022 ns
slow    hold                  +0.011 ns    +0.018 ns
fast    hold                  -0.102 ns    -0.103 ns
======  ====================  ===========  ===========

The clock-tree figures change the most (``make clock-tree``'s script at
slow, on this database):

=============================  =============  ========
parasitics                     insertion      skew
=============================  =============  ========
router's extraction, before    3.412 ns       0.674 ns
sign-off's slow file           3.974 ns       1.084 ns
router's extraction, after     4.021 ns       1.139 ns
=============================  =============  ========

The tree is therefore 0.26 ns later on average, and its skew far wider,
than the earlier clock-tree records said.

Placement on 3_place.odb, with ideal clocks, went from +0.194 ns (no
failing endpoint) to -0.221 ns (TNS -4.5 ns) with the new values.

Not checked
-----------

- No layout was made with the new values, and the ECO was not rerun. The
  repair steps and the ECO will now see more negative slack from
  placement on, which will add buffers.
- ``make parasitic-correlation`` was checked with ``make -n``. Its
  commands were run by hand on the main build tree's database with one
  thread, into a folder outside the build tree. Sign-off's output folder
  is the one named above.
- The typical corner and setup at fast were not compared, and the shift
  mode was not timed.
- The generator refuses a parasitics file with nets that the layout lacks.
  It failed on the placement estimate of 3_place.odb, 4,957 nets of which
  are not in the finished database.
