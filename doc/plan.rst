=====================
Khondalite-DOF plan
=====================

Khondalite-DOF is the depth-of-field (bokeh) engine of a cinematic video ISP.
It takes a raster stream of linear RGB pixels, each with a signed circle of
confusion (CoC) from the depth unit, gathers every pixel's neighbourhood on up
to four rotated rings, and returns the blurred pixel with its position. It is
built on ASAP7 with a pixel clock of 1.6 GHz, a grade of the 1.5 GHz part of
release 1.3 (section *Speed grade at 0.625 ns*).

The design has two levels. The top ``dof_engine`` holds the shared spine logic,
and the partition ``dof_stripe`` is hardened once and placed eight times as
``u_stripe0`` to ``u_stripe7``. Stripe ``s`` of a frame is processed by
``u_stripe<s>``. The ports and registers are specified in the interface
document (*Khondalite-DOF interface*).

Number formats
==============

Colour channels are 16-bit unsigned linear values. The CoC is a signed 16-bit
blur radius in sixteenths of a pixel, so ``coc = 32`` is a radius of two
pixels. A negative CoC lies in front of the focal plane and a positive one
behind it. A sample is *nearer* than the centre pixel when its CoC is less than
the centre's CoC in signed comparison. The magnitude ``|coc|`` is a 16-bit
unsigned value (``|-32768| = 32768``).

All arithmetic below is on integers and is exact. ``>>`` is a right shift of
a non-negative value (floor division by a power of two), and
``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``.

Frame and stripes
=================

A frame is ``W`` pixels wide and ``H`` rows high, with ``W`` a multiple of 128
from 256 to 3840 and ``H`` a multiple of 4 from 16 to 2160. Each row is split
into eight stripes of ``Ws = W / 8`` columns (a multiple of 16, at most 480).
Stripe ``s`` owns the core columns ``s*Ws`` to ``s*Ws + Ws - 1``.

Every stripe also receives 8 halo columns on each side, so its *window* is
``Ww = Ws + 16`` pixels wide (at most 496). Window column ``u`` (0 to
``Ww - 1``) is frame column ``s*Ws - 8 + u``. Frame columns below 0 take the
value of column 0 and frame columns above ``W - 1`` take the value of column
``W - 1``, which are the replicated outer halos of stripes 0 and 7. A core
pixel at core column ``x`` (0 to ``Ws - 1``) is window column ``x + 8``.

Rows above and below the frame are clamped: a sample at row ``y + dy`` reads
row ``clamp(y + dy, 0, H - 1)``. Columns need no clamp, because a sample
never reaches more than 8 columns from its centre.

The algorithm
=============

Ring samples
------------

A pixel with ``n`` rings (0 to 4) takes ``S(n) = 1 + 4n(n+1)`` samples
(1, 9, 25, 49 and 81): the centre and ``8k`` samples on ring ``k`` for ``k`` from
1 to ``n``. Ring ``k`` has a radius of ``2k`` pixels. Each pixel uses one of two
rotations, ``r = (x + y) & 1`` with ``x`` the core column and ``y`` the row, and
sample ``j`` of ring ``k`` lies at

``theta = 2*pi*(j + r/2) / (8k)``,
``dx = floor(2k*cos(theta) + 0.5)``, ``dy = floor(2k*sin(theta) + 0.5)``.

Positive ``dy`` points down the frame. The offsets are computed once in double
precision by the table generator in ``model/`` and committed as a table, which
both the reference model and the RTL read. That table, not the formula, is the
definition. Two samples of one ring may fall on the same pixel, and both count.

Ring count
----------

The ring count of a magnitude ``m`` under the ring limit ``L``
(``cfg_max_rings``, values above 4 act as 4) is

``rings(m) = min(L, 4, (m + 15) >> 5)``.

This is the smallest ring count that includes every ring on which a sample of
magnitude ``m`` can have a non-zero weight.

Each stripe window is divided into tiles of 16 columns by 4 rows. Tile column
``T`` covers window columns ``16T`` to ``16T + 15`` (31 tiles at 496 columns), and
tile row ``t`` covers rows ``4t`` to ``4t + 3``. For every tile the writer keeps the
minimum and maximum CoC, and the tile's magnitude is ``max(-min, max)``.

A centre pixel in tile row ``t`` and tile column ``T`` takes ``n = rings(M)``
rings, where ``M`` is the largest tile magnitude over tile rows ``t - 2`` to
``t + 2`` and tile columns ``T - 1`` to ``T + 1`` that lie inside the frame and the
window. This neighbourhood holds every pixel within 8 columns and 8 rows of the
centre, so every sample with a non-zero weight is gathered.

Weights
-------

Let ``c`` be the centre pixel and ``p`` a sample on ring ``k`` (``k >= 1``).

- ``p`` is *foreground* when ``p.coc < c.coc`` (signed), and *background*
  otherwise.
- Its effective magnitude is ``e = |p.coc|`` for a foreground sample and
  ``e = min(|p.coc|, |c.coc|)`` for a background sample. A background sample
  thus spreads no further than the centre's own blur, which keeps a sharp
  subject in front of a blurred background sharp.
- Its weight, in sixteenths, is ``w = clamp(e - (32k - 16), 0, 16)``. The
  weight is 16 when ``e`` reaches the ring radius ``32k`` and falls to 0 over one
  pixel inside it.

The centre sample always enters the background sums with weight 16, so the
background weight is never zero.

Sums
----

Over all samples of a pixel:

=========  ====================================================  ==========
sum        content                                               width
=========  ====================================================  ==========
``FR``     sum of ``w * p.r`` over foreground samples (also      27 bits
           G, B)
``FW``     sum of ``w`` over foreground samples                  11 bits
``FC``     sum of ``w * K[m]`` over foreground samples           20 bits
``BR``     sum of ``w * p.r`` over background samples and the    27 bits
           centre (also G, B)
``BW``     sum of ``w`` over background samples and the centre   11 bits
=========  ====================================================  ==========

The widths hold 81 samples of 16 bits at weight 16 (``81 * 16 * 65535 <
2^27``, ``81 * 16 = 1296 < 2^11``).

``FC`` is the foreground coverage. Each foreground sample adds its weight over
the full kernel weight of its own blur, ``16 * S(m)`` with ``m = rings(|p.coc|)``,
in units of ``2^-16``. The factor ``K[m] = round(4096 / S(m))`` is 455, 164, 84
and 51 for ``m`` from 1 to 4 (``m`` is at least ``k`` for a sample with a non-zero
weight, so ``K[0]`` is never used). Coverage therefore does not depend on the
ring count of the centre's tile. A tile with more rings adds only samples of
zero weight, and the output does not change at tile or stripe boundaries.

