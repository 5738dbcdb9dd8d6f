Run 014: area recovery at the causes of the growth after placement
===================================================================

Release 1.1 (runs/013) ended at 67.4% utilization on the timing ECO's final
DEF, against 62.1% at placement and the plan's 59% to 65%. This run traced
where each kind of cell added after placement came from, fixed the causes
that the tracing showed, and judged the fixes on whole layouts. RTL,
constraints, floorplan and outline are unchanged.

Layouts, each a whole build (synthesis, layout, sign-off's extraction for
the ECO, ECO) at eight threads, on commits or working trees as named:

=====  ==========================================================  =========================
run    what changed                                                 verdict
=====  ==========================================================  =========================
014a   nothing: commit 62618ff (release 1.1) rebuilt                the layout traced below
014b   macro ties shared, no diode on tied macro inputs, clock      kept
       gates up their trees, buf_2 pads, ECO hold on missed ends
014c   014b and leaf cells sized down                               kept
014d   014b with a 50% density cap in the gaps beside the tables     rejected
014e   014c, no macro diodes, stronger routability in placement      rejected
014f   014e with the columns 30 rows below the tables               rejected
014g   014c with no macro diodes (commit 554fa39)                    rejected
014h   014c with a macro lead of 0.36 ns (commit 259c529)            stopped, see 014i
014i   014h, global routing's setup repair without its last step    stopped, see 014j
       (commit 71f26f8)
014j   014i, port tie cells kept (commit 119fc38): the record run    chosen
=====  ==========================================================  =========================

The clock tree's settings were first tried on 014a's placement alone, by
running the layout's clock-tree stage again from it (trials T0 to T9 below).

014a: release 1.1 rebuilt
-------------------------

Commit 62618ff rebuilt from its synthesis onwards matched runs 011b and 013
exactly: the ECO's slack table (sign-off's extraction before it -0.138 ns
setup at slow, +0.024 ns hold at fast; 2,139 cells added in round 1 and 8
in round 2), and every kind's count and area in scripts/area_by_kind.py's
table (235,441 / 4.600 mm2 routed, 237,579 / 4.616 mm2 after the ECO;
utilization 62.1%, 67.2% and 67.4%).

Tracing by kind
---------------

All figures in this section are of 014a unless named otherwise.

Clock tree
~~~~~~~~~~

scripts/clock_tree_levels.tcl on the database after the tree (slow corner,
no derates, placement wires) gives 15,129 cells on clk's network:

=================  ======  ==========  ====================================
kind               cells   area mm2    cells
=================  ======  ==========  ====================================
trunk and taps     85      0.003       inv_16, buf_16
builder's tree     9,545   0.283       2,453 buf_16, 3,089 inv_16,
                                       2,687 inv_8, 1,316 smaller
pads               4,470   0.065       buf_4
clock gates        863     0.027       slgcp_1 (562 of them copies)
other              165     0.004       split and apart buffers
=================  ======  ==========  ====================================

The builder's leaves are 6,727 cells for 41,009 registers (6.1 pins each,
2,564 leaves at the fanout limit of 8), and their nets span 88 um on average
(half-perimeter). 5,741 of them are 16- or 8-strength cells: 2,540 inv_8,
2,079 inv_16, 1,622 buf_16. The builder aims at a slew of 83.6 ps at the
registers (its LPN-0154 note), and the slowest edge at any register was
0.081 ns at slow. The tree is 17 to 25 levels deep from the clk pin.

The pads stood ahead of these branches (chain ends read on the database):

==================================  ======  =====  ===============
branch ahead of which a chain ends  chains  pads   longest chain
==================================  ======  =====  ===============
a tap (trunk balance)               57      414    14
free registers below a tap          465     2,627  10
a clock gate                        726     1,429  5
==================================  ======  =====  ===============

The cause of the middle row shows in the tree as the builder left it, before
any pad (its database saved with the flow's snapshot switch): within each
tap the gates' clock pins arrive within 5 ps of the tap's free registers,
and the gated registers 0.5 to 0.7 ns later, the gate's own delay (0.166 ns
on average) and its own tree. The builder balanced the gates' clock pins as
leaves; so the balance padded each tap's free registers up to its gated
ones. Across taps, the branches' natural ends spread from 0.69 ns (west tap
0) to 3.03 ns (column B tap 6, gated), most of it the trunk's length from
the southwest corner; that part is what the 414 pads ahead of the taps
absorb.

