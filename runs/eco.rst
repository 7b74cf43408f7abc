.. ---------------------------------------------------------------------------
.. eco.rst  Kit-release ECO of the frozen olearia_warp layout
.. ---------------------------------------------------------------------------

==========================================
Kit-release ECO of the olearia_warp layout
==========================================

1 Start
=======

The ECO applies the kit release of the specification (requirement 7) to the
frozen layout R5, rebuilt from the committed flow. The released kit was made
by ``make kit-release``: it bans 18 cells (every dlygate and dlymetal cell and
every drive 12 and 16) and raises the met1 to met3 capacitance by 15% in the
technology LEF, the layer RC and the extraction rules. R5 holds none of the
banned cells, because the frozen flow barred them from the start, so the
swap stage replaced nothing. The 20 clock delay buffers (clkdlybuf4s) of the
frozen tree stay, and the ECO adds none.

The stages run at four threads on the frozen ``17_fill.odb``. The table
gives each stage with its time in run E1.

.. table:: ECO stages of run E1

   =====  ==========  ========  ==========================================================
   No.    Stage       Time (s)  Work
   =====  ==========  ========  ==========================================================
   01     swap        44        released views, extraction, banned cells, clock report
   02     repair      69        slew, setup (sizing up, buffers) and hold on extracted wires
   03     route       164       SRAM input diodes, incremental routing, one routed repair
                                round, antenna check
   04     fill        42        fill, final DEF and netlist, moved-cell count, extraction
   \-     GDS         90        stream and merge with the released cell GDS
   =====  ==========  ========  ==========================================================

The layout tool peaked at 6.3 GB. Clock skew and latency were the same
before and after the swap, since no cell changed: clk_core arrives at ss
between 4.59 and 5.69 ns at register and SRAM clock pins.

The swap stage was also run on a scratch copy of R5 in which nine cells had
been turned into banned ones and routed again (two leaf buffers of the
clk_core tree and two data buffers to buf_16, two clkbuf_8 to clkbuf_16, an
inv_8 to inv_12, two buf_1 to dlygate4sd3_1). It put back buf_8, clkbuf_8,
inv_8 and buf_1, took the wires off the 16 nets that they touch, left no
banned cell and moved none, and the clock report showed the same skew and
latency before and after.

2 What the release alone breaks
===============================

The frozen layout was checked unchanged under the released kit with
``make eco-check`` pointed at its folder by ``ECO_START``, ``ECO_LAYOUT``
and ``ECO_SYN`` (sign-off ``--only slack,electrical,antenna``, 8.5 minutes
at ``-j 4``). The table sets it
against the whole sign-off run of R5 under the installed kit (section 6 of
the sign-off runs record).

.. table:: R5 under the installed and the released kit

   ===================================  ==========================  ==========================
   Check                                Installed kit               Released kit
   ===================================  ==========================  ==========================
   Setup, func, ss_100C_1v60            -0.009 ns, 1 endpoint       -0.226 ns, 39 endpoints,
                                                                    TNS -2.172 ns
   Setup, shift, ss_100C_1v60           passed                      +15.600 ns
   Hold, ff_n40C_1v95 (both modes)      +0.105 ns                   +0.108 ns
   Slew, ss_100C_1v60                   passed                      1 pin over, 0.763 ns
                                                                    (rebuffer2420/A)
   Capacitance and fanout               passed                      passed
   Antenna                              1 net, ratio 610            1 net, ratio 610
                                        (din0[27] of bank 0)        (the same)
   ===================================  ==========================  ==========================

Setup loses 0.217 ns, on the paths from ``axi_rvalid`` to the write
enables of ``u_fill`` and on the interpolator sums of ``u_blend``, which the
pixel registers beside the SRAMs feed over long wires. The flow's own
extraction under the released rules read -0.279 ns, worst on the
interpolator sums. Hold improves slightly, since every wire is slower.

3 ECO result
============

