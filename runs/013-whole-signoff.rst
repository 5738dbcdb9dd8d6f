Run 013: the whole sign-off of the north-edge layout
=====================================================

Two whole ``make signoff`` runs from a clean checkout, each alone on the
machine with four jobs: 013a on commit b303784 (the layout of run 011b
rebuilt from committed files), and 013b on commit 3c47f52, whose timing
ECO reroutes the one net that 013a's routing check failed.

Build
-----

A fresh clone of b303784 with ``build/`` linked to an empty folder. The
synthesis, layout, sign-off extraction and timing ECO of the first ``make
signoff`` took 20 minutes (synthesis 17 s, layout to the final database
8 minutes, sign-off's extraction for the ECO 10 minutes, ECO 1.5 minutes).

``make signoff SIGNOFF_ARGS="--record --release"`` stopped at once with
"SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own": the sign-off command takes the two in separate runs. So
013a is the ``--record`` run, and the release bars were left to a second run
against that record.

The rebuild matched run 011b exactly:

- the flow's own routed estimate: setup -0.418 ns, TNS -13.84 ns, hold
  +0.047 ns (011b: the same);
- the timing ECO's slack table: sign-off's extraction before it -0.138 ns at
  slow and +0.024 ns hold at fast, the router's after round 1 -0.011 ns and
  after round 2 +0.004 ns, hold +0.081 ns; 2,139 cells added in round 1 and
  8 in round 2 (011b: the same);
- instances by kind (scripts/area_by_kind.py on the routed and ECO DEFs):
  235,441 / 4.600 mm2 routed and 237,579 / 4.616 mm2 after the ECO, with
  every kind's count and area equal to runs/011's table.

013a: whole run on b303784
--------------------------

``make signoff SIGNOFF_ARGS=--record``, four jobs, 15:15 to 17:06: the
sign-off command took 6,436 s (107 minutes) and the project's own checks
4 minutes. The machine's used memory, sampled every 20 s, peaked at 41.6 GB
of 47, 35 to 45 minutes in (the LVS, macro and power checks side by side).

Verdict: **SIGNOFF FAIL**, 28 checks passed, 1 failed (routing), 5 not
applicable (frozen, rebuilt, levels, faults, and record, which was written
and not compared). 43 figures were written to runs/signoff.csv.

::

    PASS  size         2 of 2 items passed, 31 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 525 s
    PASS  slack        42 of 42 items passed, 1135 s
    PASS  lvs          11 of 11 items passed, 2467 s
    PASS  rtl          6 of 6 items passed, 2500 s
    PASS  power        4 of 4 items passed, 3740 s
    PASS  drc          3 of 3 items passed, 3937 s
    PASS  ir           2 of 2 items passed, 4477 s
    FAIL  routing      5 of 6 items passed, 5573 s
            fail rules/Metal_Spacing/Metal2: 1 ...: net407728 at 2778.722 2032.988 um
    PASS  gatesim      24 of 24 items passed, 5911 s
    PASS  mutants      2 of 2 items passed, 6436 s
    SIGNOFF FAIL capua_mc (not signed off): 28 passed; failed: routing

(Excerpt of the run's summary; the other passed checks were lock, design,
structure, placement, antenna, coverage, crossings, electrical, parasitics,
corners, grid, macros, exceptions, constrained, clocks, sdc and goals.)

Figures of 013a
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - value
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.008 / +1.522 / +2.014
   * - hold, ``func``, slow / typical / fast (ns)
     - +0.252 / +0.131 / +0.077
   * - setup, ``shift``, slow / typical / fast (ns)
     - +16.653 / +19.381 / +20.960
   * - hold, ``shift``, worst (ns)
     - +0.077 (fast)
   * - synthesised cells, logic cells, registers
     - 166,432, 155,456, 41,814
   * - placed instances, cell area, utilization
     - 237,579, 4.616 mm2, 67.4% (macros 2.298 mm2)
   * - die
     - 3,600 x 2,887.92 um, 10,396,512 um2, aspect 1.247
   * - wire length, vias
     - 20.15 m, 1,969,588
   * - power in the workload window (226.0 us)
     - 602.1 mW: internal 474.0, switching 128.0, leakage 0.07; clock
       147.8, registers 206.6, logic 52.8, macros 194.9
   * - static drop, worst rail
     - 0.966%, 11.6 mV
   * - DRC, LVS
     - 0 violations; LVS 11 of 11 items (the kit's SRAMs as black boxes)
   * - gate-level simulation, equivalence
     - 24 of 24; 6 of 6 (equivalence with ``scan_en`` and ``test_mode``
       at 0)
   * - coverage, mutants
     - lines 99.8%, branches 99.6%; 93.3% and 90.0% of mutants caught
   * - timed endpoints, exceptions
     - 180,337; 14 exceptions on 860 endpoints

The project's own checks after it: known outputs, scan shift (16 chains,
every bit out), BIST netlist, clock tree and clock-cell drop passed;
the final floorplan failed as signoff/pending lists (utilization 67.4%,
strip densities 63.3%, 63.6% and 65.3%).

The routing miss
~~~~~~~~~~~~~~~~

net407728 joins the buffer ``rebuffer408716`` to ``B_BIST_ADDR[4]`` of lane
bank 7's macro E7b (and ``A_BIST_ADDR[4]`` on its other side). The main
flow's router had brought it to the pin with two parallel Metal2 stubs
0.075 um apart (x 2778.62 to 2778.82 and 2778.895 to 2779.095 um) and
filled the space between them with two patches, which left a slit of
0.005 um by 0.245 um (x 2778.820 to 2778.825, y 2033.075 to 2033.320). The
same wires were in the main flow's database, so the ECO did not make them.

- The router's own check passed it, in the flow and in the ECO, and the
  kit's DRC deck in sign-off's ``drc`` check passed the GDS.
- Sign-off's routing check reads the DEF's wires into its own database with
  a different build of the router's checker (its database format differs
  from the layout tool's). That checker, run on the same DEF wires in a
  window round the net, reported the miss; the layout tool's checker on the
  same wires did not.
- Added patches that closed the slit, or covered the whole space between the
  stubs, did not clear the marker in that checker, and one that reached the
  pin broke spacing to the macro.
- With its wires destroyed and routed again alone, the net took one bend
  from its Via2 to the pin, without the second stub, and the checker found
  nothing in the window at three grid spacings.

The timing ECO now reroutes the net as its last step (flow/eco.tcl,
"REROUTED NETS", commit 3c47f52). The names in that list belong to this
layout; a name that the design no longer holds stops the ECO. Rerun on the
committed ECO, the step reported ``rerouted: 1 nets (net407728)`` and 0
router violations, and the net's new wires gave no marker in the same
window. Timing of the ECO's rounds was unchanged (the reroute comes after
them).

