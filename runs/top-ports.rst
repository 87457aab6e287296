=====================================
Top port timing and the pixel reset
=====================================

Runs T10 to T13 take the top through the clock tree, routing, the routed ECO
and the final stage again on run T7's floorplan, with the trunk of run T9, and
time it with the sign-off's timing group (``signoff run --only timing``). The
partition is that of run P11 in T10 and a rebuild of it at the same constraints
from T11 on. T13 is at commit ddf3ed1.

Pixel reset
===========

In run T7 ``rst_pix_n`` reached the far partitions' reset pins 0.65 ns after its
own pin, through about 30 BUFx6f cells that the resizer had strung along the
spine 40 um apart:

.. code-block:: text

   20.9  626.1 ^ load_slew4569/Y (BUFx6f_ASAP7_75t_SL)
   27.3  653.4 ^ rebuffer386/Y (BUFx4f_ASAP7_75t_SL)
    2.1  655.5 ^ u_stripe6/rst_pix_n (dof_stripe)

With the 117 ps inside the partition, flat timing read the far synchronizers
100 ps past the one-period bound, and the bound stopped on an input of the
reset bypass in each partition, where case analysis ends the path. The chain is
now built before the first repair as nine BUFx16f repeaters 150 um apart along
the spine, with a tap at each partition column, and is kept from the resizer.
The far partition pins are reached in 0.40 ns at placement. The bound ends on
the registers' asynchronous reset pins, and each partition pin is bounded to
the period less the partition's share.

Ports
=====

In run T9 the new trunk had taken the port misses from -46.3 ps to -8.7 ps,
on ``pix_in_valid`` into ``u_split.rows_left``. That path carried 74 ps of hold
buffers at SS with +27 ps of hold left at FF, because the flow read hold on the
port paths 12 ps worse than the sign-off and repaired to a 10 ps margin on top
of it. Without the margins (T10) setup met, but a setup repair had removed the
buffer at ``pix_in_valid``, which fails the sign-off's electrical check. With
the port buffers kept from repairs (T11) the flow's reading turned the other
way: ``pix_out_ready`` into ``u_merge3.u_output`` missed hold at FF by 5.6 ps
where the flow had +0.1 ps. The two read the port paths against different
reference registers, since each picks the register nearest its own mean
arrival, and the ECO's global hold margin (T12, 8 ps) moved the miss without
closing it.

The flow now works to budgets 10 ps tighter at the pixel input ports on both
sides, which the sign-off does not see. T13 meets both.

====  ====================  ====================  ==========================================
run   setup at SS (ps)      hold at FF (ps)       change
====  ====================  ====================  ==========================================
T7    -46.3 (171)           +10.7                 old trunk
T9    -8.7 (2)              +7.0                  new trunk
T10   +15.1                 +4.9                  no hold margins; electrical check fails
T11   +10.6                 -5.6 (87)             port buffers kept from repairs
T12   +5.8                  -2.6 (40)             ECO hold margin 8 ps
T13   +10.5                 +2.7                  port margins of 10 ps in the flow only
====  ====================  ====================  ==========================================

Endpoints that miss are in brackets. T13's thinnest hold is on
``pix_out_ready`` into ``u_merge3.u_output.spare_data``; its setup is on
``pix_out_ready`` and on ``pix_in_data`` into ``u_split.pixel``. Only the
timing group ran on T10 to T13; their DRC, IR and the rest of the sign-off
were not run.

Output port buffer
==================

With the partition rebuilt on its lower insertion (run T14), the balance of the
top's registers moved, and ``pix_out_ready`` into the output skid buffer of
``u_merge3`` missed setup at SS by 32.9 ps on 153 endpoints. The port's ready
selected the data of that buffer's 150 flops through OR, AND and OA331 gates
and a buffer tree with two hold buffers on its stem:

.. code-block:: text

     2    6.2193    0.0269    0.0224    0.9829 ^ port_buffer_pix_out_ready/Y (BUFx3_ASAP7_75t_SL)
     1    5.9749    0.0188    0.0306    1.0135 ^ _14059_/Y (OR2x6_ASAP7_75t_SL)
     4    6.3066    0.0114    0.0171    1.0751 ^ hold5712/Y (BUFx12f_ASAP7_75t_SL)
    51   30.9010    0.0607    0.0361    1.1112 ^ rebuffer1970/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7637    0.0243    0.0457    1.1900 ^ _14245_/Y (OA331x1_ASAP7_75t_R)
                                        -0.0329   slack (VIOLATED)

A two-entry buffer beside the port (``port_fifo``) now takes the last merge
stage's pixels, so that ``pix_out_ready`` reaches its read slot and the two
entries' valid flags through one gate each, and the data leaves a register
through one multiplexer. Its first form kept a count, which synthesis built
from two full adders, and missed by 20.7 ps on the count (run T17); with a flag
per entry it meets. Moving the output synchronizer ``u_reset_out`` beside the
``pix_out_valid`` pin (runs T18 and T19) left the gates between them in the
spine and cost up to 121 ps, so it stays where placement puts it, and the flow
works to output budgets 10 ps tighter, as it does for the inputs.

====  ====================  ====================  ==========================================
run   setup at SS (ps)      hold at FF (ps)       change
====  ====================  ====================  ==========================================
T14   -32.9 (153)           +7.3                  partition of run P13
T15   +26.7                 +6.5                  output port buffer with a count, new grid
T17   -20.7 (16)            +4.9                  partition with version 2
T18   -156.2 (2)            +7.0                  flags per entry, both synchronizers moved
T19   -120.9 (1)            +6.8                  only the output synchronizer moved
T20   +10.6                 +3.9                  no move, output margins in the flow
====  ====================  ====================  ==========================================

T17 to T19 also broke the slew limit at the moved synchronizers' reset pins or
at their gates. Only the timing group ran on T14 to T20.
