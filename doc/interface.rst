Capua-MC interface
==================

``capua_mc`` takes blocks of distances on one stream and gives vertices and
triangles on two others, asks a neighbour for the global indices of
face-layer vertices over the lookup port, and is configured over a register
port on its own clock. This note gives what is seen at those ports and
registers. The data formats (voxel beats, vertex and triangle words, lookup
requests and the case table) are defined in the Capua-MC specification,
under Block format.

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
``scan_en``              in    1      clk        scan shift enable, 0 in operation
``test_mode``            in    1      static     test mode, clock-gate and reset bypass
``scan_in``              in    16     clk        scan chain inputs (chain 15 on ``clk_reg``)
``scan_out``             out   16     clk        scan chain outputs (chain 15 on ``clk_reg``)
=======================  ====  =====  =========  ===========================================

Every input goes to a register at the port and every output comes from one,
so no path runs from an input to an output inside the block.

Streams
-------

The voxel, vertex, triangle and lookup ports are valid/ready streams. A
transfer happens at a rising edge of ``clk`` where both are high. A source
holds valid and its data until the transfer and never lowers valid without
one. Every ready of the block comes from a register.

- Voxel beats are accepted at up to one a cycle. ``voxel_ready`` is low
  while the core is in reset, until the core holds a configuration, and,
  when the next beat may be a header, while ``ENABLE`` is 0 or BIST is
  requested or running. A block in progress therefore always ends.
- Vertices leave in global index order. ``vertex_keep`` is 2^k - 1 with k
  at least 1, and the whole data bus, unused slots included, holds until the
  beat is taken.
- Triangles leave in any order, with any pattern of ``triangle_keep`` other
  than zero.
- The block holds a lookup request and its data until it is taken. It
  keeps at most 16 requests unanswered and raises ``lookup_rsp_ready`` only
  while one of them is unanswered. Replies must come in request order.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until it sees ``reg_ack`` high for one
``clk_reg`` cycle. It then lowers ``reg_req`` for at least one cycle before
the next access. ``reg_rdata`` is valid in the cycle where ``reg_ack`` is
high. A write to a read-only register and a read of a write-only one are
acknowledged and do nothing (a read returns 0). An address with no register
reads 0, and a write to it is acknowledged and does nothing.

A read of ``ID`` or ``STATUS`` is acknowledged in the second ``clk_reg``
cycle after ``reg_req`` rises. Every other access is acknowledged there too
while the core and the write half of the table FIFO are out of reset, and
waits for them otherwise. Three kinds take longer:

- a counter read, which waits for a snapshot from the core
- an odd-word ``TABLE_DATA`` write while the table FIFO (eight entries) is
  full, which waits for an entry to drain
- a ``TABLE_DATA`` write between a BIST start and its result, which waits
  for the result

Registers
---------

======  ================  ====  ==============  ===============================================
addr    name              type  reset           contents
======  ================  ====  ==============  ===============================================
0x00    ``ID``            RO    0x434D_0001     fixed
0x01    ``CONTROL``       RW    0, rst_reg_n    bit 0 ``ENABLE``: the core accepts a block
                                                header only while its copy is 1. Bits 31:1
                                                read 0.
0x02    ``VERTEX_BASE``   RW    0, rst_reg_n    vertex base applied at the next new-frame
                                                header
0x03    ``STATUS``        RO    see bits        bit 0 core in reset, bit 1 ``DROPPED``
                                                (sticky, cleared by writing 1 to bit 1, 0
                                                after rst_reg_n), bit 2 configuration
                                                pending, bit 3 BIST done, bit 4 BIST fail
0x04    ``TABLE_ADDR``    RW    0, rst_reg_n    word address of the next table write, 0 to
                                                511, wraps from 511 to 0. A write keeps
                                                bits 8:0 of the data.
0x05    ``TABLE_DATA``    WO                    posted table write at ``TABLE_ADDR``, which
                                                then adds 1
