=========================
Top ports in flat timing
=========================

Flat timing of runs P19 and T22 missed setup at SS by 14.4 ps from
``u_reset_out.stage1`` to ``pix_out_valid``, where the top's own sign-off met
every port by 11.9 ps or more (run record *Closure sign-off*). This record
traces that difference path by path, says which reference the flat check now
uses and why, and gives the port figures against it.

The reference
=============

The integration notes (section "Clocks") tell the depth unit, the write DMA
and the AHB-Lite master to clock their registers at the mean clock arrival of
the top's own registers: 0.592 ns at SS and 0.413 ns at FF for ``clk_pix``,
0.153 ns and 0.082 ns for ``clk_fab`` (run T22). Three references were read on
the same layout (runs P19 and T22):

=======================================  ==========  ==========  ==================
reference of ``clk_pix``                 SS (ps)     FF (ps)     used by
=======================================  ==========  ==========  ==================
mean over every register of the engine   567.8       not read    flat, until now
mean over the top's own 3,680 registers  591.6       413.0       flat, from now on
stated in the integration notes          591.8       413.1       the neighbours
=======================================  ==========  ==========  ==================

- Flat, the sign-off's budget procedure averaged every register of the engine,
  the partitions' 69,784 clock sinks among them, and picked a reference
  register inside a partition, 23.8 ps before the top's own registers. No
  neighbour is told to clock there.
- The flat sessions now read a copy of the top's constraints in which the
  budget procedure averages the top's own registers only, with the sign-off's
  measure of each register (midway between early and late arrival), and in
  which each port delay counts from that mean as a number at the ideal clock
  edge: an input delay of D becomes D + T and an output delay D - T
  (``scripts/flat_reference.tcl``). The neighbour's clock is not in this die,
  so none of the engine's derates, slews or common-path credit belong on it.
  The flat mean lies 0.17 ps from the stated figure at SS and 0.15 ps at FF;
  the partitions' netlists load the trunk slightly differently from their
  timing views.
- The top's own sign-off (run T22) instead names a reference register, the one
  nearest the mean (``u_split.u_output.out_data[67]``), and its timer reads
  that register's clock pin on the data path's side: at its late arrival
  (634.1 ps at SS) for input setup and for output setup, at its early arrival
  (549.5 ps at SS, 385.8 ps at FF) for input and output hold, with no
  common-path credit. Against the stated arrival that is 42.3 ps pessimistic
  for inputs and 42.3 ps optimistic for outputs at SS, and about 27 ps either
  way at FF. The router's timer reads the same constraints the other way for
  outputs (the early arrival for output setup, with the common-path credit),
  which is why the router's timer read ``pix_out_valid`` 60 ps worse than the
  sign-off (-6.45 against +53.88 ps on the same netlist and parasitics, at
  SS).

The 14.4 ps miss thus came from the reference: with a reference register
inside a partition, it and the launching register share only the trunk, and
the derates on the rest of both clock paths (about 0.2 ns each) were not given
back. The data path of ``pix_out_valid`` is the same in both views to 0.4 ps.

Ports against the stated arrival
================================

``make flat-ports-dof_engine`` runs ``scripts/port_paths.tcl`` flat at SS and
FF in both modes and ``scripts/check_flat_ports.py`` on the result. It fails on
any port group whose worst setup or hold slack is negative, on a reference
more than 1 ps from the figure in the top's sign-off report, and on a missing
group, corner, mode or figure. On runs P19 and T22, in func mode (ps; no
endpoint fails):

==============  ============  ===========  ============  ===========  =============  ============
port group      flat setup    flat hold    own setup     own hold     flat setup     flat hold
                SS            FF           SS            FF           FF             SS
==============  ============  ===========  ============  ===========  =============  ============
pix_in          +54.0         +49.4        +11.9         +22.1        +184.6         +95.0
pix_in_ready    +38.9         +78.7        +77.9         +105.9       +187.9         +151.3
pix_out         +12.1         +43.5        +53.9         +70.9        +132.1         +78.1
pix_out_ready   +55.2         +34.5        +12.9         +13.9        +167.2         +81.1
ahb_in          +760.3        +27.5        +756.1        +21.3        +1,092.2       +69.7
ahb_out         +990.9        +52.5        +995.9        +58.7        +1,198.7       +124.7
irq             +1,147.8      +63.8        +1,152.5      +70.0        +1,275.0       +149.2
rst_fab_n       +662.8        +23.6        +658.2        +17.4        +1,036.1       +57.0
scan_in         +8,668.2      +23.0        +8,618.9      +16.8        +9,173.1       +62.0
scan_out        +8,355.4      +97.2        +7,959.2      +124.5       +9,011.0       +216.9
rst_pix_n       +111.7        none         +67.4         none         +290.0         none
==============  ============  ===========  ============  ===========  =============  ============