Normalizer
----------

The quotient of a colour sum ``C`` by a weight sum ``W`` (1 to 2047) is formed
from a reciprocal with one Newton step:

1. ``s`` is the number of leading zeros of ``W`` as an 11-bit value, and
   ``N = W << s`` lies in 1024 to 2047.
2. The seed is ``T = SEED[(N >> 2) & 255]``, with
   ``SEED[i] = floor((2^21 + c/2) / c)`` and ``c = 1024 + 4i + 2`` (integer
   division, so ``c/2 = 512 + 2i + 1``). ``T`` lies in 1025 to 2044.
3. ``E = 2^22 - N * T`` and ``Y = (T * E) >> 12``, a 20-bit reciprocal near
   ``2^30 / N``.
4. ``Q = min(65535, (C * Y + 2^(29 - s)) >> (30 - s))``.

``Q`` lies within 0.84 of ``C / W`` for every ``W`` and every ``C`` up to
``65535 * W``, and equals ``v`` exactly when every sample has the colour ``v``.
The model's tests sweep this.

The output colour of each channel is

- ``BQ = Q(BR, BW)``, and ``FQ = Q(FR, FW)`` when ``FW > 0``, else 0;
- ``a = min(FC, 65536)``, the foreground coverage capped at 1;
- ``out = (a * FQ + (65536 - a) * BQ + 32768) >> 16``.

Coverage over the full kernel weight, not over the gathered weight
``FW + BW``, keeps the foreground and background apart. Over the gathered
weight the blend reduces to the plain weighted mean ``(FR + BR) / (FW + BW)``.

The reference model
-------------------

``model/`` holds a bit-exact Python model of the engine. It computes every
output pixel with ``n = L`` rings and checks that the tile ring counts give the
same result, since samples outside a tile's ring count have zero weight. It
writes the benches' inputs and expected outputs to ``tests/cases/``.

Partition micro-architecture
============================

Row banks
---------

The partition keeps its window's last 21 rows in 21 single-port 256x128
macros (``sram_256x128``), one row each, two pixels a word. Window column ``u``
is in word ``u >> 1``, in bits ``[63:0]`` when ``u`` is even and ``[127:64]`` when
it is odd. A row of 496 columns uses 248 words. Rows go to banks by a running
row count modulo 21, which continues across frames, so a new frame fills free
banks while the previous frame drains.

Writer
------

The writer accepts one pixel a cycle from the partition input, packs two into a
word and writes it to the current row's bank. It keeps partial CoC minimum and
maximum for the 31 tiles of the current tile row in flip-flops and writes them
to the tile macro (``sram_256x32``, word ``min`` in ``[15:0]`` and ``max`` in
``[31:16]``) after the fourth row of the tile row. The tile macro holds 8 tile
rows of 32 entries, at address ``(tile row count mod 8) * 32 + T``, with the tile
row count running across frames like the row count.

The writer learns the window width from the first end-of-row flag of a frame
and the height from the end-of-frame flag. It may write row ``w`` (running
count) only while ``w <= c + 12``, where ``c`` is the running count of the centre
row in progress. Rows ``c - 8`` to ``c + 11`` are then resident and one more is
being filled, which is 21 banks.

Scheduler
---------

The scheduler walks the centre pixels of the stripe core in raster order. A
centre row ``c`` of tile row ``t`` may start when the rows up to
``min(4t + 11, H - 1)`` are written, so that tile rows ``t - 2`` to ``t + 2`` are
complete. Once per tile row it reads the tile macro and sets the ring count of
every tile column.

The samples of a pixel come from a ROM issue table with one entry per ring
count and rotation. An entry packs the samples into groups of at most ``G``,
with distinct row offsets within a group. The first group holds the centre in
lane 0. A small table maps the 17 row offsets to bank numbers after the
vertical clamp, and is renewed at each centre row, so the issue path has no
modulo arithmetic. Near the top and bottom of a frame the clamp maps several
offsets to one bank: the issue stage compares the bank numbers of a group after
the clamp and issues a colliding group over several cycles, so that no bank
ever receives two addresses in one cycle. Collisions occur only in the first
and last eight rows of a frame.

The scheduler issues a pixel only when the output FIFO has a slot reserved for
it, so nothing behind the issue point ever stalls.

Read path
---------

An issue registered in cycle 0 drives the bank's address and chip enable. The
macro captures them at the next edge, and its read data goes through the row
select (bank one-hot and pixel half, 42 inputs of 64 bits for each lane) into
the lane's pipeline register at the edge after. The issue-to-data latency is
exactly two cycles for every lane and every bank.

Gather lanes
------------

``G`` gather lanes (1 to 4, parameter ``G``) each take one sample a cycle. A lane
computes the sample's side, weight and coverage factor, and accumulates the
sums of the table above. In the first group of a pixel the centre's CoC comes
from lane 0 of the same group, and a register holds it for the later groups.

Combine, normalizer and output
------------------------------

At the last group of a pixel the ``G`` partial sums are added. A sharp pixel
(``FW = 0`` and ``BW = 16``, the centre alone) takes a single issue cycle, and its
output is exactly its colour, since the quotient is exact for a flat colour. It
passes the normalizer on a bypass lane. A pixel with one ring or more takes at
least three issue cycles at every ``G`` (``ceil(9/G) >= 3``), so no pixel arrives
in the two cycles before it. The normalizer uses that gap to take the red, green
and blue quotients and blends in three successive cycles through one pair of
quotient multipliers and one blend multiplier, with one reciprocal unit for
``FW`` and ``BW``. Every pixel has the same latency, so pixels leave in the order
in which they arrived. An assertion checks the arrival rule. The results go to
the output FIFO, which drives ``out_*``.

====================  ========================================================
stage                 latency in cycles
====================  ========================================================
issue to lane data    2
gather and combine    8 from the last group of a pixel
normalizer            11
output FIFO           2 from push to ``out_valid``
====================  ========================================================

The output FIFO has 32 entries. A pixel is issued only with a slot reserved,
and at most 20 reservations are outstanding at one sharp pixel a cycle.

Throughput and sizing
=====================

4K30 is ``3840 * 2160 * 30 = 248.8`` Mpixel/s, which is 6.03 engine cycles per
output pixel at 1.5 GHz. A pixel with ``n`` rings takes ``ceil(S(n) / G)`` issue
cycles when the table packs its groups fully. The table generator prints the
counts that it reaches, which can be higher where one row offset holds more
samples than there are groups (ring 1 at ``G = 4``):

