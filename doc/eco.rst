Release 1.1: the ingress capture gate and a known start
=======================================================

Release 1.1 is release 1.0 with one functional ECO on the top level, made on release 1.0's routed database. It has two parts. The ingress's 1,034 capture registers (the 512-bit beat and skid registers and their last, pass and start-of-stripe tags) take no clock edge while no beat is offered and none is held. And the top starts from a known state after its resets whatever the order in which they are released: the configuration side is reset when ``clk_cfg`` starts, and every chain output is held low outside the shift. The lane and every other part of the top are those of release 1.0.

From release 1.4 the ECO is a stage of the top's own flow, run on the top's routed layout of each build, and it adds the capture gate and the chain outputs' gates alone. ``cfg_start`` and its gates, and ``CLOCK_CTRL``'s register, stand in ``rtl/`` and are synthesized, placed and timed with the rest of the top (:doc:`design_review`, D3). The sections below describe release 1.1, and say where release 1.4 differs.

Why
---

Release 1.0 met the idle limit on the lane and on the whole block, but the top level's own logic, measured alone, idled at 18.4% of its full-load standard-cell power against the limit of 15% (:doc:`integration`, Idle power). The ingress drew 1.367 mW of the top's 4.636 mW in idle, because its gate stays open while ``in_ready`` is high, so that the first beat after an idle spell is captured in its own cycle. Its 1,034 capture registers therefore took every ``clk_core`` edge with no beat offered.

The change
----------

The patch ``eco/bsf_top_rtl.patch`` adds a clock gate (``u_capture_gate``, through the ``bsf_clock_gate`` wrapper) inside ``bsf_ingress``. It is driven by the ingress's own clock and clocks the beat and skid registers, with the enable below. The registers' load conditions are unchanged, and the control registers (``beat_valid``, ``skid_valid``, ``in_ready``, the framing state) stay on the ingress clock.

::

    capture_enable = in_valid || beat_valid || skid_valid

A beat is offered in the cycle in which ``in_valid`` is high, so the gate passes the edge that takes it, and a beat held in either register is moved on under the same enable. Nothing is seen at the ports that was not seen before, and ``in_ready`` keeps its rule. ``make`` applies the patch to a copy of ``rtl/`` under ``build/bsf_top_eco/rtl``, and the testbench patches (``eco/bsf_top_tb.patch``, then from release 1.4 ``eco/bsf_top_tb_capture.patch`` and ``eco/bsf_top_tb_enable.patch``) to a copy of ``tb/``. From release 1.4 the patch holds the gate alone, whose test enable is ``scan_mode`` or ``CAPTURE_FREE``, and the gate also clocks the enables that each beat carries (1,050 registers).

The enable's ``in_valid`` term arrives 470 ps after the registers' mean clock, too late for the ingress's root gate. The gate is therefore cloned at the leaves of the ingress tree, where its clock arrives late enough, as derived in :doc:`floorplan` (Ingress capture gate).

A known start
-------------