Run E1 is the committed ECO. The table compares the frozen layout under the
released kit with E1, both by sign-off's ``--only slack,electrical,antenna``
at ``-j 4`` (8.2 minutes for E1); the instance counts are sign-off's frozen
check and the ECO's own count.

.. table:: Frozen layout and ECO under the released kit

   ====================================  ==================  ======================
   Figure                                R5, released kit    E1
   ====================================  ==================  ======================
   Setup WNS, func, ss_100C_1v60         -0.226 ns           -0.143 ns
   Failing endpoints, TNS                39, -2.172 ns       23, -1.181 ns
   Setup WNS, shift, ss_100C_1v60        +15.600 ns          +15.588 ns
   Setup WNS, func, tt / ff              +1.804 / +2.853 ns  +1.835 / +2.868 ns
   Hold WNS, ss (both modes)             +0.530 ns           +0.533 ns
   Hold WNS, tt (func / shift)           +0.214 / +0.215 ns  +0.213 / +0.214 ns
   Hold WNS, ff (both modes)             +0.108 ns           +0.108 ns
   Slew pins over, ss                    1                   0 (worst 0.643 ns)
   Capacitance and fanout pins over      0                   0
   Antenna nets                          1                   1 (another net)
   Router violations                     0                   0
   Banned cells (netlist, GDS, DEF)      0                   0
   Cells added, removed, resized         \-                  145, 0, 115
   Cells moved                           \-                  47 (0.033%)
   Hold buffers, share of cell area      0.35%               0.39%
   ====================================  ==================  ======================

The ECO's own count also takes in the diodes, which sign-off leaves out:
374 cells added (213 diodes beside SRAM inputs, 29 that the router added
against antennas, 116 hold buffers and 16 slew buffers), 115 resized, 47
moved and none removed, so 99.97% of the 141,626 frozen cells with signals
stayed in place, against the 90% that the specification asks. The release's
banned-cell check read no banned cell in the netlist, GDS or DEF. Sign-off's
frozen check (``--only frozen,placement,goals``, 4 minutes) passed ports,
logic, pins, pin order and outline, placement passed, and the goal
``eco_moved_pct`` read 0.033% against 10%. The bench goals of that run
could not be judged, since it ran no bench. ``--only routing,macros,grid``
(12 minutes) passed all three: the router's checker found no rule broken
under the released technology LEF, with no open or short, the macros and
the supply grid were whole. ``make eq`` with the ECO netlist
as the layout netlist proved it equal to the RTL, with ``scan_en`` held low
and ``scan_out`` taken off both sides, in 2 minutes at four threads.

Setup still fails. The worst path is the same as before the ECO::

    fail setup/func/ss_100C_1v60: -0.14281 ns (at least 0), axi_rvalid to
        u_fill.write_pixel[1][4]$_DFFE_PP_/DE; 23 of 28583 endpoints miss

Its input buffer drives 229 fF, and an inverter chain carries the valid to
the write enables, whose setup time is about 1 ns at the 0.5 ns slew they
see. Sizing and buffering on the frozen logic recovered 0.083 ns of the
0.217 ns that the release took. A full repair needs the enable fan-out
rebuilt or the write registers clocked later, neither of which is a sizing
ECO, so the miss stands in ``signoff/pending``.

The antenna miss moved. Diodes beside the 213 SRAM inputs whose nets carry
over 10 um of met4 cleared ``din0[27]`` of bank 0, but the route of
``din0[16]`` of bank 2 (net5090) now runs 457 um of met4 along the west
edge, and sign-off reads a side-area ratio of 12,436 against 400 there,
with the new diode on the net. The flow's antenna check reads no violation
on either net. It stands in ``signoff/pending``.

4 Repair trials
===============

Three settings were tried before E1, each through the whole ECO and the
same sign-off subset. T1 and T2 ran on a stand-in of the released kit made to the
same rules, whose figures on R5 equalled the released kit's to the last
digit. The table gives what each found.

