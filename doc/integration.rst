Integration notes
=================

Ystad-BSF is delivered as one hard block, ``bsf_top``, 414.072 by 241.920 um. It contains eight instances of the hardened lane ``bsf_lane``, 16 ``fakeram_256x64`` tile buffers and 16 ``fakeregfile_128x64`` calibration macros, and it is timed in two modes, ``func`` and ``shift``. The chip around it supplies the clocks, the resets, the bumps of the power grid and the memories that replace the kit's SRAM views. Ports, registers and ordering rules are specified in :doc:`interface`, and the constraints in :doc:`constraints`.

Clocks
------

===============  ==================  ==========  =============================================================
clock            source              frequency   what the chip must do
===============  ==================  ==========  =============================================================
``clk_core``     chip PLL            1.0625 GHz  bring the rasterizer's registers level with the block's
                                                 registers, counting the insertion in the block's timing view
``clk_cfg_out``  the block, from     531.25 MHz  clock the AXI master from this pin
                 ``clk_core`` / 2
``clk_tx<i>``    PHY of link i       625 MHz     no balance with the core or with the other links
``clk_scan``     test controller     100 MHz     hold it low in the functional mode
===============  ==================  ==========  =============================================================

``clk_core`` enters on the west edge and reaches every register of the block through a scan mux and the root clock gates in the west strip. The block's own tree puts 546 ps of insertion at the lanes' flip-flops at SS (clock tree check, run of record ``record-01``), and the timing views carry that insertion as the clock tree path of the ``clk_core`` pin (see `Liberty`_). The ingress budgets count from a register of the block, so the chip's tree must bring the rasterizer's registers level with the block's registers or count the difference against the budgets. No further latency may be set on the pin.

``clk_cfg`` is made inside the block by dividing ``clk_core`` by two and has no input port. It is forwarded on ``clk_cfg_out``, whose branch is delayed so that the AXI master sees the clock about when the AXI slave does (:doc:`floorplan`, Clock structure). The AXI master must be clocked from ``clk_cfg_out``. Its budgets count from the clock at that pin, so the chip's own tree from the pin to the master's registers is part of the 750 ps. ``clk_cfg_out`` stops low while ``rst_clk_n`` is asserted and is not defined in the shift mode.

Each ``clk_tx<i>`` comes from link i's PHY and clocks only lane i's sender and the read side of its transmit FIFO. It has no phase relation to ``clk_core`` or to the other links, and every path between them is a synchronized crossing inside the lane, so the transmit clocks are balanced neither with each other nor with the core. The link budgets count from ``clk_tx<i>`` at the block's pin, which is also where the PHY's own timing must count from. Inside the block each transmit clock has 195 ps of insertion and 29 ps of skew (run ``record-01``).

``clk_scan`` replaces every clock in the shift mode (see `Scan`_). The test controller must hold it low in the functional mode, where the constraints take it as 0.

Reset sequence
--------------

Every reset port is asynchronous and passes through a two-stage synchronizer in its own domain, so the reset ports have no timing budget. Each reset must be held low for at least 16 cycles of its domain's clock with that clock running.

1. Hold ``rst_clk_n`` low until the PLL is locked, then release it. ``clk_cfg`` and ``clk_cfg_out`` start once it is released.
2. Keep ``rst_cfg_n`` low for at least 16 cycles of ``clk_cfg_out`` after that, then release it together with the reset of the AXI master. Release ``rst_core_n`` once it has been low for at least 16 cycles of ``clk_core``. ``rst_core_n`` and ``rst_cfg_n`` can be released in either order. From release 1.1 the configuration side is also reset by the first two edges of ``clk_cfg`` after ``rst_clk_n`` is released, so a sequence that releases ``rst_cfg_n`` with or before ``rst_clk_n`` leaves no unknown state behind; the AXI master must then be reset until ``clk_cfg_out`` has run for two cycles.
3. Release each ``rst_tx<i>_n`` when link i's PHY is ready (see `Transmit links`_).
4. Write the calibration tables, then ``FORMAT``, and then ``CTRL`` to enable the lanes.

