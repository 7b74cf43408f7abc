.. ---------------------------------------------------------------------------
.. clock.rst  Record of the clk_core tree, release 1.0 against 1.1
.. ---------------------------------------------------------------------------

====================
clk_core tree record
====================

1 The tree of release 1.0
=========================

Layout R10 took the clk_core tree from the layout tool's tree builder, with
a skew limit of 0.15 ns and the builder's defaults. The builder kept to data
buffers and inverters (its message CTS-0934), kept 555 ps back for what
legalizing and routing might add, and balanced every branch against the
latest sink. The figures below come from ``make clock-report-routed`` on the
finished R10 of the clean-checkout build of commit 987eec0: late arrivals of
the rising edge at ss_100C_1v60 with the 5% derate, on extracted wires.

.. table:: clk_core arrivals of R10 by region (ns)

   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Region          Sinks   Mean   Min    P10    P90    Max    Levels  Most
   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Corner          10,353  5.072  4.788  4.950  5.208  5.335  23.6    25
   West leg        191     4.959  4.830  4.836  5.167  5.172  24.4    25
   South leg       218     4.960  4.737  4.782  5.130  5.177  24.5    25
   SRAM pins       24      5.210  4.920  5.021  5.420  5.519  25.5    26
   All             10,786  5.068  4.737  4.926  5.206  5.519  23.6    26
   ==============  ======  =====  =====  =====  =====  =====  ======  ======

The tree held 2,033 cells (1,124 ``buf_6``, 252 ``buf_8``, 194 ``buf_4``,
246 inverters of the ``inv`` family and the rest smaller) on 204,845 um of
routed wire.

1.1 Deepest path
----------------

The deepest path runs to the ``clk0`` pin of bank 4 at the top of the west
leg. The table lists each level, the loads and routed wire of the net that
it drives, and its delay.

.. table:: Deepest clk_core path of R10

   =====  ================================  ========  ======  =======  =======  ======
   Level  Instance                          Cell      Loads   Wire um  Cell ns  At ns
   =====  ================================  ========  ======  =======  =======  ======
   1      ``clkbuf_0_clk_core``             inv_8     1       411      0.145    0.227
   2      ``clkbuf_1_0_0_clk_core``         inv_8     1       209      0.197    0.432
   3      ``clkbuf_2_0_0_clk_core``         inv_8     1       415      0.171    0.606
   4      ``clkbuf_3_0_0_clk_core``         inv_8     1       431      0.239    0.853
   5      ``clkbuf_4_0_0_clk_core``         buf_8     2       10       0.288    1.157
   6      ``clkbuf_5_1_0_clk_core``         inv_8     1       378      0.138    1.296
   7      ``clkbuf_6_1_0_clk_core``         inv_8     2       279      0.213    1.517
   8      ``clkbuf_7_2_0_clk_core``         inv_4     1       134      0.171    1.693
   9      ``clkbuf_8_3_0_clk_core``         inv_8     1       493      0.253    1.948
   10     ``clkbuf_9_4_0_clk_core``         inv_8     1       473      0.198    2.156
   11     ``clkbuf_10_5_0_clk_core``        inv_8     2       278      0.181    2.355
   12     ``clkbuf_11_9_0_clk_core``        inv_2     1       53       0.163    2.521
   13     ``clkbuf_12_11_0_clk_core``       inv_8     2       119      0.187    2.709
   14     ``clkbuf_13_21_0_clk_core``       inv_8     1       447      0.137    2.848
   15     ``clkbuf_14_31_0_clk_core``       inv_1     1       52       0.147    2.999
   16     ``clkbuf_15_32_0_clk_core``       inv_1     2       21       0.147    3.147
   17     ``clkbuf_16_42_0_clk_core``       inv_1     1       35       0.141    3.288
   18     ``clkbuf_17_58_0_clk_core``       buf_1     1       4        0.184    3.473
   19     ``clkbuf_18_59_0_clk_core``       buf_4     1       4        0.189    3.662
   20     ``clkbuf_19_72_0_clk_core``       buf_1     1       2        0.183    3.844
   21     ``clkbuf_20_113_0_clk_core``      buf_6     1       2        0.177    4.021
   22     ``clkbuf_21_197_0_clk_core``      buf_4     1       4        0.168    4.189
   23     ``clkbuf_22_162_0_clk_core``      buf_4     1       30       0.202    4.391
   24     ``clkbuf_23_18__f_clk_core``      buf_6     7       231      0.316    4.707
   25     ``macro_clock_buffer_12``         buf_8     2       746      0.447    5.157
   26     ``sram_input_buffer_40794844``    buf_4     1       61       0.346    5.518
   =====  ================================  ========  ======  =======  =======  ======

Four things put these levels there:

- Levels 1 to 14 are repeaters along a wire, nearly all with a single load
  and 200 to 490 um of wire each, 4,300 um in all. Bank 4 lies about
  1,900 um from the pin as the wire runs, so more than half of that wire is
  the builder's way round through its own branch points.
- Levels 15 to 23 are a balancing chain: nine cells, each with one load and
  2 to 52 um of wire, that add 1.5 ns so that this branch arrives with the
  latest sink. The builder reports the clock gates 1.63 ns ahead of the last
  register (CTS-0927) and builds every register's branch up to the latest
  one, which is the SRAM pins behind levels 25 and 26.
