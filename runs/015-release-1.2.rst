Run 015: the release run of release 1.2
========================================

The counted run of release 1.2: ``make signoff SIGNOFF_ARGS=--release`` on
a fresh clone of commit 0e7405f, with ``build/`` linked to an empty folder,
four sign-off jobs, against the record that run 014j (runs/014) wrote into
runs/signoff.csv. Between 119fc38, the commit of 014j, and 0e7405f only
documents, records and tools/README.rst changed, so the layout's inputs are
the same.

It was the first run of the session. A CI run (.ci/run on a second fresh
clone) ran beside it for its first 14 minutes, during synthesis and layout,
which run at a fixed thread count; the sign-off command itself ran alone.

Build
-----

Synthesis, layout, sign-off's extraction for the ECO and the timing ECO
took 16 minutes (04:33 to 04:49): layout to the final database 6 minutes,
sign-off's extraction 9 minutes, the ECO 1 minute.

The rebuild matched 014j exactly:

- the flow's own routed estimate: setup -0.350 ns at slow, TNS -17.48 ns,
  hold +0.060 ns;
- global routing: 4,299 tracks of overflow on the first routes, 3,789 left
  before detailed routing, which ended with no violation;
- the timing ECO's table: sign-off's extraction before it +0.153 ns setup at
  slow and -0.001 ns hold at fast; the clock step took 13 pads out of 13
  chains; round 1 added 13 cells and resized 6, and the router's extraction
  after it read +0.103 ns setup at slow and +0.020 ns hold at fast; no net
  rerouted, no router or antenna violation;
- instances by kind (scripts/area_by_kind.py): 197,220 / 4.041 mm2 placed
  (61.8%), 221,012 / 4.352 mm2 routed and after the ECO (64.8%), every
  kind's count and area equal to runs/014's table for 014j.

The whole run
-------------

The sign-off command ran from 04:49 to about 06:15 (mutants last at
5,092 s, 85 minutes), and the project's own checks until 06:19: 1 h 46 min
for the whole ``make signoff``. The machine's used memory, sampled every
20 s, peaked at 33.3 GB of 47, 28 minutes into the sign-off.

Verdict: **SIGNOFF PASS** under the release bars, 30 checks passed, 4 not
applicable (frozen, rebuilt, levels, faults); the record check passed 45 of
45 items against runs/signoff.csv, which a release run compares and does not
write.

::

    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  slack        42 of 42 items passed, 2196 s
    PASS  rtl          6 of 6 items passed, 2342 s
    PASS  lvs          11 of 11 items passed, 2728 s
    PASS  drc          3 of 3 items passed, 2802 s
    PASS  power        4 of 4 items passed, 3306 s
    PASS  ir           2 of 2 items passed, 3824 s
    PASS  routing      6 of 6 items passed, 3978 s
    PASS  gatesim      24 of 24 items passed, 4666 s
    PASS  mutants      2 of 2 items passed, 5092 s
    PASS  record       45 of 45 items passed, 0 s
    SIGNOFF PASS capua_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

(Excerpt of the run's summary; the other passed checks were lock, design,
structure, placement, antenna, coverage, crossings, grid, parasitics,
electrical, corners, exceptions, constrained, clocks, sdc, macros and
goals.)

The project's own checks after it: known outputs, scan shift (16 of 16
chains), the BIST netlist run (pass, 2,637 core cycles), the clock tree and
the clock-cell drop passed; the final floorplan failed on the strips'
densities, as signoff/pending lists::

    ok    utilization 64.8% (cells 4.352 mm2, macros 2.298 mm2, target 62%, 59% to 65%)
    FAIL  west logic placed density 60.6%
    ok    column A placed density 47.0%
    FAIL  middle logic placed density 60.5%
    ok    column B placed density 49.0%
    FAIL  east logic placed density 61.7%

``make signoff`` therefore exits 2, as it did for release 1.1.

Figures
-------

