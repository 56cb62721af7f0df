Release 1.3: a way back from the capture gate, in metal
=======================================================

This page describes how release 1.3 was made. From release 1.4 ``CLOCK_CTRL`` is part of ``rtl/`` and both levels are laid out anew, so the change below is no longer built: its flow (``flow/bsf_top_metal/``), scripts (``scripts/metal/``), patches, configuration (``signoff/bsf_top_metal.toml``) and bad cases (``tests/cases/metal_bad/``) stay in the tree and run at commit 43a8b04. The way a metal-only change uses the spares of a release is the same for release 1.4's (:doc:`integration`, Metal-only changes).

Release 1.3 adds the register ``CLOCK_CTRL`` at ``0x0018``, whose bit ``CAPTURE_FREE`` holds the ingress's capture gate open (:doc:`interface`, Register map). It is made as a change of the metal and via layers alone on release 1.2's routed top, with the spare cells that release 1.2 placed (:doc:`floorplan`, Spare cells), so that it can go onto wafers whose base layers were made for release 1.2. Every cell, fill included, keeps its place and its master. The lane is release 1.2's.

Why
---

Release 1.1's capture gate (:doc:`eco`) sits on the path of every beat. Should it close on a cycle that takes a beat, pixels are lost, and release 1.0's ingress, which was never gated, is gone. ``CAPTURE_FREE`` gives software a way back: while it is 1 the capture registers take every ``clk_core`` edge, as in release 1.0, at the cost in idle power given in :doc:`integration` (Idle power).

The function
------------

The RTL patch ``eco/bsf_top_rtl_capture.patch`` is applied after release 1.1's. The register block holds ``capture_free``, reset by the core reset and written from ``axi_wdata[0]`` when ``axi_wstrb[0]`` is set, and returns it in bit 0 of ``0x0018``. The slave's decode takes ``0x0018`` as a register, so that it no longer answers DECERR, while ``0x001C`` still does. The bit joins the gate's test enable, not its enable, which is the top's near-critical path: ``scan_mode`` and ``capture_free`` pass one OR gate on the way to the clones' ``SE`` pins. In the functional mode the path from the register to the clones is timed in ``clk_core``, and in the shift mode ``scan_mode`` holds the gate open as before.

The gates
---------

The patch is made by hand at gate level, as a list of the pins that change (``flow/bsf_top_metal/patch.txt``). Each signal it needs already exists in release 1.2's netlist. Candidate nets were found by simulating that netlist from random register states and comparing each net with the wanted function, and each net taken was then traced through buffers and inverters to its source, since a simulation can miss a rare state (``runs/metal-01.rst``). Sign-off's equivalence proof checks the result. Of the nets that carry a signal, the one taken lies near the cluster and has its wires on M5 or lower, so that no higher layer changes, and for the data bit it is one early enough in its chain of buffers.

=====================  ===========  ==========  ============================================================
spare                  cluster      master      function
=====================  ===========  ==========  ============================================================
``spare_c18_flop0``    c18 (regs)   SDFHx1      ``capture_free`` (its ``QN``), clocked from the leaf of the
                                                register block's free branch, stitched into chain 4
``spare_c14_nor0``     c14 (regs)   NOR2x1      address bits 5 and 6 both 0
``spare_c14_and0``     c14 (regs)   AND2x2      register 6 (``0x0018``): that, and bits 4 to 2 at 110
``spare_c17_nor0``     c17 (regs)   NOR2x1      register write with ``axi_wstrb[0]``
``spare_c18_and0``     c18 (regs)   AND2x2      write of ``CLOCK_CTRL``
``spare_c18_nor0``     c18 (regs)   NOR2x1      hold: no write, and the register's value
``spare_c18_ao0``      c18 (regs)   AO32x1      next state, cleared by the core reset
``spare_c18_inv0``     c18 (regs)   INVx2       the register's true value
``spare_c14_ao0``      c14 (regs)   AO32x1      read of ``CLOCK_CTRL`` with the bit set (``T``)
``spare_c18_inv1``     c18 (regs)   INVx2       ``T`` inverted
``spare_c18_nand0``    c18 (regs)   NAND2x1     first input of the read data's last gate, or ``T``
``spare_c14_or0``      c14 (regs)   OR2x2       second input of the read data's last gate, or ``T``
``spare_c21_nor0``     c21          NOR2x1      address bits 2 and 6 both 0
``spare_c21_or0``      c21          OR2x2       the slave's register range, or that
``spare_c17_buf0``     c17 (regs)   BUFx4       the bit on its way to the ingress
``spare_c06_buf0``     c06          BUFx4       the same
``spare_c04_buf0``     c04          BUFx4       the same
``spare_c08_or0``      c08 (ingr.)  OR2x2       ``scan_mode`` or the bit, to the clones' test enable
=====================  ===========  ==========  ============================================================

