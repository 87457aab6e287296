=================
Integration notes
=================

Khondalite-DOF is delivered as the hard block ``dof_engine``, a rectangle of
1098.320 x 487.140 um (run T23) that holds eight placements of the hardened
partition ``dof_stripe`` in two rows of four along a horizontal spine. Ports
and registers are specified in *Khondalite-DOF interface*. Two grades share
the outline, pins, ports, registers and port clock arrivals: release 1.3 runs
``clk_pix`` at 1.5 GHz and release 2.0 at 1.6 GHz, so that either drops into
the same place on the chip. The figures below are the 1.6 GHz grade's where a
row names a run of it (P32 or T38 and later). Figures measured on
the layout name their run, whose record gives the reports behind them.

Pins
====

Every signal pin is an M4 rectangle of 0.384 x 0.024 um on the left or right
edge. The pins of each edge are placed in name order from the bottom, one every
fourth M4 track (0.192 um), as one group centred on the spine at
y = 243.6 um. Only ``clk_pix`` stands apart, at the lower-left corner. The
positions below are the pin origins in the final DEF of run T23, measured from
the engine's lower-left corner.

=======================================================  ========  =====  ===============
ports                                                    edge      layer  y (um)
=======================================================  ========  =====  ===============
``clk_pix``                                              left      M4     2.0
``ahb_*``, all 86 pins, ``ahb_hrdata`` included          left      M4     227.3 to 243.7
``clk_fab``                                              left      M4     243.9
``irq``                                                  left      M4     244.0
``pix_in_data``, ``pix_in_ready``, ``pix_in_valid``      left      M4     244.2 to 256.7
``rst_fab_n``                                            left      M4     256.9
``rst_pix_n``                                            left      M4     257.1
``scan_en``, ``scan_in``, ``test_mode``                  left      M4     257.3 to 259.8
``pix_out_data``, ``pix_out_ready``, ``pix_out_valid``   right     M4     235.4 to 249.4
``scan_out``                                             right     M4     249.6 to 251.7
``VDD``, ``VSS``                                         die face  M9     micro-bumps
=======================================================  ========  =====  ===============

Clocks
======

``clk_pix`` runs at 1.6 GHz (period 0.625 ns) in release 2.0 and at 1.5 GHz
(0.6667 ns) in release 1.3, and ``clk_fab`` from 100 MHz to 400 MHz in both.
The lower limit comes from the pixel side's reset status (``STATUS[1]``),
which the pixel side holds for only 32 ``clk_pix`` cycles after a reset and
which the register block samples through a two-flop synchronizer. Below
100 MHz a short pixel reset may go unseen. The two clocks are asynchronous, and every crossing between them is
inside the engine. In scan shift both run at 100 MHz.

The pixel port budgets (0.27 ns at ``pix_in_*`` and 0.33 ns at ``pix_out_*``,
at SS) and the AHB-Lite budget of 1.1 ns count from the mean clock arrival at
the engine's own registers, not from the clock pins. The depth unit that
drives ``pix_in_*``, the write DMA that takes ``pix_out_*`` and the AHB-Lite
master must therefore clock their registers at that arrival, at every corner.
A neighbour clocked earlier than this by more than its own hold margin fails
hold, and no slower clock cures that. The sign-off's timing of the top gives
the mean arrival after the clock pin:

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
clk_pix    0.592 ns    0.476 ns    0.413 ns
clk_fab    0.153 ns    0.108 ns    0.082 ns
=========  ==========  ==========  ==========

The figures come from the sign-off of run T24 (release 1.1), the same as
release 1.0's (run T23), whose layout is unchanged. The mean is over the top's
own registers, each at the midway of its early and late arrival. Its skew at
the port registers is 55.9 ps. The figures assume a BUFx2_ASAP7_75t_L driving
each clock pin, as the constraints model every input.

