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

P12: row select, macro gaps and clock root
==========================================

Run P12 is the netlist of run P11 with the row banks numbered anew, the gaps
between macro groups kept free of logic, a placement target for routes and the
clock root in the logic band. Every figure below is at SS unless it says
otherwise.

Global route
------------

Run P11 ended its first global route with 920 gcell edges over by 990 tracks,
and 729 edges over by 768 tracks after the repairs::

  [INFO GRT-9010] 920 gcell edges exceed the adjusted capacity by 990 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (91.2, 82.1) (93.5, 84.4) um: 108% of what detailed routing can fill; 0.7% of the die is above 100%.

A map of the congestion report in 10 um bins put all of it in the lower half of
the band between x = 70 and 130 um, over the middle of the far row, and mostly
on horizontal edges (M4 540, M2 166 and M6 109 of the 990). Of the 4,329 nets
that the report names, about 3,600 belong to the row select: bank read data
(1,009), the AND-OR cells and OR trees behind it (about 2,000), the select
registers (370) and ``rd_data`` (176). Synthesis builds each lane's row select
from AND-OR cells over three neighbouring bank numbers (0 to 2, 3 to 5 and so
on), while the floorplan numbered the banks 0 to 10 along the far row and 11 to
20 along the near row from both ends inwards. Banks 9, 10 and 11 then stood at
x = 213, 233 and 1 um, and banks 15, 16 and 17 at 94, 243 and 216 um, so the
read data of bank 10 ran 218 um on average to its AND-OR cells and every
group's cells were drawn to the middle of the band.

The banks are now numbered in a serpentine: 0 to 10 from left to right along
the far row, 11 to 20 from right to left along the near row. That left 195
tracks over, at the top of the far row's middle. There the 3 um gaps between
the backs of neighbouring groups held 1,610 logic cells (203 um2 of row select
cells and buffers), whose wires can leave a gap only through its own tracks, so
the gaps are now kept free of logic as the pin channels are. The vertical
overflow fell from 89 to 32 tracks, and 215 tracks, mostly on M4, were left on
horizontal edges in the band above banks 3, 4, 6 and 7. The placer then swells cells
wherever its own route estimate passes 80% of the tracks rather than 100%.

=====================================  ================  ================
step (same netlist)                    first route       after repairs
                                       (edges, tracks)   (edges, tracks)
=====================================  ================  ================
run P11                                920 edges, 990    729 edges, 768
banks in a serpentine                  183 edges, 195    202 edges, 206
and the gaps kept free of logic        238 edges, 247    185 edges, 190
and the placer's target at 80%         19 edges, 19      11 edges, 11
and the clock root in the band (P12)   22 edges, 22      16 edges, 16
=====================================  ================  ================

