================
Closure sign-off
================

``make signoff`` rebuilds both levels from a clean checkout, runs the full
sign-off of the partition and then of the top, and ends with the own checks.
It ran twice on the closure's last changes, and once more was stopped.

Commit 73e37bc: runs P18 and T21
================================

The partition passed its sign-off (run P18: setup +28.3 ps at SS, hold
+11.0 ps at FF). The top's run (T21) failed one check beside the listed IR
step::

  FAIL  crossings    6 of 7 items passed, 61 s
        fail other/rst_pix_n: rst_pix_n, u_stripe*: matches no crossing that an earlier entry has not taken
  SIGNOFF FAIL dof_engine (not signed off): 27 passed; failed: crossings; open: ir

The entry for ``rst_pix_n`` into the partitions had no crossing left to
match, because the partition's timing views carry no arc for that pin, so the
top sees the pin as the end of its own bound. The partition's reset
synchronizer is checked in the partition's own run. The entry was dropped, and
``--only crossings`` on the same layout then passed (6 of 6). Every other
check of T21 passed, the top's DRC on 1,078 windows and its timing at +10.6 ps
setup and +3.9 ps hold among them.

Of the own checks, the floorplan check of the partition failed on four facing
pairs of memories whose shared channel had narrowed to 9.62 um and 9.78 um
when the memories were moved clear of the M5 straps one by one. The run record
*Partition clock tree, routing and GDS* has the cause and the fix (section "Pin
channels after the strap clearance"). The flat timing, the clock tree measure
(insertion 592.0 ps), the IR sum (1.99% at most), the scan shift, the
four-state check and equivalence passed.

A run at commit 73b07df, with the M3 straps over the band but the memories
still moved one by one, was stopped in its partition's sign-off, since the
floorplan check would fail on it again. It has no name and no record.

Commit 64d5dd4: runs P19 and T22
================================

This run holds the M3 straps over the band, the memories moved in pairs and
the dropped crossing entry. Its summary::

  PASS  signoff_dof_stripe (692 s), SIGNOFF PASS
  PASS  signoff_dof_engine (2862 s), SIGNOFF OPEN
  PASS  flat_dof_engine (106 s)
  PASS  clock_tree_dof_engine (18 s)
  PASS  ir_sum_dof_engine (224 s)
  PASS  check_dof_stripe (41 s)
  16 passed, 0 listed misses, 0 failed
  the design is not signed off

The top's run::

  PASS  slack        42 of 42 items passed, 84 s
  OPEN  ir           0 of 2 items passed, 874 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 2857 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
  SIGNOFF OPEN dof_engine (not signed off): 28 passed; open: ir

A second draw of the top's DRC windows on the same layout (``signoff run
--only drc --seed 2``) also passed::

  PASS  drc          3 of 3 items passed, 4283 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others

The two draws read at most 2,156 of the 5,390 windows; the others were not
read.

The IR step drew each partition's current in the column at x = 955.782 um of
``u_stripe6`` again, as in run T9b, so its row in ``signoff/pending`` stands.

==================================  ==================  ==================
figure                              P18 and T21         P19 and T22
==================================  ==================  ==================
partition setup at SS (ps)          +28.3               +18.9
partition hold at FF (ps)           +11.0               +12.6
partition global route (edges)      59                  8
partition IR drop                   0.71%               0.80%
partition power (mW)                154.55              154.62
top setup at SS (ps)                +10.6               +11.9
top hold at FF (ps)                 +3.9                +7.1
top IR, own check, VDD / VSS        1.21% / 1.33%       1.07% / 1.33%
IR sum, worst partition             1.99%               2.14%
engine power (mW)                   1,250.2             1,249.8
insertion delay (ps)                592.0               604.7
partition pins (ps)                 371.5 to 373.5      366.8 to 379.1
skew in a copy, overall (ps)        25.0, 40.2          30.6, 56.0
flat, top's own logic, SS (ps)      -1.0 (1)            -14.4 (2)
SLVT share, partition / top         24.0% / 17.5%       24.3% / 6.9%
floorplan check, partition          failed              passed
==================================  ==================  ==================

Both runs use version 2 of the partition constraints. The flat tables of P19
and T22 are in *Partition budget revision, flat timing* (the "after" table).
The top's flat miss and its cause are listed in the README. The scan shift
passed through the 4 partition chains (2,174 or 2,175 flops each) and the 12
engine chains (8 x 8,699 flops, then 1,224, 1,225 and 1,225 on ``clk_pix``
and 112 on ``clk_fab``). ``make handoff`` then wrote the hand-off set of both
levels from this run.

The top's flat miss
===================

Flat, the top's output paths count from the reference register that the
budget procedure picks at the engine's mean arrival, which lies in a
partition, while the top's own sign-off picks one of the top's registers. The
launching register (``u_reset_out.stage1``, beside ``pix_out_valid``) and a
reference inside a partition share only the trunk, so the 5% derates on the
rest of both clock paths, about 0.2 ns each, are not given back, and the top's
registers are clocked 23.8 ps after the partitions' besides. One trial went
at the second cause. The tree builder balances the spine against the
partition view's ``max_clock_tree_path``, its latest register, so the top's
layout was given copies of the views whose arc held the mean of the earliest
and latest register (``scripts/tree_view.py`` in a trial tree, not kept), on
the layout of run P19:

