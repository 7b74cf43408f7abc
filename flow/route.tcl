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
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    file mkdir $results/reports
    global_route -congestion_report_file $results/reports/$output.congestion.rpt -verbose
    estimate_parasitics -global_routing
    foreach {scene mode cells} $scenes {
        utl::info FLW 61 [format "Routed globally, %-10s setup %7.3f ns, hold %7.3f ns." $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }

    # -----------------------------------------------------------------------
    # Repair on global routes
    # -----------------------------------------------------------------------

    global_route -start_incremental
    set_effort $route_effort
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
    set_effort $route_effort
    repair_routed_timing -extract_args [list -ext_model_file $rc_rules_max] \
        -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
        -route_args [list -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
                          -top_routing_layer [lindex [split $route_signal_layers -] 1]]

    # That repair reads every scene on the largest rules. Hold at ff is
    # read on the smallest, where the AHB inputs in shift mode lost 0.17 ns,
    # so a second pass mends hold alone on them. Its setup aim lies below
    # any slack, so no setup repair runs on the optimistic wires.
    repair_routed_timing -extract_args [list -ext_model_file $rc_rules_min] \
        -setup_margin $route_hold_pass_setup -hold_margin $route_hold_margin -skip_design \
        -route_args [list -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
                          -top_routing_layer [lindex [split $route_signal_layers -] 1]]
    utl::info FLW 63 "Router violations left: [detailed_route_num_drvs]."
    utl::info FLW 64 "Antenna violations left: [check_antennas -report_file $results/reports/$output.antenna.rpt]."
    utl::info FLW 65 "Wiring faults: [check_wiring]."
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
