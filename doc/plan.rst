Capua-MC specification
======================

Capua-MC turns a fused signed-distance field into an indexed triangle mesh
by marching cubes. It is one flat block, ``capua_mc``, in IHP SG13G2 with a
core clock of 160 MHz, about 150,000 cell instances and 24 SRAM macros. This
plan is the specification of the block. Port-level behaviour, the register
map and the protocols are in the Capua-MC interface notes, and the Capua-MC
design review records the faults found in the plan and what covers them.

Speed grades
------------

The block comes in two speed grades from one design, one testbench and one
layout. The specification's grade runs ``clk`` at 160 MHz (6.250 ns); the
faster grade runs it at 170 MHz (5.882 ns). Every other figure is the 160 MHz
grade's: ``clk_reg`` and scan shift stay at 25 MHz, the uncertainties (50 ps
hold, 190 ps setup) and the 5% derates stay, and so do the insertion limit
of 3.0 ns and the skew limit of 0.6 ns over every register and macro clock
pin. The port budgets stay in nanoseconds (2.5 ns for voxels, 3.1 ns for
vertices and triangles, 2.8 ns for lookups, 16 ns for the register port),
because the neighbours' delays at the slow corner do not shrink with the
period; only the test and reset ports, held to 40% of the period, and the
bounds on the crossings, which are one core period, follow it.
The grade's power and static drop are judged at 170 MHz activity, with the
same limits.

One set of constraints serves both grades: the func mode's file takes the
core period from ``CORE_PERIOD_NS``, which each grade's sign-off
configuration sets. Synthesis and the layout are made at the faster grade's
period, and the same layout is signed off at both.

Block format
------------

A block is 32 x 32 x 32 signed 16-bit distances plus the lower neighbours'
face layers, so the stream carries 33 x 33 x 33 = 35,937 distances. A voxel
is indexed by (x, y, z), each 0 to 32. A coordinate of 0 lies in a
neighbour's face layer.

- A block starts with one header beat (``voxel_first`` high). Its data holds
  the block tag in bits 27:0 and the new-frame flag in bit 28. Bits 127:29
  are ignored.
- The distances follow in x, then y, then z order, eight to a beat and with
  no padding. Voxel n = x + 33 y + 1089 z is in beat n div 8 and lane
  n mod 8, at ``voxel_data[16*lane +: 16]``. There are 4,493 distance beats,
  and the last one holds voxel 35,936 in lane 0. Its lanes 1 to 7 are
  ignored.
- ``voxel_first`` is low on every distance beat. A distance beat outside a
  block is dropped. A header in mid-block starts a new block, and the
  abandoned block is not counted. Both are protocol errors, and nothing more
  is promised about their outputs.

A voxel is inside when its distance is negative (bit 15 set). Its sign bit is
therefore ``d[15]``.

Lane mapping
~~~~~~~~~~~~

Because 33 and 1,089 are both 1 mod 8, voxel (x, y, z) lands in lane
(x + y + z) mod 8. Its neighbour at x - 1 is in the lane below in the same
beat, or in lane 7 of the previous beat for lane 0. Its neighbours at y - 1
(33 voxels back) and z - 1 (1,089 back) sit one lane lower, 4 and 136 beats
earlier, except that lane 0 finds them in lane 7 one beat further back (5 and
137 beats). The voxel at (y - 1, z - 1) is 1,122 voxels back, which is two
lanes lower and 140 beats earlier, or 141 for lanes 0 and 1.

Edges and cubes
~~~~~~~~~~~~~~~

Voxel (x, y, z) owns three edges, toward (x-1, y, z) on axis x (0), toward
(x, y-1, z) on axis y (1) and toward (x, y, z-1) on axis z (2). An edge is
local when all three coordinates of its owner are at least 1. Every other
edge lies inside a face layer, belongs to a neighbour block, and its global
index comes from the lookup port. Only local edges are numbered by the block.

An edge crosses the surface when the sign bits of its two voxels differ. The
crossing's interpolation fraction is::

    t = min(floor(4096 * |d0| / (|d0| + |d1|)), 4095)

where d0 is the owner's distance and d1 the neighbour's. The vertex lies at
the owner's position minus t / 4096 along the edge's axis.

Cube (x, y, z), for x, y and z from 1 to 32, has its corners at
(x-1+dx, y-1+dy, z-1+dz) for dx, dy, dz in {0, 1}. Corner k is
k = dx + 2 dy + 4 dz, and bit k of the cube's case code is that corner's sign
bit. A cube whose code is neither 0 nor 255 is a surface cube. Its edges are
numbered as follows.

======  ========================  =========================
edge    between corners           owner voxel, axis
======  ========================  =========================
0 - 3   x-edges, (dy, dz) =       (x, y-1+dy, z-1+dz), x
        (0,0), (1,0), (0,1),
        (1,1)
4 - 7   y-edges, (dx, dz) as      (x-1+dx, y, z-1+dz), y
        above
8 - 11  z-edges, (dx, dy) as      (x-1+dx, y-1+dy, z), z
        above
======  ========================  =========================

A cube edge is a face edge when its owner has a coordinate of 0. Only cubes
with x, y or z equal to 1 have face edges (2,977 cubes a block).

Cube order is the order of (x, y, z) with x fastest, then y, then z.

Case table
~~~~~~~~~~

The case table has 256 entries of 64 bits, indexed by the case code. Bits 3:0
hold the triangle count (0 to 5), and the triangle t, vertex j edge number is
in bits ``4 + 12 t + 4 j +: 4``. Unused slots are 0. Each listed edge crosses,
every crossing edge of the cube is used, and the triangles of one code are
oriented with their normal, (v1 - v0) x (v2 - v0) in right-handed x, y, z,
pointing from the inside corners to the outside ones. model/case_table.py
derives the table from the cube's geometry and writes
tests/cases/case_table.hex, which the testbench loads through the register
port. The block never reads a table it was not given.

The generator traces the surface's loops on the cube's faces. On a face with
two inside corners on a diagonal, each inside corner is cut off on its own
and the two outside corners stay joined. The rule depends only on the face's
four signs, so two cubes that share a face agree on it. Each loop is split
into triangles with the smallest total diagonal length between edge
midpoints, never along a diagonal that lies in a cube face. Each triangle
starts at its lowest edge number, and an entry's triangles are sorted. With
this rule 32 codes have five triangles and none has more.

