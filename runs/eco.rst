=========================
Functional ECO of the top
=========================

Release 1.1 sent a configuration copy twice after a pixel reset. A commit made
while the pixel side was in reset raised the request, which the receiver took
as soon as it left reset, and when the synchronized alive signal rose 32
``clk_pix`` cycles later the register block sent the same copy again. A copy in
transfer or held when the reset asserted went twice alike. The engine bench
allowed for it: its uneven run held the input until both copies had arrived,
since a second copy during frame 0 drains the engine before frame 1.

Failing test
============

The interface document now states the outcome of each point at which a pixel
reset meets the handshake (*Khondalite-DOF interface*, section *Resets*). The
engine bench got a run ``+test=copies`` that counts the copies that the pixel
side receives and applies, from the ports alone: with no pixel offered, each
applied copy with the enable set raises ``pix_in_ready`` (after a short fall if
the engine is enabled), and one with the enable clear lowers it. Reads of
``STATUS`` and ``COMMIT`` in every free ``clk_fab`` cycle give the cycle in
which ``STATUS[1]`` falls. The run sweeps the pixel reset over every cycle of a
transfer (from 3 cycles before the commit to 3 after ``COMMIT`` reads 0), with
a 12 ns reset and a 1.2 ns one (shorter than a ``clk_fab`` cycle), and covers a
second commit while the first copy waits, a commit in reset after a reset in
each cycle of a transfer, commits from 3 cycles before to 3 after the fall of
``STATUS[1]``, and fabric resets during and just after a pixel reset. Each case
runs again alone with frames streaming, where a second copy shows as a drain
after the first frame, and every reset is followed by a bus access in its first
cycle. The uneven run lost its allowance for the second copy.

On release 1.1's RTL, with only the testbench patch applied (at commit
fac0cae: ``make eco-src ECO_PATCHES=eco/bench_copies.patch``, then ``signoff
run signoff/dof_engine_eco.toml --only design,bench``), the bench check failed
with 8 of 10 items. The copies run stopped at its limit of 20 errors, all in the
sweep, for reset points from 3 cycles before the commit to cycle 1 of the
transfer::

  ERROR at 356.620 ns: pixel reset of 12.0 ns in cycle -3 of a transfer, older copy with the enable 0: pix_in_ready rose 2 and fell 1 times after the pixel reset, expected the copies with the enables {1}, so the newest copy was applied 2 times
  ERROR at 3491.620 ns: pixel reset of 1.2 ns in cycle 1 of a transfer, older copy with the enable 1: pix_in_ready rose 2 and fell 1 times after the pixel reset, expected the copies with the enables {1}
  run copies case rings: 0 frame(s) completed, 0 input pixels, 20 error(s)
  BENCH FAIL

The uneven run failed too, since the second copy drained the engine after
frame 0::

  ERROR at 10704.951 ns: frame 1 of stripes 0 and 1 waited fewer than 200 cycles at the merge entries, so the run did not reach the hold

Fix
===

The fabric side can't tell an acknowledgment of a copy taken before the reset
from one taken after it, since both arrive while ``STATUS[1]`` is set. The
receiver therefore takes a request only once ``alive`` has risen, so that the
fabric sees alive before any acknowledgment after a reset (alive rises a
``clk_pix`` cycle before the acknowledgment can, and both pass equal
synchronizers). The register block then resends the last copy at the rise of
alive only if no copy is in transfer or held: a request still up at that
moment is taken after the reset, once. The change is two terms
(in release 1.2 the patch ``eco/resend_once.patch``; in ``rtl/`` from release
1.3):

- ``cfg_receiver``: ``req_live = req_seen && alive`` takes the place of
  ``req_seen`` in the capture term and in the acknowledgment's fall.
- ``ahb_regs``: ``resend`` gains ``&& !pending && !cfg_req``.

With the fix, all six bench runs pass, and coverage stayed at 100% of lines
and branches. Three mutants of the fix were run by hand on the copies run, and
each failed it: ``req_live = req_seen`` (20 errors, as on release 1.1),
``resend`` without ``!cfg_req`` (20 errors) and without ``!pending`` (2 errors,
the commit one cycle before the fall of ``STATUS[1]``). The sign-off's own
draw of mutants on the revised RTL hit ``!pending`` stuck at 1 in a trial run
with the old testbench, where it survived; with the new testbench the same
draw catches it, and the survivors are the two of release 1.1.

The ECO
=======

