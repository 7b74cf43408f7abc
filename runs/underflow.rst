.. ---------------------------------------------------------------------------
.. underflow.rst  Underflow check of a sync_line beside a sync_frame
.. ---------------------------------------------------------------------------

=============================
Underflow check, release 1.2
=============================

1 Cause
=======

The block specification (section 9) has the k-th ``sync_line`` after a
frame's ``sync_frame`` check that line k - 1 has left, and gives a
``sync_line`` in the cycle of a ``sync_frame`` to the old frame. Release 1.1
qualifies the underflow check in ``warp_seq`` with the sampled ``sync_line``
only where no ``sync_frame`` was sampled with it. That keeps the coinciding
``sync_line`` out of the new frame's count, as it must, but it also leaves it
unchecked for the old frame. A panel that starts a new frame and a new line
together while line k - 1 is still in the block therefore goes unreported.

The directed cases of the ``frames`` run (testbench notes, section 2) were
written first and run on the release 1.1 RTL with the sign-off command's
bench check::

   signoff run signoff/olearia_warp.toml -j 4 --only design,bench \
       --out /var/cache/olearia-tb/bench11b

Every other run passed. The ``frames`` run failed in the cases where the
coinciding ``sync_line`` finds line k - 1 still in the block:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 54 s
   CHECK FAIL cycle 65863: pair_before: STATUS 0x00000003, expected 0x00000203
   CHECK FAIL cycle 65863: pair_before: UNDERFLOW_COUNT up by 0, expected 1
   CHECK FAIL cycle 68758: pair_waiting: STATUS 0x00000403, expected 0x00000603
   CHECK FAIL cycle 68758: pair_waiting: UNDERFLOW_COUNT up by 0, expected 1
   CHECK FAIL cycle 68886: pair_waiting, first sync_line after the merged sync_frame: STATUS 0x00000401, expected 0x00000601
   CHECK FAIL cycle 69165: pair_waiting, at the end: STATUS 0x00000400, expected 0x00000600
   CHECK FAIL cycle 69720: pair_status_write -1: UNDERFLOW_COUNT up by 1, expected 2
   CHECK FAIL cycle 70470: pair_status_write 0: STATUS 0x00000003, expected 0x00000203
   CHECK FAIL cycle 70470: pair_status_write 0: UNDERFLOW_COUNT up by 1, expected 2
   CHECK FAIL cycle 70859: pair_status_write 0, at the end: STATUS 0x00000000, expected 0x00000200
   CHECK FAIL cycle 71220: pair_status_write 1: STATUS 0x00000003, expected 0x00000203
   CHECK FAIL cycle 71220: pair_status_write 1: UNDERFLOW_COUNT up by 1, expected 2
   CHECK FAIL cycle 71594: pair_status_write 1, at the end: STATUS 0x00000000, expected 0x00000200
   bench: test frames, 84316 core cycles, 34213 groups, 9868 bursts, 13 failed checks
   BENCH FAIL frames: pair_before: STATUS 0x00000003, expected 0x00000203

``pair_before`` is the plainest case: panel 64 x 4 (``border_only``),
``CTRL`` at ENABLE and COMMIT, ``STATUS`` cleared, ``sync_frame`` in cycle n
and ``sync_frame`` with ``sync_line`` in cycle n + 4, ten cycles before line
0's first group leaves. ``pair_waiting`` sends the pair while the frame of a
second ``sync_frame`` still waits to start, and ``pair_status_write`` checks
the pair one cycle before, in and one cycle after the cycle of a write of 1
to ``STATUS.UNDERFLOW``. The checks at the end of each case, and the second
one of ``pair_waiting``, only repeat the missing flag. The cases whose
coinciding ``sync_line`` finds line k - 1 gone, lies past the panel height
or comes with ENABLE clear passed, as did the reference case of a
``sync_line`` alone against the same write.

2 Fix
=====

The underflow check in ``warp_seq`` now takes every sampled ``sync_line``.
In the cycle of a ``sync_frame`` the old frame's line count and its count
of lines gone still hold, because both are cleared at the end of that cycle,
so the coinciding ``sync_line`` is checked for the old frame. The count's
increment still leaves it out, and its restart at ``sync_frame`` is
unchanged. Nothing else in the RTL changed.

