# Khondalite-DOF

Khondalite-DOF is the depth-of-field (bokeh) engine of a cinematic video ISP.
It takes a raster stream of 16-bit linear RGB pixels with a signed circle of
confusion per pixel, gathers each pixel's neighbourhood on up to four rotated
rings, splits the samples into foreground and background by depth, and returns
the blended pixel with its position. It is built on ASAP7 with a 1.5 GHz pixel
clock as two levels: the top `dof_engine` with the shared spine logic, and the
partition `dof_stripe` (21 row-bank SRAMs, one tile SRAM and four gather
lanes), hardened once and placed eight times.

![placed partition](runs/figures/dof_stripe_place.png)

The specification is `doc/plan.rst` (algorithm, micro-architecture,
floorplan, clocking and budgets) with `doc/interface.rst` (ports, registers,
ordering and resets). `doc/integration.rst` states what chip integration must
provide, and `doc/design_review.rst` lists the review findings with the test or
run that covers each. The placed top is in `runs/figures/dof_engine_place.png`.

## Status

The design is not signed off. Both levels are synthesized and placed at full
size with `G = 4`; clock trees, routing, GDS and the full sign-off run have not
been made. The figures below come from the CI flow at commit d208d57 (run P4
and T3 in `runs/`), at SS with ideal clocks and placement parasitics, unless
the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, partition, placed | 0.6667 ns | met, WNS +18.1 ps, hold +25.5 ps | run P4 |
| row-bank read path, partition | 0.6667 ns | met, +38.9 ps | run P4 |
| pixel clock, top, placed | 0.6667 ns | -43.2 ps (pix_in_ready port), -643.8 ps on the rst_pix_n bounds | run T3, open |
| throughput, 3840-wide four-ring frame | 6.0 cycles per output pixel | 2.844 | engine bench, workload run |
| engine cells as placed | about 345,000 | 338,497 (8 x 40,422 + 15,121) | runs P4, T3 |
| partition outline | rectangle, aspect at most 1.5 | 261.08 x 223.46 um, aspect 1.17 | run P4 |
| partition utilization at start | 62% | 62%, 64.4% placed | run P4 |
| top outline, channels | rectangle, channels at most 12 um | 1098.32 x 486.92 um, 10 um channels | run T3 |
| SLVT share | at most 28% per level | 20.4% partition, 9.9% top | runs P4, T3 |
| insertion delay | at most 0.65 ns | not measured; trial trunk 474 to 507 ps to the partition pins | run T2, open |
| skew | 60 ps in a partition, 120 ps overall | not measured | open |
| static IR drop | 3% (2% top, 1% partition) | not measured | open |
| mutants caught | 85% overall, 70% control | 93.3% / 95% partition, 96.7% / 85% top | CI function checks |
| RTL coverage, engine bench | 90% of lines and branches | 100% / 100%, 6 unreachable points excluded | sign-off coverage |
| engine bench, all runs | under 40 s | 34 s in four runs | sign-off bench |
| equivalence, placed netlist to RTL | proved | proved at both levels | CI |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout, simulation and equivalence tools
that the flow calls, with their versions and the step each runs, are listed in
`tools/README.rst`.

    make test        # what CI runs (scripts/ci.sh): model tests, sign-off function
                     # checks with mutants, the flow to placement with its own
                     # checks, early sign-off, equivalence and four-state checks
    make place       # synthesis, floorplan and placement of both levels
    make cases       # regenerates tests/cases from the reference model

`build/` holds every result and is not committed. Run records are in `runs/`,
and open misses in `signoff/pending`.

## Open items

- The top misses setup at placement on the asynchronous bounds from
  `rst_pix_n`: to `pix_out_valid` and `pix_in_ready`, whose reset gating is
  asynchronous and crosses the die, and to the far partitions' reset pins.
  `pix_in_ready` also misses its 0.27 ns output budget by 43 ps.
- The trial clock trunk reaches the partition pins above the 0.40 ns share of
  the insertion limit. The own double-width trunk is not built.
- Clock trees, hold repair, routing, GDS, the partition's routed abstract,
  flat timing of the assembled engine, IR drop and the full sign-off run are
  not made.
- A commit made while the pixel side is in reset is sent twice (at the release
  and again as the resend), so the first frame after a pixel reset waits for a
  drain. This meets the interface document but costs a drain.
- The assertions in `row_banks` fire from a random start state before the
  reset has acted, since they are gated only by the synchronized reset.
- Four mutants of the engine survive its bench, all inside partitions: a
  write-data bit of the row-bank writer, the tile-register load, a ring-count
  load enable of the tile scan and the sequencer's ring count while it stalls
  at the last group of a pixel.
