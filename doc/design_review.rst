Design review
=============

The plan was checked against the requirements twice, each time by working failing cases through it. Each finding below gives such a case and its fix. The fixes are part of :doc:`spec` and :doc:`interface`, and the last column names the testbench run or flow run that covers each finding (testbench runs are the ``+test=`` names of the top-level testbench).

First review
------------

==  ========  ===============================================  ===============================================  ==========================
id  severity  failing case                                     fix                                              test or run
==  ========  ===============================================  ===============================================  ==========================
R1  serious   Root gates opened only for traffic. After an     Every root gate is held open while its domain's  ``gates`` and ``resets``,
              idle spell ``rst_core_n`` is pulsed, but the     synchronized reset is applied and for 16 cycles  four-state run ``xcheck``
              synchronously reset lanes see no clock edge.     after release (:doc:`spec`, Clock gating).
              The FIFO read side clears while the write
              pointer keeps its value, so stale words go out,
              and stale residuals reach the next tile. In a
              four-state start the outputs stay unknown.
R2  serious   Calibration readback on an idle, disabled lane   A pending calibration access opens the lane's    ``calib``
              goes through the read port on the lane's gated   root gate until the read data is taken.
              branch, whose gate opened only for traffic, so
              ``axi_rvalid`` never rises.
R3  serious   Calibration writes were refused only while the   Calibration writes and readback are accepted     ``calib``
              enable was set. Clearing it in mid-tile lets     only while the lane is disabled and idle, the
              writes meet the drain's reads, and a write and   slave serves one access at a time, and a write
              a read of one entry can meet in one cycle.       is served before a read offered with it.
R4  serious   A link reset set the sender's credits to zero    The link reset is the PHY's buffer reset, and    ``linkreset``
              while the PHY had none to return, so the lane    the PHY returns one credit for each entry after
              stopped and in turn stopped the whole block.     release (:doc:`interface`, Transmit links).
R5  serious   The drain stopped on ``lane_ready`` at any       Blocks of 8 columns are read whole and started   ``starve`` and the latency
              column. A credit gap split a block, breaking     only while ``lane_ready`` is high. The lane's    assertions in the RTL
              either the 40-cycle bound or the word order.     reserve covers the words in flight plus one
                                                               more block.
R6  minor     Two dead beams in one beam column drop two       ``stat_carry_drop[3:0]`` carries the number of   ``deadbeams``
              levels in one cycle, which a one-bit pulse       levels dropped in the cycle.
              undercounts.
R7  minor     With ``SCAN_LINES`` at 6 and beam rows           A lane keeps 8 beam rows and 1,024 beams         first synthesis
              following it, eight lanes serve 6,144 beams.     whatever ``SCAN_LINES`` is. Only 8 is designed   (:doc:`spec`, Size)
                                                               (:doc:`spec`, Size).
==  ========  ===============================================  ===============================================  ==========================

Second review
-------------

==  ========  ===============================================  ===============================================  ==========================
id  severity  failing case                                     fix                                              test or run
==  ========  ===============================================  ===============================================  ==========================
S1  serious   A link reset while the lane is idle clears the   Each link reset is synchronized on the free      ``linkreset``
              FIFO read pointer on ``clk_tx``, but the write   ``clk_core`` branch and opens the lane's gate.
              pointer sits on the stopped gated clock, so old  The read side stays in reset until the write
              words are sent once credits return.              side has cleared.
S2  serious   With coverage 255 and gain 1.5 the level         The residual is bounded to half a level step.    ``saturate`` and the model
              saturates and the residual grows by 127.5 a      On saturation it is set to +8 (:doc:`spec`,      self-test
              pixel, so the following empty pixels are         Dose path).
              exposed.
S3  serious   A link reset in mid-traffic resumes inside a     After a link reset the lane discards and counts  ``linkreset``
              block, so the receiver takes the third plane     words until the first block of the next stripe
              for the first and loses the beam groups.         (``col_sos`` is passed to the lane).
