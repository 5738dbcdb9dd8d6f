First synthesis at full size
============================

The first synthesis of the whole RTL (``LANES`` = 8, all 24 macros, registers
kept under their RTL names) gave 204,077 cells, 44,989 of them registers,
against the planned 100,000. A second snapshot an hour later, with the front
units settled, gave 193,980 cells and 40,140 registers (3.37 mm2 of cells and
2.30 mm2 of macros). The count by unit showed where the excess lies.

========================  ============  =========  ==========
unit                      planned       first      snapshot
========================  ============  =========  ==========
cube compaction           10k           31,553     37,660
lookup unit               8k            35,751     31,327
emit lanes (4)            10k           20,443     22,477
divider lanes (8)         20k           19,826     19,543
crossing compaction       12k           22,124     15,678
triangle output           5k            19,255     14,175
cube assembly             10k           11,810     11,832
edge-index caches         4k            7,543      7,898
slice store               5k            6,957      7,044
vertex counter            3k            5,866      5,830
vertex output             6k            6,543      5,356
others                    8k            16,406     15,155
========================  ============  =========  ==========

The back end (cube compaction, emit lanes, lookup unit and triangle output)
is 2.3 to 3.5 times its estimate. Its queues store twelve 17-bit edge indices
for every queued cube, and each cube lane pair was given its own queue,
which needed depth to absorb the imbalance. The same structure also missed
the block rate: on a fold of 2.6 triangles a beat it took 1.22 cycles a beat,
where the goal allows 1.011.

``LANES`` stays at 8. The RTL is written for eight voxel lanes only, and the
count is far below the size check's ceiling (1.5 times 200,000). It is above
the 150,000 cells that sign-off is known to fit on this machine, so the back
end is being rebuilt around one shared cube queue with balanced dispatch and
compressed edge indices (run 002).

Placement of the snapshot at 3,637 x 2,911 um (61.7% utilization, every strip
under 60%) gave a setup WNS of -2.47 ns at the slow corner, with the worst
paths in the lookup unit (an input port straight into a counter), the SRAM
capture enables (a chain of repair buffers) and the BIST broadcast. The last
two were fixed in the wrappers. Global routing overflowed (29,200 after three
fixes), with the C0/C1 channel the last blocker.

Not run: clock tree to sign-off targets, detailed routing, sign-off.
