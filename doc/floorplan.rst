Floorplan of the top level
==========================

The top level is laid out from west to east along the data flow. The ingress, the AXI slave, the registers and the clock roots sit in a strip along the west edge, and every port except the transmit links enters there. A horizontal spine of 32 SRAMs runs east from the strip through the middle of the die. The eight lanes sit in two rows of four on either side of it, lanes 0 to 3 in the north row and lanes 4 to 7 in the south row, mirrored about the x axis (MX). Lane i and lane i+4 share a spine column, and their transmit ports leave on the north and south edges straight above and below their own pins.

The scripts in ``flow/bsf_top`` find every macro and port by query and take every outline from the views they read, so the figures on this page follow the lane's view. They are given for the lane view of 86.400 by 62.640 um.

.. image:: images/bsf_top_floorplan.png
   :width: 100%

Macro outlines
--------------

=======================  ==================  =====================================================
macro                    outline (um)        pins
=======================  ==================  =====================================================
``bsf_lane``             86.400 x 62.640     column and control pins on the spine edge, link pins on
                                             the opposite edge, both on M5, supplies on M6 every 5.4 um
``fakeram_256x64``       16.720 x 42.000     all signal pins on one side edge (M4), supplies on M4
``fakeregfile_128x64``   8.360 x 33.600      all signal pins on one side edge (M4), supplies on M4
=======================  ==================  =====================================================

Both memory views put their signal pins as 24 nm squares on M4 along one edge, on a pitch of 0.144 um (register file) or 0.288 um (SRAM), and start 96 nm M4 supply stripes 24 nm inside that edge, level with a quarter of the pins. The technology asks 72 nm between a wide M4 shape and a minimum one, so a pin can be reached only by a wire that ends on the pin along its own M4 track. A via from M5 onto a pin brings an M4 enclosure 46 nm long, which reaches past the pin towards the stripe, and the router's area patch for it ran into the macro. The floorplan therefore blocks M5 over the first 0.1 um of every SRAM and register file, and places them so that their pin centres fall on the top's M4 tracks (a y origin on a multiple of 48 nm for R0 and MY, 24 nm above one for MX and R180). The top then routes against the kit's own views with no violation. A test route of one register file alone gave 313 markers with the M5 approach open and none with it blocked.

Placement sites are 0.054 by 0.270 um. Lanes are placed on multiples of 0.432 um in x, the least common multiple of the site width and the M5 pitch (0.048 um), so that the lanes' M5 pins and the top's edge pins above them share tracks.

Spine column
------------

A spine column is one lane pitch wide and serves the lane above and the lane below it. Its north row serves the north lane, and its south row is the north row mirrored about x. Both rows sit against the middle of the spine. From west to east a row holds:

==========================  =============  ===============  =============================================
item                        width (um)     orientation      content
                                           (north, south)
==========================  =============  ===============  =============================================
256x64 SRAM, bank 0         16.720         MY, R180         pins face east into channel A
channel A                   23.7                            tile buffer logic
256x64 SRAM, bank 1         16.720         R0, MX           pins face west into channel A
gap                         0.216
128x64 register file 0      8.360          MY, R180         pins face east into channel B
channel B                   23.7                            calibration read and write logic
128x64 register file 1      8.360          R0, MX           pins face west into channel B
gap to the next column      0.216
==========================  =============  ===============  =============================================

The SRAMs of a lane are told apart by the lane number in their instance path, and each pair is ordered by name. The 8.4 um left above or below the register files joins channel B to the strip along the lane.

The lane pitch is the lane width plus the channel between lanes, which must not exceed 12 um, rounded down to the 0.432 um grid:

    pitch = floor((86.400 + 12) / 0.432) x 0.432 = 98.064 um.

The channel between lanes is therefore 11.664 um, and each spine channel (98.064 - 2 x 16.720 - 2 x 8.360 - 2 x 0.216) / 2 = 23.7 um. Channel B needs the most room. It takes both register files' 292 inputs (write data, mask, addresses, enables and clocks), and room is left for up to five hold buffers on each of them in case the SRAMs' clock lead of about 60 ps does not cover their 50 ps input hold at every corner. With the calibration store's write registers that comes to about 300 um2, which a 33.6 um high channel holds at 60% when it is at least 15 um wide. The script stops when a lane view leaves a spine channel narrower than 15 um.

