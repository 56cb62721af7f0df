signoff-top-01: the whole sign-off of the top of run top-14
===========================================================

The whole sign-off ran on a copy of the layout of run ``top-14`` (``signoff run signoff/bsf_top.toml -D top=build/snap_top14 -j 4``, 59 minutes, the lane of ``signoff-lane-06`` under it), while the flow went on to ``top-15``. The verdict is FAIL, but all except four of its failures are rows of ``signoff/pending`` under which nothing failed any more, which sign-off asks to remove:

::

    PASS  bench        24 of 24 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  mutants      4 of 4 items passed, 3526 s
    OPEN  lvs          6 of 7 items passed, 376 s
            fail shorts: 1 shorts: VDD to VSS to _00982_ to _01897_
    OPEN  slack        33 of 36 items passed, 610 s
            fail setup/func/SS: -0.048387 ns (at least 0), in_data[304] to u_ingress.beat_data[304]$_DFFE_PP_/D; 4 of 14350 endpoints miss
            fail hold/shift/SS: -0.011371 ns (at least 0), axi_wdata[5] to u_axi_slave.request_data[5]$_DFFE_PP_/D; 9 of 14398 endpoints miss
    OPEN  routing      4 of 10 items passed, 1987 s
            fail rules/Metal_Spacing/M4: 770 ...; rules/Short/M4: 803 ...; shorts: 251 shorts: VDD to _02730_ on M4 at 86.412 81.756 um ...
    FAIL  drc          3 of 4 items passed, 3547 s
            fail pending/*: nothing fails under the pending row bsf_top:drc: remove the row
            note: the deck ran on 210 of the die's 1050 windows; --seed draws others
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bsf_top: run once with --record, and commit it
    SIGNOFF FAIL bsf_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement,
      macros, grid, antenna, power, ir, drc, corners, parasitics, clocks, electrical, levels; open: routing, lvs, slack, record

The RTL, structure, equivalence, crossings, placement, macros, grid, power, drop, DRC, corners, parasitics, clocks, electrical, gate-level simulation and levels checks failed only on their stale pending rows. The routing markers and the LVS short all lie on M4 at the pin edges of the register files (x = 86.4 to 86.6 um and 184.5 um and their mirrors): the flow routes with the copy of the register file's view whose supply stripes start 0.3 um in, and sign-off reads the kit's view (see the floorplan document, macro outlines). The slack misses were closed in ``top-15`` and ``top-16`` (``top-06.rst``), whose whole run is ``signoff-top-02``.

=============================  ==============
figure                         value
=============================  ==============
setup slack, SS                −48.4 ps
hold slack, shift mode, SS     −11.4 ps
power at TT, workload          133.2 mW
standard-cell area             4,669.7 um2
cells at synthesis             16,366
wire length                    582,130 um
=============================  ==============
