record-05: the run of record of release 1.3
===========================================

One ``make signoff FLOW_THREADS=8`` from a clean checkout of commit e9ab2e5, with an empty ``build/``, rebuilt the lane and release 1.0's top from their sources, applied release 1.1's ECO, added release 1.2's spares to both levels, made release 1.3's top in metal, ran the whole sign-off of release 1.2's lane and release 1.3's top (``--record``), every own check of both levels on their layouts with the bad cases, and compared the checksums of releases 1.0 to 1.2 with ``record-04``'s. It ran from 22:22 to 00:27 and ended with ``make signoff: 8 steps passed``. Once the lane was built, the lane's sign-off and checks ran beside the top's releases, and the top's checks ran three at a time (``build/signoff_logs/`` holds each step's log):

::

    22:25:50 spares-lane: exit 0
    22:50:06 metal: exit 0
    22:50:27 spares-lane-signoff: exit 0
    23:08:18 checks-lane-spares: exit 0
    23:43:39 metal-signoff: exit 0
    00:12:14 checks-top-metal: exit 0
    00:13:59 checks-metal-bad: exit 0
    00:26:36 release-sums: exit 0

Both sign-offs pass:

::

    SIGNOFF PASS bsf_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the top's report (``build/signoff/bsf_top_metal_full/report.json``):

::

    frozen     ports, pins, pin_order, outline, base_layers, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
               (against release 1.2's final.def)
    goals      cells_added = 0, cells_removed = 0, cells_moved = 0, cells_resized = 0, nets_rerouted = 50
    equiv      registers: 4707 of 4707 registers' next states proved equal to the synthesised netlist
               (of the RTL with both patches)
    levels     bsf_lane: build/signoff/bsf_lane_spares_full/report.json says PASS
    bench      12 runs, capture among them: BENCH PASS; gatesim 24 of 24
    coverage   lines 100 %, 717 of 717; branches 99.387 %, 324 of 326
    mutants    86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20 caught
    drop/VDD   1.2806 % (at most 2.5), 8.96 mV at u_cal_store7.u_regfile1.u_regfile (408.694, 95.928)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

Sign-off counts 50 nets routed again, the 50 that the change touched: 18 new nets, 17 released nets, one clock leaf and 14 tie nets (:doc:`../doc/metal`, Nets). ``scripts/metal/layers.py`` finds the same 50 nets different in the DEF, and every other net's lines equal to release 1.2's. The spare flip-flop is paired with ``u_regs.capture_free`` by the proof, with its spare name kept.

``make release-sums`` ended the run with ``release sums: PASS, the 15 sums of flow/release_sums_record-04.txt are equal``, and listed release 1.3's:

::

    911e39a104cd907ac70049e29ee585e4  bsf_top_metal/final.def
    82dd5c35cc351a253c2fbc6807f109d8  bsf_top_metal/final.v
    28cf10735f2901d83fb065a10e4bf176  bsf_top_metal/final.gds

Before it listed them, that step found release 1.0's lane floorplan stamp rewritten, with none of its inputs changed, and built releases 1.0 to 1.3 once more, from the lane's floorplan on (``build/signoff_logs/release-sums.log``). The cause was not found. A ``make views-metal`` ran on the same build beside the top's checks from 23:41, and two makes that reach the same stamps at once are the likely cause. The rebuilt files have ``record-04``'s sums. Release 1.3's ``final.gds`` had the same sum after the sign-off, before the rebuild, and the run of commit d5c672e made the same ``final.def``, ``final.v`` and ``final.gds`` (``runs/metal-01.rst``).

Timing, release 1.2 against 1.3
-------------------------------

Release 1.2's slack is that of ``record-04``. The lane of release 1.3 is release 1.2's.

==============================  =============  =============
top, slack (ps)                 release 1.2    release 1.3
==============================  =============  =============
setup, functional, SS           +17.4          +17.3
setup, functional, TT           +138.2         +139.2
setup, functional, FF           +193.7         +197.0
setup, shift, SS                +3,948.8       +3,948.8
hold, both modes, SS            +31.0          +30.9
hold, both modes, TT            +17.1          +17.1
hold, both modes, FF            +7.8           +7.8
==============================  =============  =============

The worst setup path at SS is release 1.2's, from ``u_tile_buffer0.fill_bank`` to ``u_tile_buffer7``, 0.01 ps worse where a net near it was routed again. The new paths, each with the layout tool's extracted timing (``reports/metal_paths_<mode>_<corner>.txt``), in the functional mode:

=======================  ========  ========  ========  =======  =======  =======
net                      setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=======================  ========  ========  ========  =======  =======  =======
``metal_address_56_n``   +112.9    +376.7    +522.8    +352.3   +232.9   +165.4
``metal_capture``        +161.5    +392.5    +520.2    +281.5   +187.3   +130.3
``metal_capture_1``      +161.5    +392.5    +520.2    +503.2   +340.1   +244.4
``metal_capture_2``      +161.5    +392.5    +520.2    +503.2   +340.1   +244.4
``metal_capture_3``      +161.5    +392.5    +520.2    +503.2   +340.1   +244.4
``metal_capture_keep``   +148.4    +389.7    +524.9    +141.0   +89.8    +59.7
``metal_capture_n``      +161.5    +392.5    +520.2    +81.9    +48.4    +32.1
``metal_capture_next``   +15.6     +319.4    +488.7    +141.0   +89.8    +59.7
``metal_capture_write``  +148.4    +389.7    +524.9    +325.4   +212.9   +147.5
``metal_hit_6``          +912.3    +1213.1   +1381.1   +536.4   +353.7   +250.2
``metal_hit_range``      +827.2    +1153.2   +1334.9   +457.8   +301.1   +211.8
``metal_readback``       +73.8     +345.5    +496.7    +281.5   +187.3   +130.3
``metal_readback_1``     +73.8     +345.5    +496.7    +151.2   +98.8    +67.3
``metal_readback_2``     +82.7     +350.6    +500.6    +239.1   +162.0   +117.0
``metal_readback_n``     +73.8     +345.5    +496.7    +281.5   +187.3   +130.3
``metal_register_6``     +73.8     +345.5    +496.7    +325.4   +212.9   +148.8
``metal_test_enable``    +161.5    +392.5    +520.2    +503.2   +340.1   +244.4
``metal_write_strobe``   +148.4    +389.7    +524.9    +335.0   +216.8   +147.5
=======================  ========  ========  ========  =======  =======  =======

and in the shift mode, where ``scan_mode`` holds the test-enable OR and the data paths are timed against ``clk_scan``:

=======================  ========  ========  ========  =======  =======  =======
net                      setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=======================  ========  ========  ========  =======  =======  =======
``metal_address_56_n``   +8784.1   +9089.8   +9261.0   --       --       --
``metal_capture``        +9235.3   +9397.3   +9483.4   --       --       --
``metal_capture_1``      --        --        --        --       --       --
``metal_capture_2``      --        --        --        --       --       --
``metal_capture_3``      --        --        --        --       --       --
``metal_capture_keep``   +8819.9   +9103.1   +9263.3   --       --       --
``metal_capture_n``      +9235.3   +9397.3   +9483.4   +81.9    +48.4    +32.1
``metal_capture_next``   +8687.0   +9032.7   +9227.1   --       --       --
``metal_capture_write``  +8819.9   +9103.1   +9263.3   --       --       --
``metal_hit_6``          +8786.8   +9087.6   +9255.6   --       --       --
``metal_hit_range``      +8701.7   +9027.7   +9209.4   --       --       --
``metal_readback``       +8745.0   +9058.6   +9235.0   --       --       --
``metal_readback_1``     +8745.0   +9058.6   +9235.0   --       --       --
``metal_readback_2``     +8753.9   +9063.8   +9238.8   --       --       --
``metal_readback_n``     +8745.0   +9058.6   +9235.0   --       --       --
``metal_register_6``     +8745.0   +9058.6   +9235.0   --       --       --
``metal_test_enable``    --        --        --        --       --       --
``metal_write_strobe``   +8819.9   +9103.1   +9263.3   --       --       --
=======================  ========  ========  ========  =======  =======  =======

A dash is a net with no such path. The worst new path is the register's data bit, +15.6 ps at SS on the layout tool's timing. Sign-off times every path with its own extraction and derates, and gives no path of the top less than +17.3 ps. The register block's leaf moved from a mean of 565.4 to 566.0 ps at SS and from 323.2 to 323.5 ps at FF, with the new register at 566.1 and 323.6 ps.

Masks and DRC windows
---------------------

``reports/masks.txt`` compares release 1.2's and 1.3's GDS around the 50 nets: M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ, and no other layer, base layers included. Sign-off's frozen table holds V7 to M9.

Sign-off's DRC read its draw of 210 of the die's 1,050 windows. The run's own window report (``reports/windows.txt``, written by ``make metal-signoff``) counted every shape of the 50 changed nets, kept wires included: 58 windows, 29 of them read. After the run, ``scripts/metal/windows.py`` of commit 9f2805a counted only the shapes that release 1.2 lacks, against the run's draw and four more draws (``signoff run signoff/bsf_top_metal.toml --only drc --seed N``, seeds 1 to 4), which ran on a build of commit d5c672e whose ``final.gds`` has the same MD5 (28cf1073...) as this run's:

::

    draw record: 210 windows, 26 of them crossed
    draw seed1: 210 windows, 28 of them crossed
    draw seed2: 210 windows, 28 of them crossed
    draw seed3: 210 windows, 28 of them crossed
    draw seed4: 210 windows, 29 of them crossed
    48 windows crossed, 41 read by a draw, 7 by none

Every draw passed with no judged fault. No draw read seven windows that the change's wires cross: six along the mended net of the ``scan_mode`` buffer (columns 4 to 9 of row 12 and column 0 of row 13, x = 0 to 98 um, y = 116 to 135 um) and one on ``net10645`` (column 19, row 9, at x = 187 um, y = 87 um). Their DRC is not known.

Other figures
-------------

============================  ===================  ===================
top                           release 1.2          release 1.3
============================  ===================  ===================
standard-cell area            4,760.7 um2          4,760.7 um2
cells placed                  37,697               37,697
cells of the block            209,281              209,281
spares used                   0                    18, in 7 clusters
spares and ties, area share   589 and 93, 1.97%    571 unused and 93, 1.93%
register to spare flip-flop   44.33 um (47 um)     44.33 um (47 um)
wire length                   584,398 um           585,003 um
power at TT, workload         131.538 mW           131.540 mW
static drop                   1.28% (VDD)          1.28% (VDD)
router violations, DRC        0, 0                 0, 0
cells at synthesis            16,184               16,270
registers                     4,696                4,697
line and branch coverage      100%, 99.4%          100%, 99.4%
mutants caught, control       86.7%, 100%          86.7%, 100%
throughput, bench             64.00                64.00
============================  ===================  ===================

Own checks
----------

The lane's checks are those of release 1.2 on release 1.2's lane (``make checks-lane-spares``), and the top's ran three at a time (``make checks-top-metal``):

==============  ========================================  ============================================
check           bsf_lane, release 1.2 (and 1.3)           bsf_top, release 1.3
==============  ========================================  ============================================
spare cells     PASS, 432 spares, 72 ties, 24 clusters,   PASS, 18 used in c04, c06, c08, c14, c17,
                1.95%, worst reach 19.98 um (25 um)       c18 and c21 and wired as listed, the other
                                                          571 tied; 1.93%, worst reach 44.33 um
                                                          (47 um)
abstract        PASS, the same as release 1.0's           not run (the top has no parent)
floorplan       8 of 8 items                              9 of 9 items
scan shift      8 of 8 chains, 561 to 562 flip-flops      72 of 72 chains, 561 to 588 flip-flops,
                                                          chain 4 with 587
four-state      not run                                   PASS on release 1.3's RTL and on the final
start                                                     netlists
hold fix        2.69% (1,142 cells, limit 8%), 48 spare   5.88% (3,770 cells, limit 10%), 62 spare
                delay cells not counted                   delay cells unused and not counted
idle power      1.4% (0.146 of 10.723 mW)                 bit clear: block 3.6% (4.020 of 110.268 mW),
                                                          own logic 11.4% (2.849 of 24.933 mW)
against 1.2     lane 1.36% against 1.36%, idle +0 uW      block 3.65% against 3.64%, idle +3 uW; own
                                                          logic 11.43% against 11.42%, idle +2 uW
SLVT share      0% of 21,448 cells                        0%, and 0% of the block's 209,281 cells
clock trees     clk_core 190 ps, skew 21 ps; clk_tx 102   clk_core 546 ps at lane flip-flops, skew
                ps, skew 13 ps                            93 ps; clk_cfg 561 ps; clk_tx 195 ps, skew
                                                          29 ps (all at SS)
flat timing     setup +69.0 ps (func SS), hold +13.8 ps   setup +5.4 ps (func SS), hold +4.3 ps (shift
                (func FF), 6 of 6 sessions                FF), 6 of 6 sessions
latency bound   PASS, limit 40 cycles                     the same RTL assertions
shift capture   4,563 pins proven, 72 spare flip-flops    41,293 pins proven, 668 flip-flops with a
                with a constant clock                     constant clock
capture gate    not run (the gate is the top's)           bit clear: no edge with the enable low (3 in
                                                          ``idle``, 10,550 in ``gaps``)
CLOCK_CTRL      not run                                   ``capture``, and ``idle`` and ``workload``
                                                          with the bit set, pass as sign-off runs
                                                          them; monitor on the RTL: bit clear 0 of
                                                          997 quiet edges and 0 of 52,129 with the
                                                          enable low, bit set 598 of 598 and 3,129
                                                          of 3,129; on the 50 clones of the final
                                                          netlist: 0 of 49,850 and 0 of 2,606,450,
                                                          29,900 of 29,900 and 156,450 of 156,450
idle, bit set   not run                                   measured: block 5.3% (5.809 of 110.479 mW),
                                                          own logic 18.5% (4.638 of 25.137 mW)
bad inputs      spare check: an input left open and the   the same on release 1.2's top and a small
                clusters that reach the worst register    layout; release 1.3's: a used spare left
                moved fail; the capture proof fails a     tied, an unlisted spare wired, a spliced and
                clocked spare                             a renamed delay cell counted, release 1.2's
                                                          RTL and the bit cut off the gate or the gate
                                                          held open fail the capture checks, moved
                                                          supply wires and a missing net fail the
                                                          layer comparison and the splice
==============  ========================================  ============================================

The top's 668 flip-flops with a constant clock are its 92 unused spare flip-flops and the lanes' 8 × 72. The spare flip-flop that the change uses is clocked and stitched, and is proven with the other scan flip-flops.

After the run
-------------

On the same build, ``make views-metal`` wrote release 1.3's hand-off under ``build/handoff/release_1.3/``: the top's files with its spare list, in which 18 spares are marked ``used``, and release 1.2's lane hand-off, copied after its manifest was checked. Each mode's constraints, read alone with the views at SS, TT and FF, gave no fault. ``make metal-image`` drew ``doc/images/bsf_top_metal.png``: the top's registers (blue), its spare clusters (red, with a black edge where a spare is used) and the wires that the change drew (green).

A ``make ci`` on a clean clone with an empty ``HOME`` passed 21 of 21 steps on commit e9ab2e5 in 842 s and on commit 9f2805a in 933 s, beside this run.