- Level 24 is the leaf, a ``buf_6`` with seven loads.
- Levels 25 and 26 are the flow's own. The SRAM pin leaves the tree before
  it is built and then hangs on a cell beside the nearest leaf (level 25),
  which drove 746 um to the pin, and the routing stage puts a buffer under
  every SRAM input (level 26), the clock pin included.

A register in the middle of the spread (``u_blend[3].u_interp.sums[25]``,
5.067 ns) sees 23 cells: 17 repeaters with 4,540 um of wire on a way of
about 1,760 um from the pin, five balancing and branch cells, and its leaf.
Every register thus waits for the farthest SRAM pin, and the 25 levels that
two registers do not share are where the 5% OCV acts.

1.2 Clock network power
-----------------------

``scripts/report_clock_power.tcl`` (``make clock-power``) splits the power of
the clk_core network at tt_025C_1v80 on wires extracted with the nominal
rules, at the activity that the sign-off run's workload recorded on each pin.
Tree cells count their internal and leakage power and the switching of
their inputs; clock wires the switching of the wire capacitance at the rate
of their driver; register and SRAM clock pins the switching of the pin
capacitance; clock gates their internal and leakage power. The registers'
own internal power is left out. For R10 the activity is that of the
clean-checkout sign-off run of commit 987eec0.

.. table:: clk_core network power of R10 at tt

   ====================  ======  =======
   Part                  Count   mW
   ====================  ======  =======
   Tree cells            2,018   16.33
   Clock wires           2,031   10.94
   Register clock pins   10,762  6.71
   SRAM clock pins       24      0.06
   Clock gates           15      0.07
   Total                         34.10
   ====================  ======  =======

The block's total at the same corner and activity, from that sign-off run,
is 289.4 mW, so the clock network took 11.8%.

2 The designed tree
===================

The tree stage (``flow/cts.tcl``) builds clk_core itself from the
floorplan, and the tree builder keeps only the 100-register clk_fabric
tree. The structure is set in ``flow/settings.tcl`` and derived in the
specification, section 11.5. As the scripts build it now (layout R14l):

- A ``clkinv_8`` root stands by the west-edge pin and drives three
  trunks: the corner's, of two cells to the middle of its registers, the
  clock gates', of five, and one of three cells to the gate of 406
  registers.
- Below its trunk the corner's registers are cut at their medians, along
  the longer side, into 2 or 4 parts a level: seven levels (2, 2, 2, 2, 2,
  4, 4), 512 leaves of about 19 registers, a cell at the middle of each
  part.
- The output of the corner's first trunk cell, halfway from the pin,
  also drives each leg's trunk, three cells to the west leg and five to
  the south leg, so that a leg shares the root and that cell with the
  corner. A register in a leg belongs to the SRAM along whose south edge
  it stands, unless the corner's quadrant is nearer; below its trunk a leg
  has a cell for each row of SRAMs, one for each SRAM and two leaves along
  the SRAM's edge. Every register of the corner and the south leg sees ten
  cells, of the west leg eight.
- Each clock gate, sized up to ``sdlclkp_4``, moves to the middle of its
  registers with two split levels below it, or four (2, 2, 2, 4) for the
  gate of 406 registers. A gate whose output reads over 0.30 ns at ss gets
  a ``clkbuf_8`` beside it. Each other gate takes the point of the gates'
  trunk that brings its registers nearest the corner's; the trunk's cells
  are then made smaller from its far end toward the corner's arrival and
  the points chosen again.
- A leaf whose registers read over 0.19 ns at ss on placed wires with a
  ``clkinv_8`` is cut in two at the median, and a cell left driving more
  than five is cut in two the same way, for two rounds.
- The corner's cells of levels 5 and 6 whose registers arrive ahead of
  the 90% point of the 32 subtrees of level 5 take smaller cells while
  the slew at the cells they drive stays within 0.45 ns; the top three
  levels of each gate's subtree above its leaves are slowed the same way
  toward the corner's mean, and so are the gates' trunks, within
  0.40 ns. The legs' trunks are slowed only toward 0.90 ns before the
  corner's mean on placed wires: 0.30 ns of estimate bias and a lead of
  0.60 ns, since under the released kit the paths from the legs' capture
  registers to the interpolators are the most critical and those into the
  legs keep over 2 ns.
