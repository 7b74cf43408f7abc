.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and their cover
.. ---------------------------------------------------------------------------

=====================================
Olearia-WARP design review
=====================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. The testbench
runs are named as in the testbench notes.

.. table:: Findings of the first review

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix                                                Cover
   ====  ==============================================  ========  =================================================  ==========================
   R1    Base 0, stride 1,280: row 3 of tile column 5    serious   A row that would cross 4 KB is read as two         run ``r1_stride``, memory
         starts at 4,080 and its 48-byte burst crosses             bursts (specification, section 6)                  model fails any crossing
         4,096; 50 of 5,400 row bursts of a frame cross
   R2    Source step 1.43: lanes at x = 12.8 to 17.09    serious   Nominal hit path of 12 cycles, so a two-way        run ``r2_split``
         need two words of bank 0; the group left at               split leaves within 14 (section 4.3)
         cycle 15 of a 14-cycle budget
   R3    An AHB NONSEQ write at the first edge after     serious   Port-facing flops take the reset port; the rest    run ``r3_resets``
         HRESETn rises is answered OKAY by a slave                 of the domain is released two cycles later while
         still held by its reset synchronizer, and lost            the slave inserts wait states (section 2.3)
   R4    A 1920-wide identity warp re-reads every tile   serious   Per-row valid and pending bits; a miss reads       run ``r4_wide``, figure
         on every line: 0.44 pixel a cycle                         only the rows that the window needs; the 91 Hz     ``wide_mpix_per_s``
                                                                   limit is stated (section 10)
   R5    Coordinate (319.5, 100) of a 320-wide source    serious   The second column and row are clamped; the last    run ``r5_edges``, memory
         needs column 320; y in (199, 200) needs tile              tile column reads only beats inside the width;     model fails reads outside
         row 25, outside the frame                                 no row at or past the height is read               the source rows
   R6    Nine coefficients written one by one, with      serious   Pending and active sets with a commit bit          run ``r6_commit``
         ``sync_frame`` after the fifth: a mixed map               (interface, section 2)
   R7    16 bursts at 48 cycles of latency give 48       moderate  18 bursts outstanding; prefetch from line 0 at     run ``workload``, figure
         beats in 51 cycles; first lines and tile-row              frame start; a slot is re-used as soon as the      ``sustained_pct``
         aliasing bring a keystone frame to 21,100 of              lanes have passed its old tile (section 5.5)
         21,333 cycles
   R8    A macro flush with the north or west core edge  serious   Every macro 60 um from every core edge and every   floorplan check in CI;
         has pins that no wire reaches; a 3 x 2 block              other macro, two columns by three rows a leg,      global routing without
         of macros needs 2,169 um in a 1,630 um leg                ``dout1`` edges towards the corner                 overflow at macro pins
   R9    A second address register beside each macro     moderate  The tag stage's register drives ``addr1`` and      placed timing of the tag
         costs a cycle; without it the tag stage must              ``csb1``; the wire has all of cycle 8              and address paths
         also drive 2.4 mm of wire (10.1 ns of 9.52)
   R10   ``dout1`` may drive 27.56 fF; 150 um of met3    moderate  Capture registers within about 60 um of wire of    electrical check at the
         is about 37 fF at the slow corner, and the ECO            each ``dout1`` pin, with rows and no blockage      ``dout1`` pins, frozen and
         adds 15%                                                  along every ``dout1`` edge                         after the ECO
   ====  ==============================================  ========  =================================================  ==========================

2 Second review
===============

A second reading of the plan found five more cases. The table gives the
outcome of each on the design as built.

