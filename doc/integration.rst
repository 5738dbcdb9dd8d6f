Capua-MC integration notes
==========================

Capua-MC is delivered as one flat hard block, ``capua_mc``, with no
hierarchy of its own. Its flat timing is its sign-off timing. These notes
list what the chip around it must provide.

Neighbours
----------

- The fusion engine abuts the west edge and drives the voxel stream. It
  launches 2.5 ns before the next edge and samples ``voxel_ready`` 2.5 ns
  after the edge.
- The mesh writer sits across the die to the east and takes the vertex and
  triangle streams with 3.1 ns of budget each way and 20 fF of load a pin.
- The lookup responder sits north, above the east end of the block, with
  2.8 ns each way.
- The register master runs on ``clk_reg`` and has 16 ns each way. Its pins
  and the test pins are on the south edge.

All budgets count from the mean arrival of the block's clock at its port
registers, at each corner, as the sign-off command measures them. The
neighbours' clocks must arrive within that same window, because the block's
own tree adds its insertion delay to every port path. The hand-off Liberty
gives the block's arcs with that latency already in.

Resets
------

- ``rst_n`` and ``rst_reg_n`` are asserted asynchronously and may be
  released at any time. Each is released inside the block through its own
  synchronizer.
- The stream partners and the lookup responder must be reset with
  ``rst_n``. Lookup replies carry no tag, so a responder that kept answering
  requests from before a core reset would match its replies to the wrong
  requests.
- After a core reset the block waits for its configuration, which the
  register side sends by itself, and the first block must carry the
  new-frame flag.
- The register master must write ``CONTROL`` and ``VERTEX_BASE`` again after
  ``rst_reg_n``. The core goes on with the configuration it had.

Test
----

- ``test_mode`` is static. In test it opens every clock gate and takes the
  resets straight from the pins.
- ``scan_en`` selects shift. Both clocks run at 25 MHz in shift, and every
  port has 16 ns of budget.
- There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
  ``clk_reg`` registers form a chain of their own.
- Memory BIST is started and read through the register port (``BIST_CONTROL``
  and ``BIST_STATUS``). It clears the case tables, so they must be loaded
  again before streaming.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with TopMetal1 and
TopMetal2 carrying power only. Each rail is fed at six taps on the
outermost TopMetal2 straps, three on the north edge and three on the south
edge at about 1/6, 1/2 and 5/6 of the width. The chip grid must land on
these taps. Signals use Metal1 to Metal5.
