metal-01: the metal-only change of release 1.3, worked out on release 1.2's build
=================================================================================

The change was worked out on a copy of the build of ``record-04``, whose release 1.2 top has the checksums of that run. Each try below wired the spares, routed the touched nets and read the result back with the sessions of ``flow/bsf_top_metal/`` as they stood then. The slacks are the layout tool's, on its placement estimate after the spares were wired or on its extraction after routing, at SS without sign-off's derates. On the same estimate and extraction release 1.2 has +5.4 ps on its worst path, which sign-off gives +17.4 ps.

Read-back on the register's worst input
---------------------------------------

The first patch ORed the read term into ``u_regs.done_data[0]``'s D pin with an AO32 of cluster c18, 19 um from the register. On the placement estimate that path went from about +10 ps to -72.1 ps, and the new register's data path had +31.4 ps. A NAND2 of c18 in place of the inverter before the AO221's ``C`` input, the path's last gates, left it at -49.8 ps after routing, against +49.4 ps on release 1.2's extraction: 99 ps for a detour of 20 um each way. The new register, then in cluster c14, took its data bit from the last buffer of ``request_data[0]``'s chain, 1,354 ps after the clock, and missed by 23.9 ps.

The patch of record therefore ORs the read term into both inputs of the AO221's first product, whose slacks are 396 and 703 ps, and puts the register and its write logic in c18, 8 um from a buffer of the same chain that switches about 56 ps earlier. Its worst new path is the register's data path at +15.6 ps, and the design's worst path is release 1.2's, at +5.4 ps.

A net chosen by simulation
--------------------------

The nets of the patch were first chosen by simulating release 1.2's netlist from random register states and comparing each net's values with the wanted function. The core reset so taken was the output of an OA21 that equals the reset in nearly every state, and sign-off's equivalence check failed the new register's next state. In that try the register had been renamed after the RTL's (``u_regs.capture_free$_DFFE_PP_``), which sign-off's frozen table counted as one cell removed and one added. With a reset net traced through buffers and inverters to the synchronizer and ``scan_mode``, the proof pairs the spare flip-flop with the RTL's register by its next state, so the instance keeps its spare name. The monitor of ``check-capture-free-netlist`` also failed that netlist: with the bit set, most clone edges did not pass.

Masks
-----

The touched nets were first routed anew, their old wires removed. Those wires took shapes of M6 with them, so eleven masks differed from release 1.2's (M1 to M6 and V1 to V5, ``scripts/metal/masks.py``). In the patch of record every net that the patch reads has its wires on M5 or lower, but for the read data's first input, which reached M6 and now only loses its pin, since the new NAND2 takes the register's own ``QN`` in its place. The touched nets keep their wires and the router mends them where their pins changed, and new wires keep to M1 to M5. Nine masks then differ (M1 to M5, V1 to V4).

On this build a whole sign-off of the try whose touched nets were routed anew gave ``SIGNOFF PASS`` (30 checks), with ``cells_added``, ``removed``, ``moved`` and ``resized`` all 0. The layout of record was built twice here, with four and with eight layout threads, to the same ``final.def``.

A first make signoff
--------------------

A ``make signoff FLOW_THREADS=8`` of commit d5c672e on a clean checkout, with an empty ``build/``, rebuilt releases 1.0 to 1.2, made release 1.3 to the same ``final.def``, ``final.v`` and ``final.gds`` as above and gave ``SIGNOFF PASS`` for release 1.2's lane (28 passed) and release 1.3's top (30 passed). Its own checks of the top then ran with an empty check folder: ``METAL_CHECKS_DIR`` was defined in a make include read after the settings that name it, so the checks wrote at the root of the file system, and the comparison of the idle power would have read its input from ``build/metal_checks``. The run was stopped there. Commit e9ab2e5 defines the folder first, runs the top's own checks three at a time, and runs the lane's sign-off and checks beside the top's releases. That run, ``record-05``, is the run of record.