0x06    ``BIST_CONTROL``  RW    0               bit 0 start (write 1; reads back as 0)
0x07    ``BIST_STATUS``   RO    0, rst_n        bit 0 done, bit 1 fail, bits 12:8 first
                                                failing macro
0x08    ``BLOCKS``        RO    0, rst_n        blocks finished since the core's reset
0x09    ``VERTICES``      RO    0, rst_n        vertices numbered since the core's reset
0x0A    ``TRIANGLES``     RO    0, rst_n        triangles sent since the core's reset
0x0B    ``LOOKUPS``       RO    0, rst_n        lookup requests sent since the core's reset
======  ================  ====  ==============  ===============================================

Table word w holds bits 31:0 of entry w div 2 when w is even and bits 63:32
when it is odd. An entry is written to all four copies when its odd word
arrives, paired with the most recent even word (the block keeps one holding
register), so the even word of an entry must be written just before its odd
word.

A write to ``CONTROL`` or ``VERTEX_BASE`` starts the configuration handshake,
which copies both into the core together. Bit 2 of ``STATUS`` is high until
the core has taken them. The reset values do not count as a configuration.
Until ``CONTROL`` or ``VERTEX_BASE`` has been written since ``rst_reg_n``,
bit 2 is 0 and nothing is sent to the core. From such a write on, bit 2 is
also high while the core lacks that configuration, and the register side
sends it again each time the core leaves reset. After ``rst_reg_n`` alone,
bit 2 therefore reads 0 although the core keeps an older configuration, and
after ``rst_n`` with no write since ``rst_reg_n`` the core has no
configuration until one is written.

``DROPPED`` is set when ``rst_n`` is asserted from the acknowledge of a
posted odd-word write to the end of the ``clk_reg`` cycle after the
acknowledge, and not when it is asserted later. A write acknowledged in the
first two ``clk_reg`` cycles of ``rst_n`` is dropped and sets it too. It can
therefore flag a write that had already been applied, but never misses one
that was lost. The rule
assumes that ``clk`` runs at least five times faster than ``clk_reg``.

Memory BIST runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
r0) on all 24 macros at once, in 2,560 operation cycles. The result (fail and
first failing macro) is valid only with done. First means first in time, and
the lowest macro number on a tie. Macro numbers are 0 to 3 for P0-P3, 4 + 2l
for Ela, 5 + 2l for Elb, and 20 to 23 for C0-C3. BIST leaves every macro at
zero.

The counters are core registers. A read takes a snapshot of the one counter
in a single ``clk`` cycle, so each read is exact at that cycle, but two
counters read one after the other belong to different cycles.

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer, and the two may be asserted and released in any order.

=============================  ================================================================
event                          outcome at the ports and registers
=============================  ================================================================
``rst_n`` alone                The beat pipeline, FIFOs, waiting cubes, outstanding lookups and
                               the core's configuration copy are emptied. ``voxel_ready``,
                               ``vertex_valid``, ``triangle_valid``, ``lookup_req_valid`` and
                               ``lookup_rsp_ready`` are low from the assertion until the core
                               has left reset. The counters and ``BIST_STATUS`` read 0 after
                               it, and a running BIST is aborted. The register side keeps its
                               registers and, if ``CONTROL`` or ``VERTEX_BASE`` has been
                               written since ``rst_reg_n``, sends them again once the core is
                               up.
``rst_reg_n`` alone            The register side's registers, its half of the configuration
                               handshake and the write side of the table FIFO are reset, and
                               ``reg_ack`` stays low. The core keeps its configuration copy and
                               goes on streaming. The host must write ``CONTROL`` and
                               ``VERTEX_BASE`` again before it changes either. A running BIST
                               goes on, ``TABLE_DATA`` writes stay held until it is done, and
                               ``BIST_STATUS`` shows its result once it is done.
