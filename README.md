# Khondalite-DOF

Khondalite-DOF is the depth-of-field (bokeh) engine of a cinematic video ISP.
It takes a raster stream of 16-bit linear RGB pixels with a signed circle of
confusion per pixel, gathers each pixel's neighbourhood on up to four rotated
rings, splits the samples into foreground and background by depth, and returns
the blended pixel with its position. It is built on ASAP7 as two levels: the
top `dof_engine` with the shared spine logic, and the partition `dof_stripe`
(21 row-bank SRAMs, one tile SRAM and four gather lanes), hardened once and
placed eight times. Release 2.0 is the 1.6 GHz grade (`clk_pix` at 0.625 ns)
with release 1.3's ports, registers, outlines, pins and port clock arrivals,
and a mended frame-done count; release 1.3 is the 1.5 GHz part.

![routed partition](runs/figures/dof_stripe_final.png)

The specification is in `doc/`: the plan (*Khondalite-DOF plan*: algorithm,
micro-architecture, floorplan, clocking and budgets, and the section *Speed
grade at 0.625 ns*) and the interface document (*Khondalite-DOF interface*:
ports, registers, ordering and resets). The integration notes state what chip
integration must provide, and the design review lists the review findings with
the test or run that covers each. The routed top is in
`runs/figures/dof_engine_final.png`.

## Status: release 2.0, the 1.6 GHz grade

Release 2.0 (commit 63a782c, runs P34 and T40) is the 1.6 GHz grade:
`clk_pix` at 0.625 ns at SS with 5% OCV, every other target as for release
1.3, the benches of release 1.3 byte for byte (`tb/`, `tests/cases/`) with one
new bench, and the same outlines, pins and clock arrivals at the ports.
Release 1.3 (commit a0b6632, runs P23 and T26) is the 1.5 GHz part and is
rebuilt from its commit. The grade was first signed off at commit 58ba293
(runs P32 and T38) with release 1.3's RTL. Commit dbad9c3 then changed the
top's RTL so that a pixel reset no longer loses the count of a frame that has
left the engine (section *RTL freeze*), and the top was laid out and signed
off again at commit 75aee14 (runs P33 and T39). Release 2.0 rebuilt both
levels from a clean clone of commit 63a782c, which changes no build input
after 75aee14, ran their sign-off, release bars and hand-off sets, and gave
the same layouts and figures (run record *Release 2.0*).

After release 2.0, head states the frame-done latency in the interface (six
`clk_fab` cycles, section *Registers*) and widens the extra bench
`tests/frames/` (commits 05326d1 and f2f5434): `clk_fab` phases and reset
edges spread over both cycles, `irq` checked in every cycle, and the output
pixels of every frame compared with the first. The interface's section
*Partition* states that the partition's `status_busy` is 0 outside each
frame's span (commit f509252). No layout input changed. The
top's function checks (`--only lock,design,bench,mutants,coverage`) passed on
head with the same coverage, mutant score and survivors, and the full
sign-off of head was not run (run record *Frame done across the resets*,
section *Extra bench after release 2.0*).

