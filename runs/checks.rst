.. ---------------------------------------------------------------------------
.. checks.rst  Own checks beside sign-off, first runs
.. ---------------------------------------------------------------------------

===========================
Own checks of olearia_warp
===========================

1 Checks
========

Four checks cover what the sign-off command does not measure. Each
prints one verdict line, exits non-zero on failure and has a test target
that runs it on a damaged input, which it must fail. The make targets are
defined in ``scripts/checks.mk``, and ``make checks`` and ``make
checks-test`` run all of them. The simulator command is ``SIM_CHECK`` in
the tools folder.

The checks and their inputs are listed below.

.. table:: Checks

   ===========  ======================  ==================================  ===================
   Target       Check                   Input                               Limit
   ===========  ======================  ==================================  ===================
   check-scan   scan shift, 8 chains    routed netlist, else one written    exact chain length
                                        from the placed database
   check-reset  four-state reset        RTL and the same netlist            no X or Z
   check-hold   hold-buffer share       routed DEF, else the latest stage   under 2 %
   check-skew   skew at port registers  routed database, else the latest    2 % or 300 ps,
                                        stage from the clock tree on        3 % or 500 ps
   ===========  ======================  ==================================  ===================

``check-scan`` drives both clock ports from one 40 ns tester clock with
``scan_mode`` and ``scan_en`` high and both resets released. A 128-bit
pattern (alternating bits, a walking one, a walking zero and a
pseudo-random tail that differs between chains) enters every ``scan_in``,
and each ``scan_out`` must give it back after exactly the number of flops
that the chain file lists for that chain. A lockup latch is open while its
clock is low and adds no cycle. The netlist runs on the kit's functional
cell models, in which every flop and latch switches 1 ns after its clock,
so that no data can overtake a clock that passes zero-delay tree buffers.

``check-reset`` holds both resets for 10 fabric cycles with every input
idle, releases the fabric reset and then the core reset, and runs 400 core
cycles. From 60 ns on, ``pix_valid``, ``pix_sof``, ``pix_eol``,
``axi_arvalid`` and ``axi_rready`` are sampled in the middle of every core
cycle, ``ahb_hreadyout`` and ``ahb_hresp`` in the middle of every fabric
cycle, and the read address, length, size and burst whenever
``axi_arvalid`` is high. Every flop starts at X.

``check-hold`` finds hold buffers by name. The repair names every cell that
it adds ``hold`` followed by a number. The share is their area over the
area of every standard cell with a signal pin, so fill, decap and tap cells
and the macros are left out.

``check-skew`` finds the registers behind each port group (AXI, pixel
stream, syncs, AHB, each reset, scan) through enabled timing arcs in each
mode, and compares the late arrival of the rising clock edge at each one
with the mean late arrival over every register of its clock. Both modes are
timed at ss_100C_1v60 and ff_n40C_1v95, with wires estimated from the
global routes where the database keeps them, else from placement. The
larger of the share of the period and the floor binds, a register that lies
between the two is marked, and the worst register of every marked or
failing group is named. A database whose clock ports still drive more than
32 loads has no tree, and the check fails on it.

2 Results
=========

The table gives the runs of each check. The routed netlist, DEF and
database did not exist yet, so the checks ran on the stages from placement
to global routing.

.. table:: Results

   ===========  ====================================  ====================================  =======
   Check        Input                                 Figure                                Verdict
   ===========  ====================================  ====================================  =======
   scan-shift   netlists of 12_place_detail,          8 chains of 1,358 flops, 1,486        PASS
                13_cts_tree, 14_cts_repair and        cycles, pattern after exactly 1,358
                15_route_global
   reset-x      RTL, synthesized netlist and the      no unknown in 416 core and 198        PASS
                netlists of 12_place_detail,          fabric samples
                13_cts_tree, 14_cts_repair and
                15_route_global
   hold-share   12_place_detail.def                   0.00 % (no hold buffer)               PASS
   hold-share   14_cts_repair.def                     0.21 % (472 cells, 2,366 um2 of       PASS
                                                      1,114,508 um2)
   hold-share   15_route_global.def                   0.54 % (1,315 cells, 6,083 um2 of     PASS
                                                      1,120,974 um2)
   port-skew    14_cts_repair.odb, placement wires    0.065 ns of 0.300 in func,            PASS
                                                      0.313 ns of 0.800 in shift
   port-skew    15_route_global.odb, global routes    0.353 ns of 0.300 in func (scan),     FAIL
                                                      0.332 ns (axi)
   ===========  ====================================  ====================================  =======

Chain 7 holds 1,259 core flops, the lockup latch and the 99 fabric flops,
and shifts like the others. Each simulation takes about 2 s. The hold
buffers found by name equal the count that the repair reports in the logs
of both stages.