``flow/scripts/eco_fix.tcl`` runs on release 1.1's final database as the stock
flow's variant ``eco``. It finds the pins from the registers' RTL names and
stops unless they are the ones that it names, so it can't patch another base::

  eco: loads of req_seen (inverted): _19255_/B _22084_/A
  eco: inverters of copy_valid: _21964_
  eco: copy_valid pins in the pending register's cone: _21965_/A2
  eco: all loads of copy_valid: _21965_/A2 _22135_/A2
  eco: eco_req_gate (OR2x2_ASAP7_75t_R) at 14.364 243.54 um on 1 fillers
  eco: eco_resend_gate (AND3x1_ASAP7_75t_R) at 9.666 237.6 um on 1 fillers

Both flip-flops have only inverted outputs, so the receiver's gate is an OR2
of the inverted ``req_seen`` and ``alive``, and the register block's an AND3 of
``copy_valid`` (after its inverter) and the inverted ``pending`` and
``cfg_req``. Each gate takes the nearest span of a row that only filler and
decap cells cover, and those are removed. The changed nets lose their wires and
are routed again between ``global_route -start_incremental`` and
``-end_incremental``; ``detailed_route`` then loaded the sound wires and routed
the seven changed nets with 0 violations in about a second, and
``filler_placement`` filled the gaps. With the expected load list changed by
one pin, the script stopped at its first check and wrote no database. ``make
eco-base`` compares the base's final DEF with release 1.1's checksum, and failed
when given the ECO's DEF.

The comparison of the two final DEFs (``make eco-diff-dof_engine``,
``scripts/def_diff.py``):

================  ===============  ===============================================
change            name             detail
================  ===============  ===============================================
instance added    FILLER_876_165   DECAPx6_ASAP7_75t_R at PLACED 9990 237600 N
instance added    FILLER_876_179   FILLER_ASAP7_75t_R at PLACED 10746 237600 N
instance added    FILLER_898_252   DECAPx1_ASAP7_75t_R at PLACED 14688 243540 N
instance added    eco_req_gate     OR2x2_ASAP7_75t_R at PLACED 14364 243540 N
instance added    eco_resend_gate  AND3x1_ASAP7_75t_R at PLACED 9666 237600 N
instance removed  FILLER_876_159   DECAPx10_ASAP7_75t_R at PLACED 9666 237600 N
instance removed  FILLER_898_246   DECAPx4_ASAP7_75t_R at PLACED 14364 243540 N
net added         eco_copy_idle    _21965_/A2 eco_resend_gate/Y
net added         eco_req_live_n   _19255_/B _22084_/A eco_req_gate/Y
net reconnected   _03609_          gains eco_req_gate/A; loses _19255_/B _22084_/A
net reconnected   _03670_          gains eco_resend_gate/C; loses (none)
net reconnected   _03671_          gains eco_resend_gate/B; loses (none)
net reconnected   _03777_          gains eco_req_gate/B; loses (none)
net reconnected   _13061_          gains eco_resend_gate/A; loses _21965_/A2
================  ===============  ===============================================

No other instance moved or changed size (DEF units of 1/1000 um). The ECO adds
no flip-flop, so the scan chains are those of release 1.1.

Sign-off of release 1.2
=======================

``make signoff`` at commit fac0cae, from a clean checkout, rebuilt both levels,
found the top's final DEF equal to release 1.1's, made the ECO and signed off
the partition (run P22) and the ECO (run T25, ``signoff/dof_engine_eco.toml``).
All 23 steps passed with no listed miss::

  PASS  eco_base (1 s)
  PASS  eco_dof_engine (56 s)
  PASS  signoff_dof_stripe (698 s), SIGNOFF PASS
  PASS  signoff_dof_engine_eco (2912 s), SIGNOFF OPEN
  PASS  equiv_dof_engine (4 s)
  PASS  equiv_dof_engine_eco (4 s)
  23 passed, 0 listed misses, 0 failed
  the design is not signed off

The ECO's run::

  PASS  frozen       6 of 6 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  rtl          6 of 6 items passed, 103 s
  PASS  bench        10 of 10 items passed, 129 s
  PASS  mutants      2 of 2 items passed, 928 s
  OPEN  ir           0 of 2 items passed, 932 s
        fail drop/VDD: 6.0209 % (at most 2), 42.1 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
        fail drop/VSS: 4.7597 % (at most 2), 33.3 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 2908 s
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
  SIGNOFF OPEN dof_engine_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The frozen check compared the final DEF with release 1.1's (ports, pins, pin
