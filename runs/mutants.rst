Mutants
=======

The mutant draw of sign-off (``--only mutants``) runs in CI at both levels. The lane's benches catch 30 of 30 mutants over all modules and 20 of 20 in control logic. At the top they catch 26 of 30 (87%, against 85%) and 20 of 20, on the RTL of commit ec8c741.

The first draw at the top caught 24 and 13. Its survivors led to the eight-pass case, dead beams that use every queue slot and row in every lane, link resets on every lane, partial-strobe register writes, a counter clear while the counter counts and a configuration reset swept across calibration writes. Each new test was seen to fail on its mutant, planted in a copy of the RTL. The new tests also found that a lane disabled while idle kept its residuals, which commit fc0a910 fixed.

Of the four survivors of that draw, draw 13 is now caught: the workload run checks that every block's first word leaves its link on the third ``clk_tx`` edge after its FIFO write, 27 core cycles after the tile's last beat (``tb/bsf_tb_scoreboard.svh``, ``check_block_timing``). Planted by hand in a copy of the RTL, the mutant fails the workload run with 20 errors, and the design passes. The top's draw (``signoff run signoff/bsf_top.toml --only mutants -j 4``, on the bench of commit 062789d) catches 27 of 30 (90%) and 20 of 20 in control logic. Three mutants survive, and none of them changes what the ports show:

=====  ===============================================  ==============================================================
draw   change                                           why no test at the ports sees it
=====  ===============================================  ==============================================================
3      ``bsf_regs``: ``!done`` stuck at 1 in the        the access repeats while the four-phase request is held and
       start of a register access                       ends before the response; a repeated write or clear leaves the
                                                        state of one write in the last of those cycles, which
                                                        :doc:`../doc/interface` allows (Register map), and reads have
                                                        no side effect, so no register of the map shows it
8      ``bsf_clock_reset``: the configuration reset's   it changes the calibration write gate only in the first
       hold on the calibration write gate inverted      ``clk_cfg`` cycle of a configuration reset; the write itself
                                                        opens the gate, so a write in that cycle lands in both
                                                        designs (the ``gates`` sweep already makes one), and the only
                                                        difference is clock pulses at the register files while their
                                                        write enable is low; a check on the macros' clocks saw it,
                                                        but a bench may not reach inside the design
30     ``bsf_tile_buffer``: ``padded`` stuck at 0 in    the SRAM is also read for the padded columns of a short
       the SRAM read enable                             tile, but that data is zeroed before use; the specification
                                                        does not say that padded columns are not read
=====  ===============================================  ==============================================================

Release 1.1
-----------

The ECO's sign-off draws its mutants from the patched top, with the ``gaps`` test added to the testbench. On the ECO's first sign-off (``eco-03``), in the run of record of the capture gate alone (``record-02``), with the known start added (``so-eco-08``) and in the run of record of release 1.1 (``record-03``) the draw caught 26 of 30 (86.7%, against 85%) and 20 of 20 in control logic. In ``record-03`` two control draws fall in the known start, ``cfg_start[0]`` stuck at 0 and the AND that holds the configuration reset inverted, and the ``idle`` run catches both, since the configuration side then never leaves its reset. A mutant that left ``cfg_started`` always set, or the request's gate always open, was not drawn, and by reasoning would survive every run of the testbench on the RTL, which passes without the known start; only the four-state start on the netlists sees it (:doc:`../doc/eco`, Tests). The random start of the ``randstart`` test fails the first on every seed, in a copy with ``cfg_started`` tied to 1 (``make check-random-start-bad``, :doc:`../doc/eco`, A random start). With the request's gate held open the test passes seeds 1 to 8 and fails only seeds 86 and 250 of 9 to 256, where the drawn request writes ``FORMAT``, so ``make check-random-start-bad`` reports that copy without judging it. Sign-off's draw does not run that test. Draws 3, 8 and 30 survive as in release 1.0, with the reasons above. Draw 7 is new:

=====  ===============================================  ==============================================================
draw   change                                           why no test at the ports sees it
=====  ===============================================  ==============================================================
7      ``bsf_ingress``: the capture gate's test         the gate then stays open in the functional mode, as the
       enable inverted                                  ingress was clocked in release 1.0, so only the clock pins of
                                                        the capture registers change
=====  ===============================================  ==============================================================

Draw 7 got a test of its own, ``check-gate-eco`` (:doc:`../doc/checks`, Checks of the ECO), which counts the gate's edges while its enable is low in the ``idle`` and ``gaps`` runs of the patched RTL. The design gives none. With the mutant planted by hand in a copy of the patched RTL (``tests/cases/checks_bad/capture_gate_open.patch``) it gives 3,538 in ``idle`` and 49,233 in ``gaps``, and the check fails. The idle power check would fail on it too, since the capture registers would take every edge again.

Release 1.2 changes no RTL, and its sign-off draws the same mutants from release 1.1's patched top.

Release 1.3
-----------

Release 1.3's sign-off draws its mutants from the top with both patches (``signoff/bsf_top_metal.toml``), and the testbench has the ``capture`` test of ``CLOCK_CTRL``. The draw is release 1.1's: it catches 26 of 30 (86.7%, against the top's bar of 70%), and draws 3, 7, 8 and 30 survive with the reasons above. With ``CAPTURE_FREE`` at its reset value, draw 7 still holds the capture gate open in the functional mode, and ``check-gate-metal`` counts the gate's edges on release 1.3's RTL as ``check-gate-eco`` does on release 1.1's. With the mutant planted in a copy of release 1.3's RTL, ``check-gate-metal-bad`` sees that check fail. None of the 30 draws falls in the new register's logic. The test of that logic is the ``capture`` run, which fails on release 1.2's RTL and on a copy of release 1.3's RTL in which the bit does not reach the gate (``make check-capture-free-bad``).

Release 1.4
-----------

Release 1.4's sign-off (``signoff/bsf_top_spares.toml``) draws its mutants from the release's RTL, whose mended ingress changes the draw. In the first whole ``make signoff`` of release 1.4 (commit 30dac1f) the top's draw caught 26 of 30 (86.7%) and 20 of 20 in control logic. Three survivors are those of the table above under new numbers (4 for 3, 9 for 8, 30 for 30). The fourth was new:

=====  ===============================================  ==============================================================
draw   change                                           why no test saw it
=====  ===============================================  ==============================================================
8      ``bsf_ingress``: ``beat_enable[2]`` stuck at 1   the wait for the tile buffers counts lane 2 whatever its
       in ``~beat_enable`` of ``lanes_ready``           enable; no run held a disabled lane's tile buffers full while
                                                        a tile for the other lanes came
=====  ===============================================  ==============================================================

Draw 8 got a step of the enable test, ``disabled while held`` (:doc:`../doc/checks`, Checks of release 1.4): every link but lane 1's is held until those lanes' tile buffers are full, ``CTRL`` is written to 0x02, and the next tile must be taken within 2,000 cycles. The design passes. The mutant, planted in a copy of the RTL (``tests/cases/faults_bad/lanes_ready_disabled.patch``), stops the ingress at the tile's first beat and fails that step alone, as does the same change on bit 7, and ``check-enable-bad`` runs it. In the run of record ``record-06`` the draw catches 27 of 30 (90.0%) and 20 of 20 in control logic, and the survivors are 4, 9 and 30. The lane's draw catches 30 of 30.