======================================  ==============  ==============
figure                                  T22             trial
======================================  ==============  ==============
top's registers after the partitions'   23.8 ps         5.0 ps
top setup at SS, own sign-off (ps)      +11.9           +29.3
top hold at FF, own sign-off (ps)       +7.1            -0.2 (1)
flat, top's own logic, SS (ps)          -14.4 (2)       -24.5 (11)
insertion delay (ps)                    604.7           584.3
======================================  ==============  ==============

With the top's registers at the partitions' mean the flat miss grew, to
``u_port_out.read_slot`` into ``pix_out_data[18]``, and the top's own
sign-off missed hold by 0.16 ps on ``pix_out_ready``. That points to the
derates on the uncommon clock paths rather than the mean as what sets the flat
figure; this is read from the figures, and no flat path report was traced to
show it. The trial was left out. Only the timing group, the clock tree measure
and flat timing ran on it.

The path reports were traced afterwards, on the same runs (run record *Top
ports in flat timing*). The miss came from the flat reference, a register
inside a partition picked at the engine's mean arrival, and not from the
design: against the arrival that the integration notes state, the mean of the
top's own registers at the ideal edge, ``pix_out_valid`` meets by 12.1 ps at
SS, and every port group meets at SS and FF in both modes. The reading above,
that the derates on the uncommon clock paths set the flat figure, holds for
the old reference.

Release 1.0, commit 4d2ae69: runs P20 and T23
==============================================

The release commit adds the flat port check and the release run to commit
64d5dd4, and changes nothing that the layout reads. ``make signoff`` from a
clean checkout rebuilt both levels, and the final DEF and netlist of each came
out the same as those of runs P19 and T22, byte for byte, at the same thread
count (the GDS files differ only in the date in their headers). Its summary::

  PASS  signoff_dof_stripe (732 s), SIGNOFF PASS
  PASS  signoff_dof_engine (3551 s), SIGNOFF OPEN
  PASS  flat_dof_engine (97 s)
  PASS  flat_ports_dof_engine (79 s)
  PASS  port_terms_dof_engine (53 s)
  PASS  clock_tree_dof_engine (22 s)
  PASS  ir_sum_dof_engine (238 s)
  18 passed, 0 listed misses, 0 failed
  the design is not signed off

The top's run::

  OPEN  ir           0 of 2 items passed, 1110 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 3546 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
  SIGNOFF OPEN dof_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of both sign-off reports equals that of runs P19 and T22 but the
RTL simulation time (5.7 s and 33.5 s, against 5.4 s and 26.5 s), so
``runs/signoff.csv`` did not change. The flat port tables and the term record
of this run equal those of the record *Top ports in flat timing*, file for
file; the flat check passed with the references 0.17 ps (SS) and 0.15 ps (FF)
from the stated ones. Flat, every copy, every boundary and the top's own logic
meet at SS and FF in both modes; the top's row reads +12.1 ps setup and
+22.6 ps hold at SS, +132.1 ps setup and +7.1 ps hold at FF. The clock tree
measure, the IR sum (2.14% at most), the scan shift, the four-state check and
equivalence gave the figures of runs P19 and T22.

``make release`` then ran ``signoff run --release`` on each level's layout of
this run, side by side (4 and 10 cores). The partition, as it printed (the
first line, four of its checks and the verdict; the log folder is given
relative to the checkout)::

  signoff 1.6d: dof_stripe (block, asap7); logs in build/release/dof_stripe
  PASS  ir           2 of 2 items passed, 810 s
  PASS  drc          3 of 3 items passed, 2015 s
  PASS  mutants      2 of 2 items passed, 2052 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dof_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, as it printed (the first line, the failed step, three of its checks
and the verdict; the log folder is given relative to the checkout)::

  signoff 1.6d: dof_engine (block, asap7); logs in build/release/dof_engine
  FAIL  ir           0 of 2 items passed, 905 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 3755 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL dof_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the step that ends the sign-off run
OPEN fails here; the drop it reads is that of run T23 to the last digit, and
its row in ``signoff/pending`` gives the reason. ``make release`` summed up::

  PASS  release_dof_stripe (2058 s), SIGNOFF PASS
  MISS  release_dof_engine (3760 s), listed: the top's release bars allow no open item, ...
  2 passed, 1 listed misses, 0 failed

``make handoff RUN_dof_stripe=P20 RUN_dof_engine=T23`` then wrote both levels'
hand-off sets from this run. Their manifests name commit 4d2ae69 and the runs,
and the top's states that its sign-off run ended OPEN. The two manifests, as
``make handoff`` wrote them, are committed as *Hand-off set of dof_stripe* and
*Hand-off set of dof_engine*, with each file's content, corner and hash; the
files themselves are not committed. ``make figures`` drew
both layouts again, the same pixel for pixel as the pictures of runs P19 and
T22, which stay committed.