S4  serious   An asynchronously asserted reset reaches         Reset assertion is synchronized too. The 2:1     ``gates`` (configuration
              synchronous resets and gate enables unaligned,   crossing uses a four-phase handshake whose       reset during a register
              so a register write can be taken with address    request is one flip-flop. Minimum reset pulse    write)
              and data cleared.                                16 cycles (:doc:`interface`, Resets).
S5  serious   A pixel meeting dead beams in two successive     The carried level is added first, saturating at  ``deadbeams`` and the
              passes has no defined result, and one reading    15, then the dead flag is applied to the sum     model self-test
              loses dose without a count.                      (:doc:`spec`, Dead-beam redistribution).
S6  minor     Credits returned in the first cycles after a     The credit input passes three flip-flops         ``linkreset``
              link reset are lost while the sender's reset     without reset before it is counted, and the PHY
              synchronizer is still asserted.                  keeps it low during reset.
==  ========  ===============================================  ===============================================  ==========================

Layout closure
--------------

These faults were found while the layouts were closed, and each is given with the case that showed it.

==  ========  ===============================================  ===============================================  ========================
id  severity  failing case                                     fix                                              test or run
==  ========  ===============================================  ===============================================  ========================
L1  serious   Routed against the kit's register-file view,     The top reads the kit's view, and M5 is blocked  sign-off routing and LVS
              the router dropped vias from M5 onto pins that   over the first 0.1 um of every SRAM and          of run top-19 and of the
              lie within 48 nm of an M4 supply stripe, and     register file, so each pin is reached along its  run of record
              the vias' M4 enclosure reached the stripe. This  own M4 track (:doc:`floorplan`, Macro
              left 313 markers on one register file alone and  outlines).
              about 2,200 at the top (run top-02). An altered
              copy of the view left 2,193 markers and an LVS
              short against the kit's view (signoff-top-02).
L2  serious   clk_core skew across the block 121 ps at SS      A first ECO session balances the lanes' clock    ``check-clocks-top`` on
              against 100 ps (top-16). The tree stage          pins, the root gates and the register leaves on  top-21 and on the run of
              balanced the gated subtrees, the lanes against   the extracted wires.                             record
              their tile buffers and single leaves on the
              placement's estimates, which missed by 30 to 60
              ps once routed.
L3  minor     The flat check counted the input budgets from    The flat check counts every port budget from     ``check-flat-top``
              the mean register of the whole block, a lane     the register pin that the top's constraints
              flip-flop, and read one ingress input 5.5 ps     resolve (:doc:`constraints`, Port budgets of
              short that sign-off passed (top-16).             the top).
L4  serious   The kit's scan flops keep an unconditional hold  The shift constraints of both levels cut the     ``check-capture-lane``,
              check on D, so the shift mode repaired hold on   hold check to the scan flops' D pins, and a      ``check-capture-top``,
              functional paths that capture nothing there      check proves for every such pin that SE is 1     ``check-capture-bad``,
              (ingress inputs, top-11 to top-16), and the      and the next state ignores D.                    ``check-flat-top``
              flat check missed shift hold by 38.6 ps at the
              lanes' synchronizer first stages.
L5  minor     The flat check's copy of the lane's exceptions   A generator writes the per-instance exceptions   ``check-exceptions-bad``
              was written by hand and could drift from the     from the lane's constraints at every run and
              lane's constraints.                              stops on a constraint it has no rule for.
==  ========  ===============================================  ===============================================  ========================

Release 1.1
-----------

The ECO of release 1.1 (:doc:`eco`) was checked in the same way before its layout (E1 to E6). The review of release 1.0 left the findings F1 to F3. The four-state start on the final netlists, which failed on release 1.0's and on the capture gate's first layout, led to E7 to E11.

===  ========  ===============================================  ===============================================  ==========================
id   severity  failing case                                     fix                                              test or run
===  ========  ===============================================  ===============================================  ==========================
E1   serious   The ingress gate at the root enabled by          The gate is cloned at the leaves of the ingress  sign-off slack of the ECO,
               ``in_valid``: the port arrives 470 ps after the  tree, where its clock leads the registers by     run of record
               registers' mean clock and the root gate's clock  about 130 ps, and the enable is buffered to the  ``record-02``
               pin 412 ps ahead of it, so the enable misses     clones from amid them (:doc:`floorplan`,
               setup at SS by 25 ps before any wire.            Ingress capture gate).
