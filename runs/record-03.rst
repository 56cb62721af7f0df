record-03: the run of record of release 1.1
===========================================

One ``make signoff FLOW_THREADS=8`` from a clean checkout of commit 92967be, with an empty ``build/``, rebuilt the lane and release 1.0's top from their sources, ran the whole sign-off of each (``--record``) and the lane's own checks, then built the ECO of release 1.1 on the released top (the capture gate and the known start), ran its whole sign-off (``--record``) and the top's own checks on its layout. It ran from 03:55 to 06:02 and ended with ``make signoff: 5 steps passed``. The lane's and release 1.0's top's layouts are byte for byte those of ``record-01`` and ``record-02`` (the same ``final.def``), and the ECO's ``final.def`` is that of run ``eco-09`` (``runs/eco-05.rst``).

All three sign-offs pass:

::

    SIGNOFF PASS bsf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bsf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the ECO's report (``build/signoff/bsf_top_eco_full/report.json``):

::

    frozen     ports, pins, pin_order, outline, placement: 0 changes; listed: 0 except names that match no change
    goals      cells_added = 193, cells_removed = 46, cells_moved = 0, cells_resized = 0
    equiv      6 of 6 items passed (against the patched RTL's netlist)
    exceptions 3 of 3 items passed (constraints/bsf_top_eco_func.sdc, 15 exceptions)
    mutants    86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20 caught
    survivors  3 (u_regs.start), 7 (test enable of u_ingress.u_capture_gate), 8 (u_clock_reset.cfg_reset_open),
               30 (u_tile_buffer4.read_bank)
    drop/VDD   1.2807 % (at most 2.5), 8.96 mV at u_cal_store7.u_regfile1.u_regfile (408.694, 95.928)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

The worst clone of the capture gate has +24.3 ps of setup at SS on its enable from ``in_valid`` (``u_icg_10``), +139.2 ps at TT, where it is the top's worst path, and +201.4 ps at FF. Its hold is +132.5 ps at FF. The configuration reset from ``cfg_start[1]`` to the slave's state registers has +27.4 ps at SS and +433.8 ps at FF.

============================  ===================  ===================  ===================
figure                        bsf_lane             bsf_top, 1.0         bsf_top, 1.1 (ECO)
============================  ===================  ===================  ===================
setup slack, SS, functional   +73.2 ps             +17.3 ps             +17.4 ps
setup slack, TT and FF        +220.2 and +251.6    +134.7 and +191.2    +139.2 and +196.9
hold slack, FF, both modes    +13.3 ps             +7.8 ps              +7.8 ps
hold slack, SS and TT         +40.4 and +23.9      +24.9 and +17.2      +30.7 and +17.2
shift setup slack, SS         +4,508.8 ps          +3,930.4 ps          +3,948.8 ps
static drop                   0.046%               1.28% (VDD)          1.28% (VDD)
power at TT, workload         1.31 mW              133.2 mW             131.5 mW
cells placed, at synthesis    20,944, 18,736       36,868, 16,308       37,015, 16,184
standard-cell area            3,239.3 um2          4,640.8 um2          4,667.2 um2
wire length                   86,627 um            580,471 um           583,625 um
router violations, DRC        0, 0                 0, 0                 0, 0
line and branch coverage      100%, 100%           100%, 99.4%          100%, 99.4%
mutants caught, control       100%, 100%           90%, 100%            86.7%, 100%
============================  ===================  ===================  ===================

The lane's and release 1.0's top's figures are those of ``record-02``, whose layouts these are; ``runs/signoff.csv`` changed only in the ECO's rows.

The project's own checks, from the same clone:

==============  ========================================  ============================================
check           bsf_lane                                  bsf_top, release 1.1 (``make checks-eco``)
==============  ========================================  ============================================
capture gate    not run (the gate is the top's)           PASS, no edge with the enable low (3 edges
                                                          in ``idle``, 10,550 in ``gaps``)
scan shift      8 of 8 chains, 561 to 562 flip-flops      72 of 72 chains, 561 to 588 flip-flops
four-state      not run                                   PASS on the patched RTL and on the final
start                                                     netlists
hold fix        2.74% (1,142 cells, limit 8%)             5.99% (3,770 cells, limit 10%)
idle power      1.4% (0.146 of 10.721 mW)                 block 3.6% (4.016 of 110.246 mW), own logic
                                                          11.4% (2.847 of 24.925 mW)
against 1.0     same lane                                 PASS, lane 1.36%, block 3.64% against
                                                          5.25%, own logic 11.42% against 18.37%
SLVT share      0%                                        0%, and 0% of the block's 204,567 cells
clock trees     clk_core 190 ps, skew 21 ps; clk_tx 102   clk_core 546 ps at lane flip-flops, skew
                ps, skew 13 ps                            93 ps; clk_cfg 561 ps; clk_tx 195 ps, skew
                                                          29 ps (all at SS)
flat timing     not run (sign-off times the lane flat)    setup +5.4 ps (func SS), hold +4.3 ps (shift
                                                          FF), 6 of 6 sessions
latency bound   PASS, limit 40 cycles                     the same RTL assertions
shift capture   4,491 pins proven                         40,624 pins proven
==============  ========================================  ============================================

After the run, the SRAMs' clock leads were written on the same build (``make build/bsf_top_eco/reports/clock_leads_SS.rpt`` and ``_FF.rpt``); their figures are those of ``record-02`` (:doc:`../doc/integration`, SRAMs and register files). ``make views-eco`` then built release 1.1's hand-off views on the same build (``build/handoff/bsf_top_eco/``, with ``MANIFEST.txt``); each mode's constraints, read alone with the views at SS, TT and FF, gave no fault.

Not run or not measured: DRC on the windows of the die that sign-off did not draw (840 of 1,050), the ECO's own checks at the lane level (the lane is release 1.0's), and a test on the RTL that sees ``cfg_started`` left always set (only the four-state start on the netlists does, :doc:`../doc/eco`, Tests; ``runs/mutants.rst``).
