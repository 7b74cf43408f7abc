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

The frozen layout is run R14l, the 11-cycle hit path with its review
fixes, placed as R10 and built with a ``clk_core`` tree that the layout
scripts design from the floorplan (specification, section 11.5; clk_core
tree record, sections 2 and 6). Release 1.2 changes one rule of the
function (section 1.1) and patches it into R14l's routed database by a
functional ECO (F1), which rewires one gate input. The block goes to the
chip as the patched layout after the kit-release ECO (E18), closed on the
released kit (section 10). This is release 1.2, built by commit 2a0aec3.
``make signoff`` at that commit builds all of it from a clean checkout:
R14l from release 1.1's RTL, held to release 1.1's DEF, the new RTL's
synthesis and the patch, the patched block's whole sign-off, the block's
own checks, the kit-release ECO, the ECO's whole sign-off and own checks,
and last the hand-off views of the ECO'd layout. Release 1.1, the same
block without the patch, was built by commit 833f769, and release 1.0 by
commit 987eec0.

Every figure below comes from the ``make signoff`` run of commit 2a0aec3
(Sign-off runs of olearia_warp, section 2). Figures of the frozen block
under the installed kit come from its whole sign-off of the patched R14l,
and figures of the block as delivered from the whole sign-off of the ECO
under the released kit and the block's own checks on it. Both gave
SIGNOFF PASS. The patch keeps R14l's outline, pins and their order,
placement and clock tree, and the ECO keeps the outline, pins and their
order and macros of the patched block, which are R10's; both frozen
checks passed on every item, so the layout figures of R14l hold for the
block as delivered. Where a figure of release 1.1 differs, it is given
beside the new one.

The table lists the hand-off views, which ``make views`` writes from the
ECO's routed database with the released kit (section 10).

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
own drivers are counted once. ``make check-views`` reads every view back
and ``make check-pin-order`` holds the abstract and the routed DEF to the
pin order. Fill and tap cells are left out of both netlists.

1.1 Changes in release 1.2
--------------------------

The k-th ``sync_line`` after a frame's ``sync_frame`` checks that line
k - 1 has left, and one in the cycle of a ``sync_frame`` belongs to the old
frame (specification, section 9). Release 1.1 left such a ``sync_line`` out
of the new frame's count, as it must, but did not check it for the old
frame either. Release 1.2 checks it, so that ``STATUS.UNDERFLOW`` is set
and ``UNDERFLOW_COUNT`` counts one where line k - 1 of the old frame is
still in the block. The interface specification, section 4.5, now gives
the outcome of every pair of requests that meet in one core cycle. Chip
software that reads the underflow flag or count sees more underflows than
under release 1.1 only where the panel's syncs meet in one cycle.

The netlist change is one connection. The table lists it, and every other
difference of the routed layouts, by name.

.. table:: Netlist and layout changes against release 1.1

   ==============================  ==========================================================
   Object                          Change
   ==============================  ==========================================================
   ``u_regs._0896_`` (o2111ai_1)   input D1 moved from ``_06812_`` (inverted sampled
                                   ``sync_frame``) to ``net33054`` (``CTRL.ENABLE``)
   ``_06812_``, ``net33054``       routed again for the moved pin
   ``net5846``                     routed again beside the moved pin, same pins
   ECO (E18 against E17)           the same 88 added, 25 resized and 5 moved cells in
                                   count, of which two late-capture buffers stand
                                   elsewhere and two cells take other sizes, and 218
                                   nets routed otherwise
   ==============================  ==========================================================

No port, pin, pin shape, macro, clock-tree cell or placed cell of R14l
changed, and no view changed in kind. The timing models' port arcs are
those of release 1.1 within the figures of section 9, because the moved
pin lies on a path from registers to registers. All views must be taken
again from release 1.2, since the netlists, GDS and parasitics carry the
patch.

2 Outline
=========

The block is an L, its bounding box without the northeast quarter, which
holds the panel timing controller. The figures of R10 are given below.

