=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case, and the plan was changed. A second set of cases was
raised later against the plan and the requirements. Every row names the test
or run that covers it. A run that has not been made yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Centre row 0 at four rings and ``G = 3``: row offsets -8 to 0 clamp
       to row 0, so a group with distinct offsets sends two addresses to one
       single-port bank in one cycle. Affects the first and last eight rows
       of every frame and every row of a 16-row frame.
     - high
     - The issue stage compares the clamped bank numbers of a group and
       issues a colliding group over several cycles.
     - ``dof_engine_tb +test=scenes`` (stripes 4, 5 and 7 at four rings in a
       16-row frame) and ``dof_stripe_tb +test=edges`` (16-row and 24-row
       frames at four rings), compared with the model; the assertion in
       ``row_banks`` that no bank receives two addresses in one cycle.
   * - 2
     - Coverage ``Fw / (Fw + Bw)`` reduces the blend to the plain weighted
       mean, so the foreground and background split changes no pixel.
     - high
     - Coverage is taken over the full kernel weight and capped at 1; the
       centre always enters the background at full weight. The second review
       (case 2 below) moved the kernel weight to each sample's own ring
       count.
     - Model test ``test_design_review_case`` (coverage 0.498 beside a
       half-plane with a CoC of 8 pixels, against the plain weighted mean);
       ``dof_engine_tb +test=scenes`` (stripes 0 to 2 see the image of the
       coverage case) and ``dof_stripe_tb +test=coverage``.
   * - 3
     - Width, height and enable written in consecutive cycles cross as
       separate transfers, and two input frames become one; back-to-back
       frames take the next frame's ring limit in their last rows.
     - high
     - All fields are staged and sent as one copy on a commit write. The
       pixel side applies a copy only when the engine is idle between frames.
     - ``dof_engine_tb +test=scenes``: a configuration written during a frame
       and committed; the frame completes with the old size and the next uses
       the new one, with every output position checked.
   * - 4
     - A pixel reset alone clears the pixel-side configuration and nothing
       resends it; a reset leaves a frame-done toggle reference stale and
       irq rises for a dropped frame.
     - high
     - The fabric side resends the last committed copy when the pixel side
       leaves reset, and each toggle receiver reloads its reference.
     - ``dof_engine_tb +test=resets``: each reset alone in mid-traffic,
       checking the applied configuration, ``FRAMES`` and irq.
   * - 5
     - ``rst_fab_n`` through a reset synchronizer holds the AHB slave in reset
       for two cycles after HRESETn rises, and a write in the first cycle is
       lost.
     - high
     - ``rst_fab_n`` is used directly as a synchronous reset.
     - ``dof_engine_tb +test=resets`` (a register write and read-back in the
       first cycle after ``rst_fab_n`` rises, and a pixel offered from the
       moment ``rst_pix_n`` rises).
   * - 6
     - The far partition clock pin is about 1.2 mm from the corner; a
       repeated M7 wire at 0.37 ps/um takes 0.45 ns, which with 0.27 ns in
       the partition misses the 0.65 ns insertion limit.
     - high
     - A double-width trunk on M6 and M7, shared as at most 0.40 ns to the
       partition pin and 0.22 ns inside the partition.
     - ``make clock-tree-dof_engine`` on the routed engine: runs P11 and T7
       missed the limit (pins at 448 to 488 ps, latest register at
       712.5 ps). With the spaced trunk of minimum width and the partition's
       own root in the band, runs P19 and T22 reach the pins at 366.8 to
       379.1 ps and the latest register at 604.7 ps (met).
   * - 7
     - At 1.6 W/mm2 with one source point a bump, the top drops 2.7% against
       its 2% share.
     - medium
     - Each bump feeds the M9 straps under its 16 um pad at several points.
     - The sign-off's IR drop check at both levels with the bump sources:
       the partition drops 0.80% (run P19). On the top the sign-off's step
       draws each partition's current in one column of its pins and reads
       6.02% (run T22, listed as a fault of that step). The own check, with
       the current along the pins, reads 1.07% on VDD and 1.33% on VSS, and
       the sum with the partition's own drop is 2.14% at most (run T22).
   * - 8
     - A pin latency range of 0.06 ns and 0.06 ns of skew inside a partition
       use the whole 0.12 ns skew limit, and an abstract's latency was seen
       40 ps off the routed block.
     - medium
     - The range at the partition clock pin is at most 0.04 ns.
     - ``make clock-tree-dof_engine`` (runs P19 and T22): 12.3 ps range at
       the partition pins, 30.6 ps inside each copy and 56.0 ps across the
       engine.
   * - 9
     - ``G`` chosen from the synthesis count leaves out scan, the clock tree,
       repair and hold buffers.
     - medium
     - ``G`` is set from the count as placed; the write data to the 21 macros
       is delayed once at its driver.
     - Runs P2 and P3 in the run records: cell counts at synthesis and first
       placement for ``G = 3`` and ``G = 4``.
   * - 10
     - Tiles are 4 rows tall and four rings reach 8 rows, so an object in
       tile row ``t - 2`` gives tile row ``t`` no rings and the blur stops in a
       hard line.
     - medium
     - Ring count from tile rows ``t - 2`` to ``t + 2`` and one tile column
       either side; a centre row waits for row ``c + 11``.
     - Model self-check (every pixel at the ring limit and at the tile ring
       count agree); ``dof_engine_tb +test=scenes`` (stripe 6 has an object
       in tile row 0 and no CoC in tile rows 1 and 2).
   * - 11
     - Back-to-back frames with uneven stripe load: stripe 0 starts frame
       ``f + 1`` while stripe 7 still has frame ``f``, and a DMA that changes
       buffer at frame done writes the wrong frame.
     - medium
     - Frames leave in order (see case 1 of the second review for where the
       hold sits).
     - ``dof_engine_tb +test=uneven`` (two back-to-back frames, stripe 2 at
       four rings in the first and every other pixel at two rings at most)
       and ``dof_stripe_tb +test=uneven``.
   * - 12
     - A register on ``scan_en`` at the partition pin shifts the partition one
       cycle late against the top's chains.
     - medium
     - Clock, reset, ``scan_en``, ``test_mode`` and the scan ports are not
       registered at the partition pins.
     - ``make scan-dof_stripe scan-dof_engine``: a shift through all four
       chains of the final partition netlist and all twelve of the final
       engine netlist (the partitions' chains through their netlist) passes
       in runs P19 and T22.
   * - 13
     - With 5% OCV and the kit's signal RC the read path leaves about 30 ps,
       not 107 ps.
     - low
     - Macro pin edges stay within 84 um of the logic band.
     - Run P2: the read path meets with 42.5 ps at SS after placement, before
       the clock tree.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - One stripe at four rings and the others sharp: a sharp stripe starts
       frame ``f + 1`` while the slow stripe still has frame ``f``. A
       next-frame pixel held at the last merge stage blocks the single chain,
       the end of frame ``f`` never arrives and the engine hangs.
     - high
     - Next-frame pixels wait at each partition's entry to the merge chain
       until every stripe has sent the end of the current frame.
     - ``dof_engine_tb +test=uneven``: stripes 0 and 1 receive the rows of
       frame ``f + 1`` that their first output row needs while stripe 2 still
       has its last row of frame ``f`` to compute. The bench times from those
       input pixels how long both merge entries must hold a pixel of frame
       ``f + 1`` (over 1,200 cycles in the run) and fails under 200, and it
       checks frame order at the output. With the gate held open in the merge
       stage the run fails on frame order. The merge stage asserts that a
       held pixel never enters the chain.
   * - 2
     - Coverage over the tile's kernel weight ``16 * S(n)`` changes when a
       far object raises the tile's ring count, so the foreground blur jumps
       at tile and stripe boundaries.
     - medium
     - Each foreground sample adds its weight over the kernel weight of its
       own ring count. Samples of zero weight change nothing.
     - Model test ``test_far_object_leaves_output``; ``dof_engine_tb
       +test=scenes``, whose stripes 0 to 2 see the same image.
   * - 3
     - A second commit while the first is pending has no defined outcome.
     - medium
     - Each commit takes a snapshot, and the newest commit wins.
     - ``dof_engine_tb +test=scenes`` (a third copy committed while the second
       is in transfer; the newest is applied).
   * - 4
     - A fabric reset during a transfer can change the transfer register
       while the pixel side captures it.
     - medium
     - The transfer register is not reset. A fabric reset clears only the
       request and a copy-valid flag, and a resend needs that flag.
     - ``dof_engine_tb +test=resets`` (a fabric reset while a copy is in
       transfer).
   * - 5
     - The pixel I/O budgets do not say when the neighbours' clocks arrive,
       so a neighbour clocked early meets a hold failure in silicon.
     - medium
     - The budgets count from the mean clock arrival at the port registers,
       and the integration notes require both neighbours to clock their
       registers there.
     - The port budgets use the sign-off's mean-arrival reference. On the
       routed engine (run T7) the input ports missed setup at SS by up to
       46 ps. With the new trunk, the output port buffer and the flow's port
       margins, run T22 meets setup by 11.9 ps at SS and hold by 7.1 ps at
       FF. Since release 1.1 the top's constraints give every port delay as a
       number from the ideal edge plus the stated arrival, so its own
       sign-off, flat timing and the hand-off set read the ports alike: least
       setup +11.6 ps at ``pix_out_valid`` (SS), least hold +23.0 ps at
       ``scan_in[11]`` (FF), in the top's own sign-off and flat (runs P21 and
       T24; ``make flat-ports-dof_engine``, which fails with the reference
       50 ps early, and ``make handoff-ports-dof_engine``). Release 1.0's
       reference register had made the top's own outputs 42 ps better than
       the contract at SS (run record *Top ports in flat timing*).
   * - 6
     - A pixel reset clears the frame-done toggle, and the fabric counts a
       frame and raises irq for the dropped frame.
     - medium
     - While the synchronized status shows the pixel side in reset, the
       reference follows the toggle without an event. The toggle passes one
       more flop than the status.
     - ``dof_engine_tb +test=resets`` (pixel resets after a completed frame
       and one shorter than a ``clk_fab`` cycle).