.. table:: ECO trials

   =====  ==============================================  ==========  =========  ===================
   Trial  Setting                                         Setup       Endpoints  Other checks
   =====  ==============================================  ==========  =========  ===================
   T1     sizes, buffers, pin swaps, buffer removal;      -0.185 ns   46         11 slew pins over,
          hold margin 0.05 ns; no routed round                                   antenna as R5
   T2     T1 with diodes, two routed rounds, slews        -0.213 ns   80         all passed
          repaired again behind hold, constraints read
          again on extracted wires
   T3     sizing up only, hold margin 0                   -0.227 ns   30         1 antenna net
   E1     sizing up and buffers, resized cells moved      -0.143 ns   23         1 antenna net
          at most 10 um
   =====  ==============================================  ==========  =========  ===================

Two causes came out of the trials. First, every net that a repair touches
loses its wires and is routed again, and the new routes of long nets were
longer: in T2 the setup repair took the wires off 4,074 nets, and sign-off
then read the interpolator sums 0.12 ns worse than before the ECO. Pin swaps
and buffer removal were dropped, and hold is repaired to no margin, which
added 116 hold buffers in E1 against 416 in T2. Second, an upsized cell that found no room beside its locked
neighbours was placed 16 um off in T3, which lengthened its nets by more
than the size gained; E1 limits that move to 10 um. The routed repair of
the flow's own routing stage, run on the T1 database, gained 0.008 ns in
the flow's reading and was not kept.

A last trial with E1's settings and a setup margin of 0.30 ns made the
same repair before routing, and the flow's extraction after routing read
-0.596 ns against E1's -0.303 ns, so it was dropped without a sign-off run.

The flow's extraction and sign-off's disagree on the two path groups: on
R5 under the released kit the flow read the interpolator sums at -0.27 ns,
where sign-off read -0.09 ns, and the ``axi_rvalid`` path at -0.07 ns,
where sign-off read -0.23 ns. The port budgets count from the mean clock
arrival, and reading the constraints again on the extracted wires brought
the flow's reference 0.06 ns toward sign-off's.

5 ECO of R7
===========

The frozen layout then became R7, with the 11-cycle hit path and the
closure flow (closure record). Its SRAM inputs each have a buffer of their
own, so no ECO diode was needed there. Under the released kit sign-off's
``--only slack`` read R7 at -0.086 ns of setup on 18 endpoints (bank port
registers through the crossbar to the ``u_blend`` sums) and -0.010 ns of
recovery on two set pins of ``u_fill.wr_csb_n`` behind the core reset
synchronizer, where the installed kit gave +0.196 ns. The flow's own
extraction read -0.240 ns, the pessimistic side of sign-off on these paths.

.. table:: ECO trials on R7 under the released kit

   =====  ===============================================  ==============  ===============
   Run    Setting                                          Flow, routed    Sign-off setup
   =====  ===============================================  ==============  ===============
   \-     R7 unchanged                                     -0.240 ns       -0.086 ns
   E2     E1's settings (sizing up and buffers, aim        -0.748 ns       -0.643 ns,
          +0.15 ns)                                                         162 endpoints
   E3     routed repair on exact extraction, aim +0.05 ns  -0.225 ns       not run
   E4     sizing up only, aim +0.05 ns                     -0.876 ns       not run
   E5     sizing up only, aim -0.12 ns                     -0.239 ns       not run
   =====  ===============================================  ==============  ===============

In E2 and E4 the setup repair took the detailed wires off 4,973 nets that
it had tried and taken back, and routing them again lost more than the
repair had won. In E5, which aims below the flow's pessimism, the repair
kept no change: sizing alone found nothing to win on the crossbar paths,
whose delay is in their wires, and the ECO kept the frozen timing. The
routed repair of E3 stopped after one round for lack of gain. E5's settings
are the committed ones, and the setup and recovery misses stand in
``signoff/pending`` with R7's figures. Closing them needs the crossbar
wires shortened, which a sizing ECO cannot do: the ECO keeps the frozen
placement.

6 ECO of R9
===========

