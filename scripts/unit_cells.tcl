# ---------------------------------------------------------------------------
# unit_cells.tcl  Cell count of a flat netlist by unit instance
# ---------------------------------------------------------------------------

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh unit_cells.tcl NETLIST"
    exit 2
}
set channel [open [lindex $argv 0] r]

# Instance names carry the path of their unit, as u_lane[2].u_recip._123_;
# cells with no path are the top's own glue
set counts [dict create]
set total 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    set parts [split $name .]
    if {[llength $parts] == 1} {
        set unit (top)
    } elseif {[regexp {^u_\w+\[\d+\]$} [lindex $parts 0]] && [string match u_* [lindex $parts 1]]} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    dict incr counts $unit
    incr total
}
close $channel

if {$total == 0} {
    puts stderr "unit_cells: no cell instances found in [lindex $argv 0]"
    exit 1
}
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts [format "%-24s %8d" $unit [dict get $counts $unit]]
}
puts [format "%-24s %8d" total $total]
