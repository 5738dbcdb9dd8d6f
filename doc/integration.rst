Capua-MC integration notes
==========================

Capua-MC is delivered as one flat hard block, ``capua_mc``, with no
hierarchy of its own, so its flat timing is its sign-off timing. It has two
clocks, ``clk`` for the core and ``clk_reg`` for the register port (40 ns),
asynchronous to each other, and one supply pair. These notes give what the
chip around it must provide and what the hand-off views are.

One layout serves two speed grades, which differ only in the core clock:

=========  ===============  ==================================================
grade      ``clk`` period   sign-off configuration
=========  ===============  ==================================================
160 MHz    6.250 ns         signoff/capua_mc.toml (the specification's grade)
170 MHz    5.882 ns         signoff/capua_mc_170.toml
=========  ===============  ==================================================

The func constraints take the period from ``CORE_PERIOD_NS``, so the
standalone SDC of the views serves both grades once that variable is set.

Neighbours
----------

- The fusion engine abuts the west edge and drives the voxel stream.
- The mesh writer sits across the die to the east and takes the vertex and
  triangle streams, with 20 fF of load a pin.
- The lookup responder sits north, above the east end of the block.
- The register master runs on ``clk_reg``. Its pins, the resets and the test
  pins are on the south edge.

Clock pins
----------

``clk`` enters on Metal2 at the southwest corner (x 19.53 to 19.83 um on the
south edge), beside the clock generator. ``clk_reg`` enters on Metal2 on the
south edge at x 915.26 to 915.46 um, under macro column A. Inside the block
``clk`` runs through a hand-built trunk and leaf trees to 41,009 registers
and 44 macro clock pins. The block's own tree adds its insertion delay to
every port path, so the chip's tree must give the neighbours' registers on
these interfaces their clock at the same time as the block's port registers
get theirs.

Every port budget counts from the mean arrival of the block's clock at its
registers (macros left out), at each corner. The neighbours' registers must
therefore be clocked at that mean, to within the skew that the chip allows.
The Liberty views carry the insertion delay as the clock pin's clock tree
path (``min_clock_tree_path`` and ``max_clock_tree_path``), so a tree builder
at the top can balance against it.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make views`` and its Liberty sessions on the
recorded layout of release 1.3 (run 018b, runs/018), extracted at each
corner, one corner a session. The clock tree is the same in both grades.

=======  =========  =============  ==============  ================  ==============
corner   clock      budgets' mean  port registers  window (ns),      tree path at
                    (ns)                           earliest to       the pin (ns)
                                                   latest
=======  =========  =============  ==============  ================  ==============
slow     clk        2.767          1,277           2.562 to 2.748    2.22 to 2.81
typ      clk        1.781          1,277           1.655 to 1.774    1.44 to 1.84
fast     clk        1.235          1,277           1.151 to 1.262    1.01 to 1.30
slow     clk_reg    0.616          75              0.493 to 0.560
typ      clk_reg    0.396          75              0.327 to 0.372
fast     clk_reg    0.269          75              0.229 to 0.266
=======  =========  =============  ==============  ================  ==============

- The budgets' mean is the one that the port budgets count from, with the
  constraints' 5% derates (midway between early and late arrival), over
  every register of the clock. The port register window and the tree path
  are without derates, as the Liberty is written. The tree path is the
  model's minimum and maximum for a sharp edge at the pin.
- The port registers are those behind every data port of the streams, the
  lookup port and the register port.
- The reference registers that the standalone SDCs name for that mean are
  ``g_emit_lane[1].u_emit_lane.s1_global[16]$_DFF_P_`` for ``clk``
  and ``u_reg_block.u_table_fifo.entries[1][0]$_DFFE_PP_`` for ``clk_reg``,
  chosen as nearest the mean at all three corners together. These names
  belong to that layout.

Port budgets
------------

Times count from the rising edge of the port's clock as it reaches the
block's registers (the budgets' mean above). An input launched by the
neighbour at one edge must not change at the pin before the first time and
must be stable by the second, and is captured at the next edge. An output
changes no earlier than the edge and is valid at the pin by the time given,
until the next edge.