=====  ===  ===  ===  ===  ===
G      n=0  n=1  n=2  n=3  n=4
=====  ===  ===  ===  ===  ===
1      1    9    25   49   81
2      1    5    13   25   41
3      1    3    9    17   27
4      1    3    7    13   21
=====  ===  ===  ===  ===  ===

With eight partitions working side by side, the engine takes ``ceil(S(n)/G) / 8``
cycles per output pixel in steady state: 3.38 at ``G = 3`` and four rings, a
margin of 1.79 on 4K30, and 2.63 at ``G = 4``. ``G`` is set to 4, because the engine
as placed then comes nearest the planned 345,000 cells (the run records give
the counts). At ``G = 1`` four rings take 10.1 cycles and miss 4K30,
so the ring limit is then set to 2 (3.1 cycles). The engine bench prints
``FIGURE cycles_per_pixel``, which is engine cycles per output pixel over whole
steady-state output rows of a 3840-wide frame in which every pixel takes four
rings.

Top micro-architecture
======================

Splitter and spine
------------------

The input stream enters on the left edge. The splitter counts columns and rows
against the applied frame size, sends the pixel of column 0 nine times (the
eight halo columns of stripe 0 and the pixel itself) and the pixel of column
``W - 1`` nine times, and tags each item with a mask of the one or two stripes
whose windows hold that column, with flags for the first and last window
column and the first and last row. Each input row thus takes ``W + 16`` cycles
on the spine.

The splitter's ready is a register that is computed one cycle ahead, and a
second register with the same value drives ``pix_in_ready`` from beside the
port.

The tagged stream runs right along the spine through one slice per column.
Column ``c`` holds stripe ``2c`` in the lower row and ``2c + 1`` in the upper
row, so the halo shared by those two stays within one column. A slice hands the
item to its partitions whose mask bits are set, forwards it while later columns
still need it, and releases it when every target has taken it.

Neighbouring columns are about 270 um apart, so every hop between them is
register to register. A slice takes the item from the column before into two
entries written alternately, which have nothing in front of them but their
enables, and its ready back to that column is a register. The item goes on to
the next column from an onward register of its own, whose enable is the only
logic that the next column's ready meets. An item thus spends two cycles in
each slice.

Merge chain and frame order
---------------------------

The merge chain runs right along the spine with one stage per column. Each
stage registers the output of its two partitions as it arrives, in an entry
buffer whose ready toward the partition is a register. In the next cycle it
arbitrates between the upstream stream and the two entries, with weights in
proportion to the stripes each source carries (``2c``, 1 and 1), adds the
stripe's column offset ``s * Ws`` to the position, and registers the result in
a skid buffer. The offset is a multiple of 16, so only bits [11:4] are added.
The last stage drives ``pix_out_*`` straight from its skid buffer, and the
port's ready only enables its registers.

Frames leave in order. The last stage marks each stripe whose end-of-frame
pixel has left, and when all eight have, it completes the frame and flips a
frame parity that goes back along the chain. Each partition's entry to the
chain admits that partition's pixels only while the parity of the frame they
belong to equals the stage's copy of the chain parity. The gate is applied at
the output of the entry buffer, so a stripe that finishes early waits in its
own entry buffer, and the stripes that still have pixels of the current frame
pass it. Holding next-frame pixels at the last stage instead would block the
single chain behind them, and the engine would hang. An assertion in each stage
checks that a partition's pixel is taken only in the frame that the chain is
in.

Configuration and status crossings
----------------------------------

The AHB-Lite registers run on ``clk_fab``. A commit takes a snapshot of the
staged fields into a held register. A transfer register is loaded from it only
while the request and the synchronized acknowledge are both low, and is then
held for a four-phase handshake into ``clk_pix``. The transfer register has no
reset, so a fabric reset never changes its bits while the pixel side captures
them. A fabric reset clears only the request, the held copy's pending flag and
a copy-valid flag, and the fabric resends the held copy after a pixel reset
only when that flag is set.

The pixel side keeps the newest received copy and applies it when the engine
is idle: no frame in flight (a frame enters with its first input pixel and
leaves when all eight stripes have sent its last output pixel) and the splitter
at a frame boundary. It holds ``pix_in_ready`` low at the frame boundary until
then.

Busy and the pixel side's reset status cross as levels through two-flop
synchronizers. Frame done is counted from pixels that have passed the port and
must survive a pixel reset that follows at once, so it travels apart from the
parity. The last stage registers a pulse as it flips the parity, and the pulse
goes back along the chain through one register per column. These registers,
and a toggle at the left edge that the pulse flips, have no pixel reset. The
toggle crosses to ``clk_fab`` through a two-flop synchronizer, and the register
block counts each change.

The toggle is defined by the fabric reset instead, through a four-phase
handshake of its own. In reset the register block drops its request. The pixel
side holds the toggle at 0 while its synchronized request is low and returns
the request as its acknowledge, registered at the same edge as the toggle. The
register block raises the request again once the acknowledge has fallen, and
starts counting one cycle after the acknowledge has risen, so that a toggle
that resolves a cycle late in its own synchronizer is still seen against a
reference of 0. A frame whose pulse reaches the left edge while the request is
low is not counted. The request rises at most four ``clk_fab`` cycles after the
reset is released, so only frames that complete in the reset or just after it
can go uncounted, and counting starts only once ``clk_pix`` runs.

Resets
------

``rst_pix_n`` is asserted asynchronously and released through a ``reset_sync``,
one for the top's pixel logic, one beside the pixel output port and one inside
every partition. The top's synchronized reset reaches its logic through two
registers, one near the middle of the die and one in each column, so that no
reset net crosses the die and every column enters and leaves reset at the same
edge, two cycles after the synchronizer. ``pix_in_ready`` and ``pix_out_valid``
are held low by their synchronizers as soon as ``rst_pix_n`` falls, and by the
column register until it falls. Frame completion counts only pixels that have
passed the port. ``rst_fab_n`` is
the AHB-Lite HRESETn, which the bus releases synchronously to HCLK, so the
register block uses it directly as a synchronous reset and takes a transfer in
the first cycle after it. Every other flip-flop has a synchronous reset or
none, because ASAP7's scan flip-flops have no asynchronous reset. In test mode
each ``reset_sync`` output follows its reset port, so scan controls the resets.

``rst_pix_n`` itself runs from its pin on the left edge to the synchronizers of
the top and of all eight partitions, up to 1.1 mm away, and must release every
one of them within one ``clk_pix`` period of the pin. It is therefore built as
a chain of repeaters (BUFx16f, 150 um apart on M6 and M7) along the spine, with
a tap at each column of partitions that drives the column's two partition pins
and the top's synchronizers nearest to it. The chain is placed before the first
repair and kept out of the resizer's reach, which had left the net as about 30
small buffers and 0.65 ns to the far column. The partition's share of the
period, from its pin to its synchronizer, is part of its constraint set.

