====
Runs
====

One row a run that reached a stage. Setup and hold are at SS with ideal clocks
and placement parasitics until the clock tree is built. Cell counts leave out
taps and macros. Commits are those of the RTL and flow that the run used.

=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  =============  ====================================
run    level       stage       G         WNS (ps)     TNS (ns)  hold      overflow  DRC    cells   area           note
=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  =============  ====================================
P1     dof_stripe  placement   3         -85.7        -3.36     +14.1     n/a       n/a    47,011  not recorded   first placement, full-parallel
                                                                                                   62% / 64.5%    normalizer
P2     dof_stripe  placement   3         +14.7        0         +24.6     n/a       n/a    36,372  not recorded   colour-serial normalizer, placement
                                                                                                   62.1% / 64.4%  repair with an SLVT cap
P3     dof_stripe  placement   4         0 (met)      0         +23.7     n/a       n/a    41,247  not recorded   trial for the choice of G
P4     dof_stripe  placement   4         +18.1        0         +25.5     n/a       n/a    40,400  58,341 um2     CI flow at commit d208d57, G = 4
                                                                                                   62% / 64.4%    and flop-driven handshakes
P5     dof_stripe  global      4         -194         n/a       n/a       stopped   n/a    n/a     not recorded   LVT tree; congestion in two pin
                   route                                                                                          channels (GRT-0116)
P6     dof_stripe  routed      4         -132         n/a       n/a       122       0      n/a     not recorded   soft blockages in the pin channels;
                                                                                                                  miss on the rst_pix_n bound
P8     dof_stripe  sign-off    4         +28.4        0         -14.7     387       0      n/a     not recorded   SLVT tree; scan input hold and
                                                                                                                  scan_out buffers missed
P9     dof_stripe  sign-off    4         +15.6        0         +10.0     990       0      46,831  not recorded   commit af96bd3; 27 checks passed,
                                                                                                                  record missing
P11    dof_stripe  sign-off    4         +18.3        0         +10.8     990       0      46,848  58,464 um2     commit 6e228f6; buffers at the
                                                                                                                  ports and scan_out pins
P12    dof_stripe  sign-off    4         +32.0        0         +9.9      16        0      45,533  58,464 um2     row banks in a serpentine, clock
                   timing                                                                                         root in the band; 65.5% at GRT
P13    dof_stripe  sign-off    4         +19.4        0         +7.6      n/a       0      n/a     58,464 um2     commit 74906fd, version 1; flat
                   timing                                                                                         "before" table with T14
P15    dof_stripe  sign-off    4         -25.3        -0.03     n/a       n/a       0      n/a     58,464 um2     version 2 at 520 ps inputs; one
                   timing                                                                                         miss at in_data[63]
P16    dof_stripe  sign-off    4         +6.6         0         +9.8      n/a       0      n/a     58,464 um2     version 2, 480 ps inputs; sdc
                   timing                                                                                         check failed (source latency)
P17    dof_stripe  sign-off    4         +6.6         0         +7.0      n/a       0      n/a     58,464 um2     commit 5b5ea2c, version 2
                   timing
P18    dof_stripe  sign-off    4         +28.3        0         +11.0     59        0      44,564  58,370 um2     commit 73e37bc, make signoff;
                                                                                                   65.3%          SIGNOFF PASS; pin channels narrowed
P19    dof_stripe  sign-off    4         +18.9        0         +12.6     8         0      45,030  58,370 um2     commit 64d5dd4, make signoff;
                                                                                                   65.2%          SIGNOFF PASS; M3 straps over the
                                                                                                                  band, memories moved in pairs
P20    dof_stripe  sign-off    4         +18.9        0         +12.6     8         0      45,030  58,370 um2     commit 4d2ae69, release 1.0; the
                                                                                                   65.2%          layout of P19; SIGNOFF PASS, and
                                                                                                                  PASS at the release bars
P21    dof_stripe  sign-off    4         +18.9        0         +12.6     8         0      45,030  58,370 um2     commit 60fedbc, release 1.1; the
                                                                                                   65.2%          layout of P19; SIGNOFF PASS, and
                                                                                                                  PASS at the release bars
P22    dof_stripe  sign-off    4         +18.9        0         +12.6     8         0      45,030  58,370 um2     commit fac0cae, release 1.2; the
                                                                                                   65.2%          layout of P19; SIGNOFF PASS, and
                                                                                                                  PASS at the release bars
P23    dof_stripe  sign-off    4         +18.9        0         +12.6     8         0      45,030  58,370 um2     commit a0b6632, release 1.3; the
                                                                                                   65.2%          layout of P19; SIGNOFF PASS, and
                                                                                                                  PASS at the release bars