Vertex numbering and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Local crossings are numbered in voxel order, and within a voxel in the order
x, y, z. The local index runs from 0 within each block and fits in 17 bits
(at most 98,304 local vertices). The global index of a local vertex is the
block base plus its local index. The block base is the vertex base from the
configuration at a block whose header has the new-frame flag, and otherwise
the previous block's base plus the previous block's vertex count. A block
without the flag that follows an abandoned block starts after the vertices
that the abandoned block numbered. The first block after a core reset must
carry the new-frame flag. A block without it then starts at the configured
vertex base. Global indices wrap modulo 2^32.

Vertices leave in global index order, up to eight a beat, in slots 0 to k-1
of ``vertex_data`` with ``vertex_keep`` = 2^k - 1. A vertex word is 64 bits:

==========  ==========================================
bits        field
==========  ==========================================
11:0        fraction t
13:12       axis (0 x, 1 y, 2 z)
19:14       owner x
25:20       owner y
31:26       owner z
59:32       block tag from the header
63:60       zero
==========  ==========================================

Triangles and order
~~~~~~~~~~~~~~~~~~~

A triangle is three 32-bit global indices in the case table's vertex order.
Slot s of a triangle beat is ``triangle_data[96*s +: 96]``, with vertex j at
``triangle_data[96*s + 32*j +: 32]``, and ``triangle_keep[s]`` marks a valid
slot. Any pattern of keep bits other than zero may appear. The order of
triangles is free, within a block and across blocks, because they carry
global indices. A checker compares them as a multiset.

Face-edge lookups
~~~~~~~~~~~~~~~~~

A face edge that a surface cube uses is resolved through the lookup port. The
request names the edge by the block tag and the owner:

==========  ==========================================
bits        field
==========  ==========================================
5:0         owner x
11:6        owner y
17:12       owner z
19:18       axis
47:20       block tag
==========  ==========================================

The reply is the edge's 32-bit global index. Replies return in request order
and carry no tag. Up to 16 requests are outstanding. A face edge is requested
at most once a slice: the x-edges of row y = 0 and the y-edges of column
x = 0 also serve the next slice and are requested again there. The order in
which the block issues requests is cube order among the cubes that need
them, and within one cube ascending edge number.

Rates
~~~~~

One beat a cycle gives a block in 4,494 cycles (header included), which the
goal ``bench_block_cycles`` of at most 4,545 holds. The rate holds while the
crossings fit the eight divider lanes (eight a beat), the triangles fit the
four emit lanes (four a beat), and the new face
edges fit the lookup port (about one a beat over any slice). A block whose z=0
face carries many crossings is slower in its z=1 slice.

The triangle port carries at most four triangles a cycle, so a surface with
four triangles a beat fills it in every cycle and cannot hold the rate. The
workload run is therefore a fold of 3.3 triangles and 1.6 crossings a beat,
with about one new face edge a beat in the z=1 slice, which is the densest
fold that keeps the goal.

Units and pipeline
------------------

The sizing parameter is ``LANES`` (voxel lanes). The RTL is written and
verified at ``LANES`` = 8, with eight divider lanes and four emit lanes.

===================  ==========================  ==========================================
unit                 module                      job
===================  ==========================  ==========================================
Voxel input          ``voxel_input``             port skid register, header decode, lane
                                                 positions, block and beat counters
Slice store          ``slice_store``             P0-P3 as a 128-bit circular delay line,
                                                 row delay lines, one-lane rotation
Voxel lanes          ``voxel_lane`` x8           case code, crossing flags on the owned
                                                 edges, crossing records
Vertex counter       ``vertex_counter``          local index of each crossing, block base
Crossing compaction  ``crossing_compactor``      up to 24 crossings a beat into 8 divider
                                                 slots in index order
Divider lanes        ``divider_lane`` x8         fraction to 12 bits, one bit a stage
Vertex output        ``vertex_output``           vertex FIFO, port and skid registers
Edge-index caches    ``edge_index_cache``        lane banks E0a-E7b, three indices a voxel,
                                                 read 136 beats later
Cube assembly        ``cube_assembler``          case code and 12 edge references a cube
Cube compaction      ``cube_compactor``          surface cubes into the emit queue
Emit lanes           ``emit_lane`` x4            case-table read (C0-C3), edge resolution
Lookup unit          ``lookup_unit``             requests, reply cache, waiting-cube buffer
Triangle output      ``triangle_output``         triangle FIFO, waiting-cube priority,
                                                 384-bit port
Register block       ``reg_block``               register port on ``clk_reg``, configuration
                                                 handshake, table-write FIFO
Memory BIST          ``mbist_controller``        March C- on all 24 macros
===================  ==========================  ==========================================

Wrappers stand between the units and kit cells: ``sram_2p_256x32`` and
``sram_1p_256x64`` (``A_DLY`` and ``B_DLY`` tied to 1, bit masks all ones, BIST
pins brought out), ``clock_gate`` (sg13g2_slgcp_1, test enable from
``test_mode`` or ``scan_en``), ``sync_cell`` (two flops), ``reset_sync``
(asynchronous assert, synchronous release) and ``async_fifo``. Each divider
lane, each emit lane, both compactors and the BIST controller have their own
clock gate.

Beat pipeline
~~~~~~~~~~~~~

From the voxel input to the compactors' input FIFOs the block is one
pipeline of beats. Every stage holds a valid bit, and the whole pipeline moves
one stage on each cycle in which ``advance`` is high. ``advance`` is a
register, set when both compactor input FIFOs have room for every beat that
can still arrive (their fill levels are compared against a threshold equal
to the pipeline depth plus one). A bubble (valid low) moves like a beat but
writes nothing, advances no counter and reads no macro. The circular delay
lines are addressed by the beat number within the block, not by time, so
bubbles and stalls do not disturb them.