All masters are RVT (``_ASAP7_75t_R``). The other inputs of a used spare stay on their tie nets.

Two points of the patch are not where the RTL puts them, because release 1.2's netlist gives no place there:

- Read-back. The last gate before ``u_regs.done_data[0]`` is an AO221 whose ``C`` input is the register's worst path (+49.4 ps at SS on release 1.2's extracted wires). A gate there, even a NAND2 in place of the inverter before it, left that path at -50 ps with the detour to the nearest cluster, 20 um away. The read term ``T`` is therefore ORed into both inputs of the AO221's first product, since (A1 + T)(A2 + T) = A1 A2 + T, and those inputs have 396 ps and more of slack. ``T`` is 0 unless ``0x0018`` is read, so nothing else changes.
- Decode. The slave's address decode is one AND5 of the upper address bits and a register range. Its range input is ORed with "bits 2 and 6 both 0", which adds exactly register 6 to the range: of the registers with those bits 0, only 6 lay outside it. Two gates of cluster c21, about 6 um from the AND5, do that, where a full decode of register 6 would have needed address bits from 30 um away.

The slave's decode has no cluster of its own. c21, which release 1.2 placed for tile buffer 0, is the nearest.

The metal-only flow
-------------------

``make metal`` builds release 1.3's top from a built release 1.2 (``make spares``) in four sessions on the layout tool:

1. ``flow/bsf_top_metal/connect.tcl`` reads release 1.2's ``final.odb``, moves the pins of ``patch.txt`` and refuses any change of a cell's place or master. It writes the pins moved (``reports/metal_pins.txt``), the nets touched by kind (``touched_nets.txt``), the spares used with every pin (``used_spares.txt``) and the new paths on placement estimates. No wire is removed.
2. ``route.tcl`` reads that database in a scratch session and turns every other net into a special net, its wires and vias into fixed shapes, because the router otherwise moves neighbouring wires and clock trunks to make way. The touched nets keep their wires, and the router mends them where their pins changed, within M1 to M5. A net that already has wire above M5 keeps its layers, because the router routes a net anew wherever it has wire above its top layer.
3. ``scripts/metal/splice.py`` takes the touched nets' entries from the scratch DEF into the connected layout's DEF, line for line. Every other line is the connected layout's.
4. ``finish.tcl`` reads the spliced DEF back, checks placement, grid, wiring and the router's rules over the whole top, and writes ``final.def``, the netlist and the parasitics. Fill is release 1.2's, untouched.

The chain table is release 1.2's with chain 4 one register longer. ``scripts/metal/layers.py`` lists the nets whose routing differs from release 1.2's and the layers of their shapes, and ``scripts/metal/masks.py`` compares the two GDS files layer by layer around those nets. ``flow/bsf_top_metal/paths.tcl`` times every path through a new net in each mode at each corner, and ``leaf.tcl`` gives the clock arrival at the leaf that took the register before and after the change.

Its sign-off configuration is ``signoff/bsf_top_metal.toml``. It includes the top's locked limits unchanged, proves equivalence against the netlist synthesized from the RTL with both patches, and keeps a ``[frozen]`` table against release 1.2's ``final.def`` with ports, pins, pin order, outline and base layers, and the supply-only layers V7, M8, V8 and M9 (:doc:`integration`, Metal-only changes). Its ``levels`` check reads release 1.2's lane report.

Results
-------

The figures are those of the run of record ``record-05`` (``runs/record-05.rst``), from ``build/bsf_top_metal/reports`` and sign-off's report.

Nets
~~~~

The patch moves 60 pins and touches 50 nets: 18 new ones, 17 released nets, the register block's clock leaf ``clknet_leaf_26__09066_`` and 14 tie nets. Each released net gains the input of a spare or loses a pin that the patch moves:

- ten gain a spare's input and nothing else: the address bits (``net10628``, ``net10645``, ``net33952``, ``net10646``), register 6's decode (``_12251_``), the write and read strobes (``_10490_``, ``net10345``, ``net20783``), the data bit (``net10767``) and the core reset (``net9679``);
- ``scan_en_net_4_18`` gains the register's ``SE``, and ``_00138_`` gives the next register's ``SI`` to the new one;
- ``_00069_``, the read register's ``QN``, gains the read-back NAND, and ``_09302_`` and ``_09372_`` each lose an input of the read data's AO221 to the ORs;
- ``net17895`` loses the decode's AND5 to the range OR, and ``eco_scan_mode_buffer_net`` loses the buffer amid the clones to the test-enable OR;
- each tie net loses the inputs of the spares taken from it.

