=========================
Top ports in flat timing
=========================

This record follows the engine's port timing against the clock arrival that
the integration notes (section "Clocks") give the neighbours: the mean clock
arrival of the top's own registers, 591.8 ps at SS and 413.1 ps at FF for
``clk_pix``, 153.3 ps and 82.2 ps for ``clk_fab``. Release 1.0 (runs P20 and
T23) timed the ports flat against it, while the top's own sign-off and its
hand-off constraints read them against a reference register's pin. Release
1.1 (runs P21 and T24) gives every reading the same number. The layout of
both levels is the same in both releases, byte for byte.

Release 1.1: one reference for every reading
=============================================

``constraints/dof_engine_func.sdc`` and ``dof_engine_shift.sdc`` give each
port delay as a number from the clock's ideal edge: an input's budget D as
T + D and an output's as D - T, where T is the mean arrival at the session's
corner (plan, section "Clocks and budgets"):

- the top's own sign-off and the session that writes the hand-off SDC load
  one corner, and T is the sign-off helper's mean there, over the top's own
  registers, since the partitions are timing views;
- flat timing takes T from the top's sign-off report (the flat netlist holds
  the partitions' registers too), and still measures the top's own registers
  flat: 591.63 ps at SS and 412.99 ps at FF for ``clk_pix``, 0.17 ps and
  0.15 ps from the reported figures;
- the layout flow times both corners in one session, where no one number is
  right, and keeps the register nearest the mean as reference pin.

Release 1.0's flat sessions reached the same reference by renaming
``set_input_delay`` and ``set_output_delay`` in their session; that shim is
gone, and every reading now takes the constraints as written.

Before and after, func mode (ps; no endpoint fails in either release). "Own"
is the top alone with the partitions as their timing views, read from the
sign-off's database in the sign-off's timer, whose slacks equal the sign-off's
own; "flat" is the assembled engine with both netlists and every copy's
parasitics.

==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
port group      own setup SS            own hold FF             flat setup SS           flat hold FF
--------------  ----------------------  ----------------------  ----------------------  ----------------------
\               1.0         1.1         1.0         1.1         1.0         1.1         1.0         1.1
==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
pix_in          +11.9       +54.1       +22.1       +49.4       +54.0       +53.9       +49.4       +49.5
pix_in_ready    +77.9       +35.6       +105.9      +78.6       +38.9       +39.0       +78.7       +78.5
pix_out         +53.9       +11.6       +70.9       +43.6       +12.1       +12.3       +43.5       +43.4
pix_out_ready   +12.9       +55.2       +13.9       +41.3       +55.2       +55.0       +34.5       +34.6
ahb_in          +756.1      +760.7      +21.3       +27.5       +760.3      +760.3      +27.5       +27.5
ahb_out         +995.9      +991.2      +58.7       +52.5       +990.9      +990.9      +52.5       +52.5
irq             +1,152.5    +1,147.8    +70.0       +63.8       +1,147.8    +1,147.8    +63.8       +63.8
rst_fab_n       +658.2      +662.8      +17.4       +23.6       +662.8      +662.8      +23.6       +23.5
scan_in         +8,618.9    +8,661.2    +16.8       +23.0       +8,668.2    +8,668.1    +23.0       +23.0
scan_out        +7,959.2    +8,356.0    +124.5      +97.2       +8,355.4    +8,355.4    +97.2       +97.0
rst_pix_n       +67.4       +67.4       none        none        +111.7      +111.7      none        none
==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

- In the top's own timing the outputs lost 42.3 ps of setup at SS and 27.3 ps
  of hold at FF, and the inputs gained as much, as the reference-pin reading
  had predicted; on ``clk_fab`` the change is 4.6 to 6.2 ps. The top's worst
  setup is now ``pix_out_valid`` at +11.6 ps, where release 1.0's was
  ``pix_in_valid`` at +11.9 ps. No port misses, so the design did not change.
- Flat, the figures moved by the 0.17 ps (SS) and 0.15 ps (FF) between the
  mean measured flat, which release 1.0 used, and the reported figure, which
  release 1.1 uses.
- Own and flat now agree to 0.7 ps in every group but two: ``pix_in_ready``
  setup (3.4 ps) and ``pix_out_ready`` hold (6.6 ps), each at one cell of the
  data path (below).
- ``rst_pix_n`` has no hold requirement (a false path in the constraints).
  Flat, its setup row is the bound of one pixel period from the pin to the
  farthest synchronizer (555.0 ps arrival at ``u_stripe7/u_reset_sync.stage0``);
  in the top alone it is the bound to the partition pin. Its delays count from
  the pin's clock edge and were not changed.
- In shift mode every setup slack is over 6.6 ns, and the hold slacks are as
  in func mode or larger.

``make flat-ports-dof_engine`` fails on any port group whose worst setup or
hold slack is negative, on a reference more than 1 ps from the figure in the
top's sign-off report, where the top's own registers measured flat lie more
than 1 ps from it, and on a missing group, corner, mode or figure.

