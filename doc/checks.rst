Own checks
==========

Sign-off judges timing, layout, equivalence and the testbench on each level. The targets of :doc:`spec` that lie outside it are measured by short scripts in ``scripts/checks/`` on the final netlists and layouts of both levels, and ``scripts/checks/checks.mk`` runs them. Each prints one line that starts with the check's name, then ``PASS`` or ``FAIL`` and its figure. Outputs go to ``build/checks/``.

The checks read what the flow has built and never rebuild it. A missing netlist, layout, parasitics file or sign-off report fails the check, as does a simulation that does not finish or a line that a script cannot parse.

==================  ==================================================  ==============================  ================================
check               target                                              make targets                    reads
==================  ==================================================  ==============================  ================================
scan shift          every chain shifts, with its length                 ``check-scan-lane``,            final netlists, scan reports
                                                                        ``check-scan-top``
hold fix            hold-fix cells under 8% of standard-cell area in    ``check-hold-lane``,            DEF of each stage, sign-off
                    the lane and 10% at the top, and the hold table     ``check-hold-top``              report
idle power          idle at most 15% of full-load standard-cell power   ``check-power-lane``,           final netlists and parasitics,
                                                                        ``check-power-top``             testbench runs
SLVT share          at most 25% of cells                                ``check-slvt-lane``,            final netlists
                                                                        ``check-slvt-top``
clock trees         insertion and skew of each clock                    ``check-clocks-lane``,          final netlists and parasitics
                                                                        ``check-clocks-top``
flat timing         setup and hold across the hierarchy, every mode     ``check-flat-top``              both final netlists, all
                    and corner                                                                          parasitics, the lane's timing
                                                                                                        views
latency bound       40 core cycles from tile buffer read to FIFO write  ``check-latency``               RTL and testbench
shift capture       no scan flop captures D in the shift mode, where    ``check-capture-lane``,         final netlists, shift
                    its hold is not timed                               ``check-capture-top``           constraints, Liberty
==================  ==================================================  ==============================  ================================

``make checks-lane`` and ``make checks-top`` run all checks of a level, and ``make checks-bad`` runs each check once on its bad input. ``make checks-eco`` runs the top's checks on the layout of release 1.1's ECO (:doc:`eco`), with outputs in ``build/checks_eco/``, together with the ECO's own checks below. Each release's settings name the top's layout (``CHECKS_TOP``), the output folder (``CHECKS_DIR``) and the top's functional constraints (``CHECKS_TOP_SDC``), which the port references, the flat timing, the clock trees and the idle power read. Release 1.0's are ``bsf_top_func.sdc``, and from release 1.1 on they are ``bsf_top_eco_func.sdc``. Chain lengths and balance, utilization, channel widths, pin sides and routing layers are held by the floorplan check (``scripts/check_floorplan.py``) and are not measured again here.

Scan shift
----------

A testbench is written for the level's netlist from the chain table of the scan report (``reports/scan_chains.rpt``). It holds ``scan_mode`` and ``scan_en`` high, drives every clock port of the level with the shift clock (``clk_core`` and ``clk_tx`` in the lane, ``clk_scan`` at the top), ties the other inputs low and shifts random bits into every ``scan_in`` for the longest chain plus 256 cycles. Each ``scan_out`` must then repeat its input exactly L cycles later, where L is the chain's length in the report. ``SDFHx1`` has only the inverted output, so every flip-flop inverts and a chain of odd length returns the complement. Lockup latches and the output buffer do not invert. At the top the lanes' chains stand on ``scan_in[0]`` to ``scan_in[63]``, eight to a lane, and the top's own on ``scan_in[64]`` to ``scan_in[71]``. A failing chain is reported with the length and polarity at which its output does repeat the input, if any.

The simulator runs in four states from an unknown start, so an open scan input shows as an unknown output. Cell models are the kit's RVT models, renamed for the LVT and SLVT flavors by ``cell_models.py`` into ``build/checks/cells/``. The copy gives flip-flop and latch outputs a delay of 10 ps. With a clock tree of zero-delay buffers a flip-flop a few buffers further down the tree would otherwise take its neighbour's new value, and the chains would appear about half as long.

Hold fix
--------

