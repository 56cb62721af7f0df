record-01: the run of record
============================

Both levels were rebuilt from a clean checkout of commit f129109, with an empty ``build/``, by one ``make signoff FLOW_THREADS=8``: the lane to GDS and its views, the lane's whole sign-off (``--record``), the lane's own checks, the top to GDS, the top's whole sign-off (``--record``) and the top's own checks. It ran from 18:04 to 19:19. The top's layout is byte for byte that of run ``top-22`` (``runs/top-07.rst``), and the lane's that of its rebuild with the D-pin rule.

Both sign-offs pass:

::

    SIGNOFF PASS bsf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items of the top's report (``build/signoff/bsf_top_full/report.json``):

::

    drop/VDD   1.2807 % (at most 2.5), 8.96 mV at u_cal_store7.u_regfile1.u_regfile (408.694, 95.928)
    drop/VSS   1.1133 % (at most 2.5), 7.79 mV at u_cal_store2.u_regfile0.u_regfile (278.554, 145.632)
    mutants    90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    survivors  3 (u_regs.start), 8 (u_clock_reset.cfg_reset_open), 30 (u_tile_buffer4.read_bank)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

The top's run took 30 minutes at eight jobs. Its slowest checks were DRC (210 of the die's 1,050 windows, 1,788 s), the mutant draw (1,753 s), routing (1,225 s) and the timing groups (1,203 s). Antenna is not applicable because the kit has no antenna rules, and ``record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them.

============================  ===================  ===================
figure                        bsf_lane             bsf_top
============================  ===================  ===================
setup slack, SS, functional   +73.2 ps             +17.3 ps
setup slack, TT and FF        +220.2 and +251.6    +134.7 and +191.2
hold slack, FF, both modes    +13.3 ps             +7.8 ps
hold slack, SS and TT         +40.4 and +23.9      +24.9 and +17.2
shift setup slack, SS         +4,508.8 ps          +3,930.4 ps
static drop                   0.32 mV, 0.046%      8.97 mV, 1.28% (VDD)
power at TT, workload         1.31 mW              133.2 mW (126.5 in the
                                                   SRAM views)
cells placed, at synthesis    20,944, 18,736       36,868, 16,308
standard-cell area            3,239.3 um2          4,640.8 um2
die                           86.400 x 62.640 um   414.072 x 241.920 um
                              (5,412.1 um2)        (100,172.3 um2)
utilization                   64.4%                64.7% with the macros
wire length                   86,627 um            580,471 um
router violations, DRC        0, 0                 0, 0 (210 windows)
line and branch coverage      100%, 100%           100%, 99.4%
mutants caught, control       100%, 100%           90% (27 of 30), 100%
============================  ===================  ===================

The project's own checks, from the same clone:

==============  ========================================  ============================================
check           bsf_lane                                  bsf_top
==============  ========================================  ============================================
scan shift      8 of 8 chains, 561 to 562 flip-flops      72 of 72 chains, 561 to 587 flip-flops
hold fix        2.74% (1,142 cells, limit 8%)             5.98% (3,741 cells, limit 10%)
idle power      1.4% (0.146 of 10.721 mW)                 5.3% (5.806 of 110.553 mW), the whole block
SLVT share      0%                                        0%, and 0% of the block's 204,420 cells
clock trees     clk_core 190 ps, skew 21 ps; clk_tx 102   clk_core 546 ps at lane flip-flops, skew
                ps, skew 13 ps                            85.5 ps; clk_cfg 561 ps; clk_tx 195 ps, skew
                                                          29 ps (all at SS)
flat timing     not run (sign-off times the lane flat)    setup +6.1 ps (func SS), hold +7.8 ps (shift
                                                          FF), 6 of 6 sessions
latency bound   no assertion fails (limit 40 cycles)      --
shift capture   4,491 D pins proven                       40,622 D pins proven (flat)
==============  ========================================  ============================================

The top's own checks first ran in the run of record, where the flat timing, clock tree and shift capture checks stopped before timing anything: the generator of the lanes' exceptions refused the line of the lane's shift constraints that bounds its inputs to the D pins (``an exception names the lane's ports and its inner objects at once``). Commit 2b2d658 lets the generator leave that bound to the top, whose own constraints bound the same paths from their real startpoints, and changes nothing else. ``make checks-top`` then ran again in the same clone on the same build; the top's column above is that run.

Three earlier attempts at the run of record did not finish. The first, on commit 0941a68, was stopped when a separate sign-off run of the routed top found eight link-reset inputs timed for setup with no hold check in the shift mode (``port_hold``); commit 21e1475 bounds every path from them. The second, on commit a3a8de1, was stopped in its first minutes so that ``make signoff`` would record the sign-off figures, which sign-off's record check asks for after a change that moves them (commit d4e65eb). The third, on commit d4e65eb, stopped in the lane's idle power check: on the lane's netlist the block timing check of the testbench found 14 of 2,048 first words 1 to 10 ps past its window, because the trees move the FIFO write against the link clock's edges. Commit f129109 lets a write within 250 ps of an edge be taken on either side of it, and the planted draw-13 mutant still fails with 20 errors.

The release bars were then run on the same build, ``signoff run signoff/bsf_lane.toml --release -j 4`` once the lane's sign-off had passed and ``signoff run signoff/bsf_top.toml --release -j 8`` once the top's had. Both pass, with the record check now comparing against the figures just written:

::

    SIGNOFF PASS bsf_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` ran in the same clone after the layouts were built and wrote the hand-off of both levels under ``build/handoff``. Each mode's constraints were read alone on each level's netlist and Liberty at every corner (24 sessions, no fault), and both manifests were written. The SPEF of the three corners are one file under three names, since one set of extraction rules serves every corner.

Not run on this layout: a measurement of the SRAM clock pins' lead over their registers after the clock ECO (sign-off's hold at the macros' pins passes at every corner), and a power measurement of the top's own logic without the lanes.
