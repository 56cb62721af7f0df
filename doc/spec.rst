Specification
=============

Ystad-BSF is the beamlet stream formatter of one data path ASIC of a multi-beam mask writer. It takes a 512-bit stream of 8-bit coverage pixels from the rasterizer and sends dose bit planes for 8,192 beams over eight transmit links. Eight identical lanes (``bsf_lane``) do the per-beam work. The top level (``bsf_top``) holds the ingress, the 32 SRAMs, the configuration port, and the clock and reset logic. The process is ASAP7 and the core clock is 1.0625 GHz. Ports, registers and ordering rules are in :doc:`interface`.

Data model
----------

A pixel is 8-bit coverage, 0 to 255. A column is the eight pixels of one lane at one position along its eight scan lines, packed in a 64-bit word with line r in bits 8r+7 to 8r. One ingress beat carries one column for each lane. A tile is 256 columns. A stripe is exposed in P passes (1 to 8, register ``FORMAT``), and the P tiles of one position arrive pass after pass before the next position starts.

A lane serves 1,024 beams in 8 rows of 128 columns. In pass p, pixel (line r, column c) is exposed by beam (row r, column (c + 8 x SHIFT x p) mod 128), where SHIFT (0 to 15) is in units of 8 beam columns. Every block of 8 pixel columns therefore maps to an aligned group of 64 beams. Each beam has a 16-bit calibration entry with a 12-bit gain in bits 11 to 0 (unsigned, ``0x800`` is unity) and a dead flag in bit 12.

The number of lines a lane works on in parallel is the parameter ``SCAN_LINES`` of ``bsf_lane``. It is 8, and only 8 is designed. A lane keeps 8 beam rows and 1,024 beams whatever the setting, so a smaller value would need a front end that takes a column over several cycles (see `Size`_).

Dose path
---------

The dose path works on each line separately. For pixel value x and gain g of the beam that exposes it, the corrected value is

    v = (x · g + 1024) >> 11,     0 ≤ v ≤ 510.

Requantization maps v to one of 16 levels, level n standing for coverage 17n, so level 15 is full coverage (255). The residual e of the previous pixel on the line (−8 to +8) is added before rounding::

    t = v + e,
    n = floor((t + 8) / 17).

If n ≤ 15 the level is n and the new residual is t − 17n, which lies in −8 to +8. If n > 15 the level is 15 and the new residual is +8, its largest value. This keeps the residual bounded when a strong gain saturates the level, so that exposure ends at the edge of a pattern instead of running on into empty pixels. The residual is 5 bits wide, and t never falls below −8, so the level is never negative.

The residual runs along the line within a tile, one pixel a cycle. At the end of a tile it is stored for that line and pass, and the first pixel of the next tile with the same pass starts from it. With one pass it therefore goes straight from one tile to the next. Every stored residual is cleared on the first tile of a stripe (``in_sos``), on the core reset and while the lane is disabled. A dead beam's pixel goes through the dose path like any other, with its own gain, and the residual runs on through it.

Dead-beam redistribution
------------------------

A dead beam cannot expose its pixel, so its level is carried to the same pixel in the next pass, where another beam exposes it (when SHIFT is not zero).

For pixel (r, c) of a tile with pass p, let n be the level from the dose path and k the level carried from the same pixel in pass p − 1 (0 if none). The sum s = min(n + k, 15) is formed first. If the beam of the pixel is live, s is exposed. If it is dead, 0 is exposed and s, when not zero, is offered to the carry-over queue. It is dropped and counted instead when the tile is in the last pass (p ≥ P − 1) or when the queue has no room.

The queue holds 32 entries. An entry is taken out when its pixel comes up in the next tile, and only if that tile's pass is one more than the tile that queued it and the tile does not start a stripe. Otherwise the queue is emptied at the first column of the tile, and the entries are discarded without being counted. For the pushes of column c, the queue counts the entries of the previous pass for columns after c and the entries of this pass for columns before c. If there is room for fewer levels than are offered, the lowest rows are queued and the others dropped. Up to 8 levels go in and 8 come out a cycle, so up to 8 are dropped a cycle, and the lane reports that number on ``stat_carry_drop[3:0]``.

