.. ---------------------------------------------------------------------------
.. signoff.rst  Sign-off runs of the routed olearia_warp
.. ---------------------------------------------------------------------------

================================
Sign-off runs of olearia_warp
================================

1 Clean-checkout run of the patched R14l and its ECO: release 1.2
=================================================================

``make signoff`` ran from a clean clone of commit 2a0aec3 beside the
locked files, with an empty build folder, at eight threads for the flow
and eight cores for each sign-off, and took 124 minutes of wall time,
beside mutant runs of four cores for part of it. It rebuilt R14l from
release 1.1's RTL, and ``make check-base`` found its final DEF to have
release 1.1's sum. It then synthesized the present RTL, patched it into
R14l (F1: one gate input rewired, three nets routed again, as the
underflow record gives) and went on through every step: the whole
sign-off of the patched block, the clock reports, the own checks and
their failing cases, the kit release, the ECO of the patched block
(E18), its whole sign-off, the own checks of the ECO and the hand-off
views. The make run ended without an error. The patched block's verdict
lines, against the new RTL and with R14l as its frozen start::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  crossings    5 of 5 items passed, 308 s
    PASS  antenna      1 of 1 items passed, 343 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  grid         7 of 7 items passed, 412 s
    PASS  placement    4 of 4 items passed, 584 s
    PASS  macros       7 of 7 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  frozen       7 of 7 items passed, 720 s
    PASS  parasitics   3 of 3 items passed, 778 s
    PASS  electrical   19 of 19 items passed, 778 s
    PASS  slack        48 of 48 items passed, 781 s
    PASS  corners      12 of 12 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  power        4 of 4 items passed, 975 s
    PASS  exceptions   3 of 3 items passed, 1097 s
    PASS  constrained  19 of 19 items passed, 1098 s
    PASS  clocks       13 of 13 items passed, 1098 s
    PASS  sdc          21 of 21 items passed, 1098 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  rtl          7 of 7 items passed, 1224 s
    PASS  routing      6 of 6 items passed, 1647 s
    PASS  lvs          10 of 10 items passed, 1823 s
    PASS  drc          3 of 3 items passed, 2973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       186 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's verdict lines, under the released kit, with the patched block as
its frozen start::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 268 s
    PASS  crossings    5 of 5 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  grid         7 of 7 items passed, 365 s
    PASS  macros       7 of 7 items passed, 550 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  placement    4 of 4 items passed, 623 s
    PASS  parasitics   3 of 3 items passed, 670 s
    PASS  electrical   19 of 19 items passed, 671 s
    PASS  slack        48 of 48 items passed, 675 s
    PASS  frozen       5 of 5 items passed, 681 s
    PASS  corners      17 of 17 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  exceptions   3 of 3 items passed, 882 s
    PASS  constrained  19 of 19 items passed, 882 s
    PASS  clocks       13 of 13 items passed, 882 s
    PASS  sdc          21 of 21 items passed, 890 s
    PASS  ir           2 of 2 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  routing      6 of 6 items passed, 1362 s
    PASS  lvs          10 of 10 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 2526 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       187 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The patched R14l and its ECO are release 1.2. The frozen check of the
patched block passed on all seven items it keeps (ports, pins, pin order,
outline, placement, clock tree and base layers) and counted no cell
added, removed, resized or moved and three nets rerouted. Sign-off read
setup at ss +0.114 ns on the patched block and +0.009 ns after the ECO,
hold +0.106 and +0.090 ns, clock-pin slew at tt 131 and 139 ps,
port-register skew 0.209 and 0.161 ns in func mode at ss (0.543 and
0.586 ns in shift, bound 1.2 ns), power 280.4 and 286.1 mW, and static
IR drop 0.049% on each rail, each as on release 1.1 (section 2) to the
digits given. The ECO added 88 cells (81 late-capture clock buffers),
resized 25 and moved 5 of the 192,509 frozen instances (0.0037%), and
left no banned cell (``make checks-eco``). The own checks passed on both
layouts: scan shift, resets, hold buffers (1.01% of the cell area on
both, 2,461 and 2,467 cells) and port skew (0.150 and 0.114 ns on the AXI
registers in func mode, 0.530 and 0.570 ns on the reset interface in
shift, against 0.300 and 0.800 ns), and so did their failing cases. The
equivalence check proved both routed netlists equal to the new RTL.
``make clock-report-routed`` and ``make clock-power`` on the patched
layout gave the figures of the clk_core tree record, section 6, and
``make views`` wrote and checked the hand-off views of the ECO'd layout.
The layout picture (``runs/routed.png``), which ``make final`` draws from
the frozen DEF, came out identical to release 1.1's, and at its scale
the three rerouted nets would not show.

