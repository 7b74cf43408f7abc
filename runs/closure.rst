.. ---------------------------------------------------------------------------
.. closure.rst  Closure runs R6 of olearia_warp by class of miss
.. ---------------------------------------------------------------------------

====================================
Closure runs of olearia_warp
====================================

1 Starting point
================

Layout R5, rebuilt from its commit on a new machine, gave the same figures
bit for bit at eight threads: setup +0.119 ns at ss, hold +0.059 ns at ff,
291 tracks of global-routing overflow on 253 edges. Sign-off's slack and
antenna checks on that rebuild (``signoff run --only slack,antenna``)
repeated the misses of its whole run: setup -0.009 ns from ``axi_rvalid``
to ``u_fill.write_pixel[1][4]`` and a met4 side-area ratio of 610 on
``din0[27]`` of bank 0. Each class of miss was traced to its cause before a
fix went into the flow. Runs R6a to R6h below start from the same
synthesized netlist as R5 and run at four threads; ideas were judged at
global routing.

2 Setup at ss and the flow's extraction
=======================================

2.1 Cause
---------

The flow's routed figure and sign-off's were compared on the worst paths of
clk_core in func mode at ss, on R5. Both read the kit's largest extraction
rules, so the difference does not lie in the wires alone. Setting sign-off's
via resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm a
cut) on the flow's database moved the worst setup slack by 12 ps only.

The port path showed the cause. Port budgets count from a register whose
clock arrives at the mean of the tree, which the constraints pick when they
are read. The flow read them at the start of each stage, before any wire was
loaded, and picked a register that sat 0.155 ns early once the tree was
extracted. Sign-off reads its constraints behind the extracted wires.

.. table:: Worst port path on R5, func mode at ss_100C_1v60

   =============================  =========  =========  ==========
   Part of the path               Flow       Sign-off   Difference
   =============================  =========  =========  ==========
   Budget reference arrival (ns)  5.083      5.238      +0.155
   Data path from the port (ns)   2.938      2.953      +0.015
   Capture clock, early (ns)      4.703      4.761      +0.058
   Setup slack (ns)               +0.107     -0.009     -0.116
   =============================  =========  =========  ==========

The flow's figure is with the via resistances set, in a session that read
the flow's constraints at the start as the stages did.

2.2 Fix
-------

The flow now reads both modes' constraints again each time the wires change:
after the tree is built, before repair behind the tree, after global
routing, before the routed repair and behind the final extraction. The
routed repair then works on the same budgets that sign-off applies. The
routed repair also gets its added rounds for a closing miss, since with the
true budgets three rounds left -0.026 ns on a projection register (run R6d).

2.3 Correlation on R7
---------------------

The flow's reading was compared with sign-off's whole run on R7 at the five
worst endpoints of each path group that sign-off reports, in func mode at
ss. The flow's figure is its own extraction (largest rules) with the
constraints read on it, as the finishing stage reads them.

.. table:: Setup slack at ss on R7, sign-off against the flow (ns)

   ============================================================  ========  ======  ==========
   Endpoint (group)                                              Sign-off  Flow    Difference
   ============================================================  ========  ======  ==========
   ``u_blend[0].u_interp.sums[63]`` from bank 4 (clk_core)       +0.196    +0.071  +0.125
   ``u_lane[2].u_project.coord_u[7]`` (clk_core)                 +0.199    +0.021  +0.178
   ``u_blend[1].u_interp.sums[78]`` from bank 4 (clk_core)       +0.199    +0.142  +0.057
   ``u_blend[1].u_interp.sums[14]`` from bank 2 (clk_core)       +0.203    +0.154  +0.049
   ``u_lane[2].u_project.coord_u[8]`` (clk_core)                 +0.203    +0.024  +0.179
   ``u_fill.wr_csb_n[4]`` from the reset (asynchronous)          +0.250    +0.284  -0.035
   ``u_fill.wr_csb_n[5]`` from the reset (asynchronous)          +0.250    +0.284  -0.034
   ``u_out.read_pointer[1]`` from ``rst_core_n`` (asynchronous)  +0.856    +0.815  +0.041
   ``u_out.first_offer`` from ``rst_core_n`` (asynchronous)      +0.871    +0.829  +0.043
   ``u_ahb.response_error`` from ``ahb_haddr[1]`` (clk_fabric)   +5.866    +6.821  -0.955
   ``u_ahb.access_addr[9]`` from ``ahb_htrans[1]`` (clk_fabric)  +6.117    +6.822  -0.705
   ``u_cdc.reg_addr[11]`` (path delay)                           +6.708    +6.680  +0.028
   ============================================================  ========  ======  ==========

