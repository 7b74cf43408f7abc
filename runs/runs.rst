.. ---------------------------------------------------------------------------
.. runs.rst  Table of the layout runs of olearia_warp
.. ---------------------------------------------------------------------------

===========================
Layout runs of olearia_warp
===========================

1 Runs
======

The table lists each layout run that decided something, with the furthest
stage that it reached. Slack is the flow's own reading at ss_100C_1v60 in
func mode (setup) and at ff_n40C_1v95 in both modes (hold), on extracted
wires once a run is routed. Overflow counts global-routing edges over the
adjusted capacity. DRC is the router's count after fill, and area the
standard-cell area without taps and fill. Figures from sign-off's own
timing stand in the notes.

.. table:: Layout runs

   ====  ==============  ===========  =========  ========  ========  ====  =============  ===================================
   Run   Stage reached   WNS (ns)     TNS (ns)   Hold      Overflow  DRC   Area (um2)     Notes
   ====  ==============  ===========  =========  ========  ========  ====  =============  ===================================
   P1    placement       +0.31        0          \-        0         \-    1,092,794      ideal clocks, placement record
   R1    GDS             -0.166       -8.06      +0.08     1,592     0     1,173,379      routing record, sections 1 to 6
   R2    GDS             -0.108       -1.87      -0.056    \-        0     1,164,559      netlist of this synthesis; sign-off:
                                                                                          recovery -0.163 ns, hold -0.019 ns
   R3    GDS             +0.110       0          +0.101    289       0     1,190,225      reset buffers rebuilt, hold pass on
                                                                                          the smallest rules; first whole
                                                                                          sign-off
   R4    GDS             +0.110       0          +0.101    289       0     1,190,225      distinct SRAM clock buffer names
   R5    GDS             +0.119       0          +0.059    291       0     1,199,015      and2_0 padded, routed slews held to
                                                                                          0.68 ns; whole sign-off record
   R6a   global route    -0.549       \-         \-        207       \-    \-             scan loops, corner blockages;
                                                                                          closure record, section 4
   R6b   global route    -0.480       \-         \-        2,371     \-    \-             milder blockages
   R6c   global route    -0.539       \-         \-        262       \-    \-             SRAM diodes, budgets read again
   R6d   GDS             -0.026       -0.05      +0.088    30        0     1,178,490      met1 share 0.30
   R6e   global route    \-           \-         \-        40        \-    \-             routability-driven placement
   R6f   GDS             +0.100       0          +0.082    20        0     1,182,031      all shares lower; sign-off slack
                                                                                          +0.111 ns, 3 antenna nets
   R6g   global route    -0.850       \-         \-        5         \-    \-             400 um band at 70 %
   R6h   global route    -0.587       \-         \-        356       \-    \-             placement density 0.55
   R6i   GDS             -0.233       -5.22      +0.105    6         0     1,227,268      R6g with SRAM input nets held to
                                                                                          met1 to met3
   R6j   GDS             -0.246       -6.43      \-        0         0     \-             R6i, met1 share 0.20, met3 0
   R6k   global route    -0.865       \-         \-        42        \-    \-             R6f placement, SRAM nets below met4
   R6l   GDS             +0.095       0          \-        3         0     \-             R6 with met2 0.05 and met4 0; one
                                                                                          wiring fault
   R6    GDS             +0.028       0          +0.081    12        0     1,202,394      SRAM input buffers, scan_en slews;
                                                                                          sign-off slack +0.184 ns, antenna
                                                                                          and electrical pass
   R7    GDS             +0.021       0          +0.106    18        0     1,174,187      11-cycle hit path, flow of R6;
                                                                                          whole sign-off passes
   R8    GDS             +0.109       0          +0.122    4         0     1,158,851      review fixes of the hit path;
                                                                                          clean-checkout sign-off failed
                                                                                          crossings (scan lockups)
   R9    GDS             +0.107       0          +0.111    5         0     1,166,041      lockups away from synchronizers;
                                                                                          make signoff, clean checkout
   R10a  GDS             +0.107       0          +0.111    5         6     1,166,041      R9 with its six stray contacts
                                                                                          taken out, pads and all; sign-off
                                                                                          DRC: 12 m1.2 markers
   R10   GDS             +0.107       0          +0.111    5         0     1,166,041      R9 with the cuts of its stray
                                                                                          contacts taken out; outline as
                                                                                          fixed figures; make signoff,
                                                                                          clean checkout: SIGNOFF PASS
   R11a  clock tree      \-           \-         \-        \-        \-    \-             own taps, the builder below them;
                                                                                          clock record, section 3
   R11b  clock tree      \-           \-         \-        \-        \-    \-             the builder with clock cells
   R11c  clock tree      \-           \-         \-        \-        \-    \-             own median tree, first forms
   R11d  GDS             +0.108       0          +0.112    9         0     1,155,621      own tree, leaves of 37 registers
   R11   GDS             +0.107       0          +0.092    11        0     1,157,564      own tree, leaves of 20, gate taps,
                                                                                          leaf balance; clock record; make
                                                                                          signoff, clean checkout: SIGNOFF
                                                                                          FAIL (setup -0.043 ns, slews)
   R11e  GDS             +0.109       0          +0.096    13        0     1,160,968      R11 with branch trunks slowed
   R11f  GDS             +0.106       0          +0.098    9         0     1,148,937      R11e, corner trunk of four
   R11g  GDS             -0.226       -15.30     +0.096    10        0     1,138,593      R11e, port registers on leaves
                                                                                          of their own
   R11h  GDS             +0.105       0          +0.096    8         0     1,151,484      R11e, port registers moved at
                                                                                          the tree stage
   R11i  GDS             +0.106       0          +0.096    13        0     1,156,855      R11e, port registers moved on
                                                                                          global routes
   R12a  GDS             -1.208       -442.7     +0.036    12        0     1,171,507      R11, legs split 2, 2, 8, leaves
                                                                                          cut in two for slew
   R12b  GDS             +0.105       0          +0.003    5         0     1,152,902      R11, legs with two trunk cells
                                                                                          and splits 2, 4, 4, leaves cut
   R12c  GDS             -1.101       -393.5     +0.050    17        0     1,169,519      R12a, legs and gates off the
                                                                                          corner's first trunk cell
   R13a  GDS             +0.126       0          +0.088    8         0     1,174,597      legs off the corner's trunk, cut
                                                                                          by SRAM; sign-off setup
                                                                                          +0.094 ns, 44 clock pins over
   R13b  GDS             \-           \-         \-        \-        \-    \-             R13a, south trunk of three,
                                                                                          leaves cut; sign-off setup
                                                                                          +0.158 ns, 49 slew pins over
   R13c  GDS             +0.108       0          +0.088    20        0     1,166,644      R13b, south leg off the
                                                                                          corner's east split
   R13d  GDS             \-           \-         \-        \-        \-    \-             R13c, gates driving eight cells;
                                                                                          sign-off setup +0.184 ns
   R13e  GDS             +0.107       0          +0.082    10        0     1,160,557      R13d, gates driving four cells;
                                                                                          sign-off setup +0.124 ns
   R13f  GDS             \-           \-         \-        \-        0     \-             R13e, routed scan_en pass
                                                                                          repeated
   R13g  GDS             \-           \-         \-        \-        \-    \-             R13d, the gate's cells half way,
                                                                                          leaves over 0.19 ns cut
   R13h  GDS             +0.110       0          +0.084    7         0     1,173,018      R13e, leaves over 0.19 ns cut;
                                                                                          sign-off setup +0.203 ns
   R13i  GDS             \-           \-         \-        \-        \-    \-             R13g, three rounds of cuts
   R13j  GDS             +0.112       0          +0.088    9         0     1,175,287      R13h, corner split 4, 8, deep
                                                                                          subtree for the largest gate
   R13k  GDS             +0.106       0          +0.080    19        0     1,172,342      R13j with R13h's corner splits
   R13l  GDS             +0.111       0          +0.083    8         0     1,168,028      R13k, cells above cut leaves
                                                                                          cut; sign-off slack, clocks and
                                                                                          electrical pass
   R13m  GDS             +0.109       0          +0.099    9         0     1,185,945      R13l, leaves over 0.17 ns cut;
                                                                                          sign-off setup +0.088 ns, clocks
                                                                                          and electrical pass
   R13n  GDS             +0.115       0          +0.095    14        0     1,168,075      R13l, two rounds of cuts
   R14a  GDS             +0.109       0          +0.104    9         0     1,172,098      R13n, corner subtrees of levels 5
                                                                                          and 6 slowed toward the late
                                                                                          ones, south trunk of two
   R14b  GDS             +0.108       0          +0.107    10        0     1,182,163      R14a, clock gates buffered at the
                                                                                          tree stage; sign-off setup
                                                                                          +0.183 ns, ECO's slew 0.79 ns
   R14c  clock tree      -0.643       -18.00     \-        \-        \-    \-             R14b, legs' first cells beside the
                                                                                          tap; south leg 0.48 ns late
   R14d  GDS             +0.107       0          +0.102    17        0     1,161,594      R14b, port registers moved, gates'
                                                                                          subtrees slowed; sign-off setup
                                                                                          +0.148 ns
   R14e  GDS             +0.110       0          +0.114    8         0     1,177,682      R14d, gates' trunk slowed from its
                                                                                          far end, taps chosen again
   R14f  GDS             +0.108       0          +0.104    6         0     1,161,189      R14e, legs after the corner's first
                                                                                          trunk cell; sign-off setup
                                                                                          +0.102 ns
   R14g  GDS             +0.112       0          +0.102    5         0     1,155,677      R14f, largest gate on a trunk of
                                                                                          its own; sign-off setup
                                                                                          +0.105 ns, hold +0.092 ns
   R14h  GDS             +0.109       0          +0.105    8         0     1,149,959      R14g, legs lead the corner by
                                                                                          0.40 ns; sign-off setup
                                                                                          +0.111 ns; ECO setup +0.042 ns
   R14i  GDS             +0.115       0          +0.105    11        0     1,149,992      R14h, the legs' port registers
                                                                                          moved too; sign-off setup
                                                                                          +0.090 ns; ECO setup -0.028 ns
   R14j  GDS             +0.110       0          +0.105    11        0     1,160,742      R14g, legs lead by 0.60 ns, west
                                                                                          port registers on a branch of
                                                                                          their own; slew 0.754 ns
   R14k  GDS             +0.133       0          +0.104    6         0     1,172,259      R14j, trunks kept to 0.40 ns;
                                                                                          write strobes 0.566 ns early
   R14l  GDS             +0.105       0          +0.098    11        0     1,164,601      R14k, port branch of seven trunk
                                                                                          cells; the layout of releases
                                                                                          1.1 and 1.2
   E1    GDS             -0.303       -20.94     +0.109    \-        0     1,200,972      kit-release ECO of R5 under the
                                                                                          released kit; sign-off setup
                                                                                          -0.143 ns; ECO record
   E7    GDS             -0.116       -1.28      +0.106    \-        0     \-             kit-release ECO of R10 with late
                                                                                          captures; sign-off setup
                                                                                          +0.025 ns, SIGNOFF PASS; ECO
                                                                                          record, section 7
   E8    GDS             -0.113       -1.18      +0.082    \-        0     \-             kit-release ECO of R11; sign-off
                                                                                          setup -0.171 ns, SIGNOFF FAIL;
                                                                                          sign-off record, section 7
   E9    GDS             -0.116       -2.52      +0.097    \-        0     \-             kit-release ECO of R13n;
                                                                                          sign-off setup -0.031 ns,
                                                                                          SIGNOFF OPEN; sign-off record,
                                                                                          section 6
   E17   GDS             -0.142       -1.19      +0.098    \-        0     \-             kit-release ECO of R14l; sign-off
                                                                                          setup +0.009 ns, SIGNOFF PASS;
                                                                                          sign-off record, section 5
   F1a   GDS             -1.077       -6.56      +0.098    \-        0     1,164,604      underflow fix on R14l built from
                                                                                          the new cone's gates (trial, 4
                                                                                          cells added, 2 rewired, 5
                                                                                          removed); not kept
   F1    GDS             +0.105       0          +0.098    \-        0     1,164,601      underflow fix on R14l by one
                                                                                          rewired gate input; sign-off
                                                                                          setup +0.114 ns, SIGNOFF PASS;
                                                                                          underflow record
   E18   GDS             -0.149       -1.20      +0.098    \-        0     \-             kit-release ECO of F1; sign-off
                                                                                          setup +0.009 ns, SIGNOFF PASS;
                                                                                          sign-off record, section 4
   R15   GDS             +0.111       0          +0.103    11        0     1,143,314      RTL of release 1.3, scripts of
                                                                                          R14l; sign-off setup +0.106 ns;
                                                                                          the layout that the scripts build
   E19a  GDS             -0.131       -2.65      +0.090    \-        0     \-             kit-release ECO of R15 with E17's
                                                                                          settings; sign-off setup
                                                                                          -0.127 ns on 3 endpoints; ECO
                                                                                          record, section 9
   E19   GDS             +0.042       0          +0.102    \-        0     \-             setup repaired to +0.05 ns, two
                                                                                          routed rounds; sign-off setup
                                                                                          +0.002 ns, clock slew 155.7 ps;
                                                                                          sign-off record, section 2
   E19c  GDS             +0.011       0          +0.102    \-        0     \-             setup repaired to +0.10 ns; not
                                                                                          judged by sign-off
   E20a  GDS             +0.041       0          +0.102    \-        0     \-             E19 with the west port leaf
                                                                                          split; sign-off setup -0.014 ns;
                                                                                          ECO record, section 10
   E20   GDS             +0.042       0          +0.090    \-        0     \-             late captures below +0.10 ns;
                                                                                          sign-off setup +0.059 ns, clock
                                                                                          slew 138.3 ps; sign-off record,
                                                                                          section 1
   E20b  GDS             +0.034       0          +0.091    \-        0     \-             +0.10 ns in the routed rounds
                                                                                          only; not judged by sign-off
   ====  ==============  ===========  =========  ========  ========  ====  =============  ===================================

