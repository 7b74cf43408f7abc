.. ---------------------------------------------------------------------------
.. specification.rst  Olearia-WARP block specification
.. ---------------------------------------------------------------------------

==========================================
Olearia-WARP perspective-warp engine
==========================================

1 Design
========

Olearia-WARP is the perspective-warp engine of a projector image processor.
For every panel pixel it computes a source coordinate through a central
projection, reads the 2x2 source neighbours from a tile cache and
interpolates them bilinearly. Four lanes work on four adjacent panel pixels of
one line, so a group of four pixels (120 bits) leaves per cycle on a
valid/ready stream. The source frame lies in external memory and is read
through a 128-bit AXI4 read master. Coefficients and control arrive over a
32-bit AHB-Lite slave on the fabric clock.

The block is one flat level, ``olearia_warp``, in sky130hd with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The lane count is the Verilog
parameter ``LANES``. The plan accepts 2 to 4 lanes; the block is built and
laid out at 4, which is the only value that this specification times and
sizes, and builds of 2 and 3 lanes are simulated by the testbench's lane
runs. With ``LANES`` below 4 a group holds ``LANES`` adjacent pixels, a line
is PW / ``LANES`` groups, and the panel width PW must be a multiple of
``LANES``.

The ports, the register map and the ordering rules are given in the
interface specification (Olearia-WARP interface, sections 1 to 4).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Either clock may run at its
period in the table or slower, in any ratio to the other, and the reset
length of section 2.3 then counts cycles of the slower clock.

.. table:: Clocks

   ==============  ===========  ============  ==========  ==========
   Clock           Func period  Shift period  Setup unc.  Hold unc.
   ==============  ===========  ============  ==========  ==========
   ``clk_core``    9.52 ns      40 ns         0.286 ns    0.05 ns
   ``clk_fabric``  20 ns        40 ns         0.6 ns      0.05 ns
   ==============  ===========  ============  ==========  ==========

Timing is signed off at ss_100C_1v60 with maximum RC for setup and at
ff_n40C_1v95 with minimum RC for hold, with 5% on-chip variation on cells and
nets. The SRAM views are typical only, so every macro path carries a 10%
derate and its figures are estimates.

2.2 Modes
---------

The table lists the two sign-off modes.

.. table:: Modes

   ========  =============  ===========  =====================================
   Mode      ``scan_mode``  ``scan_en``  Clocking
   ========  =============  ===========  =====================================
   func      0              0            both clocks at their own rates
   shift     1              1            both clock ports from one 25 MHz
                                         tester clock, timed as synchronous
   ========  =============  ===========  =====================================

Full scan uses eight chains, ``scan_in[n]`` to ``scan_out[n]``, balanced
within 10%. The scan pins stand together near the southwest corner, so each
chain runs as a loop from its pins through one wedge of the L and back. A
chain stays in one clock domain where possible. The few clk_fabric flops
form one run inside one chain, with a lockup latch where the chain enters
and where it leaves them, so that every chain starts and ends on clk_core
flops, the clock that times ``scan_in`` and ``scan_out``. No chain ends on
the first stage of a synchronizer. In ``scan_mode`` the synchronized resets are replaced by
the reset ports, so that every flop is controllable.

2.3 Resets
----------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. ``rst_core_n`` is the AXI ARESETn and
``rst_fabric_n`` the AHB-Lite HRESETn. The flops that face a port (the AHB
address phase, the ``sync_frame`` and ``sync_line`` inputs, the AXI and stream
handshakes) take the reset port directly, so that a transfer in the first
cycle after a reset ends is seen. The rest of each domain is released two
cycles later through ``warp_reset_sync``. Until that release the interface
holds the transfer: the AHB slave inserts wait states, and a ``sync_frame``
is kept pending.

While ``rst_core_n`` is asserted, ``pix_valid``, ``axi_arvalid`` and
``axi_rready`` are low, every core register and counter returns to its reset
value, and an AHB access to the block is answered with an ERROR response. An
AHB transfer that is waiting on the core when ``rst_core_n`` is asserted ends
with ERROR. The block keeps no state across a core reset: the tags are
invalid and the frame is abandoned.

While ``rst_fabric_n`` is asserted, the core domain keeps its registers and
finishes the running frame. A register access that the core had already
taken is completed in the core whole; one that it had not taken is dropped
whole. The address and data that the fabric side holds for the core have no
reset, so they stay stable until the core has sampled them.

Each reset must be held for at least 4 cycles of the slower clock, with both
clocks running (80 ns, or 9 cycles of ``clk_core``, at the periods of
section 2.1). The longest leg that a reset clears is a two-flop synchronizer
in the other domain followed by one cycle of the receiving handshake state,
which takes 3 cycles of the slower clock, and one cycle is added for the
unknown phase between the clocks.

3 Arithmetic
============

3.1 Central projection
----------------------

For panel pixel (x, y) the source coordinate is

   u = (A x + B y + C) / (G x + H y + I)

   v = (D x + E y + F) / (G x + H y + I)