The first block after a core reset has parity 0, and each header toggles
the parity. ``voxel_ready`` is low in reset, until the core holds a
configuration, and while ``ENABLE`` is 0 or BIST is requested and the next
beat at the port may be a header. A block in progress therefore always
ends, and the BIST controller waits for that end. A header already taken
into the skid register waits there for ``ENABLE``, for BIST to be done and
for the parity rule of the emit lanes. ``BLOCKS`` counts a block when its
last distance beat enters the pipeline, and ``VERTICES`` counts crossings as
they are numbered.

The compactor FIFOs hold three beats each. They signal room while they can
take two more, because a frozen beat pipeline can still push only the beats
behind the room register and the ``advance`` register.

Slice store
~~~~~~~~~~~

Distance beat b of a block is written to P0-P3 at address b mod 256, and the
beat b - 136 is read in the same cycle, so each lane sees the distance at
z - 1 after the one-lane rotation. Lane 0 takes lane 7 of the previous read
word, which is kept in a register. The row delay lines give the distance at
y - 1 (4 beats and 5 beats for lane 0), and a row delay of the read sign bits
gives the sign at (y - 1, z - 1). Beats of the z = 0 slice read nothing
meaningful and their results are marked invalid by position.

Voxel lanes and numbering
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane receives, for its voxel v, d(v), d(v - 33), d(v - 1089) and the
sign at v - 1122, and from the lane below the same four values for v - 1. It
forms the case code of the cube whose corner 7 is v, and the crossing flags
of v's three edges, valid only when all coordinates of v are at least 1.

The vertex counter gives each flagged crossing of the beat its local index,
which is the block count plus the number of flagged crossings ahead of it in
the beat. The count advances by all of the beat's crossings in that cycle.
The 24-input prefix count is computed one stage earlier.

Crossing compaction and dividers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compactor takes the beats' crossing records from its input FIFO and
packs them into eight divider slots in index order. A beat with more than
eight crossings takes two or three cycles. Each header takes one compactor
cycle and sends its block tag down the divider slots with a marker bit, so
the tag stays in order with the vertices however long the vertex port stalls.

The divider lanes compute the fraction by non-restoring division of
``|d0|`` by ``|d0| + |d1|``, one quotient bit a stage. A lane has 14 stages:
the input register, the magnitudes and 12 quotient stages. A negative
remainder adds the divisor back in the next stage instead of being restored
in its own, so the quotient bits are those of restoring division and no
stage selects after its adder. With d1 = 0 the division gives 4,095 by
itself, which is the clamp.

Synthesis builds an adder as one ripple chain, and the 17 bits of a quotient
stage do not fit the cycle at the slow corner. Each stage therefore adds the
low 9 bits of the remainder and forms bits 16:9 for both carries into them,
and the next stage picks the upper bits with the registered carry. The sign
that a stage picks is the quotient bit of the stage before, and the last
bit is picked at the lane's output.

The vertex output keeps index order, packs the slots of one cycle into one
beat, and holds a FIFO of three beats in front of the port. The port has a
skid register behind its output register, so ``vertex_ready`` reaches only
those two. The FIFO's head moves on whenever the skid register is empty, and
a beat that meets a stalled port waits in the skid register. The divider
pipeline stalls as a whole. It moves only while the vertex FIFO has room for
its output, which a register decides from the FIFO's fill.

Edge-index caches
~~~~~~~~~~~~~~~~~

Each lane bank holds, for every voxel of the last 256 beats in that lane, a
64-bit word of two 2P macros: the x, y and z edge indices (17 bits each) in
bits 16:0, 33:17 and 50:34, and their crossing flags in bits 53:51. Bank l,
macro a holds bits 31:0 and macro b bits 63:32. Beat b is written at address
b mod 256 and beat b - 136 is read, rotated by one lane as for the slice
store, with the previous read word kept for lane 0. The x-edge owned by
(x, y-1, z-1) is 140 or 141 beats back, so that field of the rotated read
also passes a delay line of 4 and 5 beats.

Cube assembly
~~~~~~~~~~~~~

The cube assembler gives each voxel v with all coordinates at least 1 its
cube's record: the case code, the position, the block parity, and what the
emit lane needs to rebuild the local index of each of the 12 edges. Every
edge of the cube is owned by a voxel at most 1,123 voxels back, so the
record carries the count of crossings numbered before v (17 bits) and only
the low bits of the older owners' indices (12 bits for edges 0, 1, 4, 5 and
7 bits for edges 2, 8, 9). Indices owned by v and v - 1 are rebuilt from the
code. The older indices come from the current-slice row delay lines (4 and
5 beats, in flops) and the cache reads. A cube record is valid when the cube
is a surface cube. The record also names the face edges that this cube is
the first in its slice to need, its rank among the beat's surface cubes,
and the surface-cube counts of the next stages.

Cube compaction and emit lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Surface cubes enter one shared queue of 32 entries in cube order, in eight
banks that each take one of the eight voxel lanes. ``cube_room`` keeps room
for the three beats that can still arrive after it falls. Two head cubes a
cycle leave in cube order for the emit lanes with the least work. A cube
with face edges leaves only when the request numbers and the request queue
can take its new face edges. No cube leaves in a cycle with a case-table
write, which takes all four copies in that cycle.

The compactor holds its two head cubes in registers, fed by two read ports
that look ahead, so the queue's read pointer does not reach the lanes in the
same cycle. A cube written into an empty queue leaves a cycle later.

Dispatch reads only registers of the compactor and the lookup unit's
request-number budget. The compactor counts the free places of the request
queue itself, from the cubes that it gives and a registered pop from the
lookup unit, and compares the budget with the new face edges of the heads
plus those of the heads given in the cycle before. Whether one or two heads
leave depends only on how many lanes have room, and the ranking of the lanes
by load only picks which lanes take them.

Each emit lane holds three cubes. Its case-table pins come from registers in
the lane, and the table is read in the cycle after the lane takes a cube, so
the table read overlaps the triangles of the cube before, and the lane sends
one triangle a cycle while it has cubes. A local edge becomes the
block base for the cube's parity plus its local index. The bases of the
current and the previous block are kept, selected by the parity bit that
each cube carries, so cubes still queued at the next header keep their own
base. A header is held at the voxel input while any cube of the parity that
it would reuse is still in the queue or in a lane.

