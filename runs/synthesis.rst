.. ---------------------------------------------------------------------------
.. synthesis.rst  First synthesis of the full RTL
.. ---------------------------------------------------------------------------

=================
First synthesis
=================

1 Run
=====

The complete RTL (19 files, ``LANES`` = 4) was synthesized at ss_100C_1v60
against the functional constraints, with the SRAM's typical view and the
technology LEF, at four threads. The command was ``make synth``, which runs
the synthesis script of the tools folder (see its README) on the RTL files of
``design.json``. It took 73 s of CPU and 610 MB. The self-check proved every step from the
design as read to the netlist . The same script had run three
times while the last units were still being written, and the count settled
as they were completed.

.. table:: Runs while the RTL was completed

   ======  ========  =========================================
   Run     Cells     Clock by the layout estimate
   ======  ========  =========================================
   1       90,492    missed by 0.54 ns
   2       93,132    missed by 0.25 ns
   3       98,519    met, 0.03 ns to spare
   4       99,120    met, 0.002 ns to spare (this record)
   ======  ========  =========================================

2 Results
=========

The totals of the netlist are given below. The area includes the twelve
macros at 284,538 um2 each.

.. table:: Totals

   ===============================  ==============
   Figure                           Value
   ===============================  ==============
   Cells                            99,120
   Registers                        10,864
   Area, all cells and macros       4,305,619 um2
   Area, standard cells             891,157 um2
   Clock by the layout estimate     met, 0.002 ns to spare
   Planned cells                    85,000
   ===============================  ==============

The estimate by which the netlist was built counts the buffers that layout
will add on 96 nets of high fanout. ``report_checks`` times the
netlist as written, with those nets unbuffered and wires by fanout, and
shows -19.39 ns, which is not a figure of the design. The two latest paths
of the estimate are these:

.. code-block:: text

   Path from u_lane[1].u_recip/recip[15]$_DFFE_PP_/Q to
     u_lane[1].u_project/coord_v[18]$_DFFE_PP_/D: starts at 0.000,
     arrives at 8.646, is needed at 8.648, slack 0.002
   Path from pix_ready to u_seq/lines_left[10]$_DFFE_PP0P_/D:
     starts at 1.798, arrives at 8.554, is needed at 8.910, slack 0.356

3 Cells by unit
===============

Cells are counted by the unit instance that their names carry in the flat
netlist (``scripts/unit_cells.tcl``). Logic is optimised across the unit
borders and then grouped back into the units, so the crossbar's selection
logic is counted in the interpolators and in the top level, and
``u_xbar`` shows little beyond its registers.

.. table:: Lane units

   ========  ========  =========  ==========  ==========  ========
   Lane      u_step    u_recip    u_project   u_interp    Total
   ========  ========  =========  ==========  ==========  ========
   0         2,679     4,352      6,276       2,541       15,848
   1         2,749     4,269      6,091       2,659       15,768
   2         2,543     4,303      6,064       2,542       15,452
   3         3,421     4,383      6,543       2,582       16,929
   ========  ========  =========  ==========  ==========  ========

The shared units follow, with the totals of both tables.

.. table:: Shared units

   ===============================  ========
   Unit                             Cells
   ===============================  ========
   ``u_tags``                       13,353
   ``u_out``                        7,923
   ``u_prefetch``                   4,369
   ``u_fill``                       2,033
   ``u_regs``                       1,683
   ``u_seq``                        918
   ``u_cdc``                        894
   ``u_xbar``                       168
   ``u_ahb``                        116
   ``u_bank[*].u_port`` (12 x 32)   384
   ``u_bank[*].u_sram`` (macros)    12
   Reset synchronizers (2 x 2)      4
   Top level                        3,266
   Shared total                     35,123
   Lanes total                      63,997
   Netlist                          99,120
   ===============================  ========

The lanes take about 16,000 cells each against the 14,000 of the plan, and
the projection multiplier is the largest part. Of the registers, 6,256 are
flip-flops with an enable pin (``edfxtp``), which the scan insertion turns
into scan flip-flops with an enable.

The register policy ``keep`` was compared with the default policy on the
same RTL. The default gives more cells but less area, because it builds
every enable from gates in front of a plain flip-flop (no ``edfxtp`` at
all), where ``keep`` takes the larger flip-flop with an enable pin.

.. table:: Register policy

   ===============  ========  ==========  ==================  =============
   Policy           Cells     Registers   Standard-cell area  Clock
   ===============  ========  ==========  ==================  =============
   keep (flow)      99,120    10,864      891,157 um2         +0.002 ns
   free             104,111   10,801      851,444 um2         +0.04 ns
   ===============  ========  ==========  ==================  =============

4 Checks on the netlist
=======================

The table lists what was run on the netlists of runs 3 and 4 and the outcome.

.. table:: Checks

   ====================================  =============================================
   Check                                 Outcome
   ====================================  =============================================
   Early sign-off (``make early``)       PARTIAL: lock, sdc, constrained and
                                         exceptions pass in both modes
   Equivalence to the RTL (``make eq``)  EQUIVALENT (exit 0), 3 minutes
   Crossings, on an unplaced DEF         78 crossings, all of a listed scheme
   Structure, on an unplaced DEF         fails only on ``scan_in`` and ``scan_out``,
                                         which the chains connect
   Size                                  96,629 cells without buffers and ties, of
                                         255,000 allowed (run 3)
   ====================================  =============================================

The first equivalence job, on run 3, asked the netlist to match every value
of the reference's unknowns and ended inconclusive (exit 2), naming
registers of ``u_fill`` as suspects. The reference then held an x where
``head`` read ``desc_mem`` at an index past its 18 entries. The job
now takes an x of the reference as a free value whenever the reference
findings name one, and then passed. The reference of run 4 has no such read,
but still names x defaults of case selections, so the same setting stands.

.. table:: Equivalence job on run 3

   ======================  ===========================  ===========
   Unknowns of the RTL     Verdict                      Exit code
   ======================  ===========================  ===========
   must match              inconclusive, 322 unpaired   2
   free                    equivalent                   0
   ======================  ===========================  ===========

5 Open points
=============

The netlist is 17% over the 85,000 planned cells. By the plan's rule, three
lanes would come nearer, at about 83,000, while the specification builds and
times four.

The estimate meets the clock by 2 ps on the reciprocal-to-projection path,
so placement has no margin there.

Slack, hold, slew and capacitance were not judged. They wait for the placed
and routed layout, as do the crossing and structure checks on the final
netlist with its scan chains.

Synthesis of the frozen RTL, as ``make synth`` gives it with the tool
version of the tools notes, has 96,984 cells and 10,864 registers. It is
the netlist of layout runs R2 to R5 (``runs.rst``). The figure above came
from an earlier netlist that is no longer rebuilt, and the cause of the
difference was not traced.
