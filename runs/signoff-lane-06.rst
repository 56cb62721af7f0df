signoff-lane-06: the lane rebuilt and signed off again
======================================================

The lane was rebuilt from its sources on a new machine (``make lane-gds lane-views``, eight threads, about 4 minutes) and the whole sign-off was run on it (``make lane-signoff``, ``signoff run signoff/bsf_lane.toml -j 4``, 23 minutes while the top was being laid out). The layout has the same figures as that of ``signoff-lane-05``, and the verdict is again a pass:

::

    PASS  slack        30 of 30 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 75 s
    PASS  equiv        5 of 5 items passed, 94 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1359 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bsf_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==========
figure                      value
==========================  ==========
setup slack, SS             +73.3 ps
hold slack, FF              +13.6 ps
clock latency               179 ps
clock skew                  88 ps
port skew                   82 ps
power at TT, workload       1.31 mW
static drop                 0.046%
utilization                 64.4%
placed cells                20,953
cells at synthesis          18,736
router violations           0
==========================  ==========

The only change to the lane's scripts since ``signoff-lane-05`` is the chain report, which now names a clock domain by its port or by the mux that starts it. The top's runs ``top-09`` onwards read this lane's views.
