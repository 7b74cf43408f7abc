# ---------------------------------------------------------------------------
# finish.tcl  Fill, final views and extracted timing of the ECO
# ---------------------------------------------------------------------------

source eco/settings.tcl

set input  $eco_results/03_route.odb
set output 04_fill
set with_clock_slew 1
source eco/timing.tcl

# ---------------------------------------------------------------------------
# Stray contacts
# ---------------------------------------------------------------------------

# The router's li1 contacts beside a cell's own on a pin drawn on li1 and
# met1 (flow/stubs.tcl); the wiring check counts each as a loop
source $::env(LAYOUT_HOOKS)/route.tcl
source flow/stubs.tcl
utl::info FLW 135 "Wiring faults before: [wiring_faults]."
utl::info FLW 136 "Stray contacts removed: [remove_via_stubs]."
utl::info FLW 137 "Wiring faults after: [wiring_faults]."

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $eco_results/reports/$output.drc.rpt
utl::info FLW 130 "Router violations after fill: [detailed_route_num_drvs]."
utl::info FLW 131 "Antenna violations after fill: [check_antennas]."

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first
write_db      $eco_results/$output.odb
write_def     $eco_results/$design.final.def
write_verilog -remove_cells $netlist_removed $eco_results/$design.final.v

# ---------------------------------------------------------------------------
# Instances against the frozen layout
# ---------------------------------------------------------------------------

set frozen [dict create]
set file [open $eco_results/reports/frozen_cells.tsv]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set frozen [lindex $fields 0] [lrange $fields 1 end]
}
close $file

set added 0
set resized 0
set moved 0
set macros_moved 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} { continue }
    set name [$inst getName]
    if {![dict exists $frozen $name]} {
        incr added
        continue
    }
    incr kept
    lassign [dict get $frozen $name] old_master x y orient
    if {$old_master ne $master} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        if {[[$inst getMaster] isBlock]} {
            incr macros_moved
        }
    }
}
set removed [expr {[dict size $frozen] - $kept}]
set moved_pct [expr {100.0 * ($moved + $removed) / [dict size $frozen]}]
set report [open $eco_results/reports/$output.changes.rpt w]
puts $report [format "%-28s %8d" "Frozen instances" [dict size $frozen]]
puts $report [format "%-28s %8d" "Added" $added]
puts $report [format "%-28s %8d" "Removed" $removed]
puts $report [format "%-28s %8d" "Resized" $resized]
puts $report [format "%-28s %8d" "Moved" $moved]
puts $report [format "%-28s %8d" "Macros moved" $macros_moved]
puts $report [format "%-28s %8.2f" "Moved or removed (%)" $moved_pct]
puts $report [format "%-28s %8d" "Banned cells" [llength [banned_instances]]]
close $report
utl::info FLW 132 [format "Frozen instances %d: added %d, removed %d, resized %d, moved %d (%.2f %% moved or removed)." \
    [dict size $frozen] $added $removed $resized $moved $moved_pct]
if {$macros_moved > 0} {
    utl::warn FLW 134 "Macros moved: $macros_moved."
}
if {$moved_pct > $eco_moved_limit_pct} {
    utl::warn FLW 133 [format "Moved share %.2f %% is over the limit of %.1f %%." $moved_pct $eco_moved_limit_pct]
}

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_scenes $output
report_eco_stage $output
report_clock_pin_slews $output
report_wire_length -summary -detailed_route
