.. ---------------------------------------------------------------------------
.. mutants.rst  Mutant draws of the testbench, releases 1.2 and 1.3
.. ---------------------------------------------------------------------------

==============================
Mutant draws of the testbench
==============================

1 Draws
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from the RTL, and a draw holds its mutants as long as the RTL
does not change. Besides the sign-off draw, the draws of seeds 1 to 10 were
run, each with its own output folder, four cores each and three side by
side::

   signoff run signoff/olearia_warp.toml -j 4 --only mutants,coverage --out build/mut/after_default
   signoff run signoff/olearia_warp.toml -j 4 --only mutants --seed N --out build/mut/after_seedN

The RTL is that of release 1.2 in every run. The draws were first run with
release 1.2's testbench (commit 26de729, folders ``before_*``) and again
with the testbench of commit 2897212 (folders ``after_*``), which holds
every check of section 3. ``scripts/mutant_table.py`` read the counts and
the survivors below from the runs' ``mutants/mutants.csv``.

2 Before
========

With release 1.2's testbench five draws caught fewer than 26 of 30 over all
modules. Every draw caught at least 14 of 20 in control logic.

.. table:: Caught mutants with release 1.2's testbench

   ========  ========  ========  =========
   Draw      All       Control   Bar of 26
   ========  ========  ========  =========
   sign-off  29 of 30  19 of 20  met
   seed 1    29 of 30  17 of 20  met
   seed 2    26 of 30  17 of 20  met
   seed 3    24 of 30  15 of 20  missed
   seed 4    28 of 30  18 of 20  met
   seed 5    23 of 30  17 of 20  missed
   seed 6    25 of 30  20 of 20  missed
   seed 7    29 of 30  19 of 20  met
   seed 8    22 of 30  17 of 20  missed
   seed 9    29 of 30  16 of 20  met
   seed 10   24 of 30  19 of 20  missed
   ========  ========  ========  =========

3 Survivors and their answers
=============================

The 68 survivors were read against the block specification and the
interface specification and answered by kind:

- Kind 1 changes a value that the specification fixes at a port or
  register, and a check or case now catches it.
- Kind 2 changes only when something happens (a fill, a prefetch, a
  replacement, a stall, a split). A bound on a figure of the specification
  or of the reference model now catches it, or no such figure bounds it and
  it stays open.
- Kind 3 cannot be made visible at a port or register, for the reason that
  the testbench notes give (section 5).

Each new check was run against its mutants before the second round of
draws, on the draw's own mutated RTL rebuilt with the new testbench, and
failed on the mutant and passed without it. The second round then caught
every mutant of kinds 1 and 2 that the table marks caught. The answers are
those of the testbench notes (section 5), where each reason of kind 3 is
written out.