Hold-fix cells are the buffers that hold repair inserts, which it names ``hold<N>``, and any delay cell (``HB*``). A cell of either kind is left out when every input is on a tie cell's net and every output is on no net or alone on its net, as an unused spare stands, whatever the cell's name. A delay cell wired into the function counts, so a spare delay cell that a metal change uses to mend hold is a hold-fix cell. A cell on no net at all counts, because it is not seen as tied. Their area is taken from the kit's LEF sizes of the cells in the final DEF and divided by the standard-cell area, which leaves out fill, taps, decaps and macros. Each cell is given the mode of the first stage whose DEF holds it. The clock tree stage and the routing stage repair the functional mode, and the hold stage and, at the top, the ECO's third session (``eco_hold.def``) repair the shift mode. A cell that no stage's DEF holds is listed as unassigned.

The hold slack of each mode and corner is sign-off's own figure (``hold_slack_MODE_CORNER_ns``), read from its ``report.json``. The check fails unless that report read the same final DEF, compared by content (SHA-256), so a run on a copy of the layout serves too. Together these give the hold table for the customer, written to ``build/checks/hold/LEVEL.rst``.

Idle power
----------

Activity comes from the testbench's ``idle`` and ``workload`` runs on the final netlists, in four states, over the window that each run prints (``FIGURE idle_start_ns`` and ``idle_end_ns``, ``workload_start_ns`` and ``workload_end_ns``). Each test is run first on the RTL for a first estimate of its window, because the module ``power_dump`` must know when to start the dump. On the netlists the workload window starts about 80 ns later than on the RTL (38,690 against 38,608 ns), so the dump runs from 500 ns before the RTL's window to 500 ns after it. ``vcd_window.py`` then cuts the dump to the window that the netlist run itself prints, writes the values at its start as the first values and starts its time at zero. The netlist run must pass.

A power session at TT reads the final netlists, the parasitics and the functional constraints, then removes the clocks, so that every pin, clock pins included, takes its activity from the dump. With clocks present the timer gives each clock pin its clock's full rate, and a gated or stopped clock would not show. At least 95% of the pins must have activity from the dump. Standard-cell power is the total less the macro and pad groups. The figure is the idle power divided by the workload power.

For the lane alone the testbench runs the top's RTL with every lane as its final netlist, and lane 0 is measured. At the top both final netlists are simulated and one session measures the whole block, with the SRAMs left out as macros. This is the longest check. At the top the workload run on the netlists took 17 minutes and its dump of the window 3 GB, and the whole check 33 minutes. The lane's check took 15 minutes. Reporting each cell adds about two seconds to each session of the top, and the split by unit takes the judge about five seconds.

At the top the same two sessions also measure the top's own logic: every leaf cell outside the eight lane instances (``u_lane*``), less the SRAMs and register files. Each session reports the power of every leaf cell (``report_power -instances``) into ``idle_instances.txt`` or ``workload_instances.txt`` and writes the top level's cells and ports with their nets into ``idle_connections.txt`` or ``workload_connections.txt``. A lane instance is never passed to the report as a whole, because the report expands it to its leaves and they would be counted twice. The own figure is judged against the same 15%, and the check passes only if the block and the top's own logic both pass. It also fails in either of these cases:

- a top cell of the netlist has no row, a row names no cell of the top or of a lane, a lane's rows differ in number from the cells of the lane's netlist, or a line of the report is neither a row nor its header
- the rows summed differ by more than 0.5% from the session's total, or those of the standard cells from its standard-cell total

``ratio.txt`` gives both sums for each run and ends with one line for the block and one for the top's own logic (``idle power bsf_top own logic``). ``breakdown.txt`` beside it gives the own logic in idle and at full load, with cell counts, in two tables.

The first table sorts each cell by its name, and the first rule that matches wins.

========================  ==========================================================================================
row                       cells
========================  ==========================================================================================
ingress                   ``u_ingress.*``
tile buffers              ``u_tile_buffer<i>.*``
calibration store         ``u_cal_store<i>.*``, which holds only the register files, so the row is empty
registers and AXI slave   ``u_regs.*`` and ``u_axi_slave.*``
clock and reset           ``u_clock_reset.*``, with the clock gates and the ``clk_cfg`` root, phase and output
                          delay cells
scan cells                ``scan_*`` (lockup latches, the scan enable tree, the ``scan_mode`` buffer and the
                          ``clk_scan`` balance buffers), and every buffer or inverter that is driven from ``clk_scan``,
                          ``scan_en``, ``scan_mode`` or ``scan_in`` through buffers and inverters alone
clock tree                ``clkbuf_*``, ``clock_balance*``, ``lane_clock_balance*``, ``cfg_balance*`` and
                          ``sram_clock_buffer_*``, and every other buffer or inverter whose loads, followed through
                          logic, are all clock pins