| release | commit | what changed | why | `dof_stripe` | `dof_engine` |
|---|---|---|---|---|---|
| 1.0 | 4d2ae69 | first release: both levels to GDS, full sign-off, flat timing and flat port check, hand-off sets | a build of both levels that rebuilds from one commit, with every check run and every miss listed | SIGNOFF PASS; release bars PASS (run P20) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T23) |
| 1.1 | 60fedbc | the top's port delays are numbers from the ideal edge plus the mean clock arrival of its own registers, in its sign-off, flat timing and the hand-off constraints (one file for each mode and corner); the hand-off set is read back alone | release 1.0's reference register made the top's own outputs 42 ps better, and its inputs 42 ps worse, than the contract at SS, in its sign-off and in the hand-off set | SIGNOFF PASS; release bars PASS (run P21) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T24) |
| 1.2 | fac0cae | a functional ECO on release 1.1's routed top: two gates and five reconnected nets, so that after a pixel reset the pixel side receives the last committed copy once; the partition is unchanged | a commit made while the pixel side was in reset was sent twice, and the first frame after the reset waited for a drain; the new bench run `copies` failed on release 1.1's RTL | SIGNOFF PASS; release bars PASS (run P22) | the ECO (`dof_engine_eco`): SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T25) |
| 1.3 | a0b6632 | the revised RTL and testbench in `rtl/` and `tb/`; the ECO's base derived from release 1.1 by a committed reverse change; the released top signed off as `dof_engine`; no cell or wire changed (both final DEFs are release 1.2's byte for byte) | release 1.2's netlist and GDS equalled the RTL only with a patch applied in `build/`, `rtl/` still sent the copy twice, and the released top was signed off under another name than the top's limits | SIGNOFF PASS; release bars PASS (run P23) | SIGNOFF OPEN on ir; release bars FAIL on ir alone (run T26) |
| 2.0 candidate (not declared) | 58ba293 | the 1.6 GHz grade: `clk_pix` at 0.625 ns at both levels, built from `rtl/` directly, partition constraints versions 3 and 4, port logic beside the pins, the arrival trim | the faster grade of the same block, dropping into release 1.3's place | SIGNOFF PASS (run P32); release bars not completed (full disk) | SIGNOFF OPEN on ir alone (run T38); release bars not completed |
| 2.0 | 63a782c | the candidate above, with frame done carried to the register block apart from the frame parity, in registers that the pixel reset does not clear; the top laid out again; the route step read one corner a session; listed rows that excuse only their own figure; hand-off sets | a pixel reset within 10 to 20 or more `clk_pix` cycles of a frame's last output pixel lost its `FRAMES` count and interrupt; the new bench failed on the RTL before | SIGNOFF PASS; release bars PASS (run P34, layout and figures equal to run P33's at commit 75aee14) | SIGNOFF OPEN on ir alone; release bars FAIL on ir alone (run T40, layout and figures equal to run T39's) |

At head the top is built from `rtl/` directly: what served only release 1.3's
build (the ECO's base, its reverse change and checksums, and the ECO script)
has left head, and release 1.3 is rebuilt from its commit. The grade itself
changed no RTL. Its baseline, release 1.3's layouts timed at 0.625 ns, missed by
22.8 ps in the partition and 30.1 ps at the top's pixel ports (run record
*Baseline at 0.625 ns*), and each group closed at its cause (plan, section
*Speed grade at 0.625 ns*; run record *Closure of the 0.625 ns grade*):

- the partition's port budgets as numbers from its mean clock arrival, with
  the source latency taken off, revised once from flat timing (versions 3 and
  4, `constraints/v3/` and `constraints/`);
- the partition's reset synchronizer fixed under its pin, and its timing
  views written from its extracted parasitics;
- the top's pixel port synchronizers fixed beside their pins, the output FIFO
  and the register block in regions at the ends of the spine;
- a trim after the tree that holds the top's mean clock arrivals, which the
  neighbours clock at, within 2.4 ps of release 1.3's at SS, TT and FF;
- the flow's estimates corrected: M6 and M7 at the sign-off's capacitance for
  wires among neighbours, and the flow's pixel port margins set from its own
  reading of release 1.1 against the sign-off's.

The read path keeps its two-cycle read; the one trial of an early macro clock
clocked the macros later, not earlier (plan, section *Read path* of the
grade). The revised plan was reviewed, and the findings with their fixes and
runs are in the design review's tables *Plan of the 1.6 GHz grade* and
*Revised plan for the grade*.

One `make signoff` from a clean checkout at commit 58ba293 rebuilt both levels to GDS, ran the full sign-off of the partition and of the top with `--record` (runs P32 and T38) and every own check: all 21 steps passed with no listed miss. The final DEFs equal those of runs P31 and T37 byte for byte. `make release` and `make handoff` then stopped when the machine's disk filled, before their results were written (run record *Closure sign-off of the grade*).

One `make signoff` from a clean checkout at commit 75aee14, with the new top
RTL, rebuilt both levels again and ran both sign-offs (runs P33 and T39) and
every own check: all 21 steps passed with no listed miss. The partition's
inputs are unchanged, and run P33 gives run P32's figures. `make release` then
ran in the same checkout. Its own judgement of each run's report counted the
checks that read n/a as not passed, so both of its steps failed at that
commit (run record *Frame done across the resets*).

Release 2.0 is one clean clone of commit 63a782c with an empty build folder,
in which `make signoff`, `make release`, `make handoff RUN_dof_stripe=P34
RUN_dof_engine=T40` and `make handoff-ports-dof_engine` ran one after the
other (run record *Release 2.0*). All 21 sign-off steps passed with no listed
miss, both final DEFs equal those of runs P33 and T39 byte for byte, and every
recorded figure is theirs. The release run passed its checkout step and the
partition, and counted the top as the listed miss on ir alone. The top's ports
read from its hand-off set alone equal its own timing in every group.

| level | sign-off (`make signoff`) | release bars (`make release`) |
|---|---|---|
| `dof_stripe` | SIGNOFF PASS, 27 checks passed (run P34) | SIGNOFF PASS, 28 checks passed |
| `dof_engine` | SIGNOFF OPEN, 27 checks passed, open: ir (run T40) | SIGNOFF FAIL, 28 checks passed, failed: ir (listed miss `release_dof_engine`) |

The top passes every check but the static IR drop, which stands in
`signoff/pending` as a fault of the sign-off's IR step (a hardened partition's
current is drawn in one column of its supply pins), so its run ends SIGNOFF
OPEN and its release bars, which allow nothing open, fail on that step alone.
The project's own drop check, which draws each partition's current along its
pins, stands in for that step and passes at the sign-off's power and with the
macros' power scaled by 1.6/1.5. The figures below come from runs P34 and T40
at commit 63a782c, which repeat runs P33 and T39 at commit 75aee14, unless a
row names another. The synthesis, layout and
simulation tools behind the flow are listed in `tools/`.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, partition, routed | 0.625 ns (the grade; 0.6667 ns is the longest that the constraints may state) | met: setup +17.5 ps at SS, hold +11.3 ps at FF; SIGNOFF PASS | run P34, sign-off |
| pixel clock, top, routed | 0.625 ns | met: setup +11.7 ps at SS, hold +6.5 ps at FF | run T40, sign-off |
| pixel clock, engine flat | 0.625 ns | met at SS and FF in both modes by every copy (+21.4 ps setup, on `rst_pix_n` to `u_stripe7`'s synchronizer, +11.3 ps hold), every boundary and the top's own logic (+12.8 ps setup at SS, +6.5 ps hold at FF) | runs P34 and T40, flat timing |
| engine ports against the clock arrival that the integration notes state | every port group met at SS and FF in both modes, in the top's own sign-off, flat, and from the hand-off set | met flat and in the top's own sign-off: least setup +12.8 ps (`pix_out`, SS), least hold +18.9 ps (AHB-Lite inputs, FF); read from the hand-off set alone, every group equals the top's own timing (largest difference 0.00 ps) | runs P34 and T40: sign-off, flat port check, hand-off port check |
| mean clock arrival of the top's registers | within 5 ps of release 1.3's (integration notes) | `clk_pix` -2.8, -0.1, +2.0 ps and `clk_fab` +0.7, +0.9, +1.3 ps at SS, TT, FF | run T40, own check (`make arrivals-dof_engine`) |
| outline and pins | release 1.3's at both levels | held: 261.080 x 223.570 um with 159 pins, 1098.320 x 487.140 um with 257 pins | runs P34 and T40, own check (`make pins-LEVEL`) |
| throughput, 3840-wide four-ring frame | 6.0 cycles per output pixel | 2.844 | engine bench, workload run (run T40) |
| partition outline | rectangle, at most 58,800 um2, aspect 0.667 to 1.5 | 261.080 x 223.570 um (58,370 um2), aspect 1.17 | run P34 |
| top outline, channels | rectangle, at most 539,000 um2, channels at most 12 um | 1098.320 x 487.140 um (535,036 um2), 10 um channels | run T40 |
| utilization, as routed | none | partition 65.5%, top 88.5% (the partitions counted as macros) | runs P34 and T40, sign-off |
| SLVT share of cells, as routed | at most 28% | partition 23.4%, top 13.5% | runs P34 and T40, own check |
| power at the workload | none | partition 161.1 mW (141.8 mW of it in the memories), engine 1,302.9 mW (1,289.0 mW of it in the partitions) | runs P34 and T40, sign-off |
| cells, as routed | about 345,000 | 396,525 (8 x 47,385 + 17,445), taps and fill left out | runs P34 and T40 |
| partition clock tree | at most 0.22 ns at SS, skew at most 60 ps | 0.207 ns (sign-off latency less the 0.365 ns source latency), skew 26.6 ps | run P34, sign-off |
| insertion delay, both levels | at most 0.65 ns | 614.0 ps | runs P34 and T40, clock tree measure |
| skew | 60 ps in a partition, 120 ps overall | 30.3 ps, 57.1 ps | runs P34 and T40, clock tree measure |
| partition clock pins | range at most 0.04 ns, within 0.35 to 0.38 ns | 8.3 ps (370.6 to 379.0 ps) | runs P34 and T40, clock tree measure |
| static IR drop | 3% (2% top, 1% partition) | partition 0.78%; top 1.208% on VDD and 1.389% on VSS by the own check (1.229% and 1.470% with the macros' power x 1.6/1.5), sum 2.099% at most (2.222% scaled); the sign-off's IR step reads 6.27% and 4.96% (listed, open) | runs P34 and T40 |
| routing | no overflow, no router violation | partition 35 gcell edges over at global route, top 5 (open); no router violation at either level | runs P34 and T40 |
| DRC and LVS | clean | clean at both levels on what the sign-off reads: 125 of 621 windows in the partition, 1,078 of 5,390 in the top | runs P34 and T40, sign-off |
| mutants caught | 85% overall, 70% control | 93.3% / 95% partition, 96.7% / 95% top | sign-off mutants, runs P34 and T40 |
| RTL coverage, engine bench | 90% of lines and branches | 100% / 100% | sign-off coverage, run T40 |
| engine bench, all runs | under 40 s | 28.2 s (37.5 s in run T39, 25.1 s in run T38) | sign-off bench, run T40 |
| equivalence, final netlist to RTL | proved | proved at both levels, with `scan_en` at 0 | runs P34 and T40, own check and sign-off |
| scan shift, every chain | no wrong bit | 4 partition chains (8,699 flops), 12 engine chains (73,387 flops) | runs P34 and T40, own check |

What is closed: timing of both levels at every corner and mode at 0.625 ns,
the engine's ports against the clock arrival that the integration notes
state, the mean clock arrivals that the neighbours clock at, the outlines and
pins of release 1.3, flat timing of the engine, the clock tree (insertion,
skew, pin window), the SLVT share, crossings, LVS, the sampled DRC,
equivalence, scan shift, the four-state check, coverage, mutants, the
throughput goal, and the frame-done count around both resets. What is open is listed under *Open items* with its best
figure and cause.

The top's layout picture is drawn from run T39, whose layout run T40 repeats,
and the partition's from run P32, whose layout runs P33 and P34 repeat. Short
excerpts of the sign-off and release reports are in the run records *Closure
sign-off of the grade*, *Frame done across the resets* and *Release 2.0*, and
the figures of each level's last run are in `runs/signoff.csv`. All figures in
this README come from commit 63a782c and its runs P34 and T40 unless a row
names another.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout, Verilator, Python 3, and Yosys with SymbiYosys and Yices for the
mutant proofs. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step each
runs, are listed in `tools/README.rst`.

    make test        # CI (scripts/ci.sh)
    make signoff     # the sign-off run (scripts/signoff.sh), outside CI
    make gds views-dof_stripe   # both levels to GDS, with the partition's views
    make pins-dof_stripe pins-dof_engine   # each final DEF against release 1.3's outline and pins
    make read-path-dof_stripe   # the row-bank read path at placement and after the tree
    make release     # after make signoff, in the same checkout: the release bars of both levels
    make handoff     # after make signoff: the hand-off set of each level, with a manifest
    make handoff-ports-dof_engine   # after make handoff: the top's ports read from its hand-off set alone
    make flat-dof_engine flat-ports-dof_engine clock-tree-dof_engine   # after the sign-off runs
    make arrivals-dof_engine port-budgets-dof_stripe   # after the sign-off runs: the clock arrivals against the integration notes, the partition's own port slack
    make flow-ports-dof_engine cell-trace-dof_engine   # after the sign-off runs: the flow's port margins, and the two cells where the timers differ
    make cases       # regenerates tests/cases from the reference model
    make mutant-proofs   # the surviving mutants proved equal at their module's ports, two caught ones refuted

CI runs on every landing and aims at 30 minutes. Its steps run side by side
with fixed core counts, and each leaves a log in `build/ci`. Its flows run at
the sign-off's 8 threads, so that CI builds the signed-off layouts. On a clean
clone of commit fb77d99 with an empty HOME, `.ci/run` passed all 17 steps with
no listed miss in 25 minutes, 22 of them in the top's function check, whose
mutants run the extra bench too. The route steps read +18.0 ps setup and
+6.3 ps hold at the top and +22.8 and +12.0 ps in the partition.

| step | check |
|---|---|
| `model` | unit tests of the reference model |
| `function_<level>` | `signoff run --only lock,design,bench,mutants,coverage`, on `rtl/` and `tb/`, and for the top also the extra bench `tests/frames/` (frame done around both resets), which counts for coverage and mutants |
| `mutant_proofs` | the mutants that survive the benches proved to change no output of their module, and two caught mutants refuted by the same set-up (after `function_dof_engine`) |
| `flow_dof_stripe` | the partition at full size through routing to its final database, GDS and views |
| `flow_dof_engine` | the top at full size on those views, through routing, the routed timing ECO, its final stage and GDS |
| `route_<level>` | router violations after detailed routing and the top's timing ECO, supply connections, and setup and hold of the final database on the flow's own extraction at SS and FF, one corner a session |
| `early_<level>` | `signoff run --early` on the placed DEF |
| `check_<level>` | floorplan and scan targets of the floorplan, placed and final DEFs, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to `rtl/` |
| `pins_<level>` | the final DEF's outline and pins against release 1.3's tables (`scripts/pin_table.py`) |
| `power_sources` | the top's committed supply feed points against its floorplan |

The flow stops on a net that routing leaves open. The route step fails on any
router or ECO violation, on a supply not reported as connected, and on any
negative slack, unless `signoff/pending` lists that slack under the step's
name as `setup|hold SLACK ps at ENDPOINT` and it is the only violation. The top's flow needs the partition's final
views, so the partition is built through its final stage, which takes under a
minute more than routing.

`make signoff` rebuilds both levels to GDS, the partition's views before the
top, and runs the full sign-off of the partition and after it that of the top,
which reads the partition's report, each with `--record` so that
`runs/signoff.csv` gets its figures. The own checks follow:

| step | check |
|---|---|
| `scan_<level>` | scan shift through every chain of the final netlist |
| `xcheck_<level>` | no control output unknown after reset |
| `flat_dof_engine` | flat timing of the assembled engine: worst slack by copy and across each boundary; it reports and does not judge |
| `flat_ports_dof_engine` | every port group flat at SS and FF in both modes against the clock arrival that the integration notes state, which the flat session takes from the top's sign-off report (`scripts/check_flat_ports.py`); fails on a miss, on a reference more than 1 ps from that figure, or where the top's own registers measured flat lie more than 1 ps from it |
| `port_terms_dof_engine` | the worst path of each port group, flat and in the top's own timing, term by term, for the run records |
| `clock_tree_dof_engine` | insertion delay and skew of `clk_pix` over both levels |
| `ir_sum_dof_engine` | static drop of the top added to the partitions' own (`scripts/partition_ir.py`, `scripts/ir_sum.py`), at the sign-off's power and with the macros' power scaled by 1.6/1.5 |
| `arrivals_dof_engine` | the top's mean clock arrivals at SS, TT and FF within 5 ps of the integration notes' table (`scripts/check_arrivals.py`) |
| `pins_<level>` | the final DEF's outline and pins against release 1.3's tables |
| `check_<level>` | floorplan and scan targets, and the SLVT share |
| `equiv_<level>` | the final netlist proved equal to `rtl/` |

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
as an own miss (`release_dof_engine`) while its IR step is open, and counts as
that miss only when ir is the one check that it does not pass
(`scripts/release_items.py`).

`build/` holds every result and is not committed. Run records are in `runs/`.
A miss of the sign-off stands in `signoff/pending` under the sign-off's key
(`dof_engine:slack`), and a miss of an own check under its step name, a key
without a colon (`clock_tree_dof_engine`). A listed step counts as a miss only
when its own check prints `ONLY LISTED`, having found nothing else wrong, and a
listed step that passes fails CI and the sign-off run until its row is
removed.

## Hand-off

The engine is handed to chip integration as these deliverables, each built by
make from committed files:

| deliverable | where |
|---|---|
| the partition's GDS and abstract: LEF, and Liberty at SS, TT and FF, each corner written in a session of its own from constraints without a driving cell | `make views-dof_stripe`, in `build/dof_stripe/views` |
| the partition constraint set in each version | `constraints/dof_stripe_*.sdc` (version 4, the grade's), `constraints/v3/` (the grade's first), `constraints/v2/` (release 1.3's) and `constraints/v1/`, with each change, its reason and its flat figure in the plan's tables of versions 2, 3 and 4 |
| the top's GDS and abstract | `make gds-dof_engine views-dof_engine`, in `build/dof_engine` |
| flat slack per instance before and after the revision, at SS and FF in both modes | the grade: `runs/grade-flat-before.csv` (version 3, runs P28 and T30) and `runs/grade-flat-after.csv` (version 4, the release runs), as tables in the run record *Flat timing of the grade*; release 1.0: `runs/flat-before.csv` and `runs/flat-after.csv` in *Partition budget revision, flat timing* |
| the engine's ports against the stated clock arrival, in the top's own sign-off and flat, and each port group's worst path term by term | the run record *Top ports in flat timing*, with the generated *Port paths term by term* and the paths themselves (`runs/port-paths.txt`) |
| the top's ports read from its hand-off set alone | `make handoff-ports-dof_engine` after `make handoff`, and the generated run record *Top ports from the hand-off set* |

`make handoff`, after `make signoff`, puts for each level the GDS, LEF,
Liberty at three corners, the sign-off's final netlist, the DEF, the sign-off's
SPEF at SS and FF, and the SDC of each mode at SS and at FF (written out on the
final netlist and that corner's parasitics, one corner a session, so that each
port delay holds that corner's number) into `build/handoff/LEVEL`, with a
`MANIFEST.rst` that names each file's content and corner, the commit and the
run (`make handoff RUN_dof_stripe=P34 RUN_dof_engine=T40`). It redoes no stage
whose inputs are unchanged, and nothing it writes is committed. `make
handoff-ports-dof_engine` then times the top's ports at SS and FF in both modes
from the hand-off set alone (its netlist, parasitics and written constraints,
the partition's hand-off Liberty and the kit's cell libraries) and fails unless
every port group equals the top's own timing on the sign-off's database within
0.05 ps; it was seen to fail when FF was timed with the SS constraints. The
sets of releases 1.0, 1.1, 1.2 and 1.3 were built so from runs P20 and T23, P21
and T24, P22 and T25, and P23 and T26, in which the top was built as release
1.1's layout with a functional ECO (integration notes, section on the ECO).
The grade's set was started from runs P32 and T38 and stopped on a full disk.
Release 2.0's set was built from runs P34 and T40 at commit 63a782c, and its
ports read from it alone equal the top's own timing in every group at SS and
FF in both modes (largest difference 0.00 ps); its manifests are in
`runs/handoff` and the port reading in the generated run record *Top ports
from the hand-off set*. What integration must provide and may assume is in the
integration notes.

## RTL freeze

The RTL was frozen at commit 2b468a6 (the last change wrote the reset
synchronizer's bypass as a sum, after the top's crossing check failed on the
consensus term of the former choice). Line and branch coverage runs in CI
within the sign-off's coverage check, against the 90% bars. A later RTL change
needs a reason from a report, a review or a failing test. Two were made
in `rtl/` after it, and a third, made as the ECO of release 1.2, joined `rtl/` in
release 1.3. The 1.6 GHz grade changed no RTL: its baseline groups closed by
placement, clocking and constraints (plan, section *Speed grade at 0.625 ns*),
and the benches are those of release 1.3 byte for byte. A fourth change, to
the top's frame-done path, came after the grade, with a new bench in a file of
its own.

| commit | change | reason |
|---|---|---|
| 72346f0 | the assertions in `row_banks` wait for the first reset, outside synthesis | every engine bench run from a random start failed at the first edge (run record *Engine bench: test mode and resets*); the synthesized netlist is unchanged |
| df134fe, f264414 | a two-entry buffer (`port_fifo`) between the last merge stage and the pixel output port | `pix_out_ready` into the output skid buffer missed setup at SS by 32.9 ps (run T14, run record *Top port timing and the pixel reset*); output latency grows by one cycle, throughput is unchanged |
| a0b6632 | the receiver takes a request only once `alive` has risen, and the register block resends only when no copy is in transfer or held (in release 1.2, commit fac0cae, a patch that make applied to a copy, and the ECO that implements it) | the bench run `copies` failed on release 1.1's RTL with the newest copy applied twice after a pixel reset (run record *Functional ECO of the top*) |
| dbad9c3 | frame done reaches the register block as a pulse through one register per column and a toggle at the left edge, none cleared by the pixel reset; the fabric reset clears the toggle by a request and acknowledge of its own, and the register block no longer masks frame events with the reset status | a pixel reset within about 10 `clk_pix` cycles of a frame's last output pixel at 400 MHz `clk_fab`, and 20 or more at 100 MHz, lost that frame's `FRAMES` count and interrupt, since the column resets cleared the frame parity that carried it and the register block dropped a toggle that arrived behind the reset status; the extra bench `tests/frames/` failed on the RTL before (run record *Frame done across the resets*) |

## Open items

- The sign-off's IR step reads the top's drop as 6.27% on VDD and 4.96%
  on VSS against 2% in runs T38 to T40 (signoff 1.6d), and again when run
  alone on run T39's database in this version, as it read 6.02% and
  4.76% in runs T22 to T26. It puts each partition's whole current on its instance and
  draws it at the midpoints of the partition's 41 M6 supply pins, all in one
  column at its centre, where the partition's own grid draws it along every
  pin through M5 straps 2.7 um apart. The row `dof_engine:ir` in
  `signoff/pending` says what was seen (run record *Top power grid and static
  IR drop*), and the own checks stand in: `scripts/partition_ir.py` draws each
  partition's current along its pins and `scripts/ir_sum.py` adds the
  partition's own drop, at the sign-off's power (1.389% at the top, 2.099% summed) and with the macros'
  power scaled by 1.6/1.5 (1.470% and 2.222%), against 2% and 3%. Until that step
  is fixed the top can't reach SIGNOFF PASS, and its release run fails on it
  alone (`release_dof_engine`).
- Global routing ends over capacity on 35 gcell edges of the
  partition and 5 of the top (runs P33 and T39, repeated by P34 and T40), where release 1.3 had 8 and
  none. Detailed routing ends with no violation at
  either level. The partition's overflow moved between 8 and 35 edges over the
  grade's runs with no change of its floorplan, and one trial (the placer's
  route target at 70%, run P29) made it worse; no change that removes it was
  found (run record *Closure of the 0.625 ns grade*).
- The arrival trim's target for `clk_pix` rests on the sign-off's reading of
  one layout of this partition (run T35): the flow reads the mean before
  routing 44 to 63 ps above the sign-off, by a figure that follows the tree
  that the tree builder grows. A partition rebuilt to another tree needs the
  offset read again from one sign-off of the top. The partition clock pins end
  1.0 ps inside the top of their 0.35 to 0.38 ns window (379.0 ps, run T39).
- The layout flow's repairs still time both corners in one session with a
  reference register for the ports. Their pixel port margins take off the
  flow's reading of release 1.1 against the sign-off (run record *Port margins
  of the layout flow*); the repairs' reading of the grade's layouts against the
  sign-off was not taken. The route step reads the final database one corner a
  session with the numbers: +18.0 ps setup and +6.3 ps hold at the top, against
  the sign-off's +11.7 and +6.5 ps (run T39), and +22.8 and +12.0 ps in the
  partition, against +17.5 and +11.3 ps. Read with both corners in one session,
  the same top gives -5.1 and -2.1 ps at `u_order.stripe_end`.
- Two cells of the port paths read differently in the flat check's timer (the
  router's) and the sign-off's, traced on release 1.1 in the run record *Top
  ports in flat timing*: at a NAND2 the sign-off's timer takes the slower slew
  of its two inputs, and at an OAI221 the router's path took 3.97 ps for an arc
  whose tables give 10.6 ps or more. The cause inside the router's timer was
  not found, and the trace was not repeated on the grade's layout.
- The sign-off's DRC reads a fifth of each die: 125 of 621 windows in the partition and 1,078 of 5,390 in the top (runs P34 and T40, as P33 and T39); the other
  windows were not read.
- The read path keeps the macros clocked about 15 ps after the registers that
  capture their data; the one trial to clock them early clocked them later,
  and a branch of the tree of their own was not tried.
- The engine bench's time is a wall-clock figure and depends on the load of
  the machine: 28.2 s in run T40, 37.5 s in run T39 and 25.1 s in run T38,
  against the bound of 40 s.
- The extra bench `tests/frames/` takes 9.7 to 11.4 s a run in the sign-off's
  simulator, twice what was aimed at, since each of its 21 spacings needs a
  whole frame from an empty engine. Its pixel check compares every frame with
  the first, which carries the same input, so an error that repeats in every
  frame is not seen, and with `RINGS` 0 the blur arithmetic is barely used
  there. A false `irq` at a pixel reset is seen only by its last run. Its
  seeds are fixed, so each run covers the same phases every time. At 400 MHz
  the event reaches `irq` five `clk_fab` edges after the frame's last pixel,
  one cycle inside the six that the interface states. Run alone in the
  simulator, a failing run exits with status 0; the sign-off judges its
  printed lines.
- A frame that completes while `rst_fab_n` is low, or within four `clk_fab`
  cycles after it rises, may or may not be counted (interface, *Resets*; the
  latest uncounted completion seen was 2.25 cycles after the release), and
  after a fabric reset `FRAMES` counts only once `clk_pix` runs.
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
