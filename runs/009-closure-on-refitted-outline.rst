Closure on the refitted outline
===============================

The layouts of this record use the outline of the locked limits (die
3,600 x 2,887.92 um, 740 um macro columns), the 16 um TopMetal1 and
TopMetal2 straps, a diode beside every macro input, the reply-register copies
in the emit lanes and the five-cycle deadline fix. Every layout ran on eight
threads. Sign-off figures come from ``signoff run`` with ``--only
parasitics,slack,electrical,antenna`` and four jobs, unless marked.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 10 12 14 10

   * - run
     - change
     - routed setup (flow)
     - setup (sign-off)
     - hold (sign-off)
     - slew / capacitance pins
     - clock at slow, insertion / skew
     - result
   * - 009a
     - first layout with the five-cycle fix (d4ed2b1)
     - -0.636
     - -0.479
     - -0.006
     - 58 / 25
     - 3.186 / 0.590
     - padding overshoot found
   * - 009a-eco
     - 009a after the ECO, hold margin 0.1 ns
     - n/a
     - -0.908
     - +0.106
     - 11 / 5
     - not measured
     - ECO too large
   * - 009b
     - clock gates copied for every eight registers
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.408 at the tree
     - dropped
   * - 009c
     - padding target measured in every round (853da79)
     - -0.466
     - -0.843
     - +0.019
     - 69 / 91
     - 3.197 / 0.878
     - one late branch
   * - 009d
     - 009c with the tool's repair settings in the main flow
     - -0.439
     - -0.553
     - +0.012
     - 134 / 128
     - 3.856 / 1.542 after its ECO
     - dropped
   * - 009e
     - 009c after the ECO with the clock step, hold margin 0.05 ns and
       sign-off's wires
     - n/a
     - -0.715
     - +0.063
     - 0 / 1
     - 2.873 / 0.553
     - kept

Slack is in ns at slow in ``func``; the flow's figure is its own estimate on
the routed database. The clock figures are from ``make clock-tree``,
extracted at each corner.

The first layout of the outline
-------------------------------

Before the RTL changes, the frozen RTL was laid out once on the refitted
outline with the 16 um straps (3b7ea58), and sign-off ran ``power`` and
``ir`` on its finished database: 577 mW in the workload's window, and a
worst static drop of 0.968% (11.6 mV), against 1.40% and 1.42% with the
10 um straps of runs/007. The router left 24 TopVia1 cut-spacing markers
where the case tables' edges fell under a TopMetal1 strap; the tables now
stand clear of the straps, as the columns do.

009a: the first layout
----------------------

