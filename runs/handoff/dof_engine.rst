Hand-off set of dof_engine
==========================

Built by ``make handoff`` at commit 60fedbc, with uncommitted changes in runs/signoff.csv.
Run T24.
The sign-off run of this database (dof_engine, version 1.6d) ended with: OPEN.

=======================  ===============================================================  ======  =================
file                     content                                                          corner  sha256 (first 16)
=======================  ===============================================================  ======  =================
dof_engine.gds           layout, all layers, cells and memories merged                    n/a     332dfe4b2f5fc79b
dof_engine.lef           abstract: outline, pins and obstructions                         n/a     b70f6d9ddcfc64c4
dof_engine_slow.lib      timing view                                                      SS      3eac3d14d27c657a
dof_engine_fast.lib      timing view                                                      FF      da8795d611e2ba17
dof_engine_typical.lib   timing view                                                      TT      81f3c82e0bb9f556
dof_engine.v             final netlist, as the sign-off read it                           n/a     c09164ee63481936
dof_engine.def           final placement and routing                                      n/a     6076333ccaccb302
dof_engine_SS.spef       parasitics from the sign-off's extraction                        SS      75022535d5fbd7c6
dof_engine_FF.spef       parasitics from the sign-off's extraction                        FF      75022535d5fbd7c6
dof_engine_func_SS.sdc   constraints, functional mode, written out with budgets resolved  SS      7302d6b51e268b20
dof_engine_func_FF.sdc   constraints, functional mode, written out with budgets resolved  FF      9fe031de64523a66
dof_engine_shift_SS.sdc  constraints, scan shift mode, written out with budgets resolved  SS      023d25df3935e778
dof_engine_shift_FF.sdc  constraints, scan shift mode, written out with budgets resolved  FF      046119e131034264
=======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