=================================================  ===========  ============  ===============
ports                                              clock        input         output valid
                                                                arrives       by
=================================================  ===========  ============  ===============
``voxel_valid``, ``voxel_first``, ``voxel_data``   ``clk``      0 to 2.5 ns
``voxel_ready``                                    ``clk``                    3.75 ns (3.382)
``vertex_ready``, ``triangle_ready``               ``clk``      0 to 3.1 ns
``vertex_*`` and ``triangle_*`` outputs            ``clk``                    3.15 ns (2.782)
``lookup_req_ready``, ``lookup_rsp_valid``,        ``clk``      0 to 2.8 ns
``lookup_rsp_data``
``lookup_req_valid``, ``lookup_req_data``,         ``clk``                    3.45 ns (3.082)
``lookup_rsp_ready``
``rst_n``, ``scan_en``, ``test_mode``,             ``clk``      0 to 2.5 ns
                                                                (2.353)
``scan_in[14:0]``
``scan_out[14:0]``                                 ``clk``                    3.75 ns (3.529)
``reg_req``, ``reg_write``, ``reg_addr``,          ``clk_reg``  0 to 16 ns
``reg_wdata``, ``rst_reg_n``, ``scan_in[15]``
``reg_ack``, ``reg_rdata``, ``scan_out[15]``       ``clk_reg``                24 ns
=================================================  ===========  ============  ===============

Figures in parentheses are the 170 MHz grade's where they differ: the
outputs' times are the period less the neighbour's budget, which stays in
nanoseconds, and the test and reset ports' budget is 40% of the period. In
scan shift both clocks run at 40 ns in both grades, and every input arrives
0 to 16 ns after the edge and every output is valid by 24 ns. The drivers are taken as
``sg13g2_buf_4`` and the loads as 10 fF a pin (20 fF on the vertex and
triangle outputs).

Output transitions
~~~~~~~~~~~~~~~~~~

Both modes hold every output to a 0.4 ns transition into the loads above,
and the layout's repairs keep to it. The slowest edges of each group on the
recorded layout (run 018b, ``make port-transitions`` on the parasitics of
sign-off run 018c) are:

===========================  =========  =========  =========
outputs                      slow (ns)  typ (ns)   fast (ns)
===========================  =========  =========  =========
``reg_*``                    0.210      0.126      0.076
``vertex_*``                 0.204      0.127      0.079
``triangle_*``               0.197      0.123      0.077
``lookup_*``                 0.182      0.122      0.080
``scan_out``                 0.160      0.096      0.059
``voxel_ready``              0.116      0.072      0.045
===========================  =========  =========  =========

Clock ratio
-----------

A core reset sets ``DROPPED`` when it is asserted from the acknowledge of a
posted case-table write to the end of the ``clk_reg`` cycle after the
acknowledge. That window covers the table FIFO's drain only while ``clk``
runs at least five times faster than ``clk_reg``. At 160 MHz and 25 MHz the
ratio is 6.4 (6.8 at 170 MHz), so ``clk_reg`` may rise to 32 MHz (34 MHz in
the faster grade), or ``clk`` fall to 125 MHz, before the ``DROPPED`` flag
can miss a lost write. In scan shift both clocks run at 25 MHz, and no table
write is made there.

Resets
------

``rst_n`` (core) and ``rst_reg_n`` (register side) are asserted
asynchronously and may be asserted and released in any order. Each is
released inside the block through its own synchronizer, and ``test_mode``
takes both straight from the pins.

- ``rst_n`` alone empties the core and drops its configuration. The stream
  ports, ``lookup_req_valid`` and ``lookup_rsp_ready`` are low from its
  assertion until the core has left reset. The register side then sends its
  configuration again by itself if ``CONTROL`` or ``VERTEX_BASE`` has been
  written since ``rst_reg_n``. Otherwise the core has no configuration, and
  takes no voxel beat, until one is written. The first block must carry the
  new-frame flag.