The reply copies moved the emit lanes' worst paths. Sign-off on the finished
database read -0.479 ns on 309 endpoints (C1's capture register into lane
1's stage-1 vertex word), hold -0.006 ns at fast on two macro inputs, 58
slew and 25 capacitance pins, and no antenna or fanout miss. The clock tree
missed insertion at slow (3.186 ns) and passed skew by 10 ps.

Two causes came out of it:

- The branch padding (flow/post_cts.tcl) took its target once, before any
  pad. A pad's input is a fraction of a tap's, so the trunk sped up as the
  taps got their pads, and every sink ended behind at least one pad: the
  latest sink without its pads was at 2.70 ns and the target at 2.93 ns.
  The target is now measured again in every round, as the latest arrival
  less the pads ahead of its tap (853da79). The branches then end 2.453 to
  2.869 ns at the tree, against 2.651 to 3.065 ns.
- The ECO's hold repair, with the flow's margin of 0.1 ns on sign-off's
  wires, added 5,542 hold buffers for two endpoints 6 ps short. Its new
  nets, routed into the crowded middle strip, took the worst setup path from
  -0.481 to -0.908 ns (a repair buffer driving 759 fF). The ECO's hold
  margin is now 0.05 ns.

Setup repair at placement, at global route and in the ECO stopped with room
left in the core (RSZ-9933: "further steps gained less than they cost", 62%
of the cells' area free).

009b: clock gates at the leaf level
-----------------------------------

Each clock gate was copied for every eight of its registers, by halving its
loads across their longer side, so that no gate needed a tree of its own.
It made 4,070 copies; the taps' trees, now with the copies as sinks, spread
up to 690 um in column B, one copy drove its registers 38 um away in
0.33 ns, and the latest sink at the tree was 4.408 ns. The trial was dropped
before routing, and the gates stay copied per tap.

009c: padding target measured in every round
--------------------------------------------

The target fell from 3.033 to 2.835 ns between the first and second rounds.
After routing, 98% of the registers lay within 0.32 ns (2.52 to 2.84 ns at
slow), but one clock gate's registers in lane 2 (``table_wdata``, 44 sinks)
ended at 3.197 ns, where a tree net of 177 um took 0.368 ns, and the macros
began at 2.319 ns. Insertion and skew were missed by that one branch.

The worst setup path (-0.843 ns, lane 1's head slot into its stage-1 known
flags) ended in an AND gate driving 550 fF: its one load is 771 um away and
the net was routed 3,276 um. Two more nets of the same kind read 3,538 and
3,941 um for 580 and 730 um end to end. All three cross the stack of case
tables (x 1,478 to 2,262 um, y 1,714 to 2,379 um), over which no vertical
track is free, since the tables block Metal1 to Metal4 and Metal5 runs
horizontally. Global routing reported 7% of the die over what detailed
routing can fill, up to 145% near (1,426, 1,814) um, beside the stack.

009d: repair settings in the main flow
--------------------------------------

With ``tools/repair_settings.tcl`` sourced by every repair, placement read
-0.272 ns (against -0.779) and sign-off -0.553 ns on 124 endpoints. But the
slew and capacitance misses rose to 134 and 128 pins, and lane 3's
``table_wdata`` branch ended at 4.004 ns after routing; the ECO took nine
pads out of its chain and still left it at 3.856 ns. The main flow keeps the
tool's defaults, and the ECO keeps the settings.

009e: the ECO on 009c
---------------------

flow/eco.tcl on 009c's finished database with sign-off's parasitics
(``eco.rpt``)::

    stage   parasitics  corner  setup wns    setup tns   hold wns     hold tns
    before  sign-off    slow       -0.845       -31.57      0.235         0.00
    before  sign-off    fast        1.964         0.00      0.019         0.00
    clock: sinks 2.371 to 3.249 ns at slow, limit 2.921 ns; 15 pads taken out of 9 chains
    after   router      slow       -0.772       -54.09      0.269         0.00
    after   router      fast        2.000         0.00      0.093         0.00
    cells: 4754 added, 2008 resized, 15 removed
    router violations: 0
    antenna violations: 0

Its design repair cleared every slew miss and 90 of the 91 capacitance
pins; its setup repair reached -0.216 ns on sign-off's wires before routing
(2,692 buffers), but the rerouted nets gave most of it back. Sign-off on the
ECO's layout: setup -0.715 ns at slow on 322 endpoints (the lookup unit's
``walk_code[5]`` to ``walk_seq[63]``, through a chain of the ECO's repair
inverters whose wire reads 663 fF), hold +0.063 ns at every corner, one
capacitance pin (C1's ``A_DOUT[9]``, 65.3 fF against 64 fF), no slew,
fanout or antenna miss. The clock tree passes at every corner:

::

    corner clock     sinks macros earliest   latest   skew registers  macros  offset  result
    slow   clk       41009     44    2.319    2.873  0.553     2.653   2.415  -0.238  pass
    slow   clk_reg     849      0    0.571    0.675  0.104     0.605       -       -  pass
    typ    clk       41009     44    1.497    1.898  0.401     1.726   1.572  -0.154  pass
    typ    clk_reg     849      0    0.359    0.441  0.082     0.385       -       -  pass
    fast   clk       41009     44    1.064    1.380  0.316     1.213   1.106  -0.107  pass
    fast   clk_reg     849      0    0.239    0.308  0.069     0.261       -       -  pass

The whole sign-off run
----------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 252ada2,
with build/ linked to an empty folder and nothing else on the machine once
its layout was done. The flow, sign-off's extraction and the ECO gave the
same layout as 009e (routed -0.466 ns, and an ECO report identical line for
line). The whole sign-off then ran with four jobs in 103 minutes, own checks
included; the machine's used memory peaked at 37.7 GB (sampled every 15 s),
and its largest process at 20.2 GB. Its summary::

    PASS  lvs          11 of 11 items passed, 2027 s
    FAIL  drc          3 of 4 items passed, 3370 s
            fail rule/NW.b: 95 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (538.56, 1844.02) ...
    PASS  power        4 of 4 items passed, 3631 s
    PASS  ir           2 of 2 items passed, 4254 s
    FAIL  gatesim      22 of 24 items passed, 5364 s
            fail synth/test=bist,macro_fault=22.200.37...: BIST_STATUS 0x00000103, expected a fail with first failing macro 22
            fail final/test=bist,macro_fault=22.200.37...: (the same)
    PASS  mutants      2 of 2 items passed, 5836 s
    SIGNOFF FAIL capua_mc (not signed off): 25 passed; failed: gatesim, drc; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

The own checks: known outputs, scan shift (16 of 16 chains), memory BIST on
the final netlist (24 macros), the clock tree (within limits at every corner)
and the clock cells' drop (0.97% on VDD, 0.96% on VSS against 1.2%) passed;
the final floorplan check failed on utilization, strip density and column
A's west keep-outs.

- Every one of the 95 NW.b markers lies at x 538.6 to 539.0 um, the west
  edge of column A's macros. That stack stands on its column's west edge, so
  the side strip that the floorplan blocks has no width there, and rows of
  cells and fill reach the macros.
- In gate-level simulation the stuck bits of the case tables C0 to C3 never
  show, while those of the 20 other macros do; the same bench item passes on
  the RTL, and the project's own netlist BIST catches a stuck bit in C0 under
  the other simulator. The cause was not found in the time of this record.

Power was 611.9 mW, the worst static drop 0.97% (VDD) and 0.96% (VSS), 1.21%
at 1.25 times; runs/ir-report.rst is the per-rail report.

What is left
------------

The remaining setup misses and the one capacitance pin are wires that detour
round the case-table stack, and the ECO's own new nets routed there. The
next layout should open vertical channels through the stack (for example
the two pairs side by side rather than four high, or the stack moved to the
north edge), which changes every layout after it. The macros of column A
also stand on the column's west edge, so their west keep-out is not blocked
(``make check-floorplan`` fails, and the DRC markers sit there;
signoff/pending). Centring each stack in its column clears both. The stuck-bit
BIST run in gate-level simulation needs its cause found.
