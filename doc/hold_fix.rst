Hold-fix cells and hold slack
=============================

The tables below give, for each level, the hold-fix cells (hold buffers and delay cells) that the flow added for each mode, their area and share of the level's standard-cell area, and the worst hold slack of each mode at each corner. They are written by ``scripts/checks/hold_fix.py`` (``make check-hold-lane`` and ``make check-hold-top``, see :doc:`checks`) from the final DEF, the DEF of each repair stage and the whole sign-off's report, and copied here unchanged from the run of record ``record-01`` (``make signoff`` on commit f129109, ``runs/record-01.rst``). The limits are 8% of the standard-cell area in the lane and 10% at the top. A cell counts for the mode of the first stage that holds it, and the slack of a mode is that of sign-off's run of that mode.

Lane
----

========  =====  ==============  ===================  =========  ==================  ==================  ==================
level     mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
========  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_lane  func   1,011           78.0                 2.41       +40.4               +23.9               +13.3
bsf_lane  shift  131             10.7                 0.33       +40.4               +23.9               +13.3
bsf_lane  both   1,142           88.7                 2.74
========  =====  ==============  ===================  =========  ==================  ==================  ==================

Top
---

The top's standard cells leave out the lanes and the SRAMs. The two unassigned cells were added by the functional hold repair of the ECO's last session, whose database no stage DEF holds, so they belong to the functional mode.

=======  ==========  ==============  ===================  =========  ==================  ==================  ==================
level    mode        hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
=======  ==========  ==============  ===================  =========  ==================  ==================  ==================
bsf_top  func        3,251           241.3                5.20       +24.9               +17.2               +7.8
bsf_top  shift       488             36.1                 0.78       +24.9               +17.2               +7.8
bsf_top  unassigned  2               0.1                  0.00       not read            not read            not read
bsf_top  both        3,741           277.6                5.98
=======  ==========  ==============  ===================  =========  ==================  ==================  ==================

Top of release 1.1
------------------

Release 1.1's top is release 1.0's with the ECO of :doc:`eco`. Its shift-mode session added 27 delay cells and its functional session two. The table is that of ``make checks-eco`` in the run of record ``record-03`` (``runs/record-03.rst``), with sign-off's slack of the ECO's configuration. The two cells that release 1.0's last ECO session added first appear in the DEF of the ECO's shift session, so they count for the shift mode here, although release 1.0's table gives them to the functional mode.

===========  =====  ==============  ===================  =========  ==================  ==================  ==================
level        mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
===========  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_top_eco  func   3,253           241.5                5.17       +30.7               +17.2               +7.8
bsf_top_eco  shift  517             38.2                 0.82       +30.7               +17.2               +7.8
bsf_top_eco  both   3,770           279.7                5.99
===========  =====  ==============  ===================  =========  ==================  ==================  ==================

Release 1.2
-----------

Release 1.2 adds spare cells to release 1.0's lane and release 1.1's top and no hold-fix cell. The shares fall because the spares add to each level's standard-cell area, and the spares' own delay cells (48 in the lane, 62 at the top) are told apart by their ``spare_`` names and not counted. The tables are those of ``make checks-lane-spares`` and ``make checks-top-spares`` in the run of record ``record-04`` (``runs/record-04.rst``), with sign-off's slack of release 1.2's configurations.

========  =====  ==============  ===================  =========  ==================  ==================  ==================
level     mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
========  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_lane  func   1,011           78.0                 2.36       +40.4               +23.9               +13.3
bsf_lane  shift  131             10.7                 0.33       +40.4               +23.9               +13.3
bsf_lane  both   1,142           88.7                 2.69
========  =====  ==============  ===================  =========  ==================  ==================  ==================

=======  =====  ==============  ===================  =========  ==================  ==================  ==================
level    mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
=======  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_top  func   3,253           241.5                5.07       +31.0               +17.1               +7.8
bsf_top  shift  517             38.2                 0.80       +31.0               +17.1               +7.8
bsf_top  both   3,770           279.7                5.88
=======  =====  ==============  ===================  =========  ==================  ==================  ==================

Release 1.4
-----------

Release 1.4 lays both levels out anew and adds the spares as release 1.2 did. The top's hold-fix cells are those of its own stages and of its ECO stage's shift and functional sessions. The tables are those of ``make checks-lane-spares`` and ``make checks-top-release`` in the run of record ``record-06`` (``runs/record-06.rst``), with sign-off's slack of release 1.4. The spares' own delay cells (48 in the lane, 64 at the top) are not counted. The top's worst hold slack, +3.9 ps at FF, is 3.9 ps less than release 1.3's, and the lane's +9.6 ps is 3.7 ps less.

========  =====  ==============  ===================  =========  ==================  ==================  ==================
level     mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
========  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_lane  func   935             75.8                 2.31       +36.3               +19.3               +9.6
bsf_lane  shift  196             15.7                 0.48       +36.3               +24.0               +13.3
bsf_lane  both   1,131           91.5                 2.79
========  =====  ==============  ===================  =========  ==================  ==================  ==================

=======  =====  ==============  ===================  =========  ==================  ==================  ==================
level    mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
=======  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_top  func   2,702           203.1                4.15       +13.4               +14.1               +3.9
bsf_top  shift  591             45.2                 0.92       +13.4               +14.1               +3.9
bsf_top  both   3,293           248.3                5.08
=======  =====  ==============  ===================  =========  ==================  ==================  ==================
