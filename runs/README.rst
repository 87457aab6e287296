====
Runs
====

One row a run that reached a stage. Setup and hold are at SS with ideal clocks
and placement parasitics until the clock tree is built. Cell counts leave out
taps and macros. Commits are those of the RTL and flow that the run used.

=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  ====================================
run    level       stage       G         WNS (ps)     TNS (ns)  hold      overflow  DRC    cells   note
=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  ====================================
P1     dof_stripe  placement   3         -85.7        -3.36     +14.1     n/a       n/a    47,011  first placement, full-parallel
                                                                                                   normalizer
P2     dof_stripe  placement   3         +14.7        0         +24.6     n/a       n/a    36,372  colour-serial normalizer, placement
                                                                                                   repair with an SLVT cap
P3     dof_stripe  placement   4         0 (met)      0         +23.7     n/a       n/a    41,247  trial for the choice of G
P4     dof_stripe  placement   4         +18.1        0         +25.5     n/a       n/a    40,400  CI flow at commit d208d57, G = 4
                                                                                                   and flop-driven handshakes
T1     dof_engine  placement   3         -728.3       -716.1    -0.5      n/a       n/a    11,366  unregistered paths through the merge
                                                                                                   chain and the input ready
T2     dof_engine  trial tree  3         n/a          n/a       n/a       n/a       n/a    n/a     trunk to the partition pins, mean
                                                                                                   arrival 474 to 507 ps
T3     dof_engine  placement   4         -43.2        -2.05     +0.6      n/a       n/a    15,121  CI flow at commit d208d57, spine
                                                                                                   registered; -643.8 ps on the
                                                                                                   rst_pix_n bounds
=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  ====================================

Records: ``partition-placement.rst`` (P1 to P4 and the choice of ``G``),
``top-placement.rst`` (T1 to T3). In T3 the setup column gives the
``clk_pix`` group; the TNS includes the path-delay bounds.
