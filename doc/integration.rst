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

This is release 1.3, built by commit 7fd400b. Its RTL is synthesized and
laid out anew as run R15 by the layout scripts of R14l, the layout of
releases 1.1 and 1.2, unchanged. R15 therefore has R10's outline, macro
places, pins and pin order, and a ``clk_core`` tree that the layout
scripts design from the floorplan (specification, sections 11.5 and 12;
clk_core tree record, sections 2 and 6). The block goes to the chip as
R15 after the kit-release ECO (E20), closed on the released kit (section
10). ``make signoff`` at that commit builds all of it from a clean
checkout: the synthesis and layout R15, the whole sign-off of R15 and the
block's own checks on it, the kit release, the ECO, the ECO's whole
sign-off and own checks, and last the hand-off views of the ECO'd layout.
The functional patch of release 1.2 (F1) is no longer part of the build.
Release 1.2 was built by commit 2a0aec3, release 1.1 by commit 833f769 and
release 1.0 by commit 987eec0.

Every figure below comes from the ``make signoff`` run of commit 7fd400b.
Figures of R15 under the installed kit come from its whole sign-off, and
figures of the block as delivered from the whole sign-off of the ECO under
the released kit and the block's own checks on it. Both whole sign-offs
gave SIGNOFF OPEN: every check passed but one goal, the hit latency of 18
cycles against 14, which stands in ``signoff/pending`` (section 11). The
ECO keeps the outline, pins and their order and macros of R15, which are
R10's, and
its frozen check passed on every item, so the layout figures of R15 hold
for the block as delivered.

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

1.1 Changes in release 1.3
--------------------------

Release 1.3 changes one rule of the function. A frame that waits to start
while ``CTRL.COMMIT`` is set is checked for underflow against the panel
height of the pending register set, which it will start with (interface
specification, section 4.4). Release 1.2 checked it against the active
set's height, which is the previous frame's (design review, finding U3).
Chip software sees the change in ``STATUS.UNDERFLOW`` and
``UNDERFLOW_COUNT`` only where sync_lines arrive for a frame that waits
to start with a committed set of another panel height. Every such
sync_line up to the panel height underflows, so where the pending height
is the larger more of them count as underflows than under release 1.2,
and where it is the smaller fewer.

A prefetch for another tile row of the same tile column is now held until
the lanes leave the old tile, where release 1.2 dropped it (specification,
section 5.5; finding U8). This changes when tiles are read, not the
pixels, and raises the lowest rate of the four-lane keystone test frames
(``keystone_h80``). Builds with fewer than four lanes now end each line
after PW / ``LANES`` groups and drive the unused bits of ``pix_data`` low
(finding U7), which leaves the four-lane block as it was. The kit-release
ECO now repairs setup up to +0.05 ns, before routing and in two rounds on
routed wires, delays the capture of registers whose setup it reads within
+0.10 ns, and splits a clock leaf that it reads over its slew target at tt
where the leaf's sinks lie far apart (Kit-release ECO of the olearia_warp
layout, sections 9 and 10).

The pending height's select needs new cells, so the block is laid out
anew. Outline, macros and their places, pins, pin shapes and pin order are
R10's, as in release 1.2, and the chip's floorplan stays as it is.
Placement, clock tree, scan chains and routing are new, so every view must
be taken again from release 1.3 and the chip's timing run again with the
new models and constraints, whose reference registers have changed
(section 5). The table compares the figures of the two releases that the
chip depends on.