The lane works out a cube's figures before the cube reaches its head:

- In the cycle after the take, from registers that hold the cube just
  taken, it forms the global index of the voxel's first edge, bits 31:13 of
  that index plus and minus one, and the differences between the older
  owners' indices and the voxel's own. The compactor keeps the upper base
  bits minus one, plus one and plus two for this.
- In the cycle after the walk, it writes the walk's request numbers and
  cached replies into the slot, together with the request numbers that the
  cube reads and asks for.

The head stage then only selects these per slot. Stage 2 adds a vertex's
offset to the low 13 bits of the first index, in two halves with the upper
one ready for either carry, and picks the upper bits, their increment or
their decrement by the carry and the offset's sign.

Stage 2 has a spare register behind it. Stage 1 moves whenever the spare is
empty, and the spare loads whenever stage 1 moves and counts only if stage 2
stays, so the waiting buffer's grant and the triangle output's ready reach
stage 2 alone. Waiting vertices in both registers catch their replies.

Lookup unit and waiting cubes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cubes are walked for face edges in the cycle after they leave the queue, in
cube order. Each new face edge gets a request number (the request count mod
16) and enters the request queue, in ascending edge number within a cube. A
face edge that a cube of the same slice has already asked for is found in
the reply cache instead, which holds a pending request number or the reply.
The cache is a 32-entry row array for the z = 0 face x-edges (shared with
the next row), a register for the x = 0 face z-edge (shared with the next
row), and two registers for the z = 0 face y-edge and the y = 0 face z-edge
(shared with the next cube of the row). Every other face edge has one user in
its slice.

The request port has a skid register behind its output register, so
``lookup_req_ready`` reaches only those two and the counter's input
register. Each cube in the request queue keeps the count of its edges still
to be sent, and leaves the queue with its last edge. ``lookup_rsp_valid``
and ``lookup_rsp_data`` go straight into registers at the port, and a copy
of the ``lookup_rsp_ready`` register marks the cycles in which they hold a
transfer. The reply number counts the replies that have passed the port
register, so a reply still reaches the lanes and the parked triangles in the
cycle after its transfer.

Every emit lane keeps its own copy of the reply registers, placed beside the
lane. The copies load from the same sources as the lookup unit's registers
and are reset with them, so in functional mode they hold the same values
in every cycle, and an assertion in each lane compares them. In shift mode
each copy takes its scan chain's data instead. The reply reaches the lane's
vertex words and reply table from registers beside the lane, and the wire
across the middle strip ends at the copies. The waiting buffer's grant and
the triangle port's ready still reach the lane's stage-2 load from outside
the lane. The lookup unit's registers still serve the reply cache, the
number budget and the waiting buffer.

==================  ===============================================  ==========
register            loaded from                                      reset
==================  ===============================================  ==========
``reply_seen``      ``lookup_rsp_valid``                             0
``ready_shown``     the ``lookup_rsp_ready`` register                0
``reply_word``      ``lookup_rsp_data``                              none
``reply_seq``       itself, plus one with each reply                 0
``received``        set by the reply of its number, cleared when     all ones
                    the walk asks for that number again
==================  ===============================================  ==========

The reply pins thus drive five registers, the port's and one in each lane,
and the lookup port's input budget must cover the wire to the farthest
lane. The
numbers asked again leave the lookup unit through a decoder of its walk
registers, ahead of the long wire. Synthesis keeps every register under its
RTL name, so the copies are not merged.

The walk's results are registered in the lookup unit and written into the
lanes' slots in the next cycle. An emit lane resolves a face vertex from the
cache's value, its copy of the reply register or its own 16-entry reply
table. A triangle with a vertex still outstanding is parked in the waiting
buffer with that request number. The waiting buffer has 16 triangle slots,
admitted in cube order. The steps that the lanes park are registered in the
buffer and written into their slots a cycle after admission. A reply is
matched by request number and resolves the parked triangles in place.

The next beat of up to four completed triangles from the head is formed a
cycle ahead and held in a beat register, which the triangle output reads.
The beat counts a vertex that the reply in the port register answers as
already caught. The reply path from the ``lookup_rsp`` port register to the
triangle output register therefore still has one register between them, now
the beat register. A beat on offer stays until the triangle output takes
it, and the next beat is formed from behind it, so the output's ready only
enables the beat register.

A reply is taken (``lookup_rsp_ready``) only when the cube that asked for it
has parked its triangles and its last triangle stands within eight of the
first triangle behind the beat on offer, so that its triangles fill at most
two beats after that one. Triangles leave in cube order, so a cube that asks
for no number is complete with the last number asked before it, whichever
numbers it reads through the reply cache. The buffer keeps for each number
where the last such cube ends, the reply waits until that end also stands
within eight, and it waits until every such cube walked so far has been
admitted. When the first triangle behind the beat on offer already waits for
the reply, nothing comes closer, and the reply is taken as soon as no beat
is on offer. The buffer checks that the triangles are written
against the end of the written run from the head, which is registered. That
end only moves on and the head never passes it, so the registered end is a
safe bound. The position behind the beat on offer also only moves on, so a
decision made a cycle or two ahead of the transfer still holds at it. The
decision is registered for each request number and cleared when the number
is asked again. At most 16 requests are outstanding. The ``LOOKUPS`` counter
counts one cycle after the transfer.

The count of the 5-cycle rule takes ``triangle_ready`` high on edges R+1 to
R+5 after a reply transferred at edge R, and nothing on edge R itself. When
it is low on edge R, the triangle port's skid register can be full after
that edge, so three beats can stand ahead of the asker's triangles: the
port register's, the skid register's and the beat on offer. The reply is in
the port register and in every lane's copy in the next cycle, and the beat
register counts it as caught, so every triangle from behind the beat on
offer to the asker's last one is complete from then on. Within the
deadline of eight, one beat leaves at each edge:

=======  ==============================  ==============================
edge     leaves the port                 enters the port register
=======  ==============================  ==============================
R+1      port register's                 skid register's
R+2      skid register's                 the beat on offer
R+3      the beat on offer               first beat behind it
R+4      first beat behind it            second beat behind it
R+5      second beat behind it
=======  ==============================  ==============================

