# ---------------------------------------------------------------------------
# timing.tcl  ECO database, modes and corners under the released kit
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib

# A stage that judges clock-pin slews sets with_clock_slew before this
# file, and gets the scene of the slew limit
if {[info exists with_clock_slew] && $with_clock_slew} {
    read_liberty $typ_lib
    lappend scenes {*}$clock_slew_scene
    lappend scene_rc_rules {*}$clock_slew_rules
}
read_db $input
source $rc_script

set block [ord::get_db_block]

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

# The tree stands, so port budgets count from its mean arrival
set ::clock_tree_built 1
proc read_constraints {} {
    read_sdc -mode func  $::sdc
    read_sdc -mode shift $::shift_sdc
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_scene [lindex $::scenes 0]
}
read_constraints

# ---------------------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------------------

set banned {}
set file [open $banned_list]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        lappend banned [string trim $line]
    }
}
close $file
if {[llength $banned] == 0} {
    utl::error FLW 100 "No banned cell in $banned_list."
}

proc banned_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned} {
            lappend found $inst
        }
    }
    return $found
}

set_dont_use [concat $place_dont_use $eco_dont_use $banned]
set_max_fanout $place_max_fanout [current_design]
set_placement_padding -masters $padded_masters -left $tie_padding -right $tie_padding
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

# Each scene reads the released rules of its corner, the largest at ss and
# the smallest at ff. The constraints are read again on the extracted
# wires, because the mean clock arrival that sets the port budgets moved
# 0.06 ns toward sign-off's on them.
proc extract_scenes {stage} {
    set extracted [dict create]
    foreach {scene rules} $::scene_rc_rules {
        if {![dict exists $extracted $rules]} {
            set spef $::eco_results/$stage.[file rootname [file tail $rules]].spef
            extract_parasitics -ext_model_file $rules
            write_spef $spef
            dict set extracted $rules $spef
        }
        read_spef -corner $scene [dict get $extracted $rules]
    }
    read_constraints
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Master, place and orientation of every instance, and the pins of every
# net, before an edit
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

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort $pins]
}

proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
        return 0
    }
    return [expr {[dict get $::cells_before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that nothing else moves
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Signal nets whose pins changed or moved lose their wires, and the
# router takes them up again from the updated global routes
proc destroy_touched_wires {} {
    set touched [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
        set name [$net getName]
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![unchanged [$iterm getInst]]} {
                dict set touched $name $net
                break
            }
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    utl::info FLW 101 "Nets touched by the edit: [dict size $touched], wires taken off: $destroyed."
}

# Detailed routing of the nets whose wires were taken off
proc route_touched {} {
    lassign [split $::route_signal_layers -] bottom top
    detailed_route -output_drc $::eco_results/reports/$::output.drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# One round of repair on the wires at hand. Slews are mended again behind
# the hold buffers.
proc eco_repair {} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $::eco_max_transition [current_design]
    }
    set_scene [lindex $::scenes 0]

    global_route -start_incremental
    take_snapshot
    repair_design
    repair_timing -setup -setup_margin $::eco_setup_margin -sequence $::eco_setup_moves -skip_last_gasp
    skew_late_captures
    repair_timing -hold -hold_margin $::eco_hold_margin
    repair_design
    legalize_changed
    destroy_touched_wires
    global_route -end_incremental
    count_changes
}

# Delays the clock of registers whose setup the flow reads below
# eco_skew_threshold, by a clock buffer in front of their clock pins, one
# for each clock net's group of such registers. A register is taken only
# when the paths from its output keep eco_skew_launch_slack, its data,
# scan and enable inputs keep eco_skew_hold_slack of hold, and no port
# lies behind or ahead of it in either mode, through its data, scan, reset
# or set inputs or its output. A reset-port register of the shift mode
# behind such a buffer stood 0.586 ns of 0.800 from the mean in E7.
proc is_port_register {inst_name} {
    set found 0
    foreach mode {func shift} {
        set_mode $mode
        foreach pin [get_pins -quiet $inst_name/*] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_property $pin is_clock] == 0} {
                foreach start [get_fanin -to $pin -startpoints_only] {
                    if {[get_property $start is_port]} { set found 1 }
                }
            } elseif {$direction eq "output"} {
                foreach end [get_fanout -from $pin -endpoints_only] {
                    if {[get_property $end is_port]} { set found 1 }
                }
            }
        }
    }
    set_mode func
    set_scene func_slow
    return $found
}

proc pin_slack {inst_name pin_name kind} {
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {$pin eq ""} { return INF }
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF"} { return INF }
    return $slack
}

proc skew_late_captures {} {
    set_scene func_slow
    set groups [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count $::eco_skew_max_registers \
        -endpoint_path_count 1 -slack_max $::eco_skew_threshold -scene func_slow]
    set taken 0
    set refused 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} { continue }
        set inst_name [get_full_name [get_property $endpoint instance]]
        set clock_pin [get_pins -quiet $inst_name/CLK]
        if {$clock_pin eq "" || [get_property $endpoint lib_pin_name] ni {D DE SCD SCE}} { continue }
        set slack [get_property $path slack]
        set launch [pin_slack $inst_name Q slack_max]
        set hold INF
        foreach input {D DE SCD SCE} {
            set value [pin_slack $inst_name $input slack_min]
            if {$value ne "INF" && ($hold eq "INF" || $value < $hold)} { set hold $value }
        }
        set reason ""
        if {$launch ne "INF" && $launch < $::eco_skew_launch_slack} {
            set reason [format "launch slack %.3f" $launch]
        } elseif {$hold ne "INF" && $hold < $::eco_skew_hold_slack} {
            set reason [format "hold slack %.3f" $hold]
        } elseif {[is_port_register $inst_name]} {
            set reason "port register"
        }
        if {$reason ne ""} {
            utl::info FLW 140 [format "Late capture refused: %s (setup %.3f ns, %s)." $inst_name $slack $reason]
            incr refused
            continue
        }
        set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $clock_net $clock_pin
        utl::info FLW 141 [format "Late capture: %s (setup %.3f ns, launch %s, hold %s)." $inst_name $slack $launch $hold]
        incr taken
    }
    set buffers 0
    set loads {}
    dict for {clock_net all_pins} $groups {
        for {set first 0} {$first < [llength $all_pins]} {incr first $::eco_skew_group} {
            set pins [lrange $all_pins $first [expr {$first + $::eco_skew_group - 1}]]
            set x 0.0
            set y 0.0
            foreach pin $pins {
                set box [[sta::sta_to_db_pin $pin] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set x [ord::dbu_to_microns [expr {round($x / [llength $pins])}]]
            set y [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]
            insert_buffer -buffer_cell $::eco_skew_cell -load_pins $pins \
                -location [list $x $y] -buffer_name eco_late_capture -net_name eco_late_capture
            lappend loads {*}$pins
            incr buffers
        }
    }
    utl::info FLW 142 "Late captures: $taken registers behind $buffers clock buffers, $refused refused."
    set worst 0.0
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
        if {$slew > $::eco_skew_max_slew} {
            utl::warn FLW 144 [format "Clock pin %s behind a late-capture buffer: slew %.3f ns at ss." \
                [get_full_name $pin] $slew]
        }
    }
    utl::info FLW 145 [format "Worst clock slew behind the late-capture buffers at ss: %.3f ns." $worst]

    # The port budgets count from the register nearest the tree's mean
    # arrival, chosen when the constraints were read: with that register
    # behind a new buffer, every input path read 0.2 ns worse. The
    # constraints are read again on the changed tree.
    read_constraints
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $::eco_max_transition [current_design]
    }
    set_scene func_slow
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -scene func_slow] {
        utl::info FLW 143 [format "After late captures: %s %.3f ns." \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}

proc count_changes {} {
    set added 0
    set resized 0
    set moved 0
    set kept {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} {
            incr added
            continue
        }
        lappend kept $name
        lassign [dict get $::cells_before $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    set removed [expr {[dict size $::cells_before] - [llength $kept]}]
    utl::info FLW 102 "Instances added $added, removed $removed, resized $resized, moved $moved."
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

proc is_clock_gate {master} {
    foreach pattern $::clock_gate_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Register and SRAM clock pins of each clock net, with the larger of the
# rising and falling slews of each at the scene: net name -> {iterm slew}
# pairs
proc clock_pin_slews {scene} {
    set leaves [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} { continue }
            if {[is_clock_gate [$master getName]]} { continue }
            with_output_to_variable text {
                report_slews -digits 4 -scenes $scene [sta::db_to_sta_pin $iterm]
            }
            set slews [regexp -all -inline {\d+\.\d+} $text]
            if {[llength $slews] != 4} {
                utl::error FLW 160 "Slews of [[$iterm getInst] getName] not read: $text"
            }
            lappend sinks [list $iterm [tcl::mathfunc::max {*}$slews]]
        }
        if {[llength $sinks] > 0} {
            dict set leaves [$net getName] $sinks
        }
    }
    return $leaves
}

proc worst_slew {sinks} {
    tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]
}

# Sinks sorted along the longer side of their box and cut at the widest
# gap between neighbours: {gap near far} in dbu, where near is the part
# whose centre lies nearer the cell
proc leaf_cut {cell iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set gap 0
    set at 1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set step [expr {[lindex $sorted $index 1] - [lindex $sorted $index-1 1]}]
        if {$step > $gap} {
            set gap $step
            set at $index
        }
    }
    set low  [lmap item [lrange $sorted 0 $at-1] {lindex $item 0}]
    set high [lmap item [lrange $sorted $at end] {lindex $item 0}]
    set own [lindex [$cell getLocation] $axis]
    set low_centre  [lindex [centre_of $low] $axis]
    set high_centre [lindex [centre_of $high] $axis]
    if {abs($own - $low_centre) <= abs($own - $high_centre)} {
        return [list $gap $low $high]
    }
    return [list $gap $high $low]
}

proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Leaves over the slew target split at their widest gap (settings)
proc split_clock_leaves {leaves} {
    set split 0
    dict for {name sinks} $leaves {
        set worst [worst_slew $sinks]
        if {$worst <= $::eco_leaf_slew_target} { continue }
        set net [$::block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            utl::warn FLW 162 [format "Clock leaf %s: %.4f ns at tt, not split (%d sinks)." \
                $name $worst [llength $sinks]]
            continue
        }
        set cell [$driver getInst]
        lassign [leaf_cut $cell [lmap sink $sinks {lindex $sink 0}]] gap near far
        if {[ord::dbu_to_microns $gap] < $::eco_leaf_gap_um} {
            utl::warn FLW 163 [format "Clock leaf %s: %.4f ns at tt, widest gap %.1f um, not split." \
                $name $worst [ord::dbu_to_microns $gap]]
            continue
        }
        set inputs [lmap iterm [$cell getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            utl::error FLW 164 "Clock leaf $name: its cell [$cell getName] has [llength $inputs] inputs."
        }
        set master [$cell getMaster]
        set new [odb::dbInst_create $::block $master [$cell getName]_split]
        set new_net [odb::dbNet_create $::block [$cell getName]_split_net]
        $new_net setSigType CLOCK
        foreach iterm [$new getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [[lindex $inputs 0] getNet]
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $new_net
            }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $new_net
        }
        $new setLocation {*}[centre_of $far]
        $new setPlacementStatus PLACED
        $new setDoNotTouch [$cell isDoNotTouch]
        utl::info FLW 161 [format "Clock leaf %s: %.4f ns at tt, %d of %d sinks beyond a gap of %.1f um moved to %s (%s)." \
            $name $worst [llength $far] [llength $sinks] [ord::dbu_to_microns $gap] [$new getName] [$master getName]]
        incr split
    }
    utl::info FLW 165 "Clock leaves split: $split."
    return $split
}

# Worst clock-pin slew at tt, and the pins over the limit
proc report_clock_pin_slews {output} {
    set report [open $::eco_results/reports/$output.clock_slews.rpt w]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    dict for {name sinks} [clock_pin_slews [lindex $::clock_slew_scene 0]] {
        foreach sink $sinks {
            lassign $sink iterm slew
            set pin [string map {\\ ""} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
            incr count
            if {$slew > $::eco_clock_slew_limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew > $::eco_leaf_slew_target} {
                puts $report [format "%.4f %s %s" $slew $pin $name]
            }
        }
    }
    close $report
    utl::info FLW 166 [format "Clock pins at tt: %d, worst %.4f ns (%s), %d over %.3f ns." \
        $count $worst $worst_pin $over $::eco_clock_slew_limit]
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------

proc report_eco_stage {output} {
    file mkdir $::eco_results/reports
    set report $::eco_results/reports/$output.rpt
    report_checks -path_delay min_max -group_path_count 10 -format end > $report
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    foreach {scene mode cells} $::scenes {
        utl::info FLW 103 [format "Scene %-10s setup %7.3f ns (tns %8.3f), hold %7.3f ns (tns %8.3f)." $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    utl::info FLW 104 [format "Slew violations %d, capacitance violations %d, fanout violations %d." \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    utl::info FLW 105 "Banned cells: [llength [banned_instances]]."
    report_design_area
}

proc report_clocks {output title} {
    set report [open $::eco_results/reports/$output.clocks.rpt a]
    puts $report "$title"
    close $report
    foreach {scene mode cells} $::scenes {
        report_clock_skew -scenes $scene >> $::eco_results/reports/$output.clocks.rpt
        report_clock_latency -scenes $scene >> $::eco_results/reports/$output.clocks.rpt
    }
}
