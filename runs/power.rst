.. ---------------------------------------------------------------------------
.. power.rst  Power study of release 1.2
.. ---------------------------------------------------------------------------

=============================
Power study of release 1.2
=============================

1 The block and its figures
===========================

Release 1.2 is layout R14l with the functional patch F1, signed off at
280.4 mW at tt_025C_1v80 on the bench's workload case (sign-off record,
section 3). This study splits that figure by unit and by kind of power,
measures how often each register group takes a new value, and sizes the
changes that a power-recovery release could make without changing the
function, the clock, the outline, the macros or the pins. Nothing of the
study is built into the design.

Every figure below comes from the release's clean-checkout build, whose
sign-off run is the one of the sign-off record, section 4: the patched
layout (``build/patch``) and that run (``build/signoff/olearia_warp``).
The study reads them and writes only under ``build/power``. Sign-off's
power log names the corner that it read, and the study reads the same one:
the kit's ``tt_025C_1v80`` cells, the SRAM's typical view, sign-off's
extraction at that corner (``parasitics/tt_025C_1v80.spef``), the released
DEF, and the activity of sign-off's gate-level run of the workload
(``activity/activity.tcl``, 54,161 core cycles, every one of 460,716
connected pins annotated). The power engine is OpenROAD's, as in sign-off,
so the sums compare like with like. As sign-off's power run does, it
defines no clock. Every pin keeps its recorded rate, so the 15 gated
clocks are not taken at the full clock rate.

The study's own steps are these.

.. table:: Steps of the study

   ======================  ==================================================
   Target                  What it makes
   ======================  ==================================================
   ``make power-split``    power of every instance (``power/split.tcl``),
                           split by unit and kind (``power/report.py``)
   ``make power-trace``    the workload run under a trace top
                           (``power/trace.sv``) and the count of changes
                           per register group (``power/count.py``)
   ``make power-timing``   clock arrivals and enable slack at ss
                           (``power/gate_timing.tcl``)
   ``make power-idle``     spans without a frame, simulated on the routed
                           netlist (``power/gate_trace.sv``) and mapped
                           from the RTL trace (``power/map.py``), and
                           their power
   ``make power-study``    all of the above and the candidates
                           (``power/candidates.py``)
   ``make power-test``     the count on made-up traces, and the sum check
                           seen to fail on a total 5% off sign-off's
   ======================  ==================================================

The targets read the release through ``POWER_LAYOUT_DIR`` and
``POWER_SIGNOFF_DIR``, which default to ``build/pnr`` and
``build/signoff/olearia_warp`` as ``make signoff`` leaves them. The runs here
were made at commit 7a990d4, whose ``make signoff`` left release 1.2's patched
layout in ``build/patch`` and whose variable was ``POWER_PATCH_DIR``. They
pointed it at the release build::

   make power-study POWER_PATCH_DIR=/var/cache/olearia-rel15/patch \
       POWER_SIGNOFF_DIR=/var/cache/olearia-rel15/signoff/olearia_warp

2 Power by kind
===============

The power of each instance is its internal, switching and leakage power.
Switching power belongs to the instance that drives the net. The kinds are
formed as follows. SRAM is each macro's Liberty power with its clock pins,
plus the 4.0 mW that the sign-off limits add to every macro. Clock tree is
the internal power of the tree's buffers and inverters and the switching of
their nets, less the clock pins at the ends. Register clock pins are the
switching of every register's clock-pin capacitance and the register's
internal power when only its clock moves, taken from a second pass with
every other pin of the registers held still at its duty. Other sequential
is the rest of the registers' power. Logic is every other cell.

The table gives the split of the workload's power (``make power-split``,
``build/power/reports/workload/summary.txt``).