The beat register is held at edge R+1, because the skid register is full in
that cycle, and loads the first beat behind the beat on offer at edge R+2.
With the skid register empty after edge R, or with no beat on offer, each of
these beats leaves a cycle earlier.

A reply taken because the first triangle behind the beat on offer waits for
it can complete more than eight slots: an asker of four or five triangles
and a cube of five after it that reads the asker's edge take nine or ten.
Such a reply is taken only with no beat on offer, and none can form before
the reply, because the first triangle waits for it. The beat register then
loads at edge R+1 whatever the port held at edge R:

=======  ==============================  ==============================
edge     leaves the port                 enters the port register
=======  ==============================  ==============================
R+1      port register's                 skid register's
R+2      skid register's                 first beat
R+3      first beat                      second beat
R+4      second beat                     third beat
R+5      third beat
=======  ==============================  ==============================

A reply completes at most its asker and the next cube of the row, which
reads the asker's y-edge, so at most ten slots, and every triangle that it
completes therefore leaves no later than the fifth cycle after the reply's
transfer, whatever the triangle port held at edge R. The lanes' copies add
no cycle to this count.

A waiting vertex that moves in the cycle after edge R still catches its
reply, because the reply then stands in the port register and in every
lane's copy at once. A vertex that stays in stage 2 or the spare catches it
from the lane's copy, one that moves into stage 2 from stage 1 or the spare
takes it as it moves, and one that the lane parks in that cycle is resolved
as the buffer registers the step. A step already registered in the buffer
catches it as it is written into its slot. From edge R+1 on, the lane's
received flag and reply table hold the reply. A copy loaded from the port
register instead, a cycle later, would show the reply to the lane after the
buffer had seen it, so a vertex parked in that later cycle would never be
resolved.

Triangle output
~~~~~~~~~~~~~~~

Each emit lane sends its triangles into a queue of two in the triangle
output. The lane's ready is a register, high while the queue will hold at
most one triangle, so a lane still sends one triangle a cycle, and no logic
of the triangle output reaches the lanes in the same cycle. Beats are formed
from the queues and the waiting buffer's beat register only.

Parked triangles go first into the slots of lanes whose queues are empty,
then into the other slots, whose triangles wait. The order of the slots
depends only on which queues hold triangles, so it is registered with them.
The port has a port register and a skid register, so ``triangle_ready``
reaches only those two and a register of its own, from which the transfer is
counted. The ``TRIANGLES`` counter therefore counts two cycles after the
transfer. Its upper half takes an increment prepared a cycle ahead, since
the lower half overflows at most once in 16,384 cycles.

Memories
--------

============  ===============================  =====  ==================  ==============================
group         macro                            count  instances           use
============  ===============================  =====  ==================  ==============================
Slice store   RM_IHPSG13_2P_256x32_c2_bm_bist  4      P0-P3               lanes 2i and 2i+1 in Pi,
                                                                          written on port A, read on B
Edge caches   RM_IHPSG13_2P_256x32_c2_bm_bist  16     E0a, E0b - E7a,     lane bank l, word bits 31:0
                                                      E7b                 in Ela and 63:32 in Elb
Case tables   RM_IHPSG13_1P_256x64_c2_bm_bist  4      C0-C3               one per emit lane, address is
                                                                          the case code
============  ===============================  =====  ==================  ==============================

Each wrapper instance carries the name in the instances column, and the macro
inside it is ``u_macro``. Every read data pin goes straight to a register
placed at the macro, with no logic in between. A case-table write from the
register port is broadcast to all four copies. It takes a case-table cycle
from every emit lane, and the lanes do not read in that cycle.

Timing plan
-----------

At the slow corner (1.08 V, 125 C) a 6.25 ns cycle leaves about 5.7 ns for
clock-to-output, logic and setup after 190 ps of uncertainty and the 5%
derate. A flop costs about 0.5 ns with its setup and a full-adder bit about
0.25 ns, so a stage is planned at about 15 to 18 gate levels, for example a
17-bit add and a little logic, or an 8:1 selection. A path that crosses 1.5 to
3 mm of die costs about another nanosecond of wire and buffers, so such buses
are registered at both ends.

- At 6.25 ns the port budgets leave 3.75 ns inside the block for the voxel stream, 3.15 ns
  for vertices and triangles, 3.45 ns for lookups and 24 ns for the register
  port. They count from the mean clock arrival at the port registers at each
  corner, so every port goes straight to or from a register.
- An SRAM read takes 5.15 to 5.57 ns at the slow corner, the two-port
  macros' read port being the slowest. Its data goes straight into a
  capture register in the first rows at the macro's pins, with no logic and
  no load enable. With ideal clocks that leaves +0.18 to +0.29 ns at 6.25 ns
  and -0.18 to -0.08 ns at 5.882 ns. The macros' clock pins are planned about 0.4 ns
  ahead of their capture registers for that reason, on a clock path that
  the two share down to the macro's tap (Macros and their capture
  registers, below).
- SRAM input hold is 0.85 ns on the address and 1.03 to 1.07 ns on write
  data at slow (0.34 and 0.40 ns at fast). With the early macro clock each
  address and data pin can need a delay cell, so hold is repaired with a
  0.1 ns margin and the channels keep room for those cells.
- The placed netlist must be within 5% of the period (WNS of -0.294 ns at
  the 5.882 ns that the layout is made at) with scan, clock gates, derates
  and uncertainty in before it is accepted. Long paths are fixed in the RTL.
- At 5.882 ns the port budgets leave 3.382 ns inside the block for the
  voxel stream, 2.782 ns for vertices and triangles and 3.082 ns for
  lookups. The lookup reply's wire to the farthest lane copy has 0.368 ns
  less than at 6.25 ns.

Floorplan
---------

The die is 3,600.00 x 2,887.92 um (10.40 mm2, 1.25:1, wider east-west) and
the core 3,580.80 x 2,865.24 um, inside a margin of 20 sites and 3 rows. The
frozen RTL placed 4.06 mm2 of cells and the macros take 2.30 mm2, which is
62% of this core. The outline is the specification's goal for die area and
aspect ratio. The first outline, 3,637 x 2,911 um, had been fixed from the
larger cell area of the first placement. The data flow runs west to east
through five strips.

