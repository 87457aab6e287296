Hand-off set of dof_engine
==========================

Built by ``make handoff`` at commit 63a782c.
Run T40.
The sign-off run of this database (dof_engine, version 1.6d) ended with: OPEN.

=======================  ===============================================================  ======  =================
file                     content                                                          corner  sha256 (first 16)
=======================  ===============================================================  ======  =================
dof_engine.gds           layout, all layers, cells and memories merged                    n/a     001b6322f8f308ba
dof_engine.lef           abstract: outline, pins and obstructions                         n/a     b70f6d9ddcfc64c4
dof_engine_slow.lib      timing view                                                      SS      fb46c697fe21ee0d
dof_engine_fast.lib      timing view                                                      FF      4158479bf67fb63b
dof_engine_typical.lib   timing view                                                      TT      ff334d260509606d
dof_engine.v             final netlist, as the sign-off read it                           n/a     610fe088ba111a48
dof_engine.def           final placement and routing                                      n/a     f925fef56da71d0a
dof_engine_SS.spef       parasitics from the sign-off's extraction                        SS      542a01b67eb9bfd1
dof_engine_FF.spef       parasitics from the sign-off's extraction                        FF      542a01b67eb9bfd1
dof_engine_func_SS.sdc   constraints, functional mode, written out with budgets resolved  SS      c8df82d9e37f2957
dof_engine_func_FF.sdc   constraints, functional mode, written out with budgets resolved  FF      31ad9677924192cc
dof_engine_shift_SS.sdc  constraints, scan shift mode, written out with budgets resolved  SS      87c2be1d5a868c6c
dof_engine_shift_FF.sdc  constraints, scan shift mode, written out with budgets resolved  FF      5e3a6c325d4f0d3d
=======================  ===============================================================  ======  =================

The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of
RC rules.
