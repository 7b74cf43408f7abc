.. ---------------------------------------------------------------------------
.. routing.rst  Run record of the clock tree, routing and GDS
.. ---------------------------------------------------------------------------

===========================================
Clock tree, routing and GDS of olearia_warp
===========================================

1 Run
=====

The placed layout (``12_place_detail``) was taken through the clock tree,
global and detailed routing, fill and GDS with ``make final`` at eight
threads. The placement stages ran again once, because the settings stamps
changed, and gave a placed DEF identical to the earlier one. Timing behind
the tree covers both modes (func, shift) at ss_100C_1v60 and ff_n40C_1v95,
with the SRAM's typical view and its 10% derate at both. Until detailed
routing, wires are estimated, from global routes by the kit's largest
extraction rules. The routed layout is extracted with the largest rules for
ss and the smallest for ff.

The stages and the time that each took are listed below.

.. table:: Stages of the run

   ====  ===============  ========  ====================================================
   No.   Stage            Time (s)  Work
   ====  ===============  ========  ====================================================
   13    cts_tree         84        trees, SRAM clock pins, clk_fabric delay
   14    cts_repair       56        port buffers, scan_en tree, setup and hold repair
   15    route_global     393       global routes, repair at high effort, antennas
   16    route_detail     246       detailed routes, repair on extracted wires
   17    fill             66        fillers, final DEF and netlist, extraction
   \-    GDS              193       stream and merge (KLayout)
   ====  ===============  ========  ====================================================

2 Clock tree
============

The tree builder built clk_core with a skew bound of 0.15 ns. Its latency
is 4.80 to 4.86 ns at ss (22 to 26 levels, 840 leaves, 182 mm of wire),
because every register is balanced to the bank registers at the far ends of
both legs. clk_fabric (99 registers) has a tree of 0.75 ns.

The 24 SRAM clock pins (clk0 and clk1 of each bank) were taken off clk_core
before the tree was built. Each then got a buffer of the leaf's own kind
beside the driver of the nearest register leaf, on that driver's input, so
the wire to the pin loads the new buffer alone. Its drive is chosen from 1
to 8 to bring the pin nearest the mean arrival of the leaf's registers at
both corners. Twenty-two pins land within 0.06 ns of their leaf. The clk0
pins of banks 4 and 11 stand 680 um from the nearest leaf and arrive
0.14 ns late, which eases the write setup and takes hold margin. An earlier
try that put the buffer at the pin loaded the tree above it with 700 um of
wire and raised the arrival at bank 4's registers to 6.4 ns, with a setup
miss of 1.37 ns.

In shift mode one tester clock drives both ports, and with the short
clk_fabric tree the AHB outputs missed hold by 3.5 ns at ss. The root of
clk_fabric therefore carries 27 buf_2 cells, added until its mean arrival
matched that of clk_core at ss (4.826 against 4.820 ns).

3 Timing
========

The worst slack after each stage is given below, for setup at ss in func
mode and hold in both modes at ff. Shift setup keeps over 15 ns and func
setup at ff over 2.7 ns throughout.

.. table:: Worst slack by stage (ns, TNS in brackets)

   ===============================  ===============  ========  ===========  ===========
   Stage                            Setup func ss    Hold ss   Hold func ff Hold shift ff
   ===============================  ===============  ========  ===========  ===========
   placed, ideal clocks             +0.31            \-        \-           \-
   cts_tree                         -0.22 (-2.49)    -1.09     -0.38        -0.35
   cts_repair                       -0.02 (-0.06)    +0.37     +0.05        +0.07
   global routes, before repair     -0.63            +0.30     +0.03        +0.03
   global routes, after repair      -0.14 (-3.61)    +0.55     +0.12        +0.12
   detailed routes, extracted       -0.27 (-13.64)    \-        \-           \-
   after repair on extracted wires  -0.16 (-7.86)    \-        \-           \-
   fill, extracted both corners     -0.17 (-8.06)    +0.47     +0.12        +0.08
   ===============================  ===============  ========  ===========  ===========

The hold misses after the tree were the removal checks of the flops that
take rst_core_n and rst_fabric_n directly (up to 1.09 ns at ss) and the
SRAM inputs near banks 7 and 10. Hold repair uses plain buffers only: delay
cells, clkdlybuf4s cells and drives 12 and 16 are barred. The hold buffers
hold 0.38 % of the cell area (979 cells, 4,478 um2).

The worst routed path by the flow's own extraction starts in a lane's
projection register and ends on ``u_tags.stall`` after 40 gates::

    Startpoint: u_lane[0].u_project.cx1[3]$_DFFE_PP_
    Endpoint: u_tags.stall$_DFF_PP0_
                  0.16    0.00    5.13 ^ u_lane[0].u_project.cx1[3]$_DFFE_PP_/CLK
                                 13.38   data arrival time
                  0.16    0.00   13.89 ^ u_tags.stall$_DFF_PP0_/CLK
                          0.10   13.71   clock reconvergence pessimism
                                 -0.34   slack (VIOLATED)