.. table:: Findings of the second review

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix                                                Cover
   ====  ==============================================  ========  =================================================  ==========================
   S1    Tiles stay valid across frames: a tile touched  serious   Every valid and pending bit is cleared at frame    run ``frames``, case
         only by the last rows of frame 1 still hits               start, after the fill unit is idle (section 5.2)   ``frames2``
         in frame 2 and shows the old image
   S2    A ``sync_frame`` that arrives while a frame     serious   It stays pending until the last group has left;    run ``frames``
         runs has no defined result                                a further one sets OVERRUN (section 9)
   S3    Base, stride and sizes have no pending copy,    serious   Base, stride, sizes and border colour are part of  run ``r6_commit``
         so switching source buffers tears the frame               the pending set (interface, section 2)
   S4    A second set written after a commit but before  serious   A write to any pending register clears COMMIT      run ``r6_commit``
         ``sync_frame`` mixes two sets                             (interface, section 2)
   S5    Splits of earlier groups delay later resident   moderate  Row straddles on sloping lines split; the          runs ``r2_split`` and
         pixels past 14 cycles                                     nominal path is now 12 cycles, so two split        ``workload``; dense
                                                                   cycles fit the bound; denser splits remain a       splits are a stated
                                                                   limit (section 4.3)                                limit
   ====  ==============================================  ========  =================================================  ==========================

3 Changes after the review
==========================

The crossbar now shares cycle 10 with the horizontal interpolation, which
shortens the nominal hit path from the plan's 13 cycles to 12. The case that
checks it is the placed timing of the path from the capture registers
through the crossbar to the horizontal interpolation registers at the slow
corner, with the crossbar wires from both macro legs to the corner.

The stepping cycle now also takes the leading one and the normalization of
the reciprocal, which shortens the nominal hit path to 11 cycles and lets
three split cycles in seven groups fit the 14-cycle bound (specification,
sections 3.3, 4.1 and 4.3). This supersedes the fix of S5, whose bound was
two split cycles in eight groups.

4 Review of the 11-cycle hit path
=================================

The 11-cycle hit path was reviewed against the requirements and the
specification by working cases through it with a model of the keystone
frames. The table gives each finding with its outcome on the design as
built. The runs are named as in the testbench notes.

.. table:: Findings of the review of the 11-cycle hit path

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix or reason for none                             Cover
   ====  ==============================================  ========  =================================================  ==========================
   L1    Stepping cycle: two flags fan out to 480        medium    None in the RTL. The estimate rests on assumed     placed setup slack at ss
         selects, then the select, the leading one of              delays, and synthesis at ss finds 8.01 ns for      of the stepping registers,
         W and the normalizing shift; about 1% margin              the stage alone. The path and the figure are       layout R7 (run record)
         at a mid estimate of the delays, negative at              stated (specification, section 4.1)
         the slow end
   L2    A frame that starts straight after another      medium    None in the RTL. The origin is loaded from the     run ``frames``, case
         with a set committed during it: an origin                 active set in every cycle, so it takes the copied  ``restart``, compared from
         loaded at the frame start keeps the old set;              set in n + 2; the flags are held until their       the first pixel of the
         a frame-start flag held for one cycle only                group steps. Both stated (section 3.3)             following frame
         loses the origin
   L3    A stall in the cycle of a line's first step:    medium    None in the RTL. A group is stepped when stage     run ``latency``, case
         counting from the first cycle that stage 0                0's result is registered, and the stamp is taken   ``line_stall``
         presents the group gives one cycle more than              there. Stated, with splits counted when decided
         the table                                                 at the tag check (sections 4.1 and 4.3)
   L4    A group behind a miss that follows a split      medium    RTL: the age is marked at 255 wherever the group   run ``latency``, cases
         keeps its flag and reads about 65 in                      waits and then reads 255. The flag rule of the     ``split2b`` without
         ``HIT_LATENCY_MAX``; a wait on a row that a               RTL already clears every group that waited on a    prefetch and
         prefetch made pending is not classed; back-               row, pending or not, and is now stated; the        ``border_only`` with
         pressure over 255 cycles wraps the 8-bit age              register meets the bound only with ``pix_ready``   ``pix_ready`` held 200
                                                                   high (section 4.3)                                 and 400 cycles
   L5    "The plan's 13" is not defined; 11 is three     low       Wording: three cycles below the requirement's 14   document only
         cycles below the requirement's 14                         (section 4.1)
   L6    The path from the fill's write registers to     low       None in the RTL. The write registers drive the     pixel checks of every run
         the read-write port is not stated, so a                   read-write port directly, so a write is sampled    whose lanes wait on a row,
         second register would meet a read of the row              at the edge after they are loaded (section 4.1)    ``line_stall`` among them
         that turns valid
   ====  ==============================================  ========  =================================================  ==========================