Corner turn and bit planes
--------------------------

The corner turn collects each block of 8 columns and sends it out as 8 groups, one beam row (8 levels) a cycle, with no pause between blocks. The bit-plane packer turns the 8 groups of a block into four 64-bit words, as given in :ref:`word-order`, and writes them into the transmit FIFO.

Each lane makes 32 bits of dose a core cycle, that is half a word a cycle or 531 M words/s, against 625 M words/s that the link can carry.

Units and pipeline
------------------

=====================  =====  ====================================================================================
unit                   level  function
=====================  =====  ====================================================================================
``bsf_ingress``        top    valid/ready stream with a registered ``in_ready`` and a skid buffer, tile framing,
                              one 64-bit slice to each lane's tile buffer
``bsf_tile_buffer``    top    eight copies, each a ping-pong of two 256x64 SRAMs, one bank filled while the
                              other is drained one column a cycle, in blocks of 8 columns
``bsf_cal_store``      top    eight copies, each of two 128x64 two-clock register files, written on ``clk_cfg``
                              and read on ``clk_core``. Word k of macro m holds rows 4m to 4m+3 of beam column k,
                              row 4m+q in bits 16q+15 to 16q
``bsf_axi_slave``      top    AXI4-Lite slave on ``clk_cfg``
``bsf_regs``           top    registers and counters on ``clk_core``, reached over the synchronous 2:1 crossing
``bsf_clock_reset``    top    clock divider, scan clock muxes, root clock gates, reset synchronizers
``bsf_dose_path``      lane   gain multiply and requantization, one line for each of ``SCAN_LINES``
``bsf_dead_beam``      lane   carry-over queue and dropped-level count
``bsf_corner_turn``    lane   8 by 8 turn from column order to beam rows, in flip-flops
``bsf_bitplane``       lane   four bit-plane words for each block
``bsf_tx_fifo``        lane   asynchronous FIFO of 32 words, storage written on ``clk_core``, Gray pointers with
                              two-stage synchronizers
``bsf_tx_link``        lane   credit-based sender on ``clk_tx``
=====================  =====  ====================================================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers ``bsf_sram_256x64``, ``bsf_regfile_128x64``, ``bsf_clock_gate`` (``ICGx1``), ``bsf_clock_mux`` and ``bsf_sync`` (two flip-flops, nothing else).

Every unit has a fixed latency, and the lane never stalls inside. The top starts reading an 8-column block only while ``lane_ready`` is high and then reads the whole block, so back-pressure never splits a block. The lane keeps ``lane_ready`` high only while its FIFO has room for every word still in flight plus one more block.

==========================================  ========  =====
stage                                       plan      RTL
==========================================  ========  =====
SRAM read                                   2         1
top output register                         1         1
lane input register                         1         1
dose path                                   3         3
dead-beam redistribution                    2         2
corner turn                                 up to 16  15
bit-plane packing and FIFO write            up to 6   4
total, tile buffer read to FIFO write       31        27
==========================================  ========  =====

The RTL takes the column registers straight from the SRAM and register-file outputs, one register fewer than the plan, because that register would have put the top's eight scan chains 44% above the lane's (see `Scan`_).

The limit is 40 core cycles from the read of a column in the tile buffer to the FIFO write of the last word of its block, because the stage's position lock budgets the formatter's delay. Assertions in the RTL check the bound in every simulation.

Ports of ``bsf_lane``
---------------------

All lane ports are registered inside the lane next to their pins, and the column interface is registered on the top side too, on the lane's own gated branch.