E2   serious   A gate enabled by ``in_valid`` alone stops the   The enable is ``in_valid`` or either register    ``gaps`` (fails on that
               clock while a beat waits in the skid register    holding a beat.                                  gate: link 1 word 1280
               with ``in_valid`` low, so the held beat is                                                        wrong)
               never moved on and a later beat overwrites it.
E3   serious   A gate enabled by ``in_valid`` of the previous   The enable takes ``in_valid`` from the port in   every run, and ``gaps``
               cycle loses the first beat after every idle      the cycle that the beat is taken.
               spell, and every run but ``idle`` starts with
               one.
E4   minor     The gate's test enable inverted keeps it open    A monitor counts the gate's edges while its      ``check-gate-eco``,
               in the functional mode. Nothing changes at the   enable is low in the ``idle`` and ``gaps``       ``check-gate-bad``
               ports, and the mutant survives (draw 7 of the    runs.
               ECO's draw).
E5   minor     46 of the 50 leaf buffers of the capture         They are removed and listed under the frozen     sign-off ``frozen``
               registers are left without a load once the       table's exceptions with the reason.
               clones take their registers.
E6   minor     The test enable taken from the existing          ``scan_mode`` gets a buffer of its own at its    sign-off ``electrical`` of
               ``scan_mode`` buffer ran to six buffers across   pin and another amid the clones.                 ``eco-04`` and
               the die at 585 ps of slew at SS (``eco-03``).                                                     ``record-02``
F1   minor     Release 1.0's run of record passed the top's     Release 1.1's run of record is one ``make        ``record-03``
               own checks only in a second run, after a fix of  signoff`` from a clean checkout.
               the checks' generator.
F2   minor     The SRAM and register-file clock lead was not    It is measured on the ECO's layout at SS and FF  ``make eco``,
               measured again after the clock ECO of release    by ``clock_leads.tcl`` (:doc:`integration`,      ``record-02``
               1.0.                                             SRAMs and register files).
F3   minor     The style pass of release 1.0 covered the        The ECO's scripts, make files and checks are     ``record-02`` rebuilds
               documents only.                                  written in the flow's style, and release 1.0's   release 1.0's layouts
                                                                flow is left as it was, so that it rebuilds
                                                                exactly.
E7   serious   The four-state start releases ``rst_cfg_n``      ``cfg_start``: the configuration side is held    ``check-xcheck-top``
               with ``rst_clk_n``, so the configuration side's  in reset for the first two edges of ``clk_cfg``  (fails on release 1.0's
               reset never acts with its clock running until    after the divider starts, and the register       netlists), ``resets``, run
               the later configuration reset. After the core    block takes the slave's request only from the    of record ``record-03``
               reset the slave's unknown request reaches the    edge after (:doc:`eco`, A known start).
               register block, whose handshake stays unknown,
               and so do the AXI responses. In silicon the
               register block can take a random access. The
               RTL hides it: an ``if`` on an unknown condition
               takes its ``else`` branch.
E8   minor     The registers at the ends of the chains have no  Each chain output port goes through an AND with  ``check-xcheck-top``,
               reset, so ``scan_out`` is unknown in the         ``scan_en``.                                     ``check-scan-top``
               functional mode, where the RTL ties it low.
E9   minor     With ``cfg_started`` set one ``clk_cfg`` edge    Two edges, the synchronizer's depth.             ``check-xcheck-top`` on
               after the divider starts, the configuration                                                       ``eco-06``'s layouts
               reset's own synchronizer still held unknown
               values when the reset was released, and the
               start failed as before (``runs/eco-05.rst``).
E10  minor     Holding the slave's calibration write as well    The calibration write is not held: its clock is  ``eco-05`` session figures
               put ``cfg_started`` on the lane gates' enables   stopped until the configuration side is reset,
               at the clock root: setup missed by 311 ps at     and the core reset holds the lane gates open
               SS.                                              meanwhile.