T1     dof_engine  placement   3         -728.3       -716.1    -0.5      n/a       n/a    11,366  526,007 um2    unregistered paths through the merge
                                                                                                                  chain and the input ready
T2     dof_engine  trial tree  3         n/a          n/a       n/a       n/a       n/a    n/a     not recorded   trunk to the partition pins, mean
                                                                                                                  arrival 474 to 507 ps
T3     dof_engine  placement   4         -43.2        -2.05     +0.6      n/a       n/a    15,121  534,794 um2    CI flow at commit d208d57, spine
                                                                                                                  registered; -643.8 ps on the
                                                                                                                  rst_pix_n bounds
T4     dof_engine  routed      4         n/a          n/a       n/a       n/a       0      n/a     not recorded   own trunk; 254 DRC markers between
                                                                                                                  the M8 and M9 straps
T5     dof_engine  sign-off    4         -61.0        -2.03     +1.9      1         0      n/a     not recorded   commit af96bd3; own trunk; misses
                                                                                                                  at the input ports
T6     dof_engine  sign-off    4         -46.3        -2.95     +10.7     n/a       0      n/a     not recorded   commit 29860ad; port buffers and
                                                                                                                  routed ECO; slack, electrical and
                                                                                                                  crossings only
T7     dof_engine  sign-off    4         -46.3        -2.95     +10.7     2         0      17,046  535,833 um2    commit 6e228f6; full sign-off;
                                                                                                                  DRC, slack and IR open
T9     dof_engine  sign-off    4         -8.7         n/a       +7.0      4         0      n/a     535,833 um2    spaced trunk of minimum width,
                   timing                                                                                         pins at 357 to 362 ps
T9b    dof_engine  sign-off    4         n/a          n/a       n/a       n/a       1      n/a     535,833 um2    grid of single crossings; drc,
                   drc, ir                                                                                        grid and ir only; V6, M6, M7 gone
T10    dof_engine  sign-off    4         +15.1        0         +4.9      n/a       0      n/a     535,833 um2    reset chain, no hold margins;
                   timing                                                                                         port buffer lost
T11    dof_engine  sign-off    4         +10.6        0         -5.6      n/a       0      n/a     535,833 um2    port buffers kept
                   timing
T12    dof_engine  sign-off    4         +5.8         0         -2.6      n/a       0      n/a     535,833 um2    ECO hold margin 8 ps
                   timing
T13    dof_engine  sign-off    4         +10.5        0         +2.7      n/a       0      n/a     535,833 um2    commit ddf3ed1; port margins in
                   timing                                                                                         the flow
T14    dof_engine  sign-off    4         -32.9        -3.54     +7.3      n/a       0      n/a     535,833 um2    with P13; flat "before" table
                   timing
T15    dof_engine  sign-off    4         +26.7        0         +6.5      n/a       0      n/a     535,833 um2    output port buffer and new grid
                   timing
T17    dof_engine  sign-off    4         -20.7        n/a       +4.9      n/a       n/a    n/a     535,833 um2    partition with version 2; port
                   timing                                                                                         buffer with a count
T18    dof_engine  sign-off    4         -156.2       n/a       +7.0      n/a       n/a    n/a     535,833 um2    flags per entry, both port
                   timing                                                                                         synchronizers moved
T19    dof_engine  sign-off    4         -120.9       n/a       +6.8      n/a       n/a    n/a     535,833 um2    only the output synchronizer moved
                   timing
T20    dof_engine  sign-off    4         +10.6        0         +3.9      n/a       n/a    n/a     535,833 um2    commit 608b95b; output margins in
                   timing                                                                                         the flow
T21    dof_engine  sign-off    4         +10.6        0         +3.9      0         0      17,193  535,036 um2    commit 73e37bc, make signoff;
                                                                                                   88.5%          crossings failed on a stale entry,
                                                                                                                  IR listed
T22    dof_engine  sign-off    4         +11.9        0         +7.1      0         0      16,991  535,036 um2    commit 64d5dd4, make signoff;
                                                                                                   88.5%          SIGNOFF OPEN on the listed IR step
T23    dof_engine  sign-off    4         +11.9        0         +7.1      0         0      16,991  535,036 um2    commit 4d2ae69, release 1.0; the
                                                                                                   88.5%          layout of T22; SIGNOFF OPEN on the
                                                                                                                  listed IR step, and FAIL at the
                                                                                                                  release bars on that step alone