2 Clean-checkout run of layout R14l and its ECO: release 1.1
============================================================

``make signoff`` ran from a clean clone of commit 833f769 with an empty
build folder, at eight threads for the flow and eight cores for each
sign-off, and took 108 minutes of wall time. It rebuilt the block to
layout R14l, whose ``clk_core`` tree is the flow's own as the scripts now
build it (clk_core tree record, section 2); its final DEF was identical to
that of the development run R14l. The run went on through every step: the
whole sign-off of R14l, the clock reports, the own checks and their
failing cases, the kit release, the ECO (E17), its whole sign-off, the own
checks of the ECO and the hand-off views. The make run ended without an error. The clone stood
outside the project's folder, so the lock check found no locked copies
and read as not applicable; run from the project's folder, whose locked
files are this commit's, ``signoff run --only lock`` passed for both
configurations (3 of 3 and 2 of 2 items). The verdict lines below leave
out each run's N/A line for the lock check, which names the folder where
the locked copies were looked for. The frozen block's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  placement    4 of 4 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  crossings    5 of 5 items passed, 334 s
    PASS  antenna      1 of 1 items passed, 441 s
    PASS  macros       7 of 7 items passed, 531 s
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  parasitics   3 of 3 items passed, 617 s
    PASS  electrical   19 of 19 items passed, 619 s
    PASS  slack        48 of 48 items passed, 630 s
    PASS  corners      12 of 12 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 679 s
    PASS  power        4 of 4 items passed, 770 s
    PASS  clocks       13 of 13 items passed, 901 s
    PASS  exceptions   3 of 3 items passed, 901 s
    PASS  constrained  19 of 19 items passed, 901 s
    PASS  sdc          21 of 21 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 934 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  lvs          10 of 10 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 2498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       186 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, rec

The ECO's verdict lines, under the released kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 249 s
    PASS  crossings    5 of 5 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  placement    4 of 4 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 578 s
    PASS  electrical   19 of 19 items passed, 578 s
    PASS  slack        48 of 48 items passed, 603 s
    PASS  corners      17 of 17 items passed, 612 s
    PASS  grid         7 of 7 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  macros       7 of 7 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 679 s
    PASS  frozen       5 of 5 items passed, 707 s
    PASS  power        4 of 4 items passed, 823 s
    PASS  exceptions   3 of 3 items passed, 841 s
    PASS  constrained  19 of 19 items passed, 842 s
    PASS  clocks       13 of 13 items passed, 842 s
    PASS  sdc          21 of 21 items passed, 846 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  rtl          7 of 7 items passed, 1078 s
    PASS  routing      6 of 6 items passed, 1264 s
    PASS  lvs          10 of 10 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 2467 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       187 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

R14l and its ECO are release 1.1. Sign-off read setup at ss +0.114 ns on
R14l and +0.009 ns after the ECO, hold +0.106 and +0.090 ns, clock-pin
slew at tt 131 and 139 ps, port-register skew 0.209 and 0.161 ns in func
mode at ss (0.543 and 0.586 ns in shift, bound 1.2 ns), power 280.4 and
286.1 mW, and static IR drop 0.049% on each rail. The ECO put 81 clock
buffers in front of 176 registers, added 88 cells in all, resized 25 and
moved 5 of the 192,509 frozen instances (0.0037%), and left no banned cell
(``make checks-eco``). The own checks passed on both layouts: scan shift,
resets, hold buffers (1.01% of the cell area on both) and port skew
(0.150 and 0.114 ns on the AXI registers in func mode, 0.530 and 0.570 ns
on the reset interface in shift, against 0.300 and 0.800 ns), and so did
their failing cases. The ECO's final DEF was identical to that of the
development run's ECO of R14l. ``make clock-report-routed`` and ``make
clock-power`` in this run gave the figures of the clk_core tree record,
section 6, and ``make views`` wrote and checked the hand-off views.

