==========================
Flat timing and clock tree
==========================

The assembled engine is timed flat from both levels' final netlists and the
sign-off's extracted parasitics, each partition copy annotated by its path
(``make flat-dof_engine``), at SS and FF in both modes with the top's
constraints. The figures below come from runs P11 and T7 (commit 6e228f6). The
whole table, with the worst path of each copy and across each boundary, is
``flat-timing.csv``, written by ``scripts/flat_timing.tcl``. This is the
"before" table of the partition budget revision.

Worst slack per instance
========================

Slacks are in ps. Setup includes recovery and path-delay bounds, hold
includes removal.

=========  ========  ========  =========  =========  ===================
scope      setup SS  hold SS   setup FF   hold FF    failing setup (SS)
=========  ========  ========  =========  =========  ===================
u_stripe0  +18.2     +12.3     +167.9     +10.8      0
u_stripe1  +18.2     +12.3     +167.9     +10.8      0
u_stripe2  +18.2     +12.3     +167.9     +10.8      0
u_stripe3  +18.2     +12.3     +167.9     +10.8      0
u_stripe4  -30.2     +12.3     +167.9     +10.8      1
u_stripe5  -7.4      +12.3     +167.9     +10.8      1
u_stripe6  -158.9    +12.3     +167.9     +10.8      3
u_stripe7  -158.1    +12.3     +167.9     +10.8      3
top        -30.8     +8.0      +87.7      +0.1       85
=========  ========  ========  =========  =========  ===================

In shift mode every instance meets setup by more than 6.5 ns, and hold is as
in the functional mode (worst +0.1 ps at FF, at the top).

Across the boundaries the worst setup paths have over 100 ps to spare at SS
(``u_slice0.entry`` into ``u_stripe0/in_data_q``: +119.5 ps;
``u_stripe0`` out FIFO into ``u_merge0``: +107.5 ps) and the worst hold paths
over 44 ps at FF.

What misses
===========

- ``rst_pix_n`` into the far partitions. Its bound of one pixel period, with
  no clock latency counted, reaches the reset synchronizers of ``u_stripe6``
  and ``u_stripe7`` 100 ps late. The hierarchical sign-off of the top reads
  +140 ps on the same pins, because a partition's timing view folds its own
  clock insertion (about 216 ps) into the check at its ``rst_pix_n`` pin.
  The endpoints ``u_stripeN/_42992_/A1`` (-159 ps in ``u_stripe6``) are the
  reset bypass's test-mode input, whose arc the case analysis on
  ``test_mode`` disables, so the bound ends there but no register is timed.
- The top's input ports, as in the sign-off of run T7 (the flat figure is
  -30.8 ps against -46.3 ps there, with the partitions' real clock arrival in
  place of their views).
- Hold at the top has 0.1 ps left at FF, on ``pix_out_ready`` into
  ``u_merge3.u_output``.

Clock tree
==========

``make clock-tree-dof_engine`` measures ``clk_pix`` at SS on the same flat
netlist, midway between early and late arrival, in ps::

  scope       sinks      pin earliest   latest     skew     mean
  u_stripe0    8723    483.6    677.4    708.2     30.8    693.1
  u_stripe3    8723    487.5    681.6    712.3     30.8    697.3
  u_stripe6    8723    448.2    642.0    672.7     30.8    657.7
  top          3524        -    669.5    712.5     43.0    693.4

=================================  ==============  ============  ======
figure                             value           limit         result
=================================  ==============  ============  ======
insertion delay                    712.5           650           missed
skew in each partition copy        30.8            60            met
skew across the engine             70.5            120           met
window of the partition pins       39.3            40            met
latency at the partition pins      448.2 to 487.5  360 to 400    missed
=================================  ==============  ============  ======

The partition's own tree takes 194 to 225 ps from its pin to its registers;
the trunk takes the rest. From the corner pin, 1.2 mm of trunk to the far
columns at about 45 ps a 150 um stage is 0.45 to 0.49 ns, which leaves no room
within the 0.65 ns limit for a partition tree over 160 ps. The partition's
constraints assume its pin at 360 to 400 ps, so each copy's I/O timing was
closed about 60 to 90 ps early; the partition budget revision has to take the
measured range.