.. table:: Outline of R10

   ===========================  ==========================================
   Figure                       Value
   ===========================  ==========================================
   Bounding box (LEF SIZE)      3,249.44 um x 3,247.68 um
   Notch                        from (1,624.72, 1,623.84) to the box's
                                northeast corner, 1,624.72 um x 1,623.84 um
   Area of the L                7.915 mm2
   Core margin                  10.12 um at the sides, 10.88 um at top
                                and bottom
   Origin                       southwest corner of the box at (0, 0)
   ===========================  ==========================================

The floorplan takes this outline as fixed figures, at 55.03% utilization
with the netlist of the 11-cycle hit path (94,530 cells, 866,596 um2 of
cells). The box is 10.12 um narrower and 10.88 um lower than the
3,259.56 um x 3,258.56 um at RTL freeze (specification, section 11.1). The
chip must plan for the figures of this table.

The abstract draws the L as polygon obstructions on li1 and met1 to met4,
which cover the L and leave the notch free. met5 has no obstruction, since
the block uses it only for its supply pins. The kit's technology LEF defines
no overlap layer, so the abstract has none, and a chip floorplan must keep
the panel timing controller inside the notch by its own placement. The GDS
has no drawn shape inside the notch on poly to met5, which ``make
check-views`` checks. The block is placed unrotated and unmirrored (R0),
because its pin edges face fixed neighbours.

3 Pins
======

3.1 Signal pins
---------------

The 414 signal pins lie on four edges of the L. Pins on west-facing edges
are met3 rectangles of 1.0 um x 0.3 um, pins on south-facing edges met2
rectangles of 0.14 um x 1.0 um, each on the block's edge. The table gives
each group with the centre of its first and last pin along the edge, counted
from the southwest corner of the box, in R10.

.. table:: Pin groups

   ==============================  ================  =====  =====  ===================
   Ports                           Edge              Layer  Pins   Along edge (um)
   ==============================  ================  =====  =====  ===================
   ``scan_*``                      west              met3   18     97.58 to 227.46
   ``axi_*``                       west              met3   180    260.10 to 909.50
   ``clk_core``, ``rst_core_n``    west              met3   2      942.14 to 990.42
   ``clk_fabric``,                 west              met3   2      1,039.38 to 1,087.66
   ``rst_fabric_n``
   ``ahb_*``                       west              met3   86     1,103.98 to 1,558.90
   ``pix_*``                       south             met2   124    194.81 to 1,429.91
   ``sync_frame``                  notch, facing     met3   1      1,672.46
                                   west
   ``sync_line``                   notch, facing     met2   1      1,673.25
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
grid (specification, section 11.4), listed below for R10.

.. table:: Supply pins

   ==========  ======  ======  =============  ==============  ==========================
   Net         Use     Width   Pitch per net  First strap     Straps
   ==========  ======  ======  =============  ==============  ==========================
   ``vccd1``   POWER   1.6 um  27.2 um        y = 38.08 um    59 from x = 10.12 to
                                                              3,239.32 um, 59 from
                                                              x = 10.12 to 1,624.72 um
   ``vssd1``   GROUND  1.6 um  27.2 um        y = 24.48 um    59 from x = 10.12 to
                                                              3,239.32 um, 60 from
                                                              x = 10.12 to 1,624.72 um
   ==========  ======  ======  =============  ==============  ==========================

The straps of the two nets alternate every 13.6 um. The 59 long straps of
each net cross the south half of the block, and the short ones the west leg
above the notch, ending at the notch's west-facing edge. The kit has no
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
section 2.1). The table gives the mean clock arrival over the registers
of the block as delivered, as the ECO's whole sign-off read it in
functional mode with the released kit and the block's constraints, where
each clock port is driven by a ``sky130_fd_sc_hd__buf_4``; port budgets
count from these means (section 5). The chip's tree must allow for these
arrivals. Release 1.0 read 5.160, 2.771 and 1.799 ns for ``clk_core`` at
its port registers.

.. table:: Mean clock arrival over the registers after the ECO (ns)

   ================  ======  =============  ==========  ==========  ==========
   Port              Period  Uncertainty    At ss       At tt       At ff
                             (setup, hold)
   ================  ======  =============  ==========  ==========  ==========
   ``clk_core``      9.52    0.286, 0.05    3.643       1.978       1.306
                     ns      ns
   ``clk_fabric``    20 ns   0.6, 0.05 ns   3.553       1.924       1.266
   ================  ======  =============  ==========  ==========  ==========