either reset                   Both sides of the table FIFO are flushed. A posted write that
                               ``rst_n`` drops sets ``DROPPED``. ``rst_reg_n`` clears
                               ``DROPPED``, so after ``rst_reg_n`` the host writes again every
                               entry whose odd word was acknowledged in the two ``clk_reg``
                               cycles before its assertion.
access in the first cycle      After ``rst_reg_n``, a read of ``ID`` or ``STATUS`` whose
after a reset                  ``reg_req`` rises after the third ``clk_reg`` edge after the
                               release, and any other access whose ``reg_req`` rises after
                               the fourth, is acknowledged in the second cycle. An earlier
                               request is held and then served. After ``rst_n``, ``ID`` and
                               ``STATUS`` answer at once,
                               and every other access waits for the core. The first voxel beat
                               waits for ``voxel_ready``, which rises once the core holds its
                               configuration again.
=============================  ================================================================

Where requests meet
-------------------

Lookup port
~~~~~~~~~~~

- A reply offered while no request is unanswered waits, because
  ``lookup_rsp_ready`` stays low. It is taken as the answer to the next
  request.
- A reply may be offered in any cycle after its request's transfer. It is
  taken when the cube that asked, and every cube walked so far that it
  completes, have parked their triangles near the head of the waiting
  buffer. The triangles it completes leave within five cycles of its
  transfer.
- Two replies that complete cubes in the same cycle both leave within that
  bound, and the order between them is free.
- ``triangle_ready`` low on a reply's own edge: the reply's cube still
  leaves within the fifth cycle after it, provided ``triangle_ready`` is
  high on the five edges that follow.
- Outstanding requests across a core reset are forgotten by the block, and
  the responder must drop them too, because replies carry no tag. The
  responder must therefore be reset with ``rst_n``.

Case-table load
~~~~~~~~~~~~~~~

- A table write while blocks stream waits for a cycle in which no emit lane
  reads, and is then written to all four copies in one cycle. A cube in
  flight uses the old or the new entry, and the order is free. Load the
  table before streaming.
- A write to ``TABLE_ADDR`` between the even and the odd word of an entry
  moves the odd word elsewhere, and it is paired with the held even word. The
  result is the even word of one entry written into another.
- ``TABLE_DATA`` writes with the FIFO full are acknowledged once an entry
  drains, which takes a few ``clk`` cycles.
- From the write to ``BIST_CONTROL`` until BIST is done, ``TABLE_DATA``
  writes are held without an acknowledge. They are applied after BIST, so
  they survive its clearing of the tables.

BIST against streaming
~~~~~~~~~~~~~~~~~~~~~~

- A BIST start is taken by the core through a handshake. From then on no
  header is accepted, and the macros are taken from the data path once the
  block in progress has ended and every cube has left.
- A header that the port has already taken when the BIST start reaches the
  core waits in the skid register until BIST is done.
- A second start while BIST runs is acknowledged and ignored.
- Streaming resumes by itself when BIST is done, but BIST leaves the case
  tables at zero, so they must be loaded again first.

Configuration
~~~~~~~~~~~~~

- A ``VERTEX_BASE`` write is applied at the next header with the new-frame
  flag that reaches the vertex counter after the core has taken the
  configuration. A header sent before bit 2 of ``STATUS`` falls may still use
  the old base, so the host waits for it.
- ``ENABLE`` cleared in mid-block: the block in progress finishes, and the
  next header waits.
- A configuration write while the handshake is busy is sent after it, so the
  core ends with the last values written.
- Writing 1 to ``STATUS`` bit 1 in the cycle where ``rst_n`` sets
  ``DROPPED`` leaves it set.

Block boundaries
~~~~~~~~~~~~~~~~

- Back-to-back blocks: a header may follow the last distance beat in the
  next cycle.
- A distance beat outside a block is dropped. A header in mid-block starts a
  new block, and the abandoned block is not counted. Both are protocol
  errors, and nothing more is promised about their outputs.