order, outline, clock tree and placement kept) and gave 2 cells added, none
removed, resized or moved, and 7 nets rerouted. It does not count the spacer
cells, which the change list above gives. Equivalence passed in the sign-off
(final netlist against the resynthesized revised RTL, with ``scan_en`` at 0)
and in the own checks, where eqcheck proved the ECO's netlist equal to the
revised RTL and the base's netlist equal to ``rtl/`` (release 1.1's), both with
``scan_en`` and ``test_mode`` at 0. The IR step was tried again and read as in
runs T21 to T24 (the tool row ``dof_engine_eco:ir``).

============================================  =================  =================
figure                                        run T24 (1.1)      run T25 (1.2)
============================================  =================  =================
setup, worst at SS (``pix_out_valid``)        +11.623 ps         +11.624 ps
hold, worst at FF                             +7.076 ps          +7.076 ps
flow's own extraction, setup / hold           +6.92 / +7.07 ps   +6.92 / +7.07 ps
flat, every copy and boundary                 met                met, within 0.01 ps
port groups, own, flat and hand-off           met                met, within 0.01 ps,
                                                                 but ``scan_out``
``scan_out[11]`` setup at SS, own timing      +8,355.99 ps       +8,354.42 ps
clock insertion / skew / pin window           604.7 / 56.0 /     604.7 / 56.0 /
                                              12.3 ps            12.3 ps
IR sum (own check)                            2.14%              2.135%
mutants caught, all / control                 96.7% / 95%        96.7% / 95%
engine bench, all runs                        21.3 s (5 runs)    29.0 s (6 runs)
cells, as routed                              16,991             16,993
============================================  =================  =================

Only ``scan_out[11]`` moved by more than 0.03 ps: its first net, from
``u_regs.cfg_copy[16]``, keeps its route but rose from 3.180 to 3.347 fF at SS
with the coupling of the new wires beside it, and its flop took 1.16 ps more.
The clock arrivals at the top's registers moved by 0.03 ps at most, and the
mean arrival that the port delays take by 0.01 ps. The hand-off reading
(``make handoff-ports-dof_engine``) found every port group equal to the top's
own timing (largest difference 0.00 ps). The top's LEF is release 1.1's; its
Liberty views differ in the area and in one entry of the typical
``ahb_hrdata[0]`` arc by 0.01 ps. The partition's final DEF and netlist are
run P21's byte for byte; its GDS and SPEF differ only in their time stamps.

``make release`` on the same checkout and layouts::

  PASS  release_dof_stripe (1825 s), SIGNOFF PASS
  MISS  release_dof_engine_eco (3360 s), listed: the top's release bars allow no open item, and its ir step stays open on the row dof_engine_eco:ir above (a tool row); the release run is still made and recorded
  2 passed, 1 listed misses, 0 failed

The partition's release run passed 29 checks, the record against
``runs/signoff.csv`` among them. The ECO's ended ``SIGNOFF FAIL dof_engine_eco
(not signed off): 30 passed; failed: ir``, on the listed tool row alone. ``make
handoff RUN_dof_stripe=P22 RUN_dof_engine=T25`` wrote both sets (manifests in
``runs/handoff``), and ``make handoff-ports-dof_engine`` passed. CI
(``.ci/run``) passed its 18 steps in 20 minutes in a clean clone at fac0cae
with an empty HOME.

Release 1.3: the revised design in the source
=============================================

Release 1.3 (commit a0b6632) changes no cell and no wire. ``rtl/`` and ``tb/``
take the two terms and the run ``copies`` above, so that the top as released
equals the RTL and bench as committed, and the patches of the revised design
go. The ECO's base is now derived from ``rtl/``:

- ``eco/base_rtl.patch`` puts release 1.1's two terms back. make copies
  ``rtl/`` to ``build/dof_engine_base/src``, applies the patch there,
  synthesizes the copy and runs the top's layout flow on it to its final
  stage, into ``build/dof_engine_base`` (``make final-dof_engine_base``).
  ``make eco-base`` compares the copy's 24 RTL files and the base's final DEF
  with the checksums of release 1.1 (``eco/base.sha256``); given ``rtl/``
  unpatched as the copy, it failed on ``ahb_regs.sv`` and
  ``cfg_receiver.sv``.
- ``make final-dof_engine`` runs ``flow/scripts/eco_fix.tcl`` on the base's
  final database as before, into ``build/dof_engine``, the top that is signed
  off and handed over. ``make eco-final`` compares its final DEF with release
  1.2's (``eco/final.sha256``); given the base's DEF in its place, it failed.