R9 is the frozen block that goes to the chip: the review fixes of the hit
path and the scan fix of the closure record, rebuilt from a clean checkout
by ``make signoff``. Its ECO runs with E5's settings. The figures below are
the flow's and sign-off's on the ECO made from the same commit in the
working tree (``--only slack,electrical,antenna,frozen,placement,goals`` at
``-j 4``) and the own checks of the ECO (``make checks-eco``); the whole
sign-off of the ECO is in the sign-off runs record, section 8.

.. table:: ECO of R9 under the released kit

   ====================================  ========================================
   Figure                                ECO of R9
   ====================================  ========================================
   Flow setup at ss, released kit        -0.153 ns before, -0.115 ns after
   Sign-off setup at ss, func            -0.047 ns on 3 endpoints (TNS -0.090),
                                         bank 4 port register to
                                         ``u_blend[0].u_interp.sums[61]``
   Sign-off recovery at ss               passed
   Sign-off hold                         +0.118 ns, worst of all scenes
   Slew, capacitance, fanout             passed (19 of 19)
   Antenna                               passed
   Frozen (ports, logic, pins, pin       passed (5 of 5)
   order, outline) and placement
   Instances added, resized, moved       55, 15, 3 of 187,745; 0.0023% moved or
                                         removed against the 10% goal
   Banned cells in netlist, GDS, DEF     none (``make check-banned``); the
                                         planted cell is caught in each
   Hold buffers                          0.58% of cell area (1,507)
   Scan shift, four-state reset          pass on the ECO netlist
   Port-register skew, released kit      0.278 ns against 0.300 ns (axi, ss)
   Equivalence to the RTL                EQUIVALENT (exit 0)
   ====================================  ========================================

The swap stage found no banned cell, since the frozen flow keeps them out,
and the clock tree kept its cells, so its skew and latency are the frozen
tree's. Setup at ss misses by 0.047 ns on three crossbar endpoints and
stands in ``signoff/pending``; the four attempts of sections 4 and 5
(sizing and buffering on extracted wires, routed repair on exact
extraction, sizing alone at two aims) did not close it without moving the
crossbar's wires.

7 ECO of R10: late captures
===========================

The crossbar paths that missed after the ECO of R9 run from the bank port
registers at the corner of the L to the ``u_blend`` sums, with their delay
in four long nets of inverters (up to 196 fF each), and the capture
register's clock arrives 0.5 ns before the launch register's. Sizing can
not shorten those wires, and the ECO keeps the placement. The ECO's repair
stage therefore delays the clock of such captures: after the setup repair,
each register that the flow reads below a threshold gets a clock buffer in
front of its clock pin, when the paths that it launches keep 0.40 ns, its
data, scan and enable inputs keep 0.15 ns of hold and no port lies behind
or ahead of it. The constraints are then read again, since the port
budgets count from the register nearest the tree's mean arrival: in a
trial without that, the reference register was behind a new buffer and
every input path read 0.2 ns worse. Hold repair follows.

The frozen layout is R10 (R9 with its stray contacts rewritten, closure
record section 8), whose timing is R9's. Figures are sign-off's
``--only slack,electrical,clocks`` at ``-j 4`` on the ECO made in the
working tree.

.. table:: Late-capture trials on R10 under the released kit

   =====  ===========================================  =============  ============================
   Run    Setting                                      Sign-off       Clock slew at tt (at most
                                                       setup at ss    150 ps), electrical
   =====  ===========================================  =============  ============================
   E6     below 0 ns, clkbuf_1, one buffer for each    +0.006 ns      366 ps on 36 pins (fail);
          clock net's group (61 registers, 30                         19 of 19
          buffers)
   E7     below +0.05 ns, clkbuf_4, at most four       +0.025 ns      122.65 ps (pass);
          registers a buffer (140 registers,                          19 of 19
          74 buffers)
   =====  ===========================================  =============  ============================

E6 left the u_blend[1] sums that the flow reads 0.02 to 0.05 ns above
sign-off, and its clkbuf_1 drove up to eight registers. E7's settings are
the committed ones. Its figures:

