==============================
Closure of the 0.625 ns grade
==============================

Both levels were built again from ``rtl/`` at 0.625 ns, with no change of RTL,
and timed by the sign-off's slack and clock checks after each change
(``signoff run ... --only slack,clocks``). A run's sign-off figures are setup
at SS and hold at FF, in ps. The flow's own reading of its final database
(``make route-check-LEVEL``) is given where it decided something. Each run
rebuilt its level from the stage that changed.

Partition
=========

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 12 7 33

   * - run
     - change
     - flow setup / hold
     - sign-off setup / hold
     - GRT edges over
     - result
   * - P24
     - the period alone
     - -0.2 / +4.3
     - not run
     - 10
     - the outline grew to 261.08 x 224.43 um with the new netlist's area
   * - P25
     - outline held at release 1.3's
     - -5.9 / +2.9
     - not run
     - 10
     - only input ports miss, against the 0.48 ns budget
   * - P26
     - version 3: ``in_*`` at 0.47 ns, budgets as numbers from the mean arrival
     - -5.4 / +10.2
     - -350.7 / -330.7
     - 8
     - the sign-off counted the source latency twice: the mean holds it and the
       timer adds it again
   * - P27
     - trial: macros one tree level early
     - +7.2 / +5.0
     - not run
     - 18
     - the macros were clocked later, not earlier (the plan's grade section,
       "Read path")
   * - P28
     - the mean less the source latency, the ``rst_pix_n`` share at 0.16 ns
     - +4.5 / +5.2
     - +17.2 / +8.8
     - 18
     - slack and clocks passed; the worst path is the row-bank read
   * - P29
     - trial: the placer's route target at 70%
     - not run
     - not run
     - 31
     - more overflow than at 80%; not taken
   * - P30
     - version 4
     - not read
     - -108.1 / +9.4
     - 12
     - ``rst_pix_n`` missed recovery: the synchronizer stood 80 um aside
   * - P31
     - the reset synchronizer fixed under its pin
     - +7.5 / +12.0
     - +17.5 / +11.3
     - 35
     - slack and clocks passed

The sign-off of P26 read every port about 365 ps wrong, since the helper's
mean arrival counts from the ideal edge and holds the partition's source
latency (0.365 ns), which the timer also adds to every port delay. The
constraints take it off. In P30 the release of ``rst_pix_n`` reached the
synchronizer through nine buffers 0.30 ns after the pin, against 0.16 ns, so
``flow/scripts/stripe_reset.tcl`` fixes both stages under the pin before
global placement.

::

   P26, func SS:  fail setup/func/SS: -0.35067 ns, in_data[59] to in_data_q[59]$_DFF_P_/D
                  input external delay 1.0484 = 0.5784 (mean, source latency included) + 0.470
   P30, func SS:  fail recovery/func/SS: -0.10809 ns, rst_pix_n to u_reset_sync.stage1$_DFF_PN0_/RESETN
   P31, func SS:  PASS slack 42 of 42 items passed; PASS clocks 10 of 10 items passed

Top
===

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 12 34

   * - run
     - change
     - flow setup / hold
     - sign-off setup / hold
     - result
   * - T27
     - the period alone, on P24
     - -48.0 / +2.8
     - not run
     - the outline followed P24's taller partition
   * - T28
     - the flow's port margins from its own reading, on P26
     - -36.5 / +2.3
     - -66.2 / +7.5
     - ``pix_out_valid`` -66.2, ``pix_in_ready`` -24.7, 72 of 119 outputs
       miss; the partition view's minimum period 625.07 ps
   * - T29
     - port synchronizers beside their pins, output FIFO in the spine's last
       60 um, on P28
     - -8.8 / -6.9
     - +25.7 / +2.8
     - the partition view's minimum period of 628.8 ps misses by 3.8 ps
       (placement estimates in the view); arrivals -33.6 ps and +41.6 ps
   * - T30
     - the partition's views from its extracted parasitics (minimum period
       604.8 ps)
     - -2.4 / -7.8
     - +35.8 / +7.0
     - slack and clocks passed; arrivals -15.5 ps and -26.8 ps at SS
   * - T31
     - the arrival trim after the tree, a stage on every column
     - not read
     - +19.2 / +7.5
     - arrivals +12.7 ps and -1.5 ps at SS
   * - T32
     - register block at the spine's left end, on P30
     - not read
     - -21.5 / +4.3
     - arrivals within 3.9 ps; ``pix_in_ready`` misses, its gates 240 um
       from the pin
   * - T33
     - the registers that gate ``pix_in_ready`` by the pin, on P31
     - -2.3 / -19.7
     - +12.7 / +5.7
     - ``clk_pix`` +9.5 ps at SS, ``clk_fab`` +6.2 ps at FF
   * - T34
     - trial: every clock buffer kept as the trim left it
     - -26.3 / -17.1
     - +10.6 / +5.2
     - ``clk_pix`` +12.9 ps; the roots were already small when the trim ran,
       so nothing was gained; not taken
   * - T35
     - tree roots at BUFx16f, RVT trim buffers
     - -4.4 / -10.6
     - +6.2 / +6.3
     - ``clk_fab`` within 2.6 ps at every corner, ``clk_pix`` +14.5 ps
   * - T36
     - the trim's ``clk_pix`` target from T35's reading
     - not read
     - +5.1 / +6.6
     - ``clk_pix`` +3.8 ps at SS and +5.2 ps at FF: one stage on every column
       was too coarse
   * - T37
     - one buffer at a time, on the column that brings the mean nearest
     - not read
     - +15.4 / +5.5
     - slack and clocks passed; every arrival within 2.4 ps of release 1.3's

