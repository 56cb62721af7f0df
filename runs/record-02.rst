record-02: the run of record of release 1.1
===========================================

One ``make signoff FLOW_THREADS=8`` from a clean checkout of commit 5106b5d, with an empty ``build/``, rebuilt the lane and release 1.0's top from their sources, ran the whole sign-off of each (``--record``) and the lane's own checks, then built the ECO of release 1.1 on the released top, ran its whole sign-off (``--record``) and the top's own checks on its layout. It ran from 00:34 to 02:33, and ended with ``make signoff: failed: checks-eco``, for the one check below. The lane's and release 1.0's top's layouts are byte for byte those of ``record-01`` (the same ``final.def``), and the ECO's layout is that of run ``eco-04``.

All three sign-offs pass:

::

    SIGNOFF PASS bsf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bsf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the ECO's report (``build/signoff/bsf_top_eco_full/report.json``):

::

    frozen     ports, pins, pin_order, outline, placement: 0 changes; listed: 0 except names that match no change
    goals      cells_added = 91, cells_removed = 46, cells_moved = 0, cells_resized = 0
    equiv      6 of 6 items passed (against the patched RTL's netlist)
    mutants    86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20 caught
    survivors  3 (u_regs.start), 7 (test enable of u_ingress.u_capture_gate), 8 (u_clock_reset.cfg_reset_open),
               30 (u_tile_buffer4.read_bank)
    drop/VDD   1.2807 % (at most 2.5), 8.96 mV at u_cal_store7.u_regfile1.u_regfile (408.694, 95.928)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

The worst clone of the capture gate has +20.5 ps of setup at SS on its enable from ``in_valid`` (``u_icg_10``), +138.8 ps at TT, where it is the top's worst path, and +199.4 ps at FF. Its hold is +140.8 ps at FF.

============================  ===================  ===================  ===================
figure                        bsf_lane             bsf_top, 1.0         bsf_top, 1.1 (ECO)
============================  ===================  ===================  ===================
setup slack, SS, functional   +73.2 ps             +17.3 ps             +17.4 ps
setup slack, TT and FF        +220.2 and +251.6    +134.7 and +191.2    +138.8 and +194.5
hold slack, FF, both modes    +13.3 ps             +7.8 ps              +7.8 ps
hold slack, SS and TT         +40.4 and +23.9      +24.9 and +17.2      +30.7 and +17.2
shift setup slack, SS         +4,508.8 ps          +3,930.4 ps          +3,948.7 ps
static drop                   0.046%               1.28% (VDD)          1.28% (VDD)
power at TT, workload         1.31 mW              133.2 mW             131.5 mW
cells placed, at synthesis    20,944, 18,736       36,868, 16,308       36,913, 16,318
standard-cell area            3,239.3 um2          4,640.8 um2          4,654.6 um2
wire length                   86,627 um            580,471 um           582,814 um
router violations, DRC        0, 0                 0, 0                 0, 0
line and branch coverage      100%, 100%           100%, 99.4%          100%, 99.4%
mutants caught, control       100%, 100%           90%, 100%            86.7%, 100%
============================  ===================  ===================  ===================

The project's own checks, from the same clone:

==============  ========================================  ============================================
check           bsf_lane                                  bsf_top, release 1.1 (``make checks-eco``)
==============  ========================================  ============================================
capture gate    not run (the gate is the top's)           PASS, no edge with the enable low (3 edges
                                                          in ``idle``, 10,550 in ``gaps``)
scan shift      8 of 8 chains, 561 to 562 flip-flops      72 of 72 chains, 561 to 587 flip-flops
four-state      not run                                   PASS on the patched RTL; FAIL on the final
start                                                     netlists, 20 bench errors and 1 link error,
                                                          listed in ``signoff/pending``
hold fix        2.74% (1,142 cells, limit 8%)             6.01% (3,768 cells, limit 10%)
idle power      1.4% (0.146 of 10.721 mW)                 block 3.6% (4.009 of 110.352 mW), own logic
                                                          11.3% (2.839 of 25.031 mW)
against 1.0     same lane                                 PASS, lane 1.36%, block 3.63% against
                                                          5.25%, own logic 11.34% against 18.37%
SLVT share      0%                                        0%, and 0% of the block's 204,465 cells
clock trees     clk_core 190 ps, skew 21 ps; clk_tx 102   clk_core 546 ps at lane flip-flops, skew
                ps, skew 13 ps                            93 ps; clk_cfg 561 ps; clk_tx 195 ps, skew
                                                          29 ps (all at SS)
flat timing     not run (sign-off times the lane flat)    setup +5.4 ps (func SS), hold +4.4 ps (shift
                                                          FF), 6 of 6 sessions
latency bound   PASS, limit 40 cycles                     the same RTL assertions
shift capture   4,491 pins proven                         40,622 pins proven
==============  ========================================  ============================================

The four-state start on the netlists fails in the same way on release 1.0's netlists (``doc/checks.rst``, Checks of the ECO). ``scan_out`` is unknown until the chains are shifted, and the AXI slave's reset-less address register reaches the register block's ``done`` flip-flop through reconvergent gates, so ``done``, ``acknowledge`` and the AXI responses turn unknown after reset. The netlists are proven equal to the RTL by sign-off, and its netlist runs from random start states pass.

The clock ECO of release 1.0 and the capture gate move ``clk_core``'s skew across the block from 85.5 ps (``record-01``) to 93 ps, because the ICGx5 clones come about 15 ps later than the BUFx6f leaves they stand in for. The flat hold of the shift mode falls from +7.8 to +4.4 ps at FF, from ``scan_in[64]`` to ``u_ingress.beat_data[312]``, a capture register whose clock is now later. Both stay within their limits.

After the run, the SRAMs' clock leads were written on the same build (``make build/bsf_top_eco/reports/clock_leads_SS.rpt`` and ``_FF.rpt``, :doc:`../doc/integration`, SRAMs and register files), and ``make views-eco`` built the ECO's hand-off views there from commit faa8251, which adds that target and changes the ECO's finish stamp only.

Not run or not measured: DRC on the windows of the die that sign-off did not draw (840 of 1,050), the ECO's own checks at the lane level (the lane is release 1.0's), and a four-state start on the netlists that does not carry the gate-level pessimism above.