.. table:: ECO of R10 (E7)

   ====================================  ========================================
   Figure                                ECO of R10
   ====================================  ========================================
   Flow setup at ss, released kit        -0.116 ns after routing (the flow reads
                                         the projection and tag paths up to
                                         0.15 ns below sign-off, closure record
                                         section 2)
   Sign-off setup at ss, func            +0.025 ns, ``u_bank[9].u_port.pixel[1]``
                                         to ``u_blend[1].u_interp.sums[12]``
   Sign-off hold                         +0.107 ns (ff), worst of all scenes
   Clocks                                13 of 13: clock slew 122.65 ps at tt,
                                         clk_core port skew 0.281 ns at ss
   Electrical                            19 of 19
   Instances added, resized, moved       131, 9, 3 of 187,745 (0.00% moved or
                                         removed)
   Worst clock slew behind the new       0.162 ns at ss in the flow
   buffers
   ====================================  ========================================

The whole sign-off of this ECO, from a clean checkout, is in the sign-off
runs record, section 5: SIGNOFF PASS.

The step leaves out registers that a port reaches in functional mode, but
it reads no scan-shift path. In shift, ``rst_core_n`` reaches 2,677
registers directly, and one late capture among them
(``u_tags.reserved[2]``) then stands 0.586 ns after the mean arrival in the
own port-skew check (limit 0.800 ns for that interface in shift, passed)
and 0.550 ns in sign-off's clocks check (at most 1.2 ns, passed), where
R10 read 0.28 ns. Both still pass, with less margin than before.

8 ECOs of the R14 layouts
=========================

Each layout of the R14 tree that was routed and passed its own sign-off
subset got the ECO of ``eco/`` under the released kit, judged by
sign-off's slack, clocks and electrical checks run alone (``signoff run
--only``) at four threads.