A pixel reset alone drops the frame in flight. The pixel side leaves reset
disabled, and the engine takes the next pixel as the first of a new frame once
the fabric has sent its copy again. A fabric reset alone returns the registers
to their defaults without sending a copy, so the pixel side finishes its frames
with the configuration it holds.

Test
----

Full scan uses SDFH flip-flops swapped in after the floorplan and stitched by
location after global placement. A partition has four chains. At the top,
chains 0 to 7 each run through the four chains of one partition, joined at the
partition's edge, chains 8 to 10 hold the top's ``clk_pix`` flops and chain 11
its ``clk_fab`` flops, so no chain changes clock. ``clk_pix``, ``rst_pix_n``,
``scan_en``, ``test_mode`` and the scan ports are not registered at the
partition pins, because a register on ``scan_en`` would shift one cycle late.

Clock gates are ``clock_gate`` wrappers around the ICG cell with ``SE`` on
``scan_en``. They gate each gather lane, the combine and normalizer, the
writer's tile registers, the output FIFO storage and the register file.

The chains are checked on the final netlist of each level by a shift
simulation (``make scan-LEVEL``). ``scripts/scan_shift.py`` traces every chain
back from its ``scan_out`` bit through the flops' ``QN`` and ``SI`` pins, the
buffers and inverters that the flow put on the links and ports, and at the top
through the partition's own netlist. The trace gives each chain's length and
inversion from the netlist alone, and fails if a chain does not reach its own
``scan_in`` bit, a scan flop is on two chains or on none, a chain's flops are
clocked from more than one clock port, or a chain holds a synchronizer stage.
The bench it writes holds ``scan_en``, ``test_mode`` and both resets at 1,
shifts a pseudo-random bit into every chain each cycle, and once a chain is
full compares each ``scan_out`` bit for 65 cycles with the bit sent one chain
length earlier (inverted where the chain inverts). The cells run without
delays from unknown start values, and a wrong or unknown bit fails the run.

Floorplan
=========

Partition
---------

The partition is a rectangle with its pins on one long edge, the spine edge.
Its 21 row banks (16.72 x 84.00 um, pins on one long edge on M4) stand
unrotated in two rows, 11 along the far edge and 10 along the spine edge, as
facing pairs (MY and R0) that share a 10 um channel, so that every macro pin
faces a channel and no pin edge is further than 84 um from the logic band
between the rows. The near row leaves a gap at its centre for the partition
pins (on M5, ``in_*`` on the left of the gap, ``clk_pix`` at its centre and
``out_*`` on the right) and the tile macro. The row select spreads along the
band next to the channels, and the writer, the tile macro and the scheduler sit
near the ``in_*`` pins.

Synthesis builds each lane's row select from AND-OR cells over three
neighbouring bank numbers, so the banks are numbered in a serpentine: 0 to 10
from left to right along the far row, then 11 to 20 from right to left along the
near row. Neighbours in number are then neighbours on the die, and the read data
of a bank never crosses the band to meet its partner. The pin channels and the
3 um gaps between the backs of neighbouring groups are kept free of logic.

The core is as wide as the far row needs: 11 macros, five pairs and one single
macro with its own channel, and 3 um between groups, which is
``11 * 16.72 + 6 * 10 + 5 * 3 = 258.9`` um. Its height gives 62% utilization of
the macros (29,845 um2) and the synthesized cells and taps. At ``G = 3`` that is
217.1 um, so the logic band between the rows is 49 um and the aspect ratio is
1.19, within the 1.5 limit. ``G = 4`` adds about 600 um2 of cells and 4 um of
height. Signals use M1 to M6. Power is M1 and M2 rails, M5 straps over the
macros to reach their M4 pins, and M6 straps that are also the partition's
supply pins.

Top
---

The top is a rectangle with two rows of four partitions facing a horizontal
spine of shared logic. The lower row stands at R0 and the upper row at MX, so
every partition's pins sit on the spine edge in the same order. Column ``c``
holds stripe ``2c`` below the spine and ``2c + 1`` above it. With 10 um channels
between partitions, a 30 um spine and 12 um margins at the ends, the top is
``4 * 261.1 + 3 * 10 + 2 * 12 = 1098.3`` um wide and about 479 um high at
``G = 3``. The pixel clock enters at the lower-left corner, pixel input, AHB-Lite
and the other clock and resets on the left edge, and pixel output on the right.
Top signals use M1 to M7, and power uses M8 and M9, joined to the partitions'
M6 pins through stacked vias.

Clocks and budgets
==================

Insertion delay is at most 0.65 ns to any flop or macro at SS. The far
partition pin is about 1.2 mm of route from the corner, so the budget is shared
as at most 0.40 ns from the port to a partition clock pin and at most 0.22 ns
inside the partition, with 0.03 ns in reserve. All eight partition pins must
lie in one latency range of at most 0.04 ns, which with 0.06 ns of skew inside
a partition leaves 0.02 ns of the engine's 0.12 ns skew limit in reserve
(design review finding 8). The spine slices are clocked at the partition
registers' mean arrival, so that paths between the levels see little skew.

The engine's pixel port budgets (270 ps at ``pix_in``, 330 ps at ``pix_out``)
and its AHB-Lite budget of 1.1 ns count from the mean clock arrival at the
engine's own registers, not from the clock pin, and the neighbours must clock
their registers at that arrival (*Khondalite-DOF interface*). The top's
constraints give each port delay as a number from the clock's ideal edge: an
input's budget D as T + D and an output's as D - T, where T is that mean.

- What is averaged: every register of the top's own that the clock reaches on
  a rising edge, each at its sign-off measure, midway between its early and
  late arrival. The partitions are timing views in the top's sign-off, so the
  sign-off's helper averages the top's registers alone there. Flat timing,
  whose netlist holds the partitions' registers too, takes T from the top's
  sign-off report instead of measuring it.
- At which corner: at each, in a session of its own. T is 591.8 ps at SS and
  413.1 ps at FF for ``clk_pix`` and 153.3 ps and 82.2 ps for ``clk_fab``
  (release 1.1, run T24), so the hand-off set holds the constraints of each
  mode at SS and at FF in files of their own: one number can't serve both.