- A port register of the corner (paths from or to the AXI, pixel, sync,
  AHB, reset and scan ports) more than 0.20 ns before or after the
  corner's mean moves to the nearest corner leaf, within 300 um, whose
  registers arrive within 0.10 ns of the mean: on R14l the write strobes
  ``u_fill.wr_csb_n[6]`` and ``[7]``. The west leg's six port registers
  (its SRAMs' write strobes) take a branch of their own from the leg's
  tap, seven trunk cells and two leaves, slowed toward the corner's mean
  less the estimate's bias.
- Each leaf's cell is then made smaller toward the upper fifth of the
  corner's arrivals as far as its slew bound allows.
- Placed wires are estimated by the slow corner's extraction rules
  throughout the stage.
- Nets above the leaves take twice the spacing on met3 and met4.
- The SRAM clock pins hang on the tree as before: a cell beside the
  nearest leaf's driver, sized to the leaf's registers, and the routing
  stage's buffer under the pin.

Layout R13n (section 5) fed both legs from the end of the corner's trunk,
gave the largest gate a point of the shared gates' trunk and balanced
only the legs' and gates' trunks and the leaves.

Layout R11 (section 4) had a trunk for each quadrant from the root, three
cells to each leg, and two median splits of four in each leg; the legs
shared only the root with the corner.

The tree as built holds only ``clkinv`` and ``clkbuf`` cells of drive 8
and below. Repair behind the tree adds cells on clock nets that the tree
does not hold: ``buf_4`` under the 24 SRAM pins and three ``inv_1``, all
cells that the kit release keeps; on R13n it also put five ``clkbuf_8``
on the output nets of clock gates, which the tree stage now places
itself.

3 Runs
======

Each attempt of R11a to R12c was judged at the tree stage with ``make
clock-report`` and routed only when its tree stage looked sound. Figures
at the tree stage come from placed wires, which by the platform's layer
values read R11's legs 0.47 and 0.61 ns later than the corner, against
0.02 and 0.22 ns once routed; by the slow extraction rules they read them
0.16 ns earlier and 0.08 ns later. From R13a on the tree stage estimates by
those rules, and every attempt was routed and judged by sign-off's slack,
clocks and electrical checks run alone on the routed layout, since the
misses of R11 were routed slews.

.. table:: Attempts at the clk_core tree

   =====  =======================================  ===========  =======================================
   Run    Tree                                     Reached      Result
   =====  =======================================  ===========  =======================================
   R11a   own taps in 406 um tiles or 812 um       tree stage   mean 6.1 and 5.7 ns; the builder added
          blocks, the builder below each                        a root and chains of one-load repeaters
                                                                to each tap's tree
   R11b   the builder alone with clock cells,      tree stage   7.8 to 12.8 ns, 27 to 44 levels:
          and below a hand trunk                                balancing chains grew with the cell
                                                                list
   R11c   own median tree, first forms             tree stage   3.5 to 4.7 ns; 4-way splits at the
                                                                top gave nets of 1.5 to 2 mm, and the
                                                                clock gates' subtrees ran 1 ns late
   R11d   own tree, trunk counts balanced          GDS          3.64 ns routed, setup +0.108 ns, hold
                                                                buffers 1.43%; leaves of 37 registers
                                                                read up to 0.36 ns of slew at ss on
                                                                placed wires
   R11    leaves of 20, gate taps, leaf balance    GDS          landed; section 4
   R11e   R11, placed wires scaled to extraction,  GDS          3.73 ns, branch means level, but AXI
          trunks slowed toward the latest branch                port registers 0.379 ns from the mean
   R11f   R11e, corner trunk of four               GDS          corner 4.00 ns against legs 3.76 to
                                                                3.85, 13 cells to SRAM pins, AXI 0.572
   R11g   R11e, port registers on leaves of        GDS          setup -0.226 ns after routing
          their own
   R11h   R11e, port registers more than 0.1 ns    GDS          AXI 0.343, pixel 0.320, sync 0.335 ns
          off the mean moved at the tree stage
   R11i   R11e, the same moves on global routes    GDS          AXI 0.539 ns
   R12a   R11, legs split 2, 2, 8, leaves over     GDS          297 leaves cut; setup -1.208 ns, hold
          0.20 ns at ss cut in two                              buffers 2.78%, 178 clock pins over
                                                                150 ps at tt
   R12b   R11, legs with two trunk cells and       GDS          setup +0.105 ns, hold buffers 0.74%,
          splits 2, 4, 4, leaves cut                            63 clock pins over 150 ps (166 ps),
                                                                AXI port registers 0.602 ns
   R12c   R12a, legs and gates off the corner's    GDS          setup -1.101 ns, hold buffers 2.86%
          first trunk cell
   R13a   legs off the end of the corner's trunk,  GDS          setup +0.094 ns; legs 0.25 and 0.37 ns
          four trunk cells, then a cell per row,                after the corner; 44 clock pins over
          per SRAM and two leaves along its edge;               150 ps (163 ps); one scan_en pin
          placed wires by the extraction rules                  0.817 ns
   R13b   R13a, south trunk of three, the first a  GDS          setup +0.158 ns; cut gated leaves left
          clock buffer; leaves over 0.21 ns cut                 their parents' nets at 0.914 ns; 16
                                                                clock pins over (170 ps)
   R13c   R13b, south leg off the corner's east    GDS          south leg 0.52 ns after the corner
          split
   R13d   R13c, south trunk of four, no cuts       GDS          setup +0.184 ns; the gate's eight
          below gates, gates driving eight cells                cells read 0.80 ns at ss
   R13e   R13d, gates driving four cells           GDS          setup +0.124 ns; 35 clock pins over
                                                                (157 ps); scan_en 0.988 ns
   R13f   R13e, routed scan_en pass repeated       GDS          repair rounds undone by timed scan_en
                                                                paths
   R13g   R13d, the gate's cells half way to it,   GDS          gated leaves within 150 ps; gate's
          leaves over 0.19 ns cut                               cells 0.74 ns at ss on routed wires
   R13h   R13e, leaves over 0.19 ns cut, scan_en   GDS          setup +0.203 ns, electrical passes;
          pass repeated                                         35 clock pins over (171 ps)
   R13i   R13g, three rounds of cuts               GDS          15 leaves on one cell, 0.88 ns at ss
   R13j   R13h, corner split 4, 8 at the last      GDS          setup +0.097 ns; 12 pins over 0.75 ns
          levels, the largest gate four levels                  at ss, 5 clock pins over (180 ps)
          deep, scan_en paths false for its pass
   R13k   R13j with the corner's splits of R13h    GDS          setup +0.103 ns; 10 clock pins over
                                                                (173 ps) on one leaf
   R13l   R13k, a cell that cut leaves leave       GDS          slack, clocks and electrical pass:
          driving more than five cut too                        setup +0.130 ns, hold +0.102 ns
   R13m   R13l, leaves over 0.17 ns cut            GDS          slack, clocks and electrical pass:
                                                                setup +0.088 ns
   R13n   R13l, two rounds of cuts                 GDS          slack, clocks and electrical pass:
                                                                setup +0.079 ns, hold +0.099 ns
   R14a   R13n, early corner subtrees of levels    GDS          AXI 0.317 ns own; the south trunk's
          5 and 6 slowed, south trunk of two                    950 um stub slowed the corner
   R14b   R14a, gates buffered at the tree stage   GDS          setup +0.183 ns, AXI 0.291 ns; gated
                                                                registers 2.91 to 4.27 ns; ECO: slew
                                                                0.79 ns at the south trunk, recovery
                                                                -0.018 ns
   R14c   R14b, each leg's first cell beside the   tree stage   corner 0.4 ns earlier, south leg
          tap, port registers moved                             0.48 ns after it; setup -0.643 ns
                                                                after the tree's repair
   R14d   R14b, port registers moved, top levels   GDS          setup +0.148 ns, AXI 0.091 ns, reset
          of the gates' subtrees slowed                         interface in shift 0.627 ns; ECO
                                                                slew 0.80 ns at the south trunk
   R14e   R14d, gates' trunk slowed from its far   GDS          largest gate's registers up to
          end, taps chosen again                                4.60 ns
   R14f   R14e, legs after the corner's first      GDS          setup +0.102 ns, south leg level with
          trunk cell, trunks kept to 0.50 ns                    the corner; reset interface in shift
                                                                0.807 ns; ECO setup -0.026 ns
   R14g   R14f, the largest gate on a trunk of     GDS          slack, clocks and electrical pass:
          three cells from the root                             setup +0.105 ns, hold +0.092 ns;
                                                                skew 0.657 ns, own port skew 0.172
                                                                and 0.384 ns; ECO setup -0.052 ns
                                                                from banks 2 and 4 of the west leg
   R14h   R14g, legs lead the corner by 0.40 ns    GDS          setup +0.111 ns, ECO setup
                                                                +0.042 ns; west leg 0.37 ns early,
                                                                write strobes of banks 0 and 1
                                                                0.338 ns early
   R14i   R14h, the legs' port registers moved     GDS          setup +0.090 ns, AXI 0.289 ns own;
          to corner leaves as well                              write strobes of banks 2 to 5 out of
                                                                reach; ECO setup -0.028 ns
   R14j   R14g, legs lead by 0.60 ns, the west     GDS          ECO setup +0.047 ns, own port skew
          leg's port registers on a branch of                   0.172 ns; slew 0.754 ns at ss on
          their own (five trunk cells)                          the branch's trunk (0.796 ns under
                                                                the released kit)
   R14k   R14j, trunks kept to 0.40 ns             GDS          the port branch 0.566 ns early
   R14l   R14k, port branch of seven trunk cells   GDS          section 6
   =====  =======================================  ===========  =======================================