.. table:: Survivors of the draws with release 1.2's testbench

   ========  ======  ===============  =======  ============================================  ============
   Draw      Mutant  Module           Kind     Answer                                        Second round
   ========  ======  ===============  =======  ============================================  ============
   sign-off  13      warp_interp      3        changes no output                             survived
   sign-off  90      warp_fill        3        changes no output under the register rules    survived
                                               of the interface
   seed 1    17      warp_clock_gate  1        ``frames``, pending-set write in the start    caught
                                               cycle: word 11 of the active set reads
                                               0xffffffff for 0x00000000
   seed 1    94      warp_tags        2, open  not caught: a border lane 3 renews the ages   survived
                                               of the slots at its coordinates and reads
                                               banks that no output uses, which changes
                                               only which prefetches are taken (12 fewer
                                               bursts in ``frames``), and no figure of the
                                               specification bounds that
   seed 1    105     warp_prefetch    3        changes no output (testbench notes)           survived
   seed 1    106     warp_out         2        ``latency``, ``line_stall`` held after        caught
                                               waits: the groups that waited on a row are
                                               counted as they leave the buffer, 87 for at
                                               most 20
   seed 2    6       warp_fill        3        changes no output: the register is never set  survived
                                               (mutant 90 of the sign-off draw), and every
                                               run starts it at 0
   seed 2    21      warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 2    26      warp_tags        1        ``far_corner``: lane 2 reads across the edge  caught
                                               of tile columns 129 and 130 and takes the
                                               pixels of tile column 2
   seed 2    29      warp_tags        2, open  not caught: the value is used only as the     survived
                                               right edge of a descending part whose anchor
                                               is lane 1 and straddles a tile column, and
                                               then lets a prefetch evict a tile early,
                                               which costs reads and no pixel
   seed 2    95      warp_cdc         1        ``resets_len``, fabric reset sweep: a         caught
                                               dropped write to COEF_A lands in CTRL, which
                                               reads 0x00000001 for 0
   seed 2    100     warp_tags        3        changes no output (testbench notes)           survived
   seed 2    104     warp_prefetch    3        changes no output (testbench notes)           survived
   seed 3    5       warp_recip       1        ``r5_edges``, ``w_leads``: pixel (53, 0) of   caught
                                               lane 1 wrong
   seed 3    8       warp_prefetch    3        changes no output (testbench notes)           survived
   seed 3    10      warp_interp      3        changes no output (testbench notes)           survived
   seed 3    13      warp_clock_gate  1        ``frames``, pending-set write in the start    caught
                                               cycle: word 13 of the active set reads
                                               0xfffeffff for 0x00010000
   seed 3    24      warp_tags        2        ``wide1920`` line rate (19.4 Mpixel/s)        caught
   seed 3    27      warp_tags        2        ``slow384_middle``: tile rows of tile column  caught
                                               15 are evicted while in use and read again
   seed 3    92      warp_tags        2        ``slow384_middle``, as mutant 27              caught
   seed 3    100     warp_tags        2        ``walk_end``: every split group loses its     caught
                                               hit flag, and ``HIT_LATENCY_MAX`` reads 0
   seed 3    101     warp_out         1        ``latency``, paced offers: 177 for 183 after  caught
                                               the offer of group 6
   seed 3    105     warp_tags        2        ``wide1920`` line rate (19.4 Mpixel/s)        caught
   seed 3    106     warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 4    23      warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 4    31      warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 4    97      warp_tags        2, open  not caught: it adds split cycles (52 on       survived
                                               ``keystone_h80``) and no pixel, and the runs
                                               give no bound on ``SPLIT_COUNT`` that
                                               excludes the parts behind fills
   seed 4    100     warp_out         3        changes ``pix_sof`` only while ``pix_valid``  survived
                                               is low
   seed 5    0       warp_tags        1        ``far_corner``: lane 2 reads tile row 1 for   caught
                                               tile row 129
   seed 5    8       warp_out         1        ``latency``, paced offers: 255 for 241, and   caught
                                               255 for 247 at ages 226 to 247
   seed 5    13      warp_bank_port   3        changes no output (testbench notes)           survived
   seed 5    14      warp_reset_sync  1        ``resets_len``, scan_mode: a write to COEF_A  caught
                                               ends with ERROR
   seed 5    20      warp_tags        1        ``wide1920`` with random ``pix_ready``: a     caught
                                               group that waits for an output entry takes
                                               tile column tx - 64 for lane 2
   seed 5    27      warp_seq         1        ``latency``, ``stage_age``: group 14 reads    caught
                                               104 for 255 at one parity
   seed 5    30      warp_prefetch    2        ``start_exact``: the left end point of each   caught
                                               odd line falls to column 11, and the walk
                                               reads tile column 0 (9 such reads)
   seed 5    90      warp_prefetch    3        changes no output (testbench notes)           survived
   seed 5    93      warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 5    97      warp_tags        2        ``wide1920`` line rate (19.4 Mpixel/s)        caught
   seed 6    6       warp_prefetch    3        changes no output (testbench notes)           survived
   seed 6    24      warp_tags        2        ``bottom_rise``: lane 1 on the last row,      caught
                                               which is even, and lane 3 on the row above
                                               in the same column clash, every group
                                               splits, and ``HIT_LATENCY_MAX`` reads 18 for
                                               at most 11
   seed 6    27      warp_tags        3        changes no output (testbench notes)           survived
   seed 6    28      warp_tags        2        ``walk_end``, as seed 3, mutant 100           caught
   seed 6    29      warp_tags        2        ``wide1920`` line rate (102.6 Mpixel/s)       caught
   seed 7    21      warp_tags        2, open  not caught: the value is used only by lanes   survived
                                               running from right to left on a source wider
                                               than 384 pixels, where it lets a prefetch
                                               evict a tile early, which costs reads and no
                                               pixel
   seed 7    95      warp_out         1        ``latency``, one-group frame: 0 for 11        caught
   seed 8    1       warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 8    6       warp_recip       1        ``r5_edges``, ``w_leads``: pixel (35, 3) of   caught
                                               lane 3 is border
   seed 8    8       warp_seq         3        changes no output (testbench notes)           survived
   seed 8    11      warp_bank_port   3        changes no output (testbench notes)           survived
   seed 8    14      warp_reset_sync  1        ``resets_len``, scan_mode: a write to COEF_A  caught
                                               ends with ERROR
   seed 8    17      warp_sync        3        changes no output (testbench notes)           survived
   seed 8    21      warp_clock_gate  1        ``frames``, pending-set write in the start    caught
                                               cycle: word 9 of the active set reads
                                               0xfeffffff for 0x01000000
   seed 8    26      warp_tags        2, open  not caught: it adds split cycles (one on      survived
                                               ``keystone_h80``) and no pixel, as mutant 97
                                               of seed 4
   seed 8    90      warp_tags        2, open  not caught: the slot has rows pending until   survived
                                               the waiting lane reads it, which renews the
                                               age, so only a prefetch in the cycles
                                               between the last row's completion and that
                                               renewal can differ
   seed 8    95      warp_fill        3        changes no output: the held row is read only  survived
                                               with the held completion, which is never set
                                               (mutant 90 of the sign-off draw)
   seed 8    109     warp_seq         3        changes no output (testbench notes)           survived
   seed 9    5       warp_out         2        ``latency``, ``line_stall`` held after        caught
                                               waits: 82 for at most 20
   seed 9    90      warp_tags        2, open  not caught: no figure of any run changes, as  survived
                                               in every run the prefetch walk takes the
                                               slot first and the waiting lane then asks
                                               only for rows
   seed 9    91      warp_prefetch    2, open  not caught (testbench notes)                  survived
   seed 9    99      warp_prefetch    3        changes no output (testbench notes)           survived
   seed 9    102     warp_prefetch    2        ``workload``: ``keystone_h80`` reads 16,004   caught
                                               beats, two rows twice
   seed 10   2       warp_regs        3        changes no output: no group is first offered  survived
                                               in a frame-start cycle
   seed 10   12      warp_bank_port   3        changes no output (testbench notes)           survived
   seed 10   18      warp_bank        3        changes no output (testbench notes)           survived
   seed 10   22      warp_tags        2        ``wide1920`` line rate (19.4 Mpixel/s)        caught
   seed 10   25      warp_prefetch    2        ``r4_wide``: the lines of ``wide1920`` after  caught
                                               the first leave at 41.4 Mpixel/s (209.4
                                               without the mutant)
   seed 10   30      warp_out         1        ``latency``, held sweep: a hold of 35 cycles  caught
                                               at phase 32 read 255 for 33
   seed 10   99      warp_regs        3        changes no output: every frame start loads    survived
                                               the timer with 1
   ========  ======  ===============  =======  ============================================  ============