Die
---

The core is built up from strips, with a margin of 1.080 um to the die edge on every side.

======================================  ============  ==========================================================
strip, south to north                   height (um)   content
======================================  ============  ==========================================================
south edge strip                        4.320         port buffers and ``clk_tx`` scan muxes of lanes 4 to 7
south lanes                             62.640        lane height, a whole number of rows
strip between lanes and SRAMs           2.700         repeaters along the lanes' spine edge
south SRAM row                          42.120        256x64 height rounded up to whole rows
spine middle                            16.200        ingress bus and column registers
north SRAM row                          42.120
strip between SRAMs and lanes           2.700
north lanes                             62.640
north edge strip                        4.320         port buffers and ``clk_tx`` scan muxes of lanes 0 to 3
core                                    239.760
======================================  ============  ==========================================================

The ingress bus is widest west of column 0, with 512 data bits and about eight bits of framing. On M4 and M6 the spine middle has 16.2 x (1 / 0.048 + 1 / 0.064) = 590 horizontal tracks, so the whole bus fits in it, and M5 to M7 over the SRAM rows are left to the column outputs. Its 60 rows also hold the column registers. With the rest of the tile buffers' registers they come to about 330 flip-flops a lane, or about 240 um2 a column, against the 1,589 um2 of a column's middle.

======================================  ============  ==========================================================
strip, west to east                     width (um)    content
======================================  ============  ==========================================================
west strip                              19.656        ingress registers and skid buffer, registers and
                                                      counters, AXI slave, clock and reset unit
four spine columns                      4 x 98.064
core                                    411.912
======================================  ============  ==========================================================

The root clock gates, the clock muxes that feed them and the ``clk_cfg`` root buffer are fenced into a 10.8 um high region of the west strip, level with the spine, so that each lane's gated branch starts at the root (:doc:`spec`, Clock gating). The rest of the clock and reset unit is placed freely.

The west units hold about 2,010 flip-flops at the first synthesis (ingress 1,055, registers 756, clock and reset 106, AXI slave 97), about 1,400 um2 with their logic. The strip offers 4,713 um2, so it holds them at 30% even if the placer keeps all of them there.

The die is therefore 414.072 by 241.920 um (0.1002 mm2). The first estimate, about 450 by 260 um, was made for a lane of about 96 by 70 um before the lane was synthesized.

Channels and keep-outs
----------------------

The channels between lanes (11.664 um) and the 6.0 um east of lanes 3 and 7 are plain. A hard placement blockage covers each of them over the lane rows, and rows no longer than 12 um are dropped when the taps are inserted, so they hold neither taps nor cells. Around every macro the rows are cut 0.540 um away, so that no cell abuts a macro and the SRAMs' M4 pins stay reachable. The spine channels, the strips and the west strip are plain rows with a tap every 25 um and at each row end.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. The SRAMs block M1 to M4 and the lanes M1 to M6, so the top routes over the SRAMs on M5 to M7 and over the lanes on M7 only. M8 and M9 carry power.

Pins
----

=============  =====  =====================================================================================
edge           pins   content
=============  =====  =====================================================================================
north          272    for each of lanes 0 to 3: ``tx<i>_data``, ``tx<i>_valid``, ``tx<i>_credit``,
                      ``clk_tx<i>`` and ``rst_tx<i>_n``, each straight above the lane's own pin
south          272    the same for lanes 4 to 7, straight below
west           785    every other port, in three groups
east           0
=============  =====  =====================================================================================

The west edge is ordered by interface. Its middle group sits level with the spine, the north lanes' ingress slices and scan chains above it, and the south lanes' below it.

=============  =====  ===================================================================  ============
west group     pins   ports, north to south                                                 pitch (um)
=============  =====  ===================================================================  ============
north          435    the AXI write address, write data, write response, read address      0.254
                      and read data channels, ``clk_cfg_out``, ``scan_in`` and
                      ``scan_out`` bits 0 to 31, ``in_data`` bits 0 to 255
middle         30     ``in_valid``, ``in_ready``, ``in_last``, ``in_pass``, ``in_sos``,     0.500
                      ``clk_core``, ``rst_core_n``, ``rst_clk_n``, ``rst_cfg_n``,
                      ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in`` and
                      ``scan_out`` bits 64 to 71
