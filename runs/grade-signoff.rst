==============================
Closure sign-off of the grade
==============================

``make signoff`` ran once from a clean clone at commit 58ba293, with an empty
build folder: it built both levels to GDS at 0.625 ns (the partition with its
views first), ran the full sign-off of the partition (run P32) and then of
the top (run T38), each with ``--record``, and every own check. The final DEFs
of both levels equal those of runs P31 and T37 byte for byte, so the slack and
clock figures of those runs stand for these layouts as well.

Partition, run P32
==================

::

   PASS  bench        15 of 15 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  slack        42 of 42 items passed, 136 s
   PASS  clocks       10 of 10 items passed, 287 s
   PASS  sdc          20 of 20 items passed, 288 s
   PASS  ir           2 of 2 items passed, 530 s
   PASS  drc          3 of 3 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 590 s
   figures: synth_cells=37212 die_area_um2=58370 core_area_um2=57315 cell_area_um2=7271.6
            wire_length_um=7.823e+05 power_mw=161.12 period_ns=0.625 setup_slack_ns=0.017512
            hold_slack_ns=0.011282 timed_endpoints=40952 exceptions=8 excepted_endpoints=708
            max_delays_ns=10.525 die_aspect=1.1678
   SIGNOFF PASS dof_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock comparison printed N/A in the clone, which has nothing outside it to
compare with. The partition draws 161.1 mW at the workload at 0.625 ns, 141.8
mW of it in its macros, against 154.6 mW at 1.5 GHz (run P23), and its own
drop is 0.78%. Its clock tree takes 207.1 ps after the pin at SS (the mean less
the 0.365 ns source latency) with 26.6 ps of skew.

Top, run T38
============

::

   PASS  bench        10 of 10 items passed, 111 s
   PASS  slack        42 of 42 items passed, 77 s
   PASS  clocks       16 of 16 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  lvs          7 of 7 items passed, 838 s
   OPEN  ir           0 of 2 items passed, 728 s
         fail drop/VDD: 6.2734 % (at most 2), 43.9 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
         fail drop/VSS: 4.9601 % (at most 2), 34.7 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2571 s
   SIGNOFF OPEN dof_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's worst setup is +15.4 ps at SS and its worst hold +5.5 ps at FF. Its
IR step reads 6.27% and 4.96%, the listed fault of the tool; the own checks
read the top at 1.229% on VDD and 1.389% on VSS at the partitions' pins at the
sign-off's power, and 1.250% and 1.470% with the macros' power scaled by
1.6/1.5, and the sum of both levels at 2.099% and 2.222% at most, against 2%
and 3%. The engine draws 1,302.6 mW at the workload, 1,289.0 mW of it in the
partitions, and the bench ran in 25.1 s. The DRC deck ran on 125 of the
partition's 621 windows and 1,078 of the top's 5,390, with no violation.

Own checks
==========

::

   PASS  scan_dof_stripe (6 s)          PASS  clock_tree_dof_engine (23 s)
   PASS  scan_dof_engine (15 s)         PASS  ir_sum_dof_engine (457 s)
   PASS  xcheck_dof_stripe (1 s)        PASS  arrivals_dof_engine (0 s)
   PASS  xcheck_dof_engine (1 s)        PASS  pins_dof_stripe (1 s)
   PASS  flat_dof_engine (89 s)         PASS  pins_dof_engine (1 s)
   PASS  flat_ports_dof_engine (69 s)   PASS  check_dof_stripe (45 s)
   PASS  port_terms_dof_engine (51 s)   PASS  check_dof_engine (24 s)
                                        PASS  equiv_dof_stripe (25 s)
                                        PASS  equiv_dof_engine (5 s)
   21 passed, 0 listed misses, 0 failed
   the design is not signed off

The flat port check found every port group met at SS and FF in both modes
against the stated arrival, with the least setup +32.1 ps (``rst_pix_n`` to
``u_stripe7``) and the least hold +21.7 ps (``ahb_haddr[2]`` at FF). The clock
tree measure read 623.1 ps of insertion, 30.3 ps of skew in a partition and
64.5 ps across the engine, and the partition pins at 372.7 to 379.5 ps. The
IR check's new reading was seen to fail on a macro scale of 2.0 (2.502% at the
top) and on a sum limit set to 2.2%.

Release bars and hand-off
=========================

``make release`` ran in the same checkout after ``make signoff``, and both
levels' runs stopped when the machine's disk filled (``OSError: [Errno 28] No
space left on device`` in the sign-off's own trace writing): the partition's
run ended SIGNOFF FAIL on its mutants and DRC checks, which could not write
their results, and the top's on its listed IR step. ``make handoff`` stopped
on the same full disk while copying the partition's SPEF. Neither is a result
of the design. Both are to be run again on the same checkout, and release 2.0
is not declared until they have run.

Not run
=======

CI's own steps ran on the same checkout beside the release bars: the route
check of the top failed on the listed flow hold reading (-0.86 ps); that of
the partition did not complete on the full disk, and the supply feed points matched. The early sign-off
runs of CI, the flow's port margins and the cell trace were not run on the
grade's layouts.

