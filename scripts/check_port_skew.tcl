# ---------------------------------------------------------------------------
# check_port_skew.tcl  Clock arrival at port registers against the mean
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# Port interfaces
#   interface     ports
set interfaces {
    axi           {axi_*}
    pixel         {pix_*}
    sync          {sync_*}
    ahb           {ahb_*}
    core_reset    {rst_core_n}
    fabric_reset  {rst_fabric_n}
    scan          {scan_in* scan_out*}
}

# Share of the period and floor. The larger of the two binds, and a
# register between the two is marked, in case the smaller is meant.
set limit_pct         2.0
set limit_floor       0.300
set macro_limit_pct   3.0
set macro_limit_floor 0.500

# A clock port that still drives this many loads has no tree
set tree_port_loads   32

# ===========================================================================
# Session
# ===========================================================================

set database  $::env(CHECK_SKEW_DB)
set shift_sdc constraints/olearia_warp_shift.sdc
set fast_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# A layout made under a released kit is read with that kit's views, wire
# values and extraction rules
if {[info exists ::env(CHECK_SKEW_KIT)] && $::env(CHECK_SKEW_KIT) ne ""} {
    set kit $::env(CHECK_SKEW_KIT)
    set tech_lef  $kit/lef/sky130_fd_sc_hd.tlef
    set cell_lef  $kit/lef/sky130_fd_sc_hd_merged.lef
    set slow_lib  $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set fast_lib  $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set rc_script $kit/layer_rc.tcl
    set released_rules [dict create]
    foreach {scene rules} $scene_rc_rules {
        dict set released_rules $scene $kit/rcx/[file tail $rules]
    }
    set scene_rc_rules $released_rules
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $database
source $rc_script

set_mode func
set_mode shift
define_scene func_slow  -mode func  -liberty [list $slow_lib $sram_lib]
define_scene func_fast  -mode func  -liberty [list $fast_lib $sram_lib]
define_scene shift_slow -mode shift -liberty [list $slow_lib $sram_lib]
define_scene shift_fast -mode shift -liberty [list $fast_lib $sram_lib]
read_sdc -mode func  $sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# A routed database is extracted, with the largest rules at the slow
# corner and the smallest at the fast one, as routed timing reads it.
# Otherwise wires are estimated from global routes where the database
# keeps them, else from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    file mkdir $::env(CHECK_SKEW_WORK)
    foreach {scene rules} $scene_rc_rules {
        set spef $::env(CHECK_SKEW_WORK)/[file rootname [file tail $rules]].spef
        if {![file exists $spef]} {
            extract_parasitics -ext_model_file $rules
            write_spef $spef
        }
        read_spef -corner $scene $spef
    }
    read_sdc -mode func  $sdc
    read_sdc -mode shift $shift_sdc
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach {scene rules} $scene_rc_rules {
        read_spef -corner $scene $::env(CHECK_SKEW_WORK)/[file rootname [file tail $rules]].spef
    }
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}

set failures 0
set between 0
set over {}
set largest {0.0 1.0 ""}
set block [ord::get_db_block]
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# ===========================================================================
# Clock tree
# ===========================================================================

foreach port {clk_core clk_fabric} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > $tree_port_loads} {
        puts "FAIL port-skew no clock tree: $port drives $loads loads"
        exit 1
    }
}

# ===========================================================================
# Arrivals
# ===========================================================================

# Late arrival of the rising clock edge at a register clock pin, with the
# name of its clock. Late arrivals carry the 5 % derate, on the mean as on
# each register.
proc arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        return [list $clock $late]
    }
    return {}
}

proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock==1] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $found]
}

# A scan flop's select, held by the mode's constants, leaves one of its
# data inputs without effect: SCD with scan_en low, D and DE with it high.
# The timer still checks setup on the unselected pin, so the constant is
# read from the flop's SCE pin.
proc deselected {pin} {
    set port [get_name [get_property $pin liberty_port]]
    set select [get_pins -quiet [get_full_name [get_property $pin instance]]/SCE]
    if {[llength $select] == 0} {
        return 0
    }
    set value [sta::pin_sim_logic_value $select]
    expr {($port eq "SCD" && $value eq "0") || ($port in {D DE} && $value eq "1")}
}

# A register counts only where the mode's constants leave its input pin
# selected and the mode times a path between it and the port
proc timed_ends {ports pins direction scenes} {
    set kept {}
    foreach pin $pins {
        if {$direction eq "input" && [deselected $pin]} {
            continue
        }
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -to $pin -path_delay min_max \
                           -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -from $pin -to $ports -path_delay min_max \
                           -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $paths] > 0} {
            lappend kept $pin
        }
    }
    return $kept
}

