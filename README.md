# Khondalite-DOF

Khondalite-DOF is the depth-of-field (bokeh) engine of a cinematic video ISP.
It takes a raster stream of 16-bit linear RGB pixels with a signed circle of
confusion per pixel, gathers each pixel's neighbourhood on up to four rotated
rings, splits the samples into foreground and background by depth, and returns
the blended pixel with its position. It is built on ASAP7 with a 1.5 GHz pixel
clock as two levels: the top `dof_engine` with the shared spine logic, and the
partition `dof_stripe` (21 row-bank SRAMs, one tile SRAM and four gather
lanes), hardened once and placed eight times.

![routed partition](runs/figures/dof_stripe_final.png)

The specification is in `doc/`: the plan (*Khondalite-DOF plan*: algorithm,
micro-architecture, floorplan, clocking and budgets) and the interface
document (*Khondalite-DOF interface*: ports, registers, ordering and resets).
The integration notes state what chip integration must provide, and the design
review lists the review findings with the test or run that covers each. The
routed top is in `runs/figures/dof_engine_final.png`.

## Status

The design is not signed off. Both levels are synthesized, scanned, placed,
clock-tree built, routed and written to GDS at full size, and both have had a
full sign-off run (`signoff run`, every mode). The partition passes every
check of its run (SIGNOFF PASS, run P11). The top's run (T7) is open on setup
at its input ports, on DRC in its power grid and on its static IR drop, each
listed in `signoff/pending`. The layout figures below come from the CI flow at
commit 6e228f6 (runs P11 and T7 in `runs/`). Run T8 repeated the top's bench,
coverage, mutants, power, IR and levels checks on that layout at commit
da2f2a1, with the engine bench's fifth run and the partitions' power in place.
The synthesis, layout and simulation tools behind the flow are listed in
`tools/`.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, partition, routed | 0.6667 ns | met: setup +18.3 ps at SS, hold +10.8 ps at FF; SIGNOFF PASS | run P11, sign-off |
| pixel clock, top, routed | 0.6667 ns | setup -46.3 ps at SS on 171 input-port paths, hold +10.7 ps at FF | run T7, sign-off, open |
| pixel clock, engine flat | 0.6667 ns | -30.8 ps at the top's input ports; -100 ps on the `rst_pix_n` bound into `u_stripe6` and `u_stripe7`; partitions +18.2 ps | runs P11 and T7, flat timing |
| throughput, 3840-wide four-ring frame | 6.0 cycles per output pixel | 2.844 | engine bench, workload run (run T8) |
| partition outline | rectangle, aspect at most 1.5 | 261.080 x 223.933 um (58,464 um2), aspect 1.17 | run P11 |
| top outline, channels | rectangle, channels at most 12 um | 1098.320 x 487.866 um (535,834 um2), 10 um channels | run T7 |
| cells, as routed | about 345,000 | 391,830 (8 x 46,848 + 17,046), taps and fill left out | runs P11 and T7 |
| partition clock tree | at most 0.22 ns at SS, skew at most 60 ps | 0.216 ns (sign-off latency less the 0.38 ns source latency), skew 29.9 ps | run P11, sign-off |
| insertion delay, both levels | at most 0.65 ns | 712.5 ps | runs P11 and T7, clock tree measure, open |
| skew | 60 ps in a partition, 120 ps overall | 30.8 ps, 70.5 ps | runs P11 and T7, clock tree measure |
| partition clock pins | range at most 0.04 ns | 39.3 ps (448.2 to 487.5 ps) | runs P11 and T7, clock tree measure |
| static IR drop | 3% (2% top, 1% partition) | partition 0.76%; top 11.9% (VDD) with the partitions' power, open | runs P11 and T8, sign-off |
| routing | no overflow, no router violation | partition 990 gcell edges over at global route, top 2; no router violation at either level | runs P11 and T7 |
| DRC and LVS | clean | partition clean (P11); top LVS clean, DRC 158,000 markers on a fifth of the die from its grid's via stacks, open | runs P11 and T7, sign-off |
| mutants caught | 85% overall, 70% control | 93.3% / 95% partition, 96.7% / 95% top | sign-off mutants, runs P11 and T8 |
| RTL coverage, engine bench | 90% of lines and branches | 100% / 100%, 6 unreachable points excluded | sign-off coverage, run T8 |
| engine bench, all runs | under 40 s | 30.3 s in five runs | sign-off bench, run T8 |
| equivalence, final netlist to RTL | proved | proved at both levels | runs P11 and T7, own check |
| scan shift, every chain | no wrong bit | 4 partition chains, 12 engine chains | runs P11 and T7, own check |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step each
runs, are listed in `tools/README.rst`.

    make test        # CI (scripts/ci.sh)
    make signoff     # the sign-off run (scripts/signoff.sh), outside CI
    make gds views-dof_stripe   # both levels to GDS, with the partition's views
    make handoff     # GDS, LEF, Liberty, netlist, DEF, SPEF and SDC of each level
    make flat-dof_engine clock-tree-dof_engine   # after the sign-off runs
    make cases       # regenerates tests/cases from the reference model