.. table:: Power by kind, workload at tt

   ==========================================  =========  ======
   Kind                                        mW         Share
   ==========================================  =========  ======
   SRAM, Liberty view of the 12 macros           69.68    24.9%
   SRAM, figure added by the limits (12 x 4)     48.00    17.1%
   Clock tree, cells and wires                   18.85     6.7%
   Clock gates (15)                               0.04     0.0%
   Register clock pins, internal                 49.39    17.6%
   Register clock pins, pin capacitance           6.74     2.4%
   Other sequential                               7.05     2.5%
   Logic                                         79.93    28.6%
   Leakage (almost all in the macros)             0.21     0.1%
   Total                                        279.90    100%
   ==========================================  =========  ======

The parts add up to 279.90 mW against sign-off's 280.39 mW, 0.49 mW
(0.18%) less. The difference lies in the SRAM view. Sign-off's power run
reads its own copy of the typical view, in which the ``dout`` arcs are
combinational, whereas the kit's view (read here) times them from the
falling clock edge. The switching of the 384 ``dout`` nets (0.17 mW) and
the internal power of the capture registers that they drive (0.32 mW)
differ. The same run with sign-off's copy of the view
(``POWER_SRAM_LIB=.../power/macro0.lib``) came to 280.389 mW, equal to
sign-off's figure to the last digit given. The sum check of
``report.py`` fails when the parts differ from sign-off's total by more
than 1%, and ``make power-test`` sees it fail on a total 5% off.

Three points stand out. The SRAMs take 42% of the figure, and 48 mW of it
is the limits' IR-analysis figure, which sign-off adds on top of the
Liberty view's own 69.7 mW. The clock reaching the registers costs more
than the tree itself, since every one of the 10,860 registers is clocked in
every cycle except the 812 behind the register file's gates. Together the
tree, the gates and the register clock pins come to 75.0 mW, 27% of the
block.

3 Power by unit
===============

Cells that synthesis named carry their unit in the name. About 67,000
cells that the layout added or remapped (``remap``, ``rebuffer``, hold and
slew buffers) do not. Each of these takes the unit most common among the
drivers of its inputs, else among the loads of its outputs, repeated until
nothing changes, and 5 cells were left in no unit. These cells carry
56.0 of the 79.9 mW of logic, so the unit split of logic rests on that
attribution. The tree's buffers and inverters form a unit of their own.

The table gives the split by unit (``build/power/reports/workload/units.tsv``).

.. table:: Power by unit and kind, workload at tt (mW)

   ===============  ======  =====  ========  ==========  =====  ======
   Unit             SRAM    Tree   Register  Other       Logic  Total
                                   clock     sequential
   ===============  ======  =====  ========  ==========  =====  ======
   u_bank (12)      117.68  \-     2.15      0.44        7.73   128.21
   clock tree       \-      18.85  \-        \-          \-      18.85
   u_tags           \-      \-     13.53     0.46        4.43    18.42
   u_out            \-      \-     7.33      1.19        9.00    17.52
   u_fill           \-      \-     4.09      0.70        10.76   15.55
   u_lane (4)       \-      \-     19.16     2.64        27.01   48.82
   u_blend (4)      \-      \-     2.00      0.96        19.15   22.09
   u_prefetch       \-      \-     3.90      0.26        0.88     5.05
   u_xbar           \-      \-     0.81      0.29        0.73     1.83
   u_seq            \-      \-     1.24      0.08        0.19     1.51
   u_regs           \-      \-     1.22      0.01        0.05     1.32
   u_cdc, u_ahb,    \-      \-     0.72      0.00        0.01     0.72
   resets
   ===============  ======  =====  ========  ==========  =====  ======

The ``u_regs`` total includes its 15 gates (0.04 mW). Leakage (0.21 mW,
nearly all in the macros) is in the ``u_bank`` total. The four lanes lie
between 12.05 and 12.37 mW each.

4 SRAM banks
============

The typical view of the macro gives one energy for every clock edge at
each port, 13.8 pJ, whatever the select. Each bank therefore draws the same
5.80 mW at any activity, and the limits add 4.0 mW, so each bank comes to
9.82 mW. The view is typical-only, so every SRAM figure here is an
estimate.