Slews at tt in R12a to R12c are the flow's own reading on wires extracted
with the nominal rules (a scratch script, not committed), and port-register
figures come from ``make checks``' port-skew check.

4 Layout R11
============

``make clock-report-routed`` on the finished R11 of the clean-checkout run
of commit 8617c4a gives the arrivals below, as in section 1.

.. table:: clk_core arrivals of R11 by region (ns)

   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Region          Sinks   Mean   Min    P10    P90    Max    Levels  Most
   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Corner          10,353  3.548  3.370  3.421  3.692  4.064  9.9     10
   Gated           812     3.708  3.416  3.573  3.887  3.986  8.5     10
   West leg        191     3.570  3.327  3.335  3.772  3.881  6.0     6
   South leg       218     3.772  3.466  3.469  4.029  4.075  6.0     6
   SRAM pins       24      3.974  3.652  3.729  4.260  4.358  8.0     11
   All             10,786  3.554  3.327  3.421  3.706  4.358  9.7     11
   ==============  ======  =====  =====  =====  =====  =====  ======  ======

The tree holds 944 cells (508 ``clkinv_8``, 364 ``clkinv_4``, 24 smaller
clock inverters, 15 clock gates and the 33 data cells on the SRAM pins'
nets) on 215,208 um of wire: 133,160 um on the leaves and 82,047 um
above them, against 104,860 and 99,984 um in R10. A register in the middle
of the spread (``u_seq.stage_stamp[24]``, 3.533 ns) sees ten cells, the
first three on 1,330, 440 and 750 um of trunk, the next four on nets of
330 to 770 um with two loads each, and the last three on 240 um or less.

