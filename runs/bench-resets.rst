=====================================
Engine bench: test mode and resets
=====================================

The engine bench drives ``test_mode`` in one place, the scenes run. Frame 1
of that run is in test mode with ``scan_en`` low and takes a low pulse on
``rst_pix_n`` that spans no rising edge of ``clk_pix``. In test mode every
reset synchronizer passes ``rst_pix_n`` straight on, and every other
flip-flop has a synchronous reset or none, so the pulse must reset nothing.
The row banks of each partition carry assertions on their access rules,
which both benches turn off until the resets have been applied. Both changes
below were made after RTL freeze. The sign-off runs are named by their output
folders.

Test mode with the clocks stopped
=================================

The scenes run raised ``test_mode`` at the end of frame 0 with both clocks
running, although the integration notes (section *Test*) allow a change of
``test_mode`` only with the clocks stopped. The bench now holds ``clk_pix``
and ``clk_fab`` low for 10 ns around each change, as the partition bench
already does with ``clk_pix``. The scenes run enters test mode after frame 0,
gives the pulse once stripe 7 has sent 200 pixels of frame 1, and leaves test
mode 8 cycles later, so the rest of frame 1 runs in functional mode.

A check was added that fails the run when ``test_mode`` or ``scan_en``
changes while either clock runs. A scenes run with the old switch (the clocks
left running) fails on it::

  ERROR at 13001.620 ns: test_mode or scan_en changed with a clock running
  BENCH FAIL

The pulse is there for one mutant of the sign-off's draw, the bypass of the
reset synchronizer in stripe 7 reduced to its register::

  2,all,caught,test=scenes,"rtl/reset_sync.sv:30: 'test_mode & rst_n' stuck at 0,
    in the logic of u_stripe7.u_reset_sync.bypass"

With this mutant the pulse holds stripe 7 in reset for two cycles, and its
output goes wrong from pixel 202 of frame 1 on::

  ERROR at 18399.249 ns: frame 1 stripe 7 pixel 202: got column 336 row 0 rgb 5351a2d6f95b,
    expected column 346 row 4 rgb ca9c2d1e9a35

The mutant survived the sign-off run made before the pulse was added and was
caught in run T8. The sign-off's mutants check on the new bench (run
``tb_mutants``, ``--only bench,mutants``) draws the same 52 mutants as run T8,
with the same verdicts and the same catching runs::

  PASS  bench        9 of 9 items passed, 65 s
  PASS  mutants      2 of 2 items passed, 587 s
  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The two survivors are among those already listed as open
(``u_stripe6.u_line_writer.wr_data`` bit 28 and
``u_stripe2.u_line_writer.tile_load``).

Row bank assertions from a random start
=======================================

The row bank rules were gated by the partition's synchronized reset alone. A
random start can leave the second stage of the reset synchronizer at 1 while
``rst_pix_n`` is low from time zero with no falling edge. At the first rising
edge of ``clk_pix`` the rules then see a released reset and random inputs,
and the same edge clears the synchronizer.

The rules now also wait for a flag that the first reset sets. The flag has a
declared start value of 0, which a random start leaves alone, and the flag
and the rules are left out of synthesis (``ifndef SYNTHESIS``). The RTL is
frozen, and this test-only change is made for the failing runs below.

Each of the five bench runs was started four times from random two-state
values of the whole engine (starts 1 to 4) in the simulator, with a copy of
the engine bench that turns the row banks'
assertions on again at time zero in all eight partitions, right after its
own switch-off. The copy is not committed, because the sign-off's bench may
not reach into the design. Before the change every such run failed at
0.333 ns, the first rising edge, on the range of the bank numbers (lines 97
and 102 of ``row_banks``) and, with starts 2 and 3, on the rule that two
lanes never read one bank (line 99). With start 1 the failures were in
``u_stripe4``.

====================================================  =========================  ================================
run                                                   before                     after
====================================================  =========================  ================================
random start, row bank rules on at time zero (5 x 4)  20 of 20 fail at 0.333 ns  20 of 20 pass
the same, bank 30 written in stripe 3 after reset     n/a                        caught (``row_banks``, line 108)
random start, bench as committed (5 x 4)              20 of 20 pass              20 of 20 pass
sign-off bench build from random values (5 x 3)       15 of 15 pass              15 of 15 pass
sign-off bench, five runs                             pass, simulation 36.8 s    pass, simulation 31.2 s
                                                      (``bench_before``)         (``bench_after``)
partition sign-off bench, twelve runs                 n/a                        pass (``stripe_bench_after``)
partition synthesis, netlist and register record      reference                  byte-identical
engine coverage, lines and branches                   100% / 100% (run T8)       100% / 100% (``tb_coverage``)
====================================================  =========================  ================================

The partition was synthesized before and after the change by the project's
synthesis step. The sign-off's mutants check reads the RTL with ``SYNTHESIS``
defined as well, and the same reading gives the same cell statistics for the
partition before and after. The sign-off's design check accepts the
``ifndef`` around the assertions. Coverage counts two more lines (1,194, all
reached) and the same 494 branches.

Open
====

The assertions of ``gather_array`` and ``normalizer`` fail at the same first
edge from a random start (seen in the resets run from starts 1 to 3 with
every assertion left on), and those of ``out_fifo``, ``cfg_receiver`` and
``merge_stage`` have the same gate. They are unchanged under the freeze, so
both benches still turn every assertion off until the resets have been
applied. The gate-level runs were not repeated after the change, and the
partition bench was not changed.
