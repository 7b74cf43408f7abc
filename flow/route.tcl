# ---------------------------------------------------------------------------
# route.tcl  Global routing, repair, antennas and detailed routing
# ---------------------------------------------------------------------------

source flow/settings.tcl

set step $::env(LAYOUT_STEP)
switch $step {
    global  { lassign {14_cts_repair   15_route_global} input output }
    detail  { lassign {15_route_global 16_route_detail} input output }
    default { utl::error FLW 60 "Unknown routing step $step." }
}
set ::clock_tree_built 1
source flow/timing.tcl
source $::env(LAYOUT_HOOKS)/route.tcl

set block [ord::get_db_block]

set_dont_use $place_dont_use
set_dont_use $cts_hold_dont_use
set_max_fanout $place_max_fanout [current_design]
set_placement_padding -masters $padded_masters -left $tie_padding -right $tie_padding
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ===========================================================================
# Global routing
# ===========================================================================

if {$step eq "global"} {
    set_extraction_rules_file $rc_rules_max

    # -----------------------------------------------------------------------
    # Buffers at the SRAM inputs
    # -----------------------------------------------------------------------

    # An SRAM input pin is on met4 alone, and sign-off's antenna check
    # credits no diffusion to met4 wiring that reaches such a pin, however
    # the driver joins it from below. Diodes on these nets did not help, and
    # keeping whole nets below met4 cost 0.3 ns and 40 met2 tracks. Each
    # SRAM signal input is driven instead by a buffer of its own just outside
    # the halo under its pin, so the met4 that reaches the pin is a short
    # stub, and the long wiring ends on the buffer's input.
    set row_height [ord::microns_to_dbu $fp_row_height]
    set halo [ord::microns_to_dbu $macro_halo]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            set port [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]
            lappend pins [list [$inst getName]/$port $x $y]
        }
    }
    set pin_nets {}
    set index 0
    foreach item $pins {
        lassign $item name x y
        set buffer [insert_buffer -buffer_cell $route_sram_input_buffer \
            -load_pins [get_pins $name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_input_buffer_$index -net_name sram_input_net_$index]
        set_dont_touch $buffer
        set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        set_dont_touch $net
        lappend pin_nets $net
        incr index
    }
    limit_net_layers $pin_nets $route_sram_input_layers
    detailed_placement
    utl::info FLW 66 "Buffers at SRAM inputs: $index."

    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    file mkdir $results/reports
    global_route -congestion_report_file $results/reports/$output.congestion.rpt -verbose
    estimate_parasitics -global_routing
    read_constraints
    foreach {scene mode cells} $scenes {
        utl::info FLW 61 [format "Routed globally, %-10s setup %7.3f ns, hold %7.3f ns." $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }

    # -----------------------------------------------------------------------
    # Repair on global routes
    # -----------------------------------------------------------------------

    global_route -start_incremental
    layout_effort $route_effort
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental

    # -----------------------------------------------------------------------
    # Antennas
    # -----------------------------------------------------------------------

    repair_antennas $route_diode -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
    check_placement -verbose
    utl::info FLW 62 "Antenna violations left on global routes: [check_antennas]."

    estimate_parasitics -global_routing
}

# ===========================================================================
# Detailed routing
# ===========================================================================

if {$step eq "detail"} {
    detailed_route -output_drc $results/reports/$output.drc.rpt \
        -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
        -top_routing_layer [lindex [split $route_signal_layers -] 1] \
        -verbose 1

    # Extracted wires read slower than the global routes, so the routed
    # design is repaired again on them
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $route_max_transition [current_design]
    }
    set_scene [lindex $scenes 0]
    extract_parasitics -ext_model_file $rc_rules_max
    read_constraints
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $route_max_transition [current_design]
    }
    set_scene [lindex $scenes 0]

    # The scan_en tree has been held as built since the clock tree stage.
    # Routed round a macro, one of its nets reached a slew of 0.93 ns (R6),
    # so the routed repair may mend it now.
    foreach object [concat {*}[port_buffer_tree scan_en]] {
        $object setDoNotTouch 0
    }

    layout_effort $route_effort
    set layers [split $route_signal_layers -]
    repair_routed $rc_rules_max $route_setup_margin $route_hold_margin $layers

    # That repair reads every scene on the largest rules. Hold at ff is
    # read on the smallest, where the AHB inputs in shift mode lost 0.17 ns,
    # so a second pass mends hold alone on them. Its setup aim lies below
    # any slack, so no setup repair runs on the optimistic wires.
    repair_routed $rc_rules_min $route_hold_pass_setup $route_hold_margin $layers -skip_design

    # scan_en is a constant in both modes, so the passes above read no slew
    # on its tree, where sign-off read 0.92 ns on eleven pins (R6). A last
    # pass frees the port and mends limits alone, with the same setup aim
    # below any slack and no hold repair. Paths from the freed port are
    # false for that pass: timed, they read -0.89 ns, and the repair undid
    # every round whose buffers made them later (R13f).
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
    }
    set_scene [lindex $scenes 0]
    repair_routed $rc_rules_max $route_hold_pass_setup $route_hold_margin $layers -skip_hold

    # Rerouting behind that pass can lead a net of the tree round a crowded
    # channel again (R13e: 0.94 ns on a net of 1.8 mm, where the straight way
    # is 0.7 mm), so the pass runs again while the extracted wires read a
    # slew over the limit
    for {set pass 1} {$pass < $route_scan_passes} {incr pass} {
        extract_parasitics -ext_model_file $rc_rules_max
        set over [sta::max_slew_violation_count]
        utl::info FLW 59 "Pins over the slew limit after pass $pass: $over."
        if {$over == 0} { break }
        repair_routed $rc_rules_max $route_hold_pass_setup $route_hold_margin $layers -skip_hold
    }
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        unset_path_exceptions -from [get_ports scan_en]
        set_case_analysis $value [get_ports scan_en]
    }
    set_scene [lindex $scenes 0]
    utl::info FLW 63 "Router violations left: [detailed_route_num_drvs]."
    utl::info FLW 64 "Antenna violations left: [check_antennas -report_file $results/reports/$output.antenna.rpt]."
    utl::info FLW 65 "Wiring faults: [wiring_faults]."
    report_wire_length -summary -detailed_route
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

if {$step eq "global"} {
    report_stage $output
    report_wire_length -summary -global_route
}

write_db  $results/$output.odb
write_def $results/$output.def
