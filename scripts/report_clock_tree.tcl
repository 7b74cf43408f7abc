# ---------------------------------------------------------------------------
# report_clock_tree.tcl  Clock latency, levels and deepest path
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set input   $::env(CLOCK_REPORT_STAGE)
set results $::env(CLOCK_REPORT_DIR)
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }

# ===========================================================================
# Wires
# ===========================================================================

# A routed layout is extracted at the slow corner, as routed timing reads
# it. A placed one takes the flow's estimate from placement.
set routed [expr {[[$block findNet clk_core] getWire] ne "NULL"}]
if {$routed} {
    set spef $results/clock_report.spef
    extract_parasitics -ext_model_file $rc_rules_max
    write_spef $spef
    read_spef -corner func_slow $spef
    read_constraints
    read_spef -corner func_slow $spef
    set wires "extracted wires"
} else {
    read_constraints
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
set_mode func
set_scene func_slow

# ===========================================================================
# Arrivals
# ===========================================================================

# Late arrival of the clock's rising edge at a pin in ns, derate included.
# Behind an odd number of inverters that edge falls at the pin.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} \
            $text -> rise_early rise_late fall_early fall_late]} {
        if {$rise_late ne "---"} { return $rise_late }
        if {$fall_late ne "---"} { return $fall_late }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc sta_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

proc loads_of {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Routed length of a net, or the half perimeter of its pins when unrouted
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [dbu [$wire getLength]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0.0 }
    dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Levels, cell delay and wire delay from the port to the driver of a net,
# kept for each net so that shared branches are walked once
proc upstream {net} {
    if {[info exists ::walked($net)]} { return $::walked($net) }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set port_arrival 0.0
        foreach bterm [$net getBTerms] {
            set port_arrival [late_arrival [get_ports [$bterm getName]]]
        }
        if {$port_arrival eq ""} {
            set port_arrival 0.0
        }
        set ::walked($net) [list 0 0.0 0.0 $port_arrival {}]
        return $::walked($net)
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    lassign [upstream [$input getNet]] levels cell wire at_net path
    set at_input  [late_arrival [sta_pin $input]]
    set at_output [late_arrival [sta_pin $driver]]
    if {$at_input eq "" || $at_output eq ""} {
        set ::walked($net) [list $levels $cell $wire $at_net $path]
        return $::walked($net)
    }
    set wire [expr {$wire + $at_input - $at_net}]
    set cell [expr {$cell + $at_output - $at_input}]
    lappend path [list $inst [expr {$at_input - $at_net}] [expr {$at_output - $at_input}] $at_output]
    set ::walked($net) [list [expr {$levels + 1}] $cell $wire $at_output $path]
    return $::walked($net)
}

# ===========================================================================
# Sinks by region
# ===========================================================================

set die [$block getDieArea]
set half_x [expr {[$die xMax] / 2}]
set half_y [expr {[$die yMax] / 2}]

proc region_of {inst} {
    lassign [$inst getLocation] x y
    if {$x >= $::half_x} { return south_leg }
    if {$y >= $::half_y} { return west_leg }
    return corner
}

set deepest {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} { continue }
    lassign [upstream [$iterm getNet]] levels cell wire at_net path
    set last_wire [expr {$arrival - $at_net}]
    set wire [expr {$wire + $last_wire}]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : [region_of $inst]}]
    set groups [list $kind all]
    set gated 0
    foreach step $path {
        if {[string match *clkp* [[[lindex $step 0] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} {
        lappend groups gated
    } elseif {$kind eq "corner"} {
        lappend groups ungated_corner
    }
    foreach group $groups {
        lappend latency($group) $arrival
        lappend depth($group) $levels
        lappend cell_delay($group) $cell
        lappend wire_delay($group) $wire
    }
    lappend all_sinks [list $levels $arrival $iterm $path $last_wire]
    if {$deepest eq "" || $levels > [lindex $deepest 0] ||
        ($levels == [lindex $deepest 0] && $arrival > [lindex $deepest 1])} {
        set deepest [list $levels $arrival $iterm $path $last_wire]
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

puts "clk_core at ss, 100 C, late arrivals with the 5 % derate, $wires, stage $input"
puts [format "%-15s %6s  %7s %7s %7s %7s %7s  %7s  %6s %6s  %7s %7s" \
    region sinks mean min p10 p90 max skew levels most cells wires]
foreach group {corner ungated_corner gated west_leg south_leg macros all} {
    if {![info exists latency($group)]} { continue }
    set values $latency($group)
    set sorted [lsort -real $values]
    set p10 [lindex $sorted [expr {int(0.1 * ([llength $sorted] - 1))}]]
    set p90 [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    puts [format "%-15s %6d  %7.3f %7.3f %7.3f %7.3f %7.3f  %7.3f  %6.1f %6d  %7.3f %7.3f" $group [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] $p10 $p90 [tcl::mathfunc::max {*}$values] [spread $values] \
        [mean $depth($group)] [tcl::mathfunc::max {*}$depth($group)] \
        [mean $cell_delay($group)] [mean $wire_delay($group)]]
}

# ===========================================================================
# Cells and wires of the tree
# ===========================================================================

# Every net between the port and the sinks, found from the port down
set nets [list [[$block findBTerm clk_core] getNet]]
set tree_cells {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {![$iterm isInputSignal] || ![regexp {buf|inv|clkp|dly} [$master getName]]} { continue }
        lappend tree_cells $cell
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend nets [$pin getNet]
            }
        }
    }
}
set total_wire 0.0
foreach net $nets {
    set total_wire [expr {$total_wire + [wire_length $net]}]
}
foreach cell $tree_cells {
    incr masters([[$cell getMaster] getName])
}
puts ""
puts [format "Tree of clk_core: %d cells on %d nets, %.0f um of wire" \
    [llength $tree_cells] [llength $nets] $total_wire]
foreach name [lsort [array names masters]] {
    puts [format "  %-34s %6d" $name $masters($name)]
}

# ===========================================================================
# Deepest and median paths
# ===========================================================================

proc print_path {title item} {
    lassign $item levels arrival sink path last_wire
    puts ""
    puts [format "%s: %d cells to %s/%s, late arrival %.3f ns" $title $levels \
        [[$sink getInst] getName] [[$sink getMTerm] getName] $arrival]
    puts [format "%5s  %-44s %-30s %6s %8s  %7s %7s %7s" \
        level instance cell fanout "wire um" "wire ns" "cell ns" "at ns"]
    set level 0
    foreach step $path {
        lassign $step inst wire_ns cell_ns at_output
        incr level
        set net [[lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0] getNet]
        puts [format "%5d  %-44s %-30s %6d %8.1f  %7.3f %7.3f %7.3f" $level [$inst getName] \
            [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [loads_of $net] \
            [wire_length $net] $wire_ns $cell_ns $at_output]
    }
    puts [format "%5s  %-44s %-30s %6s %8s  %7.3f %7s %7.3f" sink [[$sink getInst] getName] \
        [regsub {^sky130_fd_sc_hd__} [[[$sink getInst] getMaster] getName] {}] "" "" $last_wire "" $arrival]
}

print_path "Deepest path" $deepest
set sorted [lsort -real -index 1 $all_sinks]
print_path "Median path" [lindex $sorted [expr {[llength $sorted] / 2}]]
print_path "Latest path" [lindex $sorted end]