.. table:: ECOs of the R14 layouts

   =====  ======  ================================================================
   ECO    Layout  Result
   =====  ======  ================================================================
   E10    R14b    setup passes; slew 0.79 ns at ss at the south leg's trunk, over
                  0.75 (a trunk cell made ``clkinv_4`` drove half the leg's way);
                  recovery -0.018 ns from ``rst_core_n`` to ``u_out``
   E11    R14d    setup passes; slew 0.80 ns at the south leg's trunk
   E12    R14f    setup -0.026 ns, from bank 4 of the west leg to
                  ``u_blend[3].u_interp.sums[93]``
   E13    R14g    setup -0.052 ns on 4 endpoints, all from banks 2 and 4 of the
                  west leg to the interpolators; the flow read these ends
                  0.05 ns worse and one 0.024 ns better than sign-off
   E13a   R14g    E13 with setup repaired to +0.03 ns in place of -0.12 ns: the
                  routed round took back every size-up as gaining less than its
                  area; -0.052 ns
   E13b   R14g    E13a with 20% of area worth 1% of the period: 30 cells sized
                  up, -0.052 ns
   E14    R14h    setup +0.042 ns, hold +0.091 ns: the west leg now leads the
                  corner by 0.37 ns
   E15    R14i    setup -0.028 ns on 3 endpoints, from bank 2 of the west leg to
                  ``u_blend[0].u_interp.sums[57]``: the same lead as R14h, and
                  0.07 ns less on these paths after placement and routing
                  changed around the moved write strobes
   E16    R14j    setup +0.047 ns with the west leg 0.60 ns ahead; slew 0.796 ns
                  at ss on the trunk of the west port branch, as on R14j
   E17    R14l    the block as released (1.1): setup +0.009 ns, hold +0.090 ns;
                  165 registers behind 72 late-capture buffers, then 11 behind 9
                  on routed wires; 88 cells added, 25 resized and 5 moved of
                  192,509 frozen instances; whole sign-off in the sign-off runs
                  record, section 1
   =====  ======  ================================================================

Under the released kit the paths from the legs' capture registers to the
interpolators cross up to 2 mm of the die and are the block's most
critical, while the paths into the legs' SRAMs and capture registers keep
more than 2.0 ns (a scratch timing of E13's routed layout, not committed).
On R14g the west leg's trunk had been made smaller toward the corner's
arrival, and under the released kit its capture registers were clocked
about 0.4 ns later than on the frozen layout, so the fix went into the
tree (the legs' lead, R14h) and the ECO's settings stayed as they were:
E13a and E13b changed nothing that sign-off reads.

E18 is the same ECO, with E17's scripts and settings, on F1, the layout
of release 1.2, which is R14l with the underflow fix patched in by one
rewired gate input (underflow record, sections 5 and 7). It made as many
changes as E17 and read the same sign-off figures to 0.1 ps of setup.

9 ECO of R15
============

R15 is the layout of release 1.3, built by the unchanged layout scripts
from the RTL with the waiting-frame height and the lane fixes (layout runs
record). Its kit-release ECO with E17's settings, E19a, left three paths
from bank 4 of the west leg into the interpolators, judged by sign-off's
slack and electrical checks run alone at four threads:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.12728 ns (at least 0),
     u_bank[4].u_port.pixel[9]$_DFFE_PP_/Q to u_blend[2].u_interp.sums[12]$_DFF_P_/D;
     3 of 28551 endpoints miss, by 0.2152 ns in all

The endpoints were ``u_blend[2].u_interp.sums[12]`` and
``u_blend[0].u_interp.sums[13]`` and ``[14]``. The path spends 2.8 ns in
the buffered wire from the capture register to the corner and 5.5 ns in
the interpolator. The flow read -0.099 ns on it at the repair before
routing, above the margin of -0.12 ns, so it was not sized, and the
late-capture step refused the endpoint, whose own paths kept only 0.147 ns.
After routing the flow read -0.131 ns, within 0.004 ns of sign-off. The
margin of -0.12 ns dated from R7, when the flow read such paths 0.05 to
0.18 ns below sign-off, which no longer holds.

E19 repairs setup up to +0.05 ns before routing and in two rounds on
routed wires. Unlike E13a on R14g, the routed rounds kept their size-ups.

.. table:: ECOs of R15

   =====  ========  ===============  ==========================================
   ECO    Margin    Setup, flow /    Changes of 192,760 frozen instances
          (ns)      sign-off (ns)
   =====  ========  ===============  ==========================================
   E19a   -0.12     -0.131 / -0.127  115 added, 30 resized, 4 moved
   E19    +0.05     +0.042 / +0.002  8 added, 883 resized, 244 moved (0.13%)
   E19c   +0.10     +0.011 / \-      13 added, 1,325 resized, 360 moved
   =====  ========  ===============  ==========================================

E19c sized more cells and read less in the flow, so it was stopped before
sign-off. E19 was the ECO of release 1.3 as first built, and its whole sign-off is
in the sign-off runs record, section 2.

10 Clock leaves of R15's ECO
============================

The whole sign-off of E19 failed its clocks check on the clock-pin slew at
tt under the released kit (sign-off runs record, section 2):

.. code-block:: text

   fail slew/func/tt_025C_1v80: 155.71 ps (at most 150),
     u_fill.wr_csb_n[3]$_DFF_PP1_/CLK; 3 of 10863 pins over

The three pins are ``u_fill.wr_csb_n[0]``, ``[1]`` and ``[3]``, the whole
load of the leaf ``clock_west_leg_ports_0`` of the west leg's port branch.
The tree stage cuts the branch's six registers at their median, and four
of them stand near 2,646 um up and two near 2,146 um, so one leaf drives
two registers at 2,146 um and one at 2,644 um over 520 um of wire. Its
cell is a ``clkinv_8``, the largest clock inverter that the kit release
keeps. R15 read 143.29 ps there under the installed kit, and the
released kit's wire capacitance brought it over the limit. The next pin
read 135.72 ps.

The swap stage now reads every register and SRAM clock pin at tt, with
the released kit's tt cells and nominal extraction rules, before it
changes anything. A leaf whose worst pin the flow reads over 0.130 ns is
split where its sinks lie furthest apart along the longer side of their
box, if that gap is at least 100 um: the sinks beyond it, away from the
leaf's cell, get a new cell of the same master on the same input net,
placed at their centre, and the changed nets are routed in that stage.
The flow and sign-off disagree on these slews in both directions. On R15
under the released kit the flow read the west port leaf at 0.1355 ns,
where sign-off read 0.1557 ns on E19, and the west leg's bank leaves at
up to 0.1386 ns, where sign-off read at most 0.1357 ns. The target of
0.130 ns keeps the first ratio under the limit, and the gap keeps the
step to leaves whose load is split in two places: on R15 it takes the
west port leaf alone (gap 497.8 um), and reports seven leaves of 15 to 19
sinks over the target whose widest gaps are 17 to 64 um.

E20a is the ECO with that step and E19's settings. Sign-off's slack,
electrical, clocks, antenna and frozen checks, run alone at four threads,
passed the clock-pin slew, but setup failed on one path:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.013896 ns (at least 0),
     u_bank[5].u_port.pixel[14]$_DFFE_PP_/Q to u_blend[3].u_interp.sums[61]$_DFF_P_/D;
     1 of 28551 endpoints miss, by 0.0139 ns in all

E19 had read +0.002 ns on the same path. The flow read it at +0.057 ns,
above the late-capture threshold of +0.05 ns, so the register was left.
The data path reads the same in both (9.146 and 9.153 ns); the clocks do
not: sign-off's launch from the west leg arrives 0.186 ns later than the
flow's, and the capture in the corner branch only 0.119 ns later.
Sign-off reads more capacitance on the tree's nets than the flow does
(285.5 against 249.3 fF on ``clock_west_leg_trunk_3``), and not on the
data nets. E20 takes late captures below +0.10 ns. E20b kept +0.05 ns
before routing and took +0.10 ns only in the rounds on routed wires.

.. table:: ECOs of R15 with the clock-leaf step

   =====  ==============  ===============  ======================  ===============================
   ECO    Late-capture    Setup, flow /    Registers behind late-  Changes of 192,760 frozen
          threshold (ns)  sign-off (ns)    capture buffers         instances
   =====  ==============  ===============  ======================  ===============================
   E20a   +0.05           +0.041 / -0.014  6 (6 buffers)           13 added, 915 resized, 243
                                                                   moved
   E20    +0.10           +0.042 / +0.059  217 (114 buffers)       121 added, 879 resized, 247
                                                                   moved (0.13%)
   E20b   +0.05, routed   +0.034 / \-      183 (106 buffers)       114 added, 911 resized, 244
          +0.10                                                    moved
   =====  ==============  ===============  ======================  ===============================

In E20 the step before routing took 172 registers behind 84 buffers, and
the two routed rounds 32 and 13 more. The clock pins behind those buffers
reached 0.224 ns at ss in the flow. Sign-off's subset on E20 read setup
+0.059 ns, hold +0.085 ns and clock-pin slew 138.31 ps at tt, on a pin of
an ordinary leaf (``u_lane[2].u_step.u_axis[0].pixel_acc[36]``). The
latest port register is now ``u_fill.wr_csb_n[2]``, 0.280 ns after the
mean at ss, against 0.291 ns for ``wr_csb_n[3]`` on E19. E20b changed as
many clocks for a lower reading in the flow, so it was not judged by
sign-off. E20 is the ECO that the scripts build, and its whole sign-off
is in the sign-off runs record, section 1.

11 Not run
==========

The ECOs of R5 and R7 were judged by the sign-off subsets above only. The
ECOs of R9, R10, R14l (E17), F1 (E18) and R15 (E19 and E20) had their
whole sign-off in ``make signoff`` (sign-off runs record, sections 9, 8,
5, 4, 2 and 1). E6 was judged by the sign-off subset of
section 7 only. Paths that touch the SRAMs rest on their
typical-only views and are estimates.
