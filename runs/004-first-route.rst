First routed layout
===================

Run 7 reached detailed routing for the first time. Global routing completed
with no gcell edge short of its real tracks (hot spots at the east mouths of
column A and the case-table pairs), and the router came to zero signal
violations in 13 rounds, in six minutes on eight threads. Its own last check
then left 168 markers, all on the power grid::

    136 Cut Spacing   TopVia1  VDD  x 2476.9 - 2477.9 um
     32 Cut Short     TopVia1  VDD  x 2476.9 - 2477.9 um

A 10 um TopMetal1 strap of the core grid straddled the west edge of column
B's macros. The macro grid's Metal5 strap ran up to it, and its TopVia1 array
met the core rail stacks' cuts 0.4 um away. The floorplan script now moves a
macro column east, a site at a time, until both of its edges clear every
TopMetal1 strap by 1 um. Column A moved 2.88 um and column B 2.40 um (run
10).

=============================  ==========  ==========
figure                         run 7       run 10
=============================  ==========  ==========
cells at synthesis             182,519     147,640
placed WNS (ns)                -0.574      -0.139
clock insertion (ns, slow)     4.20-4.61   5.04-5.45
tree skew (ns)                 0.40        0.41
post-tree WNS (ns)             -0.973      -0.662
post-tree hold (ns)            +0.062      +0.045
gcell edges over capacity      11,417      1,582
router violations              168         0
antenna violations left        0           0
routed WNS (ns, estimate)      n/a         -0.703
routed hold (ns, estimate)     n/a         -0.023
utilization after routing      n/a         57.9%
=============================  ==========  ==========

Run 10 is the first layout with no router violation. Its routed slacks are
the layout tool's estimates on the routed database, not extracted, and no
GDS was written. The RTL of runs 9 and 10 is equal to its synthesized netlist,
and that netlist to the routed one, by the equivalence checker.

The clock tree misses its targets. From the southwest corner the root chain
alone takes 1.0 ns, and every branch carries 13 to 14 padding buffers (1.3 to
1.5 ns) to match the gated branches, whose clock gates are reached at about
3.0 ns with their registers 1.3 to 1.5 ns later. Wider buffer spacing with
``buf_16`` (3.76 to 4.16 ns), cloned clock gates (no change) and a list of
only large buffers (5.15 to 5.52 ns) were tried at the tree stage. A
hand-built trunk with the clock gates hung on its taps is the next step.
The macros end mid-range rather than 0.3 ns early.