.. table:: clk_core network power of R11 at tt

   ====================  ======  =======
   Part                  Count   mW
   ====================  ======  =======
   Tree cells            929     7.20
   Clock wires           942     10.84
   Register clock pins   10,764  6.71
   SRAM clock pins       24      0.06
   Clock gates           15      0.07
   Total                         24.87
   ====================  ======  =======

The tree cells draw less than half of R10's, because there are half as
many and none is a two-stage buffer, while the wires draw the same: the
leaves carry 28,000 um more wire than R10's and the levels above 18,000 um
less. The whole sign-off power of R11 is 280.6 mW, against 289.4 mW.

Global routing of R11 ends 11 tracks over the adjusted capacity on its
first route and 10 after the repairs on global routes, against R10's 5 and
8. Detailed routing starts from these routes. The routed repair's own
rerouting rounds logged 38 and then 69 tracks, against R10's 12 to 13.

The sign-off command failed R11 on three checks, each at the tree:

- clocks: 294 of 10,862 clock pins pass 150 ps of slew at tt, up to
  372 ps. The legs' leaves drive 12 to 14 registers strung along the SRAM
  edges (up to 350 ps by the flow's reading), and some corner leaves of 18
  to 19 registers, a few with ``clkinv_4`` cells from the balance step,
  pass it by up to 30 ps.
- electrical: 19 pins pass the constraints' 0.75 ns of slew at ss, up to
  0.934 ns, all at the inputs of the legs' first split cells, which one net
  of 2.7 mm feeds across each leg.
- slack: setup at ss is -0.043 ns on five endpoints, from the legs' SRAM
  capture registers to the corner's interpolators. The legs' branches leave
  the root apart from the corner's, so the 5% derate acts on both ends'
  whole clock paths, and the routed legs arrive up to 0.2 ns after the
  corner.

The own port-skew check reads the AXI port registers 0.339 ns from the
mean arrival at ss in func mode, over its 0.300 ns limit. Sign-off, which
holds a block with macros to 0.5 ns, passed its port-skew items with a
worst of 0.434 ns (``u_fill.wr_csb_n[7]``, a write strobe by its bank).

5 Layout R13n
=============

``make clock-report-routed`` on the finished R13n of the clean-checkout run
of commit b0dd2c0 gives the arrivals below, as in sections 1 and 4. The
regions go by where a sink stands, so the corner's registers that stand
in the south leg's quadrant, by bank 8, count there.

.. table:: clk_core arrivals of R13n by region (ns)

   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Region          Sinks   Mean   Min    P10    P90    Max    Levels  Most
   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Corner          10,353  3.382  2.719  3.243  3.550  4.086  10.1    12
   Ungated corner  9,541   3.370  3.211  3.245  3.523  3.868  10.0    10
   Gated           812     3.523  2.719  2.978  3.970  4.086  10.7    12
   West leg        191     3.402  3.327  3.329  3.442  3.488  10.0    10
   South leg       218     3.611  3.518  3.540  3.851  3.865  10.0    10
   SRAM pins       24      3.725  3.584  3.598  3.809  4.004  11.0    11
   All             10,786  3.388  2.719  3.243  3.578  4.086  10.1    12
   ==============  ======  =====  =====  =====  =====  =====  ======  ======

The tree holds 1,005 cells (872 ``clkinv_8``, 77 ``clkinv_4``, 7
``clkinv_2``, 15 clock gates, and on nets that the tree does not hold 26
``buf_4``, 5 ``clkbuf_8`` and 3 ``inv_1``) on 194,488 um of wire. A
register in the middle of the spread
(``u_lane[3].u_step.u_axis[2].pixel_acc[6]``, 3.353 ns) sees ten cells:
the root and the corner's trunk on 465, 449 and 1,191 um, six splits on
nets of 210 to 613 um, and its leaf on 211 um.

The legs now arrive with the corner: the west leg 0.02 ns and the south
leg 0.23 ns after the corner's mean, against 0.02 and 0.22 ns on
R11, but with a spread of 0.16 and 0.35 ns in place of 0.55 and 0.61 ns,
and their clock paths share the root and the corner's trunk, 1.16 ns of
the 3.4, with the corner's. The spread over the registers grew from
0.748 ns on R11 to 1.367 ns, at the clock gates' registers: the gate of
406 registers took the last point of the gates' trunk, and the repair
behind the tree then put a ``clkbuf_8`` after it (``wire98254``, 0.50 ns),
so its registers arrive up to 4.086 ns, and the earliest gated registers
arrive at 2.719 ns.

.. table:: clk_core network power of R13n at tt

   ====================  ======  =======
   Part                  Count   mW
   ====================  ======  =======
   Tree cells            990     9.35
   Clock wires           1,003   9.88
   Register clock pins   10,762  6.71
   SRAM clock pins       24      0.06
   Clock gates           15      0.07
   Total                         26.06
   ====================  ======  =======

The network draws 24% less than R10's and 5% more than R11's: more cells
stay ``clkinv_8``, since the leaves may not be made as small within the
bound of 0.19 ns, and the cuts add 46 cells, while the wires draw
9% less than R11's. The whole sign-off power of R13n is 281.0 mW, against
289.4 mW for R10.

Global routing of R13n ends 14 tracks over the adjusted capacity on its
first route, against R10's 5 and R11's 11, and detailed routing starts
from routes 13 tracks over in memory. The routed repair's own rerouting
rounds logged 31 to 33 tracks.

The sign-off command passed R13n on every check. Its ECO (E9) under the
released kit misses setup at ss by 0.031 ns on one endpoint, from
``u_bank[9].u_port.pixel[1]`` in the south leg to an interpolator, and
passes every other check (SIGNOFF OPEN, the miss listed); its clock-pin
slew at tt is 140 ps, its port-register skew 0.406 ns, and it moved no
instance.

6 Layout R14l
=============

``make clock-report-routed`` on the finished R14l of the clean-checkout
run of commit 833f769 gives the arrivals below, as in sections 1, 4 and 5;
the regions go by where a sink stands.

.. table:: clk_core arrivals of R14l by region (ns)

   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Region          Sinks   Mean   Min    P10    P90    Max    Levels  Most
   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Corner          10,353  3.507  2.970  3.401  3.613  3.931  10.0    10
   Ungated corner  9,541   3.523  3.333  3.434  3.601  3.931  10.0    10
   Gated           812     3.323  2.970  3.003  3.698  3.820  10.0    10
   West leg        191     2.931  2.869  2.873  2.952  3.648  8.1     10
   South leg       218     3.544  3.436  3.444  3.913  3.928  10.0    10
   SRAM pins       24      3.602  3.047  3.117  3.881  4.032  10.4    11
   All             10,786  3.498  2.869  3.392  3.614  4.032  10.0    11
   ==============  ======  =====  =====  =====  =====  =====  ======  ======

The tree holds 1,026 cells (827 ``clkinv_8``, 119 ``clkinv_4``, 21
``clkinv_2``, 5 ``clkinv_1``, 11 ``clkbuf_4`` and 2 ``clkbuf_8`` behind
the clock gates, 15 clock gates, and on nets that the tree does not hold
24 ``buf_4`` and 2 ``inv_1``) on 197,483 um of wire. A register in the
middle of the spread (``u_tags.skid_y0[37]``, 3.518 ns) sees ten cells:
the root and the corner's trunk on 494, 1,013 and 745 um, six splits on
nets of 162 to 782 um, and its leaf on 155 um.

.. table:: Deepest clk_core path of R14l at ss, late, on extracted wires

   =====  ===================================  =========  ======  =======  =======
   Level  Cell                                 Master     Fanout  Wire um  At ns
   =====  ===================================  =========  ======  =======  =======
   1      ``clock_root``                       clkinv_8   3       494      0.366
   2      ``clock_corner_trunk_1``             clkinv_8   4       1,013    0.852
   3      ``clock_west_leg_ports_trunk_1``     clkinv_4   1       251      1.222
   4      ``clock_west_leg_ports_trunk_2``     clkinv_4   1       248      1.459
   5      ``clock_west_leg_ports_trunk_3``     clkinv_2   1       220      1.767
   6      ``clock_west_leg_ports_trunk_4``     clkinv_4   1       393      2.079
   7      ``clock_west_leg_ports_trunk_5``     clkinv_2   1       268      2.584
   8      ``clock_west_leg_ports_trunk_6``     clkinv_8   1       230      2.896
   9      ``clock_west_leg_ports_trunk_7``     clkinv_8   8       998      3.350
   10     ``macro_clock_buffer_14``            clkinv_8   2       563      3.721
   11     ``sram_input_buffer_466100517``      buf_4      1       57       4.031
   sink   ``u_bank[5].u_sram.u_macro/clk0``                                4.032
   =====  ===================================  =========  ======  =======  =======

The deepest and latest sink is the clock pin of bank 5's SRAM, which hangs
on the west port branch, whose driver was the nearest to it when the SRAM
pins joined the tree; that SRAM is clocked about 0.6 ns after the capture
registers of its read data on the west leg's leaves. Its paths pass
sign-off at every corner, but it is not what the tree intends, and the
SRAM pins should hang only on the leaves of their own bank.

The ungated corner's 9,541 registers span 0.599 ns (0.657 on R13n), with
the sparse subtree at the corner's east edge still the latest. The west
leg leads the corner's mean by 0.58 ns, as the tree now intends, and its
six write strobes, on their own branch, stand within 0.15 ns of the mean
(the leg's latest sinks, 3.648 ns); the south leg arrives 0.04 ns after
the corner. The gated registers reach from 2.970 to 3.820 ns: the largest
gate's trunk, slowed toward the corner within 0.40 ns of slew, leaves its
registers early, and the small gates' registers stand by the mean. The
spread over all registers, 1.062 ns, is the west leg's lead and the
largest gate's early registers; without the west leg it is 0.961 ns.

.. table:: clk_core network power of R14l at tt

   ====================  ======  =======
   Part                  Count   mW
   ====================  ======  =======
   Tree cells            1,011   9.19
   Clock wires           1,024   10.04
   Register clock pins   10,762  6.71
   SRAM clock pins       24      0.06
   Clock gates           15      0.07
   Total                         26.06
   ====================  ======  =======

The network draws 24% less than R10's, as R13n's did: the balance makes
more cells smaller (145 clock inverters below drive 8, against 84 on
R13n), and the tree holds 21 cells more than R13n's, among them the west
port branch, the gates' buffers and the large gate's trunk. The
whole sign-off power of R14l is 280.4 mW, against 289.4 mW for R10 and
281.0 mW for R13n.

Global routing of R14l ends 11 tracks over the adjusted capacity on its
first route, against R10's 5 and R13n's 14, and detailed routing starts
from routes 15 tracks over in memory (R13n: 13; the clean run of R10
logged 12 to 13).

The sign-off command passed R14l and its ECO (E17) on every check
(Sign-off runs of olearia_warp, section 5): setup +0.114 and +0.009 ns,
hold +0.106 and +0.090 ns, clock-pin slew at tt 131 and 139 ps,
port-register skew in func mode 0.209 and 0.161 ns. The ECO put 81 clock
buffers in front of 176 registers, added 88 cells in all, resized 25 and
moved 5 of the 192,509 frozen instances.

Release 1.2 keeps this tree. Its functional patch (F1, underflow record)
moves one gate input and touches no clock cell, and ``make
clock-report-routed`` and ``make clock-power`` on the patched layout of
the clean-checkout run of commit 2a0aec3 gave the table above to the
digit, but for 1 ps at the south leg's latest sink (3.927 against
3.928 ns) and in the SRAM pins' skew (0.984 against 0.985 ns), and the
same 26.06 mW.

7 Targets before and after
==========================

The table sets the tree's targets against R10, R13n and R14l and their
ECOs (E7, E9 and E17), from the clean-checkout runs of commits 987eec0,
b0dd2c0 and 833f769; R11 and E8 are in section 4. Arrivals, levels and
skew over the registers come from the routed clock report, power of the
network from the clock power script, port-register skew from the own
check and sign-off, and the rest from sign-off.

.. table:: Targets of the clk_core tree

   ============================  ============  ==============  ==============  ==============
   Target                        Aim           R10, E7         R13n, E9        R14l, E17
   ============================  ============  ==============  ==============  ==============
   Mean arrival, ss, derate      2.5 ns        5.068 ns        3.388 ns        3.498 ns
   Cells from pin to a sink      12            26              12              11
   Skew over the registers, ss   0.40 ns       0.598 ns        1.367 ns        1.062 ns
   Port-register skew, own       0.200 ns      0.280 ns        0.372 ns        0.150 ns func,
                                                                               0.530 ns shift
   Port-register skew, sign-off  0.200 ns      0.282 ns        0.389, 0.406    0.209, 0.161
                                                                               func
   Network power, tt             -20%          34.10 mW        26.06 mW        26.06 mW
                                                               (-24%)          (-24%)
   Power by sign-off             < 289.4 mW    289.4 mW        281.0 mW        280.4 mW
   Setup at ss by sign-off       +0.10, +0.05  +0.076,         +0.079,         +0.114,
                                               +0.025          -0.031          +0.009
   Clock-pin slew at tt          150 ps        114 ps          126, 140 ps     131, 139 ps
   Hold buffers                  2%            0.56%, 0.58%    1.25%, 1.25%    1.01%, 1.01%
   Moved by the ECO              10%           0.0023%         0 of 138,133    5 of 192,509
   Overflow, first route         R10's         5               14              11
   Sign-off                      PASS both     PASS, PASS      PASS, OPEN      PASS, PASS
   ============================  ============  ==============  ==============  ==============

Port-register skew by sign-off is given for func mode at ss, where the
bound is 0.5 ns: on R14l its worst is ``u_fill.wr_csb_n[4]``, a write
strobe of the west leg on its own branch, 0.209 ns after the mean. In
shift mode, bound 1.2 ns, sign-off reads 0.543 ns (0.586 ns after the
ECO) at an early register of the largest clock gate
(``u_regs.act_panel_height[7]``), and the own check reads the reset
interface 0.530 ns from the mean against 0.800.

8 Open
======

R14l and its ECO (E17) pass the whole sign-off, and every own check passes
on both (Sign-off runs of olearia_warp, section 5). Of the section 4
targets, R14l meets the cells from the pin (11), setup on the frozen
block (+0.114 ns against +0.10) and the clock network's power (26.06 mW, 24% below R10's) and the block's
power (280.4 mW against 289.4 mW). It misses these, each
after at least three attempts:

