# ---------------------------------------------------------------------------
# functional.tcl  Functional patch of the routed frozen layout
# ---------------------------------------------------------------------------

source flow/settings.tcl

set results $::env(PATCH_RESULTS)
set edits   $::env(PATCH_EDITS)
lassign {00_base 01_patch} input output
set ::clock_tree_built 1
source flow/timing.tcl
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set bottom_layer [lindex [split $route_signal_layers -] 0]
set top_layer    [lindex [split $route_signal_layers -] 1]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort $pins]
}

proc take_snapshot {} {
    set ::cells_before [dict create]
    foreach inst [$::block getInsts] {
        dict set ::cells_before [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::nets_before [dict create]
    foreach net [$::block getNets] {
        dict set ::nets_before [$net getName] [net_pins $net]
    }
}

proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
        return 0
    }
    return [expr {[dict get $::cells_before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

global_route -start_incremental
take_snapshot

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 150 "Patch names instance $name, which the layout lacks."
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 151 "Patch names net $name, which the layout lacks."
    }
    return $net
}

set added {}
set file [open $edits]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    if {[string trim $line] eq ""} { continue }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        add_net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        add_instance {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 152 "Patch names cell $master_name, which the kit lacks."
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $fields kind inst_name pin net_name
            set iterm [[find_inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 153 "Instance $inst_name has no pin $pin."
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [find_net $net_name]
        }
        remove_instance {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            utl::error FLW 154 "Unknown patch line: $line"
        }
    }
}
global_connect
utl::info FLW 155 "Patch lines applied: [llength $lines], cells added: [llength $added]."

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

# Each new cell goes to the middle of the pins that it joins, and the fill
# around it, in its row and the rows beside, makes room. Every other cell
# is locked while the new ones are legalized, and the finishing stage
# fills what is left over.
if {[llength $added] > 0} {
    foreach inst $added {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || ![[[$other getInst] getMaster] isCore]} { continue }
                set box [[$other getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 156 "New cell [$inst getName] joins no placed cell."
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        set margin [expr {max(3 * [[$inst getMaster] getWidth], [ord::microns_to_dbu 5.0])}]
        set height [[$inst getMaster] getHeight]
        foreach other [$block getInsts] {
            if {[[$other getMaster] getName] ni $fill_masters} { continue }
            set near [$other getBBox]
            if {[$near xMax] > [$box xMin] - $margin && [$near xMin] < [$box xMax] + $margin &&
                [$near yMax] > [$box yMin] - $height && [$near yMin] < [$box yMax] + $height} {
                odb::dbInst_destroy $other
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets whose pins changed, or whose cells are new or moved, lose
# their wires and are routed again
proc destroy_touched_wires {} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
        set name [$net getName]
        set changed [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {![unchanged [$iterm getInst]]} {
                    set changed 1
                    break
                }
            }
        }
        if {!$changed} { continue }
        lappend touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 157 "Nets touched by the patch: [llength $touched] ([join [lsort $touched] {, }])."
    return $touched
}

proc route_touched {} {
    detailed_route -output_drc $::results/reports/$::output.drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}

set touched [destroy_touched_wires]
global_route -end_incremental
route_touched
utl::info FLW 158 "Router violations after the patch: [detailed_route_num_drvs]."

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The new wires can break the antenna rules, so diodes and another route
# follow until none is left
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    utl::info FLW 159 "Antenna violations before round $round: $violations."
    if {$violations == 0} { break }
    global_route -start_incremental
    take_snapshot
    repair_antennas $route_diode -ratio_margin $route_antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    destroy_touched_wires
    global_route -end_incremental
    route_touched
}
utl::info FLW 160 "Router violations left: [detailed_route_num_drvs]."
utl::info FLW 161 "Antenna violations left: [check_antennas -report_file $results/reports/$output.antenna.rpt]."

write_db $results/$output.odb
