.. ---------------------------------------------------------------------------
.. integration.rst  Olearia-WARP integration notes for the chip
.. ---------------------------------------------------------------------------

====================================
Olearia-WARP integration notes
====================================

1 Design
========

Olearia-WARP is the perspective-warp engine of the projector image
processor, hardened as one flat sky130hd block, ``olearia_warp``, with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It reads source frames through a
128-bit AXI4 read master, takes its registers over a 32-bit AHB-Lite slave
and sends four pixels a cycle on a valid/ready stream. Its function, ports and
registers are given in the block specification (Olearia-WARP perspective-warp
engine) and the interface specification (Olearia-WARP interface).

These notes give what the chip needs to place, connect and time the block.
Every layout figure comes from run R5 (Layout runs of olearia_warp, section
1), the frozen routed layout, unless another run is named. The hand-off
views are built by ``make views`` from the routed database in the folder
that ``VIEWS_SOURCE_DIR`` names (the flow's ``build/pnr`` by default), and the
table lists them.

.. table:: Hand-off views

   ==================================  =========================================================
   File (in ``build/views``)           Content
   ==================================  =========================================================
   ``olearia_warp.gds``                layout, merged with the cell and SRAM layouts
   ``olearia_warp.lef``                L-shaped abstract with pins in the pin order
   ``olearia_warp__ss_100C_1v60.lib``  timing model at ss, 1.60 V, 100 C, largest extraction
   ``olearia_warp__tt_025C_1v80.lib``  timing model at tt, 1.80 V, 25 C, nominal extraction
   ``olearia_warp__ff_n40C_1v95.lib``  timing model at ff, 1.95 V, -40 C, smallest extraction
   ``olearia_warp.v``                  routed netlist without supplies
   ``olearia_warp.pg.v``               routed netlist with ``vccd1`` and ``vssd1``
   ``olearia_warp.max.spef``           parasitics from the largest extraction rules
   ``olearia_warp.nom.spef``           parasitics from the nominal extraction rules
   ``olearia_warp.min.spef``           parasitics from the smallest extraction rules
   ``olearia_warp.func.sdc``           stand-alone constraints, functional mode
   ``olearia_warp.shift.sdc``          stand-alone constraints, scan shift
   ``olearia_warp.scan_chains.txt``    scan chains, cell by cell in shift order
   ==================================  =========================================================

Each timing model is written in a session that holds its corner alone,
because with several corners loaded the fast model can take the slow
corner's clock-to-output and hide hold misses at the chip. The models and
the hand-off constraints carry no ``set_driving_cell``, so that the chip's
own drivers are counted once.
``make check-views`` reads every view back and ``make check-pin-order``
holds the abstract and the routed DEF to the pin order. Fill and tap cells
are left out of both netlists.

2 Outline
=========

The block is an L, its bounding box without the northeast quarter, which
holds the panel timing controller (specification, section 11.1). The
figures are given below.

.. table:: Outline

   ===========================  ==========================================
   Figure                       Value
   ===========================  ==========================================
   Bounding box (LEF SIZE)      3,259.56 um x 3,258.56 um
   Notch                        from (1,629.78, 1,629.28) to the box's
                                northeast corner, 1,629.78 um x 1,629.28 um
   Area of the L                7.966 mm2
   Core margin                  10.12 um at the sides, 10.88 um at top
                                and bottom
   Origin                       southwest corner of the box at (0, 0)
   ===========================  ==========================================

The abstract draws the L as polygon obstructions on li1 and met1 to met4,
which cover the L and leave the notch free. met5 has no obstruction, since
the block uses it only for its supply pins. The kit's technology LEF defines
no overlap layer, so the abstract has none, and a chip floorplan must keep
the panel timing controller inside the notch by its own placement. The GDS
has no drawn shape inside the notch on poly to met5, which ``make
check-views`` confirms. The block is placed unrotated and unmirrored (R0),
because its pin edges face fixed neighbours.

3 Pins
======

3.1 Signal pins
---------------

The 414 signal pins lie on four edges of the L. Pins on west-facing edges
are met3 rectangles of 1.0 um x 0.3 um, pins on south-facing edges met2
rectangles of 0.14 um x 1.0 um, each on the block's edge. The table gives
each group with the centre of its first and last pin along the edge, counted
from the southwest corner of the box, in R5.

.. table:: Pin groups

   ==============================  ================  =====  =====  ===================
   Ports                           Edge              Layer  Pins   Along edge (um)
   ==============================  ================  =====  =====  ===================
   ``scan_*``                      west              met3   18     97.58 to 228.14
   ``axi_*``                       west              met3   180    260.78 to 912.22
   ``clk_core``, ``rst_core_n``    west              met3   2      944.86 to 993.82
   ``clk_fabric``,                 west              met3   2      1,042.78 to 1,091.74
   ``rst_fabric_n``
   ``ahb_*``                       west              met3   86     1,108.06 to 1,564.34
   ``pix_*``                       south             met2   124    195.73 to 1,434.05
   ``sync_frame``                  notch, facing     met3   1      1,677.90
                                   west
   ``sync_line``                   notch, facing     met2   1      1,678.77
                                   south
   ==============================  ================  =====  =====  ===================

The pin order is the team's contract with the chip. Along each edge the
groups follow the table, and within a group the ports are in dictionary
order of their names with bus bits ascending (``axi_araddr[0]`` first).
West-facing edges run south to north and south-facing edges west to east.
The committed pin order list is generated from the pin-group table of the
specification (section 11.3) and the port table of the interface
specification (section 1) by ``make pin-order``. The abstract lists its
``PIN`` statements in the same order, signal pins first and the supply pins
last.

The ``sync_frame`` and ``sync_line`` pins face the panel timing controller
across the notch's inner edges, and the pixel stream faces the display
formatter on the south edge. AXI4 and AHB-Lite face the memory fabric and
the control bus on the west edge.

3.2 Supply pins
---------------

The block has one supply, ``vccd1`` at 1.8 V with ground ``vssd1``, and both
are pins on met5 alone. Each is a set of horizontal met5 straps of the core
grid (specification, section 11.4), listed below.

.. table:: Supply pins

   ==========  ======  ======  =============  ==============  ==========================
   Net         Use     Width   Pitch per net  First strap     Straps
   ==========  ======  ======  =============  ==============  ==========================
   ``vccd1``   POWER   1.6 um  27.2 um        y = 37.28 um    59 from x = 10.12 to
                                                              3,249.44 um, 60 from
                                                              x = 10.12 to 1,629.78 um
   ``vssd1``   GROUND  1.6 um  27.2 um        y = 23.68 um    59 from x = 10.12 to
                                                              3,249.44 um, 60 from
                                                              x = 10.12 to 1,629.78 um
   ==========  ======  ======  =============  ==============  ==========================

The straps of the two nets alternate every 13.6 um. The 59 long straps of
each net cross the south half of the block, and the 60 short ones the west
leg above the notch, ending at the notch's west-facing edge. The kit has no
routing layer above met5, so the chip's grid joins the straps in met5 at
their ends. It continues each strap across the 10.12 um margin of the west
edge and of the south leg's east edge, and across the notch's west-facing
edge for the short straps. A strap fed at one end only drops about four
times as much as one fed at both (section 8).

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other (specification,
section 2.1). The insertion delay from each clock port to its registers is
given below for a clock that reaches the port with zero transition. It is
the range of ``min_clock_tree_path`` and ``max_clock_tree_path`` in the
timing models of R5, and the chip's tree must allow for it.

.. table:: Clocks

   ================  ======  =============  ==================  =================  =================  =================
   Port              Period  Uncertainty    Pins by group       Insertion at ss    Insertion at tt    Insertion at ff
                             (setup, hold)
   ================  ======  =============  ==================  =================  =================  =================
   ``clk_core``      9.52    0.286, 0.05    AXI, pixel, syncs,  4.453 to 5.026 ns  2.375 to 2.672 ns  1.543 to 1.722 ns
                     ns      ns             scan
   ``clk_fabric``    20 ns   0.6, 0.05 ns   AHB                 5.320 to 5.350 ns  2.838 to 2.855 ns  1.856 to 1.869 ns
   ================  ======  =============  ==================  =================  =================  =================

The ``clk_fabric`` tree is delayed at its root to the mean arrival of
``clk_core`` (specification, section 11.5), so that one tester clock can
drive both ports in scan shift. The models give a minimum period of
9.401 ns for ``clk_core`` and 7.555 ns for ``clk_fabric`` at ss, against
9.52 ns and 20 ns.

4.2 Resets
----------

``rst_core_n`` is the AXI ARESETn and ``rst_fabric_n`` the AHB-Lite HRESETn.
Each is asserted asynchronously and must be released synchronously to its
own clock, with the port budget of its interface (section 5). Each reset
must be held for at least 4 cycles of ``clk_fabric`` (80 ns, 9 cycles of
``clk_core``) with both clocks running (specification, section 2.3). A reset
of one domain alone is allowed, and what the other domain then does is
given in the specification, section 2.3.

5 Port budgets
==============

The port budgets are the block's constraints, written out in the hand-off
constraints of each mode. Every input and output delay counts from the
clock's arrival at a reference register of the block, the register nearest
the mean arrival of its tree at the slow and fast corners. In R5 these are
the clock pins of ``u_lane[1].u_project.y1[8]$_DFFE_PP_`` for ``clk_core``,
``u_cdc.held_wdata[23]$_DFFE_PP_`` for ``clk_fabric`` and
``u_seq.stage_valid[2]$_DFFE_PP0P_`` for the shift clock. The chip's
side of each path therefore has the given delay after the clock edge as it
arrives inside the block, which is the port clock plus the insertion delay
of section 4.1. The table gives the functional-mode budgets.

.. table:: Budgets in functional mode

   =================================  ==============  ==========  ===========  ===========
   Ports                              Clock           Period      Input max,   Output max,
                                                                  min          min
   =================================  ==============  ==========  ===========  ===========
   ``axi_*``, ``rst_core_n``          ``clk_core``    9.52 ns     4.8, 0 ns    4.8, 0 ns
   ``pix_*``, ``sync_*``              ``clk_core``    9.52 ns     3.3, 0 ns    3.3, 0 ns
   ``ahb_*``, ``rst_fabric_n``        ``clk_fabric``  20 ns       9.0, 0 ns    9.0, 0 ns
   ``scan_*``                         ``clk_core``    9.52 ns     2.38, 0 ns   2.38, 0 ns
   =================================  ==============  ==========  ===========  ===========

In scan shift, one clock ``clk_shift`` of 40 ns drives both clock ports, and
every input and output has 10 ns maximum and 0 ns minimum delay. Outputs are
timed into 10 fF in both modes, and every net is held to a transition of
0.75 ns. The block's own constraints add a ``sky130_fd_sc_hd__buf_4`` driver
on every input, which the hand-off constraints leave out. ``scan_mode`` and
``scan_en`` are held at 0 in functional mode and at 1 in shift (section 7).

6 Clock-domain crossings
========================

Apart from ``scan_out[7]`` in functional mode, no port path crosses between
the clocks, so the chip sees each port group on its own clock only and must
treat ``clk_core`` and ``clk_fabric`` as asynchronous. Inside the block
the register bridge crosses between them (interface specification,
section 3), as the table lists. Each crossing path is held to one core
period (9.52 ns, without clock latency) and has no hold check, since the
clocks have no fixed phase.

.. table:: Crossings

   =======================================  ==============  ===============================
   From                                     To              Scheme
   =======================================  ==============  ===============================
   request (``u_cdc.request``)              ``clk_core``    two-flop synchronizer
   held address, data and direction         ``clk_core``    sampled after the synchronized
   (``u_cdc.held_*``)                                       request
   acknowledge, core state                  ``clk_fabric``  two-flop synchronizer
   (``u_cdc.acknowledge``,
   ``u_cdc.core_alive``)
   read data (``u_cdc.read_data``)          ``clk_fabric``  sampled after the synchronized
                                                            acknowledge
   ``rst_core_n``, ``rst_fabric_n``         own domain      two-flop reset synchronizer
   =======================================  ==============  ===============================

In functional mode ``scan_out[7]`` is driven by a ``clk_fabric`` register
(``u_cdc.held_wdata``) and timed to ``clk_core``. It carries no function
there and must not be sampled outside scan shift.

7 Test
======

Full scan uses eight chains from ``scan_in[n]`` to ``scan_out[n]``. The
modes are set by two ports, as the table shows (specification, section
2.2).

.. table:: Test modes

   ========  =============  ===========  ==========================================
   Mode      ``scan_mode``  ``scan_en``  Clocks
   ========  =============  ===========  ==========================================
   func      0              0            each clock at its own rate
   shift     1              1            ``clk_core`` and ``clk_fabric`` from one
                                         25 MHz tester clock
   ========  =============  ===========  ==========================================

In ``scan_mode`` the reset ports replace the synchronized resets, so the
tester holds both resets released while it shifts. The chains of R5 are
listed below (Own checks of olearia_warp, section 2).

.. table:: Scan chains

   =========  =====================================================  =======
   Chain      Cells                                                  Length
   =========  =====================================================  =======
   0 to 6     1,358 ``clk_core`` flops each                          1,358
   7          1,259 ``clk_core`` flops, the lockup latch             1,358
              ``scan_lockup_7_0``, then 99 ``clk_fabric`` flops
   =========  =====================================================  =======

The lockup latch passes data while its clock is low and adds no shift
cycle, so every chain gives back its pattern after exactly its length. The
scan chain list gives each chain cell by cell in shift order, as the layout
stitched it, and ``make check-views`` finds every one of its cells in the
hand-off netlist. The shift simulation through all eight chains passes on
the routed netlist of R5 (README, Targets and results).

8 Power and IR drop
===================

The block draws 292 mW in the sign-off power analysis of R5, about 162 mA on
each rail at 1.8 V, with 4 mW counted for each SRAM as the block's sign-off
limits set. Its static IR drop in sign-off was 0.05% of the supply on each
rail (README, Targets and results). That analysis feeds the block over the
whole of every met5 pin shape from an ideal supply, so it shows the block's
own grid below met5 and no resistance along the straps.

The chip's grid reaches the straps only at their ends (section 3.2), so the
drop along the straps comes on top. It is estimated here for a current that
is spread evenly over the L (20.3 mA per mm2) and collected by each strap
from its 27.2 um band. A long strap of one rail then carries 1.79 mA over
3,239 um of met5 at 0.0285 ohm per square (57.7 ohm), and fed at both ends it
drops I R / 8, 12.9 mV or 0.72% of 1.8 V. A short strap of the west leg drops
a quarter of that. Fed at one end only, a long strap would drop 2.9%. This
estimate was not checked by an analysis.

The block's sign-off limits hold static IR drop to 3% of the supply on each
rail, and in the chip that budget is shared, since the drops of the levels
add. The block takes 1% of it on each rail: the 0.72% along the straps, the
0.05% of its own grid, and the rest as margin for uneven current. The chip's
grid must therefore hold every strap end to within 2% of the supply.

9 Timing views and estimates
============================

The timing models and parasitics are written from the routed database of
R5 with the installed kit's cells and extraction rules. The table gives the
worst slack that the timing-model sessions read in functional mode with
their own corner's parasitics and the hand-off constraints.

.. table:: Slack in the timing-model sessions (R5, func)

   ==============  ===========  ==========
   Corner          Setup        Hold
   ==============  ===========  ==========
   ss_100C_1v60    +0.119 ns    +0.370 ns
   tt_025C_1v80    +2.024 ns    +0.161 ns
   ff_n40C_1v95    +2.967 ns    +0.063 ns
   ==============  ===========  ==========

Sign-off's own extraction of R5 read -0.009 ns of setup at ss on one
endpoint (``axi_rvalid`` to ``u_fill.write_pixel[1][4]``) and +0.105 ns of
hold over both modes and all corners (Sign-off runs of olearia_warp, section
1). The chip should take sign-off's figures where the two differ.

The SRAMs have typical Liberty views only, which the block uses at every
corner with a 10% derate on their arcs. Every figure that rests on them is
an estimate: the timing of paths into and out of the macros, the minimum
periods of section 4.1, the models' internal checks at ss and ff, the power
and the IR drop. No port path passes through a macro, so the port arcs of
the models do not rest on the SRAM views.

The timing model writer leaves out path exceptions given with ``-through``
or ``-to`` and warns that the model may then be too tight. The block's
exceptions all lie between its two clocks. The only port path among them
ends on ``scan_out[7]`` in functional mode, which carries no function there
(section 6), so no port arc that the chip uses depends on them.

10 Kit release
==============

R5 is closed on the installed sky130A kit, as the table shows. The chip must
use the same release for the block's views, or views written again from a
layout closed on another release.

.. table:: Kit of R5

   ==========================  ==========================================
   Part                        Release
   ==========================  ==========================================
   sky130A build               open_pdks 1.0.493 (3e0e31dc)
   ``sky130_fd_sc_hd``         2a8fc299
   ``sky130_sram_macros``      7b40220e, typical Liberty only
   Extraction rules            ``rules.openrcx.sky130A.{min,nom,max}.calibre``
   Technology and cell LEF     the flow's sky130hd platform
   ==========================  ==========================================

The kit update bans every ``dlygate`` and ``dlymetal`` delay cell and every
drive-12 and drive-16 cell, and raises met1 to met3 capacitance by 15%. It
is taken by ECO on R5. The views of the ECO's layout are written by ``make
views`` with ``VIEWS_SOURCE_DIR`` at the ECO's output folder and ``VIEWS_KIT``
at the released kit, which then supplies the cells, the layer RC and the
extraction rules. Where the ECO names its files otherwise, ``VIEWS_DB``,
``VIEWS_DEF``, ``VIEWS_GDS`` and ``VIEWS_CHAINS`` name each one. Outline, pins
and pin order stay as they are, and ``make check-pin-order`` holds the ECO's
DEF to the same list.

11 Known limits
===============

A source wider than 384 pixels does not keep two tile rows in the cache, so
a 1920-wide source runs at most 2 pixels a cycle, about 210 Mpixel/s or
91 Hz at 1920 x 1200 (specification, section 10). The testbench measured
200.9 Mpixel/s (README, Targets and results). That covers a 60 Hz panel but
not 120 Hz.

The block is not signed off. The open items of sign-off are listed below
with their figures from R5.

.. table:: Open items

   ==========================  ===================================================
   Item                        Figure
   ==========================  ===================================================
   Setup at ss, func mode      -0.009 ns on one endpoint, ``axi_rvalid`` to
                               ``u_fill.write_pixel[1][4]``
   Antenna                     ``din0[27]`` of bank 0, met4 side-area ratio 610
                               against 400
   Hit latency                 15 cycles on the horizontal keystone test frame,
                               against 14
   Skew at port registers      0.586 ns at ss in func mode on the first register
                               of scan chain 0, against 0.300 ns
   Global-routing overflow     291 edges over the adjusted capacity, with no
                               detailed-routing violation
   ==========================  ===================================================
