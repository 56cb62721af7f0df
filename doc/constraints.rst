Constraints
===========

Ystad-BSF is timed in two modes at two levels. The functional mode (``func``) runs ``clk_core``, ``clk_cfg`` and the eight transmit clocks, and the scan shift mode (``shift``) runs ``clk_scan`` alone through the muxes at every clock root. The lane (``bsf_lane``) is hardened and timed on its own, and the top (``bsf_top``) is timed with the lane's timing views. Each level and mode has one file in ``constraints/``, written in picoseconds and femtofarads as the ASAP7 libraries are.

==========  ======================  ========================
level       func                    shift
==========  ======================  ========================
top         ``bsf_top_func.sdc``    ``bsf_top_shift.sdc``
lane        ``bsf_lane_func.sdc``   ``bsf_lane_shift.sdc``
==========  ======================  ========================

Clocks
------

============================  =============  ===========================================  =========  ==============
clock                         level, mode    defined on                                   period     uncertainty
                                                                                                     (setup, hold)
============================  =============  ===========================================  =========  ==============
``clk_core``                  both, func     port ``clk_core``                            941 ps     28.3, 10 ps
``clk_cfg``                   top, func      output of ``u_cfg_root_buf`` in the clock    1,882 ps   56.5, 10 ps
                                             and reset unit, ``clk_core`` divided by 2
``clk_cfg_out``               top, func      port ``clk_cfg_out``, from ``clk_cfg``       1,882 ps   56.5, 10 ps
``clk_tx0`` to ``clk_tx7``    top, func      ports ``clk_tx0`` to ``clk_tx7``             1,600 ps   48, 10 ps
``clk_tx``                    lane, func     port ``clk_tx``                              1,600 ps   48, 10 ps
``clk_scan``                  top, shift     port ``clk_scan``                            10,000 ps  300, 10 ps
``clk_scan``                  lane, shift    ports ``clk_core`` and ``clk_tx``            10,000 ps  300, 10 ps
============================  =============  ===========================================  =========  ==============

``clk_cfg`` is defined on the buffer after the divider flip-flop, which is found by its instance name whatever separator the netlist uses. A clock defined on the flip-flop's own output stops the tree builder. ``clk_core`` and ``clk_cfg`` are timed both ways, and so are the AXI ports against ``clk_cfg_out``. The transmit clocks are not declared asynchronous. The only paths between them and the core are the crossings below, and each of those has its own bound.

Every port has the driver ``BUFx4_ASAP7_75t_R`` and a 10 fF load. Cells and nets are derated by 5% early and late. The SRAMs (``fakeram_256x64`` and ``fakeregfile_128x64``) have typical views only and are derated by 10%. Transitions are limited to 250 ps and fanout to 32.

Modes
-----

=========  =============  ===========  ============  ==========================================================
mode       ``scan_mode``  ``scan_en``  ``clk_scan``  effect
=========  =============  ===========  ============  ==========================================================
func       0              0            0 (top)       clock muxes pass the functional clocks, gates follow their
                                                     enables, reset synchronizers drive their domains
shift      1              1            clock         every root is ``clk_scan``, gates are held open, reset
                                                     synchronizer outputs are held inactive
=========  =============  ===========  ============  ==========================================================

The test controller holds ``clk_scan`` low in the functional mode, so the top's functional constraints set it to 0. In the shift mode every port is timed at 40% of the ``clk_scan`` period against the mean clock arrival, with a minimum delay of 0.

Port budgets of the top
-----------------------

The top's budgets are those of :doc:`interface`, Port timing, each used as both the minimum and the maximum delay. The ingress budgets count from the mean ``clk_core`` arrival at the registers, through the sign-off procedure ``at_mean_arrival``, which gives the plain clock before the tree is built and a reference pin after it. The AXI budgets count from ``clk_cfg_out`` at its pin and the link budgets from each ``clk_tx<i>`` at its pin. Outside the shift mode the scan ports keep a delay against the mean ``clk_core`` arrival at 40% of its period (376.4 ps), with a minimum of 0, because every scan chain starts and ends on a ``clk_core`` flip-flop. At the top their paths are not timed in that mode, because ``scan_en`` leaves every scan input unused and nothing reads the chain outputs. The chains of the east lanes run about 380 um to the west edge, which one core period cannot cover, and the shift mode times those paths at its own period.