The testbench checks of L2 to L4 were each seen to fail on a copy of the
RTL with the fault, as the testbench notes record. L4's age check failed on
the RTL before the fix (142 against 255). The placed figure of L1 is not
in this document. It is given in the run record of layout R7, which was
still running when the review was closed.

5 Findings on release 1.1
=========================

Directed cases of the frame and line syncs, written from the block
specification (section 9), led to two findings on release 1.1. The table
gives each with its outcome in release 1.2. The cases are those of the
testbench run ``frames``, named as in the testbench notes.

.. table:: Findings on release 1.1

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix or reason for none                             Cover
   ====  ==============================================  ========  =================================================  ==========================
   U1    ``border_only`` (64 x 4), ``STATUS`` cleared:   moderate  RTL: the underflow check takes every sampled       ``pair_before``,
         ``sync_frame`` in cycle n, ``sync_frame`` and             ``sync_line``, so one beside a ``sync_frame`` is   ``pair_waiting`` and
         ``sync_line`` together in n + 4, before line 0            checked against the old frame's count and lines,   ``pair_status_write``,
         has left, read ``STATUS`` 0x00000003 and                  and the new frame's count still leaves it out      which failed on release
         ``UNDERFLOW_COUNT`` 0, where section 9 gives              (section 9)                                        1.1 (run record of the
         UNDERFLOW and a count of 1                                                                                   underflow check)
   U2    The interface document names                    low       None in the RTL. The interface specification       the cases of its
         ``STATUS.UNDERFLOW`` and ``UNDERFLOW_COUNT``              gives the underflow rule and the outcome of each   section 4.5, each passing
         without the rule that sets them, and gives no             meeting as the RTL has it (sections 4.4 and 4.5),  on release 1.2
         outcome where two requests meet in one cycle,             all within the block specification
         such as a ``sync_frame`` sampled in the cycle
         in which a pending frame starts (merged, with
         OVERRUN, no frame left pending)
   ====  ==============================================  ========  =================================================  ==========================

6 Findings on release 1.2
=========================

Further directed cases, written from the block specification (sections 6
and 9) for requests that can meet in one core cycle and for the panel
height of a frame that waits to start, and ten further draws of the mutant
check, led to the findings below. The
cases are those of the testbench run ``frames`` unless the table names
another, as the testbench notes give them.