- Why a number and not a register's clock pin: the neighbour's clock is not
  in this die, so none of the engine's derates, slews or common-path credit
  belong on it. Release 1.0 named the register nearest the mean as reference
  pin, and the sign-off's timer read that pin at its late arrival for setup and
  its early arrival for hold, with no common-path credit. Against T that made
  every output 42.3 ps better and every input 42.3 ps worse at SS (27 ps at
  FF) in the top's own sign-off and in the hand-off constraints. With the
  number, the top's own timing, flat timing and the hand-off set read every
  port group alike (run records *Top ports in flat timing* and *Top ports
  from the hand-off set*).

The 5% derates therefore fall on the engine's side of a port path only: the
port register's clock is read at its late arrival for output setup and at its
early arrival for input setup, about 0.03 ns from its midway arrival at SS.

The layout flow's repairs time both corners in one session, where no one
number is right at both, so they keep the register nearest the mean at every
corner as their reference pin. The route step's reading of the final
database takes one corner a session and the numbers, as the sign-off does.
The repairs work to pixel budgets 10 ps tighter than the sign-off
on setup at every pixel port and on hold at the pixel inputs. On release 1.1
(run record *Port margins of the layout flow*) the flow reads the outputs'
setup within 5 ps of the sign-off without its margin (``pix_in_ready`` 0.9 ps
better, ``pix_out`` 4.8 ps worse), so the 10 ps margin keeps the layout's
outputs inside the contract; the layout ended ``pix_out`` 3.2 ps short of its
own margin, at +11.6 ps in the sign-off. It reads the inputs 30 to 42 ps worse than the
sign-off, so the inputs' margin adds nothing there; it was kept, since removing
it changes the layout for no gain in the contract. The flow reads output hold
up to 18.3 ps better than the sign-off (``pix_in_ready``), with no margin
there; the sign-off's output hold is 43.6 ps or more at FF.

Flat timing of the assembled engine times every port against the same T,
from the top's sign-off report, at SS and FF in both modes
(``make flat-ports-dof_engine``). It fails on any port group that misses, on a
reference more than 1 ps from the reported figure, and where the top's own
registers, measured flat, arrive more than 1 ps from it.

Clock trunk
-----------

The top's trunk is a balanced tree of placed buffers from the ``clk_pix`` pin
at the lower-left corner: up the left margin on M7, along the spine to its
middle on M6, and then in two halves to one node for each column of
partitions. The spine run lies midway between two M8 straps, clear of the
grid's via stacks, whose M6 pads would make it jog every 5.4 um. Each branch
starts with a buffer of its own at the fork, so that no buffer drives two
branches. A column node drives its two partition clock pins directly and the
spine registers nearest to it through a tree that the tree builder balances
against the partitions' own insertion delay (their timing views carry it).

The sign-off's extraction rules hold one width for each layer and read a wider
wire at the resistance of that width, 11.88 ohm/um on M6 and 12.51 ohm/um on
M7. A wide trunk therefore gains nothing at sign-off, and the trunk is of
minimum width (0.032 um). Its speed comes from spacing instead. At 0.160 um a
neighbour couples about a fifth as much as at the minimum spacing, and the
trunk reads 0.113 fF/um on average in the sign-off (run T9), against about
0.14 fF/um for a wire among neighbours. From a spacing of 0.240 um on, global
routing no longer puts the trunk on M6 and M7.

A stage is a distributed line between two repeaters, with a via stack of about
80 ohm (V1 to V6) at each end, so its delay grows with the square of its
length. The stage model of the clock trunk run record gives at SS, with
12.2 ohm/um and 0.107 fF/um:

==================  ======  ======  ======  ======  =============
repeater            150 um  200 um  250 um  300 um  best
==================  ======  ======  ======  ======  =============
BUFx12f SLVT        39.1    51.8    66.3    83.2    259 ps/mm
BUFx16f SLVT        41.5    54.5    69.2    86.3    272 ps/mm
BUFx24 SLVT         46.3    60.0    75.2    93.1    300 ps/mm
BUFx10 SLVT         44.5    58.0    73.0    90.8    290 ps/mm
INVx13 SLVT         41.0    57.3    76.4    98.0    273 ps/mm
CKINVDCx20 SLVT     46.8    64.6    84.5    107.2   312 ps/mm
BUFx12f LVT         45.5    59.6    75.8    94.5    298 ps/mm
BUFx12f RVT         57.3    74.5    94.2    116.6   373 ps/mm
==================  ======  ======  ======  ======  =============

Stage delays are in ps. BUFx12f, BUFx16f and BUFx24 have the same input
capacitance (2.34 fF), so a larger one adds intrinsic delay without a gain on
a wire that BUFx12f already drives near its optimum length. Among neighbours
at minimum spacing (0.14 fF/um) the best is 300 ps/mm, at 150 um. The flow's
own extraction read the former 0.160 um wide trunk at a fifth of the sign-off's
resistance and 0.18 fF/um, which gave a BUFx16f stage of 150 um 33 ps against
41 ps at sign-off, or 47 ps among neighbours.

The trunk therefore takes SLVT BUFx12f repeaters about 200 um apart: four
stages of 196 um from the pin to the middle, and on each branch two stages of
about 135 um to a half and one of 135 um to a column node, 1.19 mm and eight
repeaters to every node. In run T9 the partition clock pins are reached at
357 to 362 ps at SS in the sign-off, and the latest register at 592 ps. The
flow estimates M6 and M7 at the sign-off's resistance and at the trunk's mean
capacitance.

Partition clock tree
--------------------

The partition's tree has its root cell (BUFx24) in the logic band, a few rows
below the band's top edge under the clock pin. The pin is buffered at the edge
and drives one wire down the pin gap to the root, and the tree builder grows the
levels below it from SLVT buffers (BUFx12f to BUFx24). The clock gates of the
RTL are placed as SLVT ICGx1 cells (25 ps at SS into one buffer, against 43 ps
for the RVT cell), and the trunks are routed on M5 and M6. Its floor is set by
three things:

- Stages: the farthest registers (the normalizer's, at the right end of the
  band) are six cells from the pin: the pin buffer, the root, two buffer
  levels, their clock gate and the buffer behind it, at 25 to 60 ps each with
  its wire at SS (the first level stands up to 80 um from the root).
- Clock gates: 7,009 of the 8,723 sinks are behind the 76 gates, so most paths
  carry a gate stage, and the widest gated groups need three buffer levels
  behind their gate (the normalizer's pipe gate drives 1,166 registers over
  148 um, the gather array's tail gate 788 and each lane's gate 427). The
  builder drives the pipe gate straight from the root, and its registers are
  still six cells from the pin.
- SRAM clock pins: the near row's clock pins lie on the spine edge, 84 um
  above the band and up to 113 um to either side of the pin. The tree climbs
  back to them three levels below the root, and they are clocked within about
  12 ps of the latest registers.