The numerators are U and V and the denominator is W. Pixel centres lie on
integer coordinates in both frames.

3.2 Number formats
------------------

The table gives the format of each quantity. Q\ *m*.\ *n* is a two's
complement number with *m* integer bits, sign included, and *n* fractional
bits.

.. table:: Formats

   =================================  ==========  ======  =========================
   Quantity                           Format      Bits    Note
   =================================  ==========  ======  =========================
   A, B, D, E, G, H                   Q8.24       32      steps along x and y
   C, F, I                            Q16.16      32      values at pixel (0, 0)
   U, V, W accumulators               Q16.24      40      wrap modulo 2^40
   normalized W (M)                   1.19        20      integer in [2^19, 2^20)
   aligned U, V (Us, Vs)              integer     33      signed
   reciprocal R                       integer     23      about 2^41 / M
   source coordinate u64, v64         Q.6         signed  1/64 pixel units
   pixel                              3 x 10      30      red 29:20, green 19:10,
                                                          blue 9:0
   interpolation weight fx, fy        0.6         6
   =================================  ==========  ======  =========================

C, F and I are shifted left by 8 bits into Q16.24. Software must choose the
coefficients so that U, V and W stay within +/-2^15 over the panel, since
the accumulators wrap.

3.3 Stepping
------------

Lane L (0 to ``LANES`` - 1) computes pixel x = ``LANES`` g + L of group g.
Each lane keeps a frame origin, a line accumulator and a pixel accumulator
for each of U, V and W. The frame origin of U holds C + L A, and the others
alike. The first group of a frame takes the frame origin, and the first
group of any later line takes the line accumulator. When a group takes the
first value of a line, the line accumulator is loaded with that value plus
B. When any group takes its value, the pixel accumulator is loaded with that
value plus ``LANES`` A, and each later group of the line takes it. All
additions are exact, so U, V and W carry no rounding error at any pixel.

The frame origin is loaded from the active set in every cycle and has no
enable. A frame that starts in cycle n + 1 copies the pending set at the end
of that cycle, the origin takes the copied set at the end of cycle n + 2,
and the first group steps in cycle n + 3 (section 9). This also holds for a
frame that starts straight after another one with a set committed during it.

The sequencer's frame-start and line-start flags choose the value. Both are
set at the end of the frame-start cycle, and the line-start flag is set
again by the step of a line's last group. Each is held until its group's
step is taken, so a stall in the cycle of a line's first step only delays
that step. The first step of a frame cannot stall, because a frame starts
only when the previous frame's last group has left. Outside a frame the
lanes select the frame origin, so that no unknown value enters the pipeline
after a reset.

3.4 Reciprocal and projection
-----------------------------

The reciprocal of W serves both coordinates. Its steps are given in integer
arithmetic on the raw 40-bit values, with >> an arithmetic shift that rounds
towards minus infinity.

1. A lane whose W is not positive gives the border colour. Otherwise k is the
   position of the leading one of W (0 to 38).
2. Normalization: for k >= 19, M = W >> (k - 19), Us = U >> (k - 19) and
   Vs = V >> (k - 19); for k < 19 the same values are shifted left by
   19 - k. A lane whose Us or Vs lies outside [-2^32, 2^32) is outside the
   source.
3. Seed: i = M[18:14] and f = M[13:6]. The table entries are
   T0(i) = floor(2^20 / (32 + i)) and T1(i) = T0(i) - floor(2^20 / (33 + i)).
   The seed is Y0 = T0(i) - ((T1(i) f) >> 8), about 2^34 / M.
4. Refinement, one Newton step: P = M Y0, E = 2^35 - P, and
   R = (Y0 (E >> 12)) >> 15, about 2^41 / M.
5. Projection: u64 = (Us R + 2^34) >> 35 and v64 = (Vs R + 2^34) >> 35,
   the source coordinate in units of 1/64 pixel.

The error bound sets the widths. The target is one unit of the last place,
1/64 pixel, for panels and sources up to 2048 x 2048. Truncating W to 20
bits changes the quotient by less than 2^-19 of its value and the reciprocal
is within 2^-20.4 of 2^41 / M, so at u = 2048 the value before rounding is
within 0.006 pixel, and the rounding adds at most 1/128. Over 200,000 random
cases with u and v in [-10, 2100) and W from 2^20 to 2^39 the reference model
finds the largest error against the exact quotient to be 0.69 of 1/64 pixel
(0.67 where U and V also stay inside the 40-bit accumulators). Y0 needs 16
bits, P and E 35 bits and R 23 bits.

3.5 Window and clamping
-----------------------