On the projection path the flow reads the data 0.186 ns slower and the
clocks 0.09 ns earlier, which its quick extraction of small nets explains;
it is the pessimistic side. On clk_core and the reset paths, sign-off read
at most 0.035 ns below the flow, so the routed repair's aim of 0.10 ns
above zero is the flow's margin, and a flow figure of +0.065 ns or more
at ss is taken as met. The AHB inputs read up to 0.96 ns better in the
flow, since the two pick the fabric tree's reference register apart, but
they keep over 5.8 ns of slack either way.

3 Antenna on the SRAM inputs
============================

The net of ``din0[27]`` of bank 0 runs from a ``clkbuf_4`` on met1 to met3,
jumps 21.5 um on met4 and comes back to met3, and reaches the SRAM pin, which
is on met4 only, through a short met4 stub. The router's own check counts the
driver's diffusion for the met4 jumper (required ratio 2,918). Sign-off's
check, OpenROAD's ``check_antennas`` on the DEF, credits no diffusion to
met4 wiring that reaches a pin on met4, and reads the jumper against the
pin's gate area alone, at a side-area ratio of 610 against 400. Both read
the same run-time SRAM LEF with a gate area of 0.06 um2 on every input.

.. table:: Antenna attempts on the SRAM inputs

   ====  ===================================================  ================
   Run   Change                                               Sign-off antenna
   ====  ===================================================  ================
   R5    none                                                 1 net, 610
   R6f   a diode on each SRAM input net beside its pin        3 nets, up to
                                                              7,555
   R6k   SRAM input nets held to met1 to met3                 not routed: 42
                                                              tracks over at
                                                              global routing,
                                                              setup -0.865 ns
   R6    a ``buf_4`` of its own at each SRAM signal input,    pass
         its short net held to met1 to met3
   ====  ===================================================  ================

The diodes did not help, since the diffusion that they add reaches the pin
only through the same met4. Holding the whole nets below met4 pushed their
long vertical runs onto met2. In R6 the 708 SRAM signal inputs each get a
buffer just outside the halo under the pin (set by the routing stage before
global routing, kept by repair), so the met4 that reaches a pin is the stub
of the way in, and the long wiring ends on a standard cell's input, where
both checks count the driver.

4 Global-routing overflow
=========================

4.1 Cause
---------

The congestion report of R5 put the overflow in horizontal tracks at the
west mouth of the channel between banks 6 and 8 (x 1,700 to 1,800 um,
y 500 to 600 um) and west of the south leg's first column (x 1,400 to
1,600 um, y 600 to 900 um). The placement there held 505 cells of the output
buffer in the channel mouth and packed the interpolators west of bank 8 to
70 % of the area. The remaining overflow of R6d lay on every layer in the
corner logic, one track an edge.

4.2 Runs
--------

The table gives the first global route of each run, as the router's final
congestion report counts it, and the worst setup slack at ss before the
repair on global routes.

.. table:: Overflow runs

   ====  =======================================================  ========  ===========
   Run   Change                                                   Overflow  Setup (ns)
   ====  =======================================================  ========  ===========
   R5    reference                                                291       -0.405
   R6a   scan chains by wedge, partial blockages: band 200 um     207       -0.549
         at 50 %, channel mouths at 25 %
   R6b   as R6a, band at 70 %, mouths at 40 %                     2,371     -0.480
   R6c   R6a with SRAM diodes and budgets read again              262       -0.539
   R6d   R6c, met1 held back 0.30 in place of 0.45                30        -0.539
   R6e   R6d, routability-driven global placement                 40        \-
   R6f   R6d, met1 0.25, met2 0.15, met3 0.05, met4 0.05          20        -0.556
   R6g   R6f, band 400 um at 70 %                                 5         -0.850
   R6h   R6f, placement density 0.55 in place of 0.60             356       -0.587
   R6i   R6g with SRAM input nets below met4, met2 share 0.10     6         -0.920
   R6j   R6i, met1 share 0.20, met3 0                             0         \-
   R6k   R6f placement, SRAM input nets below met4, shares of     42        -0.865
         R6j
   R6    R6f placement, SRAM input buffers, shares of R6j         12        -0.564
   R6l   R6, met2 share 0.05, met4 0                              3         \-
   ====  =======================================================  ========  ===========