The same bench check on release 1.2 passed every run::

   signoff run signoff/olearia_warp.toml -j 4 --only design,bench \
       --out /var/cache/olearia-tb/bench12

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 62 s
   bench: test frames, 84316 core cycles, 34213 groups, 9868 bursts, 0 failed checks
   BENCH PASS

The table gives the cases that failed before, as read in the ``frames``
run of each release. The count is the rise of ``UNDERFLOW_COUNT`` in the
case.

.. table:: Cases before and after the fix

   ============================  ==========================  ==========================
   Case                          Release 1.1                 Release 1.2
   ============================  ==========================  ==========================
   ``pair_before``               0x00000003, 0 (fail)        0x00000203, 1
   ``pair_waiting``              0x00000403, 0 (fail)        0x00000603, 1
   ``pair_status_write`` -1      0x00000003, 1 (fail)        0x00000003, 2
   ``pair_status_write`` 0       0x00000003, 1 (fail)        0x00000203, 2
   ``pair_status_write`` 1       0x00000003, 1 (fail)        0x00000203, 2
   ``frames`` run                13 failed checks            0 failed checks
   ============================  ==========================  ==========================

The twelve runs take 4.6 s together in the sign-off build, the ``frames``
run 1.7 s of it.

3 Mutants and coverage
======================

The mutant and coverage checks ran on release 1.2::

   signoff run signoff/olearia_warp.toml -j 4 --only mutants,coverage \
       --out /var/cache/olearia-tb/mut

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 421 s
     lines: 99.614 % (at least 90), 1289 of 1294 covered
     branches: 99.206 % (at least 90), 625 of 630 covered
     all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The figures are those of release 1.1, and so are the two survivors, 13 and
90, which the testbench notes (section 5) answer.

.. table:: Mutants and coverage

   ==========================  ==================  ==================
   Figure                      Release 1.1         Release 1.2
   ==========================  ==================  ==================
   Mutants, all                29 of 30            29 of 30
   Mutants, control            19 of 20            19 of 20
   Lines covered               99.6%               99.614%
   Branches covered            99.2%               99.206%
   ==========================  ==================  ==================

The default draw holds no mutant of the changed assignment (``warp_seq``,
lines 268 to 271). The draws of seeds 0 to 119 were listed from the
elaborated RTL of that run, and seeds 16, 19 and 96 were run, each with
its own output folder (``--only mutants --seed N --out
/var/cache/olearia-tb/mut_seedN``). Each holds one mutant of the line, and
the ``frames`` run caught every one:

.. table:: Mutants of the changed line

   ====  ======  =============================================  ===============================
   Seed  Mutant  Change                                         First failed check
   ====  ======  =============================================  ===============================
   16    5       ENABLE inverted in the underflow check         ``sync_line`` underflow of the
                                                                run's first frame
   19    100     the sampled ``sync_line`` stuck at 0 in the    the same
                 underflow check
   96    100     the panel-height comparison stuck at 1         ``pair_past_height``: 5
                                                                underflows, expected 4
   ====  ======  =============================================  ===============================

The line's old form, the sampled ``sync_line`` without a ``sync_frame``, is
the release 1.1 RTL, which the same run fails (section 1). The mutant of
seed 96 is caught only by a new case, since no earlier check sends a
``sync_line`` past the panel height while line k - 1 is still in the block.

4 Not checked
=============

The following was not run or has no case:

- The gate-level runs of sign-off (gatesim) were not run on the new cases;
  only the design, bench, mutant and coverage checks were.
- An error beat that sets ``STATUS.AXI_ERROR`` in the cycle of a write that
  clears it. The outcome is the one of UNDERFLOW and OVERRUN, from the same
  logic, but no case times an error beat to the write's cycle.
- OVERRUN against a write that clears ENABLE in the same cycle. The
  underflow check and the frame start are checked against such a write,
  and OVERRUN reads the same ENABLE register.
- The panel height that a frame still waiting to start is checked against.
  The RTL takes the active set's, which is the previous frame's (interface
  specification, section 4.4), and the block specification does not say
  which height applies before the frame's own set is copied. The cases use
  one panel size, so the choice is not checked.
- The reference model models neither the sync inputs nor the STATUS flags,
  so it has no part in these cases.
- The draws of seeds 19 and 96, like those of seeds 3, 5 and 6 run while
  searching, leave more survivors over all modules than the bar allows (23
  to 25 of 30), mostly in the tag unit and the prefetcher, none in the
  underflow logic. The bars apply to the default draw, and these survivors
  are not answered here.
