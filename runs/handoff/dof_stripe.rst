Hand-off set of dof_stripe
==========================

Built by ``make handoff`` at commit 4d2ae69.
Run P20.
The sign-off run of this database (dof_stripe, version 1.6d) ended with: PASS.

======================  ===============================================================  ======  =================
file                    content                                                          corner  sha256 (first 16)
======================  ===============================================================  ======  =================
dof_stripe.gds          layout, all layers, cells and memories merged                    n/a     23e1384a288e9459
dof_stripe.lef          abstract: outline, pins and obstructions                         n/a     1ddd4fd4c9846315
dof_stripe_slow.lib     timing view                                                      SS      4d2397490d181be3
dof_stripe_fast.lib     timing view                                                      FF      cc006df33d1559c4
dof_stripe_typical.lib  timing view                                                      TT      19dfc1b768572d6e
dof_stripe.v            final netlist, as the sign-off read it                           n/a     a654e482cd63c170
dof_stripe.def          final placement and routing                                      n/a     37d4df7c5b11f0f0
dof_stripe_SS.spef      parasitics from the sign-off's extraction                        SS      db879b807ccbe063
dof_stripe_FF.spef      parasitics from the sign-off's extraction                        FF      db879b807ccbe063
dof_stripe_func.sdc     constraints, functional mode, written out with budgets resolved  all     e911ec470debccb7
dof_stripe_shift.sdc    constraints, scan shift mode, written out with budgets resolved  all     c19147bdea506546
======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