hold cells                ``hold<N>`` and any other delay cell (``HB*``)
tie cells                 ``TIEHI*`` and ``TIELO*``
port buffers              ``input<N>``, ``output<N>`` and ``<port>_buffer``
repair buffers            ``rebuffer``, ``load_slew``, ``max_length``, ``wire`` and ``split``, each with its number
remapped logic            ``remap<N>``, gates of the logic cones that setup repair rebuilt
synthesized logic         ``_<N>_``, gates whose synthesized names keep no unit
tap cells                 cells without a Liberty view, which draw no power
other                     every other cell
========================  ==========================================================================================

The second table gives every cell outside the units, the scan cells and the tap cells to the unit that it serves. From each such cell the walk follows the outputs through logic, and through a clock gate from its clock pin, to the registers, clock gates and macros that they reach. A scan flip-flop that is reached at ``SI`` or ``SE`` counts as scan. A cell that reaches the registers of one unit is given to it, and one that reaches several goes to the row ``several units``. A cell that reaches none, only lanes and output ports, is given by the same walk backwards to the unit that drives it, or else to ``lanes and ports only``. The buffers near a clock root reach several units, so each unit's row holds only the part of its tree that serves it alone.

SLVT share
----------

Instances of the kit's cells in the final netlist are counted by flavor (``_R``, ``_L``, ``_SL``), without fill, taps and decaps. At the top the share is also given for the whole block, with the lane's cells counted eight times.

Clock trees
-----------

A timing session for each corner reads the final netlists and parasitics and the functional constraints with propagated clocks. Derates are removed before the clocks are measured, because they belong to the timing margins and not to the tree. For each clock the latest rising arrival at the clock pin of a kit flip-flop or latch is its insertion, and the spread from the earliest early arrival to the latest late arrival is its skew, as the clock latency report takes them. SRAM clock pins are left out, because they are taken from the tree ahead of the registers on purpose, and so is a register that makes a generated clock (the ``clk_cfg`` divider), which is part of that clock's path.

==============  ========================  ==========  =========
clock           insertion measured at     insertion   skew
==============  ========================  ==========  =========
``clk_core``    lane flip-flops           600 ps      100 ps
``clk_cfg``     its flip-flops            700 ps
``clk_tx<i>``   its flip-flops            600 ps      80 ps
==============  ========================  ==========  =========

Skew of ``clk_core`` is taken over every flip-flop of the block, the top's own and the lanes'. Each limit must hold at every corner. The lane alone gives only its own part of each tree, from its clock pins. Sign-off reports the mean arrival of each clock for each mode and corner (``clock_arrival_CLOCK_MODE_CORNER_ns``), ``clock_latency_ns`` and one ``clock_skew_ns`` for each level, but not the latest arrival or the skew of each clock, and at the top it counts only the top's own registers. The targets are therefore judged from the flat session.

Flat timing
-----------

Sign-off times the top with the lane's timing views, so paths that cross into a lane are timed only as far as the view goes. The flat session reads the top's and the lane's final netlists, links ``bsf_top``, reads the top's parasitics and each lane's under its instance (``read_spef -path u_lane<i>``), and times setup and hold in both modes at SS, TT and FF, one session for each mode and corner. Every loaded net must have parasitics. Clock gating checks that the timer infers on the clock muxes are listed apart and not judged here, because sign-off judges gating checks itself. The top's constraints leave the crossings inside a lane (the FIFO words and Gray pointers, the synchronizer inputs and the scan paths through lockup latches) and the lane's shift-mode rule on its scan flops to the lane's own constraints. Without them the FIFO words of a lane are timed as one-cycle paths from ``clk_core`` to ``clk_tx<i>`` and miss setup by about 1 ns. ``lane_exceptions.py`` therefore writes the exceptions of ``bsf_lane_func.sdc`` and ``bsf_lane_shift.sdc`` for every lane instance into the check's build folder at each run, and the flat session of each mode reads them after the top's constraints. Each lane clock is replaced by the top clock that reaches its pin (``clk_core``, ``clk_tx<i>`` for lane i, and ``clk_scan`` in the shift mode), and the queries run with the lane instance as the current instance. The generator sorts every line of the lane's constraints by the rules below and stops with the line's number on any other.

==========================================================================================  ==========================================================
lane constraint                                                                             in the flat design
==========================================================================================  ==========================================================
``create_clock`` on the lane's ports                                                        replaced by the top's clock, which must reach the pin
``set_case_analysis`` on the lane's ports                                                   the value that the top drives must reach every load of the
                                                                                            port inside the lane