T24    dof_engine  sign-off    4         +11.6        0         +7.1      0         0      16,991  535,036 um2    commit 60fedbc, release 1.1; the
                                                                                                   88.5%          layout of T22; port delays from the
                                                                                                                  stated arrival; SIGNOFF OPEN on the
                                                                                                                  listed IR step, and FAIL at the
                                                                                                                  release bars on that step alone
T25    dof_engine  sign-off    4         +11.6        0         +7.1      0         0      16,993  535,036 um2    commit fac0cae, release 1.2: the
       ECO                                                                                         88.5%          functional ECO on T24's layout (2
                                                                                                                  gates, 7 nets rerouted); SIGNOFF
                                                                                                                  OPEN on the listed IR step, and
                                                                                                                  FAIL at the release bars on that
                                                                                                                  step alone
T26    dof_engine  sign-off    4         +11.6        0         +7.1      0         0      16,993  535,036 um2    commit a0b6632, release 1.3: T25's
                                                                                                   88.5%          layout, built at head from rtl/ by
                                                                                                                  the ECO on its derived base; signed
                                                                                                                  off as dof_engine; SIGNOFF OPEN on
                                                                                                                  the listed IR step, and FAIL at the
                                                                                                                  release bars on that step alone
P24    dof_stripe  routed      4         -0.2         n/a       +4.3      10        0      n/a     261.08 x       0.625 ns, period alone; outline grew
                                                                                                   224.43 um      with the netlist's area (flow
                                                                                                                  reading)
T27    dof_engine  routed      4         -48.0        -0.63     +2.8      2         0      n/a     not recorded   on P24; pixel port paths miss (flow
                                                                                                                  reading)
P25    dof_stripe  routed      4         -5.9         n/a       +2.9      10        0      n/a     58,370 um2     outline held at release 1.3's;
                                                                                                                  inputs miss at 0.48 ns (flow
                                                                                                                  reading)
P26    dof_stripe  sign-off    4         -350.7       n/a       -330.7    8         0      n/a     58,370 um2     version 3; source latency counted
                   timing                                                                                         twice in the port numbers
T28    dof_engine  sign-off    4         -66.2        n/a       +7.5      2         0      n/a     535,036 um2    on P26; pix_out_valid 392 um from
                   timing                                                                                         its pin
P27    dof_stripe  routed      4         +7.2         n/a       +5.0      18        0      n/a     58,370 um2     trial: macros one tree level early,
                                                                                                                  clocked 200 ps later (flow reading)
P28    dof_stripe  sign-off    4         +17.2        0         +8.8      18        0      n/a     58,370 um2     version 3 with the source latency
                   timing                                                                                         taken off; slack and clocks pass
T29    dof_engine  sign-off    4         +25.7        n/a       +2.8      3         0      n/a     535,036 um2    on P28; port logic beside its pins;
                   timing                                                                                         the view's minimum period 628.8 ps
                                                                                                                  misses by 3.8 ps
T30    dof_engine  sign-off    4         +35.8        0         +7.0      2         0      n/a     535,036 um2    views from extracted parasitics;
                   timing                                                                                         arrivals -15.5 and -26.8 ps
T31    dof_engine  sign-off    4         +19.2        0         +7.5      3         0      n/a     535,036 um2    first trim: arrivals +12.7 and -1.5
                   timing                                                                                         ps
P29    dof_stripe  global      4         n/a          n/a       n/a       31        n/a    n/a     58,370 um2     trial: placement route target at 70%
                   route
P30    dof_stripe  sign-off    4         -108.1       n/a       +9.4      12        0      n/a     58,370 um2     version 4; rst_pix_n recovery
                   timing                                                                                         misses, synchronizer 80 um aside
T32    dof_engine  sign-off    4         -21.5        n/a       +4.3      1         0      n/a     535,036 um2    on P30; register block region;
                   timing                                                                                         arrivals within 3.9 ps; pix_in_ready
                                                                                                                  misses
P31    dof_stripe  sign-off    4         +17.5        0         +11.3     35        0      n/a     58,370 um2     version 4, reset synchronizer under
                   timing                                                                                         its pin; slack and clocks pass
T33    dof_engine  sign-off    4         +12.7        0         +5.7      10        0      n/a     535,036 um2    on P31; pix_in_ready gates by the
                   timing                                                                                         pin; arrival +9.5 ps at SS
T34    dof_engine  sign-off    4         +10.6        0         +5.2      not       0      n/a     535,036 um2    trial: clock buffers kept after the
                   timing                                                 recorded                                trim; arrival +12.9 ps
