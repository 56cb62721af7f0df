RTL freeze
==========

The RTL is frozen at commit ec8c741. From then on an RTL change needs a reason from a sign-off or check report, a review or a failing test, and the reason goes into its commit message.

The last changes before the freeze each came from such a reason:

==========  =========================================================  ===========================================
commit      change                                                     reason
==========  =========================================================  ===========================================
65c3450     stored residuals in registers of their own                 the mutant runs' netlist failed every
                                                                       multi-pass bench run
f32807f     column registers taken from the macro outputs              the top's chains were 44% above the lane's
417e6d3     assertions delayed past the first edges                    gate-level runs from a random start failed
fc0a910     a lane's gate opens when its enable changes                bench run ``disable`` failed
ec8c741     far activity registered beside the root gates              setup -38.6 ps at SS in run top-08
==========  =========================================================  ===========================================

The outlines that the flow uses, for the limits:

=========  ========================  ==========================  =====================================
level      die (um)                  core (um)                   utilization
=========  ========================  ==========================  =====================================
lane       86.400 x 62.640           83.808 x 60.480             60.2% at the start, 64.4% routed
top        414.072 x 241.920         see ``doc/floorplan.rst``   64.7% with the macros, at placement
=========  ========================  ==========================  =====================================

The top's routed runs ``top-03`` to ``top-08`` were made before the last two changes, so the top must be rebuilt from synthesis on the frozen RTL. The lane's gate-level netlist is unaffected, because both changes lie in the top's own modules.
