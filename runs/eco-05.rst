eco-05 to eco-09: a known start for the top of release 1.1
==========================================================

The four-state start on the final netlists (``check-xcheck-top``) failed on the ECO's layout of ``record-02`` with 20 testbench errors and one link error, and the same on release 1.0's netlists. The failing run was traced on the ECO's final netlist of the build before this change (commit 8212125, flow as in ``record-02``): the testbench's ``xcheck`` run with a value dump of the top and of lane 0, and each unknown net followed back through the cells that drive it to the first register or port that holds an unknown. The tracing scripts were throw-away and are not kept.

Causes
------

- ``scan_out``: unknown from the start to the end of the run. The registers at the chains' ends have no reset.
- AXI responses from 267.5 ns on: the read of ``ID`` went into ``DECODE`` and the slave's state turned unknown, because ``acknowledge`` was unknown. Behind it the register block's ``done``, ``readback_busy`` and ``readback_count`` were unknown since 25.9 ns, and its ``lane_enable`` too. The test releases ``rst_clk_n``, ``rst_core_n`` and ``rst_cfg_n`` together at 23.55 ns, so the slave had never been reset with ``clk_cfg`` running, and its request (unknown) reached the register block as soon as the core reset was released. The core reset at 117.8 ns cleared the register block, but the slave stayed unknown until its own reset at 175.8 ns and fed it again. The read-back counter, once unknown, stays unknown.
- lane 0's link at 124.9 ns: ``tx_valid`` and ``tx_data`` unknown. Lane 0's ``clk_core`` came through its root gate with an unknown enable from 48.5 ns, when the core reset's hold of the gates ended, because the slave's ``cal_write_valid`` (unknown) is part of it. At the next core reset the lane's reset register saw its input change while its clock was unknown, and its transmit FIFO's reset crossing took the unknown value into ``clk_tx``.

Trials on the netlist
---------------------

Each trial edited a copy of that final netlist and ran ``xcheck`` alone (20 s each); none was laid out.

==========================================================================  ==============================
edit                                                                        result
==========================================================================  ==============================
an AND with ``scan_mode`` at each ``scan_out`` port                         ``scan_out`` known; the AXI
                                                                            errors and lane 0 remain
and the register block's handshake registers cleared by a synchronized      1 testbench error, 1 link
``rst_cfg_n``                                                               error: lane 0 remains
instead, the configuration reset synchronizer held for 40 core cycles       1 and 1: lane 0 remains, since
after the divider starts                                                    the register block took the
                                                                            slave's unknown request before
                                                                            the slave was reset
that hold (32 core cycles), with the slave's request and calibration        pass
write held from their loads until it ends
==========================================================================  ==============================

The layout was then made with ``cfg_start`` in the RTL patch and a second session (``flow/bsf_top_eco/start.tcl``). The chain outputs' gates take ``scan_en`` rather than ``scan_mode``, because its tree reaches every edge of the die. Each run is ``make eco`` on release 1.0's ``final.odb``, eight threads (eco-09 six), about one minute, with the figures of the ECO's own extraction.

eco-05
------

``cfg_started`` set at the first falling edge of ``clk_cfg``, one SDFHx1. The configuration reset's synchronizer, the slave's request and its calibration write were held through an OR2x2 or a NOR2x1. Setup at SS failed on the lane gates' enables, at the clock root, by 310.8 ps, and on the register files' write enables by 145.6 ps: ``cfg_started`` starts at a leaf of the core tree (572 ps), and its QN took 226 ps and the NOR2x1 265 ps.

::

    u_clock_reset.cfg_started$_DFFE_PP_/QN  225.97  798.22
    eco_held_2_1/Y (NOR2x1)                 265.03 1063.24
    ... u_clock_reset.u_lane_gate2.u_icg/ENA       1343.01
    required 1032.17, slack -310.85

The calibration write is not held from eco-06 on. While the configuration side is not reset its clock is stopped, so it writes nothing, and the core reset holds the lane gates open meanwhile.

eco-06
------