A lane is inside the source when W is positive, neither Us nor Vs
overflowed, 0 <= u64 < 64 SW and 0 <= v64 < 64 SH, where SW and SH are the
source width and height. Any other lane gives the border colour and reads
nothing. Inside the source, x0 = u64 >> 6, fx = u64 mod 64, y0 = v64 >> 6 and
fy = v64 mod 64. The second column is x1 = min(x0 + 1, SW - 1) and the second
row y1 = min(y0 + 1, SH - 1), so no read leaves the source. Note that the
window starts at the pixel centre, so a coordinate in [-0.5, 0) gives the
border colour and one in [SW - 0.5, SW) repeats the last column.

3.6 Bilinear interpolation
--------------------------

With p00 = (x0, y0), p10 = (x1, y0), p01 = (x0, y1) and p11 = (x1, y1), each
10-bit colour c is interpolated first along x and then along y.

   top = p00 (64 - fx) + p10 fx

   bottom = p01 (64 - fx) + p11 fx

   out = (top (64 - fy) + bottom fy + 2048) >> 12

The horizontal sums keep all 16 bits, and the result never exceeds 1023.

4 Pipeline
==========

4.1 Cycle table
---------------

In the table, cycle n is the clock period in which a stage's logic works,
and its result is registered at the end of that cycle. A group of four
pixels moves through one stage a cycle unless the front end is stalled.

.. table:: Hit pipeline

   ======  ==================================================================
   Cycle   Stage
   ======  ==================================================================
   0       stepping: the group's U, V and W are selected from the
           accumulators; leading one of W, normalization of W, U and V
   1       seed lookup and linear correction
   2       Newton product P
   3       reciprocal R
   4       products Us R and Vs R
   5       rounding, range test, clamping, tile and column indices
   6       tag lookup and bank-conflict check, bank addresses registered
   7       address wire to the macros, which sample it at the end of the cycle
   8       macro read, data after the falling edge, captured beside the macro
   9       crossbar and horizontal interpolation
   10      vertical interpolation into the output buffer
   11      the group is on ``pix_data`` with ``pix_valid``
   ======  ==================================================================

A group is stepped in the cycle in which stage 0's result is registered,
which is a cycle with the front end not stalled. A group that stage 0
presents while the front end is stalled is not stepped yet. The nominal hit
latency is 11 cycles from stepping to leaving, three cycles below the
requirement's 14, which leaves three cycles for splits (section 4.3).

The stepping cycle holds no adder on the group's path. The frame origin,
the line accumulator and the pixel accumulator already hold every value
that a lane can take (section 3.3), so stepping selects one of three
registers, and the leading one and the normalization follow in the same
cycle. The additions that load the accumulators run beside it. The select is
driven by the frame-start and line-start flags and not by the stall, which
only enables the registers. The latest path of the cycle runs from the
flags through the select to the leading one of W and the normalizing shift.
Synthesis at ss, with the setup uncertainty, finds a period of 8.01 ns for
the stage alone against the 9.52 ns of the clock (run record of the hit
latency attempts). The placed setup slack of the stepping registers at ss
is given in the run record of layout R7.

The tag stage's register drives each macro's ``addr1`` and ``csb1`` directly,
so the address wire has all of cycle 7. The fill unit's write registers
drive ``addr0``, ``din0`` and ``csb0`` directly too, so a fill write is
sampled at the edge after the one that registers it. The crossbar shares
cycle 9 with the horizontal step.

4.2 Stalls
----------

Every stage after the tag check moves on every cycle, so the macros, the
crossbar and the interpolators never stall. The front end (cycles 0 to 5)
stalls as one when the tag stage cannot take a new group. The stall is a
flop output, registered before it fans out, and the group that enters during
the cycle in which the stall is registered waits in a skid register at the
tag stage. The tag stage stalls for a miss, for the second and later parts
of a split group, and when the output buffer has no free entry.

4.3 Hit latency
---------------

A group whose tiles were resident at its tag check and which waited on no
row leaves 11 cycles after its stepping, plus one cycle for each further
part of its own split, plus one cycle for each split cycle decided at the
tag check while the group was in the front end, plus the cycles it waits
for ``pix_ready``. While a group passes the six front-end stages, the tag
stage works on the six groups ahead of it. The requirement's bound of 14
cycles therefore holds for such a group when its own splits and those of
the six groups ahead of it add up to at most three cycles, with
``pix_ready`` high.

The table gives the reference model's count of split cycles in any seven
consecutive groups of each keystone test frame, with every tile resident,
and the hit latency that follows.

.. table:: Hit latency of the keystone test frames

   =================  ==================  ====================
   Frame              Split cycles in 7   Hit latency (cycles)
   =================  ==================  ====================
   ``keystone_v80``   0                   11
   ``keystone_h80``   2                   13
   ``keystone_v90b``  0                   11
   =================  ==================  ====================

The vertical keystone frames have no split. On the horizontal keystone frame
the lines fall by up to 0.08 row a pixel, and neighbouring lanes that
straddle a source row split their group (section 5.3). Frames with more than
three split cycles in seven groups exceed the bound of 14 cycles, and they
are a limit of the design. Groups split on every map with a source step
above about 1.33 pixel, since a group splits whenever its four lanes span
more than six source columns (section 5.3). With every tile resident, a
keystone corrected by 80% on both axes (case ``keystone_hv80``, source step
1.55) reads 18 cycles. A second
read of a bank in one cycle through the macro's read-write port would remove
most of those splits, but it would double the read data at the corner of the
L and would need the fill unit to hold AXI beats while a read takes the
port, so it is not used.