=====================  =====  =====  ==========  ============================================================
port                   dir    width  clock       function
=====================  =====  =====  ==========  ============================================================
``clk_core``           in     1                  the lane's gated branch of ``clk_core``
``clk_tx``             in     1                  ``clk_tx<i>`` after the scan mux at the top
``rst_core_n``         in     1      clk_core    core reset, already synchronized by the top
``rst_link_core_n``    in     1      clk_core    the lane's link reset, synchronized to ``clk_core`` by the top
``rst_tx_n``           in     1      async       the lane's link reset from its port
``col_valid``          in     1      clk_core    a column is delivered
``col_pixels``         in     64     clk_core    its 8 pixels, line r in bits 8r+7 to 8r
``col_cal``            in     128    clk_core    the calibration entries of its beams, row r in bits 16r+15 to 16r
``col_first``          in     1      clk_core    column 0 of a tile
``col_last``           in     1      clk_core    column 255 of a tile
``col_pass``           in     3      clk_core    pass of the tile
``col_sos``            in     1      clk_core    the tile starts a stripe (with ``col_first``)
``cfg_enable``         in     1      clk_core    lane enable
``cfg_passes``         in     3      clk_core    pass count minus one
``lane_ready``         out    1      clk_core    the top may start another block
``lane_busy``          out    1      clk_core    a column is in the pipeline or a word in the FIFO
``stat_carry_drop``    out    4      clk_core    levels dropped in this cycle
``stat_link_drop``     out    1      clk_core    a word was discarded after a link reset
``tx_valid``           out    1      clk_tx      see :doc:`interface`
``tx_data``            out    64     clk_tx
``tx_credit``          in     1      clk_tx
``scan_mode``          in     1      static
``scan_en``            in     1      clk_scan
``scan_in``            in     8      clk_scan
``scan_out``           out    8      clk_scan
=====================  =====  =====  ==========  ============================================================

The top holds ``cfg_enable`` high while the lane is enabled in ``CTRL`` or a tile for it is pending, so that a lane always finishes the tiles it has started. While ``cfg_enable`` is low the lane ignores ``col_valid`` and clears its stored residuals and its carry-over queue. A lane that is disabled for a whole tile therefore starts the next tile it takes from cleared residuals and an empty queue.

Clocks
------

===============  =====================================================  ========  =============================
clock            source                                                 period    reaches
===============  =====================================================  ========  =============================
``clk_core``     port ``clk_core``                                      941 ps    top data path, every lane
``clk_cfg``      ``clk_core`` divided by 2, defined on a cell after     1,882 ps  AXI slave, write side of the
                 the divider flip-flop                                            calibration macros
``clk_cfg_out``  ``clk_cfg`` forwarded to port ``clk_cfg_out``          1,882 ps  AXI ports
``clk_tx<i>``    port ``clk_tx<i>``                                     1,600 ps  lane i's ``clk_tx``
``clk_scan``     port ``clk_scan``                                      10 ns     every register, shift mode
===============  =====================================================  ========  =============================

``clk_core`` and ``clk_cfg`` are synchronous and are timed both ways. Each ``clk_tx<i>`` is asynchronous to the core and to the others. Setup uncertainty is 3% of each period and hold uncertainty 10 ps. In the lane's own constraints the clocks are named ``clk_core``, ``clk_tx`` and ``clk_scan``.

Crossings
~~~~~~~~~

============================================  ======================================================================
crossing                                      scheme
============================================  ======================================================================
reset ports into their domains                two-stage synchronizer (``bsf_sync``)
``rst_tx<i>_n`` into ``clk_core``             two-stage synchronizer on the free branch at the top
FIFO write pointer into ``clk_tx``            Gray code, two-stage synchronizer
FIFO read pointer into ``clk_core``           Gray code, two-stage synchronizer
FIFO words into ``clk_tx``                    held in storage, read only behind the synchronized write pointer
FIFO write-side reset state into ``clk_tx``   two-stage synchronizer, which holds the read side in reset until the
                                              write side has cleared. The write side clears its pointer only once
                                              the read side's reset has come back through a two-stage synchronizer
                                              in ``clk_core``, and ends its request one edge later, so the write
                                              pointer changes by one Gray step at a time while the read side runs
``clk_core`` and ``clk_cfg``                  synchronous and timed. Requests use a four-phase handshake whose
                                              request is one flip-flop, so a reset can never start a request
start of ``clk_cfg`` (release 1.1)            ``cfg_start``, two flip-flops on the free branch of ``clk_core``,
                                              cleared by the divider's reset, that shift in a one where ``clk_cfg``
                                              falls. Until the second is set the configuration side's reset is
                                              held and its request does not reach the register block