From the run's report, with release 1.1's (run 013b) beside them.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure (run 015)
     - value (release 1.1, run 013b)
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.152 / +1.519 / +2.038 (+0.008 / +1.522 / +2.014)
   * - hold, ``func``, slow / typical / fast (ns)
     - +0.173 / +0.082 / +0.022 (+0.252 / +0.131 / +0.077)
   * - setup, ``shift``, slow (ns)
     - +17.547 (+16.653)
   * - placed instances, cell area, utilization
     - 221,012, 4.352 mm2, 64.8% (237,579, 4.616 mm2, 67.4%)
   * - wire length, vias
     - 19.33 m, 1,906,937 (20.15 m, 1,969,588)
   * - power in the workload window, typical corner
     - 550.8 mW: internal 440.5, switching 110.2, leakage 0.06; clock
       98.6, registers 205.5, logic 52.0, macros 194.6 (602.1 mW, clock
       147.8)
   * - static drop, worst rail
     - 0.871%, 10.5 mV (0.966%)
   * - clock latency, skew, slew at typical (sign-off's clocks figures)
     - 2.774 ns, 0.392 ns, 92.9 ps
   * - DRC, LVS, routing, antenna
     - 0 violations; LVS 11 of 11 items (SRAMs as black boxes); routing
       6 of 6; antenna 1 of 1
   * - gate-level simulation, equivalence, mutants
     - 24 of 24; 6 of 6; 2 of 2 (28 of 30 and 18 of 20 caught)
   * - bench: block rate of the workload run
     - 4,507 cycles a block (limit 4,545)

Clock tree (``make clock-tree`` in the own checks, on the ECO's routed
database, extracted, no derates):

======  =========  ======  ======================  ==================
corner  insertion  skew    macros ahead of the     clk_reg insertion,
        ns         ns      registers' mean (ns)    skew (ns)
======  =========  ======  ======================  ==================
slow    2.941      0.502   0.269                   0.588, 0.070
typ     1.932      0.348   0.162                   0.389, 0.052
fast    1.369      0.265   0.105                   0.274, 0.041
======  =========  ======  ======================  ==================

The clock-cell drop check read 0.87% on both rails at the worst clock cells
(14,242 clock buffers and gates, 863 of them gates), against 1.2%.

After the run
-------------

On the same build, from committed files:

- ``make port-paths``: the 166 reply-pin endpoints have +0.434 ns of setup
  at slow (emit lane 0's copy of ``lookup_rsp_data[8]``) and +0.116 ns of
  hold at fast, none failing at any corner (release 1.1: +0.631 and
  +0.119 ns).
- ``make ir-report`` on the run's results wrote runs/ir-report.rst: worst
  drop 10.5 mV (0.87%) on VDD and 10.4 mV (0.87%) on VSS at the west edge at
  mid-height, 1.09% and 1.08% at 1.25 times the power; taps carry 68 to
  86 mA (108 mA at most at 1.25 times).
- ``make views`` (about 2 minutes) and ``make views-check``: the LEF check
  passed 1,242 pins (1,252 shapes), the Liberty check 138 arcs, largest
  difference 5.5 ps (``triangle_valid`` setup at slow). The clock table and
  the reference registers in doc/integration.rst are from these views.
- runs/layout.png and runs/layout-detail.png were drawn again from the
  run's final GDS by scripts/layout_picture.py.

Open after the release
----------------------

Listed in signoff/pending and the README:

- the strips' final densities, 60.6%, 60.5% and 61.7% against about 60%
  (final-floorplan);
- the flow's placement-style routed estimate, -0.350 ns at slow, where
  sign-off reads +0.153 ns before the ECO (route-slack);
- global routing's overflow, 4,299 tracks on the first routes and 3,789
  before detailed routing, against none (global-route-overflow);
- the four surviving mutants that the bench cannot reach
  (mutants-unreachable).

The macro clock pins lead the registers' mean by 0.269 / 0.162 / 0.105 ns
(slow / typical / fast), against about 0.3 ns: short at typical and fast, as
in release 1.1 (0.241 / 0.149 / 0.103 ns), and not worse.

Stricter antenna check
----------------------

Sign-off's antenna check and the kit's antenna deck credit a gate with a
diode wherever the two are joined at any metal, so a gate whose diode only
a higher metal reaches passes. ``make antenna-strict`` writes a copy of the
kit's deck into the build folder at run time in which a net's metal counts
for its gates unless a diode of over 0.16 um2 sits on that net, and runs it
on the signed-off GDS; scripts/antenna_markers.py counts the report's
markers and fails on any.

- On run 015's final GDS: 0 markers in 31 rules, in 55 minutes at eight
  threads and 10.6 GB.
- The bad case, ``ANTENNA_FAULT=1``: the same GDS without its 2,675 antenna
  diodes (scripts/drop_cells.py) gave 190 markers, all of rule Ant.b
  (cumulative metal over gate area without a diode): 16 on Metal3, 24 on
  Metal4 and 50 on each of Metal5, TopMetal1 and TopMetal2.

Both were first run by hand with the deck and the commands that the make
target writes (the generated deck compared equal to the one run), then
again as ``make antenna-strict`` and ``make antenna-strict ANTENNA_FAULT=1``
on the same build, side by side at eight threads each (07:38 to 08:35,
with a CI run beside them for 13 minutes): "antenna pass: 0 markers in 31
rules", and "antenna FAIL: 190 markers in 31 rules" with the same counts by
rule.

Not run
-------

- A second release run: this one passed.