The block measures its own hit latency. Each group carries the low 8 bits
of a free-running cycle count from its stepping cycle and a hit flag, which
is set when the group is stepped. The tag stage waits on a row when the
first lane of its group that does not fit needs a tile that is not resident
or a row that is not valid, whether or not that row is pending. A wait for a
row that a prefetch made pending is such a wait, although it makes no demand
request and does not count in ``MISS_COUNT``. In every cycle of such a wait
the group at the tag stage loses its flag, and in the cycle after it every
group in the front-end registers loses its flag, which includes the group
stepped in the cycle of the wait. A group that keeps its flag therefore
waited on no row, its own or that of an earlier group.

The age of a group is the cycle count less its stamp. A group whose age
reaches 255 is marked wherever it waits, and its age then reads 255. When a
flagged group is first offered on ``pix_data``, its age is compared with the
register ``HIT_LATENCY_MAX``, which keeps the largest value since the frame
started. The register includes the cycles that groups waited for
``pix_ready``, so it is held to the 14-cycle bound only over a frame run
with ``pix_ready`` high. A stall of S cycles on ``pix_ready`` adds S to the
latency of every group in the block at that time, so one stall on a frame
without splits reads 11 + S.

5 Tile cache
============

5.1 Tiles and banks
-------------------

A source tile is 12 x 8 pixels; tile column tx = x div 12 and tile row
ty = y div 8. The twelve banks are numbered b = (x mod 6) + 6 (y mod 2), so
the four pixels of any 2x2 window lie in four different banks, even rows in
banks 0 to 5 and odd rows in banks 6 to 11. The bank word address is
{slot[5:0], r[2:1], c div 6}, where r = y mod 8 and c = x mod 12, and the word
holds the pixel in bits 29:0 with bits 31:30 zero. A tile has eight words in
each bank.

The 64 slots are direct-mapped by slot = {ty[0], tx[4:0]}. A source up to
384 pixels wide therefore keeps two tile rows resident, and the four tiles
of a window map to four different slots.

5.2 Tags
--------

Each slot has a tag in flops: the tile position (tx 8 bits, ty 8 bits) and,
for each of the tile's eight pixel rows, a valid bit and a pending bit. A row
is valid once its last beat has been written, and pending from its fill
request until then. The tag unit is the only writer of tags. A frame start
clears every valid and pending bit, and it waits until the fill unit is
idle, so that no fill of the old frame completes into the new one.

The tag check of a group and the lookup of a request both see the tags as
they were registered at the start of the cycle. A row completion in the same
cycle sets the row's valid bit and clears its pending bit at the end of the
cycle, together with whatever the lookup writes. The tag check therefore sees
a completed row as valid from the next cycle, with no bypass, and a slot
whose last pending row completes can be re-assigned from the next cycle. A
lookup that saw the pending bit already cleared while the valid bit was set
only after it would request the row again and leave it valid and pending at
once.

5.3 Lookup and split
--------------------

The tag stage reads the tags of two adjacent tile columns in both slot-row
parities, four slots a cycle. The first column is that of the first
remaining lane of the group that lies inside the source (the anchor), and
the second is the next column, or the previous one when the last group ran
from right to left, as a registered direction flag records. Reading both
parities lets a part use any two tile rows. A group is issued in parts, in
lane order. A part is the longest run of remaining lanes in which each lane
is a border lane, or has all four pixels in tiles of those two columns, each
tile's tag matching and each needed row valid, and needs no bank word that
differs from a word of an earlier lane of the part in the same bank. Lanes
that need the same word share it. The anchor always fits once its tiles are
resident, so every group makes progress, whatever the direction and step of
the map. A group splits when its lanes span more than six source columns,
which needs a source step above about 1.33 pixel, when its lanes reach
beyond two tile columns, and on a sloping line where neighbouring lanes
straddle a source row. At source steps below 2 neighbouring lanes share a column, and
across a row straddle they need two rows of one parity in that column, which
are two words of one bank.

These causes hold with every tile resident. A group also issues in parts
when its first lanes fit and a later lane waits for a row that is still
being filled (section 5.4). This happens where the lanes catch up with the
fill of the next tile column, for example on the first lines of a frame, and
``SPLIT_COUNT`` counts these parts as well.

5.4 Misses
----------

The lanes of a part ahead of a lane that misses still issue in the same
cycle. When the first lane that does not fit is stopped by a tile that is not
resident or a row that is not valid or only pending, the tag stage requests
the missing rows of that lane, one tile a cycle, and stalls until they are
valid. A request for a slot that holds another tile re-assigns the slot: the
new position is written and every valid bit is cleared. The rows that are
neither valid nor pending become pending and go to the fill unit as one
request (slot, tile, row mask). Demand requests take priority over
prefetches.

