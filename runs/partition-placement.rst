===================================
Partition placement and choice of G
===================================

P1: first placement
===================

The first placement of ``dof_stripe`` at ``G = 3`` missed setup by 85.7 ps at SS.
The worst endpoints were the write data of the far row banks, the lane
registers behind the row select, and the normalizer's quotient registers::

  u_row_banks.bank[16].u_sram.u_macro/wd_in[2]   976.70 1062.38  -85.68 (VIOLATED)
  u_row_banks.rd_data[140]$_DFF_P_/D             986.34 1049.00  -62.66 (VIOLATED)
  u_normalizer.quotient[79]$_DFF_P_/D            987.92 1042.41  -54.50 (VIOLATED)

The normalizer was fully parallel (six 27x20 quotient products a cycle) and
took 19,392 cells. A pixel with rings takes at least three issue cycles at
every ``G``, so the normalizer was changed to take its three colours in
successive cycles, with a bypass lane for sharp pixels. It fell to 6,974 cells
with every output bit unchanged. The placement repair was given a cap that
swaps the SLVT cells with the most slack back to LVT after each repair.

P2: placement after the normalizer change
=========================================

====================================  ==============  ==============
figure                                P1              P2
====================================  ==============  ==============
cells at synthesis                    not recorded    31,288
cells placed (no taps)                47,011          36,372
setup WNS at SS                       -85.7 ps        +14.7 ps
macro read path slack                 n/a             +42.5 ps
hold (ideal clocks)                   +14.1 ps        +24.6 ps
SLVT share placed                     12.7%           24.2%
utilization (start / placed)          62% / 64.5%     62.1% / 64.4%
====================================  ==============  ==============

The read path of the design review (finding 13) now reads::

  u_row_banks.bank[16].u_sram.u_macro/rd_out[112]   239.8  619.8 v
  rebuffer4164/Y (BUFx3)                             47.9  667.7 v
  _53755_/Y (AO222x2)                                68.9  736.6 v
  _53758_/Y (OR4x1)                                  58.8  795.4 v
  ...
  u_row_banks.rd_data[112]$_DFF_P_/D                        963.9
  slack (MET)                                                42.5

That is the macro's derated clock-to-output, about 220 ps of wire and row
select, and 20 ps of setup. The estimate of the plan's read path table (0.62 to
0.64 ns) is met with 42.5 ps to spare, before the clock tree.

P3 and the choice of G
======================

The engine as placed should come nearest 345,000 cells. A trial placement at
``G = 4`` met setup as well. Counts are standard cells after placement repair,
with scan, before the clock tree and hold buffers:

=====  =====================  ===================  =============================
G      partition synthesized  partition placed     engine placed (8 x + top)
=====  =====================  ===================  =============================
3      31,339                 36,372 + 22 macros   302,518
4      36,507                 41,247 + 22 macros   341,518
=====  =====================  ===================  =============================

``G = 4`` is 1% under the target and ``G = 3`` 12% under it. The clock trees and
hold buffers, still to come, add about 1 to 3%, which keeps ``G = 4`` nearest.
``G`` is therefore set to 4. A four-ring pixel then takes 21 issue cycles, and
the engine 2.63 cycles per output pixel against the 6.03 that 4K30 needs.

P4: placement at G = 4
======================

The CI flow at commit d208d57 builds the partition at ``G = 4`` with the
handshake outputs driven straight from flops:

====================================  ==============
figure                                P4
====================================  ==============
cells at synthesis                    35,273
cells placed (no taps)                40,400
core                                  258.88 x 221.13 um, aspect 1.17
die                                   261.08 x 223.46 um
utilization (start / placed)          62% / 64.4%
setup WNS at SS                       +18.1 ps
macro read path slack                 +38.9 ps
hold (ideal clocks)                   +25.5 ps
SLVT share (synthesis / placed)       7.7% / 20.4%
scan chains                           4 of 2,174 or 2,175 flops
====================================  ==============

With the top of run T3 (15,121 cells), the engine as placed holds
``8 * (40,400 + 22) + 15,121 = 338,497`` cells, 1.9% under the target.

Not checked here: hold after the clock tree, and routing.