3 Clean-checkout run of layout R13n and its ECO
===============================================

``make signoff`` ran from a clean clone of commit b0dd2c0 with an empty
build folder, at eight threads for the flow and eight cores for each
sign-off, and took 121 minutes of wall time. It rebuilt the block to
layout R13n, whose ``clk_core`` tree is the flow's own as the scripts now
build it (clk_core tree record, section 2); its final DEF was identical to
that of the development run R13n. The run went on through every step: the
whole sign-off of R13n, the clock reports, the own checks and their
failing cases, the kit release, the ECO (E9), its whole sign-off, the own
checks of the ECO and the hand-off views. The make run ended in an error,
because the ECO's sign-off is open and the own port-skew check failed on
both layouts. The frozen block's verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  crossings    5 of 5 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  antenna      1 of 1 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 587 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  parasitics   3 of 3 items passed, 690 s
    PASS  electrical   19 of 19 items passed, 692 s
    PASS  slack        48 of 48 items passed, 705 s
    PASS  macros       7 of 7 items passed, 706 s
    PASS  corners      12 of 12 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 735 s
    PASS  power        4 of 4 items passed, 837 s
    PASS  clocks       13 of 13 items passed, 940 s
    PASS  exceptions   3 of 3 items passed, 940 s
    PASS  constrained  19 of 19 items passed, 940 s
    PASS  sdc          21 of 21 items passed, 940 s
    PASS  ir           2 of 2 items passed, 973 s
    PASS  rtl          7 of 7 items passed, 1037 s
    PASS  routing      6 of 6 items passed, 1290 s
    PASS  lvs          10 of 10 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 2678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       186 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's verdict lines, under the released kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  crossings    5 of 5 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  placement    4 of 4 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  antenna      1 of 1 items passed, 470 s
    PASS  grid         7 of 7 items passed, 494 s
    PASS  macros       7 of 7 items passed, 633 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  parasitics   3 of 3 items passed, 693 s
    PASS  electrical   19 of 19 items passed, 694 s
    OPEN  slack        47 of 48 items passed, 698 s
            fail setup/func/ss_100C_1v60: -0.031319 ns (at least 0), u_bank[9].u_port.pixel[1]$_...
    PASS  corners      17 of 17 items passed, 706 s
    PASS  frozen       5 of 5 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 856 s
    PASS  power        4 of 4 items passed, 900 s
    PASS  exceptions   3 of 3 items passed, 1006 s
    PASS  constrained  19 of 19 items passed, 1006 s
    PASS  clocks       13 of 13 items passed, 1006 s
    PASS  sdc          21 of 21 items passed, 1006 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  lvs          10 of 10 items passed, 1678 s
    PASS  drc          3 of 3 items passed, 2829 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       187 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN olearia_warp_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt,

R13n is the first designed tree that passes the whole sign-off: slews at
the legs' leaves and first splits, setup and the clock-pin slews at tt,
which failed on R11, all pass (setup +0.079 ns, hold +0.099 ns, clock-pin
slew 126 ps, port-register skew 0.389 ns in func mode). Under the released
kit the ECO misses setup at ss by 0.031 ns on one endpoint, from
``u_bank[9].u_port.pixel[1]``, a capture register of the south leg, to
``u_blend[1].u_interp.sums[13]``; the miss is listed in
``signoff/pending``, so its verdict is OPEN. The ECO took 64 cells,
resized 2 and moved none of the frozen instances, left no banned cell
(``make checks-eco``: 138,133 of 138,133 frozen cells in place), and its
netlist was proved equivalent to the RTL. The own checks passed on scan
shift, resets and the hold-buffer share (1.25% on R13n and after the ECO)
and failed on port skew (AXI 0.372 ns on R13n and 0.384 ns after the ECO,
against 0.300), which ``signoff/pending`` lists. The pending rows on the
ECO were written before the run from the ECO of the development layout
R13l; the run's ECO setup miss matched its row, and the row now gives the
run's figure.