The demand request is a level. The tag stage presents it in every cycle in
which the waiting lane has a tile that is absent or a needed row that is
neither valid nor pending. The tag unit takes it when the fill request
register is free and, for a slot that holds another tile, when none of that
slot's rows is pending. In any other cycle the request is not taken and is
presented again in the next one. A request made once only could be refused
while the slot still had rows of another tile pending, and the group would
then wait for ever.

5.5 Eviction and order
----------------------

A slot is never re-assigned while any of its rows is pending: a demand
request for such a slot waits until those fills complete. Every row
completion therefore belongs to the slot's current tile and a pending row.
Dropping completions for a re-assigned slot instead would fail when a slot
goes from tile A to B and back to A within one fill latency, since the stale
completion of A would mark a row valid that a later write of B overwrites.

Each slot keeps a 2-bit age: read on the lanes' current line, on the
previous line, or older. It ages when a group with a new line number enters
the tag stage, and a read, a demand request or a re-assignment sets it to
the current line. A demand request re-assigns its slot whenever no row is
pending. A prefetch re-assigns a slot only when the old tile is finished:
its age is older than the previous line, or it is older than the current
line and the lanes have passed the old tile's column on the current line in
their direction. For sources wider than 384 pixels, where the tiles of one
tile row alias, a prefetch may also replace a tile of its own tile row that
the lanes have passed or that lies beyond the new tile in the lanes'
direction. A prefetch request carries no line number, so this clause applies
to every prefetch, also to one for a later line. Such a prefetch can evict a
tile of its tile row that the current line still needs, and the lanes then
miss on it and read its rows again. This costs reads on sources wider than
384 pixels and never a wrong pixel, because a slot is re-assigned only with
no row pending and a read is issued only for valid rows of the matching
tile. On the 1920-wide test case (testbench run ``r4_wide``) the lines after
the first leave every 962.8 cycles, against the 960 cycles that the 960
beats of their rows take at one beat a cycle, so the extra reads cost that
case at most 0.3% of its rate. On a source up to 384 pixels wide, two tiles of one tile row never
share a slot, so the clause never applies. A prefetch that finds the old
tile of another tile column still in use is dropped rather than held, so
that one busy slot does not block the prefetches behind it. A prefetch for
another tile row of the same tile column is held until the lanes leave the
old tile. The prefetcher can run more lines ahead than the two tile rows
that a column holds, most of all with fewer lanes, and a dropped row would
cost a demand miss on each of its tiles.

A read is issued only for rows that are valid, and it reaches the macro
within 2 cycles of its tag check. A fill write reaches a macro at least 3
cycles after the request that re-assigned the slot, because the AXI read
address and the first data beat each take at least one cycle, so a read that
was checked against the old tile is never overwritten before it samples.

6 Fill
======

The fill unit reads each requested pixel row of a tile from memory and
writes it through the macros' read-write ports. It queues two requests; the
list of 18 outstanding bursts is the real buffer, and a deeper queue would
only put more prefetches ahead of a demand request. The source pixel (x, y) lies
at byte address BASE + y STRIDE + 4x, with BASE and STRIDE multiples of 16
bytes and the source width a multiple of 4. A tile row is one burst of three
16-byte beats (``axi_arlen`` = 2, ``axi_arsize`` = 4, ``axi_arburst`` = INCR)
at BASE + y STRIDE + 48 tx. A row whose beats would cross a 4 KB boundary is
read as two bursts, one beat then two or two beats then one, as AXI4
requires. The last tile column reads only the beats inside the source width,
and a row at or beyond the source height, or a tile column past the width,
is not read: its request completes at once and writes nothing. Bits 31:30 of
each bank word are written as zero. A row's completion is registered at the
same edge as its last beat's write registers.

Each beat holds four pixels of one row, which go to four different banks of
one row parity in the same cycle. Beat j of row r of a tile covers columns
4j to 4j + 3. ``axi_rready`` is high outside reset. The unit keeps up to 18
bursts outstanding, enough to stream one beat a cycle at a memory latency of
48 cycles with bursts of three beats. Data returns in order, since every
burst uses one ID. Every response other than OKAY sets
``STATUS.AXI_ERROR``, including EXOKAY, which a normal read should never
receive. The beat is written as returned whatever its response.

7 Prefetch
==========

The prefetcher requests the tiles of a panel line a set number of lines
ahead of the lanes (``PREFETCH.LINES``, 8 after reset). At each frame start
it begins at line 0, so that the first lines stream in before the lanes need
them. A central projection carries a panel line to a straight source
segment. The prefetcher steps U, V and W at both ends of its line, divides
them with an iterative divider to find the segment's end points in whole
pixels. One 41-bit adder serves the scaling by PW - 1 at frame start, the
line steps and four restoring divisions, about 65 cycles a line, which is
below the 80 cycles that the lanes take for a 320-pixel line. The walk uses
a power-of-two number of points with steps of at most 11 columns and 7 rows,
so that it keeps ahead of the lanes, and at each point requests the rows of
up to 2 x 2 tiles, skipping a request equal to either of the last two. A
line whose end point has a W that is not positive is skipped. The engine
starts one cycle after the frame start, once the active set has been
copied. The tag unit drops a prefetch whose rows are already valid or
pending. The lanes never wait on the prefetcher, and its requests change no
output pixel.

