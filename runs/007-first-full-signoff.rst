First full layout and sign-off of the frozen RTL
================================================

The RTL at 443a7f6 (registered strip crossings in the back end, per-unit
reset release, vertex port skid) was taken through the whole flow on eight
threads with the hand-built clock trunk (flow/clock_trunk.tcl): synthesis,
floorplan, placement with scan stitching, clock tree, global and detailed
routing, fill, the final database and the GDS. The timing ECO (``make eco``)
then ran on the finished database with the parasitics that sign-off had
extracted from it, and the sign-off command ran on the ECO's layout with
eight jobs.

Layout
------

========================================  =================================
figure                                    value
========================================  =================================
cells at synthesis                        165,950 (41,598 registers)
utilization at placement                  60.1% (cells 4.062 mm2, macros
                                          2.298 mm2), met (59% to 65%)
setup, func, slow, placed                 +0.273 ns (hold -0.262 ns before
                                          repair)
after the tree (placement parasitics)     +0.010 ns setup, +0.087 ns hold
after detailed routing (layout estimate)  -0.876 ns, TNS -29.64 ns, hold
                                          -0.003 ns
router violations                         0
detailed routing                          19.6 minutes on eight threads
scan                                      16 chains, 2,716 or 2,717 flops on
                                          chains 0 to 14, 849 ``clk_reg``
                                          flops on chain 15
========================================  =================================

Clock tree (``make clock-tree`` on the finished database before the ECO,
extracted at each corner; 40,793 sinks of ``clk``, 44 of them macro pins)::

    corner clock     sinks macros earliest   latest   skew registers  macros  offset  result
    slow   clk       40793     44    2.738    3.412  0.674     3.028   2.797  -0.231  FAIL
    typ    clk       40793     44    1.775    2.323  0.548     1.958   1.813  -0.145  pass
    fast   clk       40793     44    1.218    1.689  0.471     1.351   1.251  -0.101  pass

The trunk took slow insertion from 5.45 to 3.41 ns and skew from 0.79 to
0.67 ns against the layout of runs/004; both are still over 3.0 and 0.6 at
slow, and the macros are 0.23 ns early against about 0.3.

Timing ECO
----------

From flow/eco.tcl's report (layout/reports/.../eco/eco.rpt)::

    stage   parasitics  corner  setup wns    setup tns   hold wns     hold tns
    before  router      slow       -1.111       -51.88     -0.001        -0.00
    before  sign-off    slow       -2.028      -218.43      0.017         0.00
    before  sign-off    fast        1.453         0.00     -0.103        -2.70
    after   router      slow       -0.551       -13.00      0.045         0.00
    after   router      fast        1.796         0.00      0.041         0.00
    cells: 7422 added, 3242 resized, 0 removed
    routed: yes
    router violations: 0
    antenna violations: 0

Sign-off
--------

``signoff run signoff/capua_mc.toml -j 8`` on the ECO's layout. The machine's
memory limit (47 GB) stopped the run after 24 minutes, as it had stopped the
run on the layout before the ECO: the checks below had reported, and power,
ir, drc, lvs, routing, clocks, macros, rtl, gatesim and mutants had not.

::

    PASS  lock, design, bench, size, coverage, structure, placement, equiv,
          crossings, grid, parasitics, corners
    FAIL  antenna      0 of 1 items passed
          net392195 on Metal4 at C1.u_macro/A_BIST_ADDR[2] (ratio 220.27, at most 200.00)
    FAIL  electrical   1 of 19 items passed
          slew/func/slow: 23 pins over; worst g_emit_lane[1].u_emit_lane.table_wdata[45]/SCD
          3.826 ns (at most 2.507)
          fanout/func/slow: 7 pins over; worst clock_gate_tap_column_b_4/Y 31 (at most 8),
          clock_tap_east_6/X 14
          capacitance/func/slow: 14 pins over; worst load_slew347550/X 493.9 fF (at most 300)
    FAIL  slack        41 of 43 items passed
          setup/func/slow: -1.5248 ns, u_lookup_unit.received[7] to
          g_emit_lane[1].u_emit_lane.vertex_words[0].spare_word[25]; 492 of 86378
          endpoints miss, by 243.6 ns in all
          (and the recovery row in signoff/pending, which no longer fails)