The sign-off reads the tree at 183.9 to 214.2 ps at SS (mean 200.0 ps, skew
30.3 ps) in run P12, against 194 to 225 ps (mean 216 ps) in run P11.

Partition constraint set, version 1
-----------------------------------

One constraint set serves all eight placements.

=======================  ==============  ===================================================
item                     value           reason
=======================  ==============  ===================================================
clock latency at pin     0.36 to 0.40    the trunk's share of insertion, within a 0.04 ns range
                         ns
``in_*`` input delay     0.30 ns max,    the top's slice register is next to the spine edge:
                         0.05 ns min     clock-to-output of a scan flop (about 0.10 to
                                         0.13 ns at SS), a repeater and up to 150 um of wire
``out_*`` output delay   0.30 ns max,    the same path into the top's merge entry register
                         0.05 ns min
``cfg_max_rings``        as ``in_*``     registered at the pin like the stream ports
scan ports               as ``in_*``     not registered at the pins, chains start and end
                                         next to them
=======================  ==============  ===================================================

Both sides of the boundary register their ports next to the pins, so the
0.6467 ns left after uncertainty is split into two near-equal halves. The
minimum delays are the fastest clock-to-output and wire at the FF corner. The
budgets count from the mean clock arrival at the partition's port registers,
and the latency range is timed at its midpoint inside the partition, because
every register of one placement shares one value of it. The flat timing of
the assembled engine with extracted parasitics at both corners judges these
numbers, and the set is revised once from that result.

Version 1 stays in the repository beside version 2 (``constraints/v1``), as it
was when the partition of run P11 was closed.

Partition constraint set, version 2
-----------------------------------

Version 2 is the one revision of the set. It comes from the engine timed flat
with version 1 (run P13 in the eight placements of run T14, the "before" table
in ``runs/``), at SS for the maximum delays and FF for the minimum ones. Each
port budget is what the top takes of the period at its worst copy: the
version 1 budget plus the partition's own slack on the path, less the flat
slack on the same path. The budget adds up to 15 ps at SS and takes up to
5 ps off at FF.

=========================  ================  ================  =====================================================
item                       version 1         version 2         flat measure (version 1, runs P13 and T14)
=========================  ================  ================  =====================================================
clock latency at pin       0.36 to 0.40 ns   0.35 to 0.38 ns   358.0 to 366.4 ps at the eight pins
``in_*`` input, max        0.30 ns           0.48 ns           505.6 ps, ``u_slice2.read_pixel_side`` to
                                                               ``u_stripe4/in_data[12]`` (flat slack 31.4 ps),
                                                               split, see below
``in_*`` input, min        0.05 ns           0.03 ns           33.4 ps, ``u_slice0.entry[144]`` to
                                                               ``u_stripe1/in_data[56]`` (flat hold 23.0 ps)
``cfg_max_rings`` max      0.30 ns           0.315 ns          300.5 ps, ``u_slice1.rings[2]`` to ``u_stripe3``
``cfg_max_rings`` min      0.05 ns           0.03 ns           59.9 ps, ``u_slice2.rings[2]`` to ``u_stripe5``
``out_ready`` max          0.30 ns           0.29 ns           276.9 ps, ``u_merge2.u_lower_entry`` to ``u_stripe4``
``out_ready`` min          0.05 ns           0.03 ns           at most 36.6 ps, ``u_merge1.u_upper_entry`` to
                                                               ``u_stripe3``
``in_ready`` output, max   0.30 ns           0.365 ns          350.9 ps, ``u_stripe4`` to ``u_slice2.in_ready``
``out_*`` output, max      0.30 ns           0.315 ns          302.9 ps, ``u_stripe0`` to ``u_merge0.u_lower_entry``
outputs, min               0.05 ns           -0.01 ns          -3.7 ps (the top needs 3.7 ps of hold after the
                                                               pin), ``u_stripe7`` to ``u_merge3.u_upper_entry``
``rst_pix_n``              one period,       0.20 ns from      117 ps from the pin to the synchronizer in the
                           with the source   the pin to the    partition; 0.40 ns for the top's repeater chain
                           latency           synchronizer      at placement
=========================  ================  ================  =====================================================

The far columns' slices feed the partitions' inputs through a select register
with 64 loads (``read_pixel_side``), which takes more than half the period in
the top. The boundary path of the worst copy had 31.4 ps to spare flat, with
the top taking 505.6 ps and the partition 130 ps. At a budget of 520 ps the
partition, registered at the pin, missed by 25 ps (run P15: its capturing
registers are clocked 20 ps before the reference register, and the scan flop
takes 37 ps of setup), so the spare is split and the budget is 480 ps. The
flat table after the revision judges the split. The top bounds ``rst_pix_n`` to each
partition pin to the period less 0.20 ns, and the partition's timing views
carry no arc for that pin, which would fold the partition's clock insertion
into the check. Scan ports keep their version 1 budgets.

Speed grade at 0.625 ns
=======================

Release 2.0 is a faster grade of the same block: ``clk_pix`` at 0.625 ns
(1.6 GHz) at SS, with the function, ports, register map, outlines, pins and
clock arrivals at the ports of release 1.3, so that it takes release 1.3's
place on the chip. ``clk_fab`` (2.5 ns), the shift clock (10 ns), the port
budgets in nanoseconds (pixel input 0.27 ns, pixel output 0.33 ns, AHB-Lite
1.1 ns), the outline goals, the IR shares, the layers, the cell ceilings and
every other target stay as they are. One period serves both levels and flat
timing. 4K30 needs 6.43 engine cycles per output pixel at 1.6 GHz. At
``G = 4`` the steady state takes 2.63 (section "Throughput and sizing") and the
engine bench measured 2.84 (run T26), so ``G`` and the micro-architecture stay. The
issue-to-output latency of the partition stays 23 cycles, since the bench
bounds each row's output time by it.

Baseline
--------

Release 1.3's routed layouts (runs P23 and T26) were timed at 0.625 ns with
their constraints and only the period changed (run record *Baseline at
0.625 ns*). Every func-mode setup slack fell by exactly the 41.7 ps cut, and
nothing else failed. The groups of failing endpoints and what each needed:

=========================  ========  ==========  ==========================================================
group                      failing   worst (ps)  what it needed
=========================  ========  ==========  ==========================================================
partition ports            63        -22.8       the input budget of version 3 and a port reference that
                                                 is a number (table below); the flat boundary met by
                                                 +10.7 ps
gather lanes               21        -20.7       the flow's repair at the new period; no change of RTL
combine and normalizer     46        -19.4       the same
row-bank read              1         -0.6        the same; the path from the macro met by +1.4 ps
scheduler (flat only)      8         -5.7        the same
top's pixel ports          6         -30.1       the port logic beside its pins (section below)
=========================  ========  ==========  ==========================================================

