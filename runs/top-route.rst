==============================
Top clock trunk and routing
==============================

T4: the own trunk
=================

The top's ``clk_pix`` trunk (``flow/scripts/engine_trunk.tcl``) is built before
the tree builder runs. From a root buffer beside the pin at the lower-left
corner it climbs the left margin, runs along the spine to its middle and then
splits in two balanced levels to one node per column of partitions, with a
BUFx16f (SLVT) at most every 150 um, 15 buffers in all. Its 11 nets carry a
non-default rule of 0.160 um width and 0.080 um spacing on M6 and M7. A column
node drives its two partition clock pins and the spine registers nearest to
it; the tree builder grows only the four column nets, ``clk_fab`` and the net
behind the register file's clock gate, so the trunk stays as built.

The tree builder balanced each column's spine registers against the
partitions' insertion delay from their timing views: the partition pins hang
straight on the column nodes, and the registers' leaves come after them. The
placement estimate prices the wide wires as minimum-width ones, so the repairs
before routing see the trunk late; the launch and capture registers share it,
so the error cancels on register paths. Extracted by the sign-off (run T6),
the trunk reaches the column nodes 489 ps after the port at SS, late, about
12 ps a stage slower than the router's own extraction reads it (425 ps).

The ``rst_pix_n`` nets, through the buffers on them, are kept on M6 and M7 from
the resize stage on. Their bounds now pass with 0.14 ns to spare at the far
partitions in the sign-off of run T5, against -224 ps in run T3.

The first routed top left 254 markers, all spacing between the VDD and VSS
straps on M8 and M9: 1.6 um wide straps stood 0.4 um apart, and the layers
want 1.0 um beside wires over 1.0 um wide. The straps now stand 1.0 um apart.
The final report also stopped at the drop analysis (PSM-0021), since the
platform gives M8 and M9 no resistance; it now gets the extraction rules'
values before the report.

T5: first full sign-off
=======================

Run T5 is the CI flow at commit af96bd3. Global route ended with one gcell
edge over, detailed routing with no violation. Its sign-off ran every check
but the last DRC windows (stopped after 384 of 1,078, since the layout had
already changed) and failed three:

- ``crossings``: ``scan_in[0]`` to ``[7]`` count as asynchronous inputs into
  the partitions once the functional constraints bound them by the shift
  period. They are listed now, with the equivalence proof that nothing reads
  them while ``scan_en`` is 0. The reset scheme, which had failed on the
  bypass's consensus term, passed.
- ``electrical``: ``pix_out_ready`` met two gates with no buffer, and each
  partition's ``scan_out[3]`` had 0.321 ns of slew (run P10 has the fixes).
- ``slack``: setup at SS missed by 61 ps on 84 input-port paths into
  ``u_split``.

T6: port buffers and the routed ECO
===================================

Run T6 is T5 with the partition of run P10, a buffer at every switching input
(six at the top, ``pix_out_ready`` no longer among them but ``pix_in_valid``
was), and a timing ECO on the routed database before fill. The ECO repairs on
the router's extraction, routes the changed nets and extracts again::

  [INFO RCX-0910] Routed: setup slack 3.111, total 0.000, hold slack -20.175
  [INFO RCX-0911] Round 1 kept: setup slack 1.280, total 0.000, hold slack -5.765
  [INFO RCX-0911] Round 2 kept: setup slack 0.732, total 0.000, hold slack 2.479
  [INFO RCX-0992] At some ends more of -hold_margin would cost the setup margin.
  [INFO RCX-0970] The rounds end short of the target (setup, hold)

The sign-off's extraction reads the clock trunk slower, so its slack stays
negative on the same ports::

  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.046301 ns (at least 0), pix_in_data[54] to
        u_split.pixel[54]$_DFFE_PP_/D; 171 of 7880 endpoints miss, by 2.949 ns in all
  PASS  electrical   13 of 13 items passed
  PASS  crossings    7 of 7 items passed