- Mean arrival, 2.5 ns: 3.554 ns (R11), 3.388 ns (R13n, the best),
  3.498 ns (R14l); R14c fed each leg from beside the tap, which brought
  the corner 0.4 ns earlier at the tree stage but left the south leg
  0.48 ns behind it and setup 0.643 ns short. A ``clkinv_8``, the fastest
  cell that the kit release keeps, takes 0.2 to 0.5 ns a level at ss on
  the nets of a 1.6 mm quadrant, and ten levels fan out to 10,000
  registers at about 19 a leaf.
- Skew over the registers, 0.40 ns: 0.748 ns (R11), 1.367 ns (R13n),
  0.657 ns (R14g, the best), 1.062 ns (R14l). Subtrees over sparse
  registers arrive late and no allowed cell is faster, so balance comes
  only by slowing the others (R14a, R14g); R14l then sets the west leg
  0.6 ns ahead on purpose, since the paths from its capture registers are
  the ECO's most critical (R14g's ECO missed setup by 0.052 ns there,
  R14h's and R14i's read +0.042 and -0.028 ns with a lead of 0.4 ns).
- Port-register skew of 0.200 ns in every interface, mode and corner: in
  functional mode R14l reads 0.150 ns by the own check, and sign-off
  0.209 ns on the frozen block and 0.161 ns after the ECO, at the west
  leg's write strobes on their own branch (R13n: 0.372 and 0.389 ns; R14d:
  0.091 ns own). In shift, where ``rst_core_n`` reaches 2,677 registers,
  the reset interface reads 0.530 ns (R14l), 0.384 ns (R14g, the best)
  and 0.697 ns (R13n), at the largest clock gate's registers, whose own
  trunk can be slowed only within its slew bound.