Once the tree is built, the reference is one register clock pin, the one nearest the clock's mean arrival at the registers of the session at every corner loaded. In a session of the top the lanes are timing views, so the pin is one of the top's own registers, and it can differ from corner to corner. Any timing of the top counts its port budgets from the pin that the top's constraints resolve in such a session of the same layout, mode and corner. A flat session, with the lanes as netlists, must therefore take that pin instead of resolving its own, which would be a lane flip-flop.

Port budgets of the lane
------------------------

The lane's budgets follow from the top's plan. The column interface is registered on the top side on the lane's own gated branch, and the top's clock tree balances the lane's ``clk_core`` pin against the lane's own insertion, so the top's column registers launch close to the lane's mean clock arrival. The configuration and reset inputs come from the west strip on the free branch, and the flow and status outputs go back there, so they cross up to about 400 um of the die. The link ports leave the top through a short path in the edge strip, and the top's budget for them is taken from the clock at the top's pin, so the lane's share is the top's figure plus the top's own clock and data paths.

==============================================  =====  =======  ============================================  ==========
ports                                           clock  delay    top's share (ps)                              lane keeps
==============================================  =====  =======  ============================================  ==========
``col_*``                                       core   in 400   clock to output 60, route 150, skew 100,      513 ps
                                                                margin 90
``cfg_*``, ``rst_core_n``, ``rst_link_core_n``  core   in 565   clock to output 60, route 350, skew 100,      348 ps
                                                                margin 55
``lane_ready``, ``lane_busy``, ``stat_*``       core   out 565  route 350, setup 20, skew 100, margin 95      348 ps
``tx_data``, ``tx_valid``                       tx     out 840  port budget 720, clock from port to lane pin  712 ps
                                                                60, lane pin to port 60
``tx_credit``                                   tx     in 700   port budget 640, port to lane pin 60          852 ps
                                                       (590     (10 at the least, less a clock path of
                                                       min)     up to 60)
``scan_*``                                      core   376.4    40% of the period, as at the top              536 ps
==============================================  =====  =======  ============================================  ==========

The ``clk_core`` ports count from the lane's mean clock arrival, and the link ports from ``clk_tx`` at the lane's pin. The last column is what is left for the lane inside one period after setup uncertainty. The minimum delay of every ``clk_core`` port is 0. The lane holds its input registers against data that changes at its mean clock arrival, and hold across the boundary is closed at the top, where both clock arrivals are known. The budgets stand in ``signoff/bsf_lane.toml`` as the lane's own limits.

Crossings and exceptions
------------------------

Every path between asynchronous clocks, and every path from an asynchronous input, is bounded with ``set_max_delay -ignore_clock_latency`` and has its hold check cut with ``set_false_path -hold``. No crossing is cut whole and no clock groups are declared, so a path that no bound names is still timed and shows up. The only paths cut whole are those of the top's chain ports in the functional mode.

==============================================  =====  ========  =================================================
paths                                           level  bound     reason
==============================================  =====  ========  =================================================
``rst_clk_n``, ``rst_core_n``, ``rst_cfg_n``    top    941 ps    asynchronous inputs, taken through a two-stage
                                                                 synchronizer in their own domain
``rst_tx<i>_n``                                 top    941 ps    link resets, synchronized into ``clk_core`` at
                                                                 the top and into ``clk_tx`` in the lane, so the
                                                                 shorter period binds
``rst_tx_n``                                    lane   1,600 ps  the link reset into ``clk_tx``
``clk_core`` to the first stages in ``clk_tx``  lane   941 ps    Gray write pointer and write-side reset state.
                                                                 One source period keeps the bits of one pointer
                                                                 value apart from the next, so the read side never
                                                                 sees two bits change at once
``clk_tx`` to the first stages in ``clk_core``  lane   1,600 ps  Gray read pointer, for the same reason
FIFO storage to ``clk_tx``                      lane   1,600 ps  a word is read at least two ``clk_tx`` edges
                                                                 after it is written, behind the synchronized
                                                                 write pointer
scan lockup latch outputs                       lane   941 ps    scan paths between ``clk_core`` and ``clk_tx``,
                                                                 unused while ``scan_en`` is 0
``scan_in*``, ``scan_out*``                     top    false     no data passes while ``scan_en`` is 0, and the
                                                       (func)    shift mode times these paths
D pins of the scan flops                        both   false     ``SE`` is 1, so no scan flop captures D
                                                       (shift,
                                                       hold)
==============================================  =====  ========  =================================================