- ``rst_reg_n`` alone resets the register side. The core keeps its
  configuration and goes on streaming, and the register master must write
  ``CONTROL`` and ``VERTEX_BASE`` again before it changes either.
- Either reset flushes both halves of the table FIFO. ``rst_reg_n`` clears
  ``DROPPED``, so after it the register master writes again every case-table
  entry whose odd word was acknowledged in the two ``clk_reg`` cycles before
  the reset.
- The stream partners and the lookup responder must be reset with
  ``rst_n``. Lookup replies carry no tag, so a responder that kept answering
  requests from before a core reset would match its replies to the wrong
  requests.

Where ``rst_reg_n`` is released first, only ``ID`` and ``STATUS`` answer
until the core is out of reset.

Test
----

- ``test_mode`` is static. In test it opens every clock gate and takes the
  resets straight from the pins.
- ``scan_en`` selects shift. There are 16 scan chains from ``scan_in[i]`` to
  ``scan_out[i]``, and the ``clk_reg`` registers form chain 15.
- Memory BIST is started and read through the register port (``BIST_CONTROL``
  and ``BIST_STATUS``). It clears the case tables, so they must be loaded
  again before streaming.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. TopMetal1 (vertical) and
TopMetal2 (horizontal) carry power only, in 16 um straps at a 75.6 um pitch.
Each rail is fed at six 10 x 10 um taps on its outermost TopMetal2 straps,
three on the north edge and three on the south edge at 1/6, 1/2 and 5/6 of
the core's width. The chip grid must land on every tap. Signals use Metal1
to Metal5.

The figures below are the 170 MHz grade's, the higher power of the two, from
sign-off's power and drop checks on the recorded layout of release 1.3 (run
018d, runs/018): power and the worst drop from that
run's report, and the drop per rail and the tap currents from
runs/ir-report.rst, which scripts/ir_report.py made from that run's
results. Power is 585.3 mW at the typical corner (1.20 V): by the power
check's own groups, 101.1 mW in the clock network, 206.8 mW in the macros,
220.1 mW in the registers, 57.3 mW in the logic, and 0.06 mW of leakage. The
activity is that of the testbench's workload run on the final netlist at
5.882 ns, from the end of the case-table load to the end of streaming
(212.8 us, about 36,200 cycles of ``clk``). That run streams one voxel beat
a cycle through a fold of 3.3 triangles and 1.6 crossings a beat, the
densest surface that keeps the block rate, and it is the power virus
(runs/010). Glitches are not counted. The 160 MHz grade's figures are in
runs/018.

=====  ==================  ==========================  ====================
rail   taps, TopMetal2     current at 585.3 mW, mA      at 1.25 times, mA
       x, y (um)
=====  ==================  ==========================  ====================
VDD    606.40, 62.74       85.9                        107.3
VDD    1800.00, 62.74      92.1                        115.1
VDD    2993.60, 62.74      89.9                        112.4
VDD    606.40, 2859.94     72.7                        90.8
VDD    1800.00, 2859.94    80.7                        100.9
VDD    2993.60, 2859.94    73.4                        91.8
VSS    606.40, 24.94       86.4                        108.0
VSS    1800.00, 24.94      85.7                        107.1
VSS    2993.60, 24.94      86.4                        107.9
VSS    606.40, 2822.14     77.7                        97.1
VSS    1800.00, 2822.14    77.7                        97.2
VSS    2993.60, 2822.14    75.7                        94.7
=====  ==================  ==========================  ====================

The worst static drop inside the block is 11.1 mV (0.92%) on VDD and
10.9 mV (0.91%) on VSS at the workload's power, in the west third at
mid-height (about 230 to 260 um from the west edge, 1,040 to 1,210 um up),
far from the taps. At 1.25 times the power that is 1.15% and 1.14% of the
supply, or 58% of the specification's 2% per rail. The chip's grid, whose
drop up to the taps adds to the block's, is therefore left 0.85% (10.2 mV
at 1.25 times the power) when both are judged against one 2% budget. Each
tap must be able to carry 116 mA.