The worst deviation from the clock's mean arrival of each port group on
15_route_global is given below, in ns. The core limit is 0.300 ns, the
fabric limit 0.400 ns and the shift limit 0.800 ns. No SRAM stands on a
port path, so the macro limits did not apply.

.. table:: Skew at port registers on 15_route_global (ns)

   ============  ==========  ==========  ==========  ==========
   Group         func slow   func fast   shift slow  shift fast
   ============  ==========  ==========  ==========  ==========
   axi           0.332       0.129       0.335       0.129
   pixel         0.194       0.085       0.191       0.085
   sync          0.032       0.007       0.029       0.007
   ahb           0.010       0.005       0.376       0.012
   core_reset    0.133       0.070       0.278       0.106
   fabric_reset  0.010       0.005       0.376       0.012
   scan          0.353       0.139       0.368       0.139
   ============  ==========  ==========  ==========  ==========

On global routes the AXI and first scan registers miss the core limit at
the slow corner. The earliest AXI register comes 0.33 ns before the mean of
clk_core and the latest scan register 0.35 ns after it:

.. code-block:: text

   func  slow  axi   clk_core  303  5.085  0.529  0.332  0.300  over
                     worst u_fill.axi_arlen[4]$_DFFE_PP_/CLK at 4.753 ns
   func  slow  scan  clk_core   15  5.085  0.546  0.353  0.300  over
                     worst u_bank[6].u_port.pixel[0]$_DFFE_PP_/CLK at 5.438 ns

The same database with wires estimated from placement gives 0.121 ns for
the AXI group, so the placement estimate of the clock wires hides most of
this spread, and the figures of 14_cts_repair are optimistic for the same
reason. In shift mode the fabric registers arrive up to 0.38 ns after the
mean of the tester clock (5.464 against 5.088 ns at the slow corner),
within the 2 % of 40 ns that binds there but above the 300 ps floor.

3 Failing cases
===============

Each test target damages a copy of its input and passes only when the check
fails with the expected message. The cases are generated or patched from
files in ``tests/cases``. The last runs used the netlist of 12_place_detail
and the DEF and database of 15_route_global.

.. table:: Damaged inputs

   ================  ==================================  ===============================================
   Target            Damage                              Check output
   ================  ==================================  ===============================================
   check-scan-test   flop 699 of chain 5 bypassed        chain 5: pattern seen after 1357 cycles,
                     (bad_netlists.py)                   expected after 1358
   check-scan-test   scan_in 0 and 1 swapped             chains 0 and 1: pattern seen at no delay
                     (bad_netlists.py)
   check-reset-test  pix_sof without reset in the RTL    FAIL reset-x rtl: 416 unknown samples, first
                     (reset_x_sof.patch)                 pix_sof = x at 66.64 ns
   check-reset-test  RESET_B of the pix_valid flop tied  FAIL reset-x reset_open.v: 416 unknown samples,
                     high (bad_netlists.py)              first pix_valid = x at 66.64 ns
   check-hold-test   4,000 hold buffers added            FAIL hold-share 3.97 % (5315 hold buffers)
                     (hold_heavy.py)
   check-skew-test   AXI register behind four delay      axi 3.249 ns at func slow, worst
                     buffers (skewed_port_register.tcl)  u_fill.axi_rready
   ================  ==================================  ===============================================

The skew test looks for the damaged register by name, because the
undamaged database already fails the check.

4 Routed layout
===============

The checks ran again on run R5 (``runs/runs.rst``): the routed netlist
``olearia_warp.final.v``, its DEF and the database of ``17_fill``, with
``make checks`` and ``make checks-test``. The results follow.

.. table:: Results on the routed layout

   ===========  =======  ================================================================
   Check        Verdict  Output
   ===========  =======  ================================================================
   check-scan   pass     8 chains of 10864 flops, 128-bit pattern at every scan_out after
                         exactly its chain's length
   check-reset  pass     no control output unknown in 416 core and 198 fabric samples,
                         on the RTL and on the routed netlist
   check-hold   pass     0.35 % (912 hold buffers, 4189 um2 of 1199433 um2 of cells)
   check-skew   fail     scan/clk_core func slow 0.586 ns, against 0.300 ns
   ===========  =======  ================================================================

Every damaged input of Section 3 failed again on the routed layout. The
skew miss is on ``u_bank[6].u_port.pixel[0]``, the first register of scan
chain 0, which ``scan_in[0]`` feeds from 3 mm away. The check takes the
fanout of ``scan_in`` through enabled arcs, so it counts that register in
func mode, where ``scan_en`` holds the path off. Sign-off's clocks check,
which judges port registers on timed port paths, passed on the same layout.
The miss stands in ``signoff/pending``. Every other interface keeps within
its bound in both modes at both corners.

5 Open
======

The skew check still estimates wires from the global routes of the
database, not from extracted parasitics. Sign-off's help does not say which
of the two bounds applies, so the check binds the larger and marks the rest.
The reset check does not look at ``scan_out`` in shift mode.