south          320    ``in_data`` bits 256 to 511, ``scan_in`` and ``scan_out`` bits 32    0.345
                      to 63
=============  =====  ===================================================================  ============

West pins are on M4 and edge pins on M5, each 0.024 um wide and 0.168 um long.

Power grid
----------

The top's grid joins the lanes' M6 supply pins and the SRAMs' M4 pins to a mesh of M7, M8 and M9, which is fed from the chip's bump array.

=====  ==========  ==========  ============  ==========  =============================================
layer  direction   width (um)  pitch, each   VSS shift   connects
                               net (um)      (um)
=====  ==========  ==========  ============  ==========  =============================================
M1     horizontal  0.018       0.540         0.270       cell rails
M2     horizontal  0.018       0.540         0.270       M1 rails below, M7 straps above
M7     vertical    0.544       5.400         2.700       M2 rails, lanes' M6 pins, SRAMs' M4 pins
M8     horizontal  1.600       10.800        5.400       M7 and M9
M9     vertical    3 x 1.600   50.000        25.000      M8, and the bumps
=====  ==========  ==========  ============  ==========  =============================================

The M7 pitch puts at least one strap of each net over every register file (8.36 um wide), matches the lanes' own strap pitch, and leaves 80% of M7 to signals. Every via array that ends on M7 from below has a cut pitch of 0.34 by 0.08 um, because the default arrays space the M6 to M7 cuts 34 nm apart, against 45 nm in the rules. The M8 to M9 arrays have a cut pitch of 0.114 um.

Each rail's bumps are 50 um apart with 16 um pads, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die's lower left corner. Three M9 straps of the pad's rail run under every pad, on its center line and 5 um to either side, so every feed point lies on M9. On this die 40 VDD pads (i = 0 to 7, j = 0 to 4) and 32 VSS pads (i = 0 to 7, j = 0 to 3) lie wholly inside it. The supply pins of the top are the pieces of M9 under the pads, 16 um long, so a drop analysis that feeds the grid at its pins feeds it where the bumps are and nowhere else.

The drop is estimated for a full load of 96 mW of SRAMs (3.5 mW for each 256x64 and 2.5 mW for each 128x64) and about 100 mW of cells, which is 0.28 A a rail at 0.7 V, or 8.8 mA for each VSS pad. The M9 straps give 0.4 / (3 x 1.6 / 50) = 4.2 ohm a square across y, and M8 0.4 / (1.6 / 10.8) = 2.7 ohm a square across x, about 3.4 ohm a square together. For pads on a 50 um lattice, with the current entering over a radius of 8 um, the drop to the farthest point is

    I x R / (2 pi) x (ln(28.2 / 8) - 0.5) = 8.8 mA x 3.4 ohm / (2 pi) x 0.76 = 3.6 mV.

Along an M7 strap between M8 straps and along the rails between M7 straps it stays under 0.2 mV, and through the via stacks to an SRAM's pins it is about 1 mV. The estimate of about 5 mV (0.7%) is well within the top's share of 2.5% (17.5 mV), which leaves room for the die's edges, fed from one side, and for a load less even than assumed.

A static analysis of the placed top (``flow/bsf_top/ir.tcl``) confirms it. With every SRAM at its figure, 10 mW for each lane, 20 mW spread over the top's cells (196 mW in all) and M8 and M9 at 0.4 ohm a square, the worst drop is 7.2 mV (1.02%) on VDD and 6.8 mV (0.97%) on VSS, both at register file pins. The sign-off analysis, with the workload's own power, gives the figure that counts.

Clock structure
---------------

Every clock enters in the west strip but the transmit clocks, and every root cell sits in the fence of the clock roots level with the spine. The trees are built with LVT buffers, which reach across the die about a tenth faster than RVT ones at SS.

=============  ===========================================  ===================================================
clock          root                                         sinks
=============  ===========================================  ===================================================
``clk_core``   scan mux on the port, in the fence           the free branch (registers, synchronizers, counters,
                                                            the divider), the ingress gate's branch, and eight
                                                            lane gates, each clocking its tile buffer, its
                                                            calibration read port, its column registers and the
                                                            lane's ``clk_core`` pin
``clk_cfg``    divider on the ``clk_core`` root, inverter,  the AXI slave and the calibration write gate, whose
               root buffer and scan mux, in the fence       branch clocks the register files' write ports