Runs R2 to R6 start from the same synthesized netlist (96,984 cells), R2 to
R5 at eight threads and R6a to R6h at four. For R6a to R6h, WNS is the
setup slack at ss on the first global route, before its repair, where the
run was judged there, and overflow counts that route. R7 starts from the
netlist of the 11-cycle hit path (96,872 cells), and R8 from that of its
review fixes (94,530 cells), as do R9 and R10. R10 is R9 rebuilt with the
outline given as fixed figures (the same DEF) and its stray contacts
rewritten after routing (closure record, section 8). The record of R6 to
R10 is ``closure.rst``, and the sign-off records of R8, R9 and R10 are in
``signoff.rst``. R3 and R4 give the same figures, because R4 changes names
only. The record of each run is in ``routing.rst`` (R1) and
``signoff.rst`` (R2 to R5).

E1 is the ECO of R5 under the released kit, at four threads. Its slack is
read with the released extraction rules, its area is sign-off's cell area,
and it routed globally only the nets that it changed, so it has no overflow
figure of its own. Its record is in ``eco.rst``.
E7 is the ECO of R10 with late captures, at four threads, with the same
readings; its record is ``eco.rst``, section 7, and its whole sign-off
``signoff.rst``, section 8.

R11a to R11i start from R10's placement and change the clock tree and the
stages after it; their record is ``clock.rst``. R11a to R11c stopped at
the tree stage. R11 is the layout that the scripts now build. R12a to
R12c start from R11's scripts and aim at its clock-pin slews. E8 is the
ECO of R11, with E7's scripts and the late-capture step's port-register
test extended to both modes and every input.