exceptions on inner cells, pins and clocks                                                  set on each instance, ``all_registers`` cut to the
                                                                                            instance
exceptions that name only the lane's ports                                                  left to the top's own bounds on its ports
port delays, drivers, loads, derates, limits, clock uncertainty, sign-off's SDC procedures  replaced by the top's own constraints and its real paths
==========================================================================================  ==========================================================

Before the flat sessions, one session of the top with the lane as its timing views, as sign-off reads it, resolves the top's port references for each mode and corner (``reference.tcl``). The flat sessions take these pins in place of ``at_mean_arrival``, as :doc:`constraints`, Port budgets of the top, requires, and each session's line names the reference it used. The lane's own timing is sign-off's, so ``check-flat-lane`` serves only to try the sessions on one level.

Latency bound
-------------

The bound is held by assertions of the RTL. In ``bsf_lane``, ``latency_budget`` checks that the top's and the lane's latencies add up to at most ``LATENCY_LIMIT`` (40), and ``lane_latency`` that the last word of a block is written to the FIFO exactly ``LANE_LATENCY`` cycles after the block starts. In ``bsf_tile_buffer``, ``read_to_macro``, ``no_early_macro``, ``macro_to_column`` and ``no_early_column`` check that a column leaves the top exactly two cycles after its read, one register stage at a time. The check makes sure that these assertions and the limit of 40 stand in the RTL and that the workload run passes without any failed assertion. It then applies ``lane_extra_stage.patch`` and ``top_extra_stage.patch`` to copies of the RTL, each of which adds one register stage, and requires ``lane_latency`` and ``macro_to_column`` respectively to fail in the workload run. Both copies still pass the testbench's own comparison, so the assertions alone catch the longer pipeline.

Shift capture
-------------

In the shift mode the constraints of both levels cut the hold check to the D pin of every scan flop (see :doc:`constraints`, Crossings and exceptions). ``shift_capture.tcl`` records the pins of every hold false path as the shift constraints are read, so it covers exactly what the exception was given. For each pin it reads the ``next_state`` function of the flop's master from the Liberty file that the session loaded and evaluates it over every value of the other inputs and the state, with ``SE`` at 1, for both values of D. It then takes the value that the mode's case analysis leaves on the instance's own ``SE`` pin, which must be 1. A pin fails on either count. An unparsed function, a hold false path with anything but pins after ``-to``, and a rule that matches no pin fail the check too. The lane is checked alone with ``bsf_lane_shift.sdc``. The top is checked flat with ``bsf_top_shift.sdc`` and the lane's rule on each instance, as the flat timing reads them, so that every flop of the block is covered.

Checks of the ECO
-----------------

==========================  ================================================  =========================  ==========================
check                       target                                            make target                reads
==========================  ================================================  =========================  ==========================
capture gate                no edge passes the ingress capture gate while     ``check-gate-eco``         patched RTL, testbench
                            its enable is low
four-state start, RTL       no control output unknown after reset             ``check-xcheck-rtl``       patched RTL, testbench
four-state start, netlists  the same on the final netlists                    ``check-xcheck-top``       final netlists, testbench
hold fix                    as at the top, with the ECO's repair sessions     ``check-hold-eco``         DEF of each stage
idle power, release         the block's, the top's own and the lane's idle    ``check-power-release``    ``ratio.txt`` of the ECO's
                            ratios no higher than release 1.0's                                          and the lane's runs
==========================  ================================================  =========================  ==========================

The capture gate check runs the ``idle`` and ``gaps`` runs on the patched RTL with the module ``capture_gate`` (``scripts/checks/capture_gate.sv``). It counts the rising edges of the gate's output and those that arrive while the gate's enable is 0 and its test enable is 0, as the gate's latch holds it, and prints both. Each run must pass and give no such edge. The gate's clock stopping has no effect at the ports, so this check and the idle power check are the only ones that see a gate held open.

The four-state start runs the testbench's ``xcheck`` run, in which no control output may be unknown after the resets, on the patched RTL and on the ECO's and the lane's final netlists with the kit's cell models. Both pass. On release 1.0's netlists and on those of the capture gate's first layout it failed, through the reset-less chain ends at ``scan_out`` and the configuration side's unknown state after a start that releases ``rst_cfg_n`` before ``clk_cfg`` runs, which release 1.1 mends (:doc:`eco`, A known start). On the RTL it passes with or without that mend, because an ``if`` on an unknown condition takes its ``else`` branch, so only the netlist run shows it.

