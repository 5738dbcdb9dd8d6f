Capua-MC interface
==================

This note gives what is seen at the ports and registers of ``capua_mc``. The
data formats (voxel beats, vertex and triangle words, lookup requests and the
case table) are defined in the Capua-MC specification, under Block
format.

Ports
-----

=======================  ====  =====  =========  ===========================================
port                     dir   width  clock      use
=======================  ====  =====  =========  ===========================================
``clk``                  in    1                 core clock, 160 MHz
``clk_reg``              in    1                 register clock, 25 MHz, asynchronous
``rst_n``                in    1      async      core reset, active low
``rst_reg_n``            in    1      async      register-side reset, active low
``voxel_valid``          in    1      clk        voxel beat valid
``voxel_ready``          out   1      clk        voxel beat accepted
``voxel_first``          in    1      clk        header beat
``voxel_data``           in    128    clk        header or eight distances
``vertex_valid``         out   1      clk        vertex beat valid
``vertex_ready``         in    1      clk        vertex beat accepted
``vertex_keep``          out   8      clk        valid vertex slots, 2^k - 1
``vertex_data``          out   512    clk        eight 64-bit vertex words
``triangle_valid``       out   1      clk        triangle beat valid
``triangle_ready``       in    1      clk        triangle beat accepted
``triangle_keep``        out   4      clk        valid triangle slots
``triangle_data``        out   384    clk        four triangles of three 32-bit indices
``lookup_req_valid``     out   1      clk        lookup request valid
``lookup_req_ready``     in    1      clk        lookup request accepted
``lookup_req_data``      out   48     clk        face edge (tag, axis, owner)
``lookup_rsp_valid``     in    1      clk        lookup reply valid
``lookup_rsp_ready``     out   1      clk        lookup reply accepted
``lookup_rsp_data``      in    32     clk        global index of the requested edge
``reg_req``              in    1      clk_reg    register request
``reg_ack``              out   1      clk_reg    register acknowledge, one cycle
``reg_write``            in    1      clk_reg    1 for a write
``reg_addr``             in    8      clk_reg    register address
``reg_wdata``            in    32     clk_reg    write data
``reg_rdata``            out   32     clk_reg    read data, valid with ``reg_ack``
``scan_en``              in    1      clk        scan shift enable
``test_mode``            in    1      static     test mode, clock-gate bypass
``scan_in``              in    16     clk        scan chain inputs
``scan_out``             out   16     clk        scan chain outputs, low in the RTL
=======================  ====  =====  =========  ===========================================

Every input goes to a register at the port and every output comes from one.

Streams
-------

The voxel, vertex, triangle and lookup ports are valid/ready streams. A
transfer happens at a rising edge of ``clk`` where both are high. A source
holds valid and its data until the transfer, and never lowers valid without a
transfer. The block may lower ``voxel_ready``, ``vertex_valid`` keeps its beat
until taken, and ready may depend on nothing but registers.

- Voxel beats are accepted at up to one a cycle. The block holds
  ``voxel_ready`` low while the core is in reset, until the core has its
  configuration, and at a block boundary while ``ENABLE`` is 0 or BIST is
  requested or running.
- Vertices leave in global index order. ``vertex_keep`` is 2^k - 1 with k
  at least 1, and the whole data bus, unused slots included, holds until the
  beat is taken.
- Triangles leave in any order.
- Lookup replies answer requests in order. The responder must be reset with
  ``rst_n``, because replies carry no tag.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until it sees ``reg_ack`` high for one
``clk_reg`` cycle. It then lowers ``reg_req`` for at least one cycle before
the next access. ``reg_rdata`` is valid in the cycle where ``reg_ack`` is
high. A write to a read-only register and a read of a write-only one are
acknowledged and do nothing (a read returns 0). An address with no register
reads 0.

A posted case-table write is acknowledged in the second ``clk_reg`` cycle
after ``reg_req`` rises, unless the table FIFO is full. Other accesses that
reach the core take longer.

Registers
---------

