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
   E1    GDS             -0.303       -20.94     +0.109    \-        0     1,200,972      kit-release ECO of R5 under the
                                                                                          released kit; sign-off setup
                                                                                          -0.143 ns; ECO record
   ====  ==============  ===========  =========  ========  ========  ====  =============  ===================================

Runs R2 to R5 start from the same synthesized netlist (96,984 cells), at
eight threads. R3 and R4 give the same figures, because R4 changes names
only. The record of each run is in ``routing.rst`` (R1) and
``signoff.rst`` (R2 to R5).

E1 is the ECO of R5 under the released kit, at four threads. Its slack is
read with the released extraction rules, its area is sign-off's cell area,
and it routed globally only the nets that it changed, so it has no overflow
figure of its own. Its record is in ``eco.rst``.