E11  minor     Synthesis of the patched RTL gave the capture    The first session splits such an OR so that the  ``eco-07`` session
               gate's enable as one three-input OR with the     port passes a two-input OR alone.                figures, ``record-03``
               port on it, 31.6 ps short at SS on the ECO's
               second session.
===  ========  ===============================================  ===============================================  ==========================

Release 1.2
-----------

Release 1.2 adds spare cells to both levels (:doc:`floorplan`, Spare cells). The review of release 1.1 left the findings F4 to F6, and S1 to S5 came up while the spares were added and checked. The review of release 1.2 left F7 to F11, on the own checks of releases 1.1 and 1.2, on the repeat of its run of record and on the top's worst path.

===  ========  ===============================================  ===============================================  ==========================
id   severity  failing case                                     fix                                              test or run
===  ========  ===============================================  ===============================================  ==========================
F4   minor     A clean ``make signoff`` of release 1.1          ``make signoff`` runs only release 1.2's         run of record
               repeated its run of record exactly, with every   sign-offs and own checks, and release 1.0's      ``record-04``
               own check passing, but took a little over three  and 1.1's stay as targets of their own
               hours on a shared machine.                       (``lane-signoff``, ``top-signoff``,
                                                                ``eco-signoff``).
F5   major     The known start is seen only by the four-state   A random start of the reset-order sequence,      ``check-random-start``,
               start on the netlists. Every run on the RTL      with the configuration reset released before     ``check-random-start-bad``
               passes without it, and no mutant that leaves     the clock starts, as a patch on the ECO's        (CI)
               ``cfg_started`` set was drawn.                   testbench, over eight seeds. It fails the
                                                                mutant and release 1.0's RTL on every seed.
F6   minor     The heads of the ECO's layout scripts restate    Each head is a short label, with a sentence      none (style)
               their steps.                                     only for a hazard. No command changed.
S1   minor     The floorplan check, never run on release 1.1's  The chain trace passes an AND whose other input  ``check-floorplan-top-
               top, stops every lane's chain at the AND gate    comes from ``scan_en`` through buffers.          spares`` on release 1.1's
               that holds its output low outside the shift.                                                      and 1.2's tops
S2   minor     The shift capture proof fails every spare        A flip-flop whose clock pin holds a constant     ``check-capture-lane``,
               flip-flop, whose ``SE`` is tied low (72 in the   captures nothing and is proven by that.          ``check-capture-top``,
               lane).                                                                                            ``check-capture-spares-
                                                                                                                 bad``
S3   minor     The hold-fix check counts the spares' delay      Cells named ``spare_*`` count as standard cells  ``check-hold-lane-spares``,
               cells as hold fixes (48 in the lane).            and never as hold fixes.                         ``check-hold-top-spares``
S4   minor     The idle power comparison fails any rise, and    Release 1.2 is compared with release 1.1's run   ``check-power-spares``
               the spares' leakage is one.                      of record with 0.1 points allowed.
S5   minor     Moving one cluster out of reach does not fail    The bad layout moves every cluster whose         ``check-spares-bad``,
               the lane's spare check: every lane register      flip-flops reach the worst register, and a       ``check-spares-tiny``
               lies within 25 um of two clusters.               small layout of two clusters shows the single
                                                                move.
F7   minor     The flat timing and idle power checks of the     Each release's settings name the top's           ``check-flat-top`` and
               top read release 1.0's functional constraints    functional constraints (``CHECKS_TOP_SDC``),     ``check-power-top`` on
               on the layouts of releases 1.1 and 1.2, whose    which these checks read. Run again with their    release 1.1's and 1.2's
               own constraints drop the false path to the       own, both releases give the figures of their     layouts
               chain outputs. A later release whose             runs of record (:doc:`checks`, Checks of
               constraints differ more would be checked         release 1.2).
               against the wrong ones.
F8   minor     The floorplan check's rule that follows a chain  A small layout of eight chains that end in such  ``check-floorplan-gate-
               through the AND gate at a chain output had no    gates, one held by ``scan_mode`` and one by      bad``
               bad case, so a rule that passed any AND gate     ``scan_en`` inverted, must fail at exactly
               would have gone unseen.                          those two chains.