The trace (section 5) counts, for each bank, the cycles in which the read
port is selected (``rd_csb_n`` low) against those in which a lane of the
issued group takes that bank's word at the crossbar, and the cycles in
which the fill unit selects the write port (``wr_csb_n`` low). The table
gives the counts over the 54,160 traced cycles
(``build/power/trace/banks.tsv``).

.. table:: SRAM port selects and uses, workload

   ====  ==========  ==========  ==========  ===========  ========
   Bank  Read        Read used   Write       Liberty mW   Total mW
         selected    by a lane   selected
   ====  ==========  ==========  ==========  ===========  ========
   0     36,358      36,358      16,200      5.80         9.82
   1     37,028      37,028      16,200      5.80         9.82
   2     35,178      35,178      15,900      5.80         9.82
   3     35,744      35,744      15,900      5.80         9.82
   4     35,082      35,082      15,900      5.80         9.82
   5     37,060      37,060      15,900      5.80         9.82
   6     36,552      36,552      16,200      5.80         9.82
   7     37,218      37,218      16,200      5.80         9.82
   8     35,365      35,365      15,900      5.80         9.82
   9     35,928      35,928      15,900      5.80         9.82
   10    35,266      35,266      15,900      5.80         9.82
   11    37,257      37,257      15,900      5.80         9.82
   ====  ==========  ==========  ==========  ===========  ========

Every selected read is used. The tag stage already selects only the banks
that a lane of the issuing part reads (``bank_read`` in ``warp_tags``), so
narrower read selects would save nothing. Each write select is one of the
fill unit's beats, which writes four pixels to four banks of one row
parity. Read ports are idle in 31 to 35% of cycles and write ports in 70
to 71%, but in this view an idle port costs as much as a busy one.

5 Register activity
===================

``make power-trace`` runs the bench's workload case (``+test=workload``)
under ``power/trace.sv``, a top of its own that instantiates the testbench
and writes the trace, so the testbench writes no file. ``power/monitor.py``
lists the register groups from the routed netlist, whose registers keep
their RTL names: 497 groups (each named reg, vector or array of each module
instance) with 10,860 registers. At every falling edge of ``clk_core`` the
top writes the frame state, the bank selects and the issued group, then each
group that took a new value in that cycle with the number of its bits that
toggled. The run is on the RTL with the kit's cell and SRAM models in the
simulator (``SIM_CHECK``). It printed the same figures as sign-off's bench
run (``FIGURE cycles 53120``, ``FIGURE sustained_pct 88.35``,
``FIGURE hit_latency_cycles 13``, 54,161 core cycles, ``BENCH PASS``).
The count leaves out the first 64 cycles, in which every register starts
unknown, and counts 54,096.

Every group's share stands in ``power_registers.txt`` beside this record,
which ``make power-table`` writes from the trace. The share of registers by
how often their group takes a new value is given below.

.. table:: Registers by share of cycles with a new value

   ===================  =========  ========  =======
   New value in         Registers  Share     Groups
   ===================  =========  ========  =======
   under 1% of cycles   2,349      21.6%     179
   under 10%            3,849      35.4%     268
   under 50%            6,871      63.3%     401
   under 90%            10,313     95.0%     486
   all                  10,860     100%      497
   ===================  =========  ========  =======

The groups with the most register clock power are listed below, with the
lanes' and banks' copies summed. The share is that of cycles in which any
register of the group took a new value.