.. table:: Findings on release 1.2

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix or reason for none                             Cover
   ====  ==============================================  ========  =================================================  ==========================
   U3    ``border_single`` (panel height 1) held on its  moderate  Fixed in release 1.3. The waiting frame's check    ``waiting_height`` of run
         group, a committed set of ``border_only``                 takes the pending set's ``PANEL_SIZE`` height      ``frames``, failing on
         (height 4) and its ``sync_frame`` pending,                while ``CTRL.COMMIT`` is set: a 12-bit select      release 1.2;
         then five sync_lines: ``UNDERFLOW_COUNT``                 between the pending and active heights, driven by  ``waiting_active_height``
         rises by 1, where section 9 gives 4. With the             COMMIT and the pending request, before the         passes on both
         heights swapped it rises by 4 of 4 sync_lines,            comparison in ``warp_seq``. The select needs new
         where 1 is right. The check takes the active              cells, so release 1.3 is laid out anew
         set's height, which is the previous frame's
   U4    The interface document gives no outcome for an  low       None in the RTL. The interface specification       ``error_status_write``,
         error beat against a write that clears                    states these outcomes as the RTL has them          ``overrun_enable``,
         AXI_ERROR, OVERRUN against a write that clears            (sections 4.5 and 4.7)                             ``frame_end_read``,
         ENABLE, a frame end against an access to                                                                     ``frame_end_write``, and
         ``FRAME_COUNT`` or ``FRAME_CYCLES``, and no                                                                  the EXOKAY frame of run
         effect of an EXOKAY response                                                                                 ``backpressure``
   U5    Draws of the mutant check with seeds 1 to 10    low       None in the RTL. The testbench checks the          runs ``frames``,
         caught 22 to 29 of 30 mutants over all                    specification's figures more closely: pending-set  ``resets_len``,
         modules. Survivors sat in the tag unit, the               writes in the start cycle, writes dropped by a     ``r4_wide``, ``r5_edges``,
         prefetcher, the output buffer's latency marks,            fabric reset, ``scan_mode``, every leading-one     ``latency`` and
         the register bridge, the scan bypass of the               position of W, the hit latency of paced and held   ``workload``; mutant
         resets, the reciprocal and the clock gates of             groups, the 60 Hz line rate, reads once per        record
         the pending set                                           frame, tile columns past 127 and exact line
                                                                   starts
   U6    Fourteen survivors of those draws change only   low       Open. No figure of the specification bounds the    listed in the testbench
         which tiles are prefetched, when a slot is                prefetcher's reads or the split cycles that        notes, section 5
         renewed or how many split cycles a group                  follow fills, so a bound needs the reference
         takes, and the frames stay correct                        model to count them
   ====  ==============================================  ========  =================================================  ==========================

7 Findings on release 1.2 at fewer lanes and at its limits
==========================================================

Builds of the block with fewer lanes, and cases beyond the keystone test
frames, led to the findings below. The lane runs are those of ``make
bench-lanes`` and the listed misses those of ``make check-listed-misses``
(testbench notes, sections 6 and 7).

.. table:: Findings on fewer lanes and on the limits

   ====  ==============================================  ========  =================================================  ==========================
   Row   Failing case                                    Severity  Fix or reason for none                             Cover
   ====  ==============================================  ========  =================================================  ==========================
   U7    ``identity16`` at two lanes: every line ends    high      Fixed in release 1.3. ``warp_seq`` ends a line     ``identity16`` of ``make
         after 4 groups (pixels 0 to 7) and the frame              when the next group count times ``LANES`` meets    bench-lanes``, failing
         after 8, because the line end took four                   the width, with an 11-bit group counter, and the   with
         pixels a group whatever ``LANES`` was                     bits of ``pix_data`` above the last lane are low   ``lanes_line_end.patch``
   U8    The keystone frames at two lanes take 44,961    high      Fixed in release 1.3. A prefetch for another tile  the keystone frames of
         to 60,970 cycles (52% to 71% of peak) at                  row of the same column waits until the lanes       ``make bench-lanes``,
         ``PREFETCH.LINES`` 8: the prefetcher runs                 leave the old tile, and only one for a slot held   failing with
         lines ahead into tile rows that share their               by another column is dropped (block                ``lanes_prefetch.patch``
         slots with the rows that the lanes read, the              specification, section 5.5). Two lanes then take
         tag unit drops those prefetches, and the lanes            32,014 to 32,926 cycles
         wait for each tile of the row
   U9    ``keystone_hv80``, a keystone corrected by 80%  moderate  None in the RTL. Groups split whenever four lanes  ``make
         on both axes, reads ``HIT_LATENCY_MAX`` 18                span more than six source columns, and each split  check-listed-misses``;
         with every tile resident, against the 14 of               cycle among the seven groups ahead adds one.       sign-off goal, listed in
         requirement 5. ``split2`` measures no                     Listed as a miss of the target                     ``signoff/pending``
         resident group at all
   ====  ==============================================  ========  =================================================  ==========================