Worst slack from the sign-off timing reports (timing/MODE/CORNER)::

    mode   corner  setup (ns)  hold (ns)
    func   slow    -1.525      +0.176
    func   typ     +1.083      +0.135
    func   fast    +1.782      +0.044
    shift  slow    +15.943     +0.177
    shift  typ     +18.938     +0.135
    shift  fast    +20.611     +0.044

Remaining checks
----------------

The checks that the memory limit had stopped ran afterwards on the same
layout, alone and with four jobs (``--only routing,clocks,macros,power,ir,drc,lvs``)::

    PASS  lvs          11 of 11 items passed
          note: black boxes, not checked inside: the two SRAM macros (the kit's)
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD and VSS at the 6 points of power.sources
    PASS  routing      6 of 6 items passed
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run (decks.extra_rules is false)
          note: density was not checked
    figures: wire_length_um=2.1741e+07 power_mw=571.47

The drop analysis read 0.571 W in the power window (the grid was sized for
0.43 W). ``make clock-cell-drop`` on its results::

    12740 clock buffers and gates (301 gates), limit 1.2% of 1.2 V
    FAIL  VDD: worst clock cell 1.40% (16.8 mV) at clkbuf_leaf_12_clock_tap_west_2_out
          (sg13g2_buf_8, 29.717, 1095.75), 2179 over the limit
    FAIL  VSS: worst clock cell 1.42% (17.1 mV) at clock_pad_1597
          (sg13g2_buf_4, 378.604, 1848.04), 2284 over the limit

Per-rail IR report
------------------

Worst static drop in each 300 um tile, from ir/VDD.voltage.csv and
ir/VSS.voltage.csv of that run (545,807 and 545,783 pins), at the
workload's power:

====  ===============  ==============  ==============================================
rail  place (um)       drop            cause
====  ===============  ==============  ==============================================
VDD   12, 1096         16.8 mV, 1.40%  west logic at mid-height: the farthest point
                                       from the six taps, which stand on the north
                                       and south edges at x 616, 1828 and 3040, west
                                       of the first tap column
VDD   311, 1225        16.7 mV, 1.39%  the same band, the voxel lanes and crossing
                                       compaction
VDD   393, 1838        16.7 mV, 1.39%  branch padding buffers of the clock's west
                                       spine, in the same band
VSS   379, 1849        17.1 mV, 1.42%  the same band, at the clock's west spine
VSS   904, 1055        17.0 mV, 1.42%  a supply pin of slice store P2 in column A,
                                       in the same band
VSS   298, 1108        16.4 mV, 1.37%  west logic at mid-height
====  ===============  ==============  ==============================================

The least drop, about 8.4 mV, is beside the taps. Every hot spot lies in the
west third at mid-height, so the drop is set by the distance from the taps
and by the power of 0.571 W against the 0.43 W that the grid was sized for.
What would clear the clock cells' 1.2%: taps at mid-height on the west edge
(for the chip's bumps), or wider TopMetal straps over the west strip and
column A; neither has been tried.

Findings
--------

- Recovery passes: the per-unit reset release registers took the core
  reset's 35,000-register net apart.
- Hold is met in both modes at every corner after the ECO.
- Setup misses at slow only, on the lookup unit's reply registers into the
  emit lanes' vertex words across the middle strip. Sign-off's extraction
  reads these paths about 1 ns worse than the router's, so the ECO, which
  saw -0.551 ns with the router's wires, left -1.525 ns.
- The ECO's repair buffers raised the final utilization to 65.5% (cells
  4.636 mm2) and the strips' placed density to 63.1%, 60.3% and 63.5%.
- The electrical misses are the ECO's long repair chains and seven trunk
  taps below which the tree builder built no tree.
- IR drop passes sign-off on both rails (1.40% and 1.42% at the workload's
  power); the clock cells' own limit of 1.2% is missed in the west third.