Plan from the sinks. 41,009 registers at the fanout limit of 8 need at least
5,127 leaves; the builder fills its clusters to 8 where its default diameter
allows, and 6.1 on average. Capping the cluster diameter at 40 um (trials T1
and T2) made 16,500 leaves and doubled the network. Leaves of 4-strength
drive six pins over 90 um within 0.16 ns at slow on placement wires (0.11 ns
at typical, where clock pins are held to 150 ps). The insertion limit of
3.0 ns at slow leaves about 1.0 ns below the farthest taps, whose outputs
switch at 1.95 to 2.0 ns: a gate feed, the gate and its tree of two to four
levels fit; a deeper gated tree or a slower leaf does not. The skew limit
of 0.6 ns then needs pads only for the trunk's spread and for what remains
between free and gated branches once the gates move up their trees; the
pads balance every branch to the latest, and the routed skew stays near
0.45 ns at slow.

Tree trials on 014a's placement (clock-tree stage only; insertion and skew
from ``scripts/clock_arrivals.tcl`` at slow on placement wires, areas from
scripts/clock_tree_levels.tcl):

=====  ============================================  ========  ======  =========  ======
trial  settings                                      network   pads    insertion  skew
                                                     mm2                ns         ns
=====  ============================================  ========  ======  =========  ======
T0     release 1.1                                   0.382     4,470   2.853      0.418
T1     cluster diameter 40 um, no 16-strength cells  0.517     7,676   3.241      0.423
T2     leaf slew 0.15 ns, cluster diameter 40 um     0.601     6,828   3.019      0.404
T3     leaf slew 0.15 ns                             0.367     4,441   2.956      0.420
T4     leaf slew 0.15 ns, no inverters               0.407     4,724   2.997      0.403
T5     no 16-strength cells                          0.320     4,836   2.902      0.410
T7     T5, gates up the tree, buf_2 pads             0.285     4,199   2.933      0.382
T8     T0, gates up the tree, buf_2 pads             0.344     3,230   2.857      0.388
T9     T8, leaves sized down                         0.225     3,530   2.901      0.382
=====  ============================================  ========  ======  =========  ======

(T6, the builder's leaf cell fixed to buf_4, made 22,131 clock cells and was
stopped.) The leaf slew setting alone (T3) left the leaves at 16 strength,
so their size was not the builder's slew aim but its own choice; T9's
sizing after the builder is what the flow now does.

Tie cells
~~~~~~~~~

scripts/tie_cells.tcl on the placed database: 11,027 tie cells drive 44,702
pins. 39,322 of the pins are reset pins of scan flops whose register has no
reset, and the layout tool shares those tie cells among neighbours (4,721
tie cells with 8 pins, 5,966 with one). The other 4,556 are tied macro
inputs (the 2P macros' B-port write data and masks, BIST data and masks,
A-port masks, and the delay pins), and each had a tie cell of its own, on
average 11 um from its pin. 32 more tie cells drive the constant output
ports, bits 63:60 of each vertex word.

The 4,556 cells added after placement appear in global routing's design
repair (its RSZ-9912 note, "added 4556"): each drives one sg13g2_antennanp,
the diode that every macro input got before global routing. On a tied
macro input that diode was a second load, and the repair gave it a tie cell
of its own. Distances: at placement 887 tie cells reach loads 80 um or more
away and 2,246 stay within 10 um; the longest reach is among the shared
reset ties.

ECO hold repair
~~~~~~~~~~~~~~~