4 Clean-checkout run of layout R11 and its ECO
==============================================

``make signoff`` ran from a clean clone of commit 8617c4a with an empty
build folder, at eight threads for the flow and eight cores for each
sign-off, and took 123 minutes of wall time. It rebuilt the block to
layout R11, whose ``clk_core`` tree is the flow's own (clk_core tree
record, section 2); its final DEF was identical to that of the development
run R11. The run went on through every step: the whole sign-off of R11,
the clock reports, the own checks and their failing cases, the kit
release, the ECO (E8), its whole sign-off, the own checks of the ECO and
the hand-off views. The make run ended in an error, because sign-off
failed both layouts and the own port-skew check failed both. The frozen
block's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  crossings    5 of 5 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  grid         7 of 7 items passed, 395 s
    PASS  macros       7 of 7 items passed, 547 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  parasitics   3 of 3 items passed, 762 s
    FAIL  electrical   17 of 19 items passed, 764 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst clock_west_leg_2/A 0.9338 ns (at mos...
            fail slew/shift/ss_100C_1v60: 19 pins over; worst clock_west_leg_2/A 0.9338 ns (at mo...
    FAIL  slack        47 of 48 items passed, 776 s
            fail setup/func/ss_100C_1v60: -0.043383 ns (at least 0), u_bank[4].u_port.pixel[11]$_...
    PASS  corners      12 of 12 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  ir           2 of 2 items passed, 970 s
    FAIL  clocks       11 of 14 items passed, 991 s
            fail slew/func/tt_025C_1v80: 371.63 ps (at most 150), u_bank[1].u_port.pixel[11]$_DFF...
            fail slew/shift/tt_025C_1v80: 371.63 ps (at most 150), u_bank[1].u_port.pixel[11]$_DF...
            fail pending/port_skew/func/ss_100C_1v60/clk_core: nothing fails under the pending ro...
    PASS  constrained  19 of 19 items passed, 991 s
    PASS  exceptions   3 of 3 items passed, 991 s
    PASS  sdc          21 of 21 items passed, 992 s
    PASS  rtl          7 of 7 items passed, 1073 s
    PASS  routing      6 of 6 items passed, 1459 s
    PASS  lvs          10 of 10 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 2838 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       186 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL olearia_warp (not signed off): 26 passed; failed: slack, clocks, electrical; not...

The pending row on the frozen block's port skew, written before the run
from the own check's figure, matched nothing that failed, and has been
removed. The ECO's verdict lines, under the released kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  crossings    5 of 5 items passed, 334 s
    PASS  placement    4 of 4 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  grid         7 of 7 items passed, 616 s
    PASS  parasitics   3 of 3 items passed, 690 s
    FAIL  electrical   17 of 19 items passed, 690 s
            fail slew/func/ss_100C_1v60: 32 pins over; worst clock_west_leg_2/A 1.008 ns (at most...
            fail slew/shift/ss_100C_1v60: 32 pins over; worst clock_west_leg_2/A 1.008 ns (at mos...
    FAIL  slack        47 of 48 items passed, 696 s
            fail setup/func/ss_100C_1v60: -0.1705 ns (at least 0), u_bank[4].u_port.pixel[11]$_DF...
    PASS  macros       7 of 7 items passed, 697 s
    PASS  corners      17 of 17 items passed, 703 s
    PASS  frozen       5 of 5 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  power        4 of 4 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 914 s
    FAIL  clocks       10 of 13 items passed, 915 s
            fail slew/func/tt_025C_1v80: 430.52 ps (at most 150), u_bank[1].u_port.pixel[11]$_DFF...
            fail slew/shift/tt_025C_1v80: 430.52 ps (at most 150), u_bank[1].u_port.pixel[11]$_DF...
            fail port_skew/func/ss_100C_1v60/clk_core: 0.52287 ns (at most 0.5), u_fill.wr_csb_n[...
    PASS  constrained  19 of 19 items passed, 916 s
    PASS  sdc          21 of 21 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1174 s
    PASS  routing      6 of 6 items passed, 1320 s
    PASS  lvs          10 of 10 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 2736 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       187 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL olearia_warp_eco (not signed off): 27 passed; failed: slack, clocks, electrical;...

Every failure sits on the legs' branches of the tree: slews at the
registers of the legs' leaves (372 ps at tt on R11, 431 ps after the ECO,
against 150), slews at the legs' first split cells (0.934 and 1.008 ns
against 0.75) and setup from the legs' SRAM capture registers to the
corner's interpolators (-0.043 and -0.171 ns). The ECO took 104 cells,
resized 19 and moved 4 of 186,649, kept every frozen item and left no
banned cell (``make checks-eco``: 131,023 of 131,027 frozen cells in
place), and its netlist was proved equivalent to the RTL. The own checks
passed on scan shift, resets and the hold-buffer share (0.34% on R11,
0.35% after the ECO), and failed on port skew (AXI 0.339 ns on R11 and
0.398 ns after the ECO, against 0.300). Each miss stands in
``signoff/pending``.

5 Clean-checkout run of layout R10 and its ECO
==============================================

``make signoff`` ran from a clean clone of commit 987eec0 with an empty
build folder, at eight threads for the flow and eight cores for each
sign-off, and took 94 minutes of wall time. It rebuilt the block from its
sources to layout R10 (R9's flow with the outline given as fixed figures
and the router's stray contacts rewritten before fill, closure record
section 8), ran the whole sign-off with ``--record``, the own checks and
their failing cases and the kit release's failing cases, then the kit
release, the ECO with its late captures (ECO record, section 7), the ECO's
whole sign-off with ``--record``, the ECO's own checks and the hand-off
views. The make run ended with no error. The frozen block's verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  crossings    5 of 5 items passed, 189 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  placement    4 of 4 items passed, 490 s
    PASS  grid         7 of 7 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 614 s
    PASS  electrical   19 of 19 items passed, 616 s
    PASS  slack        48 of 48 items passed, 626 s
    PASS  macros       7 of 7 items passed, 633 s
    PASS  corners      12 of 12 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  power        4 of 4 items passed, 769 s
    PASS  ir           2 of 2 items passed, 865 s
    PASS  exceptions   3 of 3 items passed, 900 s
    PASS  constrained  19 of 19 items passed, 901 s
    PASS  clocks       13 of 13 items passed, 901 s
    PASS  sdc          21 of 21 items passed, 901 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  routing      6 of 6 items passed, 1018 s
    PASS  lvs          10 of 10 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 2210 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       186 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's verdict lines, under the released kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  crossings    5 of 5 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  antenna      1 of 1 items passed, 284 s
    PASS  placement    4 of 4 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  electrical   19 of 19 items passed, 439 s
    PASS  slack        48 of 48 items passed, 443 s
    PASS  corners      17 of 17 items passed, 449 s
    PASS  grid         7 of 7 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  macros       7 of 7 items passed, 523 s
    PASS  frozen       5 of 5 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  power        4 of 4 items passed, 623 s
    PASS  exceptions   3 of 3 items passed, 687 s
    PASS  constrained  19 of 19 items passed, 687 s
    PASS  clocks       13 of 13 items passed, 687 s
    PASS  sdc          21 of 21 items passed, 688 s
    PASS  ir           2 of 2 items passed, 743 s
    PASS  rtl          7 of 7 items passed, 868 s
    PASS  routing      6 of 6 items passed, 888 s
    PASS  lvs          10 of 10 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 2182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       187 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olearia_warp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Figures of the run (``runs/signoff.csv``)

   ==============================  =========================  =========================
   Figure                          R10, installed kit         ECO of R10, released kit
   ==============================  =========================  =========================
   Setup slack, worst              +0.076 ns                  +0.025 ns
   Hold slack, worst               +0.110 ns                  +0.107 ns
   Clock slew at tt                113.6 ps                   122.6 ps
   Power (IR analysis)             289.4 mW                   295.0 mW
   Static IR drop                  0.049% (0.88 mV)           0.049% (0.88 mV)
   Placed cells                    132,111                    132,242
   Mutants, all and control        96.7% and 95%              96.7% and 95%
   Lines and branches covered      99.6% and 99.2%            99.6% and 99.2%
   Instances moved or removed      \-                         0.0023% (3 moved, 131
                                                              added, 9 resized)
   ==============================  =========================  =========================

Own checks in the same run, on R10: scan shift through all 8 chains of the
routed netlist, four-state reset on the RTL and the routed netlist, hold
buffers 0.56% of cell area (1,453), port-register skew 0.280 ns against
0.300 ns (axi, func, ss); each failing case failed as it must, and so did
the kit release's. On the ECO: scan shift and four-state reset pass, hold
buffers 0.58% (1,509), port-register skew 0.281 ns under the released kit,
the equivalence check EQUIVALENT (exit 0) with ``scan_en`` held low, no
banned cell in the ECO's netlist, GDS or DEF and 3 instances moved, and the
banned-cell script's failing cases caught. ``make views`` wrote the
hand-off views of the ECO and read each back (LEF, Liberty at three
corners, both netlists, SDC of both modes, SPEF at three extractions, scan
chains, GDS).

The one item still in ``signoff/pending`` is the project's own
``route_overflow`` (global-routing overflow), which no sign-off check
judges; sign-off's routing check passed.

6 Clean-checkout runs of R8 and R9
==================================

``make signoff`` ran twice from a clean clone of the repository with an
empty build folder: on commit a08c689 (layout R8) and on commit edbd1d1
(layout R9, which differs from R8 only in the order of scan chain 7). Each
rebuilds the block from its sources, runs the whole sign-off with
``--record`` at eight cores, the own checks and their failing cases, then
the kit release, the ECO, the ECO's whole sign-off, the ECO's own checks
and the hand-off views.

The run on R8 failed one check of the frozen block, and was stopped there::

    FAIL  crossings    4 of 5 items passed, 230 s
        fail synchroniser/u_cdc.request: u_cdc.core_alive to
        u_cdc.u_alive_sync.stage1: stage 1 of 2 (u_cdc.u_alive_sync.stage1)
        must feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_7_1, u_cdc.u_alive_sync.stage2, ...

The run of clk_fabric flops in chain 7 had been entered after the request
synchronizer's first stage and left after the alive synchronizer's, so
each first stage also fed a lockup latch. The chains now place no first
stage ahead of a lockup latch (commit edbd1d1). All 28 other checks of that
run passed.

The run on R9 (commit edbd1d1) started at 03:50 and reached the end of the
frozen block's sign-off (44 minutes, most of it in the DRC deck) and its own
checks at 04:46. The frozen block's verdict lines follow, and the figures
went to ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  crossings    5 of 5 items passed, 240 s
    PASS  antenna      1 of 1 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  grid         7 of 7 items passed, 466 s
    PASS  placement    4 of 4 items passed, 482 s
    PASS  macros       7 of 7 items passed, 509 s
    PASS  parasitics   3 of 3 items passed, 649 s
    PASS  gatesim      24 of 24 items passed, 650 s
    PASS  electrical   19 of 19 items passed, 665 s
    PASS  slack        48 of 48 items passed, 675 s
    PASS  corners      12 of 12 items passed, 684 s
    PASS  power        4 of 4 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  exceptions   3 of 3 items passed, 921 s
    PASS  clocks       13 of 13 items passed, 921 s
    PASS  constrained  19 of 19 items passed, 921 s
    PASS  sdc          21 of 21 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 988 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  lvs          10 of 10 items passed, 1510 s
    FAIL  drc          3 of 4 items passed, 2637 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL olearia_warp (not signed off): 28 passed; failed: drc; not app

The one failure is DRC rule ct.1_b (an mcon longer than 0.17 um), 12
markers at (803.05, 2645.28), (970.49, 1407.52), (1024.77, 1499.83) and
nine more. They stand where the router's own wiring check had reported six
rings of wire on li1 in five nets (``Wiring faults: 6`` in the routing
stage), which the flow logged but did not mend; sign-off's routing check
passed. Taking the wires off those five nets and routing them again, as a
trial on the same layout, gave the same rings on the same nets, so the
trial was not kept, and the miss stays listed with R9's figure. R7 and R8
routed without such rings.

Setup at ss read +0.076 ns and hold +0.110 ns, worst of both modes at every
corner, against +0.107 ns and +0.111 ns in the flow. The own checks and
their failing cases passed: scan shift through all 8 chains, the
four-state reset on the RTL and the routed netlist, hold buffers 0.56% of
cell area (1,453), port-register skew 0.280 ns against 0.300 ns, and the
kit release's failing cases.

The ECO of R9 then ran its whole sign-off under the released kit
(``signoff/olearia_warp_eco.toml``). Its failed items and those that need a
word follow; the other checks passed (lock, design, size, bench, coverage,
antenna, equiv, grid, parasitics, gatesim, electrical, placement, macros,
corners, frozen, mutants, power, exceptions, clocks, constrained, sdc, ir,
rtl, routing, lvs)::

    FAIL  structure    6 of 7 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch":
        scan_lockup_7_1
    FAIL  crossings    5 of 6 items passed
        fail other/u_cdc.held_wdata: u_cdc.held_wdata, scan_out[7]: matches
        no crossing that an earlier entry has not taken
    FAIL  slack        47 of 49 items passed
        fail pending/recovery/func/ss_100C_1v60: nothing fails under the
        pending row olearia_warp_eco:slack:recovery/func/ss_100C_1v60
        fail setup/func/ss_100C_1v60: -0.046774 ns (at least 0),
        u_bank[4].u_port.pixel[14]$_DFFE_PP_/Q to
        u_blend[0].u_interp.sums[61]$_DFF_P_/D; 3 of 28549 endpoints miss
    FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 14 of 'ct.1_b : maximum length of mcon : 0.17um'
        at (803.05, 2645.45), (1445.21, 1105.93), (983.83, 1385.59) and 11 more
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for olearia_warp_eco
    SIGNOFF FAIL olearia_warp_eco (not signed off): 26 passed; failed:
        structure, crossings, drc, slack, record

The structure and crossings failures were the ECO configuration's: it
still listed one lockup latch and the old func-mode crossing into
``scan_out[7]``. With the configuration corrected (commit cceffc4), the
same two checks on the same ECO passed (``--only structure,crossings``:
7 of 7 and 5 of 5). The recovery row was R7's and no longer fails on R9;
it has left ``signoff/pending``. Setup at ss misses by 0.047 ns on three
crossbar endpoints, as the ECO record gives, and stays listed. DRC fails on
the rings of li1 wire that the ECO keeps from R9 (listed). The record check
wants the ECO's figures in ``runs/signoff.csv``, which needs the ECO run
with ``--record``; ``make signoff`` now runs it so. The own checks of the
ECO passed in the same run's working tree before it (ECO record, section
6).



7 Whole run on R5
=================

The whole sign-off, ``signoff run signoff/olearia_warp.toml -j 8 --record``,
ran on the layout of run R5 (``runs.rst``) with the sources of the commit
that made it, in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
It took 92 minutes at eight cores beside other runs, 68 of them in the DRC
deck. Its figures stand in ``runs/signoff.csv``, which the command's
``--record`` wrote (``make signoff`` runs it so). The verdict lines follow::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    FAIL  structure    6 of 7 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net78491 on met4 at u_bank[0].u_sram.u_macro/din0[27] (ratio 610.00, 
    FAIL  crossings    4 of 5 items passed
        fail qualified/u_cdc.held_write: scan_out[7] takes u_cdc.held_wdata with no select, enable or clock gate that 
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        47 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.009258 ns (at least 0), axi_rvalid to u_fill.write_pixel[1][4]$_DFFE_PP_/DE; 
    PASS  corners      12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed
        fail bench_hit_latency_cycles: 15 (at most 14) [open: 15 on the horizontal keystone test frame: its sloping li
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       133 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL olearia_warp (not signed off): 24 passed; failed: structure, crossings, antenna, slack; open: goals; not ap

The run failed four items. Two were entries missing from the configuration
and are mended there: the lockup latch of scan chain 7 (structure), and the
crossing from ``u_cdc.held_wdata`` into ``scan_out[7]`` in func mode, which
carries no function there (crossings). ``signoff --only structure,crossings``
on the same layout with the mended configuration passed both (7 of 7 and 6
of 6 items). The other two are open and stand in ``signoff/pending``:

- Setup at ss in func mode misses by 0.009 ns on one endpoint, from
  ``axi_rvalid`` to ``u_fill.write_pixel[1][4]``, where the flow read
  +0.119 ns on its own extraction. The port paths need more margin in the
  routed repair.
- One net into an SRAM (``din0[27]`` of bank 0) breaks the side-area
  antenna ratio on met4, 610 against 400, while the flow's antenna check
  reads no violation on it. The SRAM's run-time LEF gives each input a gate
  area, but no diode stands on these nets.

The hit-latency goal fails as before (15 cycles against 14) and is listed.

8 Earlier runs
==============

The table gives the runs that led to R5, with what each found and the fix
that followed.

.. table:: Sign-off runs before R5

   ======  ==========================  =================================================  =====================================================
   Layout  Run                         Found                                              Fix
   ======  ==========================  =================================================  =====================================================
   R2      --only slack, electrical,   recovery at ss -0.163 ns from ``rst_core_n`` to    reset port buffers rebuilt behind the tree; a second
           clocks                      ``u_out`` (19 buffers over 2 mm); hold in shift    routed repair mends hold on the smallest extraction
                                       mode at ff -0.019 ns on AHB inputs; electrical
                                       and clocks passed
   R2      --only sdc, constrained,    antenna: ``din0[17]`` of bank 0, ratio 3,620;      none: R3 had no antenna violation
           exceptions, macros, grid,   the rest passed, routing in 40 minutes
           routing, antenna
   R3      whole, 87 minutes           the routed netlist named a buffer and its net      distinct names (R4); and2_0 padded; routed slews held
                                       alike, so rtl, structure, equiv, crossings,        to 0.68 ns and the scan_en tree built with 40%
                                       gatesim, power, ir and parasitics could not        margin (R5)
                                       read it; npc.2 at 7 places, each an and2_0
                                       right of an o21ai; 3 slews up to 0.81 ns;
                                       slack, routing, LVS, antenna passed
   ======  ==========================  =================================================  =====================================================

The R3 run on a layout with the naming fault is kept in this record only;
its figures were not recorded in ``runs/signoff.csv``.

9 Review findings R8 to R10
===========================

The runs below cover the last three findings of the design review. Timing
is the flow's at ss in func mode, on placement estimates with ideal clocks
for the placed layout, and on the largest extraction with the built tree for
R5.

.. table:: Runs of findings R8 to R10

   =======  ==============================================  =========================================================
   Finding  Run                                             Result
   =======  ==============================================  =========================================================
   R8       floorplan check (CI) and global routing of R5   macros 81.0 um from the core edge and 81.4 um apart;
                                                            global routing left 291 edges over the adjusted
                                                            capacity, most at the west mouth of the channel
                                                            between banks 6 and 8 and at the corner of the L west
                                                            of bank 8; sign-off's routing check passed
   R9       placed timing of the tag stage and of the       placed: tag-stage registers +0.356 ns, ``addr1``
            macro address paths                             +5.104 ns, ``csb1`` +5.414 ns; routed R5: +0.126 ns,
                                                            +4.452 ns and +5.003 ns
   R10      electrical check at the ``dout1`` pins          largest ``dout1`` load 6.2 fF of the 27.56 fF that the
                                                            SRAM view allows; the floorplan check finds capture
                                                            registers within 24.7 um; sign-off's electrical check
                                                            passed on R5
   =======  ==============================================  =========================================================

10 Not run
==========

The DRC deck's density rules were not checked, and the SRAMs were checked
as black boxes by DRC and LVS. SRAM paths, their power and the IR drop rest
on the typical-only SRAM views and the 4 mW a macro of the specification,
and are estimates.
