signoff-top-02: the whole sign-off of the top of run top-16
===========================================================

The whole sign-off ran twice on a copy of the layout of run ``top-16`` (flow of commit df265d6, the lane of ``signoff-lane-06`` under it), with ``signoff run signoff/bsf_top.toml -D top=build/snap_top16 -j 4``; the copy is byte for byte the layout that ``make top-gds`` rebuilt from the committed flow.

The first run (``--record``, 62 minutes) wrote the top's figures to ``runs/signoff.csv``. Its verdict was FAIL only because the pending list still held rows from before the rebuild, under which nothing failed any more; its real misses were the routing and LVS faults at the register files' pin edges:

::

    PASS  bench        24 of 24 items passed, 778 s
    PASS  mutants      4 of 4 items passed, 3699 s
    OPEN  lvs          6 of 7 items passed, 503 s
            fail shorts: 1 shorts: VDD to VSS to _00982_ to _01897_
    OPEN  routing      4 of 10 items passed, 1834 s
            fail rules/Corner_Spacing/M4: 117; rules/Lef58EolKeepOut/M4: 177; rules/Lef58SpacingEndOfLine/M4: 326;
            rules/Metal_Spacing/M4: 770; rules/Short/M4: 803; shorts: 251
    FAIL  slack, electrical, drc, ir, power, gatesim, equiv, rtl, crossings, ...: only
            "nothing fails under the pending row ...: remove the row"
    SIGNOFF FAIL bsf_top (not signed off): 10 passed; ... open: routing, lvs

Every one of the 2,193 routing markers lies within 0.6 um of a register file's pin edge, and so does the short: the flow routes with the copy of the register file's view whose M4 supply stripes start 0.3 um in, and sign-off reads the kit's view, whose stripes start 24 nm from the pins (see the floorplan document, macro outlines).

The second run, with the pending list cut down to those two rows and the own checks that miss, is the run of record:

It took 64 minutes. Every check passed but routing and LVS, which are open on their pending rows (antenna is not applicable, since the kit has no antenna rules):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    6 of 6 items passed, 116 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  placement    4 of 4 items passed, 265 s
    PASS  bench        24 of 24 items passed, 443 s
    OPEN  lvs          6 of 7 items passed, 448 s
    PASS  power        11 of 11 items passed, 553 s
    PASS  coverage     3 of 3 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 695 s
    PASS  electrical   19 of 19 items passed, 695 s
    PASS  slack        36 of 36 items passed, 696 s
    PASS  corners      11 of 11 items passed, 696 s
    PASS  grid         7 of 7 items passed, 716 s
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  clocks       13 of 13 items passed, 1461 s
    PASS  constrained  19 of 19 items passed, 1461 s
    PASS  exceptions   3 of 3 items passed, 1461 s
    PASS  sdc          29 of 29 items passed, 1462 s
    PASS  macros       15 of 15 items passed, 1529 s
    OPEN  routing      4 of 10 items passed, 2209 s
    PASS  gatesim      24 of 24 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 3816 s
    PASS  mutants      4 of 4 items passed, 3852 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN bsf_top (not signed off): 28 passed; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults

=============================  ==============
figure                         value
=============================  ==============
setup slack, SS, functional    +4.0 ps
setup slack, TT and FF         +126.1 and +195.4 ps
hold slack, FF, functional     +11.9 ps
hold slack, shift mode         +22.9 SS, +26.0 TT, +11.9 FF ps
static drop                    8.97 mV, 1.28%
power at TT, workload          133.2 mW
placed cells                   37,444
standard-cell area             4,676.9 um2
utilization with the macros    64.7%
cells at synthesis             16,366
wire length                    580,730 um
router violations, own DRC     2,193 (sign-off's routing check, all at the register files), 0 (the router's)
DRC                            0 judged faults on 210 of the 1,050 windows
line and branch coverage       100% and 99.4%
mutants caught                 86.7% (26 of 30), control 100%
=============================  ==============

The DRC sample is sign-off's: it ran the kit's deck on 210 of the die's windows of 10 um, and 192,766 markers in the 15 rules that stock blocks break too are counted, not judged. The mutant survivors are those of ``mutants.rst``.