``clk_tx<i>``  port on the lane's edge, scan mux in the     the lane's ``clk_tx`` pin
               edge strip under the lane's pin
``clk_scan``   port, buffered to the ten scan muxes         every register, in the shift mode
=============  ===========================================  ===================================================

The tree builder balances each lane's ``clk_core`` pin against the lane's own insertion, which its timing view gives as the clock tree path of the pin (172 ps at SS), so the lane's flip-flops arrive with the top's.

The SRAM clock pins on ``clk_core`` are taken off before the trees are built and hung on them afterwards, each by a buffer of its own, on the tree net that brings the pin about 60 ps ahead of the registers of its branch. The macros' 50 ps input hold is then met without hold buffers, and the read path keeps its setup margin. The register files' write clocks stay on the tree, since no register shares their branch and their inputs come from the AXI slave's registers across the die.

The divider is clocked from the output of the ``clk_core`` mux, ahead of the tree, and drives the ``clk_cfg`` root buffer through an inverter of its own, so that ``clk_cfg`` starts about where the root gates do. The tree builder carries ``clk_core`` through the divider and balances the ``clk_cfg`` registers with the ``clk_core`` ones, and a delay cell at the ``clk_cfg`` mux trims what is left to within half a cell. Because the divider changes a tree's latency before the registers that read ``cfg_phase``, its data loads and the next flip-flop of its scan chain hang behind a chain of buffers as long as that latency. ``clk_cfg_out`` leaves on a branch of its own, delayed to 50 ps after the mean of the ``clk_cfg`` registers, so that the AXI master sees the clock when the AXI slave does and the port changes after the registers' clock in the shift mode.

In the shift mode ``clk_scan`` bypasses the divider and the transmit ports. Delay cells on the scan inputs of the ``clk_cfg`` mux bring the ``clk_cfg`` registers back to the ``clk_core`` ones, and those on each transmit mux bring the lane's ``clk_tx`` pin to its ``clk_core`` pin, as the lane's own shift mode has them. They are placed in a stage of their own, on global routes and at FF, where the lanes keep the least hold (13.6 ps). On placement estimates the ``clk_scan`` wires to the far muxes read up to 130 ps slower than they routed, and the lanes' crossings missed hold once flat (runs ``top-10`` to ``top-14``). The routing stage keeps the ``clk_scan`` wires from repair, which the functional mode, holding ``clk_scan`` at 0, would buffer as data.

The tree builder balances the gated branches only coarsely. The ingress and register leaves ended 60 to 100 ps ahead of the tile buffers', which it balances to the lanes. Every ``clk_core`` leaf that drives registers only and lies more than 10 ps ahead of the tile buffers' mean gets delay cells ahead of its leaf buffer (119 of 257 leaves on run ``top-13``), because the ingress inputs' budgets count from the block's mean register. The root mux takes ``clk_core`` on two inputs, and both hang on one leaf buffer, so that early and late edges take the same path into it.

These placement-time balances rest on estimates that missed single gated subtrees by 30 to 60 ps and single leaves by up to 50 ps against the extracted wires (runs ``top-17`` to ``top-21``). The first session of the ECO therefore balances ``clk_core`` again on the routed and extracted top, in three steps, each routed and extracted before the next:

1. A lane's ``clk_core`` pin gets a delay cell of about 20 ps for each 20 ps by which its tile buffer's registers lag the pin beyond the median lead of all lanes (192 ps at SS).
2. Each root gate is hung on the root tree net that brings its branch to the median of the gates. A gate with a lane is timed by the lane's pin plus that lead, because a lane's flip-flops outnumber its tile buffer's thirteen to one.
3. Each register leaf more than 15 ps off that median gains delay cells or loses those of the tree stage, about one for each 20 ps.

The scan chains are stitched by place before the trees exist and again once they are built. The second stitch runs leaf by leaf between two lockup latches, with each leaf's flip-flops in a short path. A scan connection between two leaves pays hold buffers for the skew and for the derates of both branches, and there are a quarter as many such hops after the second stitch. No synchronizer's first stage is left ahead of a lockup latch, and each leaf buffer of the scan enable is a BUFx4, because a BUFx2 drives its 24 scan enables at 330 ps of slew at SS.