- ``signoff/dof_engine.toml`` signs that layout off with ``rtl/``, ``tb/`` and
  the frozen table against the base; the configuration under the ECO's name
  is gone, and the base is not signed off at head (its sign-off is release
  1.1's, run T24).

To rebuild the released top at head: ``make gds-dof_engine views-dof_engine``
(the partition and its views, the base and the ECO), then ``make eco-base
eco-final eco-diff-dof_engine``.

``make signoff`` at commit a0b6632, from a clean checkout (runs P23 and T26),
passed all 23 steps with no listed miss::

  PASS  flow_dof_engine_base (267 s)
  PASS  eco_base (1 s)
  PASS  flow_dof_engine (58 s)
  PASS  eco_final (1 s)
  PASS  signoff_dof_stripe (809 s), SIGNOFF PASS
  PASS  signoff_dof_engine (3268 s), SIGNOFF OPEN
  PASS  equiv_dof_engine_base (5 s)
  PASS  equiv_dof_engine (4 s)
  23 passed, 0 listed misses, 0 failed
  the design is not signed off

The verdicts as printed::

  SIGNOFF PASS dof_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN dof_engine (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's IR step, tried again with signoff 1.6d, read 6.0209% on VDD and
4.7597% on VSS as in runs T21 to T25 (the tool row ``dof_engine:ir``). The
lock check of each configuration, run alone with ``-v`` on the same checkout
(the top's as printed, the partition's alike)::

  PASS  lock         2 of 2 items passed, 0 s
          pass files: 0 of 2 locked files are missing or changed
          pass limits: 0 locked limits files of this name are not included

Equivalence: in the sign-off, ``equiv`` and ``rtl`` passed on the top's final
netlist against the synthesis of ``rtl/`` and against ``rtl/`` itself; in the
own checks, eqcheck proved the top's final netlist equal to ``rtl/`` and the
base's final netlist equal to its copy with release 1.1's terms, with
``scan_en`` and ``test_mode`` at 0.

What was compared with release 1.2's build (commit fac0cae, runs P22 and T25):

======================================  ================================================
item                                    result
======================================  ================================================
final DEF, partition and top            equal byte for byte (the top's to the
                                        checksum in ``eco/final.sha256``)
final DEF of the base                   equal to release 1.1's (``eco/base.sha256``)
final netlists, both levels and base    equal byte for byte
synthesized netlists                    the base's equals release 1.1's, the top's
                                        equals release 1.2's revised copy's
GDS, both levels and base               equal record by record once the time stamps
                                        of the library and structure headers are
                                        blanked (a comparison run for this record,
                                        which reported the first differing record
                                        when given the base's GDS against the top's)
sign-off reports, both levels           every figure and item equal but the log paths,
                                        the top's new lock item ``limits`` and the
                                        RTL simulation time (below)
flat timing, flat ports, IR sum         equal files; the clock tree report differs
                                        only in the names of the files it read
======================================  ================================================

The one figure that moved is a wall-clock time: the sign-off's RTL
simulation of the engine bench read 39.5 s in run T26 against 29.0 s in run
T25, and the partition's 3.9 s against 3.8 s. In run T26 CI ran on the same
machine beside the sign-off for its first 20 minutes, the bench included. The
release run read 31.7 s with the partition's release run beside it, and
``signoff run signoff/dof_engine.toml --only bench`` alone on the idle
machine, on the same checkout after the release, read 30.7 s (bench 10 of 10
items passed), against the bench's bound of 40 s.

``make release`` on the same checkout and layouts (the release bars, side by
side on 4 and 10 cores)::

  PASS  release_dof_stripe (1900 s), SIGNOFF PASS
  MISS  release_dof_engine (3387 s), listed: the top's release bars allow no open item, and its ir step stays open on the row dof_engine:ir above (a tool row); the release run is still made and recorded
  2 passed, 1 listed misses, 0 failed

Each level's verdict, as printed::

  SIGNOFF PASS dof_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL dof_engine (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv``, whose
top rows now stand under ``dof_engine`` (the rows under the ECO's former name
are gone; their values were the same). ``make handoff RUN_dof_stripe=P23
RUN_dof_engine=T26`` wrote both sets: every file equals release 1.2's set
(run P22 and T25) byte for byte, the netlists, DEFs, LEFs, Liberty views and
constraints included, but the GDS files (equal but for the time stamps, as
above), the SPEF files (their ``*DATE`` line alone) and the manifests (commit,
run, and the GDS and SPEF checksums). ``make handoff-ports-dof_engine`` read
every port group from the set alone as the top's own timing does (largest
difference 0.00 ps). CI (``.ci/run``) passed its 19 steps in 20 minutes in a
clean clone at a0b6632 with an empty HOME, the engine bench's run ``copies``
on ``rtl/`` among them.
