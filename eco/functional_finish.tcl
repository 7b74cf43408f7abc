# ---------------------------------------------------------------------------
# functional_finish.tcl  Fill, final views and extracted timing of the patch
# ---------------------------------------------------------------------------

source flow/settings.tcl

set results $::env(PATCH_RESULTS)
lassign {01_patch 02_fill} input output
set ::clock_tree_built 1
source flow/timing.tcl

# ---------------------------------------------------------------------------
# Stray contacts
# ---------------------------------------------------------------------------

source $::env(LAYOUT_HOOKS)/route.tcl
source flow/stubs.tcl
utl::info FLW 162 "Wiring faults before: [wiring_faults]."
utl::info FLW 163 "Stray contacts removed: [remove_via_stubs]."
utl::info FLW 164 "Wiring faults after: [wiring_faults]."

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/reports/$output.drc.rpt
utl::info FLW 165 "Router violations after fill: [detailed_route_num_drvs]."
utl::info FLW 166 "Antenna violations after fill: [check_antennas]."

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first
write_db      $results/$output.odb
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

read_constraints
foreach {scene rules} $scene_rc_rules {
    read_spef -corner $scene [dict get $extracted $rules]
}
report_stage $output
report_wire_length -summary -detailed_route
