.. ---------------------------------------------------------------------------
.. placement.rst  Run record of the first placement
.. ---------------------------------------------------------------------------

=========================
Placement of olearia_warp
=========================

1 Run
=====

The synthesized netlist (99,120 cells, 10,864 registers) was placed with
``make place`` at four threads, from the floorplan through detailed
placement, in 1 minute 26 seconds. The layout tool and its version are given
in the tools README. Timing is read at ss_100C_1v60 in the functional mode,
with the functional constraints (5% OCV on cells and nets, 10% on the SRAM
arcs), ideal clocks and wires estimated from placement. The SRAM view is
typical only, so every macro path is an estimate.

The stages and the time that each took are listed below.

.. table:: Stages of the run

   ====  ======================  ========  ===========================================
   No.   Stage                   Time (s)  Work
   ====  ======================  ========  ===========================================
   1-5   floorplan to pdn        4         outline, macros, pins, taps, power grid
   6     scan_cells              1         10,864 flops swapped for scan flops
   7     place_global            23        timing-driven global placement
   8     scan_chains             2         eight chains by location, scan_en tree
   9     place_incremental       18        incremental timing-driven placement
   10    repair_design           3         slew, capacitance and fanout repair
   11    repair_timing           23        setup repair with ideal clocks
   12    place_detail            6         legalization and detailed improvement
   ====  ======================  ========  ===========================================

2 Outline
=========

The die is the bounding box of the L, and the notch is kept out by hand. A
polygon die was tried first on a small design. Rows, the power grid and
placement followed the L, but the router marked both pins on the notch's
inner edges as shorts against the notch and could not mend them::

    [WARNING DRT-9950] 2 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: a). No wire mends them.

The same pins on a rectangular die routed clean once the obstructions over
the notch stood off its edges by each layer's wide-metal spacing (0.28 um on
met1 and met2, 0.4 um on met3 and met4, 1.6 um on met5). The notch therefore
holds a hard placement blockage, obstructions on met1 to met5 and no rows,
and the power grid ends at its edges. An L-shaped abstract of the block must be
cut along the same edges.

The figures of the outline follow.

.. table:: Outline and utilization

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Die (bounding box)                    3258.64 x 3258.56 um
   Notch                                 1629.32 x 1629.28 um
   Core of the L                         7.827 mm2
   Cells at the floorplan                0.891 mm2 (99,108 cells)
   Macros                                3.414 mm2 (12)
   Utilization at the floorplan          55.01 %
   Cells after placement                 1.093 mm2 (121,642 cells)
   Utilization after placement           57.58 % (58.48 % with taps)
   Channels between macros               81.0 to 92.2 um
   ====================================  ==============================

Scan flops added 68,090 um2 (7.6 %) to the cells, timing-driven placement
and design repair 95,762 um2 and setup repair 37,785 um2. The scan_en tree
has 546 buffers in three levels with at most 22 loads each, and every
read-capture register stands within 27.6 um of its dout1 pin.

3 Timing
========

Setup slack after each stage is given below. Timing-driven placement and
design repair left the worst path 0.95 ns short, and setup repair with ideal
clocks closed it. The repair added 4,824 cells and rebuilt 5,482 cones of
logic, so the equivalence check of the layout netlist has more to prove.

.. table:: Setup slack by stage

   ======================  ==========  ==========
   Stage                   WNS (ns)    TNS (ns)
   ======================  ==========  ==========
   place_global            -0.93       -334.24
   place_incremental       -0.66       -39.35
   repair_design           -0.95       -87.11
   repair_timing           +0.32       0.00
   place_detail            +0.31       0.00
   global route estimate   -0.12       -0.67
   ======================  ==========  ==========