No clock gating check, spine bus to the far partitions or hold check failed.

Read path
---------

The read path stays a two-cycle read from the macro clock through the row
select into the lane's register. The baseline read it at +1.4 ps from the
macro and -0.6 ps from the bank select register at 0.625 ns, with the macros
clocked 15 ps after the capturing registers once common-path credit is taken.
The trials were judged on the partition rebuilt at 0.625 ns with the
constraints of version 3, at placement with an ideal clock and after the tree:

=====================================  =================  ==============  ==============  =============
trial                                  from               placement,      after the       routed,
                                                          ideal (ps)      tree (ps)       sign-off (ps)
=====================================  =================  ==============  ==============  =============
tree as built (run P26)                macro              +29.8           +7.5            +17.2 (P28)
                                       bank select        +56.7           +22.7
macros one tree level early (P27)      macro              +17.6           -119.3          not run
                                       bank select        +40.6           -77.9
=====================================  =================  ==============  ==============  =============

Moving each macro's clock pin from its leaf net to the net that feeds the
leaf's buffer clocked the macros 200 ps later, not earlier: that net already
drove the branch, and the 21 clock pins with their 84 um wires made it slow.
A planned early offset would need a branch of its own for the macros, built
before the tree and balanced by hand, and the tree as built already meets.
A restructured select or new bank placement inside the held outline was not
tried, because the routed read path meets with the tree as built. A third read
cycle was not tried either: it would have to be taken back elsewhere in the
pipeline to keep the 23 cycles that the bench bounds, and the path does not
need it. The read path therefore keeps the micro-architecture of release 1.3.

Partition constraint set, version 3
-----------------------------------

Version 3 is version 2 at 0.625 ns. Its budgets count from the partition's
mean clock arrival as a number in every session with one corner, as the top's
do, so the sign-off no longer reads a reference register at its late arrival
for input setup and at its early arrival for hold. The layout flow, with both
corners in one session, still takes the register nearest the mean as its
reference pin and reads each port path about 10 ps worse than the sign-off.

=========================  ================  ================  =====================================================
item                       version 2         version 3         reason
=========================  ================  ================  =====================================================
clock period               0.6667 ns         0.625 ns          the grade
clock latency at pin       0.35 to 0.38 ns   0.35 to 0.38 ns   the top's trunk is rebuilt as before; the eight pins
                                                               of release 1.3 lay at 366.8 to 379.1 ps
port reference             the register      a number: the     the register was read at its late arrival for input
                           nearest the mean  mean, less the    setup and its early one for hold, about 10 ps against
                                             source latency    the partition on each side
``in_*`` input, max        0.48 ns           0.47 ns           the partition alone missed by 22.8 ps at 0.48 ns in the
                                                               baseline, of which the reference register took about
                                                               10 ps; the top reached every partition with at least
                                                               10.7 ps to spare flat, so 10 ps more goes to the
                                                               partition
``rst_pix_n``              0.20 ns from the  0.16 ns from the  the partition takes 117 ps from the pin to its
                           pin to the        pin to the        synchronizer, and the top's repeater chain needs the
                           synchronizer      synchronizer      rest of the shorter period (0.465 ns)
other budgets              as in the table   unchanged         the baseline's flat boundary met on every one at
                           of version 2                        0.625 ns
=========================  ================  ================  =====================================================

Version 2 stays in the repository (``constraints/v2``) as released in release
1.3, and version 3 beside it (``constraints/v3``).

Partition constraint set, version 4
-----------------------------------

Version 4 is the one revision of the grade's set. It comes from the engine
timed flat with version 3 (the partition of run P28 in the eight placements of
run T30, the "before" table of the record *Flat timing of the grade*), at SS
for the maximum delays and FF for the minimum ones, by the rule of version 2:
each budget is what the top takes at its worst copy, the version 3 budget plus
the partition's own slack on the path, less the flat slack on the same path.
The budget then keeps up to 15 ps more at SS and 5 ps less at FF for the top.
The partition's own slacks come from ``make port-budgets-dof_stripe`` on run
P28's sign-off netlist and parasitics.

=========================  ================  ================  =====================================================
item                       version 3         version 4         flat measure (version 3, runs P28 and T30)
=========================  ================  ================  =====================================================
``in_*`` input, max        0.47 ns           0.43 ns           own +23.2 ps, flat +76.5 ps (``u_slice1`` to
                                                               ``u_stripe3/in_data_q[39]``): the top takes 416.7 ps
``in_*`` input, min        0.03 ns           0.033 ns          own +17.2 ps, flat +25.6 ps (``u_slice2`` to
                                                               ``u_stripe5/in_valid_q``): the top gives 38.4 ps
``out_ready`` max          0.29 ns           0.34 ns           own +89.0 ps, flat +48.8 ps (``u_merge3`` to
                                                               ``u_stripe6``): the top takes 330.2 ps
``out_ready`` min          0.03 ns           0.009 ns          own +37.9 ps, flat +21.9 ps (``u_merge3`` to
                                                               ``u_stripe7``): the top gives 14.0 ps
``in_ready`` output, max   0.365 ns          0.315 ns          own +68.9 ps, flat +132.8 ps (``u_stripe6`` to
                                                               ``u_slice3.upper_done``): the top takes 301.1 ps
``out_*`` output, max      0.315 ns          0.33 ns           own +53.7 ps, flat +47.7 ps (``u_stripe1`` to
                                                               ``u_merge0``): the top takes 321.0 ps
outputs, min               -0.01 ns          0.0 ns            own +41.0 ps, flat +65.1 ps (``u_stripe4`` to
                                                               ``u_merge2``): the top needs none after the pin,
                                                               and 14 ps before it
``cfg_max_rings``, scan    as version 3      unchanged         no boundary path of these groups was the worst of
ports, clock latency,                                          its copy
``rst_pix_n``
=========================  ================  ================  =====================================================

The flow's estimates
--------------------

Three estimates of the layout flow cost more at the shorter period and were
corrected before closure:

- M6 and M7 are estimated at 0.14 fF/um, the sign-off's capacitance for a
  wire among neighbours, in place of the spaced clock trunk's 0.113 fF/um.
  Other nets on those layers were 19% light before routing. The trunk's own
  estimate is now about a quarter slow before routing, which is common to all
  its sinks and moves no skew.