R6b moved the overflow into the vertical channel between the west leg's
columns (x 600 to 1,000 um, y 1,600 to 2,200 um), so the milder band left
the corner's cells free to spread along the legs. R6e placed with a total
negative slack of -1,131 ns against -327 ns and routed no better, and R6h
spread the corner logic into the legs' channels. In R6f the met2 capacity
hardly rose with its adjustment, and 14 of its 20 tracks are met2 edges in
the vertical channel between the west leg's columns.

The 400 um band of R6g came closest, but it moved the projection logic of
lane 3 apart: routed, R6i and R6j ended at -0.233 and -0.246 ns on
``u_lane[3].u_project.coord_u``, where the routed repair could not close,
although R6j's first global route had no overflow. R6l, with nothing held
back on met4, left one wiring fault after detailed routing. R6 keeps the
200 um band of R6f, the SRAM input buffers of section 3 and shares of 0.20,
0.10, 0 and 0.05: its first global route overflows 12 tracks, all with free
tracks beneath, vertical on met2 and met4 in the corner logic. The overflow
stays listed in ``signoff/pending`` with the figure of the latest layout.

.. table:: Routed figures of R6 and R7

   ==================================  ==========  ==========
   Figure                              R6          R7
   ==================================  ==========  ==========
   Setup at ss, flow (ns)              +0.028      +0.021
   Setup at ss, sign-off (ns)          +0.184      see 8
   Hold at ff, flow (ns)               +0.081      +0.106
   Global-routing overflow (tracks)    12          18
   Router violations                   0           0
   Hold buffers (% of cell area)       0.37        0.69
   Standard-cell area (um2)            1,202,394   1,174,187
   ==================================  ==========  ==========

5 Scan chains and port-register skew
====================================

Every scan pin stands on the west edge within 230 um of the southwest
corner. The chains used to follow the die in 40 um stripes and were cut in
eight, so each began and ended wherever its stripes lay. They are now
ordered from the placement as loops: each chain takes a wedge of the L seen
from the scan pins, runs out along one half of it in 40 um rings and back
along the other. The 99 clk_fabric flops form one run inside the chain whose
wedge holds them, entered and left through a lockup latch, so that chain 7
starts and ends on clk_core flops and the func-mode crossing entry into
``scan_out[7]`` is gone.

.. table:: Scan chain ends, placement of R6a against R5

   ===========================================  ============  ============
   Figure                                       R5            R6a
   ===========================================  ============  ============
   scan_in to first flop (um, Manhattan)        1,091-2,235   534-959
   last flop to scan_out (um)                   1,041-2,178   56-841
   Scan wire, all chains (mm, flop to flop)     236           270
   Lockup latches                               1             2
   ===========================================  ============  ============

Only 136 scan flops stand within 800 um of the scan pins, so the ends cannot
come much closer. The own port-skew check now applies each mode's constants
to the scan flops' select: a scan data input does not count as a port
register's input with ``scan_en`` low, nor a functional data input with it
high. On R5 that took the func-mode scan interface from 15 registers to 7
(the last flops of the chains) and from 0.586 ns to 0.195 ns, within the
0.300 ns limit.

On R7 the check first read the port registers of axi, pixel and core_reset
0.33 to 0.37 ns early against their clock's mean, over the limit. It
estimated the wires of a routed layout from global routes, while the tree's
arrivals move once its wires are extracted. It now extracts a routed layout
with the largest rules at ss and the smallest at ff and reads the
constraints again on those wires, as routed timing does, and R7 passes at
0.296 ns (pixel, func, ss). The skewed-register case takes the places of
fill cells for its delay buffers and is routed again, so that it extracts,
and it still fails as it must.

6 Clock tree
============

The tree of clk_core was read on R5 at ss with extracted wires by
``make clock-report``. Its latency is made of cells, not of wire: 23 levels
of inverters and buffers, most with a fanout of one, spend about 4.96 ns,
and the wires 0.17 ns.

