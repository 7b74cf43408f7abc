# ---------------------------------------------------------------------------
# route.tcl  Layout tool's own routed repair and wiring check
# ---------------------------------------------------------------------------

# Sourced by flow/route.tcl, which gives the settings below their values

proc layout_effort {effort} {
    set_effort $effort
}

# Repair on extracted wires, routes again and undoes rounds that lose
proc repair_routed {rules setup_margin hold_margin layers args} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin {*}$args \
        -route_args [list -bottom_routing_layer [lindex $layers 0] \
                          -top_routing_layer [lindex $layers 1]]
}

# Routing layers of some nets, which routing and repair keep to
proc limit_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc wiring_faults {} {
    return [check_wiring]
}