Run P12's route::

  [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (63.8, 134.5) (66.1, 136.8) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Global route still does not end without overflow. The last 16 edges are one
track over each, 15 of them on M4 and M2 in the band above bank 3 (x = 71 to
91 um, y = 108 to 118 um), among the gather lanes' registers, where the row
select's hops from bank 3 to bank 4 and from bank 16 to bank 17 both cross the
band. The cell density there is that of the band (47% against 46%). The worst
of them (x = 82.1 and 90.1 um) lie in gcell columns with an M5 strap and its
via stacks down to the rails, with 12 to 16 tracks against 17 to 23 beside
them. A route target of 70% or a steeper swelling of cells left 16 and 22
edges, so the placer has done what it can there. The next step is the grid:
the M5 straps went from 5.4 to 2.7 um between runs P8 and P9 for the IR drop,
and a wider pitch over the band needs the IR check run again.

Clock tree
----------

In run P11 the tree builder put its root (a BUFx12f) at the pin and its first
level at the band's top edge, and reached most clock gates only after three or
four buffers, with one to three levels behind each gate. Three changes went
in:

- The RTL's clock gates (RVT ICGx1) are placed as their SLVT twins, which take
  25 ps into one buffer and hand it a 34 ps edge, against 43 ps and 48 ps.
- The SLVT cap leaves clock cells alone. At global route it sent 567 SLVT cells
  back to LVT, first 37 clock gates and 132 tree buffers, whose outputs carry no
  data slack, and so left the tree uneven after it had been balanced.
- A BUFx24 root stands in the band 4.8 um below its top edge, under the pin.
  The tree builder still buffers the pin at the edge and drives the 89 um down
  to the root, and builds its levels below the root. The root drives eleven
  branches, the pipe gate of the normalizer among them.

The trunks are routed on M5 and M6 (``MIN_CLK_ROUTING_LAYER``), which keeps them
off M4, the fullest layer of the band. The sign-off (``--only timing``) reads:

============================  ==============  ==============  ==============
figure                        P11             clock gates     P12
                                              only
============================  ==============  ==============  ==============
clock arrival, mean (ps)      216             215.8           200.0
clock arrival, range (ps)     194 to 225      200.2 to 226.7  183.9 to 214.2
clock skew (ps)               29.9            27.2            30.3
setup, func SS (ps)           +18.3           +25.6           +32.0
hold, FF (ps)                 +10.8           +7.2            +9.9
============================  ==============  ==============  ==============

The middle column is the flow at commit 1f4eadd, with the SLVT gates, the
trunk layers and the route fixes but the builder's own root. The arrival is the
sign-off's, less the constraint set's 380 ps source latency. The farthest
registers (the normalizer's ``back_digits`` at the right end of the band) are
now six cells from the pin. With the top's trunk of run T7 (448 to 488 ps) the
engine's insertion is about 702 ps against 650 ps, so the top's trunk still
has to shed about 50 ps.

Tree builder trials that did not help, as the builder reports them (SS,
placement parasitics) on the placement of the serpentine step:

==========================================================  ====================
trial                                                       latency (ps)
==========================================================  ====================
builder's root, SLVT gates (reference)                      206 to 230
own root and trunk, every net grown on its own              registers 189 ps
                                                            apart, 8,506 hold
                                                            buffers
gated trees grown first, then the rest                      245 to 278
a copy of each gate over 100 registers for every 40 um      226 to 250
no BUFx24                                                   203 to 231
leaves of up to 64 sinks within 40 um                       207 to 235
==========================================================  ====================

On the final placement a 70 ps slew aim gave 208 to 232 ps against 217 to
238 ps, with the skew at the 40 ps bound, and was left out.

Run P12 has 45,533 cells without taps and fill (P11 46,848), most of the
difference in hold buffers, and 65.5% utilization at global route. The pins
and the port order are those of run P11, and the scan chains are stitched by
location as before. The clock pin still drives one BUFx12f at the edge, so its
load is that of run P11. The final netlist of run P12 is proved equal to the
RTL with the SLVT clock gates, and the scan shift passes on all four chains.
The sign-off ran on P12 in two parts, its timing group and its layout checks,
and passed both::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: ir_drop_pct 0.68, drc_violations 0 (125 of the die's 621 windows)

Bench, coverage, mutants, gate-level simulation, power, RTL match, crossings
and the record were not run on P12, so it is not signed off. Its figures are
not in ``signoff.csv``.

Global route: M5 straps over the band
=====================================

The flow of run P12 at this commit, with 4 threads (``make NUM_CORES=4
route-dof_stripe``), ended its global route with more overflow than run P12's
8 threads gave, and detailed routing with no violation::

  [INFO GRT-9010] 95 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (83.2, 101.5) (85.5, 103.7) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-9010] 59 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Every count below is at 4 threads. The same inputs gave the same counts twice;
a small change anywhere moved them by 10 to 20 edges.

Cause
-----

All but one of the edges after the repairs lie in the band above banks 2 to 4
(x = 61 to 96 um, y = 87 to 124 um), on horizontal edges (M4 69, M2 18 and M6 8
of the 97 tracks at the first route). Of the 92 edges in the first route's
congestion report, 62 lie in a gcell column (0.57 um) that holds an M5 strap,
where an over-full edge had 4 to 22 tracks (14 to 24 in the other columns).
Each M5 strap drops a stack of V2, V3 and V4 cuts onto every rail of its net,
and the V3 and V4 cuts sit in an M4 pad of 104 x 24 nm: with straps every 2.7 um and a rail every 0.27 um, a column under a
strap pair has an M4 pad every 0.27 um, against an M4 track every 48 nm.
Removing the stacks over x = 55 to 105 um from the tree database of the trial
with one stack in two (below), and routing it again on its own, took that
placement's first route from 72 edges to 9.

The stacks cannot simply go: rails fed every 8 x 2.7 um, or not at all over
25 um, drop far too much. Relative drops from the flow's own static analysis
(PSM at TT, default activity, on the final layout of the trial with one stack
in four, its grid edited before each analysis; the die's worst is 1.35% on VDD
and 1.38% on VSS, at x = 225 to 251 um where the grid is untouched):

==========================================================  ==================
grid over the band (x = 60 to 100 um unless said)           worst drop there
==========================================================  ==================
one stack in four, each rail fed every 10.8 um              1.25%
no stack over x = 70 to 95 um                               8.3%
M3 straps, one M4 pad in eight                              0.81%
M3 straps, one M4 pad in sixteen, x = 50 to 110 um          1.68% (die's worst)
M3 straps, one M4 pad in eight, x = 40 to 200 um            below 1.35%
==========================================================  ==================

Fix
---

``flow/scripts/stripe_pdn_sparse.tcl`` runs after the grid (``POST_PDN_TCL``).
Over the band between the macro rows, and only within x = 50 to 110 um
(``PDN_SPARSE_X``), it lays an M3 strap 90 nm wide (the width of the V2 pads'
M3) under each M5 strap, from its lowest to its highest rail, so that every rail
keeps its V2 cut every 2.7 um; of the V3 and V4 cuts, and so of the M4 pads,
each strap keeps those of one rail of its net in eight
(``PDN_SPARSE_KEEP``), staggered from strap to strap. The M5 and M6 straps,
the stacks over the macros and outside the window, and the rails in the gaps
between macro groups stay as they were::

  stripe pdn: x 50.0 to 110.0 um, band y 85.10 to 138.48 um: 45 M3 straps, 0 V2 cuts added, M4 pads of 537 stacks kept (one in 8), 3761 removed

Trials, each a whole flow from the floorplan (same netlist):

==============================================  ==================  ================
grid or placement                               first route         after repairs
                                                (edges, tracks)     (edges, tracks)
==============================================  ==================  ================
run P12's flow at this commit                   95, 97              59, 59
one stack in two, x = 60 to 100 um              86, 88              61, 62
one stack in four, x = 60 to 100 um             27, 27              15, 15
and cells at 35% at most over x = 74 to 96 um   stopped, DPL-0033   n/a
the same as a soft blockage at 75%              142, 145            109, 113
M3 straps, one M4 pad in eight, 60 to 100 um    55, 55              29, 31
M3 straps, one M4 pad in eight, 50 to 110 um    28, 28              11, 11
M3 straps, one M4 pad in eight, 40 to 200 um    34, 34              25, 25
==============================================  ==================  ================

The hard partial blockage stopped detailed placement on the taps under it
(DPL-0033). As a soft one it left the window at 16 to 17% cell density whatever
density it was given and piled the cells up at its right edge, so it was
dropped. The row of 50 to 110 um is the committed flow::

  [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (84.4, 101.5) (86.6, 103.7) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

What is left
------------

Global route still does not end without overflow: 11 edges, one track each
(M2 11, M4 8 and M6 9 of the first route's 28 tracks). Of the 27 edges in the
first route's report only 4 lie in a strap column (62 before), and of the 11
after the repairs one, at x = 192.7 um outside the window. The other ten lie
in the band above bank 3 (x = 72 to 97 um), on columns without a strap, with 17
to 24 tracks, the fewest (17) in rows under an M6 strap pair. What is left
is demand: the route guides cross the column at x = 85.5 um 1,751 times over
the band's 89 gcell rows, 19.7 a row against at most 24, and about 1,300 at
x = 60 um. Taking the remaining stacks of the window out of the committed
flow's tree database as well (a trial only, routed again on its own) moved its
first route from 26 edges to 23. The grid has given what it can there: the remaining capacity lies
under the M6 straps, which are the partition's supply pins, and in the layer
adjustments, which stay.

Sign-off of the committed flow
------------------------------

The committed flow was run to its GDS and views (``make NUM_CORES=4
gds-dof_stripe views-dof_stripe``) and judged by ``signoff run
signoff/dof_stripe.toml`` in parts, each with its own ``--out``: ``--only
timing``, ``--only ir``, ``--only drc`` and ``--only routing,grid``::

  PASS  slack        42 of 42 items passed, 630 s
  PASS  clocks       10 of 10 items passed, 948 s
  figures: period_ns=0.6667 setup_slack_ns=0.009126 hold_slack_ns=0.010775 timed_endpoints=40952 exceptions=8 excepted_endpoints=708 max_delays_ns=10.565
  PASS  ir           2 of 2 items passed, 548 s
        note: static, with ideal supplies: VDD over its 41 pin shapes on M6; VSS over its 41 pin shapes on M6
  PASS  grid         7 of 7 items passed, 207 s
  PASS  routing      6 of 6 items passed, 324 s
  PASS  drc          3 of 3 items passed, 1746 s
        note: the deck ran on 125 of the die's 621 windows; --seed draws others
        note: 70761 markers lie in 14 rules that stock blocks break too, and are not judged
  figures: drc_violations 0

==============================  ==============  ==============================
figure                          run P12         this flow (4 threads)
==============================  ==============  ==============================
global route, first             22 edges, 22    28 edges, 28
global route, after repairs     16 edges, 16    11 edges, 11
router violations               0               0
setup, func SS (ps)             +32.0           +9.1
hold, FF (ps)                   +9.9            +10.8
IR drop, VDD / VSS              0.68%           0.61% / 0.54%
DRC markers                     0               0 (125 windows)
==============================  ==============  ==============================

Run P12's route is at 8 threads; at 4 threads its flow gave 95 and 59 edges.
The worst setup paths are ``in_data[62]`` and ``[63]`` into ``in_data_q``
(+9.1 ps) and a gather lane's ``s2_colour[17]`` to ``s3_green[16]`` (+9.5 ps).
The repair at global route started from -16.8 ps (30 ends) against -10.5 ps (3
ends) in run P12's flow at 4 threads, and ended at +6.2 ps against +14.8 ps in
its own terms; since run P12's flow at 4 threads was not signed off, the 20 ps
lost against run P12 is not split between the grid and the placement, which
any change moves. Hold at FF is on ``u_normalizer.lane_stored[211]``.

The worst drop, 0.61% on VDD at (235.4, 222.2) um in the near row, lies where
the grid is untouched; within the window (x = 50 to 110 um over the band) the
worst is 0.38% on VDD and 0.36% on VSS (``ir/VDD.voltage.csv``). The flow's own
analysis at its slow corner reads 1.46% and 1.56%, against 1.93% and 1.91% with
one stack in four and no M3 straps.

26 of the 125 windows that the deck ran on hold a piece of the new M3 straps
(x = 47 to 117 um over the band).

Not run: the rest of the sign-off (bench, coverage, mutants, gate-level
simulation, power, equivalence, LVS, RTL match, crossings, placement, macros,
antenna and the record), the flow's own checks (``route-check``, ``check``,
``equiv`` and ``scan``), the top with the new views, and the top's drop with
the partition's power along its pins (``ir-dof_engine``, ``ir-sum-dof_engine``).
The M6 pins and the outline are those of run P12. Run P12's flow at 4 threads
was not signed off, each setting was drawn once, and the committed flow was not
run at 8 threads. After the run, only comments of
``stripe_pdn_sparse.tcl`` changed. So global route still ends with overflow,
and the partition is not signed off.


Pin channels after the strap clearance
======================================

The floorplan check of the sign-off run at commit 73e37bc (run P18) failed on
four facing pairs::

  FAIL: u_row_banks.bank\[1\].u_sram.u_macro stands in the pin channel of u_row_banks.bank\[0\].u_sram.u_macro
  FAIL: u_row_banks.bank\[18\].u_sram.u_macro stands in the pin channel of u_row_banks.bank\[17\].u_sram.u_macro
  check_floorplan: 8 failures

The macro script moves each memory by whole sites until its pin edge clears
the M5 straps, which keeps the M4 vias of the straps 40 nm from the pin wires
(M4.S.2 at the top). It moved each memory on its own, so the first of the
pair at the core's left edge (banks 0 and 20) went 0.378 um into its channel
and banks 3 and 17 went 0.216 um into theirs: four channels were 9.62 um and
9.78 um wide where the plan gives 10 um. The two memories of a pair now move
together, by the smallest step that clears both pin edges, and every group
keeps 1 um from its neighbour. The pins 10 um apart clear both straps only in
1.09 um of the 2.7 um strap pitch, so a pair moves by up to 1.19 um (banks 0
and 1, and 19 and 20); the 3 um gaps between groups take it::

  stripe macros: 14 moved clear of the M5 straps
  stripe macros: 13 pin channels and 9 gaps kept free of cells

=====================================  ================  ================
flow at 8 threads                      first route       after repairs
                                       (edges, tracks)   (edges, tracks)
=====================================  ================  ================
M3 straps over the band (commit        28, 28            11, 11
73b07df), memories moved alone
pairs moved together (run P19)         16, 16            8, 8
and single memories moved away from    12, 12            11, 11
their channels first (not kept)
=====================================  ================  ================

The floorplan check passes on the floorplan, placed and final DEFs, and the
router ends with no violation. The last row's change moved bank 10 off the
core's right edge, where the tightest gcell had been (255.4, 88.9 um), and
the overflow went back to the band above bank 3; it is within the 10 to 20
edges by which any small change moves the count, so it was left out. Global
route still ends 8 edges over, one track each.
