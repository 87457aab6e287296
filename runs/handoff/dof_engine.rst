Hand-off set of dof_engine
==========================

Built by ``make handoff`` at commit 4d2ae69.
Run T23.
The sign-off run of this database (dof_engine, version 1.6d) ended with: OPEN.

======================  ===============================================================  ======  =================
file                    content                                                          corner  sha256 (first 16)
======================  ===============================================================  ======  =================
dof_engine.gds          layout, all layers, cells and memories merged                    n/a     d53f5bf217c300c1
dof_engine.lef          abstract: outline, pins and obstructions                         n/a     b70f6d9ddcfc64c4
dof_engine_slow.lib     timing view                                                      SS      3eac3d14d27c657a
dof_engine_fast.lib     timing view                                                      FF      da8795d611e2ba17
dof_engine_typical.lib  timing view                                                      TT      81f3c82e0bb9f556
dof_engine.v            final netlist, as the sign-off read it                           n/a     c09164ee63481936
dof_engine.def          final placement and routing                                      n/a     6076333ccaccb302
dof_engine_SS.spef      parasitics from the sign-off's extraction                        SS      9474c37e9365d899
dof_engine_FF.spef      parasitics from the sign-off's extraction                        FF      9474c37e9365d899
dof_engine_func.sdc     constraints, functional mode, written out with budgets resolved  all     76e4d91239401220
dof_engine_shift.sdc    constraints, scan shift mode, written out with budgets resolved  all     485e8e0baa7cc774
======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
