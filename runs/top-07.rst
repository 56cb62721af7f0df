top-17 to top-22: the kit's register-file view, the shift-mode D-pin rule and clk_core balanced on the extracted wires
======================================================================================================================

The top was rebuilt on the frozen RTL (commit ec8c741) and on the lane rebuilt with the D-pin rule of its shift constraints (lane setup +69.0 ps at SS, hold +13.8 ps at FF, hold cells 2.74%). Eight threads a run, about 4 minutes from the floorplan to GDS. Setup and hold are the flow's own final figures (``build/bsf_top/reports/final_figures.txt``); the skew is the clock check's (``make check-clocks-top``, latest late arrival against earliest early arrival, no derates).

=======  ================================================  ==========  ==========  ===========  =========================
run      change                                            setup SS    hold FF     skew SS      found
                                                           (ps)        (ps)        (ps)
=======  ================================================  ==========  ==========  ===========  =========================
top-17   kit's register-file view, M5 off the macros'      −4.6        +9.3        --           router 0 violations;
         pin edges; D-pin rule in shift; one clk_core                                           ingress captured 110 ps
         leaf into the root mux; leaf balance moved                                             ahead of the reference
         ahead of the SRAM clock pins
top-18   leaf balance back after the SRAM clock pins;      +7.5        +13.1       --           gate means 546 to 610
         root gates balanced at the tree and on the                                             routed, the global-route
         global routes                                                                          move overshot by 50 ps
top-19   gates balanced on the extracted wires (ECO)       +14.9       +12.6       133.9        lane 4 early with its
                                                                                                gate; routing, LVS,
                                                                                                slack, clocks and
                                                                                                exceptions pass
top-20   lanes' clock pins balanced to their tile buffers  +16.6       +11.7       109.6        single leaves 45 ps late
         first, gates by the lane-weighted time                                                 or early
top-21   register leaves balanced on the extracted wires   +6.1        +5.8        85.5         clock and flat checks pass
top-22   functional hold below 8 ps repaired after the     +6.1        +9.0        85.5         carried to the run of
         clock ECO                                                                              record
=======  ================================================  ==========  ==========  ===========  =========================

What each run found, and why the next one changed what it did:

- ``top-17``: the top reads the kit's own view of ``fakeregfile_128x64``, and the floorplan blocks M5 over the first 0.1 um of every SRAM and register file. Routing against the kit's view had left about 2,200 violations at the register files' pin edges in ``top-02``. A test route of one register file alone, with 210 nets to buffers around it, showed the cause: the router dropped vias from M5 onto the pins, whose M4 enclosure (46 nm long) and area patch reached the supply stripe 24 nm away (313 markers: 184 spacing, 78 shorts, 51 end-of-line keep-out, on every pin within 48 nm of a stripe, none on the others). With M5 blocked over the pin strip the router reaches every pin along its own M4 track, and the test route and the whole top routed with no violation. The pins already lie on the top's M4 tracks. In the same run the shift constraints cut the hold check to the D pins of the scan flops, and the root mux took both its clk_core inputs from one leaf buffer. Moving the leaf balance ahead of the SRAM clock pins was a mistake: hanging the SRAM buffers on the tile buffers' subtrees afterwards made them later, so the ingress registers were captured about 110 ps ahead of the register that the input budgets count from.
- ``top-18``: the leaf balance went back after the SRAM clock pins, and the root gates were balanced at the tree stage and again on the global routes. On the global routes the gates' register means read 588 to 624 ps, but the routed design gave 546 to 610 ps: a gate moved on the global routes' estimate overshot by 50 ps. Neither estimate was close enough to balance on.
- ``top-19``: the gates are balanced in a first ECO session on the extracted wires, where the figures hold (554 to 608 ps before, 554 to 581 ps after). Sign-off's routing and LVS checks pass on the kit's view (``signoff run ... --only routing,lvs,slack,clocks,exceptions``: routing 6 of 7 and LVS 7 of 8 items, the others the pending rows that no longer fail), and so do slack (setup +21.7 ps at SS, hold +11.2 ps at FF), clocks and exceptions, which passes the D-pin rule and asks for its proof (the shift capture check). The flat check passed at every corner in both modes. The clock check read 133.9 ps of skew: lane 4's flip-flops had moved 43 ps earlier with their gate, because the gate's registers are mostly the lane's, and the tile buffer's registers in that subtree lagged the lane's pin by 221 ps against a median of 192 ps.
- ``top-20``: a lane's clock pin gets a delay cell where its tile buffer's registers lag it by more than the median lead (lanes 4 and 5), and a gate is then timed by its lane's pin plus that lead. The lanes' flip-flops came within 61 ps of each other, and the skew fell to 109.6 ps, between a tile buffer 7 leaf behind a delay cell of the tree stage (584 ps) and an early tile buffer 4 leaf in the west strip (475 ps).
- ``top-21``: leaves more than 15 ps off the gates' median gain delay cells, or lose the tree stage's (40 added, 23 taken out), which brought the leaves from 532 to 613 ps to 542 to 592 ps. The clock check passed at 85.5 ps and the flat check at +6.1 ps setup and +5.8 ps hold. The moved leaves cost 6 ps of functional hold at FF, which no later session repaired.
- ``top-22``: the ECO's last session repairs functional hold below the route's margin of 8 ps; hold at FF came back to +9.0 ps.

Not run on these layouts: the whole sign-off (it runs on the run of record), the bench and mutant checks, DRC and IR.