Every port accepts a transfer in the first cycle after its reset in which its ready output is high. Each reset can also be applied alone, with the effects given in :doc:`interface`, Resets. The chip must then do the following:

====================  ===========================================================================================
reset alone           what the chip must do
====================  ===========================================================================================
``rst_clk_n``         assert it only while the PLL is not locked. ``clk_cfg_out`` stops low meanwhile. From
                      release 1.1 the configuration side is reset when the clock starts again, so reset the AXI
                      master with it, as for ``rst_cfg_n``.
``rst_core_n``        restart the stripe, because the tile in progress is cut on every link. Write ``FORMAT`` and
                      ``CTRL`` again, because the core reset clears the registers and disables every lane. The
                      calibration tables are not reset.
``rst_cfg_n``         reset the AXI master with it, because an access in flight when it asserts gets no response
``rst_tx<i>_n``       follow the credit rule below. The lane discards its words until the first word of the next
                      stripe, so the receiver must restart its word count at a stripe start.
====================  ===========================================================================================

After the shift mode every domain's reset must be applied again, because the state is undefined.

Port timing
-----------

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the constraints. Each budget counts from one reference, which is a clock edge at one point of the block:

======================  ==========================================  ======================  ==================================
interface               ports                                       budget (ps)             reference
======================  ==========================================  ======================  ==================================
ingress                 ``in_valid``, ``in_data``, ``in_last``,     input 470               the ``clk_core`` register of the
                        ``in_pass``, ``in_sos``                                             block nearest its mean arrival
ingress                 ``in_ready``                                output 425              the same register
AXI4-Lite               every ``axi_*`` port                        input and output 750    ``clk_cfg_out`` at its pin
link i                  ``tx<i>_data``, ``tx<i>_valid``             output 720              ``clk_tx<i>`` at its pin
link i                  ``tx<i>_credit``                            input 640               ``clk_tx<i>`` at its pin
test, shift mode        every port                                  4,000 in and out,       the ``clk_scan`` register of the
                                                                    minimum 0               block nearest its mean arrival
======================  ==========================================  ======================  ==================================

Each functional figure was used as both the minimum and the maximum delay when the block was closed, so the chip must time its side of each path to the same figure for setup and for hold. A reference at the mean arrival is chosen once the block's tree is built. In the delivered constraints it is a named register clock pin (``-reference_pin``), which the chip's timing must take as it stands. In the functional mode ``scan_mode`` and ``scan_en`` are static, and the paths from ``scan_in`` and to ``scan_out`` are not timed.

Transmit links
--------------

A lane sends 128 words for each tile, in the order of :doc:`interface`, Word order, and the link carries no framing. The sender keeps a credit count, which is zero after a link reset, and sends a word only while the count is above zero.

The PHY must keep ``tx<i>_credit`` low while ``rst_tx<i>_n`` is asserted. After releasing it, the PHY returns one credit for each entry of its receive buffer, and it may hold at most 63 credits outstanding. The credit input passes through three flip-flops without reset, so a credit returned in the first cycle after the release is still counted. The PHY asserts the link reset whenever it clears its own receive buffer. Words discarded after a link reset are counted in ``LINK_DROP<i>``.

A core reset alone cuts the tile in progress on every link, and the links keep their credit counts. The system must restart the stripe after it.

Each lane makes 531 M words/s at full load, 0.85 words for each ``clk_tx`` cycle. A receive buffer of 16 entries therefore keeps the link at full rate while the credit round trip stays under 16 / 0.85, about 18 ``clk_tx`` cycles.

Configuration
-------------

``FORMAT`` must be written only while every lane is disabled and idle. Calibration tables can be written and read back only while the lane concerned is disabled and idle, and other calibration accesses complete with SLVERR. Clearing a lane's enable takes effect at the next tile boundary, so software must wait for the lane's busy and pending bits in ``STATUS`` to fall before it writes the lane's table.