============================================  ======================================================================

The configuration side holds no known state while ``clk_cfg`` is stopped, its reset synchronizer included, and a configuration reset applied then does not act. Release 1.1 therefore resets it by the first two edges of ``clk_cfg`` after the divider starts, the depth of its reset synchronizer, and the register block takes the slave's request only from the edge after (:doc:`eco`). Without this, a start that releases ``rst_cfg_n`` with ``rst_clk_n`` leaves the slave's request unknown after the core reset, and the register block can take it.

Modes
-----

======  =============  ===========  ========================================================
mode    ``scan_mode``  ``scan_en``  clocks
======  =============  ===========  ========================================================
func    0              0            ``clk_core``, ``clk_cfg``, ``clk_cfg_out``, ``clk_tx0`` to ``clk_tx7``
shift   1              1            ``clk_scan`` alone, through the mux at every clock root
======  =============  ===========  ========================================================

Clock gating
------------

Idle power must stay within 15% of full-load standard-cell power, because the writer spends a third of its time in stage turnaround and the column's rack has a fixed thermal budget. Idle means clocks running at their roots, no tiles, and links sending idle. The clocks are therefore gated near their roots, in the clock strip on the west edge.

=====================  ===========  ========================================================================
gate                   clock        open while any of these holds
=====================  ===========  ========================================================================
lane i (eight)         clk_core     - a tile for lane i is being received, held or read out
                                    - the lane is busy
                                    - a calibration access to lane i is pending
                                    - the lane's enable has just changed
                                    - the core reset or lane i's link reset is applied, or was released
                                      less than 16 cycles ago

                                    and for four cycles after any of them
ingress                clk_core     - ``in_ready`` is high
                                    - the ingress holds a beat
                                    - the core reset is applied or was released less than 16 cycles ago
ingress capture        clk_core     - a beat is offered (``in_valid``)
(release 1.1)          (ingress)    - the ingress holds a beat
                                    - ``CAPTURE_FREE`` is set (release 1.3)
calibration write      clk_cfg      - a calibration write is in progress
                                    - the configuration reset is applied or was released less than 16
                                      cycles ago
=====================  ===========  ========================================================================

Release 1.1 adds the capture gate (:doc:`eco`). It sits behind the ingress gate and clocks only the ingress's beat and skid registers with their tags, so that they take no edge while no beat is offered and none is held. The ingress's control registers stay on the ingress gate, which must pass the edge that takes the first beat after an idle spell. The gate is cloned at the leaves of the ingress tree, because ``in_valid`` arrives too late for a gate at the root (:doc:`floorplan`, Ingress capture gate).

Release 1.3 adds ``CAPTURE_FREE`` in ``CLOCK_CTRL`` (:doc:`interface`, Register map), which holds the capture gate open so that the capture registers are clocked as in release 1.0. It joins ``scan_mode`` at the gate's test enable through an OR gate, and the enable is unchanged (:doc:`metal`).

Lane i's branch clocks its top-side logic (tile buffer, calibration read port, column registers) and the lane's ``clk_core`` pin, so the column interface stays within one gated branch. Registers, synchronizers, status counters and the flow logic stay on the free branch. Status from a lane is counted only in cycles in which its gate is open. In the shift mode every gate is held open by its test enable (``scan_mode``). In each lane the FIFO storage is on ``clk_core``, so when the lane idles only the FIFO read side, the credit logic and the sender's control flip-flops toggle on ``clk_tx``, and the sender's data register is loaded only when a word is sent.

Floorplan
---------

The die is laid out from west to east along the data flow. The ingress, AXI slave, registers and clock roots sit in a strip along the west edge. A horizontal SRAM spine runs east from it through the middle of the die. Lanes 0 to 3 form the north row, west to east, with their transmit ports on the north edge. Lanes 4 to 7 form the south row, mirrored about the x axis (MX), with their transmit ports on the south edge. Lane i and lane i+4 share a spine column, and the 64-bit slices for both leave the ingress bus there.