Clock structure change
======================

The change to the clock trunk, the partition's own tree and the ``rst_pix_n``
distribution was reviewed in the same way, by one reviewer given only the
requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The plan gives the top's pixel port registers no clock arrival. Read
       against the clock edge at the pin, ``pix_out_*`` leaves the last merge
       stage at 0.56 ns plus clock-to-output and misses its 330 ps budget
       by about 0.35 ns, and ``pix_in_ready`` misses by about 0.30 ns.
     - high
     - The plan now states what the interface document and the integration
       notes already require: the top's pixel budgets count from the mean
       clock arrival at the engine's own port registers, and both neighbours
       clock their registers at that arrival.
     - Sign-off timing of the top with the mean-arrival reference (run T13:
       output setup +67 ps and output hold +49 ps).
   * - 2
     - The partition's share of the ``rst_pix_n`` bound is named in the
       plan but missing from its constraint set, so the path inside the
       partition has no bound of its own, and the chain's cell and delay
       are not stated.
     - medium
     - Version 2 of the partition constraints bounds ``rst_pix_n`` from its
       pin to the synchronizer's flops to 200 ps, and the top bounds each
       partition pin to the period less that share. The chain is SLVT
       BUFx16f, 0.40 ns to the far column at placement.
     - Sign-off timing of both levels on their ``rst_pix_n`` bounds (runs
       P19 and T22), and flat timing of the engine, where the far copies'
       synchronizers meet the bound (the revision's tables in ``runs/``).
   * - 3
     - The flow estimates all of M6 and M7 at the trunk's mean capacitance
       (0.113 fF/um), but nets among neighbours read 0.14 fF/um in the
       sign-off, so estimates of the reset chain and spine hops are about
       19% light before routing.
     - low
     - None in the estimates, which serve the trunk. The routed ECO times
       on the router's own extraction, which does not read these values,
       and the sign-off judges the result.
     - Sign-off timing of the routed top (runs T13 and T22).
   * - 4
     - The new trunk reaches the partition clock pins at 357 to 362 ps,
       below the 360 to 400 ps that version 1 of the partition constraints
       assumes.
     - low
     - Version 2 of the partition constraints takes the latency range from
       the measured trunk.
     - Flat timing of the engine after the revision (runs P19 and T22,
       every copy and boundary met), and the clock tree measure (pins at
       366.8 to 379.1 ps).

After release 1.1
=================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A commit while the pixel side is in reset raises the request, which
       the receiver takes as soon as it leaves reset. When the synchronized
       alive signal then rises, the register block sends the same copy again.
       The first frame after the reset waits for both copies, or the second
       copy arrives during frame 0 and drains the engine before frame 1. A
       copy in transfer or held when the pixel reset asserts is sent twice
       alike.
     - medium
     - The receiver takes a request only once alive has risen, so that the
       fabric side sees alive before any acknowledgment after a pixel reset.
       The register block sends the last copy again when it sees alive only
       if no copy is in transfer or held. Applied in release 1.2 as a
       functional ECO on the routed top (integration notes, section on the
       ECO), and put into ``rtl/`` and the testbench at commit a0b6632
       (release 1.3); the ECO's base is since built from a copy of ``rtl/``
       with release 1.1's terms put back.
     - ``dof_engine_tb +test=copies``, which counts the copies that the
       pixel side receives and applies for each case of the interface
       document's section on resets, with the reset point swept over a
       transfer. It fails on release 1.1's RTL and passes on the revised
       RTL (record *Functional ECO of the top*); from release 1.3 it runs on
       ``rtl/`` in CI and in the sign-off.

Plan of the 1.6 GHz grade
=========================

The plan to take release 1.3 to a 0.625 ns grade was reviewed before it was
issued, against the requirements, the architecture, the locked limits and the
implementation of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The top's sign-off IR step is a listed fault of the tool, so every run
       of the top ends SIGNOFF OPEN and every release run fails, at any
       period. A fallback to the shortest period that signs off could never
       choose one, and the tool row quoted 1.5 GHz figures.
     - high
     - The grade's top verdict is SIGNOFF OPEN with ``dof_engine:ir`` its only
       open item, its release bars failing on that step alone, and the own IR
       checks passing at the grade's power. The tool row's figures are
       renewed from the grade's runs.
     - Full sign-off and release bars of the top at 0.625 ns; the own IR
       checks at the locked macro estimates and with the macros' power scaled
       by 1.6/1.5 (``make ir-sum-dof_engine``).
   * - 2
     - Routed setup differs from global route by about the whole 41.7 ps cut,
       so a miss judged at placement could count an attempt that would close,
       and one level's miss would leave the shared clock undefined.
     - high
     - Placement and global route only choose between options. A miss counts
       on routed, extracted sign-off timing of a level or flat. One period
       serves both levels and flat timing.
     - Sign-off timing of each routed attempt, recorded in ``runs/`` with its
       change.
   * - 3
     - Every port budget counts from the mean arrival of the top's own
       registers, which the neighbours clock at. The port hold margins are 23
       to 28 ps at FF, and a rebuilt trunk once moved the top's registers by
       18.8 ps, so a rebuilt tree could break the drop-in claim unseen.
     - high
     - The mean arrival of both clocks at every corner is held within 5 ps of
       release 1.3's by a trim after the tree (plan, section "Speed grade at
       0.625 ns"), and an own check compares it with the integration notes.
     - ``make arrivals-dof_engine`` (``scripts/check_arrivals.py``), seen to
       fail on a report with one arrival moved by 6 ps (run record *Outline,
       pins and clock arrivals held*).
   * - 4
     - The grade could change the read pipeline, but the partition bench bounds
       each row's output by an issue-to-output latency of 23 cycles, so a
       third read cycle fails the held bench unless taken back elsewhere.
     - high
     - The revised plan is reviewed before the full flow (the table below).
       The read path keeps two cycles (plan, section "Read path" of the
       grade), so the latency stays 23 cycles.
     - The partition bench at 0.625 ns, unchanged.
   * - 5
     - Holding the top's outline and pins "against release 1.3's DEF" can't be
       checked at head, which no longer builds release 1.3, and a changed
       partition outline would move the top's.
     - medium
     - Both outlines and pin sets are held. Release 1.3's die areas and pin
       tables are committed as generated files and each new DEF is checked
       against them. The top's sign-off no longer takes the functional ECO's
       frozen table.
     - ``make pins-dof_stripe pins-dof_engine`` (``scripts/pin_table.py``),
       seen to fail on a DEF with one pin moved by one track.

Revised plan for the grade
==========================

The plan's section "Speed grade at 0.625 ns" was reviewed by reviewers who had
no part in it and were given only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - By the baseline's figures the partition's inputs missed by 22.8 ps at
       0.48 ns. Version 3 gives back 10 ps in the budget and about 10 ps from
       the number reference, which leaves them about 2.8 ps short.
     - high
     - None in version 3. The figure of 10 ps for the reference was an
       estimate, and the rebuilt partition is judged by its own sign-off.
       Version 4 then takes the input budget to 0.43 ns from the flat
       measure.
     - Sign-off timing of the partition with version 3 (run P28, every
       input met, worst path the row-bank read at +17.2 ps), and flat timing
       of the engine per copy (record *Flat timing of the grade*).
   * - 2
     - The port arrivals that the neighbours clock at are not held or
       checked in the revised plan.
     - medium
     - The trim after the tree and the own check of the table above (row 3).
     - ``make arrivals-dof_engine`` after the sign-off.
   * - 3
     - A number in place of the reference register takes back about 10 ps on
       every partition output, whose budgets stay, and the partition's flow,
       which keeps the register, reads outputs about 10 ps better than its
       sign-off.
     - medium
     - The outputs are judged by the partition's sign-off and by flat timing.
       The flow's setup margin of 5 ps and hold margin of 15 ps cover the
       reading.
     - Sign-off timing of the partition with version 3 (outputs met at SS
       and FF), and flat timing of the boundaries.
   * - 4
     - The partition's reference number has no stated value or corner and
       could drift with the rebuilt tree.
     - medium
     - None needed: the number is the session's own measure of the
       partition's mean arrival, at the session's corner, so it follows the
       tree. The boundaries are judged flat against the real arrivals.
     - Flat timing of the engine, every boundary at SS and FF.
   * - 5
     - The scheduler's eight endpoints that fail only in flat timing
       (-5.7 ps) meet in the partition alone, so the partition's repair would
       not touch them.
     - medium
     - The flat timer reads this path about 13 ps worse than the sign-off's
       timer on the partition alone. The rebuilt partition is timed flat.
     - Flat timing of the engine at SS (the flat table of the grade).
   * - 6
     - The grade gives 2.84 engine cycles per pixel where the sizing section
       derives 2.63 at ``G = 4``.
     - low
     - The plan names 2.84 as the engine bench's measured figure and 2.63 as
       the steady-state derivation.
     - The engine bench's workload run (``FIGURE cycles_per_pixel``).
