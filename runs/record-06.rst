record-06: the run of record of release 1.4
===========================================

One ``make signoff FLOW_THREADS=8`` from a clean checkout of commit 9022d1b, with an empty ``build/``, laid out the lane and the top from their sources, ran the top's ECO stage, added the spares to both levels, ran the whole sign-off of both levels (``--record``) and every own check of both levels on their layouts with the bad cases. It ran from 18:11 to 19:06 and ended with ``make signoff: 8 steps passed``. Once the lane was built, the lane's sign-off and checks ran beside the top's layout, and the top's checks ran three at a time (``build/signoff_logs/`` holds each step's log):

::

    18:11:14 eco-sources: exit 0
    18:12:02 spares-lane: exit 0
    18:16:05 spares-top: exit 0
    18:20:20 spares-lane-signoff: exit 0
    18:25:53 checks-lane-release: exit 0
    18:50:43 spares-top-signoff: exit 0
    19:05:22 checks-top-release: exit 0
    19:05:59 checks-release-bad: exit 0

Both sign-offs pass:

::

    SIGNOFF PASS bsf_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsf_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the top's report (``build/signoff/bsf_top_spares_full/report.json``):

::

    frozen     ports, pins, pin_order, outline, placement: 0 changes (against the top after its ECO stage)
    goals      cells_added = 704 (the spares and ties), removed, moved, resized = 0, nets_rerouted = 210
    bench      24 of 24 items, gatesim 24 of 24; the starve run goes on with the enable test
    coverage   lines 100 %, branches 99.38 %
    mutants    90 % (at least 70), 27 of 30 caught; control 100 %, 20 of 20 caught; survivors 4, 9, 30
    drop/VDD   1.28 % (at most 2.5)
    drc        the deck ran on 210 of the die's 1050 windows; 0 judged faults

The lane's: setup +103.4 ps at SS, hold +9.6 ps at FF, IR drop 0.041%, mutants 30 of 30, coverage 100% and 100%, cells added 504, nets routed again 144.

The checksums of the layouts (``make release-sums``, run on the record's build after it):

::

    26f94a9e474d23cd7583b05af7603b56  bsf_lane_spares/final.def
    ad6460972ea012dd8552164e5df2f92d  bsf_lane_spares/final.v
    e30eff32a7e90dae643cfef59aed67ec  bsf_lane_spares/final.gds
    68d7da5aa5f0415cb6e915018f66aae1  bsf_top_spares/final.def
    2e513753f546d71d0681d9627bc7d278  bsf_top_spares/final.v
    fe35ff91745ad66331080af7bfefaaeb  bsf_top_spares/final.gds

The run before it, ``make signoff`` of commit 30dac1f (``ror-14`` below), gave the same layouts (the same ``final.def`` of both levels) and the same figures but the top's mutant draw, which caught 26 of 30 with draw 8 alive (``runs/mutants.rst``). Commit 9022d1b added the test step that catches it and changes nothing else that the build reads. ``make views-spares`` was run on that run's build afterwards: the hand-off views of release 1.4 under ``build/handoff/release_1.4/``, with each mode's constraints read alone at SS, TT and FF, 0 faults in each of the twelve reports.

Timing, release 1.3 against 1.4
-------------------------------

Release 1.3's slack is that of ``record-05``, whose lane was release 1.2's (``record-04``). Sign-off's figures, in ps:

==============================  ==========  ==========  ==========  ==========
slack (ps)                      lane 1.3    lane 1.4    top 1.3     top 1.4
==============================  ==========  ==========  ==========  ==========
setup, functional, SS           +73.2       +103.4      +17.3       +9.7
setup, functional, TT                       +235.3      +139.2      +135.1
setup, functional, FF                       +262.1      +197.0      +184.8
setup, shift, SS                            +4,515.6    +3,948.8    +4,108.0
hold, functional, SS                        +36.3       +30.9       +13.4
hold, functional, TT                        +19.3       +17.1       +14.1
hold, functional, FF            +13.3       +9.6        +7.8        +3.9
==============================  ==========  ==========  ==========  ==========

The top's worst setup path at SS is now the calibration write's decode into lane 0's root clock gate enable (:doc:`../doc/floorplan`, Worst setup path).

Own checks
----------

Every own check passed: the lane's eleven and the FIFO reset check, the top's sixteen, and five bad cases. Figures:

========================================  ======================================================
check                                     result
========================================  ======================================================
spares, lane and top                      432 and 608 spares in 24 and 32 clusters, 1.96% and
                                          1.97%, farthest register 19.76 um (reach 25 um) and
                                          48.55 um (reach 50 um)
scan shift                                8 chains of 561 to 562 in the lane, 72 of 561 to 590
hold fix                                  lane 2.79%, top 5.08%
idle power, bit clear                     lane 1.3%, block 3.6%, top's own logic 11.4%
idle power, ``CAPTURE_FREE`` set          block 5.3%, top's own logic 18.4% (stated)
clock trees                               clk_core 542 ps, skew 90 ps; clk_cfg 539 ps; clk_tx
                                          188 ps, skew 26 ps
flat timing                               setup +6.2 ps, hold +5.4 ps
four-state start                          passes on the RTL and the final netlists
capture gate and ``CLOCK_CTRL``           62 gates, no edge with the bit clear and the enable low,
                                          every edge with the bit set
enable test, FIFO reset check             pass; release 1.3's ingress fails every step, its FIFO
                                          sends a stale word at 20 of 480 trials
========================================  ======================================================

Not checked
-----------

The DRC deck ran on 210 of the top's 1,050 windows and 36 of the lane's 63, as sign-off draws them. The FIFO reset check models the skew of the request's and the pointer's paths but not metastability, and gives every pointer bit the same delay. No netlist with release 1.3's ingress or FIFO was built, so the bad cases of both tests run on the RTL. Release 1.3's layouts were not rebuilt for this record, and its figures are those of ``record-05``.

How the layouts were reached
----------------------------

Release 1.4 mends the ingress's lane enables and the transmit FIFO's reset (:doc:`../doc/design_review`, D1 and D2). Both levels were laid out anew from the mended RTL, with ``CLOCK_CTRL``'s register in ``rtl/`` and the top's ECO stage and spares as before. The runs below led to the layout of record. Each was a ``make spares`` on a development build, or a ``make signoff`` on a clean checkout, and the figures are the layout tool's at the ECO stage's end unless sign-off is named.

===========  =========================================  ========  =======  ==================================================
run          what changed                               setup SS  hold FF  result
===========  =========================================  ========  =======  ==================================================
mend-01      both mends, ``CLOCK_CTRL`` in ``rtl/``,    -137.8    +8.5     ``cfg_start[1]`` through the request's gate and
             ``cfg_start`` added by the ECO stage                          its long buffered wire to the slave's state, one
                                                                           core period (D3)
mend-02      ``cfg_start`` and its gates in ``rtl/``    +3.6      +6.8     sign-off slack passes, electrical fails: seven
                                                                           pins of the capture gate's test enable over the
                                                                           slew limit, 0.47 ns (D4)
mend-03      the test enable's cone at its strongest    +4.0      +5.7     sign-off slack, electrical and clocks pass
             sizes, a hub buffer amid the clones
ror-12       ``make signoff`` of 85d244c                +4.0      +5.7     the lane's crossings fail: the FIFO's reset
                                                                           acknowledge has no entry, and the link reset's
                                                                           first stage feeds a lockup latch. Stopped.
ror-13       ``make signoff`` of 8beb6b7: the entry,    -19.7     +5.4     the lane passes. The top's capture gate enable
             first stages kept off lockup latches                          misses: the cone's OR drives the eight group
                                                                           buffers itself (117 ps). Stopped in the top's
                                                                           sign-off.
mend-04      a hub buffer for the enable's groups too   +6.2      +5.4     sign-off slack and electrical pass
ror-14       ``make signoff`` of 30dac1f                +6.2      +5.4     every step passes; the top's mutant draw leaves
                                                                           draw 8 alive (``runs/mutants.rst``)
record-06    ``make signoff`` of 9022d1b, the enable    +6.2      +5.4     the run of record, below
             test's step for draw 8
===========  =========================================  ========  =======  ==================================================

In ``mend-01`` the start session of the ECO stage added ``cfg_start`` to the routed top, as it had to release 1.0's. On release 1.0's layout the path from ``cfg_start[1]`` to the slave's state had +27.4 ps. On the new layout the request's wire to the register block had been routed and buffered against a ``clk_cfg`` period, since the request's own register is on ``clk_cfg``, and the gate added at its source left one core period for the whole of it. With ``cfg_start`` in ``rtl/`` the layout's own synthesis and repair time the path from the start (+144.7 ps at SS on ``clk_cfg`` in the layout of record).

From ``ror-13`` on, the stitcher also keeps a synchronizer's first stage off a lockup latch. That changed the lane's chain order and so its timing views, and the top was laid out again on them. Its capture gate clones then took their clock at 409 to 442 ps at SS, earlier than on ``mend-03``'s layout, and the enable missed by 19.7 ps until the hub buffer of ``mend-04``.