================  ==========================================================
strip             contents
================  ==========================================================
west logic        voxel input, slice-store control, voxel lanes, vertex
                  counter, crossing compaction
column A          P0-P3 and lane banks 0 to 2, five facing pairs
middle logic      cube assembly, cube compaction, emit lanes, lookup unit,
                  C0-C3 as two facing pairs against the north edge
column B          lane banks 3 to 7, five facing pairs
east logic        divider lanes' last stages, vertex output, triangle output
================  ==========================================================

- Each macro column is 740 um wide for the 702.83 um macros, and its stack
  is centred in it, which leaves a blocked strip of 18.6 um on each side.
  The three logic strips share the rest in the proportion 380 : 820 : 310,
  and each column then moves to the nearest place where its macros clear
  the TopMetal1 straps (below): column A by 13.5 um and column B by 4.6 um,
  both west. The middle strip is then 1,149.8 um wide.
- All macro pins are on Metal2 along the bottom edge, so a facing pair puts
  the lower macro in MX and the upper in R0, with their pin edges toward a
  channel of 21 rows (79.4 um). 2P pairs repeat every 101 rows, and each
  column's top stands 10 rows below the case tables, which leaves a band of
  279 um under the columns and 706 um above them. Centred north to south,
  the columns' tops stood level with the middle of the table stack, and the
  wires of their top channels, of the tables' channels and of the cells
  above the columns all met in the gaps beside the tables (run 011a:
  12,445 tracks of global-route overflow, against 3,146 with the columns
  lower, run 011b).
- The case tables stand against the north edge of the middle strip, centred
  east to west, with the emit lanes and the lookup unit south of them. Up to
  run 009 the stack stood level with the columns' tops, and the band above
  it held 18,722 cells, mostly of the emit lanes and the lookup unit (run
  009c). The stack blocks Metal1 to Metal4 over 785 x 665 um, so every wire
  between that band and the rest of the strip went round it: 198 nets had
  pins both north and south of it, routed at 1.69 times their half
  perimeter and 24 of them at over three times, and the worst setup paths
  ran on such nets. Against the north edge no cell lies beyond the stack.
  The side gaps, 182 um each with 172 um beyond the keep-out, then carry
  the wires from the tables' channels to the emit lanes and the table
  loader, on about 700 vertical tracks a gap on Metal2 and Metal4.
- The first three rows at each pin edge hold that macro's capture
  registers. The rest of a channel takes cells up to 30% density (40% for
  the case tables), and its last 20 um at each end take buffers only. The
  placer gave the same placement with the tables' limit at 25% (run 011e),
  so these limits do not act on it, and the channels hold mostly their own
  registers and the repair buffers placed after it. The
  gaps between backs and the strips beside a column are blocked.
- A macro edge may not fall under a TopMetal1 strap, because the macro
  grid's vias there would meet the rail stacks' vias. Both edges must clear
  the straps by 1 um. VDD and VSS straps alternate every 37.8 um, and in
  that period a window of west-edge positions 4.4 um wide remains for the
  702.83 um macro and 10.5 um wide for the 784.48 um table. Each stack takes
  the site in a window nearest its centred place, and its column's edges
  follow it.
- Every macro input that a cell drives gets an antenna diode beside its pin
  before global routing (flow/macro_diodes.tcl, 2,677 diodes); a tied input
  gets none, since its tie cell's output diffusion drains it. A diode next
  to the protected input gives the charge a path to the substrate, as
  "Discussion on Antenna Effect and Its Suppression Scheme in IC Design"
  describes under "Insert diode". A layer jump (its "Jumper method") would
  need control over each net's route, which the router does not give. The
  SRAM abstracts give each input its gate area (ANTENNAGATEAREA), so the
  router's own antenna check sees these nets as the sign-off check does:
  with every macro diode taken out of a routed layout, both found the same
  two nets and no other (runs/014). The kit's antenna deck read more
  strictly (``make antenna-strict``: a net's metal counts for its gates
  unless a diode sits on that net) finds no marker on the signed-off GDS,
  and 190 markers on Metal3 to TopMetal2 (50 on each layer from Metal5 up)
  on a copy without the diodes (runs/015). The diodes stay for that, and
  because they hold the sites beside the macro pins, without which global
  routing overflowed twice as much.
- The register side of the register block and the BIST registers sit in a
  region in the south band under column A, beside their pins.
- Pins: voxels on the west edge, vertices on the southern half and
  triangles on the northern half of the east edge, lookups at the east end
  of the north edge, register and test pins on the south edge, ``clk`` at
  the southwest corner.

Clock and power
---------------

The clock enters at the southwest corner and must reach column B and the
case tables against the north edge of the middle strip, about 4.3 mm of
Manhattan wire away, within 3.0 ns of insertion delay and 0.6 ns of skew over every register
and macro.