R13a to R13n start from R11's placement and change the clock tree and the
routed scan_en repair; their record is ``clock.rst``, section 3. They ran
at eight threads, two of them at a time, some beside sign-off runs; the
flow's figures of R13b, R13d, R13f, R13g and R13i were not kept, and their
notes give what was read from them. Sign-off figures in the notes come
from sign-off's slack, clocks and electrical checks run alone on each
layout (``signoff run --only``). R13n is the layout that the scripts then
built, and E9 its ECO with E8's scripts.

R14a to R14l start from R13n's placement and change the clock tree stage
only; their record is ``clock.rst``, section 3, and their ECOs (E10 to
E16) are in ``eco.rst``, section 8. They ran at eight threads, up to two
at a time beside sign-off subsets of four threads. R14c stopped after the
tree's repair. R14l was the layout of releases 1.1 and 1.2, and E17
its ECO with E9's scripts; E10 to E16 are the ECOs of R14b to R14j.

F1a and F1 start from R14l's routed database, rebuilt from the RTL of
release 1.1, and patch the underflow fix of release 1.2 into it
(underflow record, sections 3 and 4). F1 ran at eight threads and F1a at
four, and both routed globally only the nets that they changed, so they
have no overflow figure of their own. F1a took the fix as gates of the new synthesis and
was run once to see that path work. F1 was the patch of release 1.2, and
E18 its kit-release ECO with E17's scripts; the patch's scripts run at
commit 7a990d4.

R15 is the layout of release 1.3: the layout scripts of R14l, unchanged,
on the synthesis of the RTL with the waiting-frame height and the lane
fixes (94,730 cells), at eight threads. Its first global route ends 11
tracks over the adjusted capacity, and 15 remain in memory when detailed
routing starts, as on R14l. Its area is the flow's own cell figure. E19a,
E19 and E19c are its kit-release ECOs at four threads (ECO record, section
9), and E19 was the ECO of release 1.3 as first built. E20a, E20 and E20b
add the step that splits long clock leaves (ECO record, section 10), and
E20 is the one that the scripts build.
