Hold-fix cells and hold slack
=============================

The tables below give, for each level, the hold-fix cells (hold buffers and delay cells) that the flow added for each mode, their area and share of the level's standard-cell area, and the worst hold slack of each mode at each corner. They are written by ``scripts/checks/hold_fix.py`` (``make check-hold-lane`` and ``make check-hold-top``, see :doc:`checks`) from the final DEF, the DEF of each repair stage and the sign-off report, and copied here unchanged. The lane's come from its layout of run ``lane-09`` and its whole sign-off ``signoff-lane-06``; the top's from run ``top-16`` and its whole sign-off ``signoff-top-02``. The limits are 8% of the standard-cell area in the lane and 10% at the top. A cell counts for the mode of the first stage that holds it, and the slack of a mode is that of sign-off's run of that mode.

Lane
----

========  =====  ==============  ===================  =========  ==================  ==================  ==================
level     mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
========  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_lane  func   1,002           77.3                 2.38       +40.2               +23.7               +13.6
bsf_lane  shift  149             12.4                 0.38       +40.2               +23.7               +13.6
bsf_lane  both   1,151           89.7                 2.77
========  =====  ==============  ===================  =========  ==================  ==================  ==================

Top
---

The top's standard cells leave out the lanes and the SRAMs.

=======  =====  ==============  ===================  =========  ==================  ==================  ==================
level    mode   hold-fix cells  hold-fix area (um2)  share (%)  hold slack SS (ps)  hold slack TT (ps)  hold slack FF (ps)
=======  =====  ==============  ===================  =========  ==================  ==================  ==================
bsf_top  func   3,759           279.4                5.97       +42.2               +26.2               +11.9
bsf_top  shift  891             72.2                 1.54       +22.9               +26.0               +11.9
bsf_top  both   4,650           351.6                7.52
=======  =====  ==============  ===================  =========  ==================  ==================  ==================
