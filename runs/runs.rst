Capua-MC runs
=============

Slack is at the slow corner in ``func`` mode, with scan, clock gates, 5%
derates and 190 ps of uncertainty, at 6.25 ns up to run 015 and at 5.882 ns
in the 016 rows but 016e (6.25 ns). At placement the clocks are ideal. After
routing the figures are the layout tool's estimates on the routed database,
not extracted, up to run 015, and the flow's extraction in row 016d.
Overflow counts gcell edges over the adjusted capacity, in the 016 rows the
tracks left before detailed routing, and DRC counts the router's own
markers. Area is the standard-cell area.

=====  =========================  ===============  ========  =========  ========  ===========  ========  ===========================
run    RTL                        stage reached    WNS (ns)  TNS (ns)   hold      overflow     DRC       cell area (mm2), cells
=====  =========================  ===============  ========  =========  ========  ===========  ========  ===========================
001    first full RTL             synthesis        -1.69     -2,960     n/a       n/a          n/a       3.67, 204,077
001b   front units settled        placement        -2.47     -2,371     +0.085    29,200 (GR   n/a       4.24, 193,980
                                                                                  not done)
run1   rebuilt back end, draft    placement        -3.27     -3,463     -0.219    n/a          n/a       3.58, 164,525
run6   as run1                    placement        -0.98     -214       -0.197    n/a          n/a       3.49, 164,525
run7   back end in progress       detailed route   -0.97     -1,575     +0.062    11,417       168       n/a, 182,519
                                  (tree)
run8   rebuilt back end           detailed route   -0.24     -28        -0.172    6,958        168       3.45, 155,714
                                  (placed)
run9   counters off ports         detailed route   -0.88     -65        -0.177    1,360        168       n/a, 147,640
                                  (placed)
run10  as run9                    detailed route   -0.70     -317       -0.023    1,582        0         3.75, 147,640
ci     5c24b37, request port      detailed route   -0.99     -284       +0.040    n/a          0         3.66, 152,612
       registered
refit  as ci, outline refitted    detailed route   -1.69     -1,500     +0.036    n/a          0         3.63, 152,612
ci2    c052599, BIST stream fix   detailed route   -1.23     -376       +0.047    n/a          0         3.64, n/a
007    443a7f6 (freeze), clock    detailed route   -0.88     -30        -0.003    5 edges      0         4.56, 165,950
       trunk                      (estimate)
007e   as 007, timing ECO         ECO, sign-off    -1.525    -243.6     +0.044    n/a          0         4.64, n/a
                                  extraction
009a   d4ed2b1, reply copies      detailed route   -0.636    -78.6      -0.009    n/a          0         n/a
       and five-cycle fix         (estimate)
009c   853da79, padding target    detailed route   -0.466    -37.9      +0.002    n/a          0         4.60, 235,544
       measured every round       (estimate)
009d   009c with repair settings  detailed route   -0.439    -32.5      +0.032    n/a          0         4.68, n/a
       in the main flow           (estimate)
009e   009c, timing ECO with      ECO, sign-off    -0.715    -43.2      +0.063    n/a          0         4.65, 240,283
       clock step                 extraction
012    252ada2 netlists,          gate-level       n/a       n/a        n/a       n/a          n/a       n/a
       stuck-bit model fix        simulation
011a   tables at the north edge,  global route     -0.430    -36.9      n/a       12,445       n/a       n/a
       columns centred            (placement WNS)
011b   columns below the tables   detailed route   -0.418    -13.8      +0.047    3,146        0         4.60, 235,441
                                  (estimate)
011b   011b, timing ECO with      ECO, sign-off    +0.008    0.0        +0.077    n/a          0         4.62, 237,579
ECO    read-path clock step       extraction
011c   table channels 29 rows     global route     -0.205    -2.7       n/a       10,843       n/a       n/a
011d   table channels 25 rows,    global route     -0.377    -17.9      n/a       14,408       n/a       n/a
       columns 100 um lower       (failed)
013a   b303784, 011b rebuilt      whole sign-off   +0.008    0.0        +0.077    n/a          1         4.62, 237,579
       from a clean checkout      (FAIL: routing)
013b   3c47f52, ECO reroutes      whole sign-off,  +0.008    0.0        +0.077    n/a          0         4.62, 237,579
       net407728                  release (PASS)
014a   62618ff (1.1) rebuilt      detailed route   -0.418    -13.8      +0.047    3,146        0         4.60, 235,441
                                  (estimate)
