Runs
====

Each run of the lane's or the top's flow that decided something. Setup slack is at SS and hold slack at FF, with the constraints' uncertainty and 5% derates, in ps. Hold is not judged before the clock trees.

==========  ==============  ======  =====  =======  ========  =====  ==========  ==============================================
run         stage reached   WNS     TNS    hold     overflow  DRC    area um2    decided
==========  ==============  ======  =====  =======  ========  =====  ==========  ==============================================
lane-01     synth           -64.3   -3143  --       --        --     2,723.2     the outline (``lane-01.rst``)
lane-02     place           +51.2   0      --       not kept  --     3,147.5     constraints after the scan swap (``lane-02.rst``)
ci-lane-01  globalplace     --      --     --       not kept  --     --          equivalence in mode replace (``ci-lane-01.rst``)
ci-lane-02  globalplace     --      --     --       not kept   --     --          supply connection of scan cells (``ci-lane-02.rst``)
lane-03     place           +43.6   0      --       not kept   --     3,132.6     scan enable tree kept (``lane-03.rst``)
lane-04     place           +40.6   0      --       0.0999    --     3,129.9     M5 strap pitch of 2.16 um (``lane-04.rst``)
lane-05     cts             +31.1   0      -55.2    0.0999    --     3,167.3     clock tree settings (``lane-05.rst``)
lane-06     cts             +31.3   0      +15.0    0.0999    --     3,240.5     hold repair in both modes (``lane-06.rst``)
lane-07     route           --      --     --       0         138    3,255.6     M5 straps end at the core (``lane-07.rst``)
lane-08     final           +31.0   0      +13.1    0         0      3,229.9     the finished lane (``lane-08.rst``)
signoff-01  sign-off        +59.6   0      +13.7    --        --     3,255.6     net names, port buffers (``signoff-lane-01.rst``)
lane-09     final           +69.2   0      +13.8    0         0      3,240.2     the lane signed off next (``lane-09.rst``)
signoff-02  sign-off        +73.3   0      +13.6    --        0      3,240.2     stale pending rows, top's assertion (``signoff-lane-02.rst``)
signoff-03  sign-off        +73.3   0      +13.6    --        0      3,240.2     the recorded figures (``signoff-lane-03.rst``)
signoff-04  sign-off        --      --     --       --        --     --          workload checks pass (``signoff-lane-04.rst``)
signoff-05  sign-off        +73.3   0      +13.6    --        0      3,240.2     SIGNOFF PASS of the lane (``signoff-lane-05.rst``)
top-01      cts             -53.8   -206   +10.9    --        --     4,120.1     the clock structure (``top-01.rst``)
top-02      route           --      --     --       not kept  2,976  --          pins on tracks, register file view (``top-02.rst``)
top-03      final           -15.1   -46    -480.3   30        0      5,277.5     the first whole sign-off (``top-03.rst``)
top-04      final           -35.8   -226   -1.4     not kept  0      not kept    divider data delayed, chains in tree order (``top-04.rst``)
top-05      final           -58.9   -2238  +17.1    29        0      4,888.1     input buffers, the divider's rule in the chains (``top-05.rst``)
top-06      final           -73.6   -1303  +14.7    35        0      4,938.4     shift hold without delay cells, dropped (``top-05.rst``)
top-07      final           -34.4   -706   +15.3    17        0      4,868.0     skew held to 40 ps (``top-05.rst``)
top-08      final           -60.3   -1206  +12.3    17        0      4,959.9     shift hold kept at routing, the top handed on (``top-05.rst``)
signoff-06  sign-off        +73.3   0      +13.6    --        0      3,240.2     the lane rebuilt, SIGNOFF PASS again (``signoff-lane-06.rst``)
top-09      final           +0.6    0      +6.9     not kept  0      4,713.7     the frozen RTL; clk_scan buffered as data (``top-06.rst``)
top-10      final           -5.8    --     +12.1    not kept  0      not kept    clk_scan and port buffers kept (``top-06.rst``)
top-11      final           -10.1   --     +12.5    not kept  0      not kept    mux balance on global routes, dropped (``top-06.rst``)
top-12      final           +7.7    --     +11.8    not kept  0      not kept    every port buffer kept (``top-06.rst``)
top-13      final           -9.5    --     +10.0    not kept  0      not kept    clk_core leaves balanced (``top-06.rst``)
top-14      final           -58.2   --     +5.2     not kept  0      4,669.7     clk_scan muxes balanced at FF (``top-06.rst``)
so-top-01   sign-off        -48.4   --     -11.4    --        0      4,669.7     whole run of top-14 (``signoff-top-01.rst``)
top-15      final           -23.1   --     +6.8     not kept  0      4,676.5     ECO of hold cells and shift hold (``top-06.rst``)
top-16      final           -3.9    --     +7.0     not kept  0      4,676.9     ECO sizing, the top handed on (``top-06.rst``)
top-17      final           -4.6    --     +9.3     not kept  0      not kept    kit's register-file view, M5 off pin edges (``top-07.rst``)
top-18      final           +7.5    --     +13.1    not kept  0      not kept    gates balanced on estimates, dropped (``top-07.rst``)
top-19      final           +14.9   --     +12.6    not kept  0      not kept    gates balanced on extracted wires (``top-07.rst``)
top-20      final           +16.6   --     +11.7    not kept  0      not kept    lanes' clock pins balanced (``top-07.rst``)
top-21      final           +6.1    --     +5.8     not kept  0      not kept    register leaves balanced (``top-07.rst``)
top-22      final           +6.1    --     +9.0     not kept  0      not kept    functional hold after the clock ECO (``top-07.rst``)
record-01   sign-off        +73.2   0      +13.3    --        0      3,239.3     run of record, lane: SIGNOFF PASS (``record-01.rst``)
record-01   sign-off        +17.3   0      +7.8     --        0      4,640.8     run of record, top: SIGNOFF PASS (``record-01.rst``)
eco-01      ECO, cones      -191.3  -8139  +2.9     --        0      not kept    clones at the leaves, enable from the west edge (``eco-01.rst``)
eco-03      ECO, final      +6.1    0      +8.9     --        0      4,654.2     enable amid the clones, hold on missed ends only (``eco-01.rst``)
so-eco-03   sign-off        +17.5   0      +7.8     --        0      4,654.2     whole ECO sign-off: test enable slew over 250 ps (``eco-01.rst``)
eco-04      ECO, final      +5.4    0      +8.9     --        0      not kept    test enable buffered at its pin and amid the clones (``eco-01.rst``)
record-02   sign-off        +73.2   0      +13.3    --        0      3,239.3     run of record, lane: SIGNOFF PASS (``record-02.rst``)
record-02   sign-off        +17.3   0      +7.8     --        0      4,640.8     run of record, release 1.0's top: SIGNOFF PASS (``record-02.rst``)
record-02   sign-off        +17.4   0      +7.8     --        0      4,654.6     run of record, ECO: SIGNOFF PASS (``record-02.rst``)
eco-05      ECO, start      -310.8  -2990  -29.4    --        0      not kept    start held on the lane gates' enables too (``eco-05.rst``)
eco-06      ECO, final      +5.4    0      +8.9     --        0      not kept    start after one edge: four-state start fails (``eco-05.rst``)
eco-07      ECO, start      -31.6   --     -29.2    --        0      not kept    enable as one OR3 from synthesis (``eco-05.rst``)
eco-08      ECO, final      +5.4    0      +8.9     --        0      not kept    OR split, four-state start passes (``eco-05.rst``)
so-eco-08   sign-off        +17.4   0      +7.8     --        --     not kept    slew, port buffers, names, one exception (``eco-05.rst``)
eco-09      ECO, final      +5.4    0      +8.9     --        0      4,667.2     scan_en tree, gates ahead of port buffers (``eco-05.rst``)
record-03   sign-off        +73.2   0      +13.3    --        0      3,239.3     run of record, lane: SIGNOFF PASS (``record-03.rst``)
record-03   sign-off        +17.3   0      +7.8     --        0      4,640.8     run of record, release 1.0's top: SIGNOFF PASS (``record-03.rst``)
record-03   sign-off        +17.4   0      +7.8     --        0      4,667.2     run of record, ECO: SIGNOFF PASS (``record-03.rst``)
spares-01   spares, lane    +69.0   0      +13.8    --        0      not kept    432 spares in 24 clusters, 8 um apart (``spares-01.rst``)
spares-02   spares          +69.0   0      +13.8    --        0      3,303.7     lane, places half the reach apart (``spares-01.rst``)
spares-02   spares          +5.4    0      +8.9     --        0      4,760.7     top, 589 spares in 31 clusters (``spares-01.rst``)
so-spares   sign-off        +73.2   0      +13.3    --        0      3,303.7     release 1.2's lane: SIGNOFF PASS (``spares-01.rst``)
so-spares   sign-off        +17.4   0      +7.8     --        0      4,760.7     release 1.2's top: levels fails (``spares-01.rst``)
record-04   sign-off        +73.2   0      +13.3    --        0      3,303.7     run of record, release 1.2's lane: SIGNOFF PASS (``record-04.rst``)
record-04   sign-off        +17.4   0      +7.8     --        0      4,760.7     run of record, release 1.2's top: SIGNOFF PASS (``record-04.rst``)
metal-01a   metal, est.     -72.1   -135   -8.7     --        --     4,760.7     read-back on the register's D: too slow (``metal-01.rst``)
metal-01b   metal, final    -49.8   -74    +8.9     --        0      4,760.7     read-back on the worst input, far data bit (``metal-01.rst``)
so-metal    sign-off        +17.4   0      +7.8     --        0      4,760.7     nets routed anew, 11 masks: SIGNOFF PASS (``metal-01.rst``)
metal-01c   metal, final    +5.4    0      +8.9     --        0      4,760.7     wires kept, 9 masks; the layout of record (``metal-01.rst``)
metal-02    sign-off        +17.3   0      +7.8     --        0      4,760.7     make signoff of d5c672e: PASS, checks stopped (``metal-01.rst``)
record-05   sign-off        +73.2   0      +13.3    --        0      3,303.7     run of record, release 1.2's lane: SIGNOFF PASS (``record-05.rst``)
record-05   sign-off        +17.4   0      +7.8     --        0      4,760.7     run of record, release 1.3's top: SIGNOFF PASS (``record-05.rst``)
mend-01     ECO, final      -137.8  -489   +8.5     --        0      not kept    ``cfg_start`` added by the ECO stage (``record-06.rst``)
mend-02     ECO, final      +3.6    0      +6.8     --        0      not kept    ``cfg_start`` in the RTL; test enable slew (``record-06.rst``)
mend-03     ECO, final      +4.0    0      +5.7     --        0      not kept    test enable's cone sized, hub (``record-06.rst``)
ror-12      sign-off        +98.7   0      +13.0    --        0      3,278.6     lane: crossings fail, stopped (``record-06.rst``)
ror-13      ECO, final      -19.7   --     +5.4     --        0      not kept    enable groups driven by the OR (``record-06.rst``)
mend-04     ECO, final      +6.2    0      +5.4     --        0      4,891.6     enable's hub (``record-06.rst``)
ror-14      sign-off        +9.7    0      +3.9     --        0      4,891.6     top: SIGNOFF PASS, mutant draw 8 alive (``record-06.rst``)
record-06   sign-off        +103.4  0      +9.6     --        0      3,282.3     run of record, release 1.4's lane: SIGNOFF PASS (``record-06.rst``)
record-06   sign-off        +9.7    0      +3.9     --        0      4,891.6     run of record, release 1.4's top: SIGNOFF PASS (``record-06.rst``)
==========  ==============  ======  =====  =======  ========  =====  ==========  ==============================================

WNS of lane-01 is the synthesis report without its layout estimate. Overflow is that of global placement up to lane-06 and that of global routing from lane-07 on, and ``not kept`` marks a log that a later run overwrote. DRC counts the router's violations. Hold of lane-05 is at SS. Area is the placed cell area without taps. For the top, overflow counts the tracks that global routing left over before detailed routing, and area is the standard-cell area without the lanes, the SRAMs and the taps. A dash stands for a figure that the stage does not give.