A hand-built trunk (flow/clock_trunk.tcl) runs ``sg13g2_inv_16`` stages from
``clk`` east along the south band, with a spine up each strip at about every
700 um and a tap every 380 um up each spine. The south trunk's wires take
double width and spacing; the spines keep the default rule, because one spine
net with the wide rule found no room beside the case tables and detoured
4.8 mm. Measured on the routed layout at slow (``make trunk-stages``), one
trunk stage of 700 to 1,100 um takes 0.15 to 0.27 ns, and it is the wire's
load rather than the cell that sets it. On the north-edge floorplan (run
011b) the middle spine's top node, beside the case tables, is seven trunk
stages and 1.22 ns from the pin. Below a tap the tree builder builds the
leaf tree at a fanout of 8 (the library's limit), which adds three or four
levels. The latest sink is then set by the padding below, not by the trunk:
on run 011b it is a case-table capture register at 2.99 ns, of which about
1.5 ns are pads.

Clock gates stand at their registers: each gate is copied for every group of
its registers that shares a tap, and the copies hang on the register taps
like the registers beside them. Gates copied down to the leaf level, one for
every eight registers, were tried and made the tap trees wider and later
(runs/009). After the tree (flow/post_cts.tcl), each gate moves up its tap's
tree to the highest net of the same polarity, behind a buffer that feeds up
to eight gates, since a gate left at its registers' level ended them 0.5 to
0.7 ns after the tap's free registers, which the pads then had to make up
(runs/014). The leaf cells, mostly 16-strength from the builder, step down
at most two sizes while the slowest edge at their registers stays within
0.16 ns at slow. Each tap's branch and then each gate's and free subtree's
branch is then padded with a chain of buffers up to the latest, measured
again in every round.

Macros and their capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's read path runs from its clock pin through the access time into a
capture register beside its pins, and it binds the period. At slow, with
the 190 ps of uncertainty and the capture register's setup of 0.317 ns
(``sg13g2_sdfrbpq_1``), the access at a clock edge of about 0.06 ns and a
load of 5 to 6 fF leaves this much of a 5.882 ns period before the clock
paths' difference:

==========================  ==================  ==========  ==========
macro                       access, derated     6.250 ns    5.882 ns
==========================  ==================  ==========  ==========
C0-C3 (1P 256x64)           5.451 ns            +0.292 ns   -0.076 ns
P0-P3, E0a-E7b (2P 256x32)  5.559 ns            +0.184 ns   -0.184 ns
==========================  ==================  ==========  ==========

So the capture register's clock must arrive after the macro's by more than
that, net of the 5% derates on the parts of the two clock paths that are not
common. The two-port macros' read port is 0.11 ns slower than the case
tables' at slow (it is the faster one at typical), so the 20 two-port macros
set the lead.

Up to release 1.2 the macros hung on taps of their own and their capture
registers on the nearest register tap, and the macros' clock pins were padded
to 0.36 ns before the latest register (D10), 0.269 ns before the registers'
mean. The two paths then parted near the clock pin: C2's at
``clock_trunk_south_3`` (0.567 ns), with eleven pads of 1.51 ns on the
macro's side and a spine, a tap and eight pads on the register's. C2 led its
own capture register by only 0.08 ns (2.707 against 2.789 ns without
derates), and the derates on the 2.2 ns of each path below the split took
0.22 ns, so the clock paths cost 0.140 ns (run 015: +0.152 ns at 6.25 ns,
-0.216 ns at 5.882 ns).

From release 1.3 each macro's capture registers hang on its own macro tap.
The tap drives every clock pin of its channel's macros directly (``A_CLK``,
``B_CLK`` and the BIST clocks, whose reads launch from the BIST clock pins)
and a capture tap, whose tree the builder makes over the channel's capture
registers. A capture register takes a macro output on its D pin with no cell
between (896 registers, 64 for each case table and 32 for each two-port
macro), and the flow places them in the channel's first rows. No capture
register may stand behind a clock gate, since a gate's delay below the
capture tap would put the macros past the skew limit, and the flow stops if
one does. The two paths are then common down to the macro tap, and every pad
that balances the branch stands above it. Only the wire to the macro pins
(dm) and the capture tap and its tree (dr) are not common, so the read
slack at slow is about

    (left above) + 0.95 dr - 1.05 dm

The flow holds dr - dm at 0.40 ns or more at slow, by pads between the macro
tap and the capture tap where the capture tree alone is shorter, which
gives about +0.30 ns for the case tables and +0.20 ns for the two-port macros
at 170 MHz. The branch is then padded like every other, so that its latest
capture register ends with the latest register. The macros then lead the
latest register by about 0.45 ns and stay inside the 0.6 ns skew limit. The
macros' input paths (address, data and BIST pins, +1.236 ns at 6.25 ns on
run 015) lose what the macros lead beyond release 1.2's lead.

Routing makes a few branches later than the tree was balanced for, so the
timing ECO takes pads out of the chains above any branch that ends past the
insertion or skew goal on sign-off's wires (flow/eco_clock.tcl). Above a
capture register it takes them only above the macro tap, which moves the
macros and their registers together and keeps the lead. It used to take pads
out above the clock pins of a macro short of read slack. A macro that shares
its tap with its capture registers has no pad of its own above its pins, and
the step leaves it alone.

The grid has Metal1 followpins in every row, 16 um TopMetal1 (vertical) and
TopMetal2 (horizontal) straps at a 75.6 um pitch, via stacks from Metal1 to
TopMetal1 of at most four cuts across (to leave Metal2 and Metal4 tracks),
and 4 um Metal5 straps at an 80 um pitch over each macro that meet its Metal4
supply stripes. Each rail is fed at six 10 x 10 um taps on its outermost
TopMetal2 straps, three on the north edge and three on the south edge, at
1/6, 1/2 and 5/6 of the width.

=====  ==============================================================
rail   taps (TopMetal2, um)
=====  ==============================================================
VDD    x 606.40, 1800.00, 2993.60 on y 62.74 and 2859.94
VSS    x 606.40, 1800.00, 2993.60 on y 24.94 and 2822.14
=====  ==============================================================

The grid was first sized for an estimate of 0.43 W. The sign-off power of the
first full layout read 0.571 W, and its 10 um straps dropped 1.40% on VDD
and 1.42% on VSS, in the west third at mid-height, the farthest point from
the taps (runs/007). The current runs north and south from the taps to
mid-height, so the straps were widened to 16 um on both top layers over the
whole core; Metal5 stays as it was, clear of the crossing buses. On the
refitted outline the sign-off drop is then 0.968% at 0.577 W, about 1.21%
at 1.25 times (runs/009). The drop limit at the workload's power is 1.6% per
rail (2% at 1.25 times) and 1.2% at any clock buffer or clock gate (1.5% at
1.25 times).

Power virus
~~~~~~~~~~~

The power virus is the ``workload`` run. After the case-table load it
streams eight blocks of the tilted fold of period 89 with every port ready,
and it ends at cycle 46,066, under the 50,000 that the requirements allow.
Sign-off takes its power between the run's ``table_loaded_ns`` and
``stream_end_ns`` figures, a window of 36,168 cycles, and the drop limits
above are 1.25 times that power.