A reference 50 ps early
-----------------------

After the change, the check was run once more with the flat reference moved
50 ps early (``FLAT_REFERENCE_OFFSET_PS=-50``) on the layouts of this release,
and failed with 20 problems, among them::

  check_flat_ports: func SS: the flat reference of clk_pix is 541.80 ps, -50.00 ps from the stated 591.80 ps
  check_flat_ports: func SS: pix_out setup misses by -37.70 ps (17 endpoints), worst u_reset_out.stage1$_DFF_PN0_/QN -> pix_out_valid
  check_flat_ports: func FF: pix_out_ready hold misses by -15.36 ps (4 endpoints), worst pix_out_ready -> u_port_out.read_slot$_DFFE_PP_/D
  check_flat_ports: func FF: ahb_in hold misses by -22.52 ps (26 endpoints), worst ahb_haddr[4] -> u_regs.read_select[7]$_SDFF_PP0_/D
  check_flat_ports: FAIL, 20 problems

The two cells where the timers differ
=====================================

Flat timing runs in the router's timer and the top's own in the sign-off's.
``make cell-trace-dof_engine`` writes, in both, the delay calculation of each
arc of the traced cells, the nets on their pins and the two paths with pins,
slews and loads (``build/flat/*.trace.txt``). What it showed:

- ``rebuffer1317`` (BUFx3, ``pix_in_ready`` setup at SS, 3.2 ps shorter
  flat): slew. Its load is the same in both timers (pi model C2 = 1.743 fF,
  R = 0.795 ohm, C1 = 12.744 fF; effective 11.03 and 10.97 fF), but its input
  transition is 41.4 ps in the sign-off's timer and 20.7 ps in the router's.
  The driver ``_13536_`` is a NAND2 whose B input carries the path (from
  ``u_reset_pix.stage1``) and whose A input carries the reset bypass, whose
  transition is 135 ps. The sign-off's timer gives the NAND's output the
  slower slew of its two inputs' arcs (41.4 ps, from A); the router's timer
  gives it the slew of the path's own arc (20.7 ps, from B). The sign-off's
  reading is the pessimistic one, so the flat figure of ``pix_in_ready``
  setup (+39.0 ps) is 3.4 ps more optimistic than the sign-off's (+35.6 ps).
- ``remap3694`` (OAI221xp5, ``pix_out_ready`` hold at FF, 6.7 ps shorter
  flat): inside the router's timer. Slew, load and parasitics are the same in
  both (input transition 8.47 ps at A2, output load 0.645 fF, the same pi
  model), and both timers' delay calculation prints the same four tables of
  the A2-to-Y rise arc (the cell's three state-dependent arcs and its default
  one), 11.2 to 12.2 ps before the 0.95 derate. The sign-off's timer uses
  10.65 ps (11.21 x 0.95); the router's path takes 3.97 ps, which none of
  its own tables gives. The cause inside the router's timer was not found.
  The flat hold figure of ``pix_out_ready`` (+34.6 ps) is therefore 6.6 ps
  more pessimistic than the sign-off's (+41.3 ps).

Neither is a timing view or an extraction difference. Both stay listed: the
flat check, run in the router's timer, can read a setup path a few ps better
than the sign-off's timer where a gate's other input is slow.

Term by term
============

The generated record *Port paths term by term* holds, for the worst path of
``pix_in``, ``pix_in_ready``, ``pix_out``, ``pix_out_ready``, ``ahb_in`` and
``ahb_out`` at SS setup and FF hold, each term in both views, and the
generated excerpt *Port paths of runs P22 and T25* the paths themselves
(release 1.2, whose terms are release 1.1's within 0.01 ps). In release 1.1
the reference terms agree: both views count the external delay
from the ideal edge plus the same T (861.80 ps for ``pix_in`` at SS,
413.14 ps at FF; an output's -261.80 ps or -321.80 ps read as the required
time's term), and both give zero common-path credit, since a number shares no
clock path with a register. The launch and capture clocks of the top's
registers agree to 0.25 ps. Every remaining difference is one of the two cells
above.

Release 1.0
===========

Flat timing of runs P19 and T22 first missed setup at SS by 14.4 ps at
``pix_out_valid``: the sign-off's budget procedure, run flat, averaged every
register of the engine, the partitions' 69,784 clock sinks among them, and
picked a reference register inside a partition, 23.8 ps before the top's own
registers. Release 1.0 timed the ports flat against the top's own registers'
mean (591.6 ps at SS, 413.0 ps at FF) and every group met, with the figures in
the table above. Its own sign-off and hand-off constraints named a reference
register, ``u_split.u_output.out_data[67]``, which the sign-off's timer read
at its late arrival (634.1 ps at SS) for setup and its early arrival (549.5 ps
at SS, 385.8 ps at FF) for hold, with no common-path credit, 42.3 ps either
side of the mean at SS. The router's timer read the same constraints the other
way for outputs (``pix_out_valid`` at SS: -6.45 ps against +53.88 ps).