The hold-fix check of the ECO counts the cells of release 1.0's stages as at the top and gives the ECO's shift and functional sessions (``eco_shift.def``, ``eco_func.def``) their modes. The comparison with the release reads the summary lines of ``eco/release_power.txt``, copied from release 1.0's runs of ``check-power-lane`` and ``check-power-top``, and fails if any ratio is higher now.

Checks of release 1.2
---------------------

``make checks-lane-spares`` and ``make checks-top-spares`` run every check above on release 1.2's layouts (:doc:`floorplan`, Spare cells), with outputs in ``build/checks_spares/``, together with these:

==========================  ================================================  =================================  ==========================
check                       target                                            make target                        reads
==========================  ================================================  =================================  ==========================
spares                      every spare input tied by its cluster, every      ``check-spares-lane``,             final DEF, LEFs
                            output open, each register within the reach of    ``check-spares-top``
                            a spare flip-flop, spares 1.5% to 3% of the
                            standard-cell area
abstract                    the lane's abstract is release 1.0's              ``check-abstract-lane``            both LEFs
floorplan                   the floorplan check on the final layout           ``check-floorplan-lane-spares``,   final DEF
                                                                              ``check-floorplan-top-spares``
hold fix                    as for release 1.0 and 1.1, the spares told       ``check-hold-lane-spares``,        DEF of each stage
                            apart                                             ``check-hold-top-spares``
idle power, release         each ratio at most 0.1 points over release 1.1's  ``check-power-spares``             ``ratio.txt`` of both
==========================  ================================================  =================================  ==========================

The spare check (``scripts/spares/spares.py``) reads the DEF and the LEFs in one pass. A spare is an instance named ``spare_<cluster>_<cell>``, and a register any other instance of a flip-flop master. Each input pin of a spare must be on a net whose one driver is a tie cell of the same cluster and whose other pins are inputs of that cluster's spares, each output pin must be on no net, and each cluster must hold a spare flip-flop. The reach is the Manhattan distance from each register's centre to the nearest spare flip-flop's, and the area share that of the spares and their ties in the standard-cell area (fill, taps and macros left out, spares counted). It writes the spare list of the hand-off.

The hold-fix check counts the spares in the standard-cell area, and leaves their tied delay cells out of the hold-fix cells by their connections (see Hold fix). Its line gives how many it left out (62 at the top). With ``--spare-prefix spare_`` it fails on a layout that holds no such cell or has no nets, because the spares could not be told apart. The shift capture proof takes a flip-flop whose clock pin holds a constant, such as a spare's tied low, as capturing nothing. The idle power comparison reads ``flow/spares/release_power.txt``, copied from release 1.1's run of record, and allows each ratio 0.1 points more, which bounds the spares' leakage. The floorplan check follows a chain through the AND gate that holds each of the top's chain outputs low outside the shift, when that gate's other input comes from ``scan_en`` through buffers alone.

``check-floorplan-gate-bad`` holds that rule to a small layout of eight chains of one flip-flop, each ending in such a gate (``tests/cases/floorplan_bad/chain_gates.def``). The six gates held by ``scan_en`` through buffers pass their chains. The two whose other input is ``scan_mode`` through a buffer or ``scan_en`` through an inverter stop theirs, so the chain rule alone fails, naming exactly those two chains. ``make check-spares-bad`` runs it, and so does ``make signoff``.

Up to the run of record ``record-04`` the top's checks read release 1.0's functional constraints on every release. Those of release 1.1 differ from them only in the false path to the chain outputs, which the chain outputs' gates leave without a path in the functional mode. Run again with each release's own constraints on the layouts of ``record-04``, the flat timing and the idle power give the figures of the runs of record, and the constraints that the sessions applied differ in that false path alone. On release 1.2 every timing and power session's report is the same as in ``build/checks_spares/``. On release 1.1 the flat sessions' reports are the same as with release 1.0's constraints on the same layout.

=========================  ===========================  ===========================
figure                     release 1.1 (``record-03``)  release 1.2 (``record-04``)
=========================  ===========================  ===========================
flat timing, worst setup   +5.4 ps (func SS)            +5.4 ps (func SS)
flat timing, worst hold    +4.3 ps (shift FF)           +4.3 ps (shift FF)
idle power, block          3.6% (4.016 of 110.246 mW)   3.6% (4.017 of 110.265 mW)
idle power, own logic      11.4% (2.847 of 24.925 mW)   11.4% (2.847 of 24.929 mW)
=========================  ===========================  ===========================

Checks of release 1.3
---------------------