The ECO reads sign-off's extraction at slow, typical and fast and repairs
hold to a margin of 0.02 ns. Before it, sign-off's extraction read +0.024 ns
at fast; its clock step then took 9 pads out (2 of 2 chains, and 7 above
the clock pins of 3 macro branches), and the repair found 4 ends short of
the margin, worst -0.017 ns at a slice-store macro's A_DIN[8]. Its own table
shows every end at the margin after 2 buffers and 5 resized cells. The
remaining 1,975 buffers of round 1 went to ends that met the margin: the
repair pads ends that meet hold narrowly "for coupling and variation" for
up to 0.6% of the area (its RSZ-9495 note), which took the worst end on the
case tables' A_DIN and A_BIST_ADDR pins to +0.080 ns. So 2 of the 1,985 hold
buffers were needed at fast on sign-off's extraction. The ECO now repairs
only the ends that miss its margin.

Macro input diodes
~~~~~~~~~~~~~~~~~~

Of 7,275 diodes, 4,556 stood on tied inputs and 2,719 on inputs that a cell
drives. The premise of release 1.1's diodes, that the SRAM abstracts carry
no gate area, does not hold: every input pin of both macro views has an
ANTENNAGATEAREA (0.20085 um2 on most). To find which nets need a diode, all
2,644 macro diodes were taken out of 014b's routed database and the GDS
streamed again; sign-off's antenna check (``--only antenna``) then found two
nets, net364898 into lane bank 6's A_DIN[7] (Metal3, ratio 283.35 against
200) and net369076 into a hold buffer (206.94), and the layout tool's own
antenna check on the same DEF found the same two and no other. Taking the
diodes out of the flow (014g) let the router's antenna repair place 28
diodes, but on the same placement global routing's overflow went from 3,972
to 7,130 tracks: the diodes had held the sites beside the macro pins, where
logic then went. The diodes on driven inputs therefore stay, for that
reason and not for the antenna rules.

Repair buffers
~~~~~~~~~~~~~~

scripts/repair_buffers.py by the name that each repair gives its buffers:

=========  =========  ======  ======
kind       placement  routed  ECO
=========  =========  ======  ======
fanout     7,711      7,715   7,715
slew       15,872     14,240  14,381
load       1,548      1,371   1,392
setup      10,582     15,570  15,570
all        35,713     38,896  39,058
=========  =========  ======  ======

(slew is ``load_slew``, load is ``max_cap``, setup is ``rebuffer``.) The
growth after placement is setup repair: 4,988 buffers at the clock tree and
global routing, less 1,632 slew buffers that it took out, and 162 in the
ECO. Global routing's design repair added 1,830. In 014b and 014e the last
step of global routing's setup repair ("all cells are sized together",
its RSZ-9969 note) also inserted 3,500 to 3,800 buffers with every end
already met; in 014c it inserted none.

The fixes
---------

- Tie cells of macro inputs are shared: up to eight tied pins of one macro,
  of one value, within 40 um along its edge, take the tie cell nearest their
  middle, moved beside them; the shared nets are kept from the repairs;
  (flow/place_repair.tcl). 4,556 became 688.
- Tied macro inputs get no diode (flow/macro_diodes.tcl).
- Clock gates move up their tap's tree to the highest net of their polarity,
  behind a buffer for up to eight gates; builder cells left without a load
  go. Leaf cells then step down one size at a time, at most twice, while
  their registers' edges stay within 0.16 ns at slow on placement wires.
  Pads are buf_2 (flow/post_cts.tcl).
- The ECO's hold repair mends only the ends that miss its margin
  (tools/tools.mk).
- The macro branches lead the latest register by 0.36 ns instead of 0.30:
  with the gates up their trees the registers end closer to the latest, and
  014c's macros led the registers' mean by only 0.203 ns at slow (014a
  0.241).
- Global routing's setup repair leaves out its last step, which sizes all
  cells together (flow/pre_global_route.tcl). On 014h's database after the
  tree it added 3,968 buffers and resized 10,330 cells with every end met,
  for +0.070 ns on global routes; without it, 4,502 cells resized, no
  buffer, +0.243 ns. It had added 3,500 to 3,800 buffers in 014b and 014e.
- 014i's first sign-off steps failed the structure check: the tie sharing
  had also taken out 32 tie cells with no cell load, which drive the
  constant output ports. They stay (014j).

014j against 014a
-----------------

014j is the layout of commit 119fc38, built from a clean checkout with an
empty build folder. Count / area in mm2 by kind (scripts/area_by_kind.py;
macros and fill left out):