4 After
=======

With the new testbench the draws caught the counts below.

.. table:: Caught mutants with the testbench of commit 2897212

   ========  ========  ========  =========
   Draw      All       Control   Bar of 26
   ========  ========  ========  =========
   sign-off  29 of 30  19 of 20  met
   seed 1    30 of 30  18 of 20  met
   seed 2    27 of 30  18 of 20  met
   seed 3    28 of 30  19 of 20  met
   seed 4    28 of 30  18 of 20  met
   seed 5    29 of 30  18 of 20  met
   seed 6    28 of 30  20 of 20  met
   seed 7    29 of 30  20 of 20  met
   seed 8    25 of 30  17 of 20  missed
   seed 9    30 of 30  17 of 20  met
   seed 10   27 of 30  19 of 20  met
   ========  ========  ========  =========

Every draw now meets the bar of 26 over all modules but the draw of seed
8, which catches 25. Its five survivors over all modules are three of kind
3 (mutants 8, 11 and 17) and two of kind 2 that stay open (mutant 1, which
never lets the prefetcher pick the fourth candidate of a walk step, and
mutant 26, which adds one split cycle on ``keystone_h80``). Every draw
catches at least 17 of 20 in control logic.

Line coverage, from the same run as the sign-off draw, stays at 99.614%
(1,289 of 1,294 lines), and branch coverage rises from 99.206% to 99.365%
(626 of 630 branches).

