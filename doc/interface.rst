Interface
=========

Ystad-BSF has five groups of ports: the ingress stream, the AXI4-Lite configuration port, eight transmit links, the test ports, and the clocks and resets. The data path behind them is specified in :doc:`spec`.

Ports of ``bsf_top``
--------------------

Every port has the driver ``BUFx4_ASAP7_75t_R`` and a 10 fF load. Budgets are given for each interface below.

=====================  =====  ========  ===========  =========================================================
port                   dir    width     clock        function
=====================  =====  ========  ===========  =========================================================
``clk_core``           in     1                      core clock, 1.0625 GHz (941 ps), from the chip PLL
``clk_scan``           in     1                      scan shift clock, 100 MHz, from the test controller
``clk_tx<i>``          in     1                      transmit clock of lane i (0 to 7), 625 MHz (1,600 ps)
``clk_cfg_out``        out    1                      ``clk_cfg`` (core clock divided by two) forwarded to the AXI master
``rst_clk_n``          in     1                      reset of the clock divider, low active
``rst_core_n``         in     1                      reset of the ``clk_core`` domain, low active
``rst_cfg_n``          in     1                      reset of the ``clk_cfg`` domain, low active
``rst_tx<i>_n``        in     1                      link reset of lane i, low active
``in_valid``           in     1         clk_core     a beat is offered
``in_ready``           out    1         clk_core     a beat is accepted when both are high
``in_data``            in     512       clk_core     one column for each lane, lane i in bits 64i+63 to 64i
``in_last``            in     1         clk_core     last beat of a tile
``in_pass``            in     3         clk_core     pass of the tile, read on its first beat
``in_sos``             in     1         clk_core     the tile starts a stripe, read on its first beat
``axi_awvalid``        in     1         clk_cfg_out  write address channel
``axi_awready``        out    1         clk_cfg_out
``axi_awaddr``         in     16        clk_cfg_out  byte address
``axi_wvalid``         in     1         clk_cfg_out  write data channel
``axi_wready``         out    1         clk_cfg_out
``axi_wdata``          in     32        clk_cfg_out
``axi_wstrb``          in     4         clk_cfg_out  byte enables
``axi_bvalid``         out    1         clk_cfg_out  write response channel
``axi_bready``         in     1         clk_cfg_out
``axi_bresp``          out    2         clk_cfg_out
``axi_arvalid``        in     1         clk_cfg_out  read address channel
``axi_arready``        out    1         clk_cfg_out
``axi_araddr``         in     16        clk_cfg_out
``axi_rvalid``         out    1         clk_cfg_out  read data channel
``axi_rready``         in     1         clk_cfg_out
``axi_rdata``          out    32        clk_cfg_out
``axi_rresp``          out    2         clk_cfg_out
``tx<i>_valid``        out    1         clk_tx<i>    a word is sent
``tx<i>_data``         out    64        clk_tx<i>    the word
``tx<i>_credit``       in     1         clk_tx<i>    one credit returned by the PHY
``scan_mode``          in     1         static       1 in the shift mode
``scan_en``            in     1         clk_scan     scan shift enable
``scan_in``            in     72        clk_scan     chain inputs, lane i on bits 8i+7 to 8i, the top on 71 to 64
``scan_out``           out    72        clk_scan     chain outputs, same order
=====================  =====  ========  ===========  =========================================================

The AXI protection signals (``axi_awprot``, ``axi_arprot``) are not implemented, because every access is treated alike.

Port timing
-----------

==========================  ====================  =======================  ===================================
ports                       clock                 budget                   reference
==========================  ====================  =======================  ===================================
``in_*`` inputs             ``clk_core``          470 ps input delay       mean clock arrival at the registers
``in_ready``                ``clk_core``          425 ps output delay      mean clock arrival at the registers
``axi_*``                   ``clk_cfg_out``       750 ps input and output  the forwarded clock at its pin
``tx<i>_data``, ``_valid``  ``clk_tx<i>``         720 ps output delay      the clock at its pin
``tx<i>_credit``            ``clk_tx<i>``         640 ps input delay       the clock at its pin
``scan_*``                  ``clk_scan``          40% of the period        in and out
==========================  ====================  =======================  ===================================

Each figure is both the minimum and the maximum delay. In the shift mode every port is held to 40% of the ``clk_scan`` period.