No other net is routed again: every other net is held as fixed shapes while the router runs, and its DEF lines are release 1.2's. The 18 new nets are 0.5 to 63 um long, 400 um in all. The bit goes from the register block to the test-enable OR over about 186 um in four wires with three buffers, the first of which also feeds the read term's AO32, and from there 37 um to the buffer amid the clones.

Masks
~~~~~

The shapes of nine layers differ from release 1.2's (``reports/masks.txt``, the two GDS files compared around every touched net, and ``reports/layers.txt``, net by net in the DEF):

=======  ==================================================================================
layer    why it changes
=======  ==================================================================================
M1, V1   the spares' pins are on M1; a wire into a pin that changes nets is new there
M2, V2   every touched net, the short connections inside and near each cluster
M3, V3   the same, across rows
M4, V4   wires of more than a few microns, and the parts of released and tie nets that the
         router mended where a pin left them
M5       the runs to the ingress (27 to 63 um each) and across the register block, and the
         mended parts of released nets that reached M5
=======  ==================================================================================

M6 to M9, V5 to V8 and every base layer are those of release 1.2. The new wires keep to M1 to M5. A limit of M4 for them would not save M5, because several released and tie nets lose wire on M5 where their pins change, and the longest runs would then crowd M4 across the spine.

Timing
~~~~~~

The worst slack of the paths through the new nets at SS and FF on the extracted wires, from the layout tool's sessions (``reports/metal_paths_<mode>_<corner>.txt``, which give every new net in both modes at SS, TT and FF, tabled in ``runs/record-05.rst``):

================================================  =========  =========  =========  =========
new path, functional mode                         setup SS   setup FF   hold SS    hold FF
================================================  =========  =========  =========  =========
data bit to the register (``request_data[0]``)    +15.6      +488.7     +141.0     +59.7
write strobe and decode to the register           +148.4     +524.9     +325.4     +147.5
the register to the clones' test enable           +161.5     +520.2     +503.2     +244.4
read-back to ``done_data[0]``                     +73.8      +496.7     +151.2     +67.3
the slave's decode (``metal_hit_range``)          +827.2     +1334.9    +457.8     +211.8
the register's ``QN``, every load                 +161.5     +520.2     +81.9      +32.1
================================================  =========  =========  =========  =========

In the shift mode the test-enable OR is held by ``scan_mode``, and the only hold path of the new register is its chain, +81.9 ps at SS and +32.1 ps at FF. Sign-off's worst slack of the top is +17.3 ps setup at SS, on release 1.2's worst path (+17.4 ps there), and +7.8 ps hold at FF, as in release 1.2.

The register block's leaf took one sink more. Its mean clock arrival moved from 565.4 to 566.0 ps at SS and from 323.2 to 323.5 ps at FF, and the new register's clock pin sees 566.1 and 323.6 ps (``reports/leaf_before_*.txt``, ``leaf_after_*.txt``). The skew of ``clk_core`` across the block is given in ``runs/record-05.rst``.

Reach
~~~~~

Release 1.2 derived a reach of 47 um at the top for a one- or two-gate fix on a path with the level's usual slack of 203 ps at SS (:doc:`floorplan`, Spare cells), about 4.3 ps for each micron of reach. The one timed detour on a tight path, a NAND2 put 20 um away from ``done_data[0]``'s worst path (``runs/metal-01.rst``), cost 99 ps, about 5.0 ps a micron. The model holds to about 15% and is slightly optimistic, because that detour left a weak AO331x1 driving 20 um of wire. The other new paths start on registers or buffers and have the whole cycle, so they do not test it.

DRC windows
~~~~~~~~~~~

Sign-off's DRC reads a draw of 210 of the die's 1,050 windows, a grid of 42 by 25 windows of 9.86 by 9.68 um. The wires and vias that the change drew, those that release 1.2 did not have, cross 48 windows (``scripts/metal/windows.py``, which places each window that a draw read by the shapes in its GDS). The run of record's draw read 26 of them, and four more draws on the same GDS (``--only drc --seed 1`` to ``4``) read 28, 28, 28 and 29. Every draw passed with no judged fault. Together they read 41 of the 48. No draw read the other seven: six along the mended net of the ``scan_mode`` buffer, in the windows from x = 0 to 98 um at y = 116 to 135 um, and one on ``net10645`` at x = 187 um, y = 87 um. Shapes that the change removed are not counted.
