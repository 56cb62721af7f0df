top-09 to top-16: the top rebuilt on the frozen RTL and closed by ECO
=====================================================================

The top was rebuilt from synthesis on the frozen RTL (commit ec8c741) and the lane of ``signoff-lane-06``, eight threads a run, about 12 minutes from synthesis to GDS. Each run was judged by ``signoff run signoff/bsf_top.toml --only slack,electrical -j 4`` and, from ``top-10`` on, by the flat timing and clock tree checks (``make check-flat-top check-clocks-top``). Slacks are sign-off's, at the corner named.

=======  ============================================  ==========  ===========  ==========  ============  =======  ===========
run      change                                        func setup  shift hold   other       hold cells    skew SS  flat
                                                       SS (ps)     worst (ps)   misses      (share)       (ps)     worst (ps)
=======  ============================================  ==========  ===========  ==========  ============  =======  ===========
top-09   synthesis on the frozen RTL                   met         −98.8 SS     slew, port  5,974 (9.5%)  --       --
top-10   clk_scan wires and port buffers kept, scan    met         met          port        4,931 (8.0%)  116.1    −62.6 hold
         enable middle level, route hold margin 8
top-11   clk_scan muxes balanced on global routes      −29.4       met          --          5,238 (8.3%)  --       −48.0 setup
top-12   as top-10, every port buffer kept             −20.8       −12.6 SS     --          (7.9%)        --       −67.4 hold
top-13   clk_core leaves balanced to the tile buffers  met         −3.5 FF out  --          (7.4%)        98.0     −59.9 hold
top-14   clk_scan muxes balanced at FF, own stage      −48.4       −11.4 SS     --          (7.4%)        121.3    −58.0 setup
top-15   ECO: hold cells out, shift hold repaired      −18.2       met          --          4,631 (7.5%)  --       --
top-16   ECO: sizing of the last setup misses          met         met          --          4,631 (7.5%)  121.0    −38.6 hold
=======  ============================================  ==========  ===========  ==========  ============  =======  ===========

What each run found, and why the next one changed what it did:

- ``top-09``: setup met at every corner; the root gates' enables, registered since ec8c741, no longer limit it. But repair on global routes had buffered the clk_scan wires as data (the functional mode holds clk_scan at 0), which put 150 ps more before lane 5's clk_tx mux and left the credit inputs 99 ps short of hold in the shift mode. Twenty scan-enable leaf inputs were at 260 ps of slew against 250, and ``in_data[299]`` had lost its port buffer.
- ``top-10``: the route stage keeps the clk_scan nets up to the muxes, each top chain's scan-enable buffer drives at most six leaves through a middle buffer, and the route stage's hold margin is 8 ps, since a margin of 15 ps took 3,943 more hold cells, nearly all on scan inputs. Sign-off slack passed in both modes. The flat check showed the lanes' clk_tx pins 20 to 55 ps ahead of their clk_core pins once routed (lanes 2 and 6 worst), which the lanes' FIFO crossings cannot take in the shift mode, and the clock check showed 116 ps of clk_core skew at SS.
- ``top-11``: the clk_scan muxes balanced on global routes left the lanes' pins within 6 ps and the flat shift hold at −24 ps, but the ingress inputs missed setup. Repairing the shift mode's hold on global routes as well, tried first, took 6,460 hold cells (14.9%) and was dropped.
- ``top-12``: the port buffers are kept from setup repair from the place stage on. The ingress inputs still missed setup: their capture registers were clocked about 100 ps ahead of the register that the input budgets count from (a tile buffer register at 555 ps), while hold cells for the shift mode sat on the same paths.
- ``top-13``: every clk_core leaf that drives registers only and lies more than 10 ps ahead of the tile buffers' mean gets delay cells (119 of 257 leaves). Setup met, the clock check passed at 98 ps of skew and 564 ps of insertion at lane flip-flops, and 13 tx data outputs missed the shift mode's output hold by 3.5 ps at FF.
- ``top-14``: a stage of its own balances the clk_scan muxes on global routes at FF, where the lanes keep the least hold. The flat shift hold fell from 436 ends to 28, but setup on four ingress inputs and the shift hold of nine AXI write data inputs missed, and the skew read 121 ps. Its whole sign-off is ``signoff-top-01``.
- ``top-15``: an ECO on the routed database takes out the hold cells on the paths that miss setup where neither mode's hold needs them (13 of 19), and repairs the shift mode's remaining hold misses on the extracted wires without padding ends that meet the margin (by default the repair took 4,057 cells for 125 ends). One ingress input was left at −18.2 ps.
- ``top-16``: a third ECO session sizes the cells on the last paths; by the flow's own extraction it gained about 4 ps, since those paths are mostly the buffers of a long wire from the west edge, but sign-off, on its own extraction, finds setup and hold met at every corner in both modes. Its flat timing still misses (setup −5.5 ps at SS on ingress inputs, shift hold −38.6 ps at SS inside the lanes) and so does its clk_core skew (121.0 ps at SS against 100). Its whole sign-off is ``signoff-top-02``.

The ECO runs in three sessions (``flow/bsf_top/eco_find.tcl``, ``eco.tcl`` and ``eco_setup.tcl``), because each session times one mode: the first lists hold cells on the functional mode's near misses that its own hold can spare, the second takes out those that the shift mode's hold at every end behind them allows and repairs that mode's hold, and the third sizes. The second and third each route the nets whose pins changed or whose cells moved, with incremental global routing and the router; both left no violation.
