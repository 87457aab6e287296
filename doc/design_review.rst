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
     - Bench runs on 16-row and 24-row frames at four rings, compared with the
       model; an assertion in the row banks that no bank receives two
       addresses in one cycle.
   * - 2
     - Coverage ``Fw / (Fw + Bw)`` reduces the blend to the plain weighted
       mean, so the foreground and background split changes no pixel.
     - high
     - Coverage is taken over the full kernel weight and capped at 1; the
       centre always enters the background at full weight. The second review
       (case 2 below) moved the kernel weight to each sample's own ring
       count.
     - Model test of a sharp background pixel beside a foreground edge with
       a CoC of 8 pixels; bench run on the same image.
   * - 3
     - Width, height and enable written in consecutive cycles cross as
       separate transfers, and two input frames become one; back-to-back
       frames take the next frame's ring limit in their last rows.
     - high
     - All fields are staged and sent as one copy on a commit write. The
       pixel side applies a copy only when the engine is idle between frames.
     - Bench run with a configuration written during a frame and committed;
       the frame completes with the old size and the next uses the new one.
   * - 4
     - A pixel reset alone clears the pixel-side configuration and nothing
       resends it; a reset leaves a frame-done toggle reference stale and
       irq rises for a dropped frame.
     - high
     - The fabric side resends the last committed copy when the pixel side
       leaves reset, and each toggle receiver reloads its reference.
     - Bench run with a pixel reset alone and a fabric reset alone in
       mid-traffic, checking the applied configuration, ``FRAMES`` and irq.
   * - 5
     - ``rst_fab_n`` through a reset synchronizer holds the AHB slave in reset
       for two cycles after HRESETn rises, and a write in the first cycle is
       lost.
     - high
     - ``rst_fab_n`` is used directly as a synchronous reset.
     - Bench run with a register write and read-back in the first cycle after
       ``rst_fab_n`` rises, and a pixel offered in the first cycle after
       ``rst_pix_n`` rises.
   * - 6
     - The far partition clock pin is about 1.2 mm from the corner; a
       repeated M7 wire at 0.37 ps/um takes 0.45 ns, which with 0.27 ns in
       the partition misses the 0.65 ns insertion limit.
     - high
     - A double-width trunk on M6 and M7, shared as at most 0.40 ns to the
       partition pin and 0.22 ns inside the partition.
     - Run: trial trunk at the first top placement; insertion delay script on
       the routed engine at SS (not made yet).
   * - 7
     - At 1.6 W/mm2 with one source point a bump, the top drops 2.7% against
       its 2% share.
     - medium
     - Each bump feeds the M9 straps under its 16 um pad at several points.
     - Run: static IR drop at both levels with the bump sources, summed
       against 3% (not made yet).
   * - 8
     - A pin latency range of 0.06 ns and 0.06 ns of skew inside a partition
       use the whole 0.12 ns skew limit, and an abstract's latency was seen
       40 ps off the routed block.
     - medium
     - The range at the partition clock pin is at most 0.04 ns.
     - Run: skew script on the flat engine (not made yet).
   * - 9
     - ``G`` chosen from the synthesis count leaves out scan, the clock tree,
       repair and hold buffers.
     - medium
     - ``G`` is set from the count as placed; the write data to the 21 macros
       is delayed once at its driver.
     - Run: cell counts at synthesis and first placement in the run records.
   * - 10
     - Tiles are 4 rows tall and four rings reach 8 rows, so an object in
       tile row ``t - 2`` gives tile row ``t`` no rings and the blur stops in a
       hard line.
     - medium
     - Ring count from tile rows ``t - 2`` to ``t + 2`` and one tile column
       either side; a centre row waits for row ``c + 11``.
     - Model and bench run with a CoC-8 object above an in-focus region.
   * - 11
     - Back-to-back frames with uneven stripe load: stripe 0 starts frame
       ``f + 1`` while stripe 7 still has frame ``f``, and a DMA that changes
       buffer at frame done writes the wrong frame.
     - medium
     - Frames leave in order (see case 1 of the second review for where the
       hold sits).
     - Bench run with two back-to-back frames of uneven stripe load.
   * - 12
     - A register on ``scan_en`` at the partition pin shifts the partition one
       cycle late against the top's chains.
     - medium
     - Clock, reset, ``scan_en``, ``test_mode`` and the scan ports are not
       registered at the partition pins.
     - Run: scan shift simulation through every chain of the engine netlist
       (not made yet).
   * - 13
     - With 5% OCV and the kit's signal RC the read path leaves about 30 ps,
       not 107 ps.
     - low
     - Macro pin edges stay within 84 um of the logic band.
     - Run: placed timing of the partition at SS with the read path reported.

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
     - Bench run with back-to-back frames of uneven stripe load.
   * - 2
     - Coverage over the tile's kernel weight ``16 * S(n)`` changes when a
       far object raises the tile's ring count, so the foreground blur jumps
       at tile and stripe boundaries.
     - medium
     - Each foreground sample adds its weight over the kernel weight of its
       own ring count. Samples of zero weight change nothing.
     - Model test that a far object in a neighbouring tile leaves a pixel's
       output unchanged; bench run on the same image.
   * - 3
     - A second commit while the first is pending has no defined outcome.
     - medium
     - Each commit takes a snapshot, and the newest commit wins.
     - Bench run with a second commit while the first is pending.
   * - 4
     - A fabric reset during a transfer can change the transfer register
       while the pixel side captures it.
     - medium
     - The transfer register is not reset. A fabric reset clears only the
       request and a copy-valid flag, and a resend needs that flag.
     - Bench run with a fabric reset during a transfer.
   * - 5
     - The pixel I/O budgets do not say when the neighbours' clocks arrive,
       so a neighbour clocked early meets a hold failure in silicon.
     - medium
     - The budgets count from the mean clock arrival at the port registers,
       and the integration notes require both neighbours to clock their
       registers there.
     - Run: port timing at both corners in sign-off (not made yet).
   * - 6
     - A pixel reset clears the frame-done toggle, and the fabric counts a
       frame and raises irq for the dropped frame.
     - medium
     - While the synchronized status shows the pixel side in reset, the
       reference follows the toggle without an event. The toggle passes one
       more flop than the status.
     - Bench run with a pixel reset after a completed frame.