"Own" is the top alone with the partitions as their timing views, read from
the sign-off's database in the sign-off's timer, whose slacks equal the
sign-off's own (``pix_in_valid`` +11.89 ps and ``pix_out_valid`` +53.88 ps at
SS in both). ``rst_pix_n`` has no hold requirement (a false path in the
constraints); flat, its setup row is the bound of one pixel period from the
pin to the farthest synchronizer (555.0 ps arrival at
``u_stripe7/u_reset_sync.stage0``), and in the top alone it is the bound to
the partition pin. In shift mode every setup slack is over 6.6 ns and every
hold slack is as in func mode.

The worst flat port is ``pix_out_valid`` at +12.1 ps (SS setup) and the
tightest hold is ``scan_in[11]`` at +23.0 ps (FF). No port misses, so no change
to the design followed.

Term by term
============

The generated record *Port paths term by term* holds, for the worst path of
``pix_in``, ``pix_in_ready``, ``pix_out``, ``pix_out_ready``, ``ahb_in`` and
``ahb_out`` at SS setup and FF hold, each term in both views: launch clock,
external delay, data path, capture clock, uncertainty, common-path credit and
the endpoint's check. The paths themselves, with every buffer of both clock
paths and its derated delay, are in the generated excerpt *Port paths of runs
P19 and T22*. Read across the terms:

- The data paths agree to 0.4 ps, except at one cell each on
  ``pix_out_ready`` into ``u_port_out.read_slot`` at FF hold (``remap3694``,
  an OAI221, 6.7 ps shorter flat) and on ``u_reset_pix.stage1`` to
  ``pix_in_ready`` at SS setup (``rebuffer1317``, 3.2 ps shorter flat). The
  flat sessions run in the router's timer and the top's own in the sign-off's;
  the cause of the two cells' difference was not traced. The first makes the
  flat hold figure 6.7 ps more pessimistic than the top's own, the second
  makes the flat setup figure of ``pix_in_ready`` 3.2 ps more optimistic,
  which is listed as a weakness of the flat check (its slack there is
  +38.9 ps).
- The capture clocks of input paths and the launch clocks of output paths
  agree to 0.25 ps: both views time the same top registers on the same tree.
- What differs is the reference: in the top's own view, the reference
  register's late arrival (634.1 ps at SS) or early arrival (385.8 ps at FF);
  flat, the stated mean (591.6 ps, 413.0 ps) at the ideal edge. Every slack
  difference in the tables is that gap, 42.2 to 42.4 ps at SS and 27.2 ps at
  FF on ``clk_pix``, 4.3 to 6.2 ps on ``clk_fab``, plus the data path
  difference above.
- Common-path credit is zero in both views: the sign-off's timer gives none
  between a reference pin and a register, and flat there is no common path
  with a number.

A reference 50 ps early
=======================

The check was run once with the flat reference moved 50 ps early
(``FLAT_REFERENCE_OFFSET_PS=-50``) on the same runs, and failed::

  check_flat_ports: func SS: the flat reference of clk_pix is 541.63 ps, -50.17 ps from the stated 591.80 ps
  check_flat_ports: func SS: pix_out setup misses by -37.86 ps (17 endpoints), worst u_reset_out.stage1$_DFF_PN0_/QN -> pix_out_valid
  check_flat_ports: func FF: pix_out_ready hold misses by -15.52 ps (4 endpoints), worst pix_out_ready -> u_port_out.read_slot$_DFFE_PP_/D
  check_flat_ports: func FF: ahb_in hold misses by -22.51 ps (26 endpoints), worst ahb_haddr[4] -> u_regs.read_select[7]$_SDFF_PP0_/D
  check_flat_ports: FAIL, 20 problems

(five of the twenty lines shown). It also shows how much of the inputs' hold
at FF rests on the neighbours keeping to the stated arrival: 23 to 49 ps.