The workload has the highest joint activity because the block is
triangle-bound. At saturation the four emit lanes deliver about 3.5
triangles a cycle, so a denser fold slows the stream. That moves activity
from the units that work once a beat (slice store, voxel lanes, P0-P3 and
E0a-E7b) to those that work once a cube or a triangle (emit lanes, C0-C3,
triangle output). We measured the activity of each run at RTL over the same
window, from the end of the table load (``make activity`` at baa1f53,
runs/010-power-virus.rst). Fold N is the testbench's ``fold`` test at
period N (``+test=fold +fold_period=N``, eight blocks, seven at period 73),
which is not a sign-off run.

==============================  ========  =======  =======  =======  ======  ==========
figure                          workload  fold 85  fold 81  fold 73  dense   face_heavy
==============================  ========  =======  =======  =======  ======  ==========
run length, cycles              46,066    46,654   47,645   45,984   18,783  42,493
net toggles a cycle             9,921     10,039   10,155   9,656    7,327   3,239
P0-P3, E0a-E7b reads a cycle    0.994     0.978    0.952    0.872    0.506   0.276
C0-C3 reads a cycle             0.407     0.420    0.428    0.435    0.383   0.137
crossings a cycle               1.63      1.68     1.71     1.74     1.66    0.57
triangles a cycle               3.26      3.36     3.42     3.48     3.33    1.30
lookups a cycle                 0.123     0.127    0.129    0.132    0.116   0.100
power estimate, mW              611.9     609.4    603.3    561.7    400.7   251.4
==============================  ========  =======  =======  =======  ======  ==========

- Every two-port macro writes as often as it reads. Net toggles rise by
  2.4% at most (fold 81), while each two-port macro loses 4% of its
  accesses there. Fold 73, with four triangles a beat, slows the stream to
  0.87 beats a cycle and loses on both.
- The dense run matches the workload's crossings and triangles a cycle, but
  its fine folds hold the stream to about half a beat a cycle (8,769 cycles
  a block). The face-heavy run is held back by its lookups and stalled
  triangle port (16,240 cycles a block).
- The estimate scales the workload's sign-off power (611.9 mW, the whole
  sign-off run of 252ada2). Each macro goes with the square of its access
  rate, because its Liberty energy is conditioned on two pins that both
  follow the access, the clock network is held, and the other cells follow
  the net toggles. Scaled linearly, the macros leave fold 85 level with the
  workload (612.2 mW) and the other runs below it.

No run that we tried gives more joint activity than the workload, so it
stays the power virus and the sign-off power window is unchanged.

Clocks, resets and modes
------------------------

=============  =============  ============  ==========================================
clock          port           period        notes
=============  =============  ============  ==========================================
``clk``        ``clk``        6.25 ns       core, pin at the southwest corner;
                                            5.882 ns in the 170 MHz grade
``clk_reg``    ``clk_reg``    40 ns         register port, asynchronous to ``clk``
=============  =============  ============  ==========================================

Resets are ``rst_n`` for the core and ``rst_reg_n`` for the register domain,
each asserted asynchronously and released through its own ``reset_sync``.

- ``rst_n`` alone empties the core: the beat pipeline, the FIFOs, the waiting
  cubes, the outstanding-request count and the core's configuration copy.
  The stream ports, ``lookup_req_valid`` and ``lookup_rsp_ready`` are low
  while it is asserted and until the core's reset has been released. The core
  then waits for its configuration, which the register side sends again on
  seeing the core leave reset if ``CONTROL`` or ``VERTEX_BASE`` has been
  written since ``rst_reg_n``. Lookup replies carry no tag, so the lookup
  responder must be reset with ``rst_n``.
- ``rst_reg_n`` alone resets the register side: its registers, its half of
  the configuration handshake and the write side of the table FIFO. The core
  keeps its configuration copy and goes on streaming.
- Either reset flushes both sides of the table-write FIFO, its own side at
  once and the other clock's side through a two-flop synchronizer in that
  clock, so no reset pin reaches a register of the other clock. A posted
  table write that ``rst_n`` drops sets the sticky status bit ``DROPPED``,
  and ``rst_reg_n`` clears that bit.
- ``reg_ack`` is withheld while the core is in reset, as seen through a
  synchronized flag, for every access except reads of ``ID`` and ``STATUS``.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns,
and ``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0. ``scan_en``
changes only between shift and capture, so the layout bounds its paths to
the scan flops to 33.75 ns from the tester's 16 ns input delay, the shift
period less the 160 MHz core period. Neither mode times them, because both
hold ``scan_en`` constant.

Scan, clock gating and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``). The RTL
declares the scan ports with the outputs tied low, and the flow replaces the
flops and stitches the chains by placement. The ``clk_reg`` flops form their
own chain, and no chain ends on a synchronizer's first stage.

Memory BIST runs March C- on all 24 macros through their BIST pins. It is
started and read through the register port, and the macros are taken from
the data path while it runs. The block takes no block header from a BIST
start until BIST is done.

RTL freeze
----------

RTL freeze is declared at commit 443a7f6, after the first full layout and
sign-off checks of that RTL (runs/007). Later RTL changes need a reason from
a report, a review or a failing test, and are recorded with it.

The first such change copies the lookup unit's reply registers into every
emit lane (lookup unit and waiting cubes above). The first full sign-off
(runs/007) missed setup at slow by 1.525 ns on 492 endpoints, every one of
them from the lookup unit's reply registers across the middle strip and
through a lane's selection into its vertex words and reply table (worst
``u_lookup_unit.received[7]`` to
``g_emit_lane[1].u_emit_lane.vertex_words[0].spare_word[25]``). With the
copies those paths start at registers beside each lane, and the timing
count of the 5-cycle rule is unchanged.

The second change counts the waiting buffer's deadline from behind the beat
on offer, at eight triangles, where it was twelve triangles from the head.
An independent review found the 5-cycle rule missed by one cycle when
``triangle_ready`` is low on the reply's own edge and high on the five edges
after it (random seed 1, cube (30,21,1) of block 2, reply at edge 27,785 and
last triangle at edge 27,791). The port's skid register is then full, and
the old deadline left three beats behind the one on offer. The count above
now covers that case. The ``face_heavy`` run ends triangle port stalls on a
reply's edge to cover it, and prints ``five_cycle_reply_stalls``, the
checked cubes with ``triangle_ready`` low on their reply's edge.
