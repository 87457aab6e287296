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

## Status: release 1.3

Release 1.3 is commit a0b6632. The design is not signed off: the top's static
IR drop step stays open, and only SIGNOFF PASS at both levels is a sign-off.

| release | commit | what changed | why | `dof_stripe` | `dof_engine` |
|---|---|---|---|---|---|
| 1.0 | 4d2ae69 | first release: both levels to GDS, full sign-off, flat timing and flat port check, hand-off sets | a build of both levels that rebuilds from one commit, with every check run and every miss listed | SIGNOFF PASS; release bars PASS (run P20) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T23) |
| 1.1 | 60fedbc | the top's port delays are numbers from the ideal edge plus the mean clock arrival of its own registers, in its sign-off, flat timing and the hand-off constraints (one file for each mode and corner); the hand-off set is read back alone | release 1.0's reference register made the top's own outputs 42 ps better, and its inputs 42 ps worse, than the contract at SS, in its sign-off and in the hand-off set | SIGNOFF PASS; release bars PASS (run P21) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T24) |
| 1.2 | fac0cae | a functional ECO on release 1.1's routed top: two gates and five reconnected nets, so that after a pixel reset the pixel side receives the last committed copy once; the partition is unchanged | a commit made while the pixel side was in reset was sent twice, and the first frame after the reset waited for a drain; the new bench run `copies` failed on release 1.1's RTL | SIGNOFF PASS; release bars PASS (run P22) | the ECO (`dof_engine_eco`): SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T25) |
| 1.3 | a0b6632 | the revised RTL and testbench in `rtl/` and `tb/`; the ECO's base derived from release 1.1 by a committed reverse change; the released top signed off as `dof_engine`; no cell or wire changed (both final DEFs are release 1.2's byte for byte) | release 1.2's netlist and GDS equalled the RTL only with a patch applied in `build/`, `rtl/` still sent the copy twice, and the released top was signed off under another name than the top's limits | SIGNOFF PASS; release bars PASS (run P23) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T26) |

