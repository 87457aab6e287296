=================================
Top power grid and static IR drop
=================================

T9b: a mesh of single crossings
===============================

Run T9b is the top to GDS at commit a003e93 with the partition of run P11. The
top's grid joined its M5 straps to the 1.6 um M8 straps, and the partitions'
M6 pins to the 1.6 um M9 straps, by stacked vias. Each stack drew its M6 and
M7 pads as wide as the strap above it, and pdngen's default V6 arrays stood
34 nm apart. That is the whole of run T7's V6, M6 and M7 markers::

  fail rule/V6.S.1-2-3: 153747 of 'Min. spacing between V6 : 45nm'
  fail rule/M7.W.2: 3105 of 'Max. horizontal width of M7 : 640nm'
  fail rule/M6.W.2: 843 of 'Max. vertical width of M6 : 640nm'
  fail rule/M6.W.3: 91 of 'M6 vertical width may not be an even integer multiple ...'

The grid is now a mesh in which every via joins two adjacent layers where
their straps cross (M5 to M6 to M7 to M8 to M9), so no pad is wider than the
strap it lies on. M6 straps of 0.288 um are added in the spine and channels,
M7 straps of 0.544 um over the whole die, and each connection has a cut pitch
(V6 0.34 by 0.08 um, V7 0.078 um, V8 0.114 um). The partitions' grid joins
their M6 pins to the M7 straps at every crossing, 1,066 a rail in each
partition. The plan's power section gives the layers.

A clip of nine 10 um windows of T9b's floorplan (spine, partition, channel,
corners and margins), run through the flow's KLayout deck, showed markers only
in rules that stock blocks break. The sign-off's DRC on T9b read 1,078 of the
die's 5,390 windows in 3,446 s and found no V6, M6 or M7 marker; the M4
spacing markers of the partitions remain::

  OPEN  drc          3 of 4 items passed, 3446 s
        fail rule/M4.S.2: 188 of 'Min. horizontal spacing between M4 : 40nm' at (899.55, 424.11) ...
        note: the deck ran on 1078 of the die's 5390 windows; --seed draws others
        note: 763185 markers lie in 17 rules that stock blocks break too, and are not judged

The router left one violation in the routed top, a 32 nm notch between two
pieces of the ``clk_pix_trunk_left_2_out`` trunk wire on M6 in the spine::

  Violations left: 1 Metal Spacing on M6.
    1 at ( 412.42 243.74 ) - ( 412.58 243.78 ): more nets than tracks

The two pieces belong to one net and stand at the deck's 32 nm minimum, so the
deck does not flag it; the router holds them to the trunk's wider rule.

M4 markers over the partitions
------------------------------

The 188 M4.S.2 markers of run T7 lie in all eight partitions, not only in
``u_stripe7``, and every one stands at x = 74.255 or 74.287 um in the
partition, at the pin edge of banks 3 and 14 (``fakeram_256x128`` at
x = 74.231 um). Every shape involved is in the partition's own GDS::

  M4.S.2 899.551 424.102 899.551 424.114
  M4  dof_stripe              (899.280,424.090;899.519,424.114)   signal wire to the pin
  M4  dof_stripe/VIA_VIA45    (899.551,424.102;899.597,424.126)   supply via pad

The partition's M5 strap at x = 74.22 to 74.34 um runs over the memory's pin
edge, and its M4 to M5 vias onto the memory's supply pins land 32 nm from the
ends of the signal wires at the neighbouring pins (40 nm is the rule). The
partition's own deck, run on a 3 um strip of its GDS along that edge, finds
136 M4.S.2 markers there. The partition's sign-off passed on two draws of 125
of its 621 windows, so neither draw read that edge. The fix belongs to the
partition's floorplan: no memory grid via within 0.1 um of a memory's pin
edge, or banks 3 and 14 moved so that no M5 strap crosses it. The strap
positions put banks 0 and 11 (edge at 17.80 um) and bank 10 (249.956 um) close
to the same case.

Static IR drop
==============

Run T8 read 11.9% on VDD. The sign-off's IR script puts each partition's power
on its instance::

  "u_stripe6" "0.15405410354736024"
  if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }

and reports the partition at one node at its centre::

  u_stripe6,VDD,M1,955.7820,114.9770,0.616634

In its current file the 41 M6 VDD pin shapes of ``u_stripe6`` each have a node
at x = 955.782 um, the partition's centre, and the currents on the edges into
those 41 nodes add up to 0.2201 A, which is the partition's whole 154.05 mW at
0.7 V. Along each pin the current flows toward that node from both sides::

  M6,946.3240,114.8780,M6,955.0360,114.8780,2.055e-03
  M6,955.3580,114.8780,M6,955.7820,114.9770,1.036e-03
  M6,955.7820,114.9770,M6,956.3240,114.8780,1.645e-03
  M6,956.3240,114.8780,M6,965.0360,114.8780,2.970e-03