The four-state start (the testbench's ``xcheck`` run, :doc:`checks`) failed on release 1.0's final netlists and on the capture gate's first layout, although it passes on the RTL. Its sequence releases ``rst_clk_n``, ``rst_core_n`` and ``rst_cfg_n`` together, then applies the core reset alone and the configuration reset alone. Traced back on the netlists, the unknown values had three sources (``runs/eco-05.rst``):

- ``scan_out``: the registers at the ends of the chains have no reset, so the chain outputs are unknown in the functional mode. The RTL ties ``scan_out`` low.
- the configuration side: ``rst_cfg_n`` was released before ``clk_cfg`` ran, so the AXI slave and the configuration reset's own synchronizer held unknown values until the later configuration reset. The slave's request reached the register block after the core reset, and its ``done``, ``acknowledge`` and read-back state turned unknown and stayed so, since a counter that is unknown stays unknown. In silicon such a request is a random access to a register. The RTL hides it, because a condition that is unknown takes the ``else`` branch of an ``if``.
- lane 0's link: the slave's unknown calibration write held the lane gates' enables unknown until the core reset, and at its start lane 0's ``clk_core`` edge came with an unknown level, which put unknown words on its link.

The patch of release 1.1 adds ``cfg_start`` to the clock and reset unit (in ``rtl/`` from release 1.4): two registers on the free branch of ``clk_core``, cleared by the divider's reset, that shift in a one where ``clk_cfg`` falls, as ``rst_core_cfg_n`` changes. Its second register is ``cfg_started``. Until it is set, the configuration side's reset is held, and ``bsf_top`` keeps the slave's request from the register block. The configuration side is thus reset by the first two edges of ``clk_cfg`` after every divider reset, the depth of its reset synchronizer, so that whatever the synchronizer held while the clock was stopped has left it before the reset is released (:doc:`spec`, Crossings, and :doc:`interface`, Resets). The calibration write is not held: until the configuration side is reset its clock is stopped, so it writes nothing, and the lane gates are held open by the core reset meanwhile.

Each chain output port goes through an AND with ``scan_en``. In the shift it passes the chain, and outside it the port is low, as in the RTL (:doc:`spec`, Scan).

The ECO flow
------------

``make eco`` runs the ECO stage on a built top (``make top-gds``), and ``make signoff`` runs it between the top's layout and its spares. Where the layout holds the ``cfg_start`` registers already, as from release 1.4, the second session adds only the chain outputs' gates.

==============================  =====================================================================================
step                            what it does
==============================  =====================================================================================
patched copies                  ``build/bsf_top_eco/rtl`` and ``tb``, from ``rtl/``, ``tb/`` and the two patches
synthesis                       the patched RTL, with the release's synthesis script and settings
cones                           ``scripts/eco/cones.py`` compares the patched netlist with the release's. Each new
                                named cell is a clock gate whose enable cone is traced back to registers and ports
                                that the release holds by name, and each register whose clock now comes from it is
                                listed. In release 1.1 the ``cfg_start`` registers, which the second session added,
                                were named to it. Any other difference stops the ECO.
first session (``cones.tcl``)   on release 1.0's ``final.odb``: fill removed, the cone's cells added, the gate cloned
                                at every leaf that clocks moved registers, the enable and test enable buffered to the
                                clones, new cells placed with every released cell locked, touched nets routed again
                                and extracted. An OR of more than two inputs on the enable is split so that the port
                                passes a two-input OR alone, whatever shape synthesis gave the cone. A test enable
                                from a register (release 1.4) takes its cone's strongest sizes and a buffer amid the
                                clones
second session (``start.tcl``)  ``cfg_start``'s two scan registers and their logic beside the divider reset's
                                synchronizer, stitched into the chain behind it; an OR (or NOR) with ``cfg_started``
                                on every load of the configuration reset's synchronizer and of the slave's request but
                                the chain and the request's own hold; an AND with ``scan_en`` ahead of each chain
                                output port's buffer, ``scan_en`` reaching the 72 gates through a tree of its own from
                                a buffer at its pin. New cells placed with the rest locked, routed and extracted
repair sessions                 shift mode hold, then functional setup and hold, on the extracted wires; setup by
                                buffering only and hold by delay cells, so no released cell is resized or moved
finish                          fill, netlist, parasitics and GDS as for the release; the chain table is the release's
                                with the two ``cfg_start`` registers (``scripts/eco/scan_chains.py``)
reports                         clock arrival by group of sinks and the SRAMs' clock lead, at SS and FF
==============================  =====================================================================================

The ECO's sign-off configuration is ``signoff/bsf_top_eco.toml``. Its functional constraints, ``constraints/bsf_top_eco_func.sdc``, are release 1.0's less the false path to the chain outputs, which the chain outputs' gates leave without a path. The ECO's layout sessions and the own checks of releases 1.1 and 1.2 read them too (:doc:`checks`). The configuration includes the top's locked limits unchanged, proves equivalence against the patched RTL's netlist, and keeps a ``[frozen]`` table against release 1.0's ``final.def``: ports, pins, pin order, outline, and the placement of every released cell. The 46 leaf buffers that the clones left without registers are removed and listed as exceptions, with their reason. Its goals record the cells added, removed, moved and resized.

Tests
-----

The locked testbench runs on the patched RTL and on the ECO's netlist in the ECO's sign-off, with one more test, ``gaps``, from the testbench patch. Sign-off takes twelve runs at most, so in the ECO's testbench the ``gates`` run goes on with the ``gaps`` test after its own, and ``+test=gaps`` runs it alone. It offers beats after an idle spell of several hundred cycles, every other cycle, and in bursts of one to three beats with gaps of one to 25 cycles. It raises ``in_valid`` in the first cycle after ``rst_core_n`` is released and in the first cycle after the ingress has emptied, and it checks ``in_ready`` in every cycle. It fails on an ingress whose capture registers are clocked only while ``in_valid`` is high, which no other run catches. The scan shift simulation through all 72 chains runs on the ECO's netlist among its own checks. The four-state start passes on the patched RTL and on the ECO's final netlists. It fails on release 1.0's netlists and on those of the capture gate alone (`A known start`_), so on the netlists it is the test of ``cfg_start`` and of the chain outputs' gates. On the RTL it is not: release 1.0's RTL passes it without them, as it passes every run of the locked testbench. On the RTL, the known start is seen by the random start below. The ``resets`` run applies the divider reset in mid-traffic and reads a register as soon as it ends, which the configuration side's reset at the clock start must let through. ``check-gate-eco`` counts the capture gate's edges while its enable is low, which nothing at the ports shows, and the mutants are drawn from the patched top (``runs/mutants.rst``).

A random start
~~~~~~~~~~~~~~

``make check-random-start`` runs the ``randstart`` test of ``eco/bsf_top_tb_random.patch``, applied after the testbench patch, on the patched RTL from a random start, over seeds 1 to 8. The simulator draws every variable under ``bsf_top`` from the seed. This covers the registers with and without reset, every word of the SRAM and register file models, and the latches of the clock gate cells. The testbench stays in four states, and an unknown input is taken as 0 inside the top. The test releases ``rst_cfg_n`` before the first ``clk_core`` edge, the core and link resets 72 cycles later and ``rst_clk_n`` 24 cycles after them, so the configuration side's reset synchronizer still holds its drawn value when ``clk_cfg`` starts. It reads every register before the first write and fails on a response with no access running. It then runs the whole ``resets`` test, and it ends with a read held across a divider reset, which must not be taken on the first two ``clk_cfg`` edges after the release and must then return ``CTRL``, and with four tiles. ``make check-random-start-bad`` runs the same seeds on a copy with ``cfg_started`` tied to 1 and on a copy whose register block takes the slave's request before ``cfg_started`` is set. Release 1.0's RTL, which the table below lists, is run by it at commit 43a8b04 only, since ``rtl/`` no longer holds it. From release 1.4 the test runs on the release's RTL with the first testbench patch and its own (every seed passes, and the ``cfg_started`` mutant fails 8 of 8). CI runs both targets.

============================  ============  ===============================================
RTL                           seeds failed  phases that failed
============================  ============  ===============================================
release 1.1                   0 of 8
``cfg_started`` tied to 1     8 of 8        divider restart on every seed, power-on and
                                            first accesses on seeds 3 and 6
release 1.0                   8 of 8        as with ``cfg_started`` tied to 1
request's gate held open      0 of 8
============================  ============  ===============================================

The drawn start alone catches the ``cfg_started`` mutant on seeds 3 and 6 only, because the synchronizer must be drawn high and stay high through any ``clk_cfg`` edge before the divider's reset takes hold. The divider restart catches it on every seed, and that phase checks the documented behaviour (:doc:`interface`, Resets) rather than a start. The ``resets`` test alone passes the mutant and release 1.0 from every seed, because its power-up holds ``rst_cfg_n`` low for 48 cycles with ``clk_cfg`` running. Which seeds catch through the drawn start changes with any change of the RTL or the testbench.

The mutant that holds the request's gate open (``tests/cases/checks_bad/request_gate_open.patch``, in which ``request_started`` is ``request``) keeps the configuration side's reset at the clock start, so it passes the divider restart. The gate only keeps from the register block a request that the slave holds before its first ``clk_cfg`` edges, and at power-on that request is drawn. It shows at the ports only where the drawn request writes ``CTRL`` or ``FORMAT`` with a value other than 0, which the drawn address, strobe and data bits give in about one start in 140. Seeds 1 to 8 draw none. Run over seeds 9 to 256, the mutant failed on seeds 86 and 250 alone, both in the first accesses, where ``FORMAT`` read ``00000a00`` and ``00000805``. ``make check-random-start-bad`` therefore runs it beside the other two and reports it without judging it. On the RTL the gate is seen only by chance, and the test that covers it is the four-state start on the netlists, in which the slave's unknown request reached the register block on release 1.0's netlists (`A known start`_). A netlist with the gate held open was not built, so that the four-state start fails on it rests on that trace.

Results
-------

The run of record ``record-03`` (``runs/record-03.rst``) rebuilt release 1.0 and the ECO from a clean checkout of commit 92967be. The ECO's sign-off passes with its frozen table, and every own check passes on its layout, the four-state start on the final netlists among them. ``record-02`` had the capture gate alone.

========================================  ==================  ==================  ==================
figure                                    release 1.0         capture gate        release 1.1
                                                              alone, record-02    (record-03)
========================================  ==================  ==================  ==================
idle power, top's own logic               18.4%               11.3%               11.4%
idle power, block and lane                5.3%, 1.4%          3.6%, 1.4%          3.6%, 1.4%
four-state start, final netlists          fails               fails               passes
setup slack at SS, sign-off               +17.3 ps            +17.4 ps            +17.4 ps
capture gate enable at SS, sign-off                           +20.5 ps            +24.3 ps
``cfg_started`` to the slave, SS                                                  +27.4 ps
hold slack at FF, sign-off                +7.8 ps             +7.8 ps             +7.8 ps
hold-fix share of the top                 5.98%               6.01%               5.99%
clk_core skew across the block            85.5 ps             93 ps               93 ps
flat timing, setup and hold               +6.1, +7.8 ps       +5.4, +4.4 ps       +5.4, +4.3 ps
cells added, removed, moved, resized                          91, 46, 0, 0        193, 46, 0, 0
mutants caught, control                   90%, 100%           86.7%, 100%         86.7%, 100%
========================================  ==================  ==================  ==================

The new near-critical path of the known start is the configuration reset: from ``cfg_start[1]`` on a leaf of the free ``clk_core`` tree, through its OR with the reset synchronizer's output and the reset's fan-out, to the slave's state registers on ``clk_cfg``, within one ``clk_core`` period, since ``cfg_started`` changes only where ``clk_cfg`` falls. It has +27.4 ps at SS and +433.8 ps at FF in sign-off.

The hand-off views of release 1.1's top are built by ``make views-eco`` into ``build/handoff/bsf_top_eco/``, under the top's own names. The lane's are release 1.0's.

Logic left clocked in idle
--------------------------

The ECO leaves clocked in idle only logic that serves a function there:

- the ingress's control registers and the trunk of its tree, which must take the first beat in its own cycle
- the registers and status counters on the free branch of ``clk_core``, which answer configuration reads and count link events at any time
- the AXI slave on ``clk_cfg``, which must take a request in the cycle it is offered
- the clock and reset unit, with its synchronizers, the ``clk_cfg`` divider and the two ``cfg_start`` registers