F9   minor     The request's gate held open, with               None on the RTL, because the gate acts only on   ``check-random-start-
               ``request_started`` taken from ``request``       a request drawn at power-on.                     bad``, ``check-xcheck-
               alone, was never tried. It survives seeds 1 to   ``check-random-start-bad`` runs and reports the  top``
               8 of the random start, which sees it only where  mutant, and the four-state start on the
               the drawn request writes ``CTRL`` or ``FORMAT``  netlists covers the gate (E7).
               (seeds 86 and 250 of 9 to 256).
F10  none      A clean ``make signoff`` of 1ba0fc7 repeated     None. The 15 sums of ``record-04`` are kept in   ``make release-sums``, the
               ``record-04``: every sign-off and own check      ``flow/release_sums_record-04.txt``, and         last step of ``make
               passed and the 15 checksums of ``make            ``make release-sums`` fails when a rebuild of    signoff`` (``record-05``)
               release-sums`` were equal.                       releases 1.0 to 1.2 differs from them.
F11  minor     The top's worst setup path at SS (tile buffer    Stated in :doc:`floorplan` (Worst setup path):   sign-off's ``slack`` of
               0's fill handshake to tile buffer 7, +17.4 ps)   the path and what bounds it. Nothing in the      ``record-05``
               bounds any faster speed grade.                   design changes.
===  ========  ===============================================  ===============================================  ==========================

Release 1.3
-----------

Release 1.3 adds ``CLOCK_CTRL`` as a metal-only change of release 1.2's top (:doc:`metal`). M1 to M8 came up while the change was made and checked.

===  ========  ===============================================  ===============================================  ==========================
id   severity  failing case                                     fix                                              test or run
===  ========  ===============================================  ===============================================  ==========================
M1   major     The read-back gate on ``u_regs.done_data[0]``'s  The read term is ORed into both inputs of the    ``paths.tcl`` reports,
               worst input (+49.4 ps at SS) left that path at   AO221's first product, whose slack is 396 ps     sign-off's ``slack``
               -50 ps with the detour to the nearest cluster.   and more.
M2   major     A reset net chosen by random simulation of       Every net that the patch reads is traced to      sign-off's ``equiv`` and
               release 1.2's netlist was an OA21 output that    its source through buffers and inverters alone,  ``rtl``
               equals the core reset in nearly every state, so  and the proof judges the result.
               the new register's next state differed.
M3   minor     The touched nets routed anew lost their old      The touched nets keep their wires, and new       ``reports/layers.txt``,
               wires, and with them shapes on M6: eleven masks  wires keep to M1 to M5 except on nets that       ``reports/masks.txt``
               differed from release 1.2's.                     already reach higher. Nine masks differ.
M4   minor     A spare flip-flop keeps its name, so no proof    Sign-off's equivalence pairs the register by     sign-off's ``equiv``,
               pairs it with the RTL's register by name. A      its next state once the logic is right. The      ``frozen``
               copy renamed after the RTL counted as one cell   instance keeps its spare name.
               removed and one added in the frozen table.
M5   minor     The hold-fix check told spares by their names,   A cell counts by its connections: a spare whose  ``check-hold-metal-bad``
               so a spare delay cell wired in to mend hold      inputs are tied and outputs open is left out,
               would not count, and a hold cell renamed like a  any other delay or hold cell counts.
               spare would be lost.
M6   minor     The spare check could not tell used spares from  ``--used`` reads the change's list: listed       ``check-spares-metal``,
               spares left wired by mistake.                    spares must be wired as listed, every other      ``check-spares-metal-bad``
                                                                spare tied with its outputs open, and share and
                                                                reach count the spares that remain.
M7   major     ``check-gate-eco`` counts the capture gate's     ``check-capture-free`` puts a monitor on the     ``check-capture-free``,
               edges only while its test enable is low. From    gate: with the bit clear no edge passes while    ``check-capture-free-
               release 1.3 the bit drives that pin, so a gate   the enable is low or the ingress is quiet, and   netlist``, ``check-capture-
               held open whatever the bit passed it.            with the bit set every edge passes. The gate     free-bad``
                                                                held open and the bit cut off the gate fail it.