Supplies and bumps
------------------

The block has two supply nets, ``VDD`` and ``VSS``. The top's grid is a mesh of M7, M8 and M9 over M1 and M2 rails, and it reaches the lanes' M6 supply pins and the SRAMs' M4 supply pins from M7 (:doc:`floorplan`, Power grid). The supply pins of the top are the pieces of M9 under the bump pads, 16 um long, so a drop analysis that feeds the grid at its pins feeds it where the bumps are.

The bumps of each net lie on a 50 um lattice with 16 um pads (``flow/bsf_top/pdn.tcl``). Three M9 straps of the pad's net, 1.6 um wide, run under every pad, on its center line and 5 um to either side. Positions are pad centers in um from the die's lower left corner:

=====  ========================================  =====  ==============
net    pad centers                               pads   supply pins
=====  ========================================  =====  ==============
VDD    (25 + 50i, 25 + 50j), i = 0 to 7,         40     120
       j = 0 to 4
VSS    (50 + 50i, 50 + 50j), i = 0 to 7,         32     96
       j = 0 to 3
=====  ========================================  =====  ==============

The chip's bump array must put a pad of the right net over each of these positions. Sign-off feeds the grid at nine points on each pad, three along each strap, which ``scripts/bump_sources.py`` writes into the ``[power]`` table of ``signoff/bsf_top.toml`` from the top's DEF.

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The figures are those of the sign-off analysis, fed at the supply pins, so they leave out the bumps and the package.

=====  ======  ================  ==================
level  share   measured          run
=====  ======  ================  ==================
lane   0.5%    0.046%            ``signoff-lane-06``
top    2.5%    1.28% (8.97 mV)   ``signoff-top-02``
=====  ======  ================  ==================

The top's analysis assumes 3.5 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeregfile_128x64``.

Idle power
----------

Idle power must stay within 15% of full-load standard-cell power (:doc:`spec`, Clock gating). The idle power check (:doc:`checks`, Idle power) measures both at TT on the final netlists and parasitics, with the activity of every pin taken from the testbench's runs.

Idle is the testbench's ``idle`` run. After the power-up resets every link is out of reset, ``FORMAT`` is written (two passes, SHIFT 3) and every lane is enabled in ``CTRL``. For the next 3,200 core cycles no beat is offered, ``in_ready`` stays high, the AXI port is quiet and no link sends a word, while ``clk_core`` and every ``clk_tx<i>`` run at their roots and ``clk_scan`` is held low. The run checks that ``in_ready`` stays high and that ``STATUS``, ``TILES``, ``MALFORMED`` and every drop counter read zero afterwards. Full load is the ``workload`` run, with the same format and every lane enabled, measured over tiles 1 to 7, in which the block takes a beat every cycle (64.00 pixels a cycle).

In idle the eight lane gates and the calibration write gate are closed, because no tile is pending, no lane is busy and no calibration access is under way. Each lane's ``clk_core`` pin therefore stops, together with that lane's logic at the top: its tile buffers, calibration read port, column registers and SRAM clocks. In release 1.1 the ingress's capture gate is closed too, because no beat is offered and none is held, and the ingress's 1,034 beat and skid registers stop (:doc:`eco`). The following logic stays clocked:

- the free branch of ``clk_core``: the registers, synchronizers, status counters, flow logic and clock divider
- the ingress's control registers and the trunk of its tree, whose gate stays open while ``in_ready`` is high so that the first beat after idle is captured in its own cycle
- the AXI slave on ``clk_cfg``
- in each lane on ``clk_tx``, the FIFO read side, the credit logic and the sender's control flip-flops. The sender's data register is loaded only when a word is sent.

