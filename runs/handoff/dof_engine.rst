Hand-off set of dof_engine
==========================

Built by ``make handoff`` at commit a0b6632, with uncommitted changes in runs/signoff.csv.
Run T26.
The sign-off run of this database (dof_engine, version 1.6d) ended with: OPEN.

=======================  ===============================================================  ======  =================
file                     content                                                          corner  sha256 (first 16)
=======================  ===============================================================  ======  =================
dof_engine.gds           layout, all layers, cells and memories merged                    n/a     aed70dad9f77904a
dof_engine.lef           abstract: outline, pins and obstructions                         n/a     b70f6d9ddcfc64c4
dof_engine_slow.lib      timing view                                                      SS      37e1bef55dd454b9
dof_engine_fast.lib      timing view                                                      FF      ab9d096a0d43c40b
dof_engine_typical.lib   timing view                                                      TT      40fb57afe4b512e6
dof_engine.v             final netlist, as the sign-off read it                           n/a     68a69ca79df7e3a8
dof_engine.def           final placement and routing                                      n/a     fcbe08153ed3e911
dof_engine_SS.spef       parasitics from the sign-off's extraction                        SS      2f94657947627ba5
dof_engine_FF.spef       parasitics from the sign-off's extraction                        FF      2f94657947627ba5
dof_engine_func_SS.sdc   constraints, functional mode, written out with budgets resolved  SS      ef874d30fda3a14e
dof_engine_func_FF.sdc   constraints, functional mode, written out with budgets resolved  FF      c27986490ea82243
dof_engine_shift_SS.sdc  constraints, scan shift mode, written out with budgets resolved  SS      148334711f3ada1d
dof_engine_shift_FF.sdc  constraints, scan shift mode, written out with budgets resolved  FF      0936a8c5a584f51f
=======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
