eco-01 to eco-04: the ingress capture gate on release 1.0's top
================================================================

Release 1.0's top was measured first (``make check-power-top`` on the build of ``record-01``). Its own logic idled at 18.4% of full load (4.636 of 25.232 mW), against the limit of 15%, and ``check-power-top`` failed on it. By unit served, the ingress drew 2.090 mW in idle, the register block and AXI slave 1.521 mW, and clock buffers that reach several units 0.563 mW. The ingress's 1,034 capture registers took every ``clk_core`` edge, because its root gate is open while ``in_ready`` is high.

The RTL patch (``eco/bsf_top_rtl.patch``) gates those registers with ``in_valid || beat_valid || skid_valid``. Each run below is ``make eco`` on release 1.0's ``final.odb``, eight threads, about one minute.

eco-01
------

The gate was cloned at each of the 50 ingress leaves that clock capture registers, as an ICGx3 on the leaf buffer's input net, and 46 leaf buffers were left without registers and removed. The cone's OR gate was placed at the middle of what drives it, which put it at the ``in_valid`` pin on the west edge, and its enable reached the clones through BUFx4s. On the extracted wires the enable missed setup at all 50 clones:

::

    input external delay 470.00 (after 556.27 of clock network delay)
    max_length30985/Y (BUFx2)   45.41
    eco_20837_/Y (OR2x2)       182.28
    eco_ena_4/Y (BUFx4)        217.25
    u_icg_6/ENA                 16.95   arrival 1497.06
    u_icg_6/CLK at 451.79 + 941, uncertainty -28.30, library setup -58.76
    slack -191.34

The clones' clock pins arrive 104 to 130 ps ahead of the registers' mean, so the budget from the port is 257 ps (:doc:`../doc/floorplan`, Ingress capture gate). The OR gate drove the whole enable net across the die from the west edge, and the capture registers' clock came 19 ps later than through the BUFx6f leaves (median 584 against 565 ps at SS).

eco-02 and eco-03
-----------------

The enable's last gate now stands amid the clones at its strongest size (OR2x6), ``in_valid`` gets a BUFx6f of its own at its pin, the clones are ICGx5 and each group of up to 13 clones gets a BUFx12f. The enable then arrived with +34 ps on the ECO's own extraction, and the capture registers' clock came 15 ps later than in the release (median 580 ps).

The hold repair of eco-02 inserted 4,455 delay cells in the shift session and 1,353 in the functional one, for 23 failing ends, because ``repair_timing -hold`` without ``-hold_missed_only`` also works on ends that meet the margin. With that option (eco-03) the shift session added 27 delay cells and the functional one none. Setup was +6.1 ps at SS and hold +8.9 ps at FF on the ECO's extraction, as in release 1.0.

Sign-off of eco-03 (``signoff run signoff/bsf_top_eco.toml``) passed 28 checks. Equivalence with the patched RTL's netlist, the RTL proof, the frozen table with the 46 removed leaf buffers, DRC, LVS, routing and slack passed, and the enable's worst clone had +22.5 ps at SS. It failed on three items:

::

    FAIL  electrical  fail slew/func/SS: 12 pins over; worst eco_se_8/A 0.5851 ns (at most 0.25)
    FAIL  levels      fail bsf_lane: no run of its own has judged this GDS
    ERROR record      runs/signoff.csv has no row for bsf_top_eco

The test enable was taken from the existing ``scan_mode`` buffer, whose net then ran to six BUFx12f across the die. The lane's GDS had been merged again by a local make, so that its own sign-off had not judged it, and the record needs a run with ``--record``. Both are met by a whole ``make signoff``. The mutant draw of the patched top left survivor 7, the clock gate's test enable inverted, which keeps the gate open in the functional mode and changes nothing at the ports.

eco-04
------

The test enable now gets a buffer of its own at the ``scan_mode`` pin and a BUFx12f amid the clones, like the enable. Sign-off's electrical, slack, clock, frozen and testbench checks then passed, with setup +17.4 ps and hold +7.8 ps over the whole top. The project's own checks on this layout gave 11.3% idle for the top's own logic (2.839 of 25.031 mW), 3.6% for the block, clock skew 93 ps against 100 ps and flat timing +5.4 ps setup and +4.4 ps hold. The four-state start on the final netlists failed, as it does on release 1.0's netlists (``signoff/pending``), and passed on the patched RTL.

Survivor 7 got a test of its own, ``check-gate-eco``: the idle and ``gaps`` runs on the patched RTL with a monitor that counts the gate's edges while its enable is low. The design gives none (3 edges in the idle run, 10,550 in ``gaps``). With the test enable inverted it gives 3,538 and 49,233, and the check fails.

=======  =========================  ============  =============  ================================
run      enable at SS (ps)          setup (ps)    hold FF (ps)   cells added, removed
=======  =========================  ============  =============  ================================
eco-01   -191.3 (flow)              -191.3        +2.9           65, 46
eco-03   +34 (flow), +22.5 (s/o)    +17.5 (s/o)   +7.8 (s/o)     89, 46
eco-04   see record-02              +17.4 (s/o)   +7.8 (s/o)     see record-02
=======  =========================  ============  =============  ================================