The figures below are standard-cell power, the total less the macro and pad groups. Release 1.1's come from the checks of the run of record ``record-03`` (``runs/record-03.rst``), the block's and the top's own from ``build/checks_eco/power/bsf_top/ratio.txt`` and the lane's from ``build/checks/power/bsf_lane/ratio.txt``. Release 1.0's come from the same check on the build of ``record-01`` and are kept in ``eco/release_power.txt``. The lane's figures are those of lane 0, simulated in the block with the top as RTL, and the block's come from one session of the top's and the lanes' netlists. The top's own logic is every cell of the top outside the eight lanes, less the SRAMs, from the same sessions.

====================================  ==========  ============  ======  ==========  ============  ======
level                                 release 1.1                       release 1.0
------------------------------------  --------------------------------  --------------------------------
\                                     idle (mW)   full load     ratio   idle (mW)   full load     ratio
                                                  (mW)                              (mW)
====================================  ==========  ============  ======  ==========  ============  ======
lane (lane 0)                         0.146       10.721        1.4%    0.146       10.721        1.4%
whole block, top and eight lanes      4.016       110.246       3.6%    5.806       110.553       5.3%
top's own logic, without the lanes    2.847       24.925        11.4%   4.636       25.232        18.4%
====================================  ==========  ============  ======  ==========  ============  ======

The limit of 15% is judged on the lane, on the whole block and on the top's own logic, and in release 1.1 all three pass. In release 1.0 the top's own logic failed. ``check-power-release`` holds each of release 1.1's ratios to release 1.0's. In the block's sessions the eight lanes draw 1.170 mW in idle and 85.321 mW at full load.

The table below splits the top's own logic by the unit that each cell serves, from ``breakdown.txt`` beside the block's ``ratio.txt``. Cells named after a unit belong to it. Every other cell, such as a synthesized gate, a clock buffer or a repair buffer, is given to the unit whose registers or macros its outputs reach, or to the row ``several units`` if they reach more than one (:doc:`checks`, Idle power).

=========================  ======  ==========  ============  ======  ==========  ============
unit                       cells   idle (mW)   full load     ratio   idle (mW),  full load
                                               (mW)                  1.0         (mW), 1.0
=========================  ======  ==========  ============  ======  ==========  ============
ingress                    5,450   0.295       5.261         5.6%    2.090       5.472
tile buffers               14,365  0.005       13.070        0.0%    0.005       13.076
calibration store          2,230   0.001       0.339         0.3%    0.001       0.339
registers and AXI slave    7,350   1.521       2.488         61.1%   1.521       2.488
clock and reset            505     0.349       0.411         85.0%   0.341       0.403
scan cells                 3,429   0.009       0.352         2.5%    0.005       0.347
several units              1,686   0.558       1.868         29.8%   0.563       1.872
lanes and ports only       2,000   0.109       1.137         9.6%    0.109       1.233
tap cells                  7,880   0           0                     0           0
top's own logic            44,895  2.847       24.925        11.4%   4.636       25.232
=========================  ======  ==========  ============  ======  ==========  ============