=============================  ========  ========
figure                         T5        T6
=============================  ========  ========
setup, func SS (ps)            -61.0     -46.3
failing setup endpoints        84        171
hold, func FF (ps)             +1.9      +10.7
electrical                     3 misses  passed
crossings                      1 miss    passed
=============================  ========  ========

Every miss is at an input port. On the worst ``pix_out_ready`` path the
port's reference register is clocked at 742 ps (late) and the capturing
register at 627 ps (early): 68 ps of that is the 5% derates on a tree that
gets no common-path credit against a port, and 47 ps is the capturing
register sitting before the mean. The same paths have only 11 ps of hold at
FF, so neither moving the capture clock nor removing the hold buffers closes
them. Closing them needs a shorter tree or the port registers at the mean
arrival with more hold margin, and is listed open.


T7: full sign-off
=================

Run T7 is the CI flow at commit 6e228f6: T6 with the partition of run P11.
Global route ended with 2 gcell edges over and detailed routing with no
violation. Its full sign-off passed 26 checks and ended::

  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.046301 ns (at least 0), pix_in_data[54] to
        u_split.pixel[54]$_DFFE_PP_/D; 171 of 7880 endpoints miss, by 2.949 ns in all
  FAIL  drc          3 of 8 items passed, 6363 s
        fail rule/V6.S.1-2-3: 153747 of 'Min. spacing between V6 : 45nm'
        fail rule/M7.W.2: 3105 of 'Max. horizontal width of M7 : 640nm'
        fail rule/M6.W.2: 843 of 'Max. vertical width of M6 : 640nm'
        fail rule/M6.W.3: 91 of 'M6 vertical width may not be an even integer multiple ...'
        fail rule/M4.S.2: 188 of 'Min. horizontal spacing between M4 : 40nm'
        note: the deck ran on 1078 of the die's 5390 windows
  FAIL  levels       0 of 1 items passed
  SIGNOFF FAIL dof_engine (not signed off): 26 passed; failed: drc, levels; open: slack

The DRC markers come from the top's grid. Its M5 straps join the 1.6 um M8
straps, and the partitions' M6 pins the 1.6 um M9 straps, through via stacks
whose V6 arrays stand 34 nm apart (45 nm wanted) and whose M6 and M7 pads take
the width of the strap above (640 nm allowed). The grid needs M7 straps of at
most 0.544 um between M5 or M6 and M8, with a cut pitch on each connection.
The M4 spacing markers lie over ``u_stripe7`` and are not traced yet; the
partition's own deck passed on a second draw of 125 of its 621 windows
(``--seed 2``) as on the first.

``levels`` failed because the partition's run of P11 went on beside this one
and had emptied its folder when the top's run started; the same check run
alone afterwards passes. The IR check passed (0.91%) for the same reason: it
took the partitions' power from that empty folder, so they counted 0 W. Run
T8 repeated the power, IR, bench, coverage, mutants and levels checks on the
same layout once the partition's run had ended:

=============================  ==============  ==============
figure                         T7              T8
=============================  ==============  ==============
power (mW)                     12.3            1,244.7
IR drop, VDD                   0.91%           11.9%
IR drop, VSS                   0.64%           8.8%
mutants, control               85%             95%
levels                         failed          passed
=============================  ==============  ==============

With the partitions' power the drop is far over the top's 2% share. The
sign-off reads each partition's supply at one node at its centre, at 0.617 to
0.642 V of 0.70 V. Its IR step, repeated by hand on the same database with
only ``u_stripe6`` drawing power, reads the same drop there (0.6169 V) and
0.6997 V or more at the other seven::

  u_stripe5,VDD,M1,684.6780,372.8890,0.699984
  u_stripe6,VDD,M1,955.7820,114.9770,0.616883
  u_stripe7,VDD,M1,955.7820,372.8890,0.699735

So the drop forms at each partition's own feed, in the via stacks from the M9
straps into its M6 pins or in the way the solver applies a block's current,
and not in the top's mesh.