How the constraints carry them: every port delay in the hand-off SDC is a
number from the clock's ideal edge at the pin, the budget plus the arrival for
an input (``pix_in_*`` at SS: 0.270 + 0.592 = 0.862 ns) and the budget less
the arrival for an output (``pix_out_*`` at SS: 0.330 - 0.592 = -0.262 ns;
a hold minimum of 0 becomes -0.592 ns). No neighbour register stands in the
SDC, so a chip timer applies none of the engine's derates or clock slews to
the neighbour's clock. The numbers differ between corners, so the hand-off set
holds each mode's constraints at SS and at FF in files of their own
(``dof_engine_func_SS.sdc`` and so on); timing FF with the SS file reads hold
up to 180 ps wrong. Read from the hand-off set alone (its netlist, parasitics
and constraints, with the partition's timing views), every port group's worst
slack equals the top's own sign-off to 0.01 ps at SS and FF in both modes
(run record *Top ports from the hand-off set*).

The least port margins, in the top's own sign-off and flat alike (runs P21 and
T24): +11.6 ps of setup at ``pix_out_valid`` at SS (+12.3 ps flat) and, at FF,
+23.0 ps of hold at ``scan_in[11]``, +23.6 ps at ``rst_fab_n``, +27.5 ps at
``ahb_*``, +41.3 ps at ``pix_out_ready`` (+34.6 ps flat) and +49.4 ps at
``pix_in_data``. A neighbour clocked earlier than the figure by more than
these hold margins fails hold: with every neighbour 50 ps early, the flat
check fails at ``pix_out_ready``, ``ahb_*``, ``rst_fab_n``, ``scan_in`` and
``pix_in_data``, and ``pix_out_*`` and ``pix_in_ready`` miss setup.

A ``pix_out_*`` pixel leaves a two-entry buffer beside the port, so
``pix_out_ready`` is sampled by three flops and a stall takes effect at the
next edge, as the valid/ready handshake requires.

Resets
======

``rst_pix_n`` resets the pixel side and ``rst_fab_n``, the AHB-Lite HRESETn,
resets the register block. No order is required between them, and each may be
applied alone. ``rst_pix_n`` may be asserted and released at any time. The
engine synchronizes its release, and its constraints bound the release from
the pin to every synchronizer within one ``clk_pix`` period (flat, the release
reaches the farthest synchronizer 555.0 ps after the pin at SS, runs P20 and
T23). ``rst_fab_n`` must
be released synchronously to ``clk_fab`` within the AHB-Lite input budget,
because the register block uses it directly as a synchronous reset. Every
flip-flop other than the synchronizers' has a synchronous reset or none, so
each clock must run while its domain is in reset and leaves it. After a fabric
reset, ``FRAMES`` starts counting only once ``clk_pix`` runs.

==========================  ==============  ======================================  ======================================
reset                       release         pixel ports                             AHB-Lite ports and ``irq``
==========================  ==============  ======================================  ======================================
``rst_pix_n`` low           synchronized    ``pix_in_ready`` and ``pix_out_valid``  Transfers are served as usual.
                            in the engine   fall as soon as the reset reaches       ``STATUS[1]`` reads 1. The reset
                                            their synchronizers, with no clock      clears none of the registers,
                                            edge. Pixels in flight are dropped.     ``FRAMES``, ``IRQ_STATUS`` or ``irq``.
                                                                                    A frame whose last output pixel has
                                                                                    left is counted even when the reset
                                                                                    follows at once. Neither the reset
                                                                                    nor the dropped frame raises a
                                                                                    frame-done event.
after ``rst_pix_n`` rises   synchronized    Both stay 0 until the top's columns     ``STATUS[1]`` stays 1 for 32
                            in the engine   leave reset, two ``clk_pix`` cycles     ``clk_pix`` cycles after the
                                            after the synchronizers release. The    synchronized release and then
                                            pixel side leaves reset disabled and    clears.
                                            takes no pixel until a copy with the
                                            enable set is applied. The next pixel
                                            taken starts a new frame.
``rst_fab_n`` low           not             Unaffected. The pixel side finishes     Every register takes its reset value
                            synchronized    its frames with the configuration it    at the first ``clk_fab`` edge with the
                                            holds. A copy in transfer arrives       reset low. ``ahb_hrdata`` and ``irq``
                                            whole or not at all.                    are 0, ``ahb_hreadyout`` stays 1 and
                                                                                    ``ahb_hresp`` OKAY.
after ``rst_fab_n`` rises   not             Unaffected. No copy is sent before      A transfer is taken in the first
                            synchronized    the next commit.                        cycle. Frames that complete after
                                                                                    the reset are counted from zero. A
                                                                                    frame that completes while
                                                                                    ``rst_fab_n`` is low, or within four
                                                                                    ``clk_fab`` cycles after it rises,
                                                                                    may or may not be counted.
==========================  ==============  ======================================  ======================================

When the pixel side leaves reset, the fabric sends its last committed copy
again if there has been a commit since the fabric reset, unless a copy is in
transfer or held at that moment. A commit made while
the pixel side is in reset is sent once, when the pixel side shows itself
alive. A first commit made once ``STATUS[1]`` reads 0 is sent once.

