Power virus
===========

The power virus must be a testbench run of under 50,000 cycles, on densely
folded surfaces, that drives the lanes and macros to their highest joint
activity. The sign-off configuration takes the ``workload`` run for it,
whose fold was chosen for the block rate (runs/002-back-end-rebuild.rst). We measured whether a
denser fold, or the dense or face-heavy run, drives the block harder.

All figures below are of ``make -j 4 activity`` at baa1f53, with
``SIGNOFF_DIR`` at the output of the sign-off run of 252ada2. It runs each
testbench run under the simulator with an activity file (SAIF) of every net
below ``dut``, from the end of the case-table load (61,863 ns, the
workload's ``table_loaded_ns``) to the end of the run, and
scripts/activity.py reads the files. The fold runs are the testbench's
``fold`` test, the workload's fold at another period (``+test=fold
+fold_period=N``, seven blocks at period 73 to stay under 50,000 cycles).
The same runs pass in Verilator, the simulator of sign-off's bench check,
with the same cycle counts.

- Net toggles count every named bit at every level of the hierarchy, less
  the macros' behavioural models and the clocks, so a net that passes a
  port counts once a level. Gated clock edges are counted apart.
- Macro accesses are the duty of each wrapper's enables, reads and writes
  apart. Lane figures are the divider lanes' inputs and the clock gates'
  enables of the divider and emit lanes.
- The estimate scales the workload's sign-off power (611.9 mW, the whole
  sign-off run of 252ada2, runs/009-closure-on-refitted-outline.rst). Each
  macro goes with the square of its access rate, because its Liberty
  energy is conditioned on two of its pins that both follow the access
  (the workload's P0 comes to 9.40 mW that way, against 9.61 mW in
  sign-off). The clock network is held, and the other cells follow the net
  toggles.

Results
-------

::

    ====================================  ========  =======  =======  =======  =====  ==========
    figure                                workload  fold_85  fold_81  fold_73  dense  face_heavy
    ====================================  ========  =======  =======  =======  =====  ==========
    run length, cycles                       46066    46654    47645    45984  18783       42493
    window, cycles                           36168    36756    37747    36086   8885       32595
    net toggles a cycle                       9921    10039    10155     9656   7327        3239
      voxel input                              330      335      336      290    175          92
      slice store                             1283     1292     1323     1133    666         349
      voxel lanes                              648      651      665      574    340         176
      vertex counter                           275      274      270      253    154          76
      crossing compaction                      853      838      831      764    605         255
      divider lanes                           1359     1406     1434     1445   1321         444
      vertex output                            147      149      148      133    146          50
      edge-index caches                        493      504      515      531    323         143
      cube assembly                            968      975      973      958    565         270
      surface-cube compaction                  498      501      501      503    398         152
      emit lanes                              1127     1139     1152     1159   1141         490
      case tables                               64       70       72       72     65          20
      lookup unit                              292      299      304      312    291         197
      triangle output                          216      223      228      237    237         102
    gated clock edges a cycle                 63.9     65.1     66.0     66.1   63.4        31.5
    P0-P3 writes a cycle                     0.994    0.978    0.952    0.872  0.506       0.276
    P0-P3 reads a cycle                      0.994    0.978    0.952    0.872  0.506       0.276
    E0a-E7b writes a cycle                   0.994    0.978    0.952    0.871  0.506       0.276
    E0a-E7b reads a cycle                    0.994    0.978    0.952    0.872  0.506       0.276
    C0-C3 reads a cycle                      0.407    0.420    0.428    0.435  0.383       0.137
    C0-C3 writes a cycle                     0.000    0.000    0.000    0.000  0.000       0.000
    crossings into divider lanes a cycle      1.63     1.68     1.71     1.74   1.66        0.57
    divider lane clocks open                  0.53     0.53     0.54     0.48   0.75        0.35
    emit lane clocks open                     0.96     0.97     0.97     0.97   0.97        0.92
    triangles a cycle                         3.26     3.36     3.42     3.48   3.33        1.30
    lookups a cycle                          0.123    0.127    0.129    0.132  0.116       0.100
    power estimate, mW                       611.9    609.4    603.3    561.7  400.7       251.4
      macros                                 194.8    189.2    179.9    151.9   53.8        15.2
      clock network                          148.5    148.5    148.5    148.5  148.5       148.5
      other cells                            268.5    271.7    274.9    261.3  198.3        87.7
    ====================================  ========  =======  =======  =======  =====  ==========

The fold runs printed these block figures:

==============  ==================  ================  ==============
fold period     triangles a beat    crossings a beat  cycles a block
==============  ==================  ================  ==============
89 (workload)   3.28                1.64              4,507
85              3.43                1.72              4,580
81              3.60                1.80              4,704
73              4.00                2.00              5,139
==============  ==================  ================  ==============

Cause
-----

The block is triangle-bound. At period 73 each emit lane offers a triangle
in 79% to 87% of cycles and the triangle port is valid in 94%, but the
lanes deliver 3.48 triangles a cycle, not four. A fold past that rate holds
the stream back, so every step denser moves activity from the units that
work once a beat (slice store, voxel lanes, P0-P3 and E0a-E7b) to those
that work once a cube or a triangle (emit lanes, C0-C3, triangle output).
The two nearly cancel in the net toggles, which rise by 2.4% at most
(period 81), while every two-port macro loses 4% of its accesses there and
12% at period 73. The dense run matches the workload's crossings and
triangles a cycle, but its fine folds and checkerboard slice hold the
stream to about half a beat a cycle (8,769 cycles a block), and the
face-heavy run is held back by its lookups and stalled triangle port
(16,240 cycles a block), so neither comes near.

Decision
--------

The workload stays the power virus, and the sign-off ``[power]`` table is
unchanged. It has the highest macro access rates and the highest estimate.
Scaled linearly instead of with the square, the macros leave period 85 level
with it (612.2 mW against 611.9 mW) and every other run below, so no run
that we tried gives more joint activity. The ``fold`` test stays in the
testbench for this comparison and is not a sign-off run.

Not run
-------

Sign-off's power and drop checks need a layout and were not run on the
alternatives. The estimates rest on the workload's sign-off power and on the
macros' Liberty power tables, and hold the clock network constant although
the gated clock edges rise by up to 3.4%.