.. table:: Release 1.3 against release 1.2

   =======================================  ==========================  ==========================
   Figure                                   Release 1.2                 Release 1.3
   =======================================  ==========================  ==========================
   Layout, kit-release ECO                  R14l patched by F1, E18     R15, E20
   Cells at the floorplan, utilization      94,530, 55.03%              94,730, 55.10%
   Instances of the frozen layout           192,509                     192,760
   ``clk_core`` tree cells                  1,026                       1,019
   Scan chain 7 (``clk_core``,              831, 99, 427                787, 99, 471
   ``clk_fabric``, ``clk_core`` flops)
   Setup at ss, frozen layout, ECO          +0.114, +0.009 ns           +0.106, +0.059 ns
   Hold at ff, frozen layout, ECO           +0.106, +0.090 ns           +0.092, +0.085 ns
   Mean ``clk_core`` arrival at ss after    3.643 ns                    3.612 ns
   the ECO
   Power, frozen layout, ECO                280.4, 286.1 mW             283.4, 289.7 mW
   Instances added, resized and moved by    88, 25, 5                   121, 879, 247
   the ECO
   Hold buffers after the ECO               1.01% of cell area          0.95% of cell area
   Lowest sustained rate of the keystone    88.35% (``keystone_h80``)   89.52% (``keystone_h80``)
   test frames
   Hit latency of the workload run          13 cycles                   18 cycles
   Sign-off verdict, frozen layout          SIGNOFF PASS                SIGNOFF OPEN
   Sign-off verdict, ECO                    SIGNOFF PASS                SIGNOFF OPEN
   =======================================  ==========================  ==========================

The power of both releases is taken at the activity of the testbench's
workload run, which in release 1.3 also runs ``keystone_hv80``. That case
joined the workload run in release 1.3 and sets its hit latency, while
the three keystone test frames read 11 to 13 cycles in both releases
(section 11).

2 Outline
=========

The block is an L, its bounding box without the northeast quarter, which
holds the panel timing controller. The figures of R10, which R15 keeps,
are given below.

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

The floorplan takes this outline as fixed figures, at 55.10% utilization
with the synthesized netlist of release 1.3 (94,730 cells, 871,682 um2
of cells). The box is 10.12 um narrower and 10.88 um lower than the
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
from the southwest corner of the box, in R10, which R15 keeps.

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
grid (specification, section 11.4), listed below for R10, which R15
keeps.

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
each clock port is driven by a ``sky130_fd_sc_hd__buf_4``. Port budgets
count from these means (section 5), and the chip's tree must allow for
these arrivals.

.. table:: Mean clock arrival over the registers after the ECO (ns)

   ================  ======  =============  ==========  ==========  ==========
   Port              Period  Uncertainty    At ss       At tt       At ff
                             (setup, hold)
   ================  ======  =============  ==========  ==========  ==========
   ``clk_core``      9.52    0.286, 0.05    3.612       1.970       1.303
                     ns      ns
   ``clk_fabric``    20 ns   0.6, 0.05 ns   3.362       1.817       1.196
   ================  ======  =============  ==========  ==========  ==========

The ``clk_fabric`` tree is delayed at its root to the mean arrival of
``clk_core`` (specification, section 11.5), so that one tester clock can
drive both ports in scan shift. Under the installed kit the whole sign-off
of R15 read the mean ``clk_core`` arrival at ss at 3.423 ns. The
``clk_core`` tree of R15 holds 1,019 cells on 196,969 um of wire, with at
most ten levels to a register and eleven to an SRAM clock pin. Around the
mean, the registers of the west leg, which capture its SRAMs' read data,
are clocked early by design (clk_core tree record, section 6). The clock
report of R15, which gives late arrivals at ss with the 5% derate, has
the leg's 283 sinks from 2.830 ns at a mean of 3.093 ns, against 3.490 ns
for the corner. The ECO puts 114 ``clkbuf_4`` in front of the clock pins
of 217 registers, at most four behind each, to give their captures more
time; none of them is a port register or launches or captures a port
path. It also drives ``u_fill.wr_csb_n[3]`` from a leaf cell of its own,
``clock_west_leg_ports_0_split``, beside ``wr_csb_n[2]``, ``[4]`` and
``[5]`` (section 10).
The hand-off timing models carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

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

   ==============  ====================================================  ====================================================
   Clock           ss_100C_1v60                                          ff_n40C_1v95
   ==============  ====================================================  ====================================================
   ``clk_core``    ``u_tags.skid_fy[12]$_DFFE_PP_``                      ``u_bank[10].u_port.pixel[2]$_DFFE_PP_``
   ``clk_fabric``  ``u_cdc.held_wdata[0]$_DFFE_PP_``                     ``u_ahb.read_data[26]$_DFFE_PN0P_``
   ``clk_shift``   ``u_lane[3].u_recip.recip[5]$_DFFE_PP_``              ``u_fill.spare_line[8]$_DFFE_PP_``
   ==============  ====================================================  ====================================================