The routed top of run ``top-07`` (whose trees run ``top-08`` keeps) had the arrivals below, on late edges with the 5% derates and extracted wires.

==============================================================================  ==========  ==========
clock, sinks                                                                    SS (ps)     FF (ps)
==============================================================================  ==========  ==========
``clk_core``, the top's registers                                               510 to 607  305 to 351
``clk_core``, lane pins                                                         359 to 381  210 to 236
``clk_core``, lane flip-flops (pin and the lane's own 161 to 200 ps)            520 to 581
``clk_core``, tile SRAM clocks, mean lead on their branch's registers           59          38
``clk_core``, register file read clocks, mean lead                              61          37
``clk_cfg``, registers                                                          547 to 558  309 to 316
``clk_cfg``, register file write clocks                                         577 to 591  333 to 348
``clk_cfg_out`` at its port                                                     859         427
``clk_tx<i>``, lane pins                                                        96 to 100   57 to 58
==============================================================================  ==========  ==========

In this run ``clk_core`` reaches the lanes' flip-flops within 600 ps at SS, and every ``clk_core`` register of the block within 97 ps of each other, the derates included. ``clk_cfg`` ends within 700 ps, about 10 ps after the mean of the ``clk_core`` registers. Each ``clk_tx`` reaches the lane's flip-flops within 210 ps, with the lane's own skew of 23 ps. The tree is built to a skew of 40 ps, because the ingress registers feed every tile buffer directly, and a far column whose branch ends later pays for it in hold buffers on write data inputs that also end the tile buffers' longest paths. The delay cells ahead of ``clk_cfg_out`` were aimed at 50 ps after the ``clk_cfg`` registers on estimated wires and come out slower once the port's wire is extracted, which the AXI budgets, counted from that pin, allow.

The table is that of run ``top-07``. The SRAMs' clock leads were measured again on release 1.1's layout (:doc:`integration`, SRAMs and register files). The clock tree check of :doc:`checks` gives the insertion at the lanes' flip-flops and the skew across the block for the run of record, without derates, early edges against late ones (README, Targets and results).

Ingress capture gate
--------------------

Release 1.1 stops the clock of the ingress's 1,034 capture registers (the beat and skid registers with their tags) while no beat is offered and none is held (:doc:`eco`). The gate's enable is ``in_valid || beat_valid || skid_valid``. The port term arrives 470 ps after the mean ``clk_core`` arrival at the registers, and the clock gate's latch must have it one setup time before the gate's own clock edge, so the gate can stand only where its clock arrives late enough.

The budget from the port to the gate's enable pin is the period less the input delay, the gate's clock lead on the registers' mean arrival, the setup uncertainty and the gate's setup time. At SS, with the registers' mean at 556 ps:

===============================================  ==================  ==========================
item                                             root gate (ps)      gate at a leaf (ps)
===============================================  ==================  ==========================
period                                           941                 941
input delay after the registers' mean arrival    -470                -470
gate clock pin ahead of that mean                -412 (at 144 ps)    -130 (at 427 to 452 ps)
setup uncertainty                                -28.3               -28.3
setup time of the gate (enable slew 60 ps)       -56                 -56
left for the port, buffers, wire and OR gate     -25                 257
===============================================  ==================  ==========================

A gate at the root cannot close before any wire is counted. The gate is therefore cloned at each leaf of the ingress tree that clocks capture registers (50 clones), each taking its leaf buffer's input net. The capture registers keep the leaf buffer's place in the tree, and a leaf buffer left without registers is removed (46 of 50). The path from the port is a buffer at the pin, a two-input OR gate at its strongest size amid the clones (an OR of more inputs from synthesis is split, so that the port passes only this one; ``runs/eco-05.rst``, eco-07), and a BUFx12f for each group of up to 13 clones, which took 223 ps on the ECO's own extraction of run ``eco-03`` (``runs/eco-01.rst``). Sign-off gives the worst clone +24.3 ps at SS with the 5% derates, and the enable is the worst setup path of the top at TT (+139.2 ps), in the run of record ``record-03`` (+20.5 and +138.8 ps in ``record-02``). Its hold slack is +132.5 ps at FF. The enable's flip-flop terms start from registers of the same branch and leave over 400 ps.

The clones are ICGx5 (LVT) in place of BUFx6f leaf buffers, which moves the capture registers' clock about 15 ps later (mean 579 ps at SS, against 565 ps in release 1.0). The test enable reaches the clones from a buffer at the ``scan_mode`` pin and another amid them. From release 1.3 an OR gate of cluster c08 stands between the two and adds ``CAPTURE_FREE``, which comes from the register block through three spare buffers (:doc:`metal`).

In release 1.4 the ECO stage runs on the top's new layout, whose ingress tree has 62 leaves with capture registers, so there are 62 clones, and 54 leaf buffers are removed. The clones take their clock at 409 to 442 ps at SS, earlier than on release 1.0's layout. The cone's last OR therefore drives one BUFx16f amid the clones, which drives the groups' BUFx12f buffers, and the test enable, now ``scan_mode`` or ``CAPTURE_FREE`` through the cone, reaches the clones the same way (:doc:`design_review`, D4). The ECO stage ends with +6.2 ps at SS in the layout tool (``runs/record-06.rst``).

Worst setup path
----------------

In release 1.4 the top's worst setup path at SS runs from the AXI slave's request address (``u_axi_slave.request_address[11]``, on ``clk_cfg``) through the calibration write's decode to the enable of lane 0's root clock gate (``u_clock_reset.u_lane_gate0.u_icg``), with +9.7 ps in the sign-off of ``record-06``. The gate stands at the root, so its clock arrives 123.4 ps after the ``clk_core`` edge, while the request register's clock, through the divider and the ``clk_cfg`` tree, arrives 536.0 ps after its own. The register's clock to output and ten gates and buffers, two hold cells among them, take 450.8 ps, and uncertainty and setup time 83.4 ps less 15.4 ps of common path. The next paths, with +17.8 to +27.2 ps, run from the ``clk_cfg`` divider to ``cfg_start[1]`` and to the register block's acknowledge. The slack of +9.7 ps allows a period of 931.3 ps at most (1.074 GHz).

In releases 1.1 to 1.3 the worst path at SS ran from ``u_tile_buffer0.fill_bank`` to a write data register of tile buffer 7 (``u_tile_buffer7.bank_write_data[39]``), with +17.4 ps in release 1.2's sign-off, as in release 1.1's. It is the tile buffers' fill handshake, which closes in one core cycle. Tile buffer 0's ``fill_ready`` joins the other seven in the ingress's ``lanes_ready``, which decides ``take``, and ``write_valid[7]`` then enables the 64 write data registers of tile buffer 7. The launching register stands in channel B of column 0 in the north row, at (105, 158) um, the ready and take logic near the middle of the spine in column 1, and the capturing register on the strip along the south lanes in column 1, at (154, 70) um. The path thus crosses the spine from the north row to the south row. Its cells lie 219 um apart one after the next, against 137 um in a straight line, and its nets hold 383 um of routed wire with their branches.

================================================================  ==========
item (sign-off, SS)                                               ps
================================================================  ==========
period                                                            941.0
launch clock later than capture (581.7 against 489.0 ps), less    -69.6
the 23.1 ps of common path
clock to output of ``fill_bank``                                  -81.6
11 gates of the ready, the take and the write enable's mux        -305.3
6 buffers, along the path and to the enable's loads               -219.5
4 hold cells ahead of the D pin                                   -197.7
setup uncertainty                                                 -28.3
setup time                                                        -21.6
slack                                                             +17.4
================================================================  ==========

The tile buffers take their clock from their lanes' root gates, and lane gate 0's branch reaches the launching register 92.7 ps after lane gate 7's branch reaches the capturing one. The wires themselves add little delay: in a timing session on the layout's own parasitics they add 32 ps at the path's input pins, while the six buffers that drive them and the enable's loads take 220 ps. The path is therefore bounded by its 17 stages across the spine, by the skew between two gated branches and by the four hold cells. The clock tree and routing stages of release 1.0 put those cells on the write data input for the short path from the ingress's beat register, before the clock ECO balanced the trees. In the same session at FF that input keeps +107.9 ps of hold slack with them, against the 77.5 ps that they add there, and at SS the session gives the path +5.4 ps, as the flat check does.

On release 1.2's layout no other path of the top had less slack at SS, so this one bounded any faster speed grade. Its +17.4 ps allowed a period of 923.6 ps at most (1.083 GHz). The next four paths in that sign-off's report were the same handshake, from tile buffer 7's ``full`` state to tile buffer 3 and from ``fill_bank`` to other bits, with +17.5 to +21.1 ps, and the configuration start follows with +27.4 ps. A faster grade therefore needs the handshake itself shortened in every column, with fewer stages, less skew between the lane gates' branches or less hold delay at the write data inputs, and no change of the constraints can give it.

Spare cells
-----------

Release 1.2 places spare cells in the fill of both levels, so that a fault found after the masks are made can be mended by a change of the metal and via layers alone. The spares stand in clusters. Every cluster of a level holds the same mix, chosen from the gates that the level's synthesized netlist uses most (AO32x1 and INVx1 lead at both levels, then OA332x1 and OAI22x1 in the lane and AND2x2 and NOR2x1 at the top) and from what a fix of one or two gates needs. All are RVT, the flavor of the level's own flip-flops, at the top with the ingress's clock gate in its own LVT flavor. The figures below are those of the run of record ``record-04`` (``runs/record-04.rst``).

====================  ===========================  ====  ====  ==================================================
cell                  master                       lane  top   use
====================  ===========================  ====  ====  ==================================================
``flop0`` to ``2``    SDFHx1_ASAP7_75t_R           3     3     register, the levels' own scan flop
``icg0``              ICGx5_ASAP7_75t_L                  1     clock gate, as at the ingress's capture registers
``ao0``               AO32x1_ASAP7_75t_R           1     1     the most used complex gate
``aoi0``, ``oai0``    AOI22x1, OAI22x1 (RVT)       1, 1  1, 1  inverting complex gates
``nand0``, ``nand1``  NAND2x1_ASAP7_75t_R          2     2
``nor0``, ``nor1``    NOR2x1_ASAP7_75t_R           2     2
``and0``, ``or0``     AND2x2, OR2x2 (RVT)          1, 1  1, 1
``inv0``, ``inv1``    INVx2_ASAP7_75t_R            2     2
``xor0`` / ``xnor0``  XOR2x2 / XNOR2x1 (RVT)       1     1     parity and compare
``buf0``              BUFx4_ASAP7_75t_R            1     1     a new load far from its driver
``delay0``, ``1``     HB2xp67_ASAP7_75t_R          2     2     hold, the delay cell of the levels' hold repair
``tie0`` to ``2``     TIELOx1_ASAP7_75t_R          3     3     ties of the cluster's inputs
====================  ===========================  ====  ====  ==================================================

A cluster is 2.683 um2 in the lane and 3.018 um2 at the top, ties included. Each instance is named ``spare_<cluster>_<cell>`` (``spare_c07_flop1``), and its tie nets ``spare_<cluster>_tie<n>_net``. Every input of a spare, the flip-flop's clock, data, scan input and scan enable among them, is tied low by one of its cluster's three tie cells, which share the cluster's inputs in turn (at most 15 each), and every output is left open. No spare stands on a clock tree, a scan chain or a net of the function, so sign-off reads the spare flip-flops as registers with a constant clock and none of its checks needed a spare listed.

Reach
~~~~~

A fix breaks a path near its end register, runs its driver's wire to the cluster, passes one or two spare gates and runs back to the register. A spare may serve a register as far as the detour still fits in the level's usual setup slack, which is taken as the median setup slack at SS over the level's registers on the released layout. The added delay is that of the old driver (an AO32x1) on the longer wire, of two NAND2x1 stages, and of both wires (Elmore, on the platform's signal wire of 0.0323 kohm and 0.173 fF per um), from the SS tables at the slews that each stage passes on (``scripts/spares/reach.py``).

