=========================================
Partition clock tree, routing and GDS
=========================================

P5: first clock tree and global route
=====================================

The first pass through the clock tree and global route used the tree builder's
defaults (LVT buffers) and the placement of run P4. Global route stopped with
congestion (GRT-0116)::

  Layer         Resource        Demand        Usage (%)    Total Congestion
  M2              689774        165668           24.02%          782
  M3              984032        349437           35.51%         4044
  M4              717341        285692           39.83%          550
  M5             1439230        474548           32.97%         4197
  M6              914708        489564           53.52%        17694
  [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill,
  up to 145% near (120.8, 53.6) um.

The design used only 37% of the routing overall. A map of the congestion
report in 10 um bins put all of it between x = 60 and 130 um in the far macro
row, on the two pin channels of banks 2/3 and 4/5, which the placer had filled
with logic. The other channels were empty and not congested. The macros close
M1 to M4, so the wires from each pair of macros (534 signal pins) can leave a
filled channel only on M5 and M6. Standard cells used 27% of the free core, so
area was not the cause.

The tree reached its registers at 348 to 373 ps with 24.9 ps of skew, and
setup missed by 194 ps after the tree, on the enable of the normalizer's pipe
clock gate, which the tree clocks 209 ps before its last register.

P6: pin channels kept free of logic
===================================

Every channel that macro pins face (13 of them) got a soft placement blockage
over the macros' height. Soft, because the channel rows keep their taps and end
caps: a hard blockage stopped detailed placement on 7,025 of them (DPL-0033).
Global route then closed with 122 edges over, and detailed routing ended with
no violation::

  [INFO GRT-9038] Overflow of the first routes: 30296 tracks on 19113 gcell edges
  [INFO GRT-9038] Overflow: 1343 tracks on 1258 gcell edges, 0 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 0.

With the tree built and the constraints read again, the repair met setup on
every ``clk_pix`` path. The remaining miss, 132 ps on the ``rst_pix_n`` bound,
came from the constraints: ``rst_pix_n`` had its input delay counted from the
registers' mean clock arrival (about 730 ps) although its bound ignores clock
latency. Its input delay now counts from the clock edge, and the bound is met
by 0.13 ns at SS in the sign-off.

P7 and P8: SLVT tree, final layout
==================================

Copying clock gates in the tree builder did not change the early gate clock.
SLVT buffers (BUFx12f to BUFx24) with a 60 ps slew aim took the tree's latency
down and the enable path met. Trials of the tree builder on the placement of
run P6, at SS with placement parasitics:

=============================================  ================  ========  ======
tree                                           latency (ps)      skew      levels
=============================================  ================  ========  ======
LVT, 38 ps slew aim (default)                  318 to 345        27.7      8
SLVT buffers, 55 ps aim                        224 to 247        23.0      7
SLVT buffers, 65 ps aim                        221 to 242        20.7      8
SLVT buffers, 60 ps aim, 60 ps skew bound      221 to 248        27.2      7
=============================================  ================  ========  ======

Run P8 is run P7 with the reset synchronizer's bypass written as gates. Its
tree reached the registers at 234 to 254 ps (skew 20 ps) at SS with placement
parasitics, the repair inserted 2,902 hold buffers after the tree and 1,519 at
global route, global route ended with 400 tracks over on 387 edges and none
short, and detailed routing with no violation.

The sign-off of P8 (``signoff run signoff/dof_stripe.toml``) passed placement,
grid, crossings, LVS, equivalence, RTL match, parasitics, corners, macros,
clocks, SDC, constraints and exceptions, with these worst ``clk_pix`` slacks::

  mode   corner   setup (ns)   hold (ns)
  func   SS       +0.0284      +0.0136
  func   TT       +0.1261      +0.0114
  func   FF       +0.1716      +0.0076
  shift  SS       +7.7999      +0.0007
  shift  FF       +7.8734      -0.0147

It failed two checks. ``slack``: hold in shift mode from ``scan_in[3]`` to the
first flop of its chain, -8.2 ps at TT and -14.7 ps at FF, since the flow timed
the scan inputs for hold with the functional mode's 50 ps minimum input delay
and the shift mode gives them none. ``electrical``: ``scan_out[0]`` to ``[2]``
meet the last flop of their chains with no buffer, because that flop's output
also feeds logic. The functional constraints now give the scan ports the shift
mode's hold minimum, and the stitcher puts a buffer of its own on every
``scan_out``.

P9: first full sign-off
=======================

Run P9 is the CI flow at commit af96bd3, with the scan ports' hold minimum
and a buffer on every ``scan_out``. Global route ended with 990 gcell edges
over (none short, 31% of the routing used), detailed routing with no
violation. The tree reached the registers at 223 to 244 ps (skew 21 ps) with
placement parasitics; the repair inserted 3,425 hold buffers after the tree
and 1,615 at global route.

The full sign-off (``signoff run signoff/dof_stripe.toml``) passed 27 checks,
DRC, LVS, IR drop, power, gate-level simulation and mutants included. It
failed only ``record``, since ``runs/signoff.csv`` had no row yet::

  PASS  slack        42 of 42 items passed, 509 s
  PASS  ir           2 of 2 items passed, 731 s
  PASS  drc          3 of 3 items passed, 1892 s
  PASS  mutants      2 of 2 items passed, 1964 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL dof_stripe (not signed off): 27 passed; failed: record

========================  ==========  =========
figure                    P8          P9
========================  ==========  =========
setup, func SS (ps)       +28.4       +15.6
hold, func FF (ps)        +7.6        +10.0
hold, shift FF (ps)       -14.7       +10.0
clock latency, SS (ns)    n/a         0.596
clock skew (ps)           n/a         27.7
IR drop                   1.19%       0.85%
power (mW)                n/a         154.2
DRC markers               n/a         0
========================  ==========  =========

The clock latency includes the constraint set's 380 ps source latency, so the
partition's own tree takes 216 ps at SS, within the plan's 0.22 ns. The IR
drop fell under the 1% share after the M5 straps went to a 2.7 um pitch.

At the top, the partition's ``scan_out[3]`` then reached 0.321 ns of slew
against the 0.32 ns limit in all eight copies: its buffer stood beside the
chain's last flop, 175 um from the pin. The buffer now stands at the pin, and
every switching input port gets a buffer at its pin where placement's port
buffering left one out (``scan_in[0]`` to ``[3]`` and ``test_mode`` here).
That is run P10.

P11: sign-off passed
====================

Run P11 is the CI flow at commit 6e228f6: P9 with a buffer at every switching
input port (``scan_in[0]`` to ``[3]`` and ``test_mode``), each placed at its
pin with a net of a plain name, and the ``scan_out`` buffers at their pins.
Global route ended with 990 gcell edges over, none short, and detailed
routing with no violation. Its full sign-off passed every check::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS dof_stripe: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

==========================  ========  ========
figure                      P9        P11
==========================  ========  ========
setup, func SS (ps)         +15.6     +18.3
hold, FF (ps)               +10.0     +10.8
clock latency, SS (ns)      0.596     0.596
clock skew (ps)             27.7      29.9
IR drop                     0.85%     0.76%
power (mW)                  154.2     154.1
cells, taps and fill out    n/a       46,848
==========================  ========  ========

The run wrote the partition's figures to ``signoff.csv`` (``--record``). The
die is 261.080 x 223.933 um (58,464 um2).
