# ---------------------------------------------------------------------------
# report_clock_tree.tcl  Clock latency by region and by part
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set input   $::env(CLOCK_REPORT_STAGE)
set results $::env(CLOCK_REPORT_DIR)
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }

# Extracted wires at the slow corner, as routed timing reads them
set spef $results/clock_report.spef
extract_parasitics -ext_model_file $rc_rules_max
write_spef $spef
read_spef -corner func_slow $spef
read_constraints
read_spef -corner func_slow $spef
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
        set ::walked($net) [list 0 0.0 0.0 $port_arrival]
        return $::walked($net)
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    lassign [upstream [$input getNet]] levels cell wire at_net
    set at_input  [late_arrival [sta_pin $input]]
    set at_output [late_arrival [sta_pin $driver]]
    if {$at_input eq "" || $at_output eq ""} {
        set ::walked($net) [list $levels $cell $wire $at_net]
        return $::walked($net)
    }
    set wire [expr {$wire + $at_input - $at_net}]
    set cell [expr {$cell + $at_output - $at_input}]
    set ::walked($net) [list [expr {$levels + 1}] $cell $wire $at_output]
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

foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} { continue }
    lassign [upstream [$iterm getNet]] levels cell wire at_net
    set wire [expr {$wire + $arrival - $at_net}]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : [region_of $inst]}]
    foreach group [list $kind] {
        lappend latency($group) $arrival
        lappend depth($group) $levels
        lappend cell_delay($group) $cell
        lappend wire_delay($group) $wire
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

puts "clk_core at ss, 100 C, late arrivals with the 5 % derate, extracted wires"
puts [format "%-15s %6s  %7s %7s %7s  %7s  %6s  %7s %7s" \
    region sinks mean min max skew levels cells wires]
foreach group {corner west_leg south_leg macros} {
    if {![info exists latency($group)]} { continue }
    set values $latency($group)
    puts [format "%-15s %6d  %7.3f %7.3f %7.3f  %7.3f  %6.1f  %7.3f %7.3f" $group [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [mean $depth($group)] [mean $cell_delay($group)] [mean $wire_delay($group)]]
}