The worst path of the placed layout runs from a capture register of bank 4
(at the far end of the west leg) to the horizontal sums of lane 3's
interpolator, 3.3 mm away (Manhattan). After the register's 0.65 ns, the
wire takes 2.1 ns of inverters::

    Startpoint: u_bank[4].u_port.pixel[2]$_DFFE_PP_
    Endpoint: u_blend[3].u_interp.sums[30]$_DFF_P_
         0.645    0.645 ^ u_bank[4].u_port.pixel[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
         0.271    1.168 v rebuffer3005/Y (sky130_fd_sc_hd__clkinv_8)
         0.395    2.015 v rebuffer18264/Y (sky130_fd_sc_hd__clkinv_8)
         0.230    2.769 v rebuffer3002/Y (sky130_fd_sc_hd__inv_8)
                  8.448   data arrival time
                  8.758   data required time
                  0.310   slack (MET)

The classes of path that were worst before setup repair show where the RTL
is tight. Each is listed once, with its cells (repeaters apart) and its delay
split between logic and wire with repeaters.

.. table:: Worst path classes before setup repair

   ==================================================  ======  =====  ==========  ====================
   Start to end                                        Slack   Cells  Logic (ns)  Wire, repeaters (ns)
   ==================================================  ======  =====  ==========  ====================
   u_bank[*].u_port.pixel to u_blend[*].u_interp.sums  -0.95   19     7.05        2.66
   u_tags.stall to u_lane[*].u_step pixel_acc          -0.41   24     6.90        1.81
   u_lane[*].u_recip.recip to u_project.coord_v        -0.22   21     7.18        1.35
   u_seq.stepping to u_lane[*].u_step pixel_acc        -0.20   22     7.00        1.50
   u_lane[*].u_project.coord_u to u_project.tx1        -0.18   20     7.63        0.84
   u_prefetch.walk_prev_x to candidate_col_a           -0.17   30     7.63        0.85
   ==================================================  ======  =====  ==========  ====================

The first class is set by the RTL. In ``warp_interp`` the horizontal step
(two 10 x 7 bit products and their sum for each colour) works on
``xb_window``, which the crossbar drives without a register, so one cycle
holds the wire from the capture register beside the macro, the crossbar's
select and the multiply-add. Before repair, the path from bank 5 to lane 2
(1.9 mm) spent 2.7 ns in inverters on the wire, four gates in the select and
4.8 ns in the multiply-add. The specification gives the crossbar a cycle of
its own (cycle 10) and the horizontal step the next, so a register on
``xb_window`` at the interpolator would take the wire out of the
multiply-add's cycle. The paths from ``u_tags.stall`` and ``u_seq.stepping``
into the lane accumulators are the next, with 1.5 to 1.8 ns of wire from the
tag unit to the four lanes.

4 Congestion
============

Global routing on met1 to met4 (6 s) ended without overflow, with 8.03 m of
wire. Usage was 14.0 % on met1, 21.4 % on met2, 24.3 % on met3 and 16.0 % on
met4. Only this estimate was run. No detailed routing was done, so the pins
of the macros and of the notch are not yet proven routable in this design.

5 Checks
========

The floorplan check passed on the placed DEF::

    PASS utilization    55.01 % over the L (891157 um2 of cells, 3414462 um2 of macros, 7827435 um2 of core), target 55.0 +/- 1.5 %
    PASS notch-cells    no cell or row in the notch
    PASS notch-blockage hard placement blockage over the notch
    PASS notch-wires    no signal wire, supply wire or pin in the notch
    PASS layers         signal pins and wires on met1 to met4 (no signal wiring yet), met5 only on supplies
    PASS pins           414 pins on the edges of their interfaces
    PASS macros         12 macros in their legs and turned, 80.5 um to the core edge, 81.4 um apart
    PASS dout1          rows and no soft blockage along every dout1 edge, registers within 27.6 um, wires within 27.6 um
    PASS scan           8 chains of 1358 flops (0.0 % apart), 1 mixed with 1 lockup latches

It failed, as it must, on three damaged copies of the same DEF
(``make check-floorplan-test``): bank 3 moved 40 um west and turned R0, a
signal wire on met5 across the notch, and ``axi_rdata[0]`` moved to the south
edge. On an earlier layout the check also failed on a sound chain, because
repair had resized its lockup latch to dlxtn_2. The check now knows the latch
by its cell family.

Both supply nets pass ``check_power_grid``. The early sign-off run on the
placed DEF passed its constraint and tap checks (SIGNOFF PARTIAL, all
121,642 cells on rows within reach of a tap).

The fabric domain has 99 flops, too few for a chain of its own, so it shares
chain 7 with core flops behind one lockup latch. No chain ends on the first
stage of a synchronizer.

6 Open
======

Hold, the clock tree and routing were not run, so every slack above rests on
ideal clocks. Setup repair rebuilt logic, which the equivalence check of the
layout netlist must still prove. The interpolator path meets by 0.31 ns at
the placed stage and is the first to watch once the tree adds its skew.