Release 1.1, commit 60fedbc: runs P21 and T24
==============================================

The release commit gives the top's port delays as numbers from the ideal edge
plus the mean clock arrival of its own registers (run record *Top ports in
flat timing*), writes the hand-off constraints for each mode and corner, and
adds the hand-off reading. It changes nothing that the layout reads but the
text of the top's constraints, whose layout branch still takes a reference
register. ``make signoff`` from a clean checkout rebuilt both levels, and the
final DEF of each came out the same as those of runs P19, P20, T22 and T23,
byte for byte, at the same thread count. Its summary::

  PASS  signoff_dof_stripe (636 s), SIGNOFF PASS
  PASS  signoff_dof_engine (2686 s), SIGNOFF OPEN
  PASS  flat_dof_engine (77 s)
  PASS  flat_ports_dof_engine (54 s)
  PASS  port_terms_dof_engine (48 s)
  PASS  clock_tree_dof_engine (15 s)
  PASS  ir_sum_dof_engine (228 s)
  18 passed, 0 listed misses, 0 failed
  the design is not signed off

The top's run, its IR step tried again with signoff 1.6d::

  OPEN  ir           0 of 2 items passed, 785 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  sdc          21 of 21 items passed, 152 s
  PASS  drc          3 of 3 items passed, 2683 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
  figures: ... setup_slack_ns=0.011623 hold_slack_ns=0.007076 ...
  SIGNOFF OPEN dof_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

One figure of the top changed: its worst setup is now +11.6 ps at
``pix_out_valid``, where run T23 read +11.9 ps at ``pix_in_valid``; the
outputs lost 42.3 ps and the inputs gained as much. ``--record`` wrote it into
``runs/signoff.csv``, the only line that changed there. Every other figure of
both reports equals run T23's and P20's but the RTL simulation times (6.0 s and
21.3 s). The partition's report is P20's. The flat port check passed with the
reported arrivals (591.80 ps and 413.14 ps for ``clk_pix``) and the top's own
registers measured flat 0.17 ps and 0.15 ps from them; the top's row of flat
timing reads +12.3 ps setup and +22.6 ps hold at SS, +132.3 ps setup and
+7.1 ps hold at FF. The clock tree measure (604.7 ps insertion, skew 30.6 and
56.0 ps), the IR sum (2.135% at most), the scan shift, the four-state check
and equivalence gave the figures of release 1.0.

``make release`` then ran ``signoff run --release`` on each level's layout of
this run, side by side (4 and 10 cores). The partition, as it printed (the
first line, four of its checks and the verdict; the log folder is given
relative to the checkout)::

  signoff 1.6d: dof_stripe (block, asap7); logs in build/release/dof_stripe
  PASS  ir           2 of 2 items passed, 774 s
  PASS  drc          3 of 3 items passed, 2036 s
  PASS  mutants      2 of 2 items passed, 2091 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dof_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, as it printed (the first line, the failed step, three of its checks
and the verdict; the log folder is given relative to the checkout)::

  signoff 1.6d: dof_engine (block, asap7); logs in build/release/dof_engine
  FAIL  ir           0 of 2 items passed, 819 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 3907 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL dof_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``make release`` summed up::

  PASS  release_dof_stripe (2099 s), SIGNOFF PASS
  MISS  release_dof_engine (3911 s), listed: the top's release bars allow no open item, ...
  2 passed, 1 listed misses, 0 failed

``make handoff RUN_dof_stripe=P21 RUN_dof_engine=T24`` then wrote both levels'
hand-off sets, each with its constraints of each mode at SS and at FF. Their
manifests, committed as *Hand-off set of dof_stripe* and *Hand-off set of
dof_engine*, name commit 60fedbc with the recorded ``runs/signoff.csv`` as its
one uncommitted change, and the top's states that its sign-off run ended OPEN.
The DEF, netlist, LEF and Liberty views hash as in release 1.0; the GDS and
SPEF files differ in the dates in their headers. The top's written constraints
hold the numbers of each corner (``pix_out_valid``: -261.7958 ps at SS and
-83.1443 ps at FF for setup). ``make handoff-ports-dof_engine`` read the top's
ports from that set alone and found every group equal to the top's own timing
to 0.01 ps (generated record *Top ports from the hand-off set*); with FF timed
from the SS files it failed on 40 group checks, ``pix_out`` hold reading
-135.09 ps against +43.56 ps. ``make port-terms-dof_engine``, ``make
flow-ports-dof_engine`` and ``make cell-trace-dof_engine`` wrote the records
*Port paths term by term* and *Port margins of the layout flow* and the cell
traces of *Top ports in flat timing*; the flat check with the reference 50 ps
early failed with 20 problems, as that record shows. ``make figures`` drew both
layouts again, the same pixel for pixel as the committed pictures.

CI (``.ci/run``) passed all 14 steps in 16 minutes in a clean clone at commit
60fedbc with an empty HOME; the lock comparison printed N/A there.