- Setup after the ECO, +0.05 ns: +0.009 ns (E17), +0.047 ns (E16, the
  best, whose layout broke the slew limit), +0.042 ns (E14); the ECO's
  own repair gained nothing that sign-off reads (E13a, E13b).
- Global-routing overflow no worse than R10's 5 tracks: 11 on R14l's first
  route, 5 on R14g's and 14 on R13n's, 15 in memory when detailed routing
  starts; runs R6a to R6l tried blockages, layer shares, routability-driven
  placement and a lower density.

One weakness found in reading the routed tree is not a target: the
clock pin of bank 5's SRAM hangs on the west port branch, about 0.6 ns
after the registers that capture its read data (section 6). Sign-off
passes its paths; the SRAM pins' step should take only their own bank's
leaves. Each miss stands in ``signoff/pending`` or in the README with its
figure.

9 Layout R15
============

R15 is the layout of release 1.3, built by the scripts of R14l, unchanged,
from the RTL with the waiting-frame height and the lane fixes (layout runs
record). ``make clock-report-routed`` on the finished R15 of the
``make signoff`` run of commit 0c673fd gives the arrivals below.

.. table:: clk_core arrivals of R15 by region (ns)

   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Region          Sinks   Mean   Min    P10    P90    Max    Levels  Most
   ==============  ======  =====  =====  =====  =====  =====  ======  ======
   Corner          10,237  3.490  3.007  3.386  3.599  4.173  10.0    10
   Ungated corner  9,425   3.505  3.295  3.398  3.598  4.173  10.0    10
   Gated           812     3.317  3.007  3.046  3.627  3.839  10.0    10
   West leg        283     3.093  2.830  2.857  3.563  3.658  8.6     10
   South leg       243     3.448  3.309  3.313  3.634  4.033  10.0    10
   SRAM pins       24      3.619  3.034  3.078  3.901  4.206  10.6    11
   All             10,787  3.479  2.830  3.358  3.600  4.206  10.0    11
   ==============  ======  =====  =====  =====  =====  =====  ======  ======