Each spine column holds eight SRAMs in two rows, the north row serving the north lane and the south row the south lane. In each row the two 256x64 SRAMs face each other across a channel of logic, as do the two 128x64 register files, because all their pins lie on one edge on M4. The middle of the spine carries the ingress bus and each lane's tile buffer control, calibration read and column registers. The SRAMs block M1 to M4, so the top routes over them on M5 to M7. Channels between lanes are plain and at most 12 um wide. Thin strips along the north and south edges hold the port buffers and the ``clk_tx`` scan muxes.

A lane is one macro, placed eight times. Its column pins and ``clk_core`` lie on the spine edge, its transmit pins, ``clk_tx`` and ``rst_tx_n`` on the opposite edge, so data flows across it. The lane's outline is derived from its first synthesis at 60% utilization. Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Power grid
----------

The grid uses M1 rails, M5 and M6 straps in the lanes with the lanes' supply pins on M6, M7 straps at the top that drop onto them, and M8 and M9 at the top. The static IR-drop limit of 3% a rail is shared out as 0.5% in the lane and 2.5% at the top, because the two drops add. Drop is judged with the 256x64 macros at 3.5 mW and the 128x64 macros at 2.5 mW. The grid is fed from the chip's bump array, each rail's bumps 50 um apart with 16 um pads, at the M9 strap points under each pad.

Clock tree targets
------------------

==================  =================  ===============================================
clock               insertion          skew
==================  =================  ===============================================
``clk_core``        ≤ 600 ps at lane   ≤ 100 ps across the block
                    flip-flops
``clk_cfg``         ≤ 700 ps           balanced to ``clk_core`` at its registers
``clk_tx<i>``       ≤ 600 ps           ≤ 80 ps
==================  =================  ===============================================

The SRAM clock pins are taken from the tree about 60 ps ahead of the registers that drive and read them, so that the macros' 50 ps input hold costs no buffers and the read path (218 ps clock to output, derated by 10% because the views are typical only) keeps its setup margin. The top's tree balances a lane's ``clk_core`` pin against the lane's own insertion from its timing view.

Scan
----

The design has full scan, with eight chains in each lane and eight at the top. All 72 chains shift in parallel, so they are balanced within 10% in length across the block. Flip-flops are swapped for ``SDFHx1`` after the floorplan and stitched by location after global placement. A chain that changes clock domain gets a lockup latch (``DLLx1``). No chain ends on a synchronizer's first stage. Scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched. The registers at the ends of the chains have no reset, so from release 1.1 each chain output goes through an AND with ``scan_en`` at its port, and every ``scan_out`` is low outside the shift, as in the RTL (:doc:`eco`).

Timing budgets
--------------

- The residual loop closes in one core cycle: one 5-bit adder, the rounding comparison and saturation, and the residual register.
- At the fast corner the 2:1 paths between ``clk_core`` and ``clk_cfg`` and the calibration macros' read side face a fast clock to output. The ``clk_cfg`` tree is balanced to ``clk_core`` at its registers.
- In the shift mode every chain crosses domain trees that are skewed against each other. Chains are ordered by tree position, with lockup latches at domain changes.
- Hold-fix buffers and delay cells stay under 8% of standard-cell area in the lane and 10% at the top.
- SLVT cells are at most 25% of cells. RVT and LVT carry the design.

Size
----

===========  =============  =============  ==========================  ===========
level        module         cells planned  cells at first synthesis    flip-flops
===========  =============  =============  ==========================  ===========
lane         ``bsf_lane``   25,000         18,981 (run lane-01)        4,491
top, own     ``bsf_top``    16,000         19,118 (lane as black box)  6,459
block                       216,000        170,966
===========  =============  =============  ==========================  ===========

The lane came in under its planned size, so ``SCAN_LINES`` stays at 8, its largest value. The top's own count is over plan because every ASAP7 flip-flop has only an inverted output, so each register of the RTL brings an inverter. The planned size of the whole block is therefore corrected to about 171,000 cells at synthesis. The layout adds buffers, taps and the clock trees, about 4% in the lane at placement (run lane-04). Removing the SRAM data register later took the top to about 4,730 flip-flops.
