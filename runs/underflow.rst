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

4 Base
======

The patch starts from R14l, the frozen layout of release 1.1, rebuilt by
the flow. Its RTL is the present RTL with ``eco/underflow.patch`` taken
back, which ``make base-rtl`` does on a copy under ``build/base_rtl``;
``make base-synth`` synthesizes that copy into ``build/base_syn``, and the
layout stages build ``build/pnr`` from it as before. The base is
rebuilt from a committed patch rather than from a committed netlist of
record because the project commits no netlists or layouts, and because
the patch is the RTL change itself, which the ECO then has to match. It
needs only the checkout, not its history. ``make check-base`` holds the rebuilt DEF to the sum of release 1.1's
(``eco/base_def.md5``, from the clean-checkout run of commit 833f769),
and ``make check-base-test`` fails a copy with one cell moved.

The copy of the 1.1 RTL synthesized to release 1.1's netlist byte for byte
in a development run, and the rebuilt DEF had release 1.1's sum
(2cf16ef3ddf19babf6deb3bae11e8819) in the development run and in the
clean-checkout run of release 1.2.

5 Patch
=======

``make patch`` runs three steps. First ``eco/patch.py`` reads the routed netlist
of R14l and the netlist of the new RTL, and simulates both on 1,024
patterns, biased so that wide conjunctions such as a counter's carry are
seen true, from the registers, macro outputs and ports, which keep their
names in both. With ``scan_en`` held low, and scan pins and ``scan_out``
left out, it compares the next state of every register and macro input
and every output port. It then looks for the smallest edit: first one
input of a gate that serves only the changed endpoints taking a net that
the layout already has, within 200 um; else the new netlist's gates from
the nearest point that mends every changed endpoint, on gates that the
edit leaves unread where one of the same kind is there. The edit list is
checked by the equivalence proof that follows, not by the simulation.

Of 20,175 endpoints, 33 changed: ``u_regs.underflow`` and the 32 bits of
``u_regs.underflow_count``. R14l builds the check as an ``o2111ai`` gate,
``u_regs._0896_``, whose inputs are the top bits of the line count and
panel height, the sampled ``sync_line``, ``ENABLE`` and, on D1, the
inverted sampled ``sync_frame``. Of 930,298 rewires tried, the first that
mends all 33 moves D1 to ``net33054``, the ``ENABLE`` net that already
drives C1 of the same gate, which drops the ``sync_frame`` term and
leaves the rest of the function as it was.

.. code-block:: text

   Endpoints compared: 20175, changed: 33
   Candidate points: 67 in the routed netlist, 57 in the new one
   Rewire trials: 930298 on 120 gates
   Rewire: u_regs._0896_/D1 from _06812_ to net33054 (0.0 um away)
     connect u_regs._0896_ D1 net33054

The layout stage ``eco/functional.tcl`` finds the gate and the net by
name in R14l's database, makes the connection, takes the wires off the
nets whose pins changed, and routes them again from an incremental global
route. ``eco/functional_finish.tcl`` fills, writes the final DEF, netlist
and GDS, and extracts. ``make patch-changes`` lists the change against
R14l by instance and net name (``scripts/list_changes.py``).

.. code-block:: text

   Kind  Change                   Name        Patch
   net   pins changed, rerouted   _06812_     yes
   net   pins changed, rerouted   net33054    yes
   net   rerouted                 net5846     no
   fill cells changed                  0
   cells outside the patch             0
   nets outside the patch              1

The patch adds, removes, resizes and moves no cell. ``_06812_`` loses one
pin and ``net33054`` gains one. ``net5846``, the sampled ``sync_line`` into
B1 of the same gate, was routed again by the router when it brought
``net33054`` to D1 beside B1; it lies in the changed cone. The router
reported no violation, and no antenna.

