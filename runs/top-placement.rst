===================
Top first placement
===================

T1: placement
=============

The first placement of ``dof_engine`` (eight partition abstracts from P2)
missed setup by 728 ps at SS, with 1,797 failing endpoints. The paths are RTL
structure, not layout:

- ``u_stripeN/out_x`` enters the merge stage's column-offset adder and arbiter
  before any register (-367 ps). The partition's output pin is 222 ps from its
  clock pin in the abstract, so nothing is left for logic in front of the
  next register.
- ``pix_in_ready`` is computed by the splitter instead of coming from a flop
  next to the port (-355 ps against its 0.27 ns output budget).
- Spine slices have logic between the register of one column and that of the
  next, about 270 um away (-255 ps).
- The worst path (-728 ps) runs from ``rst_pix_n`` through a partition's
  reset-gated ``out_valid`` and the merge logic into another partition's
  ``out_ready``.

The partition's reset gating of its handshakes was removed, and the merge
entries, the input ready and the spine hops are being registered.

T2: trial clock trunk
=====================

A trial tree from the ``clk_pix`` port at the lower-left corner to the eight
partition clock pins gave these arrivals at SS::

  u_stripe7  clk_pix arrival  452.6 to  514.4 ps, mean  483.5 ps,   1208 um from the port
  u_stripe5  clk_pix arrival  443.9 to  504.8 ps, mean  474.3 ps,    937 um from the port
  u_stripe3  clk_pix arrival  449.8 to  511.5 ps, mean  480.6 ps,    666 um from the port
  u_stripe1  clk_pix arrival  474.9 to  538.8 ps, mean  506.9 ps,    395 um from the port
  trunk trial: mean arrivals 474.3 to 506.9 ps, a window of 32.5 ps

The mean arrivals lie within a 32.5 ps window, inside the 40 ps range of the
partition constraint set, but 74 to 107 ps above the 0.40 ns share of the
plan. With 0.22 ns inside the partition, the insertion limit of 0.65 ns would
be missed by up to 80 ps (design review finding 6). The stock tree builder was
worse (727 to 898 ps), because it balanced the partition pins against the spine
flops. A trunk of its own, on double-width M6 and M7, is the next step; the
split of the budget is kept until that trunk is measured.

T3: placement with the registered spine at G = 4
================================================

After the merge entries, the spine hops and the input ready were registered,
the top placed at commit d208d57 (CI flow) meets ``clk_pix`` everywhere but at
``pix_in_ready``::

  pix_in_ready (output)                          376.70  419.85  -43.15 (VIOLATED)
  u_merge0.u_upper_entry.out_data[55]$_DFFE_PP_/D  614.51  610.39    4.12 (MET)

The path-delay bounds from ``rst_pix_n`` fail::

  pix_out_valid (output)                336.70  980.54 -643.84 (VIOLATED)
  pix_in_ready (output)                 396.70  674.85 -278.15 (VIOLATED)
  u_stripe6/rst_pix_n (dof_stripe)      595.19  819.41 -224.22 (VIOLATED)

``pix_out_valid`` and ``pix_in_ready`` are gated by the synchronized reset, so
the assertion of ``rst_pix_n`` at the left edge must reach the output port on
the right edge within one period less the 0.33 ns output budget, which no
wire across 1.1 mm meets. The reset pins of the far partitions are a wire and
buffering problem for the layout. Both stand in ``signoff/pending``.

====================================  ==============  ==============
figure                                T1              T3
====================================  ==============  ==============
G                                     3               4
cells at synthesis                    8,441           12,197
cells placed (no taps)                11,366          15,121
clk_pix setup WNS                     -367.2 ps       -43.2 ps
failing clk_pix endpoints             863             1
worst path-delay bound                -728.3 ps       -643.8 ps
hold (ideal clocks)                   -0.5 ps         +0.6 ps
die                                   1098.32 x       1098.32 x
                                      478.92 um       486.92 um
SLVT share placed                     25.0%           9.9%
====================================  ==============  ==============