Release 1.3 is a metal-only change on release 1.2's routed top, in which some spares are taken off their tie nets and wired into the function (:doc:`integration`, Metal-only changes). The change writes the spares that it used to ``build/bsf_top_metal/reports/used_spares.txt``, one line for each pin of each used spare, after a header line:

::

    instance cluster master pin net
    spare_c12_flop0 c12 SDFHx1_ASAP7_75t_R CLK clknet_leaf_40_clk_core
    spare_c12_flop0 c12 SDFHx1_ASAP7_75t_R D metal_capture_next

Every signal pin of a used spare is listed. A pin that stays tied is listed with its tie net, and an output left open with the net ``-``.

==========  =================================================  ======================  ==============================
check       target                                             make target             reads
==========  =================================================  ======================  ==============================
spares      every used spare wired as listed, every other      ``check-spares-metal``  final DEF, list of used
            spare tied and open, and the unused spares within                          spares, LEFs
            release 1.2's reach and share
==========  =================================================  ======================  ==============================

The spare check is given the list with ``--used``. Each listed spare must be in the layout with the listed master and cluster, every signal pin of its master must be listed, and each pin must be on exactly the listed net. An output listed as ``-`` may be on no net or alone on its net. An input of a used spare must not be open, and a spare whose inputs are all still tied and whose outputs are all open is not used, so it fails too. Every spare that is not listed is checked as in release 1.2. The reach is then measured from every register, the used spare flip-flops included, to the nearest unused spare flip-flop, and the area share counts the unused spares and every tie cell. Both are judged against release 1.2's targets. The check prints each used spare with its cluster and pins, and the spare list gains a column ``use`` that holds ``used`` or ``spare``. Without ``--used`` the check and its list are those of release 1.2.

The hold-fix check needs no list, because it tells a used spare delay cell by its connections. Such a cell is in no repair stage's DEF, so it is given as unassigned. Its list of counted cells (``--cells``) gives each cell's master, area and mode.

``make checks-top-metal`` runs every own check of the top on release 1.3's layout, with release 1.2's lane and the top's settings pointed at ``build/bsf_top_metal`` and its functional constraints (``constraints/bsf_top_eco_func.sdc``): the spare check above, the floorplan check, the scan shift through all 72 chains with release 1.3's chain table, the four-state start on release 1.3's RTL and on the final netlists, the hold-fix share, the idle power with ``CAPTURE_FREE`` at its reset value and its comparison with release 1.2's run of record (``flow/bsf_top_metal/release_power.txt``, 0.1 points allowed), the SLVT share, the clock trees, flat timing, the shift capture proof, and the capture gate's checks below. The lane's own checks are those of release 1.2 (``make checks-lane-spares``), since the lane is release 1.2's. Outputs go to ``build/metal_checks``.

The capture gate is checked three ways. ``check-gate-metal`` is ``check-gate-eco`` on release 1.3's RTL and testbench with the bit clear, and counts no edge while the gate's enable and test enable are both low. ``check-capture-free`` runs the testbench's ``capture`` test and the ``idle`` and ``workload`` runs with ``+capture_free=1`` as sign-off runs them, then the ``capture`` and ``idle`` runs with a monitor on the gate (``scripts/checks/capture_free.sv``, connected by ``scripts/checks/capture_probe.py``): with the bit clear no edge may pass while the enable is low or while the testbench holds the ingress quiet, and with the bit set every edge must pass. ``check-capture-free-netlist`` runs the same monitor on all 50 clones of release 1.3's final netlist. ``check-power-free`` measures the idle power with the bit set, which is stated as the cost of the way back and not judged against the limit, since the limit holds with the bit at its reset value. A run that fails or a report that is not read still fails it.

Bad inputs
----------

The inputs are in ``tests/cases/checks_bad/``, but ``check-power-rows-bad`` edits a copy of the top's report in its own folder, and ``check-floorplan-gate-bad`` reads ``tests/cases/floorplan_bad/``. Each ``-bad`` target passes only if its check fails, and fails for the expected reason.

========================  ==================================  ===================================================================
make target               bad input                           expected failure
========================  ==================================  ===================================================================
check-scan-bad            ``scan_shortcut.tcl``               flop 300 of the lane's chain 3 takes its scan input from flop 100,
                                                              so chain 3 shifts through 362 flip-flops instead of 561
check-hold-bad            ``hold_heavy.def``                  two hold buffers among four gates, 38% of the area
check-power-bad           ``lane_gate_open.patch``            lane 0's clock gate held open in the idle run, measured against the
                                                              workload of ``check-power-lane``