The ``clk_fabric`` tree is delayed at its root to the mean arrival of
``clk_core`` (specification, section 11.5), so that one tester clock can
drive both ports in scan shift. Under the installed kit the whole sign-off
of the patched R14l read the mean ``clk_core`` arrival at ss at 3.448 ns. Around the
mean, the ``clk_core`` registers of the west leg, which capture its SRAMs'
read data, are clocked about 0.6 ns early by design (clk_core tree record,
section 6), and the ECO put a ``clkbuf_4`` in front of the clock pins of
176 registers on crossbar, projection, tag and interpolator paths (81
buffers), which delays their clock by about 0.2 ns at ss; none of these
is a port register in functional mode. The hand-off timing models carry
the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, from 2.59 ns at ss, 1.42 ns at tt and
0.92 ns at ff at their smallest input slew (``clk_core``, rising, the
smaller arc; release 1.0: 4.38, 2.36 and 1.54 ns).

4.2 Resets
----------

``rst_core_n`` is the AXI ARESETn and ``rst_fabric_n`` the AHB-Lite HRESETn.
Each is asserted asynchronously and must be released synchronously to its
own clock, with the port budget of its interface (section 5). Each reset
must be held for at least 4 cycles of the slower clock (80 ns, 9 cycles of
``clk_core``, at the block's periods) with both clocks running
(specification, section 2.3). A reset of one domain alone is allowed, and
what the other domain then does is given in the specification, section 2.3.

5 Port budgets
==============

The port budgets are the block's constraints, written out in the hand-off
constraints of each mode. Every input and output delay counts from the
clock's arrival at a reference register of the block, the register nearest
the mean arrival of its tree. The table names the reference registers that
the ECO's whole sign-off chose at the slow and the fast corner.

.. table:: Reference registers in the ECO's sign-off

   ==============  =============================================  ===============================================
   Clock           ss_100C_1v60                                   ff_n40C_1v95
   ==============  =============================================  ===============================================
   ``clk_core``    ``u_tags.tag_age[9]$_DFFE_PP1P_``              ``u_tags.tag_age[32]$_DFFE_PP0P_``
   ``clk_fabric``  ``u_ahb.read_data[6]$_DFFE_PN0P_``             ``u_cdc.held_addr[9]$_DFFE_PP_``
   ``clk_shift``   ``u_tags.tag_valid[369]$_DFF_PP0_``            ``u_lane[1].u_step.u_axis[1].line_acc[23]$_DFFE_PP_``
   ==============  =============================================  ===============================================

The chip's side of each path therefore has the given delay after the clock
edge as it arrives inside the block, which is the port clock plus the
arrival at the reference register, close to the mean of section 4.1. The
block's own port-skew check found every port register of the ECO'd block
within the limit of its interface in both modes at both corners under the
released kit, the closest to its limit at 0.570 ns of 0.800 ns (the reset interface in
shift, ss) and the AXI registers in functional mode at 0.114 ns of 0.300 ns. The table gives the functional-mode
budgets.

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

No port path crosses between the clocks, so the chip sees each port group
on its own clock only and must treat ``clk_core`` and ``clk_fabric`` as
asynchronous. Inside the block the register bridge crosses between them
(interface specification, section 3), as the table lists. Each crossing
path is held to one core period (9.52 ns, without clock latency) and has no
hold check, since the clocks have no fixed phase.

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

Scan chain 7 enters and leaves the ``clk_fabric`` flops after flops that
are not the first stage of a synchronizer, so every first stage drives its
second stage alone. The whole sign-off of the patched R14l passed its
crossing check on all five items.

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
tester holds both resets released while it shifts. The scan pins stand
together near the southwest corner, and each chain runs as a loop from its
pins through one wedge of the L and back (specification, section 2.2). The
chains of R14l, as the layout stitched them, are those of R10 and are
listed below.

.. table:: Scan chains of R14l

   =========  =====================================================  =======
   Chain      Cells in shift order                                   Length
   =========  =====================================================  =======
   0 to 3     1,358 ``clk_core`` flops each                          1,358
   4 to 6     1,357 ``clk_core`` flops each                          1,357
   7          831 ``clk_core`` flops, the lockup latch               1,357
              ``scan_lockup_7_0``, 99 ``clk_fabric`` flops, the
              lockup latch ``scan_lockup_7_1``, then 427
              ``clk_core`` flops
   =========  =====================================================  =======

Every chain starts and ends on a ``clk_core`` flop, the clock that times
``scan_in`` and ``scan_out``. A lockup latch passes data while its clock is
low and adds no shift cycle. The scan chain list gives each chain cell by
cell in shift order, and ``make check-views`` finds every one of its cells
in the hand-off netlist. The block's own shift simulation on the ECO'd
netlist passed: every ``scan_out`` gave back a 128-bit pattern after
exactly its chain's length, and so did the same simulation on the
patched R14l.

8 Power and IR drop
===================

The whole sign-off of the ECO puts the block as delivered at 286.1 mW in
its IR analysis under the released kit (280.4 mW for the patched R14l
under the installed kit, as for release 1.1; release 1.0: 295.0 and
289.4 mW), about 159 mA on each rail
at 1.8 V. Of that, 168 mW are the standard cells at the activity of the
testbench's workload run, and 118 mW the twelve SRAMs, each taken at the
5.8 mW of its typical-only view plus the 4 mW a macro that the block's
sign-off limits set. Its static IR drop was 0.88 mV, 0.049% of the supply,
on each rail. That analysis feeds
the block over the whole of every met5 pin shape from an ideal supply, so
it shows the block's own grid below met5 and no resistance along the
straps.

The chip's grid reaches the straps only at their ends (section 3.2), so the
drop along the straps comes on top. It is estimated here for a current that
is spread evenly over the L (20.3 mA per mm2) and collected by each strap
from its 27.2 um band. A long strap of one rail then carries 1.78 mA over
3,229 um of met5 at 0.0285 ohm per square (57.5 ohm), and fed at both ends
it drops I R / 8, 12.8 mV or 0.71% of 1.8 V. A short strap of the west leg
drops a quarter of that. Fed at one end only, a long strap would drop 2.9%.
This estimate was not checked by an analysis, and it rests on release
1.0's 289 mW; the power of release 1.1 is within 3% of it.

The block's sign-off limits hold static IR drop to 3% of the supply on each
rail, and in the chip that budget is shared, since the drops of the levels
add. The block takes 1% of it on each rail: the 0.71% along the straps, the
0.05% of its own grid, and the rest as margin for uneven current. The chip's
grid must therefore hold every strap end to within 2% of the supply.

9 Timing views and estimates
============================

The whole sign-off of the patched R14l passed setup and hold in both
modes at every corner with the installed kit, and the whole sign-off of
the ECO did so with the released kit. The table gives the worst slack of
both runs in functional mode. Each figure is release 1.1's to the digits
given (the largest change is 0.1 ps).

.. table:: Worst slack in functional mode (ns)

   ==============  ==============  ==============  ==============  ==============
   Corner          Setup, F1       Setup, ECO      Hold, F1        Hold, ECO
                   installed kit   released kit    installed kit   released kit
   ==============  ==============  ==============  ==============  ==============
   ss_100C_1v60    +0.114          +0.009          +0.442          +0.433
   tt_025C_1v80    +2.301          +2.238          +0.214          +0.190
   ff_n40C_1v95    +3.083          +3.026          +0.106          +0.090
   ==============  ==============  ==============  ==============  ==============

In scan shift the setup slack is +16.271 ns or more on the patched R14l
and +16.231 ns or more after the ECO.

The views of the block as delivered are written last in ``make signoff``,
from the ECO'd layout with the released kit, each timing model in a session
that holds its corner alone. Each session reads the worst slack of its own
corner with its own parasitics and the hand-off constraints, as the table
shows. Setup at ss reads 8 ps less than in release 1.1's session
(+0.089 ns), and the models' values differ from release 1.1's by at most
8.4 ps at ss, 3.7 ps at tt and 2.6 ps at ff, with the same pins, arcs and
tables. The ECO of the patched block routed 218 nets otherwise than
release 1.1's ECO (section 1.1), and the port paths read these few
picoseconds more or less.

.. table:: Worst slack in the timing-model sessions (ns)

   ==============  ========  ========
   Corner          Setup     Hold
   ==============  ========  ========
   ss_100C_1v60    +0.081    +0.455
   tt_025C_1v80    +2.338    +0.206
   ff_n40C_1v95    +3.115    +0.094
   ==============  ========  ========

The SRAMs have typical Liberty views only, which the block uses at every
corner with a 10% derate on their arcs. Every figure that rests on them is
an estimate: the timing of paths into and out of the macros, the models'
internal checks at ss and ff, the power and the IR drop. No port path
passes through a macro, so the port arcs of the models do not rest on the
SRAM views.

The timing model writer leaves out path exceptions given with ``-through``
or ``-to`` and warns that the model may then be too tight. The block's
exceptions all lie between its two clocks, and since scan chain 7 ends on
a ``clk_core`` flop (section 7), no port path is among them. No port arc
that the chip uses depends on them.

10 Kit release
==============

R14l and its patch are closed on the installed sky130A kit, as the table
shows.

.. table:: Installed kit

   ==========================  ==========================================
   Part                        Release
   ==========================  ==========================================
   sky130A build               open_pdks 1.0.493 (3e0e31dc)
   ``sky130_fd_sc_hd``         2a8fc299
   ``sky130_sram_macros``      7b40220e, typical Liberty only
   Extraction rules            ``rules.openrcx.sky130A.{min,nom,max}.calibre``
   Technology and cell LEF     the flow's sky130hd platform
   ==========================  ==========================================

The block as delivered is closed on the released kit. ``make kit-release``
makes it at build time from the installed kit above. It bans every
``dlygate`` and ``dlymetal`` delay cell and every drive-12 and drive-16 cell
(18 cells), and raises met1 to met3 capacitance by 15%, area and coupling
alike, in the technology LEF, the layer RC and the three sets of extraction
rules (Kit-release ECO of the olearia_warp layout, section 1). The ECO
repairs the patched R14l under that kit, and its views are written with ``VIEWS_KIT`` at
the released kit, which then supplies the cells, the layer RC and the
extraction rules. The chip must time and extract the block with the
released kit, or with views written again from a layout closed on another
release. Outline, pins and pin order stay as they are in R10 and R14l, and ``make
check-pin-order`` holds the ECO's DEF to the same list.

The ECO of the patched R14l added 88 cells (81 of them the clock buffers
of the late captures, in front of 176 registers), resized 25 and moved 5
of the 192,509 frozen instances, and removed none, as release 1.1's ECO
did (release 1.0: 131, 9 and 3 of 187,745). Its sign-off read 0.0037% of the instances moved or removed,
against the 10% that the ECO may move. The block's own checks on the
ECO'd layout found no banned cell in its netlist, GDS or DEF, proved its
netlist equal to the RTL of release 1.2 with ``scan_en`` held low, and
read its hold buffers at 1.01% of the cell area.

11 Known limits
===============

A source wider than 384 pixels does not keep two tile rows in the cache, so
a 1920-wide source runs at most 2 pixels a cycle, about 210 Mpixel/s or
91 Hz at 1920 x 1200 (specification, section 10). The testbench run
``r4_wide`` in the whole sign-off of the patched R14l measured
200.9 Mpixel/s. That
covers a 60 Hz panel but not 120 Hz.

The sign-off command passed the frozen block and the block as delivered
(SIGNOFF PASS for both), and the block's own checks passed. Two targets of
the function are missed by the design: the 120 Hz rate of a 1920-wide
source, given above, and the hit latency of 14 cycles on maps whose groups
split (specification, section 4.3). The table gives the one open item of
the layout, a target that the command does not judge.

.. table:: Open items

   ==========================  ==============================================  ======================
   Item                        Figure                                          Run
   ==========================  ==============================================  ======================
   Global-routing overflow     11 tracks at the first global route and 15      R14l
                               in memory when detailed routing starts (R10:
                               5 and 8); no detailed-routing violation and a
                               clean DRC
   ==========================  ==============================================  ======================