Ingress stream
--------------

A beat is transferred on a rising edge of ``clk_core`` at which ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is driven by a register, so the source sees it one cycle ahead of the edge that uses it. The source must hold a beat and keep ``in_valid`` high until it is taken. With every enabled lane's link keeping up, ``in_ready`` stays high and the block accepts one beat every cycle (64 pixels a cycle).

A tile is up to 256 beats for the same position and pass. Its first beat is the first one after reset or after the beat that ended the previous tile. ``in_pass`` and ``in_sos`` are read on the first beat only. ``in_sos`` is set on the first tile of a stripe, which must have pass 0.

A tile starts at the transfer of its first beat. The lane enables in ``CTRL`` at that edge decide which lanes take it, and from then it is pending for those lanes. The enables hold for the whole tile. A disabled lane's slice of each beat is discarded, and that lane never holds ``in_ready`` low. With all lanes disabled the stream is accepted and discarded. ``in_ready`` is low while the core reset is applied. Beats can still be transferred at the first three ``clk_core`` edges after ``rst_core_n`` falls, and they belong to the cut tile.

==========================================  ==========================================================================
input                                       outcome
==========================================  ==========================================================================
256 beats, ``in_last`` on the last          a normal tile
``in_last`` on beat k < 256                 a short tile. Columns k to 255 are sent as zero coverage, and the
                                            malformed count is raised by one.
no ``in_last`` on beat 256                  the tile ends at beat 256. The beats that follow, up to and including
                                            the next one with ``in_last``, are accepted and discarded, and the
                                            malformed count is raised by one.
``in_pass`` not below the pass count        the pass is taken as P - 1 (the last pass) for every purpose: beam
                                            mapping, stored residual and carry-over queue
``in_sos`` on a tile of pass other than 0   the tile keeps its pass, and the stripe start still clears every
                                            stored residual and the carry-over queue
==========================================  ==========================================================================

Beats are counted from 1, so ``in_last`` on beat k means that k columns were received. The beats discarded after a long tile start no tile, and their ``in_pass`` and ``in_sos`` are ignored. The padded columns of a short tile pass through the dose path and the dead-beam logic like any other pixel. ``TILES`` counts every tile started, including tiles that no lane takes, and counts a tile once its first beat has left the ingress.

Transmit links
--------------

Each lane sends 64-bit words on its own ``clk_tx<i>``. ``tx<i>_valid`` is high for one cycle for each word, with the word on ``tx<i>_data``. While ``tx<i>_valid`` is low, ``tx<i>_data`` holds the last word sent, or zero after a link reset. Words can still be sent at the first two ``clk_tx<i>`` edges after ``rst_tx<i>_n`` falls. From the third, ``tx<i>_valid`` is low and ``tx<i>_data`` is zero until the next word. The link carries no framing, so the receiver relies on the word order of :ref:`word-order`.

The sender keeps a credit count, zero after a link reset. A word is sent only while the count is above zero, and each word takes one credit. Each ``clk_tx<i>`` cycle in which ``tx<i>_credit`` is high returns one credit. The PHY may hold at most 63 credits outstanding. The credit input passes through three flip-flops without reset before it is counted, so a credit returned in the first cycle after the link reset ends is still counted.

The PHY must keep ``tx<i>_credit`` low while ``rst_tx<i>_n`` is low, and return one credit for each entry of its receive buffer after releasing it.

.. _word-order:

Word order
~~~~~~~~~~

For every tile a lane sends 128 words, four for each block of 8 columns, blocks in column order. For the block of columns 8j to 8j+7, word k (k = 0 to 3, plane 0 first) holds bit k of the exposed dose level of each of its 64 pixels, with line r and column 8j+m in bit 8r+m. In pass p this block is exposed by the beam group of beam columns 8b to 8b+7 with b = (j + SHIFT x p) mod 16 (:doc:`spec`, data model).

Configuration port
------------------

The configuration port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit data. Addresses are word aligned (bits 1 and 0 are ignored). The slave serves one access at a time. Once it has taken an address, no other address is taken until the response has been accepted. When a complete write (address and data) and a read are both waiting, the write is served first. A read is served before a write whose address or data has not arrived. A write is completed (``axi_bvalid`` raised) only after its effect is visible to a later read.