So the solver draws a partition's current at the midpoints of its pin shapes,
in one column at its centre, where the partition's own grid draws it along
every pin through M5 straps 2.7 um apart. The own check
(``scripts/partition_ir.py``) loads the top's final DEF in OpenROAD with the
sign-off's layer resistances and bump points. With the power on the partition
instances it reads T7's drop as the sign-off did, 83.37 mV at ``u_stripe6``
(11.909%), and T9b's at 41.99 mV (6.00%) on VDD and 33.19 mV (4.74%) on VSS.
With each partition's power in 2.7 um pieces along its pins it reads 33.99 mV
(4.86%) on T7's grid and, with T9b's own power report for the top's cells::

  pass VDD: worst drop 8.95 mV (1.279% of 0.7 V, at most 2.0%) at clk_pix_trunk_column1_1
  pass VSS: worst drop 9.29 mV (1.328% of 0.7 V, at most 2.0%) at u_stripe0_load_3840

Both causes were there. T7's grid missed its 2% share even with the load
spread along the pins, and the solver's single column took the reading to
11.9%. T9b's grid meets the share with the load spread, but read the sign-off's
way it still drops 6.0%, because every partition's 0.22 A enters one column of
the mesh.

The sign-off's IR step in the run ``--only drc,grid,ir`` passed at 0.92% on
VDD and 1.17% on VSS, but on 12.7 mW: its script gave every partition
``"u_stripe0" "0.0"``, since the partition's run was not under this build's
sign-off folder, the same trap as run T7. Run again with the partition's run
of P11 in reach (``--only ir``), it reads T9b as the own check did with the
power on the instances::

  OPEN  ir           0 of 2 items passed, 560 s
        fail drop/VDD: 5.9983 % (at most 2), 42 mV at u_stripe0 (142.518, 114.977)
        fail drop/VSS: 4.7417 % (at most 2), 33.2 mV at u_stripe4 (684.678, 114.593)

Its current file again has the 41 VDD pin midpoints of ``u_stripe0`` at
x = 142.518 um taking 0.2201 A between them.

``scripts/ir_sum.py`` adds the top's drop at each partition's pins to the
partition's own worst drop from run P11 (5.34 mV on VDD, 4.98 mV on VSS)::

  u_stripe4    VDD      6.61     5.34    11.95   1.707  pass
  u_stripe0    VSS      9.29     4.98    14.28   2.039  pass
  PASS ir_sum: worst u_stripe0 VSS at 2.039% (at most 3.0%)

It failed once on a top drop raised by 10 mV at ``u_stripe3``, once on a
partition voltage file with one cell set to 0.660 V, and once on an unreadable
voltage::

  u_stripe3    VDD     16.19     5.34    21.53   3.076  FAIL
  FAIL ir_sum: worst u_stripe3 VDD at 3.076% (at most 3.0%)
  FAIL ir_sum: scratch/bad/stripe: VDD drops 40.000 mV in its voltage file and 5.34 mV in its report
  FAIL ir_sum: scratch/bad/stripe/ir/VDD.voltage.csv:3: unreadable voltage '0.7o'

The own drop check failed on a bump file without VSS sources and on a
partition report whose verdict was not PASS, before any solve.

Results
=======

============================================  ==============  ==============
figure                                        T7 / T8         T9b
============================================  ==============  ==============
DRC windows read                              1,078           1,078
V6.S.1-2-3 markers                            153,747         0
M7.W.2, M6.W.2, M6.W.3 markers                3,105, 843, 91  0, 0, 0
M4.S.2 markers (in the partitions)            188             188
router violations                             0               1 (same net)
sign-off grid                                 passed          passed
sign-off IR, VDD / VSS                        11.9% / 8.8%    6.0% / 4.7%
own check, power on the partition instances   11.9% / n/a     6.0% / 4.7%
own check, power along the pins               4.86% / n/a     1.28% / 1.33%
both levels, worst partition                  n/a             2.04% (VSS)
============================================  ==============  ==============

Not checked
===========

Only the sign-off's drc, grid and ir checks ran on T9b (ir twice, as above). Its timing, routing,
antenna, LVS and levels checks did not, so the router's one violation is not
judged by the sign-off either. The DRC read a fifth of the die. The own check
was not run on T7's VSS. The M4 markers stay until the partition is rebuilt.
