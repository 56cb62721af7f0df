Integration notes
=================

This page gives what the chip around Ystad-BSF must do for the block to work as specified in :doc:`spec` and :doc:`interface`.

Clocks
------

``clk_core`` comes from the chip PLL at 1.0625 GHz. ``clk_cfg`` is made inside the block by dividing ``clk_core`` by two and is forwarded on ``clk_cfg_out``, so the AXI master must be clocked from ``clk_cfg_out`` and time its ports against that pin. Each ``clk_tx<i>`` comes from lane i's PHY at 625 MHz and has no phase relation to the core or to the other links. ``clk_scan`` is used only in the shift mode.

Reset sequence
--------------

Every reset is synchronized inside the block and must be held for at least 16 cycles of its domain's clock, with that clock running.

1. Hold ``rst_clk_n`` low until the PLL is locked, then release it. ``clk_cfg_out`` starts within a few core cycles.
2. Release ``rst_core_n`` and ``rst_cfg_n`` in any order. Reset the AXI master together with ``rst_cfg_n``, because an access in flight during that reset gets no response.
3. Release each ``rst_tx<i>_n`` when its PHY is ready. The PHY must keep ``tx<i>_credit`` low while its link reset is asserted, and return one credit for each entry of its receive buffer once it has released it.
4. Write the calibration tables, ``FORMAT``, and then ``CTRL`` to enable the lanes.

After the shift mode every domain's reset must be applied again, because the state is undefined.

Link behaviour
--------------

A lane sends 128 words for each tile and carries no framing. The PHY asserts the lane's link reset whenever it clears its own receive buffer. The lane then discards its words and resumes with the first word of the next stripe, so the receiver must restart its word count at a stripe start after every link reset. The discarded words are counted in ``LINK_DROP<i>``.

A core reset alone cuts the tile in progress on every link and keeps the credit counts. The system must restart the stripe after it.

The PHY may hold up to 63 credits outstanding. A buffer of 16 entries is enough for the full rate of 531 M words/s when the credit round trip is under about 18 ``clk_tx`` cycles (0.85 words a cycle at full load).

Configuration
-------------

``FORMAT`` must be written only while every lane is disabled and idle. Calibration tables can be written and read back only while the lane concerned is disabled and idle; other calibration accesses complete with SLVERR. Clearing a lane's enable takes effect at the next tile boundary, so software should wait for the lane's busy and pending bits in ``STATUS`` to fall before it writes the lane's table.

Hand-off views
--------------

For each level the hand-off contains the GDS, the abstract LEF, Liberty timing views for the SS, TT and FF corners, the netlist, SPEF for each corner and the constraints of both modes (``func`` and ``shift``). The make targets that build them are listed in the README.

Memories
--------

The block is laid out with the kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` views, which carry no layout. The memories that replace them must keep the pin positions and outlines of those views. The register file must also leave the first 0.3 um behind its pin edge free of M4 supply and obstruction, because the kit's view puts its M4 stripes too close to a quarter of its pins for any legal wire to reach them (see :doc:`floorplan`, macro outlines).