The chip's side of each path therefore has the given delay after the clock
edge as it arrives inside the block, which is the port clock plus the
arrival at the reference register, close to the mean of section 4.1.
The block's own port-skew check found every port register of the ECO'd
block within the limit of its interface in both modes at both corners
under the released kit, the closest to its limit at 0.548 ns of 0.800 ns
(the reset interface in shift, ss) and the AXI registers in functional
mode at 0.145 ns of 0.300 ns. The table gives the
functional-mode budgets.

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
are not the first stage of a synchronizer, and no chain ends on a first
stage. The whole sign-offs of R15 and of the ECO passed
their crossing checks on all five items.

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
chains of R15, as the layout stitched them, are listed below.

.. table:: Scan chains of R15

   =========  =====================================================  =======
   Chain      Cells in shift order                                   Length
   =========  =====================================================  =======
   0 to 4     1,358 ``clk_core`` flops each                          1,358
   5 and 6    1,357 ``clk_core`` flops each                          1,357
   7          787 ``clk_core`` flops, the lockup latch               1,357
              ``scan_lockup_7_0``, 99 ``clk_fabric`` flops, the
              lockup latch ``scan_lockup_7_1``, then 471
              ``clk_core`` flops
   =========  =====================================================  =======

Every chain starts and ends on a ``clk_core`` flop, the clock that times
``scan_in`` and ``scan_out``. A lockup latch passes data while its clock is
low and adds no shift cycle. The scan chain list gives each chain cell by
cell in shift order, and ``make check-views`` finds every one of its cells
in the hand-off netlist. The block's own shift simulation passed on the
ECO'd netlist and on R15: every ``scan_out`` gave back a 128-bit pattern
after exactly its chain's length.

8 Power and IR drop
===================

The whole sign-off of the ECO puts the block as delivered at 289.7 mW in
its IR analysis under the released kit (283.4 mW for R15 under the
installed kit), about 161 mA on each rail at 1.8 V. Of that, 172 mW are
the standard cells at the activity of the testbench's workload run, and
118 mW the twelve SRAMs, each taken at the 5.8 mW of its typical-only view
plus the 4 mW a macro that the block's sign-off limits set. The
``clk_core`` network of R15 draws 25.96 mW at tt at that activity (clock
power report): 9.11 mW in the tree's cells, 10.03 mW in its wires and
6.84 mW at the clock pins of the registers, SRAMs and clock gates. The
static IR drop was 0.88 mV, 0.049% of the supply, on each rail. That
analysis feeds the block over the whole of every met5 pin shape from an
ideal supply, so it shows the block's own grid below met5 and no
resistance along the straps.

The chip's grid reaches the straps only at their ends (section 3.2), so the
drop along the straps comes on top. It is estimated here for a current that
is spread evenly over the L (20.3 mA per mm2) and collected by each strap
from its 27.2 um band. A long strap of one rail then carries 1.78 mA over
3,229 um of met5 at 0.0285 ohm per square (57.5 ohm), and fed at both ends
it drops I R / 8, 12.8 mV or 0.71% of 1.8 V. A short strap of the west leg
drops a quarter of that. Fed at one end only, a long strap would drop
2.8%. This estimate rests on the ECO's power above and was not checked by
an analysis.

The block's sign-off limits hold static IR drop to 3% of the supply on each
rail, and in the chip that budget is shared, since the drops of the levels
add. The block takes 1% of it on each rail: the 0.71% along the straps, the
0.05% of its own grid, and the rest as margin for uneven current. The chip's
grid must therefore hold every strap end to within 2% of the supply.

9 Timing views and estimates
============================

The whole sign-off of R15 passed setup and hold in both modes at every
corner with the installed kit, and the whole sign-off of the ECO did so
with the released kit. The table gives the worst slack of both runs in
functional mode.

