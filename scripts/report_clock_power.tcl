# ---------------------------------------------------------------------------
# report_clock_power.tcl  Power of the clk_core network at tt
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set database $::env(CLOCK_POWER_DB)
set activity $::env(CLOCK_POWER_ACTIVITY)
set tt_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set nom_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
set supply   1.80

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $tt_lib
read_liberty $sram_lib
read_db $database
source $rc_script
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $nom_rules

set block [ord::get_db_block]
set period [get_property [get_clocks clk_core] period]

# ===========================================================================
# Network
# ===========================================================================

# Nets from the port down through buffers, inverters and clock gates, and
# the sinks at their ends
set nets [list [[$block findBTerm clk_core] getNet]]
set tree_cells {}
set gates {}
set register_pins {}
set macro_pins {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} {
            lappend macro_pins $iterm
            continue
        }
        if {![regexp {buf|inv|clkp} [$master getName]]} {
            lappend register_pins $iterm
            continue
        }
        if {[string match *clkp* [$master getName]]} {
            lappend gates $cell
        } else {
            lappend tree_cells $cell
        }
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend nets [$pin getNet]
            }
        }
    }
}

# ===========================================================================
# Activity
# ===========================================================================

# The workload's activity of each pin, as the sign-off run recorded it in
# transitions per second
set file [open $activity]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set ::workload([string map {\\ {}} $name]) [list $rate $duty]
    }
}
close $file

proc pin_name {iterm} {
    return "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# Transitions per second at a pin; a pin that the workload did not record
# stops the report
proc density {iterm} {
    set name [string map {\\ {}} [pin_name $iterm]]
    if {![info exists ::workload($name)]} {
        utl::error FLW 160 "No workload activity for $name."
    }
    return [lindex $::workload($name) 0]
}

proc annotate {iterm} {
    lassign $::workload([string map {\\ {}} [pin_name $iterm]]) rate duty
    set_power_activity -pins [sta_pin $iterm] -activity [expr {$rate * $::period * 1e-9}] -duty $duty
}

foreach cell [concat $tree_cells $gates] {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
        density $iterm
        annotate $iterm
    }
}

# ===========================================================================
# Power
# ===========================================================================

# Switching power of a capacitance in farads at a pin's rate
proc switching {capacitance rate} {
    expr {0.5 * $capacitance * $::supply * $::supply * $rate}
}

# Pin and wire capacitance of a net in farads, from the extracted wires
proc net_capacitance {net} {
    with_output_to_variable text [list report_net -digits 6 [get_full_name [get_nets [$net getName]]]]
    set number {([0-9.]+(?:e[-+]?[0-9]+)?)}
    if {![regexp "Pin capacitance: $number" $text -> pins] ||
        ![regexp "Wire capacitance: $number" $text -> wire]} {
        utl::error FLW 161 "No capacitance of net [$net getName]."
    }
    set scale [sta::unit_scale capacitance]
    list [expr {$pins * $scale}] [expr {$wire * $scale}]
}

proc pin_capacitance {iterm} {
    set pin [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    expr {[get_property [lindex $pin 0] capacitance] * [sta::unit_scale capacitance]}
}

set power [dict create cells 0.0 gates 0.0 wires 0.0 registers 0.0 macros 0.0]

# Cells: internal and leakage power, and the switching of their inputs
foreach {group cells} [list cells $tree_cells gates $gates] {
    foreach cell $cells {
        lassign [sta::instance_power [get_cells [get_full_name [get_cells [$cell getName]]]] [sta::cmd_scene]] \
            internal switched leakage total
        dict set power $group [expr {[dict get $power $group] + $internal + $leakage}]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
            dict set power $group [expr {[dict get $power $group] + \
                [switching [pin_capacitance $iterm] [density $iterm]]}]
        }
    }
}

# Wires, at the rate of their driver
foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        set rate [lindex $::workload(clk_core) 0]
    } else {
        set rate [density $driver]
    }
    lassign [net_capacitance $net] pins wire
    dict set power wires [expr {[dict get $power wires] + [switching $wire $rate]}]
}

# Clock pins of registers and SRAMs, at the rate of the net that drives them
foreach {group pins} [list registers $register_pins macros $macro_pins] {
    foreach iterm $pins {
        set rate [lindex $::workload(clk_core) 0]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set rate [density $other] }
        }
        dict set power $group [expr {[dict get $power $group] + [switching [pin_capacitance $iterm] $rate]}]
    }
}

set total [tcl::mathop::+ {*}[dict values $power]]
puts "clk_core network at tt, 25 C, 1.80 V, extracted wires, workload activity"
puts [format "%-24s %8s %8s" part count mW]
foreach {group label count} [list cells "tree cells" [llength $tree_cells] \
                                  wires "clock wires" [llength $nets] \
                                  registers "register clock pins" [llength $register_pins] \
                                  macros "SRAM clock pins" [llength $macro_pins] \
                                  gates "clock gates" [llength $gates]] {
    puts [format "%-24s %8d %8.2f" $label $count [expr {1e3 * [dict get $power $group]}]]
}
puts [format "%-24s %8s %8.2f" total "" [expr {1e3 * $total}]]