proc is_macro {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ===========================================================================
# Port registers against the mean of their clock
# ===========================================================================

puts [format "%-5s %-10s %-13s %-10s %5s  %8s %8s %8s %8s  %s" \
    mode corner interface clock regs "mean" "spread" "worst" "limit" ""]

foreach mode {func shift} {
    set_mode $mode

    # Registers of each interface in this mode
    set members {}
    foreach {interface patterns} $interfaces {
        set ports [get_ports $patterns]
        set inputs  [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
        set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
        set scenes [get_scenes -modes $mode]
        set ends {}
        if {[llength $inputs] > 0} {
            set reached [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
            lappend ends {*}[timed_ends $inputs $reached input $scenes]
        }
        if {[llength $outputs] > 0} {
            set reached [clock_pins [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]]
            lappend ends {*}[timed_ends $outputs $reached output $scenes]
        }
        dict set members $interface [clock_pins $ends]
    }

    foreach scene [get_scenes -modes $mode] {
        set scene_name [get_name $scene]
        set corner [lindex [split $scene_name _] end]

        # Mean over every register of each clock, the point that port
        # budgets count from
        set late {}
        foreach pin [all_registers -clock_pins] {
            set found [arrival $pin $scene_name]
            if {[llength $found] == 2} {
                dict lappend late [lindex $found 0] [lindex $found 1]
            }
        }

        dict for {interface pins} $members {
            if {[llength $pins] == 0} {
                puts [format "%-5s %-10s %-13s no registers" $mode $corner $interface]
                continue
            }

            # An interface can reach registers of both clocks, as the scan
            # outputs do in the functional mode, so each clock is taken alone
            set values {}
            set macros {}
            foreach pin $pins {
                set found [arrival $pin $scene_name]
                if {[llength $found] == 2} {
                    lassign $found clock value
                    dict lappend values $clock [list [get_full_name $pin] $value]
                    if {[is_macro $pin]} {
                        dict set macros $clock 1
                    }
                }
            }
            if {[dict size $values] == 0} {
                puts [format "%-5s %-10s %-13s no clocked registers" $mode $corner $interface]
                incr failures
                continue
            }
            dict for {clock registers} $values {
                set arrivals [lmap register $registers {lindex $register 1}]
                set macro [dict exists $macros $clock]
                set clock_mean [mean [dict get $late $clock]]
                set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
                set worst 0.0
                foreach register $registers {
                    lassign $register name value
                    if {abs($value - $clock_mean) >= $worst} {
                        set worst [expr {abs($value - $clock_mean)}]
                        set worst_name $name
                        set worst_value $value
                    }
                }
                set period [get_property [get_clocks $clock] period]
                if {$macro} {
                    set bounds [list [expr {$macro_limit_pct * $period / 100.0}] $macro_limit_floor]
                } else {
                    set bounds [list [expr {$limit_pct * $period / 100.0}] $limit_floor]
                }
                set limit  [tcl::mathfunc::max {*}$bounds]
                set strict [tcl::mathfunc::min {*}$bounds]
                if {$worst / $limit > [lindex $largest 0] / [lindex $largest 1]} {
                    set largest [list $worst $limit "$interface, $mode, $corner"]
                }
                if {$worst > $limit} {
                    set verdict over
                } elseif {$worst > $strict} {
                    set verdict [format "ok, over the smaller bound %.3f" $strict]
                    incr between
                } else {
                    set verdict ok
                }
                if {$verdict eq "over"} {
                    incr failures
                    lappend over "$interface/$clock $mode $corner [format %.3f $worst] ns"
                }
                puts [format "%-5s %-10s %-13s %-10s %5d  %8.3f %8.3f %8.3f %8.3f  %s%s" \
                    $mode $corner $interface $clock [llength $arrivals] $clock_mean $spread $worst $limit \
                    $verdict [expr {$macro ? " (macros)" : ""}]]
                if {$verdict ne "ok"} {
                    puts [format "%48s worst %s at %.3f ns" "" $worst_name $worst_value]
                }
            }
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures == 0} {
    lassign $largest worst limit where
    puts [format "PASS port-skew every port register within its limit of its clock's mean arrival in both modes at both corners, closest %.3f ns of %.3f ns (%s), %d over the smaller bound" \
        $worst $limit $where $between]
} else {
    puts "FAIL port-skew $failures interface checks over the limit: [join [lrange $over 0 3] {, }]"
    exit 1
}