The capture gate takes 1.795 mW off the ingress's idle power. With the known start, the clock and reset unit, which now holds the two ``cfg_start`` registers and their logic, idles at 0.349 mW against 0.342 mW in ``record-02``, and the row of lanes and ports, which holds the chain outputs' gates, draws 1.137 mW at full load against 1.237 mW, since the chain outputs no longer toggle outside the shift. The register block and the AXI slave now draw more than half of the top's idle power. They stay on the free branch and on ``clk_cfg``, because they must take an AXI request in the cycle it is offered, answer reads and count link events at any time. A gate there would need enables from the AXI request path and from every lane's events, across the die, and is not part of release 1.1. The clock and reset unit keeps the synchronizers and the ``clk_cfg`` divider running. The SRAMs are not in these figures. In the same sessions their typical-only views give them 4.125 mW in idle, all of it leakage, and 95.286 mW at full load (``idle.txt`` and ``workload.txt`` beside the block's ``ratio.txt``).

Release 1.3 adds ``CAPTURE_FREE`` (:doc:`metal`). With the bit at its reset value the capture gate works as in release 1.1, and the limit of 15% is judged so. The bit costs the idle power that the capture gate saves, since it holds the gate open. The figures below are those of the own checks of the run of record ``record-05`` (``runs/record-05.rst``): ``check-power-top`` with the bit clear, and ``check-power-free``, whose ``idle`` and ``workload`` runs write ``CLOCK_CTRL`` to 1 after the resets (``build/metal_checks/power_free/bsf_top/ratio.txt``).

====================================  ===========================  ===========================  ===========================
level                                 release 1.3, bit clear       release 1.3, bit set         release 1.2 (``record-04``)
------------------------------------  ---------------------------  ---------------------------  ---------------------------
\                                     idle, full load (mW), ratio  idle, full load (mW), ratio  idle, full load (mW), ratio
====================================  ===========================  ===========================  ===========================
lane (lane 0)                         0.146, 10.723, 1.4%          not run                      0.146, 10.723, 1.4%
whole block, top and eight lanes      4.020, 110.268, 3.6%         5.809, 110.479, 5.3%         4.017, 110.265, 3.6%
top's own logic, without the lanes    2.849, 24.933, 11.4%         4.638, 25.137, 18.5%         2.847, 24.929, 11.4%
ingress, by the unit served           0.295, 5.262, 5.6%           2.084, 5.465, 38.1%          0.295, 5.262, 5.6%
====================================  ===========================  ===========================  ===========================

With the bit clear every ratio passes and equals release 1.2's to the first decimal: the block idles 3 uW higher and the top's own logic 2 uW, the new wires and the spares now switching with the register block's clock. ``check-power-metal`` holds each ratio to release 1.2's within 0.1 points. With the bit set the capture registers take every edge again and the ingress idles at 2.084 mW, 1.789 mW more than with the bit clear, which is the cost of the way back. The top's own logic then idles at 18.5% of its full load, as release 1.0's did (18.4%), over the limit of 15%, while the whole block stays at 5.3%. The bit is meant for a fault of the capture gate, and the limit is judged with it at its reset value. The lane's runs are those of release 1.2's lane, and the lane was not run with the bit set, since the bit acts only at the top.

Release 1.4 is laid out anew, and its figures below come from the own checks of the run of record ``record-06`` (``runs/record-06.rst``): ``check-power-lane`` and ``check-power-top`` with ``CAPTURE_FREE`` clear, and ``check-power-free`` with it set (``build/release_checks/power_free/bsf_top/ratio.txt``). Release 1.3's are those of ``record-05`` above.

====================================  ===========================  ===========================  ===========================
level                                 release 1.4, bit clear       release 1.4, bit set         release 1.3, bit clear
------------------------------------  ---------------------------  ---------------------------  ---------------------------
\                                     idle, full load (mW), ratio  idle, full load (mW), ratio  idle, full load (mW), ratio
====================================  ===========================  ===========================  ===========================
lane (lane 0)                         0.138, 10.814, 1.3%          not run                      0.146, 10.723, 1.4%
whole block, top and eight lanes      4.089, 112.191, 3.6%         5.965, 112.412, 5.3%         4.020, 110.268, 3.6%
top's own logic, without the lanes    2.983, 26.127, 11.4%         4.859, 26.341, 18.4%         2.849, 24.933, 11.4%
====================================  ===========================  ===========================  ===========================

With the bit clear every ratio passes the limit of 15%. At the top the new layout draws 2% (block) and 5% (own logic) more than release 1.3's, in idle and at full load alike, so the ratios stay as they were. The lane idles 8 uW lower. With the bit set the top's own logic idles at 18.4% of its full load, over the limit, as in release 1.3, and the bit is judged at its reset value.

SRAMs and register files
------------------------

The block is laid out and timed with the kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` views. They have no layout, so they are empty cells in the GDS, and their Liberty views are typical only. The constraints derate their cell delays by 10%, early and late, in place of the 5% of every other cell. Every figure that rests on these views is an estimate: the top's setup and hold slack on paths to and from the macros at SS and FF, the macros' read path of 218 ps clock to output, the lead of about 60 ps by which their clocks arrive ahead of their registers to cover their 50 ps input hold, and the macros' power above. The memories that replace them must keep the pin positions and outlines of these views, and their own timing views must be checked against the block's paths at every corner.

The clock lead was measured again on release 1.1's layout, after the clock ECO of release 1.0 and the capture gate (``flow/bsf_top_eco/clock_leads.tcl``, ``build/bsf_top_eco/reports/clock_leads_SS.rpt`` and ``_FF.rpt`` of run ``record-02``, and the same figures on the build of ``record-03``, written after that run). It is the mean ``clk_core`` arrival at the registers of the pin's tile buffer less the arrival at the pin, on late edges with the extracted wires and the derates. A calibration store's read clock is taken against the tile buffer of the same lane, which shares its gate. The register files' write clocks are on ``clk_cfg``, which no register of their unit shares, and their arrival is given instead.

=====================================  ===================  ===================
pins                                   SS (ps)              FF (ps)
=====================================  ===================  ===================
tile SRAM clocks (16), lead            31.0 to 107.0,       24.0 to 60.3,
                                       mean 60.3            mean 36.9
register file read clocks (16), lead   42.1 to 102.7,       24.0 to 58.5,
                                       mean 67.4            mean 39.8
register file write clocks, arrival    604.6 to 625.4       345.7 to 364.2
=====================================  ===================  ===================

Sign-off's hold passes at every corner on this layout, at the macros' input pins too. The lead is under the macros' 50 ps input hold at some pins, mostly at FF, where the data paths to those pins make up the rest.

Every signal pin of ``fakeregfile_128x64`` is a 24 nm square on M4 along one side edge, and the kit's view starts its 96 nm M4 supply stripes 24 nm from those pins, level with a quarter of them. A via from M5 onto such a pin brings an M4 enclosure wider than the pin, which reaches the stripe. The top therefore reaches every pin of the SRAMs and register files along its M4 track from outside the macro, and blocks M5 over the first 0.1 um of each macro from its pin edge (``flow/bsf_top/floorplan.tcl``). The chip's register file should leave room behind its pin edge, free of M4 supply and obstruction, for a via onto each pin. With such a view that rule can be removed and the router can reach the pins from M5.

Scan
----

In the shift mode (``scan_mode`` and ``scan_en`` high) ``clk_scan`` clocks every register through the muxes at the clock roots, every root gate is held open, and every reset synchronizer output is held inactive, so the chains shift whatever the reset ports do. ``clk_core`` and every ``clk_tx<i>`` must be held low. The 72 chains shift in parallel, eight in each lane and eight in the top.

=============  =====  ===========  ====================================================================
port           dir    width        function
=============  =====  ===========  ====================================================================
``scan_mode``  in     1            1 in the shift mode, static
``scan_en``    in     1            shift enable
``scan_in``    in     72           chain inputs, chain j of lane i on bit 8i + j, chain k of the top on
                                   bit 64 + k
``scan_out``   out    72           chain outputs, in the same order; low while ``scan_en`` is low
                                   (release 1.1)
=============  =====  ===========  ====================================================================

=============  ==========  ================================  ==========================
bits           partition   flip-flops per chain              lockup latches per chain
=============  ==========  ================================  ==========================
8i + 7 to 8i   lane i      561 on chains 0, 1, 3, 4 and 6,   2
                           562 on chains 2, 5 and 7
71 to 64       top         586 on bits 64 and 68,            2 on bits 64 to 67,
                           587 on the others                 0 on bits 68 to 71
=============  ==========  ================================  ==========================

The chain table of each level is its scan report, ``reports/scan_chains.rpt`` in ``build/bsf_lane`` and ``build/bsf_top``. The scan shift check of run ``record-01`` shifted all 72 chains with these lengths (``build/checks/scan/bsf_top/result.txt``), so a full shift of every chain takes 587 ``clk_scan`` cycles, and the shortest chain is 4.4% shorter than the longest. Every scan flip-flop is an ``SDFHx1``, whose only output is inverted, so a chain of odd length returns the complement of its input. Lockup latches and output buffers do not invert.

Metal-only changes
------------------

From release 1.2 both levels carry spare cells (:doc:`floorplan`, Spare cells), so that a fix found once the base layers are made can be done in the metal and via layers alone. A spare is found by its name (``spare_c07_nand0``) or from the hand-off's spare list, which gives its place. It is used by taking its inputs off the tie net, wiring them and its output into the function, and leaving the tie cell and the other spares as they are. A spare flip-flop's clock is taken from the nearest leaf of its domain's tree: the leaf buffer (``clkbuf_leaf_*``) nearest the spare whose registers the timer puts in the wanted clock, behind the same clock gate where the register joins a gated branch, and its ``CLK`` pin moved from the tie net to that leaf's net. One more load on a leaf of 20 to 30 sinks moves that leaf's arrival by a few ps, which the change must time. A spare flip-flop used in the function stays outside the scan chains, with ``SE`` and ``SI`` left tied low, unless the change also stitches it.

The change is judged by a sign-off configuration of its own whose frozen table starts from the release's ``final.def`` and keeps the base layers, so that every cell, fill included, stays in its place with its master. Any metal and via layer that carries signals may change: M1 to M6 in the lane, and M1 to M7 with the vias between them at the top. The top's V7, M8, V8 and M9 hold only the supply grid and are kept as well:

::

    [frozen]
    start = "build/bsf_top_spares/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
    layers = ["V7", "M8", "V8", "M9"]

A fix of one or two gates within the reach closes on a path with the level's usual setup slack. Slower paths need a shorter detour or a larger spare, and hold is mended with the clusters' delay cells.

Release 1.3 was the first such change, made at the top with 18 of release 1.2's spares (:doc:`metal`). Release 1.4 is laid out anew with spares of its own, none of them used.

Hand-off views
--------------

Each level of Ystad-BSF, the lane (``bsf_lane``) and the top (``bsf_top``), is delivered as a folder of views of its finished layout. ``make views`` writes ``build/handoff/bsf_lane/`` and ``build/handoff/bsf_top/``, and ``make views-lane`` or ``make views-top`` writes one of them. Every file is taken from the level's finished build in ``build/<level>/``. The top's GDS and timing already contain the lane, so both folders must come from one build of the lane.

================================  ===============================================================================
file                              content
================================  ===============================================================================
``<level>.gds``                   routed layout with the kit's cells merged. The top's holds the lane's layout,
                                  and the SRAMs and register files (``fakeram_256x64``,
                                  ``fakeregfile_128x64``) are empty cells.
``<level>.lef``                   abstract, written by ``write_abstract_lef -bloat_occupied_layers`` with
                                  ``SYMMETRY X Y`` added
``<level>_<corner>.lib``          timing model at SS, TT or FF, written by ``write_timing_model`` in a session of
                                  its own for each corner, from the functional constraints without
                                  ``set_driving_cell``
``<level>.v``                     routed netlist, without fill cells
``<level>_<corner>.spef``         parasitics of the routed layout. One set of extraction rules serves every
                                  corner, so the three files are the same.
``<level>_func.sdc``              constraints of the functional mode, written by the timer
``<level>_shift.sdc``             constraints of the shift mode, written by the timer
``MANIFEST.txt``                  name, size in bytes and SHA-256 of each file above
================================  ===============================================================================

The logs of the constraint sessions are kept in ``build/handoff/logs/`` and the check reports in ``build/handoff/check/``. Neither folder is delivered.

Release 1.4 is delivered from its layouts with the spares, under ``build/handoff/release_1.4/bsf_lane/`` and ``build/handoff/release_1.4/bsf_top/`` (``make views-spares``). Each folder also holds ``<level>_spares.txt``, the list of the level's spares that the spare check writes: the spares of each cluster, then one line a spare with its cluster, instance, master, centre in um and tie cells. The manifest covers it. The top's timing views and checks read the lane with its spares, whose abstract is the same as the lane's before its spares. ``make views`` writes the layouts before the ECO stage and the spares, which are not delivered. Releases 1.2 and 1.3 were delivered from commit 43a8b04.

Constraints
~~~~~~~~~~~

The project's constraints source the sign-off's procedures (``/opt/signoff/sdc.tcl``), which place each budget counted from the mean clock arrival against the register nearest it. They can therefore be read only inside this flow. The delivered constraints are written by the timer instead. Each mode's file in ``constraints/`` is read on the level's ``final.odb`` with the routed parasitics of all three corners and the clock trees marked as built, and ``write_sdc`` writes what the timer holds. Every collection is then a list of names, every budget counted from the mean arrival is a figure whose register is named by ``-reference_pin``, and every clock is propagated. Times are in ps and loads in fF, the units of the kit's Liberty.

One reference register serves all three corners, chosen nearest the mean arrival at every corner, where sign-off chooses one for each corner. Timed on the routed layouts at each corner, the delivered constraints gave worst slacks within 2 ps of those of the project's constraints. ``write_sdc`` names the SS library in ``set_driving_cell``, which a session at TT or FF does not have, so that option is removed and the driving cell is taken from the Liberty read.

``make views-check`` reads each mode's constraints at each corner in a new session that holds only the level's netlist and Liberty (the kit's cells, the SRAM views and, at the top, the delivered lane views). The session sources nothing. The check fails on any warning or error while the constraints are read, such as an unmatched name or an unknown command, on a line that names ``/opt`` or sources a file, and on constraints without a clock. Its report is ``build/handoff/check/<level>_<mode>_<corner>.rpt``, and the faults are listed in the same name ending in ``.failed``. The manifest is written only after every check of its level has passed. It is also refused when a copied file no longer matches its source, when a view or the constraints are older than the level's ``final.odb``, or when the lane's GDS or views are newer than the top's ``final.odb``, so that a folder with a manifest comes from one build. ``make views-check-bad`` appends ``tests/cases/handoff_sdc_bad/unresolved.sdc`` to the lane's functional constraints and passes only if the check then reports an unmatched name, an unknown command and a path under ``/opt``.

Abstracts
~~~~~~~~~

The abstracts are read after the kit's technology LEF. Each layer that a level uses is obstructed over its whole outline, so the level above can route across the lane only on M7 and above, and across the top not at all.

==========  =====================  ==========================  ============  ====================
level       size (um)              signal pins                 supply pins   obstructed layers
==========  =====================  ==========================  ============  ====================
bsf_lane    86.4 x 62.64           M5                          M6            M1 to M6
bsf_top     414.072 x 241.92       M4 (west edge) and M5       M9            M1 to M9
==========  =====================  ==========================  ============  ====================

Either level can be placed mirrored in x or y.

Liberty
~~~~~~~

Read exactly one corner's view in a timing session, together with the kit's Liberty of the same corner. With several corners loaded in one session, the fast view takes the slow corner's clock-to-output, which hides hold misses at the level above.

The lane's clock trees were built and propagated when its views were written. Each clock pin (``clk_core``, ``clk_tx``) therefore carries the insertion of the lane's own tree as its clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path``), and every arc from a clock pin already counts it. The tree above must be balanced to the lane's clock pins with that insertion taken into account (see :doc:`floorplan`), and no further latency may be set on those pins, or the lane's registers would be counted late twice.

The views model the functional mode, with ``scan_mode`` and ``scan_en`` held at 0. In the shift mode both clock pins of a lane carry ``clk_scan``, which the model cannot relate to each other, so shift paths inside a level are timed on its netlist and SPEF with its shift constraints. Flat timing of the top reads each lane's netlist and SPEF below its instance (``read_spef -path u_lane0``), and the lane's crossing bounds from ``bsf_lane_func.sdc`` (its ``set_max_delay`` and ``set_false_path`` lines) must then be set on each instance with that lane's ``clk_tx<i>``.
