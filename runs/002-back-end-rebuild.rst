Back end rebuilt for rate and area
==================================

After run 001 the cube back end held four queues, one for each pair of voxel
lanes, each pair sent to a fixed emit lane that rotated by one place every
beat. A lane whose queue filled stopped the whole beat pipeline while the
other lanes idled. On a unit testbench with all ports ready it took 1.07
cycles a beat on spheres (about 1.1 triangles a beat) and 1.22 on a fold of
2.6 triangles a beat, where the goal allows 1.011.

The rebuilt back end keeps one shared queue of 32 cubes in cube order and
sends two head cubes a cycle to the emit lanes with the least work. The cube
record carries the count of crossings before the cube's voxel and only the
low bits of the older edge owners' indices, in place of twelve full
indices. The waiting buffer holds 16 parked triangles rather than 8 whole
cubes.

The workload fold of run 001 (period 73) has four triangles on every beat.
The triangle port carries four a cycle, so that fold leaves no cycle to
spare. The top-level workload gave these block times on the rebuilt RTL.

===============  ===================  =============  ==================
fold period      triangles a beat     crossings      cycles a block
===============  ===================  =============  ==================
73               4.00                 2.00           4,980
79               3.69                 1.85           4,688
83               3.51                 1.76           4,573
89               3.28                 1.64           4,508
===============  ===================  =============  ==================

The workload now uses period 89, the densest fold that keeps the goal of
4,545. Its face lookups stay at about one new face edge a beat in the z=1
slice (130 requests in that slice, 679 a block).

=====================================  ==============  =============
figure (synthesis, units kept)         run 001         rebuilt
=====================================  ==============  =============
cube compaction                        37,660          10,871
lookup unit with waiting buffer        31,327          21,985
emit lanes (4)                         22,477          24,568
triangle output                        14,175          5,133
cube assembly                          11,832          3,430
whole block                            193,980         147,640
=====================================  ==============  =============

The back end is still about 23k cells over its estimate, mostly the queue's
two head reads, the waiting buffer's four-writer crossbar and the lanes'
reply tables. All ten bench runs pass on the rebuilt RTL. The random field
(1.023 cycles a beat) and the fold of period 79 (1.042) do not hold the rate
in the unit testbench, because their bursts pass four triangles a beat.
