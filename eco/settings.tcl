# ---------------------------------------------------------------------------
# settings.tcl  ECO sizes and margins under the released kit
# ---------------------------------------------------------------------------

source flow/settings.tcl

# ---------------------------------------------------------------------------
# Released kit
# ---------------------------------------------------------------------------

set eco_kit                    build/kit_release
set eco_start                  build/pnr/17_fill.odb
set eco_results                build/eco
foreach {name variable} {ECO_KIT eco_kit  ECO_START eco_start  ECO_RESULTS eco_results} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

set tech_lef                   $eco_kit/lef/sky130_fd_sc_hd.tlef
set cell_lef                   $eco_kit/lef/sky130_fd_sc_hd_merged.lef
set slow_lib                   $eco_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib                   $eco_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typ_lib                    $eco_kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_script                  $eco_kit/layer_rc.tcl
set rc_rules_max               $eco_kit/rcx/rules.openrcx.sky130A.max.calibre
set rc_rules_min               $eco_kit/rcx/rules.openrcx.sky130A.min.calibre
set rc_rules_nom               $eco_kit/rcx/rules.openrcx.sky130A.nom.calibre
set banned_list                $eco_kit/banned.txt

#   scene       mode   cell library
set scenes [list \
    func_slow   func   $slow_lib \
    func_fast   func   $fast_lib \
    shift_slow  shift  $slow_lib \
    shift_fast  shift  $fast_lib]

#   scene       rules
set scene_rc_rules [list \
    func_slow   $rc_rules_max \
    func_fast   $rc_rules_min \
    shift_slow  $rc_rules_max \
    shift_fast  $rc_rules_min]

# Clock pins are held to their slew limit at tt. The stages that judge them
# add this scene, on the released kit's nominal wires.
set clock_slew_scene           [list clock_typ func $typ_lib]
set clock_slew_rules           [list clock_typ $rc_rules_nom]

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# A clock leaf whose register or SRAM clock pins the flow reads over
# eco_leaf_slew_target at tt, under the released kit, is split where its
# sinks lie furthest apart, when that gap is at least eco_leaf_gap_um: the
# sinks beyond it, away from the leaf's cell, get a new cell of the same
# master, driven from the same net and placed at their centre.
# On R15 under the released kit, the west port leaf (three registers, two
# at 2146 um and one at 2644 um up, 520 um of wire) read 0.1355 ns in the
# flow and 0.1557 ns in sign-off (E19), over the limit of 0.150 ns; the
# target keeps that ratio under the limit. Leaves over the target with no
# such gap are reported: on R15 the widest gap of such a leaf was 64 um,
# in sinks that sign-off read under the limit.
set eco_leaf_slew_target       0.130
set eco_leaf_gap_um            100.0
set eco_clock_slew_limit       0.150
set clock_gate_masters         [list $cts_gate_pattern]

# ---------------------------------------------------------------------------
# Cell swap
# ---------------------------------------------------------------------------

# A banned cell takes the largest drive of its own family that the release
# keeps. Delay cells have no such drive and become plain buffers, whose
# missing delay the hold repair makes up.
set swap_drives                {8 6 4 3 2 1}
set swap_delay_families        {dlygate* dlymetal*}
set swap_delay_master          sky130_fd_sc_hd__buf_1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# No delay cell of any family is added, the clock delay buffers included
set eco_dont_use               {*dlygate* *dlymetal* *clkdlybuf*}

# On R15 the flow read the worst routed path within 0.004 ns of sign-off,
# and its estimate before routing 0.03 ns above the routed figure, so
# setup is repaired up to +0.05 ns before routing and again on routed
# wires. Hold keeps no margin, since the release only slows the wires, and
# each padded end sends its nets back to the router.
set eco_setup_margin           0.05
set eco_hold_margin            0.0
set eco_max_transition         $route_max_transition

# Setup repair sizes cells up only. On R7 its buffers went into the crowded
# corner and their routes took 0.56 ns from sign-off's setup, and pin swaps
# and buffer removal send long nets back to the router.
set eco_setup_moves            {sizeup}

# Late captures. The crossbar paths into the u_blend sums have their delay
# in long wires that sizing cannot shorten, and sign-off read three of them
# at -0.047 ns after the sizing ECO of R9 (ECO record), where the flow read
# -0.03 ns. A register that the flow reads below the threshold gets a clock
# buffer of its own in front of its clock pin, which delays its capture,
# when the paths that it launches keep the set slack and its own inputs
# keep the set hold slack (the hold repair that follows mends less). Port
# registers are left as they are, since their skew is bounded.
# The flow is optimistic on these paths: it read u_blend[0] sums[61] 0.017
# ns above sign-off on R9's ECO, and on R15's ECO with the split clock leaf
# (E20a) it read u_blend[3] sums[61] from bank 5 at +0.057 ns where
# sign-off read -0.014 ns, since sign-off's west-leg launch arrives 0.186
# ns later than the flow's and the capture only 0.119 ns later. With a
# threshold of +0.05 ns that register was left, so the threshold is +0.10
# ns; E20 then put 217 registers behind 114 buffers, and sign-off read
# +0.059 ns of setup and 138.3 ps of clock-pin slew at tt. clkbuf_1 gave clock pins a slew of 366 ps at tt against sign-off's
# 150 ps; a clkbuf_4 with eight registers behind it still gave 234 ps at
# ss. The buffer is a clkbuf_4 with at most four registers behind it, and
# the stage warns of any clock pin behind it over the slew limit at ss.
set eco_skew_threshold         0.10
set eco_skew_cell              sky130_fd_sc_hd__clkbuf_4
set eco_skew_group             4
set eco_skew_max_slew          0.150
set eco_skew_launch_slack      0.40
set eco_skew_hold_slack        0.15
set eco_skew_max_registers     400

# A resized cell that finds no room beside it is placed at most this far
# off, since one moved 16 um lengthened its nets by more than it gained
set eco_max_displacement       10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set eco_routed_rounds          2
set eco_macro_met4_um          10.0
set eco_antenna_rounds         3

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Share of the frozen instances that the ECO may move
set eco_moved_limit_pct        10.0