The tree holds 1,019 cells (822 ``clkinv_8``, 109 ``clkinv_4``, 31
``clkinv_2``, 3 ``clkinv_1``, 8 ``clkbuf_4`` and 5 ``clkbuf_8``, 15 clock
gates, and on nets that the tree does not hold 24 ``buf_4`` and 2
``inv_1``) on 196,969 um of wire. The median register
(``u_out.entry_pixel[2][4]``, 3.490 ns) sees ten cells, as on R14l. The
placement moved with the netlist, so the legs hold more registers (283
and 243 against 191 and 218) and the skew over the registers grows from
1.062 to 1.343 ns, from the west leg's earliest register at 2.830 ns to a
corner register at 4.173 ns.

The latest sink is bank 6's SRAM clock pin at 4.206 ns, 11 cells deep.
The SRAM-pin step joins each pin to the nearest leaf driver, and on R15
that is a corner leaf (``clock_corner_1_0_1_1_0_2_cut16``), not the south
leg, so the macro is clocked 0.76 ns after the leg's mean, as bank 5's
hung on the west port branch of R14l. Its paths pass sign-off.

.. table:: clk_core network power of R15 at tt, workload activity

   ====================  ======  =======
   Part                  Count   mW
   ====================  ======  =======
   Tree cells            1,004   9.11
   Clock wires           1,017   10.03
   Register clock pins   10,763  6.71
   SRAM clock pins       24      0.06
   Clock gates           15      0.07
   Total                         25.96
   ====================  ======  =======

By sign-off, R15 reads setup +0.106 ns and hold +0.092 ns, clock-pin slew
at tt 143 ps, and port-register skew in func mode 0.326 ns at
``u_fill.wr_csb_n[3]``, a write strobe, against 0.209 ns on R14l; the own
check reads 0.179 ns on the AXI interface and 0.536 ns on the reset
interface in scan shift. Global routing of R15 ends 11 tracks over the
adjusted capacity on its first route and 15 when detailed routing starts,
as R14l's.

The port branch's leaf stage cuts the west leg's six write strobes at
their median, while they stand in two groups 500 um apart, so the leaf
``clock_west_leg_ports_0`` drives ``u_fill.wr_csb_n[0]`` and ``[1]`` at
2,146 um up and ``[3]`` at 2,644 um over 520 um of wire. Its pins read
143 ps at tt on R15 and 155.7 ps after the kit release's ECO E19, over
the limit of 150 ps. The ECO now splits such a leaf at the gap between
its sinks (ECO record, section 10); the tree stage still cuts at the
median. The ECOs of R15 and their sign-offs are in the ECO record,
sections 9 and 10, and the sign-off runs record, sections 2 and 1.