=============  ================  ==========================================================
response       ``*resp``         when
=============  ================  ==========================================================
OKAY           0                 the access was done
SLVERR         2                 refused under the register and calibration rules below
DECERR         3                 no register or table at the address
=============  ================  ==========================================================

Register map
~~~~~~~~~~~~

Registers live in the ``clk_core`` domain. Every register access completes with SLVERR while the core reset is applied. An address with no register or table answers DECERR, also while the core reset is applied. Writes to read-only registers are ignored and complete with OKAY. Bits outside the listed fields read as 0 and are not stored.

============  =====================  =====  ======  ==============================================================
address       name                   type   reset   fields
============  =====================  =====  ======  ==============================================================
``0x0000``    ``ID``                 RO     —       ``0x42534601``
``0x0004``    ``CTRL``               RW     0       [7:0] lane enable, bit i for lane i
``0x0008``    ``FORMAT``             RW     0       [2:0] pass count minus one (P - 1), [11:8] SHIFT
``0x000C``    ``STATUS``             RO     0       [7:0] lane busy, [15:8] tile pending, [16] ingress holds a beat
``0x0010``    ``TILES``              RC     0       tiles started by the ingress
``0x0014``    ``MALFORMED``          RC     0       malformed tiles
``0x0018``    ``CLOCK_CTRL``         RW     0       [0] ``CAPTURE_FREE``: holds the ingress capture clock running (release 1.3)
``0x0020``    ``CARRY_DROP<i>``      RC     0       dose levels dropped by lane i (address 0x0020 + 4i)
``0x0040``    ``LINK_DROP<i>``       RC     0       words discarded by lane i after a link reset (0x0040 + 4i)
============  =====================  =====  ======  ==============================================================

``CTRL``, ``FORMAT`` and ``CLOCK_CTRL`` honour ``axi_wstrb`` byte by byte. RC counters are 32 bits wide and wrap. A write of any value clears one, whatever its strobes. In the cycle of a clear, the counter takes that cycle's increment, so no event is lost. ``FORMAT`` must be changed only while every lane is disabled and idle.

A register access takes effect in a core cycle between the transfer of its address and the raising of its response (``axi_bvalid`` or ``axi_rvalid``). No read has a side effect. A write applied again in later cycles of that span leaves the register or counter as one write in the last of them would, so a repeated access has no visible effect and no register of the map can show it.

``CLOCK_CTRL`` is added in release 1.3 and is reset to 0 by the core reset. While ``CAPTURE_FREE`` is 1 the ingress's capture gate passes every edge of ``clk_core``, so the ingress's beat and skid registers are clocked as they were in release 1.0 and draw their idle power again (:doc:`integration`, Idle power). Nothing else changes, and the data path behaves the same with the bit set or clear. In releases 1.0 to 1.2 the address ``0x0018`` answers DECERR. ``0x001C`` answers DECERR in every release.

A lane is idle when its ``STATUS`` busy and pending bits are both low. Tile pending means that a tile for the lane is being received, is held in its tile buffer, or is being read out.

Calibration tables
~~~~~~~~~~~~~~~~~~

Lane L's table starts at ``0x8000 + 0x0800 x L``. Each beam has a 16-bit entry at byte offset 2 x (8 x column + row), for beam columns 0 to 127 and rows 0 to 7. A 32-bit word therefore holds rows r and r+1 (r even) of one column, row r in bits 15 to 0.

=====  ==========================================================
bits   field
=====  ==========================================================
11:0   gain, unsigned, ``0x800`` is unity
12     dead flag
15:13  stored and read back, not used by the data path
=====  ==========================================================

The tables are not reset. Calibration accesses follow these rules, which keep a write and a read of the two-clock macro apart:

===================================================  =====================================================
case                                                 outcome
===================================================  =====================================================
write or read, lane disabled and idle                done, OKAY
write or read, lane enabled, busy or tile pending    refused with SLVERR, table unchanged
write while the core reset is applied                done, OKAY (the data path reads nothing in reset)
read while the core reset is applied                 SLVERR
write and read of one entry offered together         the write is served first, and the read returns the
                                                     new value
write with some ``axi_wstrb`` bits low               only the enabled bytes change
===================================================  =====================================================