.. table:: Register groups by clock power, workload

   =========================================  =========  ======  ===========
   Group                                      Registers  New %   Clock mW
   =========================================  =========  ======  ===========
   ``u_out.entry_pixel``                      960        85.9    5.57
   ``u_tags.tag_pending``                     512        55.5    2.99
   ``u_tags.tag_valid``                       512        32.9    2.99
   ``u_lane[k].u_step.u_axis[k].pixel_acc``   480        49.8    2.79
   ``u_lane[k].u_step.u_axis[k].line_acc``    480        0.9     2.79
   ``u_tags.tag_tyh``                         448        3.7     2.60
   ``u_lane[k].u_step.u_axis[k].frame_acc``   480        0.0     2.31
   ``u_bank[k].u_port.pixel``                 360        55.2    2.09
   ``u_blend[k].u_interp.sums``               384        91.8    1.85
   ``u_prefetch.ring``                        240        6.7     1.35
   ``u_fill.burst_table``                     216        30.2    1.25
   ``u_tags.tag_txh``                         192        0.1     1.11
   ``u_fill.write_pixel``                     180        88.7    1.05
   ``u_lane[k].u_recip`` (u side, 4 groups)   528        88.7    3.06
   ``u_lane[k].u_recip`` (v side, 4 groups)   528        30.3    3.06
   =========================================  =========  ======  ===========