CI runs on every landing and aims at 30 minutes. Its steps run side by side
with fixed core counts, and each leaves a log in `build/ci`.

| step | check |
|---|---|
| `model` | unit tests of the reference model |
| `function_<level>` | `signoff run --only lock,design,bench,mutants,coverage` |
| `flow_dof_stripe` | the partition at full size through routing to its final database, GDS and views |
| `flow_dof_engine` | the top at full size on those views, through routing, the routed ECO and its final stage |
| `route_<level>` | router violations after detailed routing and the ECO, supply connections, and setup and hold of the final database on the flow's own extraction at SS and FF |
| `early_<level>` | `signoff run --early` on the placed DEF |
| `check_<level>` | floorplan and scan targets of the floorplan, placed and final DEFs, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to the RTL |
| `power_sources` | the top's committed supply feed points against its floorplan |

The flow stops on a net that routing leaves open. The route step fails on any
router violation and on negative slack, unless `signoff/pending` has a slack
row of the sign-off for that level. The top's flow needs the partition's final
views, so the partition is built through its final stage, which takes under a
minute more than routing.

`make signoff` rebuilds both levels to GDS, the partition's views before the
top and the top's routed ECO included. It then runs the full sign-off of the
partition and after it that of the top, which reads the partition's report,
each with `--record` so that `runs/signoff.csv` gets its figures. The own
checks follow:

| step | check |
|---|---|
| `scan_<level>` | scan shift through every chain of the final netlist |
| `xcheck_<level>` | no control output unknown after reset |
| `flat_dof_engine` | flat timing of the assembled engine |
| `clock_tree_dof_engine` | insertion delay and skew of `clk_pix` over both levels |
| `ir_sum_dof_engine` | static drop of the top added to the partitions' own (`scripts/ir_sum.py`) |
| `check_<level>` | floorplan and scan targets, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to the RTL |

Every step runs even after an earlier one has failed, and the run ends with a
summary of the steps, whose logs are in `build/signoff/steps`. Its first step
fails if the checkout holds uncommitted changes. The run fails if a step
fails that `signoff/pending` does not list. The design is signed off when one
such run gives SIGNOFF PASS at both levels and every own check passes.

`build/` holds every result and is not committed. Run records are in `runs/`.
A miss of the sign-off stands in `signoff/pending` under the sign-off's key
(`dof_engine:slack`), and a miss of an own check under its step name, a key
without a colon (`clock_tree_dof_engine`). A listed step that passes fails CI
and the sign-off run until its row is removed.

## RTL freeze

The RTL was frozen at commit 2b468a6 (the last change wrote the reset
synchronizer's bypass as a sum, after the top's crossing check failed on the
consensus term of the former choice). Line and branch coverage runs in CI
within the sign-off's coverage check, against the 90% bars. A later RTL change
needs a reason from a report, a review or a failing test. Two have been made
since:

