# ---------------------------------------------------------------------------
# finish.tcl  Fill, final DEF and netlist, extracted timing
# ---------------------------------------------------------------------------

source flow/settings.tcl

lassign {16_route_detail 17_fill} input output
set ::clock_tree_built 1
source flow/timing.tcl

# ---------------------------------------------------------------------------
# Stray contacts
# ---------------------------------------------------------------------------

# The router's li1 contacts beside a cell's own on a pin drawn on li1 and
# met1 (flow/stubs.tcl); the wiring check counts each as a loop
source $::env(LAYOUT_HOOKS)/route.tcl
source flow/stubs.tcl
utl::info FLW 72 "Wiring faults before: [wiring_faults]."
utl::info FLW 73 "Stray contacts removed: [remove_via_stubs]."
utl::info FLW 74 "Wiring faults after: [wiring_faults]."

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/reports/$output.drc.rpt
utl::info FLW 70 "Router violations after fill: [detailed_route_num_drvs]."
utl::info FLW 71 "Antenna violations after fill: [check_antennas]."

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first
write_db      $results/$output.odb
write_def     $results/$output.def
write_def     $results/$design.final.def
write_verilog -remove_cells $netlist_removed $results/$design.final.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

set extracted [dict create]
foreach {scene rules} $scene_rc_rules {
    if {![dict exists $extracted $rules]} {
        set spef $results/$output.[file rootname [file tail $rules]].spef
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        dict set extracted $rules $spef
    }
    read_spef -corner $scene [dict get $extracted $rules]
}

# Budgets again on the extracted tree, and the wires again behind them
read_constraints
foreach {scene rules} $scene_rc_rules {
    read_spef -corner $scene [dict get $extracted $rules]
}
report_stage $output
report_wire_length -summary -detailed_route