5 Directed cases
================

The interface specification now states the outcome of an error beat in
the cycle of a write that clears ``STATUS.AXI_ERROR``, of OVERRUN against a
write that clears ENABLE, of a frame end against an access to
``FRAME_COUNT`` or ``FRAME_CYCLES``, and of each ``RRESP`` value (sections
4.5 and 4.7), and the ``frames`` and ``backpressure`` runs check them. Each
case was seen to fail on a copy of the RTL with the opposite outcome.

The panel height that a frame still waiting to start is held to is that of
the set it will start with, the pending set's while ``CTRL.COMMIT`` is set
(interface specification, section 4.4). Release 1.2 takes the active set's,
the previous frame's. The case ``waiting_height`` runs beside the ``frames``
run with ``+open_faults=1`` and fails on release 1.2::

   CHECK FAIL cycle 96329: waiting_height, border_single then border_only: UNDERFLOW_COUNT up by 1, expected 4
   CHECK FAIL cycle 97220: waiting_height, border_only then border_single: UNDERFLOW_COUNT up by 4, expected 1
   bench: test frames, 97581 core cycles, 34552 groups, 110 bursts, 2 failed checks

The fix selects the pending height by COMMIT and the pending request
before the comparison in ``warp_seq``. It needs twelve new selects and
cannot be patched into the routed layout by rewiring alone, so release 1.2
keeps the fault (review table, finding U3; ``signoff/pending``, row
``waiting_height``). ``make check-open-faults`` passes only while the case
fails on exactly its two checks, and ``make check-open-faults-test``
applies the fix (``tests/cases/waiting_height_fix.patch``) to a copy of the
RTL and sees the case pass, which the check reports as a failure.

6 Draws on release 1.3's RTL
============================

Release 1.3 changes the RTL (design review, findings U3, U7 and U8), and
the draws were run again on it with the testbench of commit 0c673fd. The
sign-off draw is that of the ``make signoff`` run of that commit (sign-off
runs record, section 1); the draws of seeds 1 to 5 ran beside it with the
commands of section 1.

.. table:: Caught mutants on release 1.3's RTL

   ========  ========  ========  =========
   Draw      All       Control   Bar of 26
   ========  ========  ========  =========
   sign-off  29 of 30  19 of 20  met
   seed 1    30 of 30  18 of 20  met
   seed 2    27 of 30  18 of 20  met
   seed 3    28 of 30  17 of 20  met
   seed 4    28 of 30  15 of 20  met
   seed 5    29 of 30  19 of 20  met
   ========  ========  ========  =========

The sign-off draw keeps the survivors 13 and 90 of kind 3 (testbench
notes, section 5). Its mutant 97, a slot whose reads never renew its age,
survived a first run on the new RTL with the testbench of commit b364b22,
because the prefetch of the next tile row now waits behind those of the
columns before it, and ``slow384`` no longer saw the eviction. The case
``steep384`` (commit 0c673fd) catches it. The draw of seed 4 left mutant
105, which drops the prefetch of the next tile row as release 1.2 did;
``steep384`` catches it too once it also holds the demand requests after
line 16 to none (commit f893ff5, after these draws). The draw of seed 6
ran across that commit and is left out, and the draws of seeds 6 to 10 were
not run again on the new RTL.

7 Not checked
=============

- Fourteen survivors of kind 2 stay open (section 3). Catching them needs
  a count of the prefetcher's reads and of the split cycles after fills
  from the reference model, which it does not make.
- The reruns of section 3 used benches rebuilt from the draws' mutated RTL,
  some at a lower C++ optimization, not sign-off's own build. The second
  round of draws is sign-off's own measure.
- The new meeting cases hold their timing only at the default clock
  periods, as the older ones do.
