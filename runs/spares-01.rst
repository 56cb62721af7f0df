spares-01 and spares-02: spare cells of release 1.2
===================================================

Each run is ``make spares`` on a built release 1.1 (the build of commit 4667427, whose layouts are those of ``record-03``), eight threads, about one minute for both levels, with the figures of the spares session's own extraction.

spares-01
---------

The lane alone, with the places drawn at least 8 um apart. The first session placed 432 spares in 24 clusters, each within 4.8 um of its place, and routed the 72 tie nets. The router's first pass left 89 violations where the new wires met released ones, and its repair passes took up released nets in those windows until none was left. Setup and hold were those of the release (+69.0 and +13.8 ps on the session's extraction). The lane's abstract written from the new layout was byte for byte release 1.0's, and its timing views differed in the fifth digit of a few indexes.

spares-02
---------

Both levels, with the places drawn at least half the reach apart, so that the top's extra clusters spread beyond the register block. The lane kept 24 clusters and the top took 31, 24 of them for its 47 um reach.

====================================  =====================  =====================
figure                                lane                   top
====================================  =====================  =====================
spares and tie cells                  432 and 72             589 and 93
legalized within                      4.8 um                 10.0 um
released nets routed again            56                     90
setup at SS, hold at FF (session)     +69.0, +13.8 ps        +5.4, +8.9 ps
====================================  =====================  =====================

The count of released nets routed again compares each net's routing in the release's DEF with the new one (``scripts/spares/rerouted.py``). A count in the session by wire length had given 36 for the lane, since a net can be routed again to the same length.

so-spares
---------

The whole sign-off of each level on spares-02. The lane gave ``SIGNOFF PASS`` (28 passed). The top failed ``levels`` alone: the check looks for the lane's own run under the lane's name, and release 1.2's lane is signed off as ``bsf_lane_spares``, so the top's configuration names that run's report under the lane's macro. ``levels`` then passed in a run of its own. Every other group of the top passed (29), with the goals below.

::

    bsf_lane_spares  cells_added = 504, cells_removed = 0, cells_moved = 0, cells_resized = 0, nets_rerouted = 128
    bsf_top_spares   cells_added = 682, cells_removed = 0, cells_moved = 0, cells_resized = 0, nets_rerouted = 183

Sign-off counts the new tie nets among the nets routed again (72 and 93).

Own checks on spares-02
-----------------------

Three of the checks failed on their first run on the new layouts, each through the check, not the layout (review rows S1 to S3 of :doc:`../doc/design_review`):

- the shift capture proof, on the 72 spare flip-flops of the lane, whose ``SE`` is tied low. It now takes a flip-flop whose clock pin holds a constant as capturing nothing, and ``check-capture-spares-bad`` shows it failing once a spare is clocked.
- the floorplan check on the top, on every lane chain, at the AND gates that release 1.1 put ahead of the chain outputs. It had never run on release 1.1's top, and fails there too without the fix.
- the hold-fix check, which counted the lane's 48 spare delay cells as hold fixes (2.79% in place of 2.69%).

The top's GDS differed between two merges of the same DEF by the time stamps that KLayout writes, which the lane's merge already left out. The top's merge now leaves them out as well.
