Hand-off set of dof_stripe
==========================

Built by ``make handoff`` at commit a0b6632, with uncommitted changes in runs/signoff.csv.
Run P23.
The sign-off run of this database (dof_stripe, version 1.6d) ended with: PASS.

=======================  ===============================================================  ======  =================
file                     content                                                          corner  sha256 (first 16)
=======================  ===============================================================  ======  =================
dof_stripe.gds           layout, all layers, cells and memories merged                    n/a     ab11a0e72d4e7b96
dof_stripe.lef           abstract: outline, pins and obstructions                         n/a     1ddd4fd4c9846315
dof_stripe_slow.lib      timing view                                                      SS      4d2397490d181be3
dof_stripe_fast.lib      timing view                                                      FF      cc006df33d1559c4
dof_stripe_typical.lib   timing view                                                      TT      19dfc1b768572d6e
dof_stripe.v             final netlist, as the sign-off read it                           n/a     a654e482cd63c170
dof_stripe.def           final placement and routing                                      n/a     37d4df7c5b11f0f0
dof_stripe_SS.spef       parasitics from the sign-off's extraction                        SS      050fe875ac2ad008
dof_stripe_FF.spef       parasitics from the sign-off's extraction                        FF      050fe875ac2ad008
dof_stripe_func_SS.sdc   constraints, functional mode, written out with budgets resolved  SS      ee8f52a918eae2ff
dof_stripe_func_FF.sdc   constraints, functional mode, written out with budgets resolved  FF      da460ae187b077e6
dof_stripe_shift_SS.sdc  constraints, scan shift mode, written out with budgets resolved  SS      14f1add810ff2927
dof_stripe_shift_FF.sdc  constraints, scan shift mode, written out with budgets resolved  FF      2be9bd06dded6cc2
=======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