A line is dropped, with the requests that the prefetcher still holds, once
the lanes have passed it (the group at the tag stage is on a later line) or
the frame's last group has left. Requests already handed to the tag unit
and queued for the fill unit are still read. A frame that waits starts only
when the fill unit is idle (section 9), so it may start up to one memory
latency, plus the beats of the rows still queued, after the last group has
left.

8 Output
========

The output buffer holds eight groups. The tag stage reserves an entry at a
group's first part, and each part writes its lanes into that entry. An entry
is occupied from the tag check (cycle 6) until the cycle after its group
leaves, about seven cycles at full rate, so eight entries sustain one group a
cycle and ``pix_ready`` never stalls the macros or the crossbar.
``pix_data`` carries lane 0 in bits 29:0. ``pix_sof`` marks the first group
of a frame and ``pix_eol`` the last group of each line. The stream follows
the AXI4-Stream rules: once ``pix_valid`` is high, it and the data stay until
``pix_ready`` is sampled high.

9 Frames and lines
==================

Every sampled ``sync_frame`` makes a frame pending, also while
``CTRL.ENABLE`` is clear, so that one that comes in the first cycle after a
core reset is kept until software enables the block. A frame starts when
``CTRL.ENABLE`` is set, a frame is pending, the previous frame's last group
has left and the fill unit is idle. At the start
the pending set is copied to the active set if ``CTRL.COMMIT`` is set, which
also clears the bit, every tag is invalidated, the per-frame counters are
cleared, and the prefetcher and the lanes start at line 0. With the block
idle, a ``sync_frame`` that is high in cycle n starts the frame in cycle
n + 1 and steps the first group in cycle n + 3, so a border-only frame shows
its first group on ``pix_data`` in cycle n + 14.

The lanes then step the panel lines one after another without gaps, each
line PW / ``LANES`` groups wide. A ``sync_frame`` that arrives during a frame
is kept pending until that frame's last group has left, and it then starts
the next frame; further early ``sync_frame`` pulses while one is pending set
``STATUS.OVERRUN`` (only while ``CTRL.ENABLE`` is set) and are merged into
it. ``sync_line`` paces nothing: the k-th ``sync_line`` after a frame's
``sync_frame`` checks that line k - 1 has left completely, counting a line
that left in the same cycle, and if not it sets ``STATUS.UNDERFLOW`` and
counts in ``UNDERFLOW_COUNT``. A ``sync_line`` in the cycle of a
``sync_frame`` belongs to the old frame. It is checked against that frame's
count and lines and is not counted for the new one. Lines past the panel
height are not checked, nothing is checked while ``CTRL.ENABLE`` is clear,
and a frame that is still waiting to start underflows at its first
``sync_line``. The height is that of the set that the frame runs with, so
a frame still waiting to start is checked against the pending set's
height while ``CTRL.COMMIT`` is set and against the active set's
otherwise.

Both sync inputs are sampled at the end of the cycle in which they are
high, so a ``sync_line`` in cycle n is checked in cycle n + 1, the cycle in
which a ``sync_frame`` of cycle n starts the frame of an idle block. A frame
that waits only for ``CTRL.ENABLE`` starts in the cycle after the write
that sets it, and clearing ENABLE stops no frame that has started. The
interface specification (section 4.5) gives the outcome of requests that
meet in one cycle.

10 Throughput
=============

Over a 320 x 200 test frame four lanes must deliver 64,000 pixels in at most
21,333 cycles, three quarters of the peak of 16,000, measured from the
``sync_frame`` to the last group with ``pix_ready`` held high. A 320 x 200
source is 27 x 25 tiles, or 16,000 beats when each row is read once (the
last tile column reads two beats), so the AXI port must be busy for 75% of
the frame.

The test frames are keystone corrections of a 320 x 200 source onto a 320 x
200 panel: a vertical keystone whose top edge is 80% of the bottom, a
horizontal one whose left edge is 80% of the right, and a vertical keystone
of 90% whose picture is scaled to leave 10 border lines at the top and at
the bottom. Their source steps stay below 1.25 (1.249, 1.248 and 1.234). The
vertical keystones have no sloping lines and no split group; the horizontal
one has 1,369 split groups, each costing one cycle, with up to two extra
cycles among seven groups. The corners of each map, taken at pixel edges
(-0.5 and 319.5), are given in the test case descriptions. The cycle budget
of each frame counts 16,000 cycles of issue plus the splits, the first
lines' fill before the prefetcher is ahead (about 8 lines, whose tiles
arrive at one beat a cycle), the slot aliasing between tile rows k and k + 2,
and the border lines, which read nothing. The measured figures stand in the
run records.

