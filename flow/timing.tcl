# ---------------------------------------------------------------------------
# timing.tcl  Modes, corners and stage reports behind the tree
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $results/$input.odb
source $rc_script

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

foreach {scene mode cells} $scenes {
    if {$mode ni [lmap known [get_modes] {get_name $known}]} {
        set_mode $mode
    }
}
foreach {scene mode cells} $scenes {
    define_scene $scene -mode $mode -liberty [list $cells $sram_lib]
}

# Port budgets count from a register whose clock arrives at the tree's
# mean when the constraints are read. That register is chosen on the wires
# loaded at the time, so the constraints are read again each time the
# wires change, else the budgets follow a register that the extracted tree
# moved off the mean (0.155 ns early on layout R5).
proc read_constraints {} {
    read_sdc -mode func  $::sdc
    read_sdc -mode shift $::shift_sdc
    foreach mode {shift func} {
        set_mode $mode
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_scene [lindex $::scenes 0]
}
read_constraints

# ---------------------------------------------------------------------------
# Buffer trees
# ---------------------------------------------------------------------------

# Nets and buffers of the tree behind a port
proc port_buffer_tree {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$cell getMaster] isCore]} { continue }
            if {![string match *buf* [[$cell getMaster] getName]]} { continue }
            lappend cells $cell
            foreach pin [$cell getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return [list $nets $cells]
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------

# Paths and checks into the stage's report, and one line of figures for
# each scene into the log. Hold buffers keep the name that repair gives
# them (hold and a number).
proc report_stage {output} {
    set block [ord::get_db_block]
    file mkdir $::results/reports
    set report $::results/reports/$output.rpt
    report_checks -path_delay min_max -group_path_count 10 -format end > $report
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} { continue }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    utl::info FLW 90 [format "Cells %.0f um2, hold buffers %d of %.0f um2 (%.2f %%)." \
        $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    report_design_area
    foreach {scene mode cells} $::scenes {
        utl::info FLW 91 [format "Scene %-10s setup %7.3f ns (tns %8.3f), hold %7.3f ns (tns %8.3f)." $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}