- The top's pixel port margins in the flow are set from the flow's own reading
  against the sign-off's (run record *Port margins of the layout flow*): the
  flow reads the inputs 35 to 42 ps worse on setup and 30 ps worse on hold, the
  outputs' setup within 5 ps and their hold up to 18 ps better. The flow
  therefore eases the inputs by 25 ps on setup and 20 ps on hold, keeps 5 ps on
  output setup, and adds 20 ps on output hold, where it had none.
- The partition's own constraints give their port delays as numbers (version
  3 above).

Port logic of the top
---------------------

At 0.625 ns a register that drives an output port launches at its late
arrival, about 30 ps after the mean that the budgets count from, which leaves
about 245 ps for its clock-to-output and the wire to the pin. In release 1.3
the placer put the reset synchronizer that gates ``pix_out_valid`` 350 um from
its pin, the one that gates ``pix_in_ready`` 350 um from its pin, and the
output FIFO 170 um from the right edge. Both synchronizers are now fixed
beside their pins before global placement, so that their gates follow them,
and the output FIFO's registers are kept in a region over the last 60 um of
the spine. The register block and the two registers that gate
``pix_in_ready`` are kept in a region over the first 60 um of the spine, by the
AHB-Lite and pixel input pins. The partition's reset synchronizer is fixed at
the logic band's top edge under its pin, since ``rst_pix_n`` has only 0.16 ns
from the pin to it. The partition's timing views are written from its
extracted parasitics, so that their minimum period is that of the routed
partition.

Clock arrivals of the top
-------------------------

The neighbours clock their registers at the mean arrival of the engine's own
registers, which the integration notes state for each clock and corner, so the
grade must keep it within 5 ps of release 1.3's. The tree builder balances the
top's registers against the partitions' insertion delay and grows ``clk_fab``
from its placed registers, so the mean moves with every layout. After the tree
a trim sets each column tree's root to BUFx16f and adds RVT buffers above the
top's own registers, one at a time on the column of ``clk_pix`` (or on
``clk_fab``) whose share of the registers brings the mean nearest its target.
The trim can only add delay, so the register block's region keeps ``clk_fab``'s
tree short. The target is release 1.3's mean at SS plus the flow's reading
above the sign-off's, which the sign-off of one layout of the partition gives
(run T35), since that reading follows the tree.

Figures of the grade
--------------------

The figures are those of the sign-off runs P32 and T38 of ``make signoff`` at
commit 58ba293 (record *Closure sign-off of the grade*), whose layouts equal
those of runs P31 and T37 byte for byte.

=====================================  ======================  ==========================================
figure                                 limit                   grade
=====================================  ======================  ==========================================
partition, setup at SS, hold at FF     0                       +17.5 ps, +11.3 ps
top, setup at SS, hold at FF           0                       +15.4 ps, +5.5 ps
engine flat, setup and hold            0                       every copy +26.9 / +11.3 ps, the top +12.9 / +5.5 ps
mean clock arrival, ``clk_pix``        within 5 ps of 0.592,   +0.1, +1.4 and +2.3 ps at SS, TT and FF
                                       0.476, 0.413 ns
mean clock arrival, ``clk_fab``        within 5 ps of 0.153,   -0.4, -1.7 and -2.3 ps at SS, TT and FF
                                       0.108, 0.082 ns
partition clock pins                   0.35 to 0.38 ns,        372.7 to 379.5 ps, 6.9 ps apart
                                       0.04 ns apart
insertion delay                        0.65 ns                 623.1 ps (``u_slice2.read_side``)
skew in a partition, overall           60 ps, 120 ps           30.3 ps, 64.5 ps
SLVT share of cells                    28%                     partition 23.4%, top 11.2%
cells as routed                        about 345,000           397,199 (8 x 47,385 + 18,119)
=====================================  ======================  ==========================================

The partition clock pins sit 0.5 ps inside the top of their window, which
leaves no room for a slower trunk. The cells rose by 5% over release
1.3's 377,233 with the repairs of the shorter period.

Static IR drop
==============

The drop limit of 3% of the supply is shared between the levels because their
drops add: 2% for the top, from the bumps to the partition pins, and 1% inside
a partition. The top is fed from a micro-bump array on M9, each rail on a 50 um
grid with 16 um pads, and each bump feeds the M9 straps under its pad at
several points (design review finding 7). The workload draws 154.1 mW in a
partition (run P11), of which 135.9 mW is in its macros, and 1.245 W in the
engine (run T8), against an estimate of 0.85 W made before routing. That is
0.22 A on each rail of a partition.

Top grid
--------

The top's grid is a mesh in which every via joins two adjacent layers where
their straps cross, so that no via is stacked and no pad is wider than the
strap it lies on. M6 and M7 allow at most 0.640 um of width across the
layer's direction, and V6 cuts must stand 45 nm apart.

=======  ==========  ===========  =========  ========================================
layer    width (um)  pitch (um)   cut pitch  where
=======  ==========  ===========  =========  ========================================
M1, M2   0.018       0.54         0.036      cell rails of the spine and channels
M5       0.120       5.4          0.058      spine and channels
M6       0.288       10.8         0.058      spine and channels; the partitions' own
                                             M6 straps are their supply pins
M7       0.544       10.0         0.34 x     whole die, VDD and VSS 5 um apart
                                  0.08
M8       1.6         10.0         0.078      whole die, 1.0 um between the rails
M9       1.6         10.0         0.114      whole die, 1.0 um between the rails
=======  ==========  ===========  =========  ========================================

The cut pitch is that of the vias from the layer below. A partition's 41 M6
pins of a rail each cross 26 M7 straps of that rail, so each rail of a
partition joins the top through 1,066 crossings of six V6 cuts.

Judging the drop
----------------

The sign-off's solver draws a hardened block's current at the midpoint of
each of its pin shapes, so a partition's 0.22 A enters the top's grid in one
column at its centre. The partition's own grid takes it along the whole of
every pin, through M5 straps 2.7 um apart. The top's share is therefore judged
by an own check that splits each partition's power into 2.7 um pieces along
its pins and feeds the same bump points (``scripts/partition_ir.py``), and the
sum of both levels by ``scripts/ir_sum.py``, which adds the top's drop at each
partition's pins to the partition's own worst drop. With the current drawn
at the midpoints, the sign-off reads 6.0% on VDD and 4.7% on VSS on the grid
of run T9b, against 11.9% and 8.8% on that of run T8.

=========================================  =========  =========  ============
figure                                     VDD        VSS        run
=========================================  =========  =========  ============
partition, own drop, ideal pins            0.76%      0.71%      P11
top, at the partitions' pins (own check)   0.94%      1.33%      T9b
top, worst anywhere (own check)            1.28%      1.33%      T9b
both levels at the worst partition         1.71%      2.04%      P11 and T9b
=========================================  =========  =========  ============
