Hand-off set of dof_stripe
==========================

Built by ``make handoff`` at commit 63a782c.
Run P34.
The sign-off run of this database (dof_stripe, version 1.6d) ended with: PASS.

=======================  ===============================================================  ======  =================
file                     content                                                          corner  sha256 (first 16)
=======================  ===============================================================  ======  =================
dof_stripe.gds           layout, all layers, cells and memories merged                    n/a     f3b6efb972f69083
dof_stripe.lef           abstract: outline, pins and obstructions                         n/a     1ddd4fd4c9846315
dof_stripe_slow.lib      timing view                                                      SS      dcb728fa74138139
dof_stripe_fast.lib      timing view                                                      FF      5fbd423327cdc89e
dof_stripe_typical.lib   timing view                                                      TT      f6b0ff824193ab85
dof_stripe.v             final netlist, as the sign-off read it                           n/a     9d0a4a6dff98579a
dof_stripe.def           final placement and routing                                      n/a     3ff97e240293bde4
dof_stripe_SS.spef       parasitics from the sign-off's extraction                        SS      761708402f962fdd
dof_stripe_FF.spef       parasitics from the sign-off's extraction                        FF      761708402f962fdd
dof_stripe_func_SS.sdc   constraints, functional mode, written out with budgets resolved  SS      930ea95228f45375
dof_stripe_func_FF.sdc   constraints, functional mode, written out with budgets resolved  FF      5e58ee408245ba85
dof_stripe_shift_SS.sdc  constraints, scan shift mode, written out with budgets resolved  SS      90a77e7ff5979e7f
dof_stripe_shift_FF.sdc  constraints, scan shift mode, written out with budgets resolved  FF      b62102d1611d2a32
=======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