A group that changes in half the cycles can still hold most of its bits.
``u_out.entry_pixel`` changes in 86% of cycles, but each of its eight
entries is loaded in about 11% of them. The v side of each lane's
reciprocal loads on every ``advance`` (91% of cycles) but takes a new
value in only 30%, because in two of the three test frames V stays the
same along a line (its pixel accumulator changes in 16,400 cycles, about
one frame's worth). Only a gate whose enable compares the value could save
there.

6 Clock gates of release 1.2
============================

The netlist holds 15 instances of the clock-gate cell
(``sky130_fd_sc_hd__sdlclkp_4``), all behind the ``warp_clock_gate``
wrapper in ``warp_regs``: one per pending register word
(``u_pending[0]`` to ``u_pending[13]``) and ``u_active_gate`` for the
active set. Following the clock nets down from each gate
(``build/power/reports/candidates.txt``) finds 812 registers behind them,
matching the release's 15 and 812.

.. table:: Clock gates of release 1.2

   ================================  =========  ===============================
   Gate                              Registers  Groups
   ================================  =========  ===============================
   ``u_regs.u_active_gate``          406        the 16 ``act_*`` groups
   ``u_regs.u_pending[0]``           28         ``pending_src_base``
   ``u_regs.u_pending[1]``           12         ``pending_src_stride``
   ``u_regs.u_pending[2]``           24         ``pending_src_width``,
                                                ``pending_src_height``
   ``u_regs.u_pending[3]``           24         ``pending_panel_width``,
                                                ``pending_panel_height``
   ``u_regs.u_pending[4]``           30         ``pending_border``
   ``u_regs.u_pending[5]`` to [13]   32 each    ``pending_coef_a`` to ``_i``
   ================================  =========  ===============================

These gates open only on a register write or a frame start, and together
draw 0.04 mW. The other 10,048 registers of the block are clocked in every
cycle.

7 Power with no frame
=====================

The workload has two spans without a frame: cycles 64 to 277 with ENABLE
clear, while the first case is programmed, and cycles 17,514 to 17,834
with ENABLE set and no frame active, between the first and second frames.
Both include bus accesses to the registers. Each span's power was found in
two ways (``make power-idle``).

- Gate-level simulation of the routed netlist. ``power/gate_trace.sv``
  runs the workload case on the released netlist with the kit's cell and
  SRAM models, dumps the span to a VCD from its first cycle and ends after
  its last, and the power run reads that VCD (every one of 461,130 pins
  annotated). The first frame took 17,229 cycles here as in the RTL run,
  and no check failed up to the span's end.
- The RTL trace mapped onto the netlist. ``power/map.py`` sets each
  register's output to its group's toggle rate in the span, the clocks to
  their full rate and the other inputs and SRAM outputs still, and the
  power engine propagates the rest. The whole workload mapped the same way
  (with the workload's own port and SRAM output rates) is the check.

The table gives the results (``build/power/reports/gate_*`` and
``mapped_*``, ``summary.txt``).

.. table:: Block power with no frame, tt (mW)

   ========================  ======  ======  =====  =====  =====  ======  ======
   Span and method           Cycles  SRAM    Tree   Reg.   Other  Logic   Total
                                                    clock  seq.
   ========================  ======  ======  =====  =====  =====  ======  ======
   ENABLE clear, gate level  214     117.68  18.86  56.14  0.15   0.30    193.38
   ENABLE set, no frame,     321     117.68  18.86  56.15  0.16   0.33    193.43
   gate level
   ENABLE clear, mapped      214     117.68  18.86  56.14  0.19   1.08    194.20
   ENABLE set, no frame,     321     117.68  18.86  56.14  0.19   1.09    194.20
   mapped
   Whole workload, mapped    54,096  117.68  18.85  56.13  34.80  358.25  585.97
   ========================  ======  ======  =====  =====  =====  ======  ======

The two methods agree within 0.8 mW on both spans, since with no frame the
registers hardly move and the clock, register-clock and SRAM parts do not
depend on the data. On the whole workload the mapping puts logic at 358 mW
against 79.9 mW from sign-off's gate-level run, because the engine treats
the inputs of each gate as independent, so it is of use only where the
registers hardly move. ENABLE stops no clock, so both spans draw the same.
With no frame the block still draws 193.4 mW, 69% of its workload power,
almost all of it in clocks and SRAM clock edges.

8 Candidates for power recovery
===============================

8.1 Clock gates by register group
---------------------------------

Each candidate gate stops the clock of registers of one group that share an
enable. For registers with an enable pin (``sedfxtp``, 6,256 of them) the
enable is the net on that pin traced back through its buffers, and the
gate opens for that net's duty in sign-off's workload activity. Registers
without one (their enable merged into logic by synthesis, or none in the
RTL) take the group's share of cycles with a new value, which is the least
that any enable could open. Those figures are upper bounds on the saving
and need a new enable. A gate saves its registers' clock power and their
share of the leaf wires in the cycles when it is closed. It costs the power
of an existing closed gate (2.9 uW) plus the mean internal power of a leaf
buffer while open, with one gate per 16 registers, the tree's mean
registers per leaf net. Synchronizer and reset stages, the fabric domain
and the registers already behind gates are left out.

A gate takes its clock at the input of today's leaf driver, 0.12 to 0.54 ns
before the registers (``make power-timing``: late arrivals at ss_100C_1v60
with the 5% derate, on sign-off's ss extraction, worst setup slack
+0.11 ns as in sign-off). The enable's slack at the gate is the slack at the
registers' enable pins less that difference. The table lists the largest
savings (``build/power/reports/candidates.txt``).

.. table:: Clock gates by register group, largest savings at tt

   ==========================  ====  =======  ======  ======  =====  ======  ========
   Group                       Regs  New %    Open %  Clock   Gates  Saves   Enable at
                                                      mW             mW      gate ns
   ==========================  ====  =======  ======  ======  =====  ======  ========
   ``u_out.entry_pixel``       960   85.9     11.1    5.98    81     5.05    3.56
   ``u_tags.tag_tyh``          448   3.7      0.1     2.83    64     2.64    0.43
   ``u_tags.tag_valid``        512   32.9     32.9 n  3.28    32     2.08    new
   ``u_prefetch.ring``         240   6.7      6.7     1.47    16     1.32    1.63
   ``u_tags.tag_pending``      512   55.5     55.5 n  3.27    32     1.30    new
   ``u_fill.burst_table``      216   30.2     1.7     1.35    18     1.28    3.89
   ``u_tags.tag_txh``          192   0.1      0.1     1.20    64     1.01    0.45
   ``u_tags.tag_age``          128   31.5     31.5 n  0.76    8      0.49    new
   ``u_fill.write_pixel``      180   88.7     59.1    1.14    15     0.39    0.46
   ``u_seq.stage_line``        66    6.6      6.6 n   0.42    5      0.38    new
   ``u_prefetch.end_point``    52    10.9     2.9     0.33    4      0.31    4.24
   each ``line_acc`` (12)      40    0.7-1.1  1.1     0.26    3-7    0.23    1.68
   each ``frame_acc`` (12)     40    0.0      0.0 n   0.22    3      0.21    new
   ==========================  ====  =======  ======  ======  =====  ======  ========

An ``n`` marks an open share taken from the changes, for registers without
an enable pin, and ``new`` an enable that must be written. Over all groups
the gates come to the totals below.

.. table:: Totals of the group gates, workload at tt

   =====================================  ======  =====  ==================
   Set                                    Saves   Gates  Worst enable at
                                          mW             the gate (ns)
   =====================================  ======  =====  ==================
   339 groups with a saving               29.44   868    \-
   of which enables on an enable pin      17.66   507    +0.43
   of which enables to be written         11.78   361    \-
   39 groups saving 0.2 mW or more        22.42   436    +0.43
   7 groups saving 0.5 mW or more         14.68   307    +0.43
   =====================================  ======  =====  ==================

The gates on enable pins stand before 4,721 registers, and those whose
enables must be written before 3,591. No enable would miss the gate's
earlier clock. The saving by unit is 9.1 mW in ``u_tags``, 5.7 mW in
``u_out``, 5.5 mW in the lanes, 3.1 mW in ``u_prefetch`` and 2.6 mW in
``u_fill``.

8.2 SRAM ports
--------------

Narrower read selects save nothing (section 4). What the view charges is
the clock edge, so the saving lies in gating each port's clock with its
own select: 24 gates, one per port, beside the macros. On the view this
saves 2.93 to 3.07 mW a bank, 36.0 mW in all. The select leaves its
register a cycle before the macro samples it, and its slack at ss less the
gate's earlier clock (0.25 to 0.34 ns) is +4.80 ns or more on every port.
Whether the macro itself draws less when deselected is not known from a
typical-only view, so this saving is an estimate of what sign-off would
measure, not of silicon.

8.3 Engine gate between frames
------------------------------

The units that work only during a frame (lanes, tag unit, fill unit,
prefetcher, bank ports, crossbar, interpolators and output) can stop while
no frame is active and the fill unit is idle. The register file, the
sequencer, the crossing and the bus slave stay clocked to take a
``sync_frame`` or a bus access. In the gate-level span with ENABLE set and
no frame, stopping the engine's 52.97 mW of register clock power and the
tree cells that feed only the engine saves the amounts below.

.. table:: Engine gate, gate-level span with ENABLE set and no frame, tt

   ===================================  ==========  =====  =======  ========
   Gate stops                           Tree cells  Gates  Saves    Left
                                                           mW       mW
   ===================================  ==========  =====  =======  ========
   engine registers and their tree      669         107    66.03    127.39
   the same and the 24 SRAM clocks      759         59     138.23   55.20
   ===================================  ==========  =====  =======  ========

The gates stand at the inputs of the highest tree cells that feed only the
engine. A tree built for the gate would need far fewer. With ENABLE clear
the block draws 0.05 mW less, so the figures hold there too. In the workload, frames are active in 98.2% of
cycles, so this gate saves little there (about 1.2 to 2.5 mW). It matters
for a panel's blanking and for a disabled block. The 48 mW that the limits
add to the macros stays in every figure.

9 Target of a power-recovery release
====================================

The candidates overlap only between the engine gate and the others in idle
spans. A recovery release at the same function, clock, outline, macros and
pins could take the group gates on enable pins (17.7 mW, 507 gates), the
24 SRAM port gates (36.0 mW on the view) and the engine gate with the SRAM
clocks, keeping every gate behind ``warp_clock_gate``. The new cells (about
590 gates, some 11,000 um2 as ``sdlclkp_1``) come to 0.95% of the
1,164,601 um2 of standard cells. The tree must then be built with the gates
placed by their registers, and every gate's enable timed against its own
clock arrival. The table gives the proposed targets, by sign-off's measure
at tt. The idle targets still hold the 48 mW that the limits add to the
macros.

.. table:: Proposed targets of a power-recovery release

   =======================================  ==========  ==========
   Figure                                   Release     Target
                                            1.2
   =======================================  ==========  ==========
   Workload power, sign-off at tt           280.4 mW    230 mW
   ENABLE set, no frame (gate level)        193.4 mW    60 mW
   ENABLE clear (gate level)                193.4 mW    60 mW
   Clock gates                              15          at most 650
   Registers behind gates in a frame        812         at least 5,500
   Setup and hold, sign-off limits          pass        pass
   =======================================  ==========  ==========

The workload target leaves about 3 mW of the 53.7 mW estimated for the
enable-pin and SRAM gates to the cost of the tree's rebuild and of
estimates that do not hold. The gates whose enable must be written
(11.8 mW) are left outside the target, because they need RTL enables that
compare values.

10 Reproducing the tables
=========================

Each table comes from the command and file below. The release build stands
in ``POWER_LAYOUT_DIR`` and ``POWER_SIGNOFF_DIR`` as in section 1.

.. table:: Tables and their commands

   ===============================  =========================  ===================================
   Table                            Command                    File under ``build/power``
   ===============================  =========================  ===================================
   Power by kind                    ``make power-split``       ``reports/workload/summary.txt``
   Power by unit and kind           ``make power-split``       ``reports/workload/units.tsv``
   SRAM port selects and uses       ``make power-trace``,      ``trace/banks.tsv``,
                                    ``make power-split``       ``reports/workload/banks.tsv``
   Registers by share, groups       ``make power-trace``,      ``trace/registers.tsv``,
                                    ``make power-split``       ``reports/workload/groups.tsv``
   Every group's share              ``make power-table``       ``power_registers.txt`` in runs/
   Clock gates of release 1.2       ``make power-candidates``  ``reports/candidates.txt``
   Block power with no frame        ``make power-idle``        ``reports/gate_*/summary.txt``,
                                                               ``reports/mapped_*/summary.txt``
   Candidates and their totals      ``make power-study``       ``reports/candidates.txt``
   ===============================  =========================  ===================================

The power and timing runs take 2 to 5 minutes each at 4 threads, the
trace 15 seconds and each gate-level span about a minute.

11 Unchecked items and weaknesses
=================================

- The gate-level spans run without cell delays, like sign-off's activity
  run, and from unknown register values; the frame figures before the spans
  matched the RTL run's, and the rest of the workload was not run at gate
  level. The mapped RTL trace puts the workload's logic at 4.5 times
  sign-off's, so it serves only as a check on spans where registers hardly
  move.
- Both spans are short (214 and 321 cycles) and include bus accesses. No
  longer idle run was made, since the testbench is not changed here and its
  workload case has no longer gap.
- Group-gate savings assume that a gate opens for its enable's duty in
  sign-off's activity and cut the leaf wires in proportion. The tree's
  rebuild, the gates' own wiring and the change of the registers from
  ``sedfxtp`` to plain flops were not estimated.
- Enable slack at a gate is the slack at the registers' enable pins less
  the earlier clock. The gate's own setup, the enable's wire to the gate
  and hold at ff were not analysed.
- The SRAM figures rest on a typical-only view whose energy does not
  depend on the select. The port-gate saving is that view's, and the 48 mW
  that the limits add is not touched by any candidate.
- The unit split of logic rests on attributing about 67,000 unnamed cells
  to units by their neighbours (56.0 of 79.9 mW).
- Sign-off's activity comes from a run without cell delays, so glitch
  power is left out of every figure here, as in sign-off.
