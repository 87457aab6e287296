=============================
Frame done across the resets
=============================

A pixel reset that followed a frame's last output pixel within a few
``clk_pix`` cycles lost that frame's count: ``FRAMES`` stayed, ``IRQ_STATUS[0]``
read 0 and ``irq`` never rose, although every pixel of the frame had reached
the port. Frame done reached the register block as the frame parity, which the
last merge stage flips one edge after the frame's last pixel and which goes
back to the left edge through the stages' parity registers. The column resets
clear those five registers two edges after the reset synchronizer, so a toggle
still on the pixel side was lost. One that had left it arrived behind the
reset status, whose synchronizer is one flop shorter, and the register block
dropped it with the toggle that the reset itself makes when it clears a parity
of 1, since it could not tell the two apart.

Fix
===

Frame done now travels apart from the parity, which stays for the merge gates
(plan, section *Configuration and status crossings*). The last stage registers
a pulse with each parity flip, the pulse goes back through one register per
column, and at the left edge it flips a toggle that crosses to ``clk_fab``. None
of these registers has a pixel reset, so the pixel reset neither clears a frame
that has passed the port nor makes a toggle of its own, and the register block
counts every change with no masking. The fabric reset defines the toggle by a
four-phase handshake: the register block drops a request in reset, the pixel
side holds the toggle at 0 while the request is low and acknowledges at the
same edge, and counting starts a cycle after the acknowledge returns. The
configuration handshake, busy and the reset status are levels or four-phase
handshakes that either reset returns to idle, and were left as they are.

Test
====

The extra bench ``tests/frames/dof_engine_frames_tb.sv`` (sign-off entry
``[[extra_bench]]`` of the top) streams 256 x 16 frames and resets the pixel
side 0 to 20 ``clk_pix`` cycles after a frame's last output pixel, with resets
of 1 to 40 cycles and two pulses shorter than a cycle, at ``clk_fab`` 400 and
100 MHz and at ``clk_pix`` 1.6 and 1.5 GHz. It checks ``FRAMES``,
``IRQ_STATUS`` and ``irq`` after each, resets an idle engine after odd and
even frame counts and one in mid-frame (no event), and counts frames after a
one-cycle and a long fabric reset. On the RTL before the fix (commit 04088a9):

::

   BENCH FAIL at 4749.120 ns: spacing 0, reset over 1 clk_pix edges, falling 0.25 after the edge: FRAMES reads 0, expected 1
   BENCH FAIL at 46805.370 ns: spacing 9, reset over 3 clk_pix edges, falling 0.50 after the edge: FRAMES reads 0, expected 1
   BENCH FAIL at 51415.370 ns: spacing 10, reset over 12 clk_pix edges, falling 0.75 after the edge: FRAMES reads 0, expected 1
   BENCH FAIL at 28274.120 ns: fabric reset just after a frame completed: FRAMES reads 1, expected 0

=====================================  ================  ===============
run                                    before the fix    after
=====================================  ================  ===============
spacing, ``clk_fab`` 400 MHz           20 errors         BENCH PASS
                                       (spacing 0 to 9)
spacing, ``clk_fab`` 100 MHz           42 errors         BENCH PASS
                                       (every spacing)
spacing, 100 MHz, ``clk_pix`` 1.5 GHz  42 errors         BENCH PASS
idle, mid-frame and fabric resets      4 errors          BENCH PASS
=====================================  ================  ===============

The last row's misses were a frame that completed 0.8 ``clk_fab`` cycles before
the fabric reset and was counted after it. Each run takes 10 to 11.5 s in the
sign-off's simulator, twice the time aimed at. Four changes to copies of the
RTL were each caught by the no-event and fabric-reset checks (a toggle cleared
by the pixel reset, the offered rather than the accepted last pixel counted,
``FRAMES`` kept through a fabric reset, counting started 8 cycles late). The
bench places resets at four fractions of the cycle and at one clock phase, and
checks output positions but not pixel values.

Layout and sign-off
===================

Only the top's netlist changes. ``make signoff`` ran once from a clean clone
at commit 75aee14 with an empty build folder: both levels to GDS, the full
sign-off of each with ``--record`` (runs P33 and T39) and every own check, all
21 steps passed with no listed miss. The partition is built from unchanged
inputs, and its run gives the figures of run P32 to the last digit.

::

   PASS  signoff_dof_stripe (705 s), SIGNOFF PASS
   PASS  signoff_dof_engine (3178 s), SIGNOFF OPEN
   OPEN  ir           0 of 2 items passed, 943 s
         fail drop/VDD: 6.2743 % (at most 2), 43.9 mV at u_stripe0 (142.518, 114.977) [open: tool: ...]
         fail drop/VSS: 4.9603 % (at most 2), 34.7 mV at u_stripe4 (684.678, 114.593) [open: tool: ...]
   SIGNOFF OPEN dof_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   21 passed, 0 listed misses, 0 failed

