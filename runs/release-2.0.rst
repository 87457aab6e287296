===========
Release 2.0
===========

Release 2.0 is the 1.6 GHz grade (``clk_pix`` at 0.625 ns) with the frame-done
path of the run record *Frame done across the resets*, declared at commit
63a782c. That commit changes no build input after commit 75aee14 (runs P33
and T39): it holds the release script's judgement of checks that read n/a
(commit 160fb8b), the run records of P33 and T39, and the interface's wording of
the edges at which the partition's ``status_busy`` rises and falls. All of the
runs below were made from one clean clone of commit 63a782c with an empty build
folder, on 15 cores, one command after the other:

::

   make signoff
   make release
   make handoff RUN_dof_stripe=P34 RUN_dof_engine=T40
   make handoff-ports-dof_engine PORT_RUNS="P34 and T40"

Sign-off
========

``make signoff`` rebuilt both levels to GDS and ran the full sign-off of each
with ``--record`` (runs P34 and T40) and every own check. All 21 steps passed
with no listed miss. Both final DEFs equal those of runs P33 and T39 byte for
byte, every figure of ``runs/signoff.csv`` equals those runs', so the file did
not change, and the logs of the own checks after the sign-off equal those of
runs P33 and T39 but for the folder names and, in the two equivalence logs, a
time stamp and the hash of the equivalence tool's findings file; both still
read EQUIVALENT. The one figure that moved is the engine
bench's wall-clock time, 28.2 s for its six runs against 37.5 s in run T39.

::

   PASS  signoff_dof_stripe (595 s), SIGNOFF PASS
   PASS  signoff_dof_engine (2758 s), SIGNOFF OPEN
   OPEN  ir           0 of 2 items passed, 764 s
         fail drop/VDD: 6.2743 % (at most 2), 43.9 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
         fail drop/VSS: 4.9603 % (at most 2), 34.7 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
   SIGNOFF PASS dof_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dof_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   21 passed, 0 listed misses, 0 failed

Before this run the sign-off's IR step was run again alone (``--only ir``) on
run T39's database, with the same sign-off version (1.6d): it read 6.2743% on
VDD and 4.9603% on VSS, as before, and its script still puts each partition's
power on its instance (``psm::set_inst_power``). The tool row
``dof_engine:ir`` stays, and the own drop check stands in with the figures of
run T39 (top 1.208% on VDD and 1.389% on VSS, 2.099% summed with the
partition's own drop, 2.222% with the macros' power scaled by 1.6/1.5).

Release bars
============

``make release`` ran both levels with ``--release`` side by side (4 and 10
cores) in the same checkout, whose only change allowed is ``runs/signoff.csv``
(it had none):

::

   SIGNOFF PASS dof_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   dof_stripe release: verdict PASS, 34 checks, not passed: none, not run: none
   SIGNOFF FAIL dof_engine (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   dof_engine release: verdict FAIL, 34 checks, not passed: ir, not run: none
   ONLY LISTED: dof_engine:ir, a tool row of signoff/pending

   PASS  checkout (0 s)
   PASS  release_dof_stripe (1952 s), SIGNOFF PASS
   MISS  release_dof_engine (3596 s), listed: ...
   2 passed, 1 listed misses, 0 failed

The partition passes the release bars. The top fails them on ir alone, the
check of the tool row, as releases 1.0 to 1.3 did; the row
``release_dof_engine`` lists it. The top's release run took 60 minutes; its DRC
ended last, 3,592 s after the start.

Hand-off set
============

``make handoff`` then built each level's set from runs P34 and T40 (the
manifests *Hand-off set of dof_stripe* and *Hand-off set of dof_engine*,
copied to ``runs/handoff``), and ``make handoff-ports-dof_engine`` timed the
top's ports from the top's set alone at SS and FF in both modes. Every port
group equals the top's own timing on the sign-off's database (largest
difference 0.00 ps, same endpoint counts; the generated record *Top ports
from the hand-off set*). The least port slacks in the top's own constraints
are +11.71 ps setup at ``pix_out`` (SS) and +18.83 ps hold at the AHB-Lite
inputs (FF).

What this release leaves open
=============================

The top is not signed off: its IR step stays open on the tool row, and the own
drop check stands in. The other open items of the README stand as at run T39:
global-route overflow (35 gcell edges in the partition, 5 in the top) with no
router violation, the sampled DRC (a fifth of each die's windows), the flow's
repairs read with both corners in one session, the partition clock pins 1.0 ps
inside their window, the extra bench's run time and reach, and the surviving
mutants that are proved equal.