M8   major     In the first ``make signoff`` of release 1.3     The folder is defined before the settings that   ``make signoff``
               the own checks' folder was a make variable       name it. The record's checks write under         (``record-05``)
               defined after the settings that named it, so     ``build/metal_checks``.
               the checks wrote at the root and would have
               read their own results from the wrong place.
===  ========  ===============================================  ===============================================  ==========================

Release 1.4
-----------

Release 1.4 mends two faults that lose or corrupt data on the links of a system built as the documents say (D1, D2), and lays both levels out anew from the mended RTL. D3 to D7 came up while the new layouts and their checks were built.

===  ========  ===============================================  ===============================================  ==========================
id   severity  failing case                                     fix                                              test or run
===  ========  ===============================================  ===============================================  ==========================
D1   serious   Lane 0's two tile buffers full, tile 3's first   The enables are loaded into the beat and skid    ``enable`` (in the
               two beats waiting in the ingress, ``STATUS``     registers with each beat at its transfer, and    ``starve`` run),
               0x10301. ``CTRL`` written from 0x03 to 0x01:     the beat register's copy decides the wait for    ``check-enable``,
               lane 1 sends 256 words, not 384. A ``CTRL``      the tile buffers, the write valids, the tile's   ``check-enable-bad``
               write after a first beat's transfer decided its  enables and the pending bits. A first beat in
               lanes, and a lane disabled and enabled again     the skid register behind a beat that ends a
               while a first beat waited lost its residuals.    tile shows its enables too.
D2   serious   A core reset alone, FIFO empty at gray(21): the  The write side clears its pointer only once the  ``check-fifo-reset``,
               pointer cleared on the first reset edge while    read side's reset has come back through a        ``check-fifo-reset-bad``,
               the flag rose, and a pointer bit sampled one     synchronizer in ``clk_core``, and ends its       assertion
               ``clk_tx`` edge before the flag let the sender   request one edge later, so the pointer moves     ``one_step_while_read``
               send a word written 32 writes earlier (0, 5 and  one Gray step at a time while the read side
               15 of 80 phases with the flag 0, 0.1 and 0.3 ns  runs.
               late).
D3   major     ``cfg_start`` added by the ECO stage's start     ``cfg_start`` and the gates that hold the        ECO stage figures,
               session to the new layout: the path from         configuration reset and the slave's request are  sign-off ``slack``
               ``cfg_start[1]`` through the request's long      in ``rtl/``, placed and timed with the rest.
               buffered wire to the slave's state missed setup  The start session adds only the chain output
               by 137.8 ps at SS (one core period, where the    gates where the release holds them.
               wire had been routed against a ``clk_cfg``
               period).
D4   minor     The capture gate's test enable, now from         The test enable's cone takes its strongest       sign-off ``electrical``
               ``CAPTURE_FREE`` through the cone, left the      sizes, and a buffer amid the clones takes its
               cone's two-input OR to drive the clones'         output.
               buffers across the die: seven pins over the
               250 ps slew limit (0.47 ns).
D5   minor     With ``CLOCK_CTRL`` in ``rtl/``, the locked      Every bench reads the release's patched          sign-off ``bench`` of
               testbench's ``calib`` run expects DECERR at      testbench, with the ``capture`` run (which runs  each configuration
               0x0018 and failed the lane's bench.              ``calib`` first) in place of ``calib``.
D6   minor     The random start's bad case ran release 1.0's    The case is dropped. The ``cfg_started``         ``check-random-start-bad``
               RTL, which ``rtl/`` no longer holds.             mutant still fails 8 of 8 seeds, and the
                                                                release 1.0 case is run at commit 43a8b04.
D7   minor     The top's mutant draw left ``beat_enable[2]``    The enable test holds every link but lane 1's    ``enable``, step ``disabled
               stuck at 1 in ``lanes_ready`` alive: no run      until those lanes' tile buffers are full,        while held``,
               held a disabled lane's tile buffers full while   disables them and offers a tile, which lane 1    ``check-enable-bad``,
               a tile for the other lanes came.                 must take at once.                               sign-off ``mutants``
===  ========  ===============================================  ===============================================  ==========================