A source wider than 384 pixels does not keep two tile rows in 64 slots, so
its tiles are read again on every panel line. Reading only the rows that a
line uses gives 960 beats a line for a 1920-wide source, or at most 2 pixels
a cycle (about 210 Mpixel/s, 91 Hz at 1920 x 1200). That covers the 60 Hz
panel rate but not 120 Hz, and is a limit of the design; the testbench
measures it.

11 Floorplan
============

11.1 Outline
------------

The block is an L: the bounding box without its northeast quarter, which
holds the panel timing controller. The outline was first sized from the
synthesized cell and macro area at a starting utilization of 55% over the
core of the L, with a core margin of 10.12 um on the sides and 10.88 um at
top and bottom. The table gives the outline at RTL freeze and that of the
block as it goes to the chip (layout R9), which carries the 11-cycle hit
path. The floorplan now takes R9's outline as fixed figures (section 12)
and reports the utilization that the synthesized area gives over it.

.. table:: Outline

   ==========================  ===========================  ===========================
   Figure                      At RTL freeze                Layout R9
   ==========================  ===========================  ===========================
   Width (bounding box)        3,259.56 um                  3,249.44 um
   Height (bounding box)       3,258.56 um                  3,247.68 um
   Notch (northeast quarter)   1,629.78 um x 1,629.28 um    1,624.72 um x 1,623.84 um
   Area of the L               7.966 mm2                    7.915 mm2
   Rows and sites              unithd, 2.72 um x 0.46 um    unithd, 2.72 um x 0.46 um
   ==========================  ===========================  ===========================

The die is the bounding box, and the notch is kept free by a placement
blockage and a routing obstruction on met1 to met5. A die drawn as a
polygon was tried, but the router could not reach pins on the notch's
inner edges.

11.2 Macros
-----------

Each leg holds six banks in two columns of three, with at least 60 um
between macros and between a macro and the core edge. Banks 0 to 5 stand
in the northwest leg and banks 6 to 11 in the southeast leg. Every macro is
mirrored about its x axis, so that the ``dout1`` pins face south: towards
the corner of the L in the west leg, and into the channels that run west to
the corner in the south leg. The crossbar, the interpolators and the tag
unit are placed around that corner. Edges with pins sit 1.5 um off a
6.9 um global-routing tile boundary, because a tile cut mostly by a macro
left its pins unroutable.

Channels that no ``dout1`` edge faces hold no cells. Where the legs meet the
corner, a band 200 um wide along each leg's inner edge is placed at half
the usual density, and the west mouths of the south leg's channels at a
quarter, so that the read data turning into the corner keeps its routing
tracks. Every SRAM signal input is driven by a buffer of its own, placed
just outside the macro's halo under the pin. An SRAM pin is on met4 only,
and a long net reaching it over met4 would break the antenna rule with no
diffusion credited, so the wiring that reaches the pin is kept short.

11.3 Pins
---------

The table gives the edge of each pin group, as a share of the southwest
quadrant's side counted from the southwest corner of the die (from the
notch's corner for the syncs). Vertical edges use met3 and horizontal
edges met2.

.. table:: Pin groups

   ==============================================  ====================  =============
   Ports                                           Edge                  Stretch
   ==============================================  ====================  =============
   ``scan_en``, ``scan_mode``, ``scan_in``,        west                  0.06 to 0.14
   ``scan_out``
   ``axi_*``                                       west                  0.16 to 0.56
   ``clk_core``, ``rst_core_n``                    west                  0.58 to 0.61
   ``clk_fabric``, ``rst_fabric_n``                west                  0.64 to 0.67
   ``ahb_*``                                       west                  0.68 to 0.96
   ``pix_*``                                       south                 0.12 to 0.88
   ``sync_frame``                                  notch, west-facing    0.03
   ``sync_line``                                   notch, south-facing   0.03
   ==============================================  ====================  =============

11.4 Power grid
---------------

``vccd1`` and ``vssd1`` run in met1 rails along the rows, in vertical met4
straps of 1.6 um at a pitch of 54.28 um and in horizontal met5 straps of
1.6 um at a pitch of 27.2 um, which are the block's supply pins. Each SRAM
has a ring of 1.6 um met3 and met4, 2 um off its edge, joined to its own
supply pins and to the straps above. Taps stand every 14 um in every row.

11.5 Clock trees
----------------

Both clock ports enter on the west edge. The ``clk_core`` tree is built by
the layout scripts from the floorplan, of ``clkinv_8`` clock inverters, so
that the kit release changes nothing in it. A root inverter beside the pin
drives three trunks: one into the middle of the corner's registers, one
for the clock gates and one for the gate of 406 registers. The output of
the corner's first trunk cell, halfway from the pin, drives the corner's
second trunk cell and each leg's trunk, so that a leg's clock paths share
the root and that cell with the corner's, and the derate acts only on the
levels below. The table gives the branches.