| commit | change | reason |
|---|---|---|
| 72346f0 | the assertions in `row_banks` wait for the first reset, outside synthesis | every engine bench run from a random start failed at the first edge (`runs/bench-resets.rst`); the synthesized netlist is unchanged |
| df134fe, f264414 | a two-entry buffer (`port_fifo`) between the last merge stage and the pixel output port | `pix_out_ready` into the output skid buffer missed setup at SS by 32.9 ps (run T14, `runs/top-ports.rst`); output latency grows by one cycle, throughput is unchanged |

## Open items

- Setup at the top's input ports (`pix_in_data`, `pix_in_valid` into
  `u_split`, `pix_out_ready` into `u_merge3.u_output` and `u_order`) misses at
  SS by up to 46 ps in the sign-off, with 11 ps of hold at FF on the same
  paths. The 5% derates on 0.69 ns of clock insertion take about 70 ps of each
  port path, and the capturing registers are clocked about 50 ps before the
  mean. The top's routing record in `runs/` has the analysis.
- The top's grid breaks the DRC deck: its M5-to-M8 and partition-to-M9 via
  stacks have V6 arrays 34 nm apart and M6 and M7 pads as wide as the 1.6 um
  strap above (about 158,000 markers on the fifth of the die that the deck
  reads, run T7). The grid needs M7 straps of at most 0.544 um between them,
  with a cut pitch on each connection. 188 M4 spacing markers over
  `u_stripe7` are not traced yet.
- The top's static IR drop is 11.9% on VDD against its 2% share once the
  partitions' power (8 x 154 mW) is counted (run T8). The sign-off reads each
  partition's supply at one node at its centre (0.617 to 0.642 V of 0.70 V),
  and the same step with only `u_stripe6` drawing power reads the same 83 mV
  there and under 0.3 mV at the other seven. The drop forms at each
  partition's own feed (the via stacks from the M9 straps into its M6 pins,
  or the way the solver applies a block's current), not in the top's mesh.
  Run T7's own IR check passed only because the partition's run, whose power
  it takes, had not ended.
- Clock insertion is 712.5 ps against 650 ps, and the partition clock pins
  see 448 to 488 ps where the partition's constraints assume 360 to 400 ps.
  The 1.2 mm trunk from the corner pin takes 0.45 to 0.49 ns by itself. The
  partition budgets have to be revised on the flat timing record in
  `runs/`; the clock tree step is listed in
  `tests/known_misses`.
- Flat timing reads `rst_pix_n` into the far partitions' synchronizers 100 ps
  past its one-period bound; the hierarchical sign-off does not see it, since
  a partition's timing view folds its own clock insertion into the check.
- The partition's global route ends with 990 gcell edges over capacity
  (0.7% of the die asks for more than detailed routing can fill, 108% at
  most); detailed routing still ends with no violation.
- The router's extraction reads the top's clock trunk about 12 ps a stage
  faster than the sign-off's, so the flow's repairs and the routed ECO aim at
  a slack that the sign-off does not confirm.
- A commit made while the pixel side is in reset is sent twice (at the release
  and again as the resend), so the first frame after a pixel reset waits for a
  drain. This meets the interface document but costs a drain.
- The assertions in `row_banks` also wait for a flag that the first reset
  sets, outside synthesis, and hold from a random start. The engine bench's
  five runs, each from four random two-state starts with these assertions on
  from time zero, pass, where each failed at the first clock edge before, and
  the partition's netlist is unchanged (run record *Engine bench: test mode and resets*). The
  assertions of `gather_array` and `normalizer` still fire from a random start
  before the reset has acted, so the benches turn every assertion off until
  reset.
- Surviving mutants: in the partition, an inverted clock at one tile's clock
  gate, a reciprocal digit stuck at 0 and a tile load without the segment end;
  at the top, a write-data bit inverted on both halves of a word pair and the
  same tile load. Each was shown by reasoning to change no output in the
  functional mode, and none has a test that tells it apart.
- The engine bench changes `test_mode` only with both clocks stopped, and
  fails a run in which it changes with a clock running. The test-mode reset
  pulse still catches the reset synchronizer's bypass reduced to its register
  in stripe 7, and the sign-off's mutants check on that bench gives 96.7% /
  95% with the draw and verdicts of run T8 (run record *Engine bench: test
  mode and resets*).
