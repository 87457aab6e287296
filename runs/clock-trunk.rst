===========
Clock trunk
===========

T9: spaced trunk of minimum width
=================================

Run T9 is the placed top of run T7 (commit 6e228f6, partition of run P11) with
the trunk and the wire values of this record (the flow at commit c46108b),
taken from the clock tree to GDS and through the sign-off's timing alone
(``--only timing``). The flow ends with
no router violation and 4 gcell edges over at global route.

Cause
-----

In run T7 the trunk reached the partition pins at 448 to 488 ps at SS. Three
things made it slow. The sign-off's extraction rules hold only the minimum
width of each layer, and they read the 0.160 um wire at that width's
resistance (root net, 121 um of M7: 1,689 ohm at sign-off, 470 ohm in the
flow's own extraction). The spine run lay under an M8 strap, where each M5
strap has a via stack, so the wire jogged to M7 every 5.4 um. And at each fork
one buffer drove both branches, with slews of up to 126 ps at the next inputs.

The same width error made the flow's timing of the trunk run ahead of the
sign-off's, by 3 to 10 ps a stage on late arrivals along the path to column 3
(7 ps on average). At the partition pins the flow's own extraction read 391 to
431 ps.

Fix
---

The trunk is of minimum width with 0.160 um spacing, and its spine run lies
midway between two M8 straps (y = 239.4 um). SLVT BUFx12f repeaters stand about
200 um apart, four stages from the pin to the middle, and each branch starts
with a buffer of its own at the fork. The trunk has 16 buffers. The stage model
(``scripts/trunk_stage.py``, run with the router's timer) gave the choice of
repeater and spacing that the plan's clocking section tabulates::

  python3 scripts/trunk_stage.py --timer PNR_EXE --folder DIR
  python3 scripts/trunk_stage.py --timer PNR_EXE --folder DIR --capacitance 0.14

At 0.288 um spacing, where the rules give no coupling at all, global routing
put the trunk on M4 and M5 and the estimate read the pins at 556 to 569 ps;
0.160 um keeps it on M6 and M7. The flow now estimates M6 and M7 at the
sign-off's resistance (11.88 and 12.51 ohm/um) and at the trunk's mean
capacitance in the sign-off (0.113 fF/um), from the hooks of the clock tree,
global routing and the routed ECO. The trunk's layer range is set again
before global routing, since the database does not keep it.

The sign-off's timing of run T9::

  OPEN  slack        41 of 42 items passed, 98 s
        fail setup/func/SS: -0.008698 ns (at least 0), pix_in_valid to
        u_split.rows_left[9]$_DFFE_PP_/D; 2 of 7880 endpoints miss, by 0.01373 ns in all
  figures: period_ns=0.6667 setup_slack_ns=-0.008698 hold_slack_ns=0.006951

The clock tree measure on the sign-off's netlist and SPEF of run T9 with the
partition of run P11::

  scope       sinks      pin earliest   latest     skew     mean
  u_stripe0    8723    357.9    551.5    582.2     30.8    567.2
  u_stripe4    8723    362.4    556.1    586.8     30.8    571.8
  u_stripe6    8723    357.2    550.8    581.5     30.8    566.5
  top          3524        -    578.8    592.2     13.4    586.5

  insertion delay                                           592.2          650  met
  skew across the engine                                     41.4          120  met
  window of the clk_pix pins                                  5.2           40  met
  latency at the clk_pix pins                      357.2 to 362.4   360 to 400  MISSED
  top minus partitions                                       17.7         none

==============================  ==================  ====================
figure                          T7                  T9
==============================  ==================  ====================
trunk repeaters                 15 BUFx16f SLVT,    16 BUFx12f SLVT,
                                150 um apart        200 um apart
trunk wire                      0.160 um wide,      0.032 um wide,
                                0.080 um apart      0.160 um apart
pins, sign-off                  448.2 to 487.5      357.2 to 362.4
pin window, sign-off            39.3                5.2
pins, flow at CTS               not measured        389.0 to 392.6
pins, flow at global route      not measured        347.1 to 351.9
pins, flow's extraction         391.3 to 431.4      339.9 to 342.9
insertion, latest register      712.5               592.2
skew across the engine          70.5                41.4
setup, func SS, sign-off        -46.3 (171 ends)    -8.7 (2 ends)
hold, func FF, sign-off         +10.7               +7.0
==============================  ==================  ====================

Figures are in ps, pins at their mid arrival.

Correlation
-----------

Stage delays of run T9 at SS in ps, from the latest input of the driver to the
latest load: for the trunk at the mid arrival (as the clock tree measure takes
latency), for the signal nets at late arrival. The flow's columns are its
global-route estimate with the wire values above and its own extraction of the
routed database; the sign-off's is its SPEF.

=================================  ======  ============  ==========  ========
net                                length  flow, global  flow,       sign-off
                                   (um)    route         extraction
=================================  ======  ============  ==========  ========
``clk_pix_trunk_root_out``         195     40.8          44.2        45.2
``clk_pix_trunk_spine_1_out``      195     45.6          49.2        49.1
``clk_pix_trunk_spine_2_out``      196     54.5          48.6        52.4
``clk_pix_trunk_spine_3_out``      197     64.4          54.7        58.3
``clk_pix_trunk_left_0_out``       138     40.5          39.2        44.4
``clk_pix_trunk_right_0_out``      135     38.4          38.8        41.2
``clk_pix_trunk_left_1_out``       138     38.2          38.0        39.0
``clk_pix_trunk_right_1_out``      135     37.4          37.6        41.2
``clk_pix_trunk_column0_0_out``    139     35.8          36.1        37.4
``clk_pix_trunk_column1_0_out``    135     35.6          35.0        38.3
``clk_pix_trunk_column2_0_out``    137     35.9          36.6        41.7
``clk_pix_trunk_column3_0_out``    135     34.4          35.2        37.8
``net476`` (M6)                    179     102.5         82.2        84.7
``net2698`` (M6)                   151     96.8          73.7        76.2
``net1372`` (M4)                   174     83.8          64.5        64.0
=================================  ======  ============  ==========  ========

The flow's extraction and the sign-off's agree on resistance within 1%. They
differ on the capacitance of trunk nets with neighbours near the 0.160 um
spacing (``spine_3``, ``column2_0``: 2 to 3 fF more at sign-off), which leaves
the sign-off 1 to 5 ps a stage slower and 17 to 19 ps slower at the partition
pins. Set layer values act on estimates only, so this part stays.

Open and unchecked
------------------

- The partition pins are reached up to 2.8 ps before the 0.36 ns at which the
  partition's constraint set puts its clock latency, and the clock tree
  measure fails on that figure alone. The constraint set's latency range has
  to follow the trunk (0.357 to 0.363 ns in run T9); a few ps added at the
  root would also pass it.
- The flow's placement estimate, which the clock tree stage repairs on, reads
  the trunk 30 ps slower than the sign-off at the partition pins. It prices
  each net's way into its pins on the lower layers, which the layer values of
  M6 and M7 do not reach.
- The global-route estimate reads long signal nets about 20 ps slower than
  both extractions, on M4 as on M6. This is not from the M6 and M7 values.
- Setup at the input ports still misses by 8.7 ps at SS, and hold at FF fell
  from 10.7 ps to 7.0 ps.
- Only the sign-off's timing ran on run T9. DRC, LVS, IR drop and the rest of
  the sign-off were not run, and the flat timing was not repeated.
- The stamps of the clock tree, route and ECO stages do not hash the new wire
  values and the new route hook, so a change to them alone rebuilds nothing.
  Run T9 was started by removing the clock tree stage's stamp.
- The placement stage still estimates with the platform's wire values.