On that path the launch clock arrives 0.76 ns after the capture clock, most
of it the 5% derate on the 4.8 ns tree, which the common part of the tree
gives back only in part.

Two changes closed most of the gap between global and detailed routes.
Setup repair with ``-few_cells`` left -0.29 ns at global routes, so it runs
whole there, at high effort, on estimates that follow the largest
extraction rules. After the first route, the flow's extraction read setup
0.2 to 0.3 ns worse than the global routes, so ``repair_routed_timing``
runs on the routed design. The same flow without these ended at -0.49 ns.

4 Routing
=========

Routing uses met1 to met4 only. The closing notes give capacity
adjustments of 0.45, 0.35 and 0.1 for a flat block with SRAMs. These left
1,484 tracks over the adjusted capacity at the mouths of the channels
between the banks, on met2 and met4 above all. The run keeps 0.45 on met1
and 0.1 on met3, and takes 0.2 on met2 and 0.05 on met4. On an earlier
layout the global routes then ended with 207 tracks over the adjusted
capacity. On the last layout, after port buffers and the scan_en repair,
the final congestion report shows 1,592 tracks over it, every edge with
free tracks left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            716488        211244           29.48%             8 /  0 / 569
    met2           1039563        324881           31.25%             0 /  2 / 646
    met3            761605        238106           31.26%             1 /  0 / 245
    met4            538763        124058           23.03%             0 /  1 / 132
    Total          3056419        898289           29.39%             9 /  3 / 1592

Detailed routing converged from 15,486 violations to none in 108 s.
Antenna repair (ratio margin 30%) on the global routes added 79 diodes, 33
repeaters and 26 gates that load a net, and the routed repair brought the
diodes to 137. No antenna violation was left after detailed routing or
after fill. The SRAM inputs are repaired through the run-time copy of the
LEF with gate areas.

The routed figures follow.

.. table:: Routed layout

   ==================================  ===========================================
   Figure                              Value
   ==================================  ===========================================
   Cells (without taps and fill)       137,663
   Cell area                           1,173,379 um2
   Utilization over the L              59.5 % (cells, taps and macros)
   Hold buffers                        979 cells, 0.38 % of the cell area
   Wire, global routes                 8.37 m
   Wire, detailed routes               6.58 m (met1 27 %, met2 29 %, met3 23 %, met4 19 %)
   Router violations after fill        0
   Antenna violations after fill       0
   Wiring faults                       0
   scan_en tree                        604 buffers
   ==================================  ===========================================

5 Sign-off
==========

The first sign-off run (slack and electrical) on the routed DEF and GDS
failed on two electrical items. The scan_en tree from placement had slews up
to 2.3 ns at ss on 320 pins. The flow's timer had shown none, since scan_en
is constant in both modes and no edge is propagated through its tree. The
tree is now buffered with the case analysis lifted and a slew margin of
25%, which added 58 buffers, and is held again. The second item was 21 input ports that met logic with no
buffer between. Every port now gets a buffer, which later repair keeps.

That run found setup at ss 7 ps short on three port paths (axi_rvalid into
``u_fill``) and hold met at every corner (+0.106 ns). A second run, with the
port buffers and the repaired tree, passed the port item and left three
slews over the limit at ss, all in the scan_en tree (0.99 ns at the input
of a new buffer, 0.753 ns at two tree buffers), and setup 39 ps short on
one endpoint (``u_tags.stall``), with hold at +0.108 ns::

    fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew73719/A 0.9878 ns (at most 0.75)
    fail setup/func/ss_100C_1v60: -0.039111 ns (at least 0), u_lane[0].u_project.cx1[0]$_DFFE_PP_/Q
         to u_tags.stall$_DFF_PP0_/D; 1 of 28583 endpoints miss

The slew margin of the scan_en repair was added for those. The run on the
last layout had not ended when this record was written.

6 Open
======

The flow's extracted setup at ss is -0.166 ns (TNS -8.06) on ``u_tags``
demand and stall registers and on lane projection registers. The cause is
the depth of the tree, whose 4.8 ns at ss costs up to 0.5 ns of derate
on paths between distant registers, on top of the RTL's long cones. A
trunk built by hand was tried. The tree builder's own trunk over 16 taps
was no shallower (4.3 to 7.8 ns), and a hand-buffered trunk was not
completed.

The global routes end over the adjusted capacity, as Section 4 gives,
though detailed routing is clean. Sign-off's routing, antenna, DRC and LVS checks were not
run, and the equivalence check of ``olearia_warp.final.v`` was not run
either. Setup repair behind the tree rebuilt logic cones again (RSZ-9903),
which that check must still prove.