013b: release run on 3c47f52
----------------------------

A clean clone of 3c47f52 is the same checkout as 013a's plus that commit:
013b ran in 013a's build folder, where the content stamps of the synthesis
and layout inputs were unchanged, so only the timing ECO ran again (its
script had changed; 1.5 minutes plus the GDS), with the slack table and
instance counts of 013a. Then ``make signoff SIGNOFF_ARGS=--release``, four
jobs, 17:32 to 19:38: the sign-off command took 6,975 s (116 minutes) and the
machine's used memory peaked at 39.6 GB, 43 minutes in.

Verdict: **SIGNOFF PASS** under the release bars (report: verdict PASS,
release true, nothing left unrun), 30 checks passed, 4 not applicable
(frozen, rebuilt, levels, faults). This is release 1.1.

::

    PASS  lvs          11 of 11 items passed, 2492 s
    PASS  slack        42 of 42 items passed, 3695 s
    PASS  drc          3 of 3 items passed, 4317 s
    PASS  ir           2 of 2 items passed, 5552 s
    PASS  routing      6 of 6 items passed, 6131 s
    PASS  gatesim      24 of 24 items passed, 6474 s
    PASS  mutants      2 of 2 items passed, 6975 s
    PASS  record       45 of 45 items passed, 0 s
    SIGNOFF PASS capua_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal 013a's in the table above to the digits given, apart from
routing: 0 violations, wire length 20,153,275 um and 1,969,586 vias (two
vias fewer). The record check compared 45 items with runs/signoff.csv
written by 013a, and all passed.

The project's own checks after it: 5 passed, and the final floorplan failed
as signoff/pending lists (67.4%; strips 63.3%, 63.6% and 65.3%), so ``make
signoff`` itself ended with an error status, as the make target does while
an own check fails.

On the same run's timing reports ``make port-paths`` gave the reply pins'
166 endpoints +0.631 ns of setup at slow and +0.119 ns of hold at fast,
none failing.

The layout pictures (runs/layout.png and runs/layout-detail.png) are drawn
from 013b's GDS.

Not run
-------

- 013b did not start from an empty build folder: it reused 013a's, whose
  synthesis and layout stages its content stamps kept, and reran only the
  timing ECO. A release run from an empty folder on 3c47f52 was not made.
- The drop report per rail and tile (runs/ir-report.rst) was not made again
  from 013b; it stays that of the power and drop checks on run 011b.
- The stricter antenna deck that counts a driver joined only by a higher
  metal, and the parasitic correlation of the worst 100 paths at placement
  and global route against sign-off, were not run on this layout.
- The patches tried on net407728 were judged only in a window round the net
  with the checker's own command, not by a sign-off run.