check-power-rows-bad      the full-load report of             the first ingress row deleted and the first ``clkbuf_*`` row cut
                          ``check-power-top``, edited         short, so that two cells have no row and a line is not read, while
                                                              the sums stay within 0.5%
check-slvt-bad            ``slvt_heavy.v``                    two SLVT cells among four
check-clocks-bad          ``clock_late.sdc``                  ``clk_core`` reaches the lane 500 ps late, past the insertion limit
check-flat-bad            ``setup_tight.sdc``                 500 ps more setup uncertainty on ``clk_core``
check-latency-bad         ``lane_no_assertion.patch``         RTL whose lane has lost ``lane_latency``, so the assertion is
                                                              missing and nothing fires on the longer lane
check-capture-bad         ``scan_enable_low.tcl``             the lane's first scan flop by name takes ``SE`` from a tie-low
                                                              cell, so exactly that flop's D pin is unproven
check-exceptions-bad      ``lane_clock_groups.sdc``           clock groups added to the lane's functional constraints, which the
                                                              generator of the lane's exceptions has no rule for
check-power-release-bad   ``power_worse.txt``                 release 1.0's summary lines with the block's idle power raised
                                                              from 5.806 to 6.106 mW
check-xcheck-bad          the top's final netlist, edited     the D input of ``in_ready``'s flip-flop on an undriven net, so
                                                              that ``in_ready`` stays unknown
check-gate-bad            ``capture_gate_open.patch``         the capture gate's test enable inverted, so that it stays open in
                                                              the functional mode
check-spares-tiny         ``spares_bad/tiny.def``             a small layout of two clusters passes, and fails with one spare's
                                                              clock pin taken off its tie net and with one cluster moved 200 um
check-spares-bad          each level's final DEF, edited      the same two edits on release 1.2's layouts, moving every cluster
                                                              whose flip-flops reach the worst register
check-capture-spares-bad  ``spare_clocked.tcl``               the lane's first spare flip-flop takes a register's clock leaf
                                                              with its ``SE`` still tied low, so exactly its D pin is unproven
check-random-start-bad    ``cfg_started`` tied to 1 in a      the ``randstart`` run from a random start fails on at least one
                          copy, and release 1.0's RTL.        seed of each (:doc:`eco`, A random start). The copy whose request
                          ``request_gate_open.patch`` is      gate is held open passes seeds 1 to 8 and is reported, not
                          run beside them                     judged
check-floorplan-gate-bad  ``floorplan_bad/chain_gates.def``   the gates at the ends of chains 3 and 6 take their other input
                          with its own settings               from ``scan_mode`` through a buffer and from ``scan_en`` through
                                                              an inverter, so exactly those two chains end there, while the
                                                              six gates held by ``scan_en`` pass theirs
check-spares-metal-bad    release 1.2's top DEF, edited by    ``spare_c12_delay0`` spliced before the D pin of the register
                          ``metal_bad/wire.py``               nearest it, and ``spare_c12_flop0`` clocked from that register's
                                                              leaf with D on the same data net, pass with the list that the edit
                                                              writes. The check fails with the flip-flop's D left on its tie
                                                              net, and with ``spare_c12_nand0``'s input moved onto the data net
                                                              while the list leaves it out.
check-hold-metal-bad      release 1.2's top DEF, edited by    the spliced ``spare_c12_delay0`` counts as one more hold-fix cell
                          ``metal_bad/wire.py``               (3,771 against 3,770), and a hold delay cell renamed
                                                              ``spare_c12_delay9`` still counts. The copies have no sign-off
                                                              report, so each run fails on the slack alone and the lists of
                                                              counted cells are compared.
check-capture-free-bad    release 1.2's RTL, and              the ``capture`` run fails on release 1.2's RTL, where ``0x0018``
                          ``metal_bad/capture_free_cut.       answers DECERR, and the monitor fails the copy in which the bit
                          patch`` on a copy of release        does not reach the gate (no edge passes with the bit set)
                          1.3's RTL
check-gate-metal-bad      ``capture_gate_open.patch`` on a    the gate's test enable inverted, as for ``check-gate-bad``
                          copy of release 1.3's RTL
check-metal-scripts-bad   ``metal_bad/start.def`` and its     the layer comparison refuses a layout whose supply wire moved,
                          copies                              and the splice a scratch layout that lacks a touched net
========================  ==================================  ===================================================================

Checks of release 1.4
---------------------