=====================================  ==================  ==================
figure                                 run T38             run T39
=====================================  ==================  ==================
setup at SS, sign-off                  +15.4 ps            +11.7 ps
hold at FF, sign-off                   +5.5 ps             +6.5 ps
flat, the top's own logic              +12.9 / +5.5 ps     +12.8 / +6.5 ps
flat, the copies, setup / hold         +26.9 / +11.3 ps    +21.4 / +11.3 ps
cells as routed, top                   18,119              17,445
SLVT share, top                        11.2%               13.5%
power at the workload, engine          1,302.6 mW          1,302.9 mW
global-route overflow, top             9 edges             5 edges
mean ``clk_pix`` arrival SS, TT, FF    +0.1, +1.4, +2.3    -2.8, -0.1, +2.0
(against the integration notes, ps)
mean ``clk_fab`` arrival SS, TT, FF    -0.4, -1.7, -2.3    +0.7, +0.9, +1.3
insertion, skew across the engine      623.1, 64.5 ps      614.0, 57.1 ps
partition clock pins                   372.7 to 379.5 ps   370.6 to 379.0 ps
own IR, top VDD / VSS                  1.229% / 1.389%     1.208% / 1.389%
own IR, sum of both levels             2.099%              2.099%
=====================================  ==================  ==================

The copies' least setup is now the path from ``rst_pix_n`` to the reset
synchronizer of ``u_stripe7``, whose bound counts from the pin. The least port
margins flat are +12.8 ps setup at ``pix_out`` (SS) and +18.9 ps hold at the
AHB-Lite inputs (FF). Both engine benches and the mutants pass as in run T38
(96.7% and 95%, the same two survivors), with the released bench's six runs
taking 37.5 s of its 40 s, against 25.1 s in run T38, in a run that shares the
machine with the sign-off's other checks.

The route step's reading of the final top, one corner a session, gives
+18.0 ps setup and +6.3 ps hold, so the row that listed the flow's hold reading
of run T38 was removed. Read as before, with both corners in one session and a
reference register for the ports, the same layout gives -5.1 ps setup and
-2.1 ps hold at ``u_order.stripe_end`` from ``pix_out_ready``. The reference
register was read 10 ps later than the mean arrival at SS and 48 ps earlier at
FF (602.0 and 364.9 ps, against 592 and 413 ps).

``make release`` then ran in the same checkout:

::

   SIGNOFF PASS dof_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dof_engine (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

At commit 75aee14 the release script's own judgement of each report
(``scripts/release_items.py``) counted the checks that read n/a as not passed,
so both steps failed. With that fixed, the same two reports read:

::

   dof_stripe release: verdict PASS, 34 checks, not passed: none, not run: none
   dof_engine release: verdict FAIL, 34 checks, not passed: ir, not run: none
   ONLY LISTED: dof_engine:ir, a tool row of signoff/pending

The release run was not repeated with the fixed script. The hand-off set of
this layout was not built.

Extra bench after release 2.0
=============================

After release 2.0 the extra bench was widened where the earlier version left
gaps, and the interface now states the latency of the frame-done event (six
``clk_fab`` cycles, section *Registers*). Before every trial ``clk_fab`` moves
by a seeded fraction of its period, spread over four cycles that stay within
100 to 400 MHz. The pixel reset's fall and rise are spread over the
``clk_pix`` cycle, 5% clear of its edges, and pulses between two edges last
0.05 to 0.9 of a cycle. ``irq`` is checked in every ``clk_fab`` cycle against
the register state that the bench expects: 0 in a fabric reset, never 1 with no
frame to set it, and 1 by the sixth edge after a counted frame. Every output
pixel must equal the first complete frame's at its position, since each frame
carries the same input. This is a consistency check and not a model.

Each run was built and run alone in the sign-off's simulator, with the
sign-off's period argument. Five mutated copies of the RTL were made for the
new checks. The earlier bench passes all five.

=====================================  =========  ===========  ====  ====  ====  ====  ====
run                                    time       before fix   m1    m2    m3    m4    m5
=====================================  =========  ===========  ====  ====  ====  ====  ====
spacing, ``clk_fab`` 400 MHz           11.0 s     27           1     10    21    pass  3
spacing, ``clk_fab`` 100 MHz           9.7 s      60 (cap)     1     10    8     pass  3
spacing, 100 MHz, ``clk_pix`` 1.5 GHz  11.4 s     60 (cap)     1     10    10    pass  3
idle, mid-frame and fabric resets      10.2 s     6            pass  10    7     16    pass
=====================================  =========  ===========  ====  ====  ====  ====  ====

The copies are: m1, one pixel bit flipped in the first frame after the third
pixel reset; m2, a bit flipped in ten early pixels of the first frame after the
fifth; m3, ``irq`` held low for three cycles after ``IRQ_STATUS`` rises; m4, an
``irq`` pulse when the pixel side comes alive after a reset, with no event;
m5, the event lost when the reset falls in the last fifth of a ``clk_pix``
cycle, which the earlier bench's fixed fractions (0.75 at most) never reached.
The figures are error counts, and a run stops at the bench's cap of 60. The
event reached ``irq`` at most five edges after the frame's last pixel at
400 MHz and four at 100 MHz in these runs, and five and four in two further
runs, at 400 MHz with ``clk_pix`` at 1.5 GHz and at 250 MHz.
The top's function checks (``--only lock,design,bench,mutants,coverage``) pass
on the new bench with line and branch coverage at 100% and mutants at 96.7%
and 95%, with the two survivors of run T40.

What it still can't see: an error that repeats in every frame, or stale data
equal to fresh data, since the frames are alike; with ``RINGS`` 0 the blur
arithmetic is barely used (the locked benches check values against the
model). A false ``irq`` at a pixel reset is seen only by the last run, since
in the spacing runs ``IRQ_STATUS`` is already set by the frame before the
reset. The seeds are fixed, so each run covers the same points every time.
Run alone in the simulator, a failing run exits with status 0, since the bench
reports a miss by a printed line; the sign-off judges the printed lines.