F1a took the other path once, with rewires turned off: four new cells
(``and4b_2``, ``maj3_1``, ``o221ai_1``, ``inv_1``), two unread gates
rewired and five removed. Its netlist was proved equal to the new RTL as
well, but setup at ss fell to -1.077 ns into ``u_regs.underflow_count[15]``.
The new gates hang behind the old cone's comparator chain, two levels
deeper than R14l's path, and the new ``o221ai_1`` stands far from the
``o221ai_1`` that drives it, whose output wire then has a slew of 1.02 ns.
A patch that needs new cells would need the routed repair behind it,
which the stage does not run.

6 Figures before and after
==========================

The patched block and its ECO were built and signed off by ``make
signoff`` from a clean checkout of commit 2a0aec3 (Sign-off runs of
olearia_warp, section 1), and R14l and its ECO E17 by the same command at
commit 833f769 (section 2 of that record). The table compares their whole
sign-off runs, the frozen blocks under the installed kit and the ECOs
under the released kit.

.. table:: Release 1.1 against release 1.2

   ============================  ===============  ===============  ===============  ===============
   Figure                        R14l             F1               E17              E18
   ============================  ===============  ===============  ===============  ===============
   Setup at ss (ns)              +0.113665        +0.113654        +0.009250        +0.009155
   Hold at ff (ns)               +0.105844        +0.105844        +0.089824        +0.089824
   Power (mW)                    280.389          280.389          286.121          286.121
   Placed cells                  136,875          136,875          136,963          136,963
   Wire length (um)              6,407,114        6,407,131        6,409,018        6,409,060
   Vias                          1,066,987        1,066,992        1,068,016        1,068,011
   Mean clk_core arrival at ss   3.448240         3.448171         3.642713         3.642621
   (ns)
   Port skew, sign-off (ns)      0.542749         0.542681         0.586142         0.586050
   Frozen check                  \-               7 of 7, 3 nets   5 of 5           5 of 5
                                                  rerouted
   Verdict                       SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
   ============================  ===============  ===============  ===============  ===============

No figure of the patched block moved by more than 0.1 ps of slack or
0.001 mW of power against R14l, and none of E18 by more than 0.1 ps of
slack against E17. The patched input left ``_06812_``, a net of nine
loads, for ``net33054``, one of four, and the three nets routed again
added 17.5 um of wire and five vias to the block, while the extraction
read 0.025 pF less wire capacitance at ss. The synthesized netlist of the new RTL has 94,863
cells against release 1.1's 94,518, because synthesis maps the whole RTL
again, but only its function reaches the layout.

7 Kit-release ECO
=================

E18 is the kit-release ECO of F1, with E17's scripts and settings as they
are, started from the patched database. It made the same number of
changes as E17: 88 cells added (81 of them late-capture clock buffers),
25 resized and 5 moved of the 192,509 frozen instances. Against E17, by
``scripts/list_changes.py`` on the two final DEFs, two late-capture
buffers stand elsewhere, two cells took other sizes (``rebuffer2437``
and ``u_blend[2].u_interp._5486_``), four clock nets of late captures
hold other registers, and 218 nets are routed otherwise. The ECO's
repair and routing start from the patched layout's extracted timing and
wires, not R14l's, so their choices differ in these few places. The flow read setup -0.149 ns at ss under the released kit
(E17: -0.142 ns), and sign-off read +0.009 ns, 0.1 ps below E17's, with
hold, power and the other figures of section 6 as before. The own checks
of the ECO read 2,467 hold buffers (1.01% of the cell area) and port skew
of 0.114 ns on the AXI registers in func mode and 0.570 ns on the reset
interface in shift, as E17's did, found no banned cell and proved the
netlist equal to the new RTL. The timing models that ``make views`` wrote
from E18 have the pins, arcs and tables of E17's, with values that differ
by at most 8.4 ps at ss, 3.7 ps at tt and 2.6 ps at ff.

8 Not checked
=============

The gate-level runs of sign-off passed with the new cases on both routed
netlists in the clean-checkout run (section 6). The following was not run
or has no case:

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