Release 1.4 lays both levels out anew, so the checks of the lane and the top with their spares (Checks of release 1.2) run on its layouts, with the capture gate's checks of release 1.3 moved to the release's RTL and netlists, and two tests of the faults that release 1.4 mends. ``flow/release.mk`` holds them. The checks of the spares that a metal-only change used, and of its scripts, run at commit 43a8b04 with release 1.3.

==========================  ================================================  ==============================  ==========================
check                       target                                            make target                     reads
==========================  ================================================  ==============================  ==========================
enable test                 a tile goes whole to the lanes enabled at its     ``check-enable``                patched RTL, testbench
                            first beat's transfer, and ``STATUS`` agrees
FIFO reset                  no stale word after a core reset, whatever the    ``check-fifo-reset``            ``rtl/``, own bench
                            skew between the request and the pointer
``CLOCK_CTRL`` and gate     as for release 1.3                                ``check-capture-free``,         patched RTL, final
                                                                              ``check-capture-free-netlist``  netlists
idle power, bit set         stated, not judged                                ``check-power-free``            final netlists
==========================  ================================================  ==============================  ==========================

The enable test is the testbench's ``enable`` run (``eco/bsf_top_tb_enable.patch``). Lane 0's PHY keeps only the 16 credits of its link reset while it is held, so lane 0's two tile buffers fill and the next tile's first beat waits in the ingress. Four steps then write ``CTRL`` while the beat waits: from 0x03 to 0x01 with tile 3's first two beats held (``STATUS`` must read 0x10301 before and after, and lane 1 must send 384 words), from 0xFF to 0xFD just after a first beat's transfer, around a first beat in the skid register behind a one-beat tile, and 0x01 then 0x03 while the pass-2 tile of a three-pass case waits. A fifth step holds every link but lane 1's until those lanes' tile buffers are full, writes 0x02 and offers a tile, which lane 1 must take within 2,000 cycles, since a disabled lane never holds the ingress. Each lane's words are compared with the model's case, which holds the words of the same stream with no ``CTRL`` writes. While lane 0 is released, ``STATUS`` must show lane 1 pending as long as more than 64 of its words are to come. The sign-off testbench runs the test after the ``starve`` run's own, since sign-off takes twelve runs at most. ``check-enable`` runs it alone in four states.

The FIFO reset check (``scripts/checks/fifo_reset.sv``) takes the lane's FIFO and sender alone. It writes 85 words, so that the pointers stand at gray(21) and the storage holds older words, lets them all leave the link, applies the core reset alone for 16 cycles and writes 17 more words with the receiver holding its credits. It forces the input of the request's synchronizer to a copy of the request delayed by 0, 0.1 or 0.3 ns against the pointer's, and in a second sweep the pointer's against the request's, each over 80 phases of ``clk_tx`` in steps of 20 ps, and checks that the delay seen and the phase are those asked for. A trial fails on a stale word, a word lost, a word never written, a discarded word or a credit count changed by the reset. The check needs the simulator's exit code 0, which a failed assertion of the RTL turns to 1, and the last line ``FIFO RESET PASS``. It runs in under a second. It does not model metastability, and every pointer bit takes the same delay.

The bad cases undo each mend in a copy of the RTL (``tests/cases/faults_bad/``). ``check-enable-bad`` requires release 1.3's ingress to fail every step of the enable test, and an ingress whose wait for the tile buffers counts lane 2 whatever its enable (draw 8 of sign-off's mutants, ``runs/mutants.rst``) to fail the step ``disabled while held`` alone, and ``check-fifo-reset-bad`` requires release 1.3's FIFO to send a stale word at some phases with the request late by 0.3 ns, and none with the pointer late. ``check-capture-free-bad`` applies the two capture gate mutants of ``tests/cases/capture_bad/`` to the release's RTL. Release 1.2's RTL, which answered DECERR at 0x0018 and which release 1.3's bad case also ran, is no longer built.

``make signoff`` runs ``checks-lane-release`` (the lane's checks of release 1.2 and the FIFO reset check), ``checks-top-release`` (the top's checks below, three at a time) and ``checks-release-bad`` (the bad cases of the spare check, the capture gate checks, the enable test and the FIFO reset check):

::

    check-spares-top check-floorplan-top-spares check-scan-top check-xcheck-rtl check-xcheck-top
    check-hold-top-spares check-power-top check-power-free check-slvt-top check-clocks-top check-flat-top
    check-capture-top check-gate-eco check-capture-free check-capture-free-netlist check-enable

The comparison of the idle power with an earlier release's run of record (``check-power-spares``) is not among them, because the layouts are new. The figures of release 1.3 stand beside release 1.4's in ``runs/record-06.rst``.