The lane state is sampled when the access starts, by the slave on ``clk_cfg`` for a write and on the core side when the request arrives for a read. An access takes about five ``clk_cfg`` cycles, and the slave raises its ready outputs from registers. Because the enable of a disabled lane can only be set by a later AXI write, a lane that is disabled and idle at that moment stays so until the access completes. A readback goes through the core-side read port of the lane's macros, and the pending access opens that lane's clock gate until the data has been taken.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  ====================================================
case                                                        outcome
==========================================================  ====================================================
two AXI channels on one register                            the write first, then the read, which sees it
write to ``CTRL`` clearing an enable in mid-tile            the lane finishes every tile it has started, then
                                                            goes idle. Calibration access waits for idle.
counter increment in the cycle of its clear                 the counter takes the increment
register write meeting the start of the core reset          either done or not done. The response is SLVERR
                                                            if the reset is seen first, else OKAY.
access meeting the start of the configuration reset         abandoned. No response is sent, and the AXI master
                                                            must be reset with the slave.
access in flight while ``rst_clk_n`` is applied             abandoned in the same way when ``clk_cfg`` starts
                                                            again (release 1.1).
calibration write meeting a tile for a disabled lane        no conflict, because a disabled lane's slice is
                                                            discarded
==========================================================  ====================================================

Resets
------

Each reset port is taken through a two-stage synchronizer in its own domain. Assertion and release are both synchronous, so no register sees a reset edge that is not aligned to its clock. Each reset must be held low for at least 16 cycles of its domain's clock with the clock running. Every register behind a reset has a synchronous reset, and every root clock gate is held open while its domain's reset is applied and for 16 cycles after release.

====================  =========================================================================================
reset alone           effect
====================  =========================================================================================
``rst_clk_n``         ``clk_cfg`` and ``clk_cfg_out`` stop low, and the data path runs on. From release 1.1 the
                      configuration side is reset by the first two edges of ``clk_cfg`` after release, as by
                      ``rst_cfg_n``, and the register block takes no request from it until the edge after, so
                      that it starts from a known state whatever the order in which the resets are released.
                      Applied only while the PLL is not locked.
``rst_core_n``        clears the ingress, tile buffer state, calibration read side, registers (every lane is
                      disabled), every lane's core logic and every transmit FIFO on both sides. ``in_ready`` is
                      low. Register accesses and calibration reads complete with SLVERR (from at most two core
                      cycles after the synchronized reset asserts), and calibration writes still complete. The
                      links stop at a word boundary, at most four words after the synchronized reset asserts
                      (two ``clk_core`` edges after ``rst_core_n`` falls), and keep their credit counts. The
                      tile in progress is cut on every link, so the system must restart the stripe.
``rst_cfg_n``         clears the AXI slave and the calibration write side. The data path and the registers keep
                      running. AXI ports accept nothing during the reset.
``rst_tx<i>_n``       the sender sends nothing and its credit count returns to zero. Lane i's FIFO is held
                      empty on both sides until both sides have left the reset, up to ten ``clk_core`` cycles
                      after the release reaches the lane's core side, and every word that reaches it meanwhile
                      is discarded and counted in ``LINK_DROP<i>`` (the words in the FIFO when the synchronized
                      reset reaches it, 32 at most, are lost without being counted). After release the lane
                      goes on discarding until the first word of the next stripe, so that the receiver restarts
                      at a block that both ends know. The lane keeps ``lane_ready`` high meanwhile, and the
                      other lanes run on at full rate. A core reset ends the discarding, because the stripe is
                      restarted anyway.
====================  =========================================================================================

After any reset ends, every port accepts a transfer in the first cycle in which its ready output is high.

Test ports
----------

In the shift mode (``scan_mode`` and ``scan_en`` high) every register is clocked by ``clk_scan`` through the muxes at the clock roots, every root clock gate is held open, and every reset synchronizer output is held inactive. The 72 chains shift in parallel, eight in each lane and eight in the top. ``clk_cfg_out`` is taken ahead of the scan mux and is not defined in the shift mode. On return to the functional mode the state is undefined until every domain's reset has been applied. From release 1.1 every ``scan_out`` is held low while ``scan_en`` is low, in the functional mode and in the capture cycles, because the registers at the ends of the chains have no reset.