.. table:: clk_core latency on R5, late with the 5 % derate

   ==========  =====  =====  =====  =====  =====  ======  =====  =====
   Region      Sinks  Mean   Min    Max    Skew   Levels  Cells  Wires
   ==========  =====  =====  =====  =====  =====  ======  =====  =====
   Corner      9,615  5.131  4.887  5.412  0.525  23.1    4.962  0.169
   West leg    522    5.174  4.821  5.299  0.478  23.8    4.994  0.180
   South leg   629    5.193  4.887  5.325  0.438  23.7    5.015  0.178
   SRAM pins   24     5.099  4.811  5.347  0.536  24.4    4.914  0.186
   ==========  =====  =====  =====  =====  =====  ======  =====  =====

A longer spacing between the tree's cells (300 um) gave a mean latency of
4.729 ns against 4.619 ns at the tree stage, so the depth does not come
from the spacing of repeaters, and a met4 trunk, whose wire is already a
small share, would not shorten it. The tree was left as the builder makes
it.

The same report on R7 shows the spread that routing adds. At the tree
stage the port registers sat within 0.04 ns of their clock's mean; routed
and extracted, the corner's sinks spread over 0.65 ns.

.. table:: clk_core latency on R7, late with the 5 % derate

   ==========  ======  =====  =====  =====  =====  ======  =====  =====
   Region      Sinks   Mean   Min    Max    Skew   Levels  Cells  Wires
   ==========  ======  =====  =====  =====  =====  ======  =====  =====
   Corner      10,250  5.349  5.052  5.701  0.649  23.2    5.188  0.160
   West leg    298     5.294  5.070  5.441  0.371  25.1    5.120  0.174
   South leg   194     5.369  5.283  5.474  0.191  25.9    5.197  0.172
   SRAM pins   24      5.602  5.445  5.861  0.416  26.4    5.419  0.183
   ==========  ======  =====  =====  =====  =====  ======  =====  =====

The port registers are given by interface in the port-skew check; on R8
the largest distance from the mean is 0.246 ns (axi, func, ss). The
routed tree was offered to the layout tool's tree repair on R7, which
evens a routed tree out on extracted wires: it gave back every round, since
each cost 0.167 ns of setup.

7 Stepping cycle
================

Review finding L1 of the 11-cycle hit path asked for the placed timing of
the stepping cycle, which now also normalizes. On R8, at ss with the flow's
extraction, the worst of its 344 endpoints (``u_lane[*].u_recip.norm_*``)
has +0.187 ns, from ``u_seq.at_line_start`` to
``u_lane[0].u_recip.norm_u[2]``; the flow reads such paths on the
pessimistic side of sign-off (section 2.3).

8 Stray contacts (DRC ct.1_b)
=============================

The clean-checkout sign-off of R9 failed DRC on 12 markers of ct.1_b (a
contact longer than 0.17 um), in pairs at six places in five nets
(``net18798``, ``net18973``, ``net19012``, ``net38066``, ``net38396``), where
the router's wiring check read a loop on li1. Each place lies on the
``SET_B`` pin of an ``sdfstp`` register, which the cell LEF that the flow
reads draws on li1 and met1 at once, joined by the cell's own contact. The
routes end there with a met1 wire and, beside it, a path of their own: one
point on li1 and an li1-to-met1 contact (``L1M1_PR``). Its cut lands
0.125 um from the cell's, and the two merge into one cut 0.295 x 0.17 um,
which is what the markers outline. Taking those wires off and routing them
again gave the same contacts (R9 record), since the pin's access point
stays.

``flow/stubs.tcl`` rewrites, before fill, the wire of each net that holds
such a path, only where the contact stands alone on its path, no other
path branches from it and its point lies on a met1 shape of a pin of the
same net. The first version took the whole contact out (R10a): the
wiring check then read 0 faults, but the router's check after fill read 6
violations and sign-off's DRC 12 m1.2 markers (met1 spacing) at the same
places, since the contact's met1 pad had filled a notch between the pin
and the wire. The version kept (R10) leaves the cut and the li1 pad out,
the li1 pad lying wholly on the pin's li1, and keeps the met1 pad as a
patch: on the same routed database it rewrote the same six paths, and the
wiring check reads 0 faults and the router's check after fill 0
violations. The ECO's finishing stage runs the same step; the ECO of R10
found no such path of its own.

Sign-off's DRC (``--only drc``, 32 minutes) on R10a read the twelve m1.2
markers and no ct.1_b; on R10 it read no marker of any rule.