T35    dof_engine  sign-off    4         +6.2         0         +6.3      not       0      n/a     535,036 um2    roots at BUFx16f, RVT trim; clk_fab
                   timing                                                 recorded                                within 2.6 ps, clk_pix +14.5 ps
T36    dof_engine  sign-off    4         +5.1         0         +6.6      not       0      n/a     535,036 um2    trim target from T35's reading;
                   timing                                                 recorded                                clk_pix +3.8 to +5.2 ps
T37    dof_engine  sign-off    4         +15.4        0         +5.5      9         0      n/a     535,036 um2    one buffer at a time by column;
                   timing                                                                                         arrivals within 2.4 ps
P32    dof_stripe  sign-off    4         +17.5        0         +11.3     35        0      47,385  58,370 um2     commit 58ba293, clean clone; layout
                                                                                                                  equal to P31's; SIGNOFF PASS
T38    dof_engine  sign-off    4         +15.4        0         +5.5      9         0      18,119  535,036 um2    commit 58ba293, on P32; layout equal
                                                                                                                  to T37's; SIGNOFF OPEN on ir
P33    dof_stripe  sign-off    4         +17.5        0         +11.3     35        0      47,385  58,370 um2     commit 75aee14, clean clone; figures
                                                                                                                  equal to P32's; SIGNOFF PASS
T39    dof_engine  sign-off    4         +11.7        0         +6.5      5         0      17,445  535,036 um2    commit 75aee14, frame done apart
                                                                                                                  from the parity; SIGNOFF OPEN on ir
P34    dof_stripe  sign-off    4         +17.5        0         +11.3     35        0      47,385  58,370 um2     commit 63a782c, clean clone; layout
                                                                                                                  equal to P33's; release 2.0
T40    dof_engine  sign-off    4         +11.7        0         +6.5      5         0      17,445  535,036 um2    commit 63a782c, on P34; layout equal
                                                                                                                  to T39's; release 2.0
=====  ==========  ==========  ========  ===========  ========  ========  ========  =====  ======  =============  ====================================

Runs P24 to P31 and T27 to T37 build the 1.6 GHz grade at 0.625 ns, and
runs P32 and T38 sign it off (*Closure sign-off of the grade*). Runs P33 and
T39 sign off the top with frame done carried apart from the frame parity
(*Frame done across the resets*), and runs P34 and T40 repeat them from
commit 63a782c for release 2.0 with its release bars and hand-off set
(*Release 2.0*). Their
setup and hold are the sign-off's slack check (``--only slack,clocks``) where
the stage says sign-off timing, and the flow's own reading of its final
database where the note says so; their overflow is that of the last global
route. The records are *Baseline at 0.625 ns* (release 1.3's layouts at the
grade's period), *Closure of the 0.625 ns grade* (P24 to P31 and T27 to T37),
*Outline, pins and clock arrivals held* and *Flat timing of the grade*.

Records: *Partition placement and choice of G* (P1 to P4 and the choice of
``G``), *Partition clock tree, routing and GDS* (P5 to P12), *Top first
placement* (T1 to T3), *Top clock trunk and routing* (T4 to T7), *Clock trunk*
(T9), *Top power grid and static IR drop* (T9b), *Top port timing and the pixel
reset* (T10 to T20), *Closure sign-off* (P18 to P21 and T21 to T24, releases
1.0 and 1.1 included), *Functional ECO of the top* (P22 and T25, release 1.2; P23 and T26, release 1.3), *Flat timing and clock tree* (the engine timed flat, and
its clock tree, on P11 and T7), *Partition budget revision, flat timing* (P13
with T14, and the runs after the revision), *Top ports in flat timing* (P19 to
P21 and T22 to T24), the generated *Port paths term by term* and *Top ports
from the hand-off set* (P34 and T40), the generated *Port margins of the
layout flow* (P21 and T24), *Engine bench: test mode and resets*, *Frame done
across the resets* (P33 and T39), *Release 2.0* (P34 and T40), and the
manifests *Hand-off set of dof_stripe* and *Hand-off set of dof_engine*
(release 2.0, ``runs/handoff``). In T3 the setup column gives the ``clk_pix`` group; the
TNS includes the path-delay bounds. From P8 and T5 on, setup is the
sign-off's worst at SS and hold its worst at FF, overflow is the gcell edges
over capacity at the end of global route, and DRC the router's violations;
the sign-off's own DRC is in the records. Area is the die area, with the
core utilization at the start and after placement below it where the record
gives it. P4, T1 and T3 take their outlines from the placement records, P11
and T7 from the sign-off figures in ``signoff.csv``. P7 (tree trials), P10
(stopped before its sign-off ended), P14 and T16 have no row, and no record
holds their figures.