014c   ties, tree, pads and ECO   detailed route   -0.160    -0.5       +0.047    4,362        0         4.36, 221,421
       hold fixed                 (estimate)
014g   014c without macro diodes  global route     -0.009    0.0        n/a       5,962        n/a       n/a
       (554fa39)                  (rejected)
014j   119fc38: 014c, macro lead  detailed route   -0.350    -17.5      +0.060    4,299        0         4.35, 221,012
       0.36 ns, no last repair    (estimate)
       step at global routing
014j   014j, timing ECO           whole sign-off   +0.152    0.0        +0.022    n/a          0         4.35, 221,012
ECO                               --record
015    0e7405f, 014j rebuilt      whole sign-off,  +0.152    0.0        +0.022    n/a          0         4.35, 221,012
       from a clean checkout      release (PASS)
016a   capture registers on the   ECO, sign-off    +0.001    0.0        +0.034    2,917        0         4.37, 225,667
       macro taps, 5.882 ns       extraction
016b   lead by macro kind and     ECO, sign-off    +0.061    0.0        +0.023    5,109        0         4.38, 225,712
       trimmed, ECO margin        extraction
016c   76ab6eb, 016b rebuilt,     whole sign-off   +0.061    0.0        +0.023    5,109        0         4.38, 225,712
       170 MHz grade              --record
016d   016b, main-flow hold       detailed route   -0.432    -1.92      +0.057    n/a          0         4.39, 227,458
       margin 0.05 (dropped)      (extraction)
016e   016c's layout, 160 MHz     whole sign-off   +0.429    0.0        +0.023    5,109        0         4.38, 225,712
       grade                      --record
017a   2bcff34, six faults        ECO, two rounds  -0.076    -0.50      +0.027    4,798        0         n/a
       repaired                   (router)
017b   017a, ECO up to four       ECO, router      +0.048    0.0        +0.027    4,798        0         4.37, 221,429
       rounds                     extraction
017c   c2144b0, 017b, 170 MHz     whole sign-off   +0.055    0.0        +0.024    4,798        0         4.37, 221,429
       grade, shift scan_en free  --record
017d   017b, 160 MHz grade,       whole sign-off   +0.423    0.0        +0.024    4,798        0         4.37, 221,429
       shift scan_en held at 1    --record
017e   017b, 170 MHz grade,       whole sign-off   +0.055    0.0        +0.024    4,798        0         4.37, 221,429
       shift scan_en held at 1    --record
018a   3c23790, F8 repaired       ECO, router      +0.052    0.0        +0.025    1,675        0         n/a
       (trial)                    extraction
018b   49f67ac, F8 and F9         ECO, router      +0.155    0.0        +0.074    1,215        0         4.37, 222,315
       repaired                   extraction
018c   aed5f3a, 018b, 160 MHz     whole sign-off   +0.521    0.0        +0.072    1,215        0         4.37, 222,315
       grade                      --record
018d   aed5f3a, 018b, 170 MHz     whole sign-off   +0.153    0.0        +0.072    1,215        0         4.37, 222,315
       grade                      --record
=====  =========================  ===============  ========  =========  ========  ===========  ========  ===========================

The 009 rows' cell counts are the finished DEF's instances without fill,
7,200 macro-input diodes and the 24 macros included; their area is the
cells' area without the macros.

The ``ci`` rows are ``make ci`` itself. The run at 5c24b37 took 14.5 minutes
on eight threads (placed WNS +0.095 ns, -0.181 ns after the tree). The run at
c052599 was made from a fresh checkout by .ci/run with an empty home folder,
in 15.4 minutes: 13 steps passed and the utilization check failed as listed
(placed WNS -0.123 ns, -0.271 ns after the tree). The two differ only by the
BIST stream fix and by placement, which shows how far one placement moves
the routed slack of the back end's paths.

Records of the runs that decided something:

- 001-first-synthesis.rst: the cell count by unit, eight lanes kept, the
  back end to be rebuilt.
- 002-back-end-rebuild.rst: the shared cube queue, and the workload density.
- 003-placement-repair.rst: the placer's kept buffers and the capture rows.
- 004-first-route.rst: the power-grid via markers and the first clean route.
- 005-outline-refit.rst: the outline refitted to 62% routes 0.7 ns worse, so
  the wider outline stays for now.
- 006-first-extracted-timing.rst: the sign-off timing checks on the
  finished database of c052599 (setup -0.718 ns extracted, hold met), and the
  shift-mode constraint fault that they found.
