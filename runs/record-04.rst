record-04: the run of record of release 1.2
===========================================

One ``make signoff FLOW_THREADS=8`` from a clean checkout of commit 749b9c5, with an empty ``build/``, rebuilt the lane and release 1.0's top from their sources, applied release 1.1's ECO to the released top, added the spares of release 1.2 to both levels, ran the whole sign-off of release 1.2's lane and top (``--record``), every own check of both levels on their layouts and the spare check's bad inputs, and listed the checksums of every release's files. It ran from 11:26 to 13:48 and ended with ``make signoff: 6 steps passed``. For its first 90 minutes it shared the machine with the run described at the end.

Both sign-offs pass:

::

    SIGNOFF PASS bsf_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the top's report (``build/signoff/bsf_top_spares_full/report.json``):

::

    frozen     ports, pins, pin_order, outline, placement: 0 changes (against release 1.1's final.def)
    goals      cells_added = 682, cells_removed = 0, cells_moved = 0, cells_resized = 0, nets_rerouted = 183
    equiv      6 of 6 items passed (against the patched RTL's netlist)
    levels     bsf_lane: build/signoff/bsf_lane_spares_full/report.json says PASS
    mutants    86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20 caught
    drop/VDD   1.2806 % (at most 2.5), 8.96 mV at u_cal_store7.u_regfile1.u_regfile (408.694, 95.928)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

The lane's report gives ``cells_added = 504``, none removed, moved or resized, and ``nets_rerouted = 128``, with its frozen table unchanged against release 1.0's ``final.def``. Sign-off counts the new tie nets among the nets routed again (72 in the lane, 93 at the top). Compared net by net in the DEF (``reports/rerouted.txt``), 56 of the lane's released nets and 90 of the top's were routed again, where the router's repair of the tie wires took up released wires in the same windows.

Release 1.0 and 1.1 rebuilt
---------------------------

The rebuilt ``final.def`` of the lane, of release 1.0's top and of the ECO have the MD5 sums that were read from ``record-03``'s build (f345187b, 3791d443 and acd219e8 in their first eight digits), so they are the databases of ``record-03``. The GDS of release 1.0's top differs from ``record-03``'s by KLayout's time stamps, which the merge now leaves out. The sums of this run (``make release-sums``, ``build/release_sums.txt``) are kept here for the next rebuild:

::

    f345187bc48fbea0dd575b8318c4ea58  bsf_lane/final.def
    8ceadcfea166e0223c00048982e12e6d  bsf_lane/final.v
    28329df0474bbad3c2fe33fa435a48a2  bsf_lane/final.gds
    3791d4433ead7f3fd0be5244a883fccb  bsf_top/final.def
    54b1ebec4a53e4ef783a6ac37b14921d  bsf_top/final.v
    0d110b50feae3a71634067a5da8bc703  bsf_top/final.gds
    acd219e8b120b2e9e2276d0eeb1a9c85  bsf_top_eco/final.def
    0f86fd7ca46aecf0311d2b0dbf15a8df  bsf_top_eco/final.v
    7d09559b348e43d9db6cb4188fc75f73  bsf_top_eco/final.gds
    0765bcfb7bb0b86605a2167314eaab24  bsf_lane_spares/final.def
    cc4f0b3012547d135456ab4a521b2e49  bsf_lane_spares/final.v
    35ff080a98c7645a4de9ff202d812407  bsf_lane_spares/final.gds
    b809bd236afcd5b46c4cefaa0faacc3b  bsf_top_spares/final.def
    1f8c5fb03b7dd7eef3d2326d04c66a58  bsf_top_spares/final.v
    ae3585529447dfadc212df8ea6e2bc2d  bsf_top_spares/final.gds

Timing, release 1.1 against 1.2
-------------------------------

Release 1.1's slack is that of a sign-off of its slack group alone (``--only slack``) on the rebuilt lane and ECO of the run described at the end, whose layouts are those above. The lane of release 1.1 is release 1.0's. Sign-off gives the same worst hold in both modes at each corner.

==============================  =============  =============  =============  =============
slack (ps)                      lane 1.1       lane 1.2       top 1.1        top 1.2
==============================  =============  =============  =============  =============
setup, functional, SS           +73.2          +73.2          +17.4          +17.4
setup, functional, TT           +220.2         +220.3         +139.2         +138.2
setup, functional, FF           +251.6         +251.6         +196.9         +193.7
setup, shift, SS                +4,508.8       +4,508.8       +3,948.8       +3,948.8
setup, shift, TT                +4,569.8       +4,569.9       +4,233.7       +4,233.7
setup, shift, FF                +4,600.9       +4,600.9       +4,385.7       +4,385.7
hold, both modes, SS            +40.4          +40.4          +30.7          +31.0
hold, both modes, TT            +23.9          +23.9          +17.2          +17.1
hold, both modes, FF            +13.3          +13.3          +7.8           +7.8
==============================  =============  =============  =============  =============

The top's worst setup paths are the same in both releases: from ``u_tile_buffer0.fill_bank`` to ``u_tile_buffer7`` at SS, the capture gate's enable from ``in_valid`` (``u_icg_10``) at TT and ``in_data[194]`` to the ingress at FF. The last two lost 1.0 and 3.1 ps, where nets near them were routed again. Only these worst paths were compared.

Other figures
-------------

============================  ===================  ===================  ===================  ===================
figure                        lane 1.1             lane 1.2             top 1.1              top 1.2
============================  ===================  ===================  ===================  ===================
standard-cell area            3,239.3 um2          3,303.7 um2          4,667.2 um2          4,760.7 um2
spares and ties, area share                        432 and 72, 1.95%                         589 and 93, 1.97%
register to spare flip-flop                        19.98 um (25 um)                          44.33 um (47 um)
cells placed                  20,944               21,448               37,015               37,697
cells of the block                                                      204,567              209,281
wire length                   86,627 um            87,276 um            583,625 um           584,398 um
power at TT, workload         1.313 mW             1.313 mW             131.535 mW           131.538 mW
static drop                   0.046%               0.046%               1.28% (VDD)          1.28% (VDD)
router violations, DRC        0, 0                 0, 0                 0, 0                 0, 0
line and branch coverage      100%, 100%           100%, 100%           100%, 99.4%          100%, 99.4%
mutants caught, control       100%, 100%           100%, 100%           86.7%, 100%          86.7%, 100%
throughput, bench             64.00                64.00                64.00                64.00
============================  ===================  ===================  ===================  ===================

Release 1.1's figures are those of ``record-03``. The reach row gives the distance from the worst register to the nearest spare flip-flop, with its limit in parentheses. The top's limit is its own reach of 47 um, which is shorter than the target of 50 um (:doc:`../doc/floorplan`, Spare cells).

Own checks
----------

==============  ========================================  ============================================
check           bsf_lane, release 1.2                     bsf_top, release 1.2
==============  ========================================  ============================================
spare cells     PASS, 432 spares, 72 ties, 24 clusters,   PASS, 589 spares, 93 ties, 31 clusters,
                1.95%, worst reach 19.98 um (25 um)       1.97%, worst reach 44.33 um (47 um)
abstract        PASS, the same as release 1.0's           not run (the top has no parent)
floorplan       8 of 8 items                              9 of 9 items
scan shift      8 of 8 chains, 561 to 562 flip-flops      72 of 72 chains, 561 to 588 flip-flops
four-state      not run                                   PASS on the patched RTL and on the final
start                                                     netlists
hold fix        2.69% (1,142 cells, limit 8%), 48 spare   5.88% (3,770 cells, limit 10%), 62 spare
                delay cells not counted                   delay cells not counted
idle power      1.4% (0.146 of 10.723 mW)                 block 3.6% (4.017 of 110.265 mW), own logic
                                                          11.4% (2.847 of 24.929 mW)
against 1.1     lane 1.36% against 1.36%, idle +0 uW      block 3.64% against 3.64%, idle +1 uW; own
                                                          logic 11.42% against 11.42%, idle +0 uW
SLVT share      0% of 21,448 cells                        0%, and 0% of the block's 209,281 cells
clock trees     clk_core 190 ps, skew 21 ps; clk_tx 102   clk_core 546 ps at lane flip-flops, skew
                ps, skew 13 ps                            93 ps; clk_cfg 561 ps; clk_tx 195 ps, skew
                                                          29 ps (all at SS)
flat timing     setup +69.0 ps (func SS), hold +13.8 ps   setup +5.4 ps (func SS), hold +4.3 ps (shift
                (func FF), 6 of 6 sessions                FF), 6 of 6 sessions
latency bound   PASS, limit 40 cycles                     the same RTL assertions
shift capture   4,563 pins proven, 72 spare flip-flops    41,293 pins proven, 669 flip-flops with a
                with a constant clock                     constant clock
capture gate    not run (the gate is the top's)           PASS, no edge with the enable low (3 edges
                                                          in ``idle``, 10,550 in ``gaps``)
bad inputs      spare check: an input left open and the   the same on the top's layout, and on a
                clusters that reach the worst register    layout of two clusters; the capture proof
                moved fail                                with a clocked spare fails
==============  ========================================  ============================================

The idle ratios are those of release 1.1 to the second decimal. The spares change the idle power by their leakage alone, because their inputs are tied and nothing in them switches: the top's 682 spare and tie cells draw 0.23 uW at TT in the idle run. The whole block's idle power rose by 1 uW and the lane's by less than 1 uW. That rise also holds the wires of the released nets that were routed again, which move the full-load power of the block by 19 uW (110.246 to 110.265 mW).

The top's 669 flip-flops with a constant clock are its own 93 spare flip-flops and the lanes' 8 × 72.

After the run
-------------

On the same build, ``make views-spares`` built release 1.2's hand-off under ``build/handoff/release_1.2/``, each level with its spare list in the manifest, and each mode's constraints, read alone with the views at SS, TT and FF, gave no fault. ``make spares-images`` drew ``doc/images/bsf_lane_spares.png`` and ``bsf_top_spares.png``.

An earlier ``make signoff`` of commit aef898d on a clean checkout, which started at 10:45 and ended at 12:54, gave the same checksums for every file above and the same sign-off and check results, but for one check: the abstract check of release 1.2's lane found release 1.0's abstract missing, since ``make signoff`` no longer builds release 1.0's views. The check now builds it (commit 2161a30). The slack of release 1.1 above and the hand-off were first run on that build.

Sign-off's DRC reads a random draw of windows. After the run, three more draws of it were run on the same build (``signoff run CONFIG --only drc --seed N`` with seeds 1 to 3), to read more of the die where the spares are: each of the lane's read 36 of its 63 windows and each of the top's 210 of its 1,050, and every one passed with no judged fault. The draws can overlap, and how many windows they read together was not counted.

The random start of the resets run is not part of ``make signoff``. It runs in CI (``make check-random-start`` and ``check-random-start-bad``, :doc:`../doc/eco`, A random start), where it passes on release 1.1's RTL on every seed and fails on the ``cfg_started`` mutant and release 1.0's RTL on every seed.

Not run or not measured: DRC on the windows of the die that none of the four draws read, so not every spare cluster is known to lie in a window that the deck read; a metal-only change made with the spares; and the per-instance leakage of the lane's spares, which the lane's idle run does not list.