Supply
======

The engine has one supply, VDD at 0.7 V with VSS, fed from a micro-bump array
on M9 over the whole die. Each rail has 16 um pads on a 50 um grid, VSS offset
from VDD by 25 um in both directions, and each pad feeds every M9 strap of its
net under it at three points 6 um apart. The sign-off's supply sources place
the pad centres as follows, from the engine's lower-left corner:

=====  ===============  ========  ===============
rail   first pad        pitch     pads
=====  ===============  ========  ===============
VDD    (25, 25) um      50 um     220 (22 x 10)
VSS    (50, 50) um      50 um     189 (21 x 9)
=====  ===============  ========  ===============

The drop figures below hold for this pattern. A chip bump plan with another
pitch or offset needs the engine's drop checks run again on it.

The static drop limit of 3% of the supply is shared between the levels
because their drops add. The top has 2%, from the bumps to the partition pins,
and a partition 1%.

=========================================  =========  =========  ============
figure                                     VDD        VSS        run
=========================================  =========  =========  ============
partition, own drop, supply ideal at pins  0.80%      0.80%      P20
top, at the partitions' pins               0.95%      1.33%      T23
top, worst anywhere                        1.07%      1.33%      T23
both levels at the worst partition         1.75%      2.14%      P20 and T23
=========================================  =========  =========  ============

The top's figures are those of the project's own drop check, which draws each
partition's current along its M6 pins in 2.7 um pieces, as the partition's
own grid draws it. The sign-off's IR step draws a partition's whole current at
the midpoints of its pin shapes, in one column at its centre, and reads 6.02%
on VDD and 4.76% on VSS on the same grid (run T23). That step is listed as a
fault of the sign-off, with the own checks standing in for it. A chip-level
analysis that models each partition in the same way will read the same excess.

The power at the workload, as the sign-off's power check reports it:

============================  ==============================  =====
scope                         power                           run
============================  ==============================  =====
one partition                 154.6 mW, 136.1 mW of it in     P20
                              its macros, 0.22 A a rail
the top's own cells           12.8 mW                         T23
engine                        1,249.8 mW                      T23
============================  ==============================  =====

Layers and keep-outs
====================

===========  ===========  =====================================================
level        signals      supply
===========  ===========  =====================================================
dof_engine   M1 to M7     M1 and M2 rails, M5 and M6 straps in the spine and
                          channels, M7, M8 and M9 straps over the whole die
dof_stripe   M1 to M6     M1 and M2 rails, M5 straps every 2.7 um, M6 straps
                          every 5.4 um, which are its supply pins
===========  ===========  =====================================================

The M7 straps are 0.544 um wide on a 10 um pitch, VDD and VSS 5 um apart. The
M8 and M9 straps are 1.6 um wide on a 10 um pitch, VDD and VSS 1.0 um apart.
Every via of the grid joins two neighbouring layers where their straps cross.

Chip wires must not cross the engine, because its signals may use M1 to M7
anywhere in its outline and M7 to M9 carry its grid over the whole die. The
tracks between the M8 and M9 straps are not offered to the chip, and no check
of the engine covers chip wires there. The engine's flow sets no halo outside
its outline. Its cells stand at least 1.08 um inside the outline, and its pins
lie on it.

Timing views
============

The sign-off times each level against the SS, TT and FF libraries of ASAP7,
the functional mode at all three corners and the scan shift mode at SS and FF
(as the reports of runs P21 and T24 list them). The Liberty views of each level are
written at the three corners, one corner per session, from the level's final
constraints with the driving cells taken out. The chip's own drivers then set
the input transitions.

=============================  ===============================================
item                           value
=============================  ===============================================
``clk_pix`` period             625.0 ps (666.7 ps in release 1.3), 10 ns in shift mode
``clk_fab`` period             2.5 ns, 10 ns in shift mode
clock uncertainty              20 ps for setup, 10 ps for hold
derate, cells and nets         0.95 early, 1.05 late
derate, memories               0.90 early, 1.10 late (typical view only)
input driver, output load      BUFx2_ASAP7_75t_L, 5 fF, not in the views
``clk_pix`` to ``clk_fab``     one ``clk_pix`` period with no clock latency,
and back                       no hold check
scan ports in shift mode       2.0 ns outside delay, 20% of the shift period
=============================  ===============================================

Test
====

