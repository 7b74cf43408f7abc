# ---------------------------------------------------------------------------
# gate_timing.tcl  Clock arrivals and enable slack of registers at ss
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set output $::env(POWER_OUT)
file mkdir $output

read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(POWER_DEF)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# ===========================================================================
# Registers and clock gates
# ===========================================================================

# Late arrival of the clock's rising edge at a pin, in ns. Behind an odd
# number of inverters that edge falls at the pin.
proc arrival {pin {edge rise}} {
    set value [get_property $pin arrival_max_$edge]
    expr {$value eq "" ? "NA" : $value}
}

proc slack {pin} {
    set value [get_property $pin slack_max]
    expr {$value eq "" || $value > 1e6 ? "NA" : $value}
}

proc sta_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# The leaf driver's clock input is where a gate for a register would take
# its clock, one cell earlier than the register
proc leaf_driver {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return NULL
}

proc leaf_arrival {iterm} {
    set cell [leaf_driver $iterm]
    if {$cell ne "NULL"} {
        set edge [expr {[regexp {__(clk)?inv_} [[$cell getMaster] getName]] ? "fall" : "rise"}]
        foreach pin_name {A CLK} {
            if {[set input [$cell findITerm $pin_name]] ne "NULL"} {
                return [arrival [sta_pin $input] $edge]
            }
        }
    }
    return NA
}

set table [open $output/registers_ss.tsv w]
puts $table "instance\tcell\tclock_arrival_ns\tenable_slack_ns\tdata_slack_ns\tleaf_driver\tleaf_arrival_ns"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(s?e?df|sdlclkp)} $master]} { continue }
    set clock [$inst findITerm CLK]
    set name [$inst getName]
    set enable "NA"
    set data "NA"
    if {[set term [$inst findITerm DE]] ne "NULL"} { set enable [slack [sta_pin $term]] }
    if {[set term [$inst findITerm GATE]] ne "NULL"} { set enable [slack [sta_pin $term]] }
    if {[set term [$inst findITerm D]] ne "NULL"} { set data [slack [sta_pin $term]] }
    set driver [leaf_driver $clock]
    set driver [expr {$driver eq "NULL" ? "NA" : [$driver getName]}]
    set leaf [leaf_arrival $clock]
    puts $table [join [list [string map {\\ {}} $name] $master [arrival [sta_pin $clock]] $enable $data \
        [string map {\\ {}} $driver] $leaf] \t]
}
close $table

# SRAM ports: a gate on a port's clock would take its enable from the
# port's select
set table [open $output/macros_ss.tsv w]
puts $table "instance\tport\tclock_arrival_ns\tselect_slack_ns\tleaf_arrival_ns"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach port {0 1} {
        set clock [$inst findITerm clk$port]
        set select [sta_pin [$inst findITerm csb$port]]
        puts $table [join [list [string map {\\ {}} [$inst getName]] $port [arrival [sta_pin $clock]] \
            [slack $select] [leaf_arrival $clock]] \t]
    }
}
close $table
puts "TIMING FINISHED"
