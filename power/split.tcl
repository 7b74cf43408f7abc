# ---------------------------------------------------------------------------
# split.tcl  Power of every instance of the routed block at tt
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set output   $::env(POWER_OUT)
set tt_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set complete [expr {$::env(POWER_COMPLETE) eq "1"}]
file mkdir $output

# POWER_SRAM_LIB can name another typical SRAM view to compare against
if {[info exists ::env(POWER_SRAM_LIB)]} { set sram_lib $::env(POWER_SRAM_LIB) }
read_liberty $tt_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(POWER_DEF)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set block [ord::get_db_block]

# Ports as the constraints drive and load them. No clock is defined, so
# that every pin, gated clocks included, keeps the activity given below
# in place of the clock's full rate.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \
    -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 0.010 [all_outputs]

# ===========================================================================
# Activity
# ===========================================================================

# Either the sign-off run's annotation (transitions per second and duty of
# every pin and port), a table of the same figures mapped from a trace, or
# a VCD of a simulated span
set annotated 0
set missing 0
if {[info exists ::env(POWER_VCD)]} {
    # The reader wants the clocks, which go again once it has set every pin
    create_clock -name clk_core -period 9.52 [get_ports clk_core]
    create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
    read_vcd -scope $::env(POWER_VCD_SCOPE) $::env(POWER_VCD)
    delete_clock [all_clocks]
    report_activity_annotation
} else {
    set file [open $::env(POWER_ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
            set activity([string map {\\ {}} $name]) [list $rate $duty]
        } elseif {[llength [set fields [split $line \t]]] == 3} {
            lassign $fields name rate duty
            set activity($name) [list $rate $duty]
        }
    }
    close $file
    puts "ACTIVITY [array size activity] names from $::env(POWER_ACTIVITY)"

    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            sta::set_power_pin_activity $pin {*}$activity($name)
            incr annotated
        } elseif {[$pin net] ne "NULL" && ![$pin is_pwr_gnd]} {
            incr missing
            if {$missing <= 5} { puts "NO ACTIVITY $name" }
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists activity($name)]} {
            sta::set_power_input_port_activity $port {*}$activity($name)
        }
    }
    puts "ANNOTATED $annotated pins, $missing connected pins without a figure"
}

# The sign-off annotation covers every pin, so a gap means that the
# activity and the layout do not belong together
if {$complete && $missing > 0} {
    puts "Error: $missing pins have no workload activity"
    exit 1
}

# ===========================================================================
# Clock network
# ===========================================================================

# Nets from each clock port down through buffers, inverters and clock
# gates, with the sinks at their ends
proc sta_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

proc is_clock_cell {master} {
    regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)_} $master
}

set nets {}
foreach port {clk_core clk_fabric} {
    lappend nets [[$block findBTerm $port] getNet]
}
set network {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] { set driver [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [list pin $iterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[[$cell getMaster] isBlock]} {
            set kind macro
        } elseif {[is_clock_cell $master]} {
            set kind [expr {[string match *clkp* $master] ? "gate" : "tree"}]
            foreach output_pin [$cell getITerms] {
                if {[$output_pin isOutputSignal] && [$output_pin getNet] ne "NULL"} {
                    lappend nets [$output_pin getNet]
                }
            }
        } else {
            set kind register
        }
        set lib_pin [lindex [get_lib_pins */$master/$pin_name] 0]
        set capacitance [expr {[get_property $lib_pin capacitance] * [sta::unit_scale capacitance]}]
        lappend network [list [$cell getName] $kind $driver $pin_name $capacitance]
    }
}
puts "CLOCK NETS [llength $nets]"

# ===========================================================================
# Power
# ===========================================================================

# Internal, switching and leakage power of every leaf instance in watts.
# Switching power is that of the nets that the instance drives.
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set flops {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $switching $leakage] \t]
    if {[regexp {__s?e?df} $cell]} { lappend flops $inst }
}
close $table
puts "INSTANCES [llength [sta::network_leaf_instances]], REGISTERS [llength $flops]"

# Clock sinks with their pin capacitance and the rate of the net's driver
set table [open $output/network.tsv w]
puts $table "instance\tkind\tdriver\tpin\tpin_cap_f\tdriver_rate"
foreach sink $network {
    lassign $sink cell kind driver pin_name capacitance
    lassign $driver type object
    if {$type eq "port"} {
        set driver_name $object
        set rate [lindex [get_property [get_ports $object] activity] 0]
    } else {
        set driver_name [[$object getInst] getName]
        set rate [lindex [get_property [sta_pin $object] activity] 0]
    }
    puts $table [join [list $cell $kind $driver_name $pin_name $capacitance $rate] \t]
}
close $table

# Transitions per second at the clock ports as the power engine sees them
foreach port {clk_core clk_fabric} {
    puts "PORT $port [get_property [get_ports $port] activity]"
}

# ===========================================================================
# Register clock pins
# ===========================================================================

# A register's internal power at its clock pin alone: the same register
# with every other pin held still, each at its own duty. The duties are
# read before any is set, because each setting makes the engine propagate
# again on the next reading.
set still {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} { continue }
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set table [open $output/register_clock.tsv w]
puts $table "instance\tclock_internal_w"
foreach inst $flops {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$internal"
}
close $table
puts "POWER FINISHED"
