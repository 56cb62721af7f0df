Release 1.1: the ingress capture gate
=====================================

Release 1.1 is release 1.0 with one functional ECO on the top level. The ingress's 1,034 capture registers (the 512-bit beat and skid registers and their last, pass and start-of-stripe tags) take no clock edge while no beat is offered and none is held. The lane and every other part of the top are those of release 1.0, and the ECO is made on release 1.0's routed database.

Why
---

Release 1.0 met the idle limit on the lane and on the whole block, but the top level's own logic, measured alone, idled at 18.4% of its full-load standard-cell power against the limit of 15% (:doc:`integration`, Idle power). The ingress drew 1.367 mW of the top's 4.636 mW in idle, because its gate stays open while ``in_ready`` is high, so that the first beat after an idle spell is captured in its own cycle. Its 1,034 capture registers therefore took every ``clk_core`` edge with no beat offered.

The change
----------

The patch ``eco/bsf_top_rtl.patch`` adds a clock gate (``u_capture_gate``, through the ``bsf_clock_gate`` wrapper) inside ``bsf_ingress``. It is driven by the ingress's own clock and clocks the beat and skid registers, with the enable below. The registers' load conditions are unchanged, and the control registers (``beat_valid``, ``skid_valid``, ``in_ready``, the framing state) stay on the ingress clock.

::

    capture_enable = in_valid || beat_valid || skid_valid

A beat is offered in the cycle in which ``in_valid`` is high, so the gate passes the edge that takes it, and a beat held in either register is moved on under the same enable. Nothing is seen at the ports that was not seen before, and ``in_ready`` keeps its rule. The frozen RTL in ``rtl/`` is not changed. ``make`` applies the patch to a copy under ``build/bsf_top_eco/rtl``, and the testbench patch ``eco/bsf_top_tb.patch`` to a copy of ``tb/``.

The enable's ``in_valid`` term arrives 470 ps after the registers' mean clock, too late for the ingress's root gate. The gate is therefore cloned at the leaves of the ingress tree, where its clock arrives late enough, as derived in :doc:`floorplan` (Ingress capture gate).

The ECO flow
------------

``make eco`` builds the ECO from a built release 1.0 (``make top-gds``). ``make signoff`` rebuilds release 1.0 first and then runs it.

==============================  =====================================================================================
step                            what it does
==============================  =====================================================================================
patched copies                  ``build/bsf_top_eco/rtl`` and ``tb``, from ``rtl/``, ``tb/`` and the two patches
synthesis                       the patched RTL, with the release's synthesis script and settings
cones                           ``scripts/eco/cones.py`` compares the patched netlist with the release's. Each new
                                named cell is a clock gate whose enable cone is traced back to registers and ports
                                that the release holds by name, and each register whose clock now comes from it is
                                listed. Any other difference stops the ECO.
first session (``cones.tcl``)   on release 1.0's ``final.odb``: fill removed, the cone's cells added, the gate cloned
                                at every leaf that clocks moved registers, the enable and test enable buffered to the
                                clones, new cells placed with every released cell locked, touched nets routed again
                                and extracted
repair sessions                 shift mode hold, then functional setup and hold, on the extracted wires; setup by
                                buffering only and hold by delay cells, so no released cell is resized or moved
finish                          fill, netlist, parasitics and GDS as for the release
reports                         clock arrival by group of sinks and the SRAMs' clock lead, at SS and FF
==============================  =====================================================================================

The ECO's sign-off configuration is ``signoff/bsf_top_eco.toml``. It includes the top's locked limits unchanged, proves equivalence against the patched RTL's netlist, and keeps a ``[frozen]`` table against release 1.0's ``final.def``: ports, pins, pin order, outline, and the placement of every released cell. The 46 leaf buffers that the clones left without registers are removed and listed as exceptions, with their reason. Its goals record the cells added, removed, moved and resized.

Tests
-----

The locked testbench runs on the patched RTL and on the ECO's netlist in the ECO's sign-off, with one more test, ``gaps``, from the testbench patch. Sign-off takes twelve runs at most, so in the ECO's testbench the ``gates`` run goes on with the ``gaps`` test after its own, and ``+test=gaps`` runs it alone. It offers beats after an idle spell of several hundred cycles, every other cycle, and in bursts of one to three beats with gaps of one to 25 cycles. It raises ``in_valid`` in the first cycle after ``rst_core_n`` is released and in the first cycle after the ingress has emptied, and it checks ``in_ready`` in every cycle. It fails on an ingress whose capture registers are clocked only while ``in_valid`` is high, which no other run catches. The scan shift simulation through all 72 chains runs on the ECO's netlist among its own checks. The four-state start passes on the patched RTL and fails on the final netlists, as it does on release 1.0's, through reset-less registers that reach control outputs by reconvergent gates (``signoff/pending``, :doc:`checks`, Checks of the ECO). ``check-gate-eco`` counts the capture gate's edges while its enable is low, which nothing at the ports shows, and the mutants are drawn from the patched top (``runs/mutants.rst``).

Results
-------

The run of record ``record-02`` (``runs/record-02.rst``) rebuilt release 1.0 and the ECO from a clean checkout. The ECO's sign-off passes with its frozen table.

========================================  ==================  ==================
figure                                    release 1.0         release 1.1
========================================  ==================  ==================
idle power, top's own logic               18.4%               11.3%
idle power, block and lane                5.3%, 1.4%          3.6%, 1.4%
setup slack at SS, sign-off               +17.3 ps            +17.4 ps
capture gate enable at SS, sign-off                           +20.5 ps
hold slack at FF, sign-off                +7.8 ps             +7.8 ps
hold-fix share of the top                 5.98%               6.01%
clk_core skew across the block            85.5 ps             93 ps
flat timing, setup and hold               +6.1, +7.8 ps       +5.4, +4.4 ps
cells added, removed, moved, resized                          91, 46, 0, 0
mutants caught, control                   90%, 100%           86.7%, 100%
========================================  ==================  ==================

The hand-off views of release 1.1's top are built by ``make views-eco`` into ``build/handoff/bsf_top_eco/``, under the top's own names. The lane's are release 1.0's.

Logic left clocked in idle
--------------------------

The ECO leaves clocked in idle only logic that serves a function there:

- the ingress's control registers and the trunk of its tree, which must take the first beat in its own cycle
- the registers and status counters on the free branch of ``clk_core``, which answer configuration reads and count link events at any time
- the AXI slave on ``clk_cfg``, which must take a request in the cycle it is offered
- the clock and reset unit, with its synchronizers and the ``clk_cfg`` divider