===================  ===============  ===============  ===============  ===============
kind                 014a routed      014a ECO         014j routed      014j ECO
===================  ===============  ===============  ===============  ===============
logic                149,378 / 3.680  149,378 / 3.680  150,205 / 3.689  150,205 / 3.689
antenna diodes       7,275 / 0.040    7,275 / 0.040    2,675 / 0.015    2,675 / 0.015
clock trunk          85 / 0.003       85 / 0.003       85 / 0.003       85 / 0.003
clock tree           9,673 / 0.286    9,673 / 0.286    9,745 / 0.164    9,745 / 0.164
clock pads           4,629 / 0.069    4,620 / 0.069    3,526 / 0.032    3,513 / 0.032
clock gate copies    562 / 0.017      562 / 0.017      562 / 0.017      562 / 0.017
hold buffers         4,425 / 0.042    6,410 / 0.057    3,619 / 0.034    3,624 / 0.034
repair buffers       38,896 / 0.305   39,058 / 0.307   39,454 / 0.309   39,462 / 0.309
resized or remapped  3,739 / 0.036    3,739 / 0.036    2,784 / 0.027    2,784 / 0.027
port buffers         1,196 / 0.009    1,196 / 0.009    1,198 / 0.009    1,198 / 0.009
tie cells            15,583 / 0.113   15,583 / 0.113   7,159 / 0.052    7,159 / 0.052
all                  235,441 / 4.600  237,579 / 4.616  221,012 / 4.352  221,012 / 4.352
utilization          67.2%            67.4%            64.8%            64.8%
===================  ===============  ===============  ===============  ===============

(The clock tree row counts the gates' 150 feed buffers with the builder's
cells.) At placement 014j has 197,220 cells and 4.041 mm2 (61.8%): 014a's
placement less the tie cells. After placement it adds 0.311 mm2 where 014a
added 0.547. Repair buffers by kind (placement, routed, ECO): fanout
7,711 / 7,937 / 7,937, slew 15,872 / 14,339 / 14,347, load 1,548 / 1,404 /
1,404, setup 10,582 / 15,774 / 15,774. Tie cells: 688 on the macros' tied
pins, 32 on the constant output ports, and the rest shared among the reset
pins of registers without a reset (5,093 with eight pins, 1,430 with one).

Timing of 014j: the flow's estimate on the routed database -0.350 ns at slow
(014a -0.418); sign-off's extraction before the ECO +0.153 ns setup at slow
and -0.001 ns hold at fast (014a -0.138 and +0.024). The ECO's clock step
took 13 pads out of 13 chains whose sinks ended past the earliest sink plus
0.55 ns (2.412 to 3.007 ns at slow before it), and its repair added 13
cells and resized 6; on its own extraction it ended at +0.103 ns setup at
slow and +0.020 ns hold at fast, the margin that it asks for.

Clock tree of 014j on the ECO's routed database (``make clock-tree``,
extracted, no derates):

======  =========  ======  ======================  ==================
corner  insertion  skew    macros ahead of the     clk_reg insertion,
        ns         ns      registers' mean (ns)    skew (ns)
======  =========  ======  ======================  ==================
slow    2.941      0.502   0.269                   0.588, 0.070
typ     1.932      0.348   0.162                   0.389, 0.052
fast    1.369      0.265   0.105                   0.274, 0.041
======  =========  ======  ======================  ==================

(014a, as run 013b: insertion 2.934 / 1.947 / 1.386 ns, skew 0.522 / 0.383 /
0.287 ns, macro lead 0.241 / 0.149 / 0.103 ns.) The network is 0.230 mm2
with the gates (014a 0.383).