======  ================  ====  ==========================================================
addr    name              type  contents
======  ================  ====  ==========================================================
0x00    ``ID``            RO    0x434D_0001
0x01    ``CONTROL``       RW    bit 0 ``ENABLE``: the core accepts a block header only
                                while its copy is 1. Reset 0. Bits 31:1 read 0.
0x02    ``VERTEX_BASE``   RW    vertex base applied at the next new-frame header. Reset 0.
0x03    ``STATUS``        RO    bit 0 core in reset, bit 1 ``DROPPED`` (sticky, cleared by
                                writing 1 to ``STATUS`` bit 1), bit 2 configuration
                                pending, bit 3 BIST done, bit 4 BIST fail
0x04    ``TABLE_ADDR``    RW    word address of the next table write, 0 to 511
0x05    ``TABLE_DATA``    WO    posted table write at ``TABLE_ADDR``, which then adds 1
0x06    ``BIST_CONTROL``  RW    bit 0 start (write 1; reads back as 0)
0x07    ``BIST_STATUS``   RO    bit 0 done, bit 1 fail, bits 12:8 first failing macro
0x08    ``BLOCKS``        RO    blocks finished since the core's reset
0x09    ``VERTICES``      RO    vertices numbered since the core's reset
0x0A    ``TRIANGLES``     RO    triangles sent since the core's reset
0x0B    ``LOOKUPS``       RO    lookup requests sent since the core's reset
======  ================  ====  ==========================================================

Table word w holds bits 31:0 of entry w div 2 when w is even and bits 63:32
when it is odd. An entry is written to all four copies when its odd word
arrives, paired with the most recent even word (the block keeps one holding
register), so the even word of an entry must be written just before its odd
word. ``TABLE_ADDR`` is 9 bits and wraps from 511 to 0.

A write to ``CONTROL`` or ``VERTEX_BASE`` starts the configuration handshake,
which copies both into the core together. Bit 2 of ``STATUS`` is high until
the core has taken them, and also while the core lacks a configuration that
the register side holds. The register side sends its configuration again
each time the core leaves reset. ``rst_reg_n`` alone clears the register
side's copies but not the core's, which keeps the last configuration it took.
The host must then write both registers again before it changes either.

``DROPPED`` is set when either reset flushes the table FIFO within four
``clk_reg`` cycles of a posted odd-word write. It can therefore flag a write
that had already been applied, but never misses one that was lost.
``rst_reg_n`` clears it. The rule assumes that ``clk`` runs at least five
times faster than ``clk_reg``.

Memory BIST runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
r0) on all 24 macros at once, in 2,560 operation cycles. The BIST result
(fail and first failing macro) is valid only with done. First means first in
time, and the lowest macro number on a tie. From the write to
``BIST_CONTROL`` until done, ``TABLE_DATA`` writes are held without an
acknowledge, and a second start is acknowledged and ignored. A core reset
aborts BIST and clears its result. BIST leaves every macro at zero.

The counters are core registers read through a handshake. Macro numbers in
``BIST_STATUS`` are 0 to 3 for P0-P3, 4 + 2l for Ela, 5 + 2l for Elb, and 20
to 23 for C0-C3.

Where requests meet
-------------------

- Table write while blocks stream: the write waits for a cycle in which no
  emit lane reads and is then written to all four copies. A cube in flight
  uses the old or the new entry, and the order is free. Load the table
  before streaming.
- Vertex-base write in mid-block: the new base is applied at the next header
  with the new-frame flag. Cubes still queued keep their block's base.
- ``ENABLE`` cleared in mid-block: the block in progress finishes, and the
  next header waits.
- Lookups across a core reset: outstanding requests are forgotten by the
  block, and the responder must drop them too.
- BIST against normal use: BIST start is acted on only at a block boundary
  with the pipeline empty, and streaming waits until BIST is done. BIST
  overwrites the case tables, so they must be loaded again.
- Back-to-back blocks: a header may follow the last distance beat in the
  next cycle.
- Two reply-completed cubes at once: both leave within the fifth cycle after
  the reply, the order between them is free.
- ``triangle_ready`` low on a reply's own edge: the reply's cube still leaves
  within the fifth cycle after it, provided ``triangle_ready`` is high on
  the five edges that follow.