In the shift mode ``scan_en`` holds ``SE`` at 1, so every scan flop takes ``SI`` and its D input captures nothing. The kit's scan flops (``SDFH*``) keep an unconditional hold check on D beside the checks for ``SE`` low, and the timer applies it whatever ``SE`` holds. The shift constraints of both levels therefore cut the hold check to the D pin of every scan flop and keep its setup check. The cut is sound only while every such flop ignores D with ``SE`` at 1 and sees ``SE`` at 1, which the shift capture check of :doc:`checks` proves on the final netlists.

The first stages are the flip-flops named ``stage1`` of the synchronizer wrapper ``bsf_sync``, sorted by the clock that reaches them. The lockup latches exist only after the scan chains are stitched, and the bound is set only where they are found. Each constraint file stops with an error when a query that an exception needs finds nothing, so that a renamed register cannot turn a bound into one that covers every path.

Sign-off configuration
----------------------

``signoff/bsf_lane.toml`` and ``signoff/bsf_top.toml`` include the locked limits of their level and add what follows the implementation:

- the netlist, layout and GDS of the flow,
- the two modes,
- the SRAMs with their own models,
- the lane as a hardened block at the top, with its abstract, GDS and one timing view for each corner,
- the scan ports and enable added after synthesis, and the lockup latches,
- a scheme for every crossing of :doc:`spec`, Crossings.

The top's supply feed points lie on the M9 straps under the bump pads. They are written into the top's configuration by ``scripts/bump_sources.py``, from the die and the straps of the top's DEF, so that they follow the floorplan:

.. code-block:: sh

   python3 scripts/bump_sources.py --def build/bsf_top/floorplan.def

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to the floorplan and scan targets, and exits 1 if any of them fails. It runs in continuous integration on the lane's placed DEF (``make check-floorplan``), and on a small bad layout in ``tests/cases/floorplan_bad/``, on which every rule but the top's must fail (``make check-floorplan-bad``).

=============  ==================================================================================
check          rule
=============  ==================================================================================
utilization    the lane's floorplan holds 60% of its core in cells, within 3 points
keepouts       no standard cell lies in a placement blockage or a macro's halo
pin_sides      in the lane, column, configuration, flow, status, ``clk_core`` and scan pins on the
               south edge, and link pins, ``clk_tx`` and ``rst_tx_n`` on the north edge. At the top,
               ingress, AXI, test, ``clk_core``, ``clk_cfg_out`` and the domain resets on the west
               edge, links 0 to 3 on the north edge and 4 to 7 on the south edge
orientation    at the top, lanes 0 to 3 unmirrored and lanes 4 to 7 MX
channels       at the top, the channels between lanes 12 um wide at most and free of standard cells
layers         signals on M1 to M6 in the lane and M1 to M7 at the top, in the flow's settings
               and in the layout, supplies up to M6 in the lane and M9 at the top
chains         eight complete chains from ``scan_in`` to ``scan_out``, traced through buffers and
               lockup latches
balance        chain lengths within 10% of the longest
=============  ==================================================================================

Continuous integration
----------------------

``make ci`` (run by ``.ci/run``) runs every step below and ends with a count of the steps that passed and failed. Three groups run side by side: the sign-off checks of the lane, those of the top, and the flow followed by the checks of what it made. Each sign-off run writes to its own folder under ``build/constraints/ci/``, and rows of ``signoff/pending`` keep a known miss from failing a step.

=======================  ==========================================================================  ========
step                     what it runs                                                                time
=======================  ==========================================================================  ========
``ci-signoff-lane``      sign-off checks lock, design, bench and mutants of the lane                 286 s
``ci-signoff-top``       the same checks of the top                                                  1,319 s
``ci-lane``              the lane's flow through global placement and scan stitching, its checks     175 s
                         and the proof that its netlist equals the RTL
``ci-early-lane``        the sign-off's early run on the lane's placed DEF                           364 s
``check-floorplan``      the floorplan and scan check on the lane's placed DEF                       4 s
``ci-early-top``         the sign-off's early run on the top's synthesized netlist, with the         429 s
                         lane's timing views, which are built first
``check-floorplan-bad``  the same check on the bad layout, which must fail                           1 s
=======================  ==========================================================================  ========

The times are those of one run from an empty build folder, on a machine that other jobs loaded to about 20 on its 15 cores, 1,319 s in all. The top's mutants set the total, and the lane's mutants were not drawn in that run. Without mutants and without that load the same steps took 414 s.