- 007-first-full-signoff.rst: the frozen RTL through the whole flow with the
  hand-built clock trunk and the timing ECO, and the sign-off checks on it
  (setup -1.525 ns at slow, hold met, insertion 3.41 ns and skew 0.67 ns at
  slow); the machine's memory limit stopped the full run twice.
- 009-closure-on-refitted-outline.rst: the layouts of the refitted outline,
  the padding target measured in every round, the ECO's clock step and hold
  margin, the whole sign-off run of 252ada2 (SIGNOFF FAIL: drc and gatesim
  failed, slack and electrical open; 103 minutes, 37.7 GB at most), and what
  is left (setup -0.715 ns at slow on the ECO's layout, on wires that detour
  round the case-table stack).
- 008-parasitic-correlation.rst: the flow's wire values against sign-off's
  extraction of the base layout; the via resistance and corner scaling
  fixed (the router's extraction within 0.05 ns of sign-off on the worst
  100 paths), and the estimates' limits on detoured nets.
- 010-power-virus.rst: switching activity of the workload against denser
  folds and the dense and face-heavy runs; the workload has the highest
  joint activity and stays the power virus.
- 011-north-edge-floorplan.rst: the case tables against the north edge,
  the columns centred in their width and placed below the tables (global
  route overflow from 40,185 to 3,146 tracks), the timing ECO's clock step
  for macro read paths and its second round, and sign-off's slack on the
  ECO's layout (+0.008 ns at slow, hold +0.077 ns); the whole sign-off run
  was not made on it.
- 012-gate-level-bist.rst: the bench's stuck-bit BIST run in gate-level
  simulation failed through two faults of the testbench's stuck-bit model
  (the case tables' names in the sign-off's netlist, and a BIST enable
  raised at power-on); with both fixed, every gate-level item passes on the
  synthesized and final netlists of 252ada2.
- 013-whole-signoff.rst: the whole sign-off runs from clean checkouts. 013a
  rebuilt run 011b exactly from b303784 and failed only sign-off's routing
  check, on one Metal2 slit at a macro pin (107 minutes, 41.6 GB at most);
  the timing ECO now reroutes that net, and 013b is the release run of
  3c47f52, SIGNOFF PASS under the release bars (116 minutes, 39.6 GB at
  most): release 1.1.
- 014-area-recovery.rst: the area added after placement traced by kind on
  release 1.1 rebuilt (014a), its causes fixed (tie cells of macro inputs,
  diodes on tied inputs, clock gates low in their trees, 16-strength leaves,
  buf_4 pads, the ECO's hold padding, the last step of global routing's
  setup repair), and the layouts that judged each fix; 014j, built from a
  clean checkout of 119fc38, ends at 64.8% utilization (67.4% in 1.1) and
  is the layout of the whole ``--record`` sign-off run.
- 015-release-1.2.rst: the release run of 0e7405f from a clean checkout,
  which rebuilt 014j's layout exactly: SIGNOFF PASS under the release bars,
  30 checks, record 45 of 45 (85 minutes of sign-off after a 16-minute
  build, 33.3 GB at most): release 1.2. The views, the integration notes'
  clock table and power, and runs/ir-report.rst were made again from it.
- 016-speed-grade-170.rst: the 170 MHz grade. The read-path and clock
  budgets at 5.882 ns, the capture registers moved onto their macros' taps
  so that the read path's clocks are common down to the tap, the lead held
  by macro kind, the ECO's setup margin, and the whole ``--record`` runs of
  one layout at both grades (016c at 170 MHz, 016e at 160 MHz).
- 017-repairs.rst: six faults repaired (BIST against a held header, table
  writes after a register reset in BIST, a header cutting the z = 1 slice,
  the five-cycle rule for completed cubes, the table FIFO's flushes, the
  scan-enable bound), the scenarios that cover them, a new layout whose ECO
  needed a third round, and the whole ``--record`` runs at both grades
  (017c at 170 MHz with ``scan_en`` free in shift, 017d at 160 MHz and 017e
  at 170 MHz with the final constraints).
- 018-five-cycle-and-register-reset.rst: two more faults repaired (a cube
  completed behind a stuck head at R+6, and the register side's view of
  the core and of BIST after ``rst_reg_n``), their scenarios, the new
  layout, which routed with +0.155 ns of setup and 1,215 tracks of
  overflow, and the whole ``--record`` runs at both grades (018c at 160 MHz
  and 018d at 170 MHz).