.. table:: Branches of the clk_core tree

   ==========  ============  ============================  ======  ==========
   Branch      Trunk cells   Below the trunk               Leaves  Cells to a
                                                                   register
   ==========  ============  ============================  ======  ==========
   Corner      2             splits 2, 2, 2, 2, 2, 4, 4    512     10
   West leg    3, after the  a cell for each row of        12      8
               corner's      SRAMs, one for each SRAM,
               first         two leaves along its edge
   South leg   5, after the  the same                      12      10
               corner's
               first
   Gates       5             2 levels below each gate      \-      at most 10
                                                                   with the
                                                                   gate
   West ports  7, after the  one level of two leaves       2       10
               corner's
               first
   Large gate  3             4 levels below the gate       \-      10 with the
                                                                   gate
   ==========  ============  ============================  ======  ==========

A gate whose output would read over 0.30 ns of slew at ss gets a clock
buffer beside it at the tree stage, counted in the table's last column.

The corner holds nine tenths of the registers, so its splits are many and
its trunk short; below its trunk its registers are cut at their medians,
along the longer side, with a cell at the middle of each part, and a leaf
drives about 19 registers. A leg's registers stand in short rows along the
south edges of its SRAMs, where the read data leave them, so a leg is cut
by SRAM and not by median: a register in a leg belongs to the SRAM along
whose south edge it stands, unless the corner's quadrant is nearer, and
each SRAM's registers, about 33, take two leaves.

Clock-pin slew is held by the leaves: a leaf whose registers read more
than 0.19 ns at ss on placed wires with ``clkinv_8`` is cut in two at the
median, the second half taking a cell of its own from the same net, and a
cell that then drives more than five is cut in two the same way from the
net above it, for two rounds.

The tree is then balanced on placed wires, only by making cells smaller,
since no allowed cell is faster than ``clkinv_8``. The corner's subtrees
hold equal numbers of registers, so those over sparse registers arrive
late; the cells of levels 5 and 6 above the early ones are made smaller
toward the 90% point of the 32 subtrees of level 5, while the slew that
they drive stays within 0.45 ns. Port budgets count from the mean, so a
port register of the corner more than 0.20 ns before or after the corner's
mean moves to the nearest corner leaf within 300 um whose registers arrive
within 0.10 ns of the mean, and a leg's port registers (the west leg's six
SRAM write strobes) take a branch of their own from the leg's tap, which
is brought to the corner's arrival. Each clock gate (``sdlclkp_4``) stands
at the middle of its registers; a gate of over 16 leaves takes four split
levels below it (2, 2, 2, 4) and its own trunk, and each other gate takes
the point of the gates' trunk that brings its registers level with the
corner's. The trunks of the gates are made smaller toward the corner's
arrival, the shared one from its far end, after which the gates take their
points again, and the top levels of each gate's subtree are slowed like
the corner's. The legs' trunks would be slowed toward the corner's arrival
less 0.90 ns: 0.30 ns by which the placed estimate reads them early
against extraction, and 0.60 ns by which they lead the corner, because
under the released kit the paths from the legs' capture registers to the
interpolators are the block's most critical and those into the legs keep
over 2 ns. Trunk cells keep 0.40 ns of slew at ss on placed wires. Early
leaves of every branch get smaller cells toward the upper fifth of the
corner's arrivals, within their slew bound. Placed wires are estimated by
the slow corner's extraction rules throughout the tree stage. The nets
above the leaves take twice the spacing on met3 and met4. The SRAM clock
pins join the tree once it stands, each through a cell of its own beside
the driver of the nearest leaf, sized so that the macro is clocked with
the registers that capture its read data.

The short ``clk_fabric`` tree is the layout tool's, of clock buffers, and
is delayed at its root to the mean arrival of ``clk_core``, because in
shift mode one tester clock drives both ports. Port budgets count from the
mean arrival of each tree.

12 RTL freeze
=============

The RTL is frozen at the revision that carries this section, with the
outline of section 11.1. From here on, a change to the RTL must be called
for by a report, a review finding or a failing test, which its commit
names. The pins and the macro places stay as they are. The 11-cycle hit
path and its review fixes lowered the synthesized area, and the floorplan,
which sizes the outline from that area, drew the box 10.12 um narrower and
10.88 um lower (layout R9); the ECO keeps R9's outline. The floorplan
now takes R9's outline as fixed figures (a notch of 1,624.72 x
1,623.84 um), so that a later change to the RTL no longer moves it.

Release 1.3 changes ``warp_seq``, ``warp_regs``, ``warp_tags`` and the top
level, called for by failing cases of the review (findings U3, U7 and U8):
the line end of a build with fewer than four lanes, the panel height that
a waiting frame is checked against, and the prefetch of the next tile row
of a column. The height select needs new cells, so the block is laid out
anew by the unchanged layout scripts (run R15), with R9's outline, pins and
macro places.
