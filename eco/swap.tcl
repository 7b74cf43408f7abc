# ---------------------------------------------------------------------------
# swap.tcl  Long clock leaves split, and banned cells replaced by released cells
# ---------------------------------------------------------------------------

source eco/settings.tcl

set input  $eco_start
set output 01_swap
set with_clock_slew 1
source eco/timing.tcl
file mkdir $eco_results/reports

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------

# Every frozen instance but the fillers, which the ECO places anew, for the
# count of moved instances at the end
set file [open $eco_results/reports/frozen_cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} { continue }
    puts $file [join [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $file

extract_scenes 00_frozen
report_eco_stage 00_frozen
report_clocks $output "Frozen cells under the released kit"
report_clock_pin_slews 00_frozen
set frozen_leaves [clock_pin_slews [lindex $clock_slew_scene 0]]

remove_fillers
global_route -start_incremental
take_snapshot

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

set leaves_split [split_clock_leaves $frozen_leaves]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

proc allowed_master {name} {
    set family [regsub "^$::cell_prefix" $name ""]
    foreach pattern $::swap_delay_families {
        if {[string match $pattern $family]} {
            return $::swap_delay_master
        }
    }
    set family [regsub {_[0-9]+$} $family ""]
    foreach drive $::swap_drives {
        set candidate $::cell_prefix${family}_$drive
        if {$candidate ni $::banned && [[ord::get_db] findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

set swapped 0
foreach inst [banned_instances] {
    set from [[$inst getMaster] getName]
    set to [allowed_master $from]
    if {$to eq ""} {
        utl::error FLW 110 "No released cell stands in for $from ([$inst getName])."
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $to
    $inst setDoNotTouch $touch
    utl::info FLW 111 "[$inst getName]: $from replaced by $to."
    incr swapped
}
utl::info FLW 112 "Banned cells replaced: $swapped."

legalize_changed
destroy_touched_wires
global_route -end_incremental
count_changes

# The next stage repairs on extracted wires, so the nets of split leaves
# are routed here
if {$leaves_split > 0} {
    route_touched
    utl::info FLW 167 "Router violations after the split leaves' route: [detailed_route_num_drvs]."
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_eco_stage $output
report_clocks $output "Released cells in place of the banned ones"

write_db $eco_results/$output.odb