Hand-off views
--------------

``make views`` builds them into ``build/capua_mc/views`` from the signed-off
layout, the timing ECO's final database. ``VIEWS_ODB`` names another final
database, whose GDS and DEF are taken from beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - view
     - made by
     - corner, mode
     - checked by
   * - ``capua_mc.gds``
     - copy of the final GDS
     - all
     - the sign-off DRC and LVS of that GDS
   * - ``capua_mc.lef``
     - abstract of the final database. Metal1 to Metal5 are blocked over the die, TopMetal1 and TopMetal2 only on the block's straps, and the supply pins are the taps.
     - all
     - ``make views-check``: every pin of the DEF is in the LEF, on the same layer with the same box
   * - ``capua_mc.v``, ``capua_mc_supplies.v``
     - the final netlist, without and with supply pins
     - all
     - the sign-off equivalence of the final netlist
   * - ``capua_mc_typ.spef``
     - extraction of the final database with the kit's rules (one, nominal model)
     - typical
     - none of its own
   * - ``capua_mc_slow.spef``, ``capua_mc_fast.spef``
     - the typical file with 12% more and 12% less wire capacitance, the spread of the sign-off extraction's maximum and minimum corners
     - slow, fast
     - none of its own
   * - ``capua_mc_slow.lib``, ``capua_mc_typ.lib``, ``capua_mc_fast.lib``
     - timing model written in a session with only that corner's libraries and parasitics, from the standalone ``func`` SDC without its ``set_driving_cell`` lines and without derates, clocks propagated on the built tree
     - one corner each, ``func``
     - ``make views-check``: setup and hold of 23 ports through the model and through the flat layout at the same corner, within 20 ps or 2%
   * - ``capua_mc_func.sdc``, ``capua_mc_shift.sdc``
     - the mode's SDC with the arrival helper resolved into the reference register that is nearest the mean at all three corners, and the clocks declared propagated
     - all corners, one mode each
     - timed once against the committed SDC on the base layout (below)

The top must time the block's clock pins as propagated, because the
insertion delay stands in the clock tree path and not in each arc. With an
ideal clock at the pin every port arc would lose it (2.7 to 3.5 ns at slow).
The Liberty models carry no derates, because the written model kept them in
its setup and hold arcs but left them out of its output arcs. The top's 5%
derates then apply to the block's arcs as to any cell's, which derates each
of the block's port paths as one arc, not stage by stage. The models are
timed only in ``func``, in which ``scan_en`` and ``test_mode`` are held at 0.

On the recorded layout of release 1.3 (run 018b), ``make views`` and ``make
views-check`` took about 4 minutes together, beside a sign-off run, and the
check passed:

- The LEF check passed 1,242 pins (1,252 shapes).
- The Liberty check passed 138 arcs (23 ports, setup and hold, three
  corners). The largest difference was 6.0 ps (``triangle_data[383]``
  setup at slow).

The fault cases were run on the base layout of 860602e: with
``VIEWS_FAULT=lef`` the LEF check failed on ``clk`` (Metal3 against Metal2),
and with ``VIEWS_FAULT=liberty``, which times the slow corner through the
fast model, 41 arcs failed, as they must. On that layout the standalone SDCs,
read without the helper in a slow-corner session, gave the same worst setup
slack as the committed ones in both modes (-1.721 ns in ``func``,
+16.346 ns in ``shift``), and port slack within 30 ps (``reg_ack``, whose
reference register differs between a one-corner and a three-corner choice).
This comparison is not a make target and was not repeated on the ECO's
layout.

The SPEF files have no check of their own. The views rest on the recorded
layout of release 1.3, whose counted release runs have not been made
(README). The Liberty models are written from the func SDC at 5.882 ns, and
their arcs do not depend on the period.
