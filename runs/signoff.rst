.. ---------------------------------------------------------------------------
.. signoff.rst  Sign-off runs of the routed olearia_warp
.. ---------------------------------------------------------------------------

================================
Sign-off runs of olearia_warp
================================

1 Whole run on R5
=================

The whole sign-off, ``signoff run signoff/olearia_warp.toml -j 8 --record``,
ran on the layout of run R5 (``runs.rst``) with the sources of the commit
that made it, in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
It took 92 minutes at eight cores beside other runs, 68 of them in the DRC
deck. Its figures stand in ``runs/signoff.csv``, which the command's
``--record`` wrote (``make signoff`` runs it so). The verdict lines follow::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    FAIL  structure    6 of 7 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net78491 on met4 at u_bank[0].u_sram.u_macro/din0[27] (ratio 610.00, 
    FAIL  crossings    4 of 5 items passed
        fail qualified/u_cdc.held_write: scan_out[7] takes u_cdc.held_wdata with no select, enable or clock gate that 
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        47 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.009258 ns (at least 0), axi_rvalid to u_fill.write_pixel[1][4]$_DFFE_PP_/DE; 
    PASS  corners      12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed
        fail bench_hit_latency_cycles: 15 (at most 14) [open: 15 on the horizontal keystone test frame: its sloping li
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       133 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL olearia_warp (not signed off): 24 passed; failed: structure, crossings, antenna, slack; open: goals; not ap

The run failed four items. Two were entries missing from the configuration
and are mended there: the lockup latch of scan chain 7 (structure), and the
crossing from ``u_cdc.held_wdata`` into ``scan_out[7]`` in func mode, which
carries no function there (crossings). ``signoff --only structure,crossings``
on the same layout with the mended configuration passed both (7 of 7 and 6
of 6 items). The other two are open and stand in ``signoff/pending``:

- Setup at ss in func mode misses by 0.009 ns on one endpoint, from
  ``axi_rvalid`` to ``u_fill.write_pixel[1][4]``, where the flow read
  +0.119 ns on its own extraction. The port paths need more margin in the
  routed repair.
- One net into an SRAM (``din0[27]`` of bank 0) breaks the side-area
  antenna ratio on met4, 610 against 400, while the flow's antenna check
  reads no violation on it. The SRAM's run-time LEF gives each input a gate
  area, but no diode stands on these nets.

The hit-latency goal fails as before (15 cycles against 14) and is listed.

2 Earlier runs
==============

The table gives the runs that led to R5, with what each found and the fix
that followed.

.. table:: Sign-off runs before R5

   ======  ==========================  ==============================================  ====================================================
   Layout  Run                         Found                                           Fix
   ======  ==========================  ==============================================  ====================================================
   R2      --only slack, electrical,   recovery at ss -0.163 ns from ``rst_core_n`` to  reset port buffers rebuilt behind the tree; a second
           clocks                      ``u_out`` (19 buffers over 2 mm); hold in shift  routed repair mends hold on the smallest extraction
                                       mode at ff -0.019 ns on AHB inputs; electrical
                                       and clocks passed
   R2      --only sdc, constrained,    antenna: ``din0[17]`` of bank 0, ratio 3,620;   none: R3 had no antenna violation
           exceptions, macros, grid,   the rest passed, routing in 40 minutes
           routing, antenna
   R3      whole, 87 minutes           the routed netlist named a buffer and its net    distinct names (R4); and2_0 padded; routed slews held
                                       alike, so rtl, structure, equiv, crossings,      to 0.68 ns and the scan_en tree built with 40%
                                       gatesim, power, ir and parasitics could not      margin (R5)
                                       read it; npc.2 at 7 places, each an and2_0
                                       right of an o21ai; 3 slews up to 0.81 ns;
                                       slack, routing, LVS, antenna passed
   ======  ==========================  ==============================================  ====================================================

The R3 run on a layout with the naming fault is kept in this record only;
its figures were not recorded in ``runs/signoff.csv``.

3 Review findings R8 to R10
===========================

The runs below cover the last three findings of the design review. Timing
is the flow's at ss in func mode, on placement estimates with ideal clocks
for the placed layout, and on the largest extraction with the built tree for
R5.

.. table:: Runs of findings R8 to R10

   =======  ==============================================  =========================================================
   Finding  Run                                             Result
   =======  ==============================================  =========================================================
   R8       floorplan check (CI) and global routing of R5   macros 81.0 um from the core edge and 81.4 um apart;
                                                            global routing left 291 edges over the adjusted
                                                            capacity, most at the west mouth of the channel
                                                            between banks 6 and 8 and at the corner of the L west
                                                            of bank 8; sign-off's routing check passed
   R9       placed timing of the tag stage and of the       placed: tag-stage registers +0.356 ns, ``addr1``
            macro address paths                             +5.104 ns, ``csb1`` +5.414 ns; routed R5: +0.126 ns,
                                                            +4.452 ns and +5.003 ns
   R10      electrical check at the ``dout1`` pins          largest ``dout1`` load 6.2 fF of the 27.56 fF that the
                                                            SRAM view allows; the floorplan check finds capture
                                                            registers within 24.7 um; sign-off's electrical check
                                                            passed on R5
   =======  ==============================================  =========================================================

4 Not run
=========

The DRC deck's density rules were not checked, and the SRAMs were checked
as black boxes by DRC and LVS. SRAM paths, their power and the IR drop rest
on the typical-only SRAM views and the 4 mW a macro of the specification,
and are estimates.