.. table:: Worst slack in functional mode (ns)

   ==============  ==============  ==============  ==============  ==============
   Corner          Setup, R15      Setup, ECO      Hold, R15       Hold, ECO
                   installed kit   released kit    installed kit   released kit
   ==============  ==============  ==============  ==============  ==============
   ss_100C_1v60    +0.106          +0.059          +0.410          +0.388
   tt_025C_1v80    +2.172          +2.080          +0.192          +0.189
   ff_n40C_1v95    +3.098          +3.040          +0.092          +0.085
   ==============  ==============  ==============  ==============  ==============

In scan shift the setup slack is +15.983 ns or more on R15 and
+15.861 ns or more after the ECO.

The views of the block as delivered are written last in ``make signoff``,
from the ECO'd layout with the released kit, each timing model in a session
that holds its corner alone, with its own parasitics and the hand-off
constraints.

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

R15 is closed on the installed sky130A kit, as the table shows.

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
repairs R15 under that kit, and its views are written with ``VIEWS_KIT``
at the released kit, which then supplies the cells, the layer RC and the
extraction rules. The chip must time and extract the block with the
released kit, or with views written again from a layout closed on another
release. Outline, pins and pin order stay as they are in R10 and R15, and
``make check-pin-order`` holds the ECO's DEF to the same list.

The ECO of R15 added 121 cells (114 clock buffers of late captures, one
``clkinv_8`` of a split clock leaf, two diodes, one hold buffer and
three slew buffers), resized 879 and moved 247 of the 192,760 frozen
instances, and removed none. The split leaf is the west port branch's:
its three write strobes stand 500 um apart, and under the released kit
their clock pins read 155.71 ps at tt, against the limit of 150 ps,
when the leaf is left whole (E19, in the ``make signoff`` run of commit
0c673fd). After the ECO the worst clock pin reads 138.31 ps. Its sign-off read 0.18% of the instances moved or removed,
against the 10% that the ECO may move, and its frozen check passed on
all five items. The block's own checks on the ECO'd layout read its hold
buffers at 0.95% of the cell area (2,288 buffers, 10,870 um2).

11 Known limits
===============

A source wider than 384 pixels does not keep two tile rows in the cache, so
a 1920-wide source runs at most 2 pixels a cycle, about 210 Mpixel/s or
91 Hz at 1920 x 1200 (specification, section 10). The testbench run
``r4_wide`` in the whole sign-off of R15 measured 200.9 Mpixel/s. That
covers a 60 Hz panel but not 120 Hz.

A group whose tiles are resident leaves 11 cycles after it is stepped,
plus one cycle for each split cycle of its own and of the six groups
ahead of it, and plus any cycles that it waits for ``pix_ready``
(specification, section 4.3). Groups split on every map with a source
step above about 1.33 pixel, and on such maps the bound of 14 cycles is
missed. The workload run in the whole sign-off of R15 measured 18 cycles
on a keystone corrected by 80% on both axes (``keystone_hv80``, source
step 1.55) with every tile resident, and 11 to 13 cycles on the three
keystone test frames.

Two targets of the function are missed by the design: the 120 Hz rate of
a 1920-wide source and the hit latency of 14 cycles on maps whose groups
split, both given above. The whole sign-offs of R15 and of the ECO gave
SIGNOFF OPEN, each with one item failing, the goal
``bench_hit_latency_cycles`` (18 against at most 14), which
``signoff/pending`` lists, so the block as delivered is not signed off.
The block's own checks on R15 and on the ECO passed, and ``make
check-listed-misses`` found the 14-cycle checks of ``keystone_hv80`` and
``split2`` failing as listed. The table gives the open item of the
layout.

.. table:: Open items of the layout

   ==========================  ==============================================  ======================
   Item                        Figure                                          Run
   ==========================  ==============================================  ======================
   Global-routing overflow     11 tracks at the first global route and 15      R15
                               in memory when detailed routing starts, a
                               target that the sign-off command does not
                               judge; no detailed-routing violation and a
                               clean DRC
   ==========================  ==============================================  ======================
