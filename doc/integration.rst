=================
Integration notes
=================

Khondalite-DOF is delivered as the top ``dof_engine`` with eight placements of
the hardened partition ``dof_stripe``. This document states what chip
integration must provide at the engine's edge and what the engine assumes of
its neighbours. Ports and registers are specified in *Khondalite-DOF interface*.

Clocks
======

``clk_pix`` enters at the lower-left corner of the engine from the ISP clock
controller and ``clk_fab`` on the left edge. The two are asynchronous, and every
crossing between them is inside the engine. ``clk_pix`` runs at 1.5 GHz (period
0.6667 ns) and ``clk_fab`` at up to 400 MHz. In scan shift both run at 100 MHz.

The pixel I/O budgets (0.27 ns for ``pix_in_*`` and 0.33 ns for ``pix_out_*``,
at the SS corner) count from the mean clock arrival at the engine's own port
registers, not from the ``clk_pix`` port. The depth unit that drives
``pix_in_*`` and the write DMA that takes ``pix_out_*`` must therefore clock
their registers at that arrival, matched to the engine's spine, at every corner.
The sign-off's timing of the top gives the arrival at each corner:

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
clk_pix    0.583 ns    0.474 ns    0.414 ns
clk_fab    0.167 ns    0.120 ns    0.093 ns
=========  ==========  ==========  ==========

The figures are the mean arrival at the top's registers after the ``clk_pix``
or ``clk_fab`` port, from run T20 (commit 608b95b), with the engine's port
registers within 33 ps of the ``clk_pix`` mean. A neighbour clocked earlier
than this by more than its own hold margin meets a hold failure in silicon,
which no slower clock cures. The AHB-Lite budget of 1.1 ns counts the same way
from the ``clk_fab`` arrival at the register block. A ``pix_out_*`` pixel
leaves a two-entry buffer beside the port, so ``pix_out_ready`` is sampled by
three flops and a stall takes effect at the next edge as the valid/ready
handshake requires.

Resets
======

``rst_pix_n`` may be asserted and released at any time. The engine synchronizes
its release. ``rst_fab_n`` is the AHB-Lite HRESETn and must be released
synchronously to ``clk_fab``, because the register block uses it directly as a
synchronous reset and takes a transfer in the first cycle after it rises. Each
reset may be applied alone, with the outcomes given in the interface document.

Test
====

``scan_en`` and ``test_mode`` are held constant in each mode and change only
with the clocks stopped. Functional mode has both at 0, scan shift both at 1.
The engine has twelve scan chains from ``scan_in[11:0]`` on the left edge to
``scan_out[11:0]`` on the right edge. Chains 0 to 7 run through the four
chains of one partition each, chains 8 to 10 hold the top's ``clk_pix`` flops
and chain 11 its ``clk_fab`` flops. The chain flops are ASAP7 SDFH cells, whose
only output is inverted, so every flop of a chain inverts the shifted bit.

Pins and power
==============

Pixel input, AHB-Lite, clocks, resets and the scan inputs are on the left edge,
and pixel output and the scan outputs on the right edge. Top signals use M1 to
M7. The top's grid is a mesh of M5, M6 and M7 straps under M8 and M9, every
via joining two neighbouring layers only. Power and ground are fed from a
micro-bump array on M9, with each rail on a 50 um grid and 16 um pads. The
static drop of the two levels together is at most 3% (2% in the top and 1% in
a partition).

Partition
=========

The partition has a single constraint set for all eight placements. Its clock
pin must see ``clk_pix`` within the latency range of that set at every
placement (0.35 to 0.38 ns at SS in version 2 of the set), and its port
budgets count from the mean clock arrival at its own port registers, like the
top's. All its pins are on the spine edge on M5, and
its supply pins are its M6 straps.