Strips (``make final-floorplan`` on 014j's ECO DEF): west 60.6%, middle
60.5%, east 61.7% placed density against about 60% (014a 63.3%, 63.6%,
65.3%); column A 47.0%, column B 49.0%. ``make check-floorplan`` on the
placement passes.

Parasitic correlation of 014j (``make parasitic-correlation`` on the ECO's
database against the record run's sign-off parasitics and timing; "after"
is the flow's own wire values, "before" the platform's). Setup at slow, and
the mean difference from sign-off on sign-off's worst 100 endpoints:

===================  ============  =====  ========  ===================
source               worst (ns)    TNS    failing   worst 100, mean
                                                    (absolute) diff.
===================  ============  =====  ========  ===================
sign-off             +0.152        0.0    0
extraction after     +0.103        0.0    0         +0.014 (0.018)
placement after      -0.360        -18.3  116       +0.195 (0.204)
global route after   -0.355        -0.4   1         -0.052 (0.073)
===================  ============  =====  ========  ===================

Net totals against sign-off (capacitance / resistance, 217,360 signal
nets): placement 1.071 / 1.357, global route 0.986 / 1.094, the router's
extraction 1.023 / 0.995. On sign-off's worst 100 endpoints the placement
estimate differs by +0.195 ns on average (difference as the script prints
it, 0.204 ns absolute) and global routes by 0.073 ns absolute; the placement
estimate's own worst endpoint, -0.360 ns, lies on paths that sign-off reads
with slack, which is the route-slack row. Sign-off
has no failing endpoint, so the script's columns for failing endpoints are
empty (it prints nan there).

Global routing of 014j: first routes 4,299 tracks over the adjusted capacity
(014a 3,146), 3,789 left after the repairs (014a 2,407), in the same places:
the gaps between the case tables and the columns, where the columns' tops
meet the tables' lower corners. Detailed routing ended with no violation.
This misses the job's target of no overflow; none of 014d, 014e and 014f
reached it.

Rejected
--------

- 014d, a 50% density cap over the gaps beside the tables: the first routes
  overflowed as much (4,345 tracks), the tightest place moved south of the
  cap, and detailed routing ran slowly ("routed as a hard one").
- 014e, placement's routability aim 0.9 and coefficient 3 (the defaults
  1.0 and 2): first routes 4,043 tracks, 3,726 left, 2.7% more wire, the
  routed estimate -0.354 ns, and the last sizing step of global routing's
  setup repair added 3,539 buffers: 65.0% final.
- 014f, 014e with the columns 30 rows below the tables instead of 10: first
  routes 9,338 tracks; stopped.
- 014g, no macro diodes: see above (7,130 tracks left).
- An ECO step that gives spare slack back for area (``-recover_power 50``
  with a setup margin of 0.05 ns, on 014c): 8,495 cells resized, 0.027 mm2
  and 0.3 points of utilization recovered, setup after the ECO +0.003 ns on
  the router's extraction. Not kept: it spends the setup margin.

The record run: 014j's whole sign-off
-------------------------------------

A fresh clone of 119fc38 with ``build/`` linked to an empty folder, ``make
signoff SIGNOFF_ARGS=--record``, four jobs. Layout, sign-off's extraction
and the ECO took 17 minutes; the sign-off command ran 02:20 to 03:48 (88
minutes, routing's check the longest at 4,432 s and mutants last at
5,002 s), and the used memory, sampled every 20 s, peaked at 34.0 GB of 47.
(Two earlier starts on the same clone were stopped: the first on the build
of 71f26f8, whose structure check failed as above; the second wrote its
figures but its reports were emptied by a third start in the same folder, so
its verdict was not read. Its runs/signoff.csv equals this run's.)

Verdict: **SIGNOFF PASS** (not under the release bars), 29 checks passed,
5 not applicable (frozen, rebuilt, levels, faults, and record, which was
written: 43 figures in runs/signoff.csv). The project's own checks after it:
5 passed (known outputs, scan shift, BIST netlist, clock tree, clock-cell
drop), and the final floorplan failed on the strips as signoff/pending
lists.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure (014j)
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
   * - power in the workload window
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
     - 24 of 24; 6 of 6; 2 of 2

The routing check flagged no net, so the ECO's list of rerouted nets stays
empty for this layout. The counted release run (``--release`` on a fresh
clone, alone) was not made in this run.

Not run
-------

- The release run on 119fc38 or a later commit with the same layout inputs:
  made afterwards as run 015 on 0e7405f (runs/015).
- ``make views``, the integration notes' clock table and the per-rail drop
  report (runs/ir-report.rst) from 014j: made from run 015's rebuild of the
  same layout.
- The stricter antenna deck.