The request and the configuration reset held, ``cfg_started`` an SDFHx4, the gates OR2x4 and NOR2x2. Setup +5.4 ps at SS, the release's own worst path, and ``clk_cfg`` +27.5 ps (+140.9 before the session). The four-state start still failed with 21 errors, on lane 0 and the AXI responses as before; ``scan_out`` was known. ``cfg_started`` rose at 26.86 ns, one core cycle after the first ``clk_cfg`` edge (25.93 ns), while the configuration reset's synchronizer was still unknown (until 27.81 ns). So the reset was released unknown. The trial's hold of 32 cycles had hidden this.

eco-07
------

``cfg_start`` as two registers: the configuration side is held in reset for the first two edges of ``clk_cfg``, the synchronizer's depth. Synthesis of the changed RTL gave the capture gate's enable as one OR3 with ``in_valid`` on it (the first ECO had an OR2 behind an AND and an inverter on the two held flags). At its strongest size it missed setup at SS by 31.6 ps:

::

    input external delay 470.00 (after 556.24 of clock network delay)
    eco_in_valid_buffer/Y (BUFx6f)   30.32
    eco_20824_/Y (OR3x4)            163.68
    eco_ena_2/Y (BUFx12f)            80.16
    u_icg_10/ENA                     13.37   arrival 1324.84
    required 1293.28, slack -31.56

eco-08
------

The first session splits an OR of more than two inputs on the enable, so that the port's buffer passes a two-input OR alone. Figures after the finish: setup +5.4 ps at SS, hold +8.9 ps at FF, ``clk_cfg`` +26.3 ps, 37,039 cells and 4,696 flip-flops. The second session added 83 cells (2 registers, 6 gates of their logic, 2 ORs and 2 NORs of which one NOR is removed unused, 72 chain output gates), the repair sessions 29. Own checks on this build: the four-state start passes on the final netlists, the scan shift passes through all 72 chains (561 to 588 flip-flops), the shift capture proof passes on 40,624 pins, the capture gate check passes, and ``check-xcheck-bad`` still fails as it should. This is the flow of commit eeb2094.

so-eco-08 and eco-09
--------------------

A whole sign-off of eco-08's build (``signoff run signoff/bsf_top_eco.toml -j 4``, without ``--record``) passed the lock, size, structure, design, crossings, RTL, frozen, placement, equivalence, coverage, grid, bench, slack, corners, clocks, constrained, SDC and macro checks, and failed three:

::

    FAIL  parasitics   7 of 40409 loaded nets have no or partial parasitics: _04598_, clknet_leaf_62__09066_,
                       eco_cfg_start_0_n, ...  (instance u_clock_reset.cfg_start\[0\]$_DFFE_PP_:SI not found)
    FAIL  electrical   slew/func/SS: 114 pins over; worst eco_scan_out_gate_63/B 0.3259 ns (at most 0.25);
                       port_buffers: 72 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  exceptions   1 of 16 exceptions match no path in any mode: set_false_path at constraints/bsf_top_func.sdc:88

The database names a bracketed register with its brackets escaped, and the session had named the two start registers without, so the parasitics did not reach them. Each chain output gate had taken ``scan_en`` from the nearest net of its tree, 33 to 99 um away, two of those nets with 56 loads each, and the gates drove the ports. The false path to the chain outputs matched nothing, since the gates leave them no path with ``scan_en`` at 0. Its mutant draw, on the patched RTL, caught 26 of 30 and 20 of 20, with the survivors 3, 7, 8 and 30 of ``record-02``. Its later items read a build that eco-09 had replaced meanwhile and are not counted.

eco-09 names the start registers as the database does, puts each chain output gate (AND2x2) ahead of its port's buffer, at the buffer, and gives the gates' ``scan_en`` inputs a tree of their own: a BUFx12f at the ``scan_en`` pin and BUFx12f at the middles of halves of the gates, nine gates a leaf, 15 buffers. The ECO's functional constraints become ``constraints/bsf_top_eco_func.sdc``, release 1.0's less that false path. The second session added 99 cells. Figures after the finish: setup +5.4 ps at SS, hold +8.9 ps at FF, ``clk_cfg`` +26.4 ps, 37,055 cells; the four-state start passes on the final netlists. Sign-off of the failed items on this build (so-eco-09, ``--only parasitics,electrical,exceptions,constrained,sdc,equiv,frozen``) passed all seven. This is the flow of commit 92967be, whose run of record is ``record-03``.