The engine has full scan with SDFH flip-flops, swapped in after the floorplan
and stitched by location after placement. No synchronizer stage is on a
chain. ``scan_in[11:0]`` enter on the left edge and
``scan_out[11:0]`` leave on the right edge, and no chain changes clock.

==================  =======  ========================================  ========================================
chain               clock    contents                                  length
==================  =======  ========================================  ========================================
0 to 7              clk_pix  the four chains of ``u_stripe<k>`` for    8,699 flops each
                             chain ``k`` in series, joined at the
                             partition's edge
8 to 10             clk_pix  the top's ``clk_pix`` flops               1,227 flops each
11                  clk_fab  the top's ``clk_fab`` flops               114 flops
partition, 0 to 3   clk_pix  the partition's flops                     2,174, 2,175, 2,175 and 2,175 flops
==================  =======  ========================================  ========================================

The lengths are those of the final netlists of runs P33 and T39, as the scan
shift (``make scan-LEVEL``) traces them.

The SDFH cell has only an inverted output, so every flop of a chain inverts
the shifted bit, and so does any inverter that the flow puts on a link. A
chain with an odd number of inversions returns its input inverted. The scan
targets trace every chain of the final netlist and report its length and
inversion with the shift result.

``scan_en`` and ``test_mode`` are held constant in each mode and change only
with the clocks stopped, since neither is timed at the pixel rate.

==============  =============  ===========  ======================================  ===============================
mode            ``test_mode``  ``scan_en``  clocks                                  resets
==============  =============  ===========  ======================================  ===============================
functional      0              0            ``clk_pix`` 1.6 GHz, ``clk_fab`` from   as in *Resets*
                                            100 MHz to 400 MHz
scan shift      1              1            both at 100 MHz from separate           both held at 1, as in the scan
                                            tester pins                             shift simulation
capture         1              0            not timed by any constraint set         ``rst_pix_n`` passes through
                                                                                    the synchronizers unchanged
==============  =============  ===========  ======================================  ===============================

Release 1.2 ECO
===============

Release 1.2 is release 1.1's routed top with a functional ECO, so that a
pixel reset sends the committed copy once (*Khondalite-DOF interface*,
section *Resets*); release 1.3 holds the same layout with the revised RTL in
``rtl/``. Both are rebuilt from the commit of release 1.3 (a0b6632), whose
make derives the ECO's base from ``rtl/``. From release 2.0 the top is built
from ``rtl/`` directly, so its layout differs from release 1.3's everywhere
but in its outline, pins and clock arrivals at the ports. The release 1.3
change list, the spare cells a metal-only ECO would need, and the views' small
differences are in the run record *Functional ECO of the top*.

Partition
=========

Chip integration does not connect the partition, but its views assume the
following of the top, which any change to the engine's floorplan must keep.

A single constraint set serves all eight placements: version 4 in release 2.0
(version 2 in release 1.3). The lower row
stands at R0 and the upper row at MX, so that every partition's pins face the
spine in the same order, and the top keeps a 1 um halo around each placement.
The partition's port budgets count from the mean clock arrival at its own
port registers, like the top's.

=====================================  ==============================  ============================================
item                                   requirement                     layout
=====================================  ==============================  ============================================
outline                                at most 58,800 um2              261.080 x 223.570 um (run P20)
``clk_pix`` latency at the pin         0.35 to 0.38 ns at SS, timed    366.8 to 379.1 ps flat (runs P20 and
                                       at its midpoint                 T23)
clock tree inside the partition        at most 0.22 ns at SS           mean 201 ps, skew 31.7 ps (run P20)
``rst_pix_n``, pin to synchronizer     0.16 ns                         160.7 ps at SS (run P20)
signal pins                            spine edge, M5                  ``clk_pix`` at x = 130.5 um, inputs and
                                                                       ``in_ready`` from 115.4 um, outputs and
                                                                       ``out_ready`` up to 145.3 um
supply pins                            its M6 straps                   0.288 um wide every 5.4 um, joined to the
                                                                       top's M7 straps at 1,066 crossings a rail
                                                                       (run T9b)
=====================================  ==============================  ============================================

The signal pins stand every fourth M5 track (0.192 um) either side of
``clk_pix``, at the centre of the gap in the near row of memories, with x
measured from the partition's own left edge (the final DEF of run P20). The top bounds ``rst_pix_n`` to each partition pin to the
period less the partition's 0.16 ns (0.20 ns in release 1.3), and the
partition's timing views carry
no arc for that pin, which would fold the partition's clock insertion into the
check.