In T28 the output paths of the pixel ports missed because their registers and
gates stood far from the pins: the synchronizer that gates ``pix_out_valid``
392 um and the output FIFO 172 um from the right edge, the one that gates
``pix_in_ready`` 448 um from the left edge:

::

   u_reset_out.stage1$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 706212 248400 ) FN ;
   pix_out_valid + NET pix_out_valid ... + FIXED ( 1098128 249420 ) N ;
   T28, func SS:  u_reset_out.stage1 -> pix_out_valid  clock 0.6232, QN 0.7098, seven gates and buffers
                  to 0.9223 against 0.8562 required: -0.0662 slack

The placement hook ``flow/scripts/engine_ports.tcl`` fixes both synchronizers
beside their pins before global placement, keeps the output FIFO's registers
in a region over the last 60 um of the spine, and the register block with the
two registers that gate ``pix_in_ready`` in one over its first 60 um.

The stock abstract step reads a database's parasitics only under the
database's own name, so the partition's views of P28 were timed by placement
estimates and carried a minimum period of 628.8 ps, which the top's sign-off
read as a miss at every partition clock pin. The views are now written with
the final database's extracted parasitics (604.8 ps).

Clock arrivals
==============

The tree builder balances the top's registers against the partitions'
insertion delay and grows ``clk_fab`` from its placed registers, so the mean
arrival that the neighbours clock at moved with every layout: -33.6 ps and
+41.6 ps in T29, -15.5 ps and -26.8 ps in T30. One ``clk_fab`` synchronizer
stage placed 200 um out beside its source took that tree 90 ps late in an
intermediate build, which the register block's region now prevents.

The trim after the tree (``flow/scripts/clock_trim.tcl``) adds buffers above
the top's own registers until each mean reaches its target. The flow reads
the mean before routing above the sign-off's figure, most of it the trunk's
capacitance, which it estimates a quarter high. That offset depends on the
tree: 62.7 ps for ``clk_pix`` and 5.0 ps for ``clk_fab`` on the trees of T30
to T32, but 44 to 49 ps for ``clk_pix`` on the trees that the builder grew for
P31's views, where it also drove columns from BUFx5 and BUFx8 roots. The trim
now sets every root to BUFx16f, uses RVT buffers as the tree does (SLVT ones
left ``clk_fab`` 6 ps late at FF while it met at SS), adds one buffer at a
time on the column whose share of the registers brings the mean nearest, and
takes its ``clk_pix`` target from the sign-off's reading of T35.

=======  ======  ===========  =====  =====  ======  ======
clock    corner  notes (ns)   T33    T35    T36     T37
=======  ======  ===========  =====  =====  ======  ======
clk_pix  SS      0.592        +9.5   +14.5  +3.8    +0.1
clk_pix  TT      0.476        +6.7   +12.5  +4.8    +1.4
clk_pix  FF      0.413        +5.4   +11.2  +5.2    +2.3
clk_fab  SS      0.153        -1.6   -1.1   -1.3    -0.4
clk_fab  TT      0.108        +2.9   -2.1   -2.3    -1.7
clk_fab  FF      0.082        +6.2   -2.6   -2.8    -2.3
=======  ======  ===========  =====  =====  ======  ======

The differences are in ps, from ``make arrivals-dof_engine``
(``scripts/check_arrivals.py``) on each run's sign-off report. The target
holds for the trees of this partition. A partition rebuilt to another tree
needs the offset read again from one sign-off of the top, which is a weakness
of the trim.

Not run
=======

No run above had DRC, LVS, IR, power or the function checks; the full
sign-off runs of the grade are in the record *Closure sign-off of the grade*.
The global route of the top ended with 1 to 10 gcell edges over capacity in
every run, and that of the partition with 8 to 35.