The top is released as a functional ECO of release 1.1's routed top, and
from release 1.3 `rtl/` and `tb/` hold the revised design that the ECO
implements. The ECO's base, release 1.1's top, is an intermediate that make
derives: it copies `rtl/` to `build/dof_engine_base/src`, puts release 1.1's
two terms back with `eco/base_rtl.patch`, and builds that copy through the
top's layout flow to its final stage (`make final-dof_engine_base`, into
`build/dof_engine_base`); `make eco-base` compares the copy's RTL and the
base's final DEF with release 1.1's checksums. `flow/scripts/eco_fix.tcl`
then changes the base's final database to match `rtl/` (`make
final-dof_engine`, into `build/dof_engine`), and `make eco-final` compares
the result's final DEF with release 1.2's. That layout is the top that
`signoff/dof_engine.toml` signs off, with the top's limits and a frozen table
against the base, and that the hand-off set holds; the base is not signed off
at head (its sign-off is release 1.1's, run T24). The interface document gives
the outcome of every point at which a pixel reset meets the configuration
handshake, and the run record *Functional ECO of the top* has the failing
test, the fix, the change list, the figures before and after, and release
1.3's comparison with release 1.2.

One `make signoff` from a clean checkout at commit a0b6632 rebuilt both levels
to GDS, built the base and checked it against release 1.1, made the ECO and
checked it against release 1.2, ran the full sign-off of the partition and of
the top with `--record` (runs P23 and T26) and every own check; all 23 steps
passed with no listed miss. `make release` ran the sign-off's release bars on
the same layouts, `make handoff` wrote both hand-off sets and `make
handoff-ports-dof_engine` read the top's ports back from its hand-off set
alone. Every sign-off figure of runs P23 and T26 equals that of runs P22 and
T25 but the bench's wall-clock time (row *engine bench* below); the final DEFs and hand-off netlists of both levels equal release 1.2's
byte for byte, and the GDS files differ only in their time stamps. Releases
1.0, 1.1 and 1.2 stay buildable from their commits.

| level | sign-off (`make signoff`) | release bars (`make release`) |
|---|---|---|
| `dof_stripe` | SIGNOFF PASS, 28 checks passed (run P23) | SIGNOFF PASS, 29 checks passed, the record against `runs/signoff.csv` among them |
| `dof_engine` | SIGNOFF OPEN, 29 checks passed, open: ir (run T26) | SIGNOFF FAIL, 30 checks passed, failed: ir alone (the listed tool row: the release bars allow nothing open) |

The top passes every check but the static IR drop, which stands in
`signoff/pending` as a fault of the sign-off's IR step (a hardened partition's
current is drawn in one column of its supply pins), so its run ends SIGNOFF
OPEN and its release bars, which allow nothing open, fail on that step alone.
The project's own drop check, which draws each partition's current along its
pins, stands in for that step and passes. The ECO moved no other instance, and
the frozen check of its sign-off passed (2 cells added, none moved or resized,
7 nets rerouted). Its worst setup and hold equal release 1.1's to 0.001 ps
(run T25 against T24, which run T26 repeats). Every
port group and every flat figure moved by 0.01 ps or less, and the clock
arrivals by 0.03 ps or less, but for `scan_out[11]`, which lost 1.58 ps of its
8,355 ps of setup at SS to the coupling of a new wire beside its first net. The figures below
come from runs P23 and T26 unless a row names another. The synthesis, layout
and simulation tools behind the flow are listed in `tools/`.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, partition, routed | 0.6667 ns | met: setup +18.9 ps at SS, hold +12.6 ps at FF; SIGNOFF PASS | run P23, sign-off |
| pixel clock, top, routed | 0.6667 ns | met: setup +11.6 ps at SS (`pix_out_valid`, against the stated arrival; +11.9 ps at `pix_in_valid` in release 1.0), hold +7.1 ps at FF | run T26 (the ECO on its base), sign-off |
| pixel clock, engine flat | 0.6667 ns | met at SS and FF in both modes by every copy (+20.9 ps setup, +12.7 ps hold), every boundary and the top's own logic (+12.3 ps setup at SS, +7.1 ps hold at FF) | runs P23 and T26, flat timing |
| engine ports against the clock arrival that the integration notes state | every port group met at SS and FF in both modes, in the top's own sign-off, flat, and from the hand-off set | met: least setup +11.6 ps own and +12.3 ps flat (`pix_out_valid`, SS), least hold +23.0 ps (`scan_in[11]`, FF) in both; the hand-off set reads every group as the top's own sign-off (largest difference 0.00 ps) | runs P23 and T26: sign-off, flat port check, hand-off reading |
| throughput, 3840-wide four-ring frame | 6.0 cycles per output pixel | 2.844 | engine bench, workload run (run T26) |
| partition outline | rectangle, at most 58,800 um2, aspect 0.667 to 1.5 | 261.080 x 223.570 um (58,370 um2), aspect 1.17 | run P23 |
| top outline, channels | rectangle, at most 539,000 um2, channels at most 12 um | 1098.320 x 487.140 um (535,036 um2), 10 um channels | run T26 |
| utilization, as routed | none | partition 65.2%, top 88.5% (the partitions counted as macros) | runs P23 and T26, sign-off |
| SLVT share of cells, as routed | at most 28% | partition 24.3%, top 6.9% | runs P23 and T26, own check |
| power at the workload | none | partition 154.6 mW (136.1 mW of it in the memories), engine 1,249.8 mW (1,237.0 mW of it in the partitions) | runs P23 and T26, sign-off |
| cells, as routed | about 345,000 | 377,233 (8 x 45,030 + 16,993), taps and fill left out | runs P23 and T26 |
| partition clock tree | at most 0.22 ns at SS, skew at most 60 ps | 0.201 ns (sign-off latency less the 0.365 ns source latency), skew 31.7 ps | run P23, sign-off |
| insertion delay, both levels | at most 0.65 ns | 604.7 ps | runs P23 and T26, clock tree measure |
| skew | 60 ps in a partition, 120 ps overall | 30.6 ps, 56.0 ps | runs P23 and T26, clock tree measure |
| partition clock pins | range at most 0.04 ns, within 0.35 to 0.38 ns | 12.3 ps (366.8 to 379.1 ps) | runs P23 and T26, clock tree measure |
| static IR drop | 3% (2% top, 1% partition) | partition 0.80%; top 1.07% on VDD and 1.33% on VSS by the own check, sum 2.14% at most; the sign-off's IR step reads 6.02% on VDD and 4.76% on VSS (listed, open) | runs P23 and T26 |
| routing | no overflow, no router violation | partition 8 gcell edges over at global route, one track each (open); top none; no router violation at either level, nor in the ECO's routing | runs P23 and T26 |
| DRC and LVS | clean | clean at both levels on what the sign-off reads, a fifth of each die: 125 of 621 windows in the partition, 1,078 of 5,390 in the top (and 1,078 more in a second draw of release 1.0's layout, run T22) | runs P23 and T26, sign-off |
| mutants caught | 85% overall, 70% control | 93.3% / 95% partition, 96.7% / 95% top | sign-off mutants, runs P23 and T26 |
| RTL coverage, engine bench | 90% of lines and branches | 100% / 100%, 6 unreachable points excluded | sign-off coverage, run T26 |
| engine bench, all runs | under 40 s | 39.5 s with CI running beside it on the same machine, 30.7 s in a bench run alone on the idle machine (`signoff run --only bench`, same checkout) (the sign-off's RTL simulation time; 29.0 s in run T25, 21.3 s without the run `copies` in run T24) | sign-off bench, run T26, and a bench run alone on its checkout |
| equivalence, final netlist to RTL | proved | proved at both levels: the top's netlist to `rtl/`, and the base's netlist to its copy with release 1.1's terms, with `scan_en` at 0 | runs P23 and T26, own check and sign-off |
| scan shift, every chain | no wrong bit | 4 partition chains, 12 engine chains (the ECO adds no flip-flop) | runs P23 and T26, own check |

What is closed: timing of both levels at every corner and mode, the engine's
ports against the clock arrival that the integration notes state in the top's
own sign-off, flat and from the hand-off set alike, flat timing of the engine,
the clock tree (insertion, skew, pin window), the outlines, the SLVT share,
crossings, LVS, the sampled DRC, equivalence, scan shift, the four-state
check, coverage, mutants and the throughput goal. Release 1.2 closed the
double send of a configuration copy after a pixel reset, and release 1.3 puts
that change into `rtl/` and its test into `tb/`, so that the released netlist
equals the RTL as committed. What is open is listed under
*Open items* with its best figure and cause.

The partition's picture was drawn from run P19, whose layout runs P20 to P23
repeat byte for byte, and the top's from the ECO of run T25, whose layout run
T26 repeats byte for byte. Besides its 5
changed and 2 new nets, the ECO's final DEF routes every net as release 1.1
does. Short excerpts of the sign-off and release reports are in the run records
*Functional ECO of the top* (releases 1.2 and 1.3) and *Closure sign-off*
(releases 1.0 and 1.1), the port timing in *Top ports in flat timing* and *Top ports from the
hand-off set*, and the figures of each level's last run are in
`runs/signoff.csv`. All figures in this README come from commit a0b6632 and its
runs unless a row names another.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3, and Yosys with SymbiYosys and Yices for the
mutant proofs. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step each
runs, are listed in `tools/README.rst`.

    make test        # CI (scripts/ci.sh)
    make signoff     # the sign-off run (scripts/signoff.sh), outside CI
    make gds views-dof_stripe   # both levels to GDS, with the partition's views; the top as released, the ECO on its base
    make final-dof_engine_base  # the ECO's base alone: release 1.1's top, from rtl/ with eco/base_rtl.patch, into build/dof_engine_base
    make eco-base eco-final eco-diff-dof_engine   # the base is release 1.1's, the released top release 1.2's; the ECO's change list
    make release     # after make signoff, in the same checkout: the release bars of both levels
    make handoff     # after make signoff: the hand-off set of each level, with a manifest
    make handoff-ports-dof_engine   # after make handoff: the top's ports read from its hand-off set alone
    make flat-dof_engine flat-ports-dof_engine clock-tree-dof_engine   # after the sign-off runs
    make flow-ports-dof_engine cell-trace-dof_engine   # after the sign-off runs: the flow's port margins, and the two cells where the timers differ
    make cases       # regenerates tests/cases from the reference model
    make mutant-proofs   # the surviving mutants proved equal at their module's ports, two caught ones refuted

CI runs on every landing and aims at 30 minutes. Its steps run side by side
with fixed core counts, and each leaves a log in `build/ci`. From a clean clone
at the release commit a0b6632 with an empty HOME, `.ci/run` passed all 19 steps
in 20 minutes, most of it in the top's mutants, beside the release's own runs;
its function step ran the engine bench's run `copies` on `rtl/` and `tb/`.
The sign-off's lock comparison printed N/A there, having nothing outside the
clone to compare with. Later commits change run records and documents, and
add the proofs of the surviving mutants with their make target and CI step;
no RTL, bench, constraint or layout file changed. CI on the landing of 32294b1 stopped
after 137 s when the machine's disk was full ("No space left on device" in
the flow and bench steps), before any check had run to its end. With space
freed, `.ci/run` passed all 19 steps in 16.5 minutes in a clean clone of
32294b1 with an empty HOME; the engine bench read 29.6 s there. At f8b4508,
which adds the mutant proofs, it passed all 20 steps in 19 minutes in a clean
clone with an empty HOME: the proofs gave 5 survivors equivalent and both
controls refuted in 161 s, and the engine bench read 26.6 s.

| step | check |
|---|---|
| `model` | unit tests of the reference model |
| `function_<level>` | `signoff run --only lock,design,bench,mutants,coverage`, on `rtl/` and `tb/` |
| `mutant_proofs` | the mutants that survive the benches proved to change no output of their module, and two caught mutants refuted by the same set-up (after `function_dof_engine`) |
| `flow_dof_stripe` | the partition at full size through routing to its final database, GDS and views |
| `flow_dof_engine_base` | the ECO's base: release 1.1's top, from `rtl/` with `eco/base_rtl.patch`, at full size on those views, through routing, the routed timing ECO and its final stage |
| `flow_dof_engine` | the functional ECO on the base's final database, its final stage and GDS (the top as released), and synthesis of `rtl/` |
| `route_<level>` | router violations after detailed routing and the timing ECO (the base) or after the functional ECO (the top), supply connections, and setup and hold of the final database on the flow's own extraction at SS and FF |
| `early_<level>` | `signoff run --early` on the placed DEF |
| `check_<level>` | floorplan and scan targets of the floorplan, placed and final DEFs, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to the RTL: the partition's and the top's to `rtl/`, the base's to its copy with release 1.1's terms |
| `power_sources` | the top's committed supply feed points against its floorplan |
| `eco_base` | the base's RTL copy and final DEF are release 1.1's (`eco/base.sha256`) |
| `eco_final` | the top's final DEF is release 1.2's (`eco/final.sha256`) |

The flow stops on a net that routing leaves open. The route step fails on any
router violation and on negative slack, unless `signoff/pending` has a slack
row of the sign-off for that level. The top's flow needs the partition's final
views, so the partition is built through its final stage, which takes under a
minute more than routing.

`make signoff` rebuilds both levels to GDS, the partition's views before the
top: the base with its routed timing ECO, checked against release 1.1, then
the functional ECO, checked against release 1.2, with its change list. It
then runs the full sign-off of the partition and after it that of the top
(`signoff/dof_engine.toml`), which reads the partition's report, each with
`--record` so that `runs/signoff.csv` gets its figures. The base is not
signed off: its sign-off is release 1.1's. The own checks follow, on the
released layout where they concern the top:

| step | check |
|---|---|
| `scan_<level>` | scan shift through every chain of the final netlist |
| `xcheck_<level>` | no control output unknown after reset |
| `flat_dof_engine` | flat timing of the assembled engine: worst slack by copy and across each boundary; it reports and does not judge |
| `flat_ports_dof_engine` | every port group flat at SS and FF in both modes against the clock arrival that the integration notes state, which the flat session takes from the top's sign-off report (`scripts/check_flat_ports.py`); fails on a miss, on a reference more than 1 ps from that figure, or where the top's own registers measured flat lie more than 1 ps from it |
| `port_terms_dof_engine` | the worst path of each port group, flat and in the top's own timing, term by term, for the run records |
| `clock_tree_dof_engine` | insertion delay and skew of `clk_pix` over both levels |
| `ir_sum_dof_engine` | static drop of the top added to the partitions' own (`scripts/ir_sum.py`) |
| `check_<level>` | floorplan and scan targets, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to the RTL: the partition's and the top's to `rtl/`, the base's (`equiv_dof_engine_base`) to its copy with release 1.1's terms |

Every step runs even after an earlier one has failed, and the run ends with a
summary of the steps, whose logs are in `build/signoff/steps`. Its first step
fails if the checkout holds uncommitted changes. The run fails if a step
fails that `signoff/pending` does not list. The design is signed off when one
such run gives SIGNOFF PASS at both levels and every own check passes.

`make release`, after `make signoff` in the same checkout, runs `signoff run
--release` on each level (logs in `build/release/steps`, reports in
`build/release/LEVEL`). Its first step fails on any change but the figures
that `make signoff` has recorded in `runs/signoff.csv`, or if the partition's
sign-off run did not pass. The top's release run stands in `signoff/pending`
as an own miss (`release_dof_engine`) while its IR step is open.

`build/` holds every result and is not committed. Run records are in `runs/`.
A miss of the sign-off stands in `signoff/pending` under the sign-off's key
(`dof_engine:slack`), and a miss of an own check under its step name, a key
without a colon (`clock_tree_dof_engine`). A listed step that passes fails CI
and the sign-off run until its row is removed.

## Hand-off

The engine is handed to chip integration as these deliverables, each built by
make from committed files:

| deliverable | where |
|---|---|
| the partition's GDS and abstract: LEF, and Liberty at SS, TT and FF, each corner written in a session of its own from constraints without a driving cell | `make views-dof_stripe`, in `build/dof_stripe/views` |
| both versions of the partition constraint set | `constraints/dof_stripe_*.sdc` (version 2) and `constraints/v1/` (version 1, as it was), with each change, its reason and its flat figure in the plan's table of version 2 |
| the top's GDS and abstract, after the ECO | `make gds-dof_engine views-dof_engine`, in `build/dof_engine` |
| the ECO's change list against release 1.1's layout | `make eco-diff-dof_engine`, and the run record *Functional ECO of the top* |
| flat slack per instance before and after the revision, at SS and FF in both modes | `runs/flat-before.csv` (runs P13 and T14) and `runs/flat-after.csv` (runs P19 and T22, with the former port reference), as tables in the run record *Partition budget revision, flat timing* |
| the engine's ports against the stated clock arrival, in the top's own sign-off and flat, and each port group's worst path term by term | the run record *Top ports in flat timing*, with the generated *Port paths term by term* and the paths themselves (`runs/port-paths.txt`) |
| the top's ports read from its hand-off set alone | `make handoff-ports-dof_engine` after `make handoff`, and the generated run record *Top ports from the hand-off set* |

`make handoff`, after `make signoff`, puts for each level the GDS, LEF,
Liberty at three corners, the sign-off's final netlist, the DEF, the sign-off's
SPEF at SS and FF, and the SDC of each mode at SS and at FF (written out on the
final netlist and that corner's parasitics, one corner a session, so that each
port delay holds that corner's number) into `build/handoff/LEVEL`, with a
`MANIFEST.rst` that names each file's content and corner, the commit and the
run (`make handoff RUN_dof_stripe=P23 RUN_dof_engine=T26`). The top's set is
the ECO's: its netlist, DEF, GDS, parasitics and constraints come from run T26,
its LEF is release 1.1's and its Liberty differs only in the area and one
entry of a typical arc (integration notes, section on the ECO). It redoes no stage
whose inputs are unchanged, and nothing it writes is committed. `make
handoff-ports-dof_engine` then times the top's ports at SS and FF in both modes
from the hand-off set alone (its netlist, parasitics and written constraints,
the partition's hand-off Liberty and the kit's cell libraries) and fails unless
every port group equals the top's own timing on the sign-off's database within
0.05 ps; it was seen to fail when FF was timed with the SS constraints. The
sets of releases 1.0, 1.1, 1.2 and 1.3 were built so from runs P20 and T23, P21
and T24, P22 and T25, and P23 and T26; the top in them is not signed off (SIGNOFF OPEN on the
listed IR step). Release 1.3's set equals release 1.2's file for file, but for
the time stamps inside the GDS and SPEF files, the manifests and the logs of
the SDC writing. The
manifests of the release 1.3 set are committed in
`runs/handoff/`. What
integration must provide and may assume is in the integration notes.

## RTL freeze

The RTL was frozen at commit 2b468a6 (the last change wrote the reset
synchronizer's bypass as a sum, after the top's crossing check failed on the
consensus term of the former choice). Line and branch coverage runs in CI
within the sign-off's coverage check, against the 90% bars. A later RTL change
needs a reason from a report, a review or a failing test. Two were made
in `rtl/` after it, and a third, made as the ECO of release 1.2, joined `rtl/` in
release 1.3:

| commit | change | reason |
|---|---|---|
| 72346f0 | the assertions in `row_banks` wait for the first reset, outside synthesis | every engine bench run from a random start failed at the first edge (run record *Engine bench: test mode and resets*); the synthesized netlist is unchanged |
| df134fe, f264414 | a two-entry buffer (`port_fifo`) between the last merge stage and the pixel output port | `pix_out_ready` into the output skid buffer missed setup at SS by 32.9 ps (run T14, run record *Top port timing and the pixel reset*); output latency grows by one cycle, throughput is unchanged |
| a0b6632 | the receiver takes a request only once `alive` has risen, and the register block resends only when no copy is in transfer or held (in release 1.2, commit fac0cae, a patch that make applied to a copy, and the ECO that implements it) | the bench run `copies` failed on release 1.1's RTL with the newest copy applied twice after a pixel reset (run record *Functional ECO of the top*) |

## Open items

- The sign-off's IR step reads the top's drop as 6.02% on VDD and 4.76% on
  VSS against 2% (runs T22 to T26; signoff 1.6d, tried again in releases
  1.1, 1.2 and 1.3, on the ECO's layout in runs T25 and T26, and once more
  after release 1.3, as the IR step alone on run T26's layout, with the same
  figures and a current file equal to T26's byte for byte). It puts each partition's whole current on its
  instance and draws it at the midpoints of the partition's 41 M6 supply pins,
  all in one column at its centre, where the partition's own grid draws it
  along every pin through M5 straps 2.7 um apart. The row `dof_engine:ir` in
  `signoff/pending` says what was seen (run record *Top power grid and static IR drop*), and the
  own checks stand in: `scripts/partition_ir.py` draws each partition's
  current along its pins and reads 1.07% on VDD and 1.33% on VSS, and
  `scripts/ir_sum.py` adds the partition's own 0.80% for 2.14% at most (2.135% in runs T25 and T26)
  against 3%. Until that step is fixed the top can't reach SIGNOFF PASS.
- The partition's global route ends with 8 gcell edges over capacity by one
  track each (runs P19 to P21), in the band above bank 3. Three changes took it from
  990 edges (run P11): the banks numbered in a serpentine with the gaps
  between groups kept free and the placer's route target at 80% (16 edges in
  run P12, 59 with the later netlist and constraints of run P18), M3 straps
  under the M5 straps over the band with fewer M4 pads (11), and the facing
  memories moved together (8). What is left is demand:
  about 19.7 route crossings a gcell row against at most 24 there. Detailed
  routing ends with no violation. The run record *Partition clock tree, routing and GDS* has the
  trials.
- Two cells of the port paths read differently in the flat check's timer (the
  router's) and the sign-off's, traced in the run record *Top ports in flat
  timing*: at `rebuffer1317` the sign-off's timer gives a NAND2's output the
  slower slew of its two inputs and the router's the path's own, so the flat
  setup of `pix_in_ready` reads 3.4 ps better than the sign-off (+39.0 ps
  against +35.6 ps); at `remap3694` slew, load and parasitics are equal, and
  the router's path takes 3.97 ps for an arc whose every table gives 10.6 ps
  or more after derate, which makes flat hold at `pix_out_ready` 6.6 ps more
  pessimistic. The cause inside the router's timer was not found.
- The layout flow times both corners in one session and so keeps a reference
  register for the ports. Against the sign-off it reads the inputs 30 to 42 ps
  worse, so its 10 ps input margins add nothing and cost hold buffers, and it
  reads output hold up to 18.3 ps better (`pix_in_ready`), with no margin
  there (run record *Port margins of the layout flow*). The margins were kept,
  since the layout meets and a change would move it for no gain in the
  contract.
- The partition's own constraints still take a reference register, which the
  sign-off's timer reads at its late or early arrival. Its ports are inside
  the engine and are judged flat, where every boundary meets (run record
  *Partition budget revision, flat timing*).
- The top's release run fails on its IR step alone, which allows no open
  item; it stands in `signoff/pending` as `release_dof_engine`.
- The sign-off's DRC reads a fifth of each die. On the top it passed on the
  1,078 windows of its own draw (run T22) and on 1,078 more of a second draw
  (`--seed 2`, same layout); the two draws read at most 2,156 of the 5,390
  windows, and the others were not read. The releases' runs T23 and T24 drew
  their windows as run T22 did, with the default seed; runs T25 and T26 read
  1,078 windows of the ECO's layout with the default seed as well.
- The bench run `copies` observes copies at the ports alone, which leaves
  three limits. It can't tell a commit in the cycle in which `STATUS[1]` falls
  from one a cycle before, since that cycle holds the write and no read (both
  expect the same outcome). After a reset in a transfer followed by a commit
  in reset, it accepts the first copy and then the second, or the second
  alone, per reset point, since whether the pixel side had acknowledged before
  its reset took effect can't be seen; it requires one point to give both. In
  traffic it tells one copy from more than one, not how many; exact counts
  come from its idle trials. Only its commit one cycle before the fall of
  `STATUS[1]` catches a resend without `!pending`.
- The ECO's change to the top's own timing is the coupling of its new wires:
  `scan_out[11]` lost 1.58 ps of 8,355 ps of setup at SS, and the sign-off's
  worst setup moved by 0.001 ps (run T25 against T24, and run T26 reads as
  T25).
- The engine bench's time is a wall-clock figure and depends on the load of
  the machine: with the run `copies` it read 30.7 s alone, 31.7 s in the
  release run and 39.5 s in run T26, where CI ran beside the sign-off, against
  the bound of 40 s. A sign-off run beside other jobs can come near that
  bound.
- The assertions of `gather_array` and `normalizer` fire from a random start
  before the reset has acted, so the benches turn every assertion off until
  reset. Those of `row_banks` wait for the first reset and hold from a random
  start (run record *Engine bench: test mode and resets*).
- Surviving mutants: in the partition, an inverted clock at one tile's clock
  gate, a reciprocal digit stuck at 0 and a tile load without the segment end;
  at the top, bit 28 of the write-data register inverted at each pixel, which
  is right again when the word is written, and the same tile load. The
  sign-off counts them as survivors, since its own proof does not show them
  equal. Each is proved by `scripts/prove_mutants.py` (`make
  mutant-proofs`, a CI step) to leave the outputs of its module equal in the
  functional mode, after a reset and under every input that the interface
  allows, so no test can tell it apart. The proofs are of the RTL at zero
  delay, and the document *Mutant proofs* gives their model, input rules and
  run times.
- The flow estimates the capacitance of M6 and M7 at the trunk's value, about
  19% light for other nets on those layers before routing. The routed ECO and
  the sign-off time the extracted layout, so only the flow's early repairs see
  it.
