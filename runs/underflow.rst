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