==================================  ====================  ====================
figure                              lane                  top
==================================  ====================  ====================
registers (the start's)             4,491                 4,696
usual setup slack at SS (median)    321.9 ps              203.0 ps
added delay at 25 um, two gates     132.6 ps              132.6 ps
added delay at 50 um, two gates     211.5 ps              211.5 ps
reach from the slack                81 um                 47 um
target                              25 um                 50 um
reach used                          25 um                 47 um
==================================  ====================  ====================

The slew at the register stays under 145 ps up to 50 um, so x1 gates drive the reach at SS. Every register must lie within the reach used of a cluster's flip-flop, measured in Manhattan distance.

Count and places
~~~~~~~~~~~~~~~~

The places come from the released layout (``scripts/spares/plan.py``). A place is a grid point (2.16 um) around which the fill holds twice a cluster. Places are chosen first to cover every register within the reach used less 3 um, the most uncovered registers at a time, and then, up to 2% of the level's standard-cell area, where registers are densest and least served, no two closer than half the reach. Legalizing moves a spare up to 5 um in the lane and 10 um at the top.

==========================  =============================  =============================
figure                      lane                           top
==========================  =============================  =============================
clusters for the reach      14                             24
clusters for the area       24                             31
spares and tie cells        432 and 72                     589 and 93
spare area                  64.4 um2, 1.95% of 3,303.7     93.6 um2, 1.97% of 4,760.7
farthest register           19.98 um                       44.33 um
==========================  =============================  =============================

In the lane the clusters follow the registers. By the unit that most of its covered registers belong to, five clusters serve the dose path's rows along the south edge, four the dead-beam queue in the west, one the corner turn, one the bit planes and thirteen the transmit FIFO and the serializer, which hold half of the lane's registers. At the top, five serve the ingress, six the register block, whose 764 registers sit together in the middle of the spine, and twenty the tile buffers along the spine's channels, two or three each, whose registers also read the calibration stores. The clock and reset unit and the AXI slave lead no cluster, and their farthest registers lie 40.6 and 43.9 um from one.

=====================  =========  ================  ==================
unit                   registers  nearest clusters  farthest (um)
=====================  =========  ================  ==================
lane, own registers    222        9                 21.1
``u_dose_path``        632        9                 18.8
``u_dead_beam``        671        10                18.4
``u_corner_turn``      299        7                 17.0
``u_bitplane``         485        7                 13.8
``u_tx_fifo``          2,106      15                17.4
``u_tx_link``          74         8                 17.5
top, ``u_ingress``     1,055      13                40.2
``u_tile_buffer0-7``   333 each   6 to 8            32.9 to 43.9
``u_regs``             764        6                 32.0
``u_axi_slave``        97         8                 43.9
``u_clock_reset``      116        17                40.6
=====================  =========  ================  ==================

.. image:: images/bsf_lane_spares.png
   :width: 60%

.. image:: images/bsf_top_spares.png
   :width: 100%

The tables above are those of release 1.2's layouts. Release 1.4 places its spares by the same rules on its new layouts, in the run of record ``record-06``:

==================================  ====================  ====================
figure, release 1.4                 lane                  top
==================================  ====================  ====================
registers (the start's)             4,493                 4,713
usual setup slack at SS (median)    303.1 ps              244.8 ps
reach from the slack                76 um                 59 um
reach used                          25 um                 50 um
clusters                            24                    32
spares and tie cells                432 and 72            608 and 96
spare area                          64.4 um2, 1.96%       96.6 um2, 1.97%
farthest register                   19.76 um              48.55 um
==================================  ====================  ====================

The maps show release 1.4's registers (blue), macros (grey) and clusters (red) at each level, drawn from the spare check's list (``make spares-images``).

Checks
------

The floorplan was checked with its power grid, and again after placement by the flow, on the lane views above and the top's first synthesis (28,708 cells after repair, 4,678 flip-flops).

=============================================================  ======================================================
check                                                          result
=============================================================  ======================================================
macros inside the die, on the 1 nm grid, fixed                 40 of 40
macros overlapping                                             none
orientations                                                   lanes R0 north and MX south. SRAMs MY and R0 north,
                                                               R180 and MX south
channels between lanes                                         11.664 um, all six
spine channels                                                 23.716 and 23.726 um
pins on their edge                                             785 west, 272 north, 272 south, none misplaced
supply vias onto each macro, each net                          at least 44 (register files) and 180 (lanes)
grid connectivity, VDD and VSS                                 all shapes connected
supply pins                                                    120 VDD and 96 VSS, on M9 under the pads
cells in the plain channels or within 0.540 um of a macro      none
cell area after placement and repair                           3,865 um2: 2,249 in the spine channels, 686 in the
                                                               spine middle, 428 along the lanes' spine edges, 346 in
                                                               the west strip, 156 in the edge strips
early sign-off run on the placed top                           taps, constraints and exceptions pass (partial, the
                                                               best verdict of an early run)
=============================================================  ======================================================
