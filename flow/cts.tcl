# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock pins and repair behind the tree
# ---------------------------------------------------------------------------

source flow/settings.tcl

set step $::env(LAYOUT_STEP)
switch $step {
    tree    { lassign {12_place_detail 13_cts_tree   0} input output ::clock_tree_built }
    repair  { lassign {13_cts_tree     14_cts_repair 1} input output ::clock_tree_built }
    default { utl::error FLW 50 "Unknown clock tree step $step." }
}
source flow/timing.tcl

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

set_dont_use $place_dont_use
set_max_fanout $place_max_fanout [current_design]
set_placement_padding -masters $padded_masters -left $tie_padding -right $tie_padding

# Rising-edge arrival of a clock at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 51 "No arrival of $clock at [get_full_name $pin]."
    }
    return [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

if {$step eq "tree"} {

    # -----------------------------------------------------------------------
    # SRAM clock pins off the tree
    # -----------------------------------------------------------------------

    # The tree builder would give the macros a tree of their own, clocked
    # far from their read-capture registers, so their clock pins leave the
    # net here and join the register tree once it stands.
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter is_clock==1] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend macro_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
    utl::info FLW 52 "SRAM clock pins taken off their nets: [llength $macro_pins]."

    # -----------------------------------------------------------------------
    # Trees
    # -----------------------------------------------------------------------

    estimate_parasitics -placement
    clock_tree_synthesis -max_skew $cts_max_skew
    set ::clock_tree_built 1
    estimate_parasitics -placement

    # -----------------------------------------------------------------------
    # SRAM clock pins on the register tree
    # -----------------------------------------------------------------------

    # Leaves of the ungated tree: nets of register clock pins driven by a
    # buffer or inverter with no clock gate between them and the port
    proc ungated {net} {
        while {[set driver [driver_of $net]] ne "NULL"} {
            set input [input_of [$driver getInst]]
            if {[llength [lmap iterm [[$driver getInst] getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} {
                return 0
            }
            set net [$input getNet]
        }
        return [expr {[llength [$net getBTerms]] > 0}]
    }

    set leaves {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[dict exists $leaves $net]} { continue }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![ungated $net]} { continue }
        lassign [[$driver getInst] getLocation] x y
        dict set leaves $net [list $x $y]
    }
    utl::info FLW 53 "Leaves of the register tree: [dict size $leaves]."

    proc leaf_registers {net} {
        lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
        }
    }

    # Gap between an SRAM pin and the registers of its leaf, worst of the corners
    proc macro_gap {iterm leaf} {
        set registers [leaf_registers $leaf]
        set worst 0.0
        foreach scene {func_slow func_fast} {
            set sum 0.0
            foreach register $registers {
                set sum [expr {$sum + [clock_arrival [sta::db_to_sta_pin $register] clk_core $scene]}]
            }
            set gap [expr {[clock_arrival [sta::db_to_sta_pin $iterm] clk_core $scene] - $sum / [llength $registers]}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
            }
        }
        return $worst
    }

    set db [ord::get_db]
    set hung {}
    foreach item $macro_pins {
        lassign $item iterm old_net
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        set best ""
        dict for {net place} $leaves {
            lassign $place x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        lassign $best distance leaf
        set leaf_cell [[driver_of $leaf] getInst]
        set family [regsub {_\d+$} [[$leaf_cell getMaster] getName] {}]

        # A cell of the leaf's own kind beside the leaf's driver, so that the
        # wire to the pin loads the new cell and not the tree above it
        set cell [odb::dbInst_create $block [$db findMaster ${family}_[lindex $cts_macro_sizes 0]] \
                      macro_clock_buffer_[llength $hung]]
        set net [odb::dbNet_create $block macro_clock_net_[llength $hung]]
        [input_of $cell] connect [[input_of $leaf_cell] getNet]
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} {
                $pin connect $net
            }
        }
        $iterm connect $net
        $cell setLocation {*}[$leaf_cell getLocation]
        $cell setPlacementStatus PLACED
        lappend hung [list $iterm $leaf $cell $family $distance]
    }
    estimate_parasitics -placement

    # Each cell takes the drive that brings its pin nearest its leaf
    foreach item $hung {
        lassign $item iterm leaf cell family distance
        set chosen ""
        foreach size $cts_macro_sizes {
            replace_cell [$cell getName] ${family}_$size
            set gap [macro_gap $iterm $leaf]
            if {$chosen eq "" || abs($gap) < abs([lindex $chosen 1])} {
                set chosen [list $size $gap]
            }
        }
        replace_cell [$cell getName] ${family}_[lindex $chosen 0]
        set_dont_touch [list [$cell getName]]
    }

    file mkdir $results/reports
    set report [open $results/reports/$output.macros.rpt w]
    foreach item $hung {
        lassign $item iterm leaf cell family distance
        puts $report [format "%-34s %-5s %-28s %7.1f um  %-24s %+7.3f ns" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] \
            [dbu $distance] [[$cell getMaster] getName] [macro_gap $iterm $leaf]]
    }
    close $report
    utl::info FLW 54 "SRAM clock pins hung on the register tree: [llength $hung]."

    # -----------------------------------------------------------------------
    # clk_fabric delayed to clk_core
    # -----------------------------------------------------------------------

    set core_mean [mean_clock_arrival clk_core func_slow]
    set port [$block findBTerm clk_fabric]
    set port_box [$port getBBox]
    set chain_x [expr {[$port_box xMax] + [um $fp_core_margin_x] + [um 10.0]}]
    set chain_y [$port_box yMin]
    set chain {}
    set fabric_mean [mean_clock_arrival clk_fabric func_slow]
    while {1} {
        set gap [expr {$core_mean - $fabric_mean}]
        set buffer [insert_buffer -buffer_cell $cts_delay_buffer -net [[$port getNet] getName] \
                        -location [list [dbu $chain_x] [dbu $chain_y]] \
                        -buffer_name fabric_delay_buffer -net_name fabric_delay_net]
        estimate_parasitics -placement
        set fabric_mean [mean_clock_arrival clk_fabric func_slow]
        if {abs($core_mean - $fabric_mean) >= abs($gap)} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            set fabric_mean [mean_clock_arrival clk_fabric func_slow]
            break
        }
        lappend chain $buffer
    }
    if {[llength $chain] > 0} {
        set_dont_touch $chain
    }
    utl::info FLW 55 [format "clk_fabric delayed by %d cells to %.3f ns against %.3f ns of clk_core." \
        [llength $chain] $fabric_mean $core_mean]

    detailed_placement
    check_placement -verbose

    # Port budgets now follow the tree
    estimate_parasitics -placement
    read_constraints
}

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

if {$step eq "repair"} {

    # Buffers of a net that fans out from a port, through buffers only
    # Placement left the reset ports with chains of small buffers, one
    # every 100 um, that took 4.3 ns to cross 2 mm to the stream registers.
    # They are taken out here and the nets buffered again below.
    foreach port $cts_rebuffered_ports {
        set names [lmap cell [lindex [port_buffer_tree $port] 1] {$cell getName}]
        utl::info FLW 57 "$port: [llength $names] buffers taken out."
        if {[llength $names] > 0} {
            remove_buffers {*}$names
        }
    }

    # Every port that switches meets a buffer of its own, kept by later repair
    set_opt_config -keep_port_buffers 1
    buffer_ports -inputs -outputs

    # scan_en is held constant in both modes, so the timer sees no edge on
    # its tree and leaves the long nets from placement slow. The case is
    # lifted while the tree's nets are buffered, then set again as the
    # constraints give it, and the grown tree is held.
    lassign [port_buffer_tree scan_en] tree_nets tree_cells
    foreach net $tree_nets {
        $net setDoNotTouch 0
    }
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_scene [lindex $scenes 0]
    estimate_parasitics -placement
    repair_design -slew_margin $cts_scan_slew_margin
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_scene [lindex $scenes 0]
    lassign [port_buffer_tree scan_en] tree_nets tree_cells
    foreach object [concat $tree_nets $tree_cells] {
        $object setDoNotTouch 1
    }
    utl::info FLW 56 "scan_en tree: [llength $tree_cells] buffers on [llength $tree_nets] nets."

    estimate_parasitics -placement
    read_constraints
    repair_design
    repair_timing -setup -few_cells -setup_margin $cts_setup_margin

    # Hold is mended with plain buffers, since the kit update bans the delay
    # cells and the frozen layout must leave the update little to replace
    set_dont_use $cts_hold_dont_use
    repair_timing -hold -hold_margin $cts_hold_margin
    detailed_placement
    check_placement -verbose
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $output
report_cts > $results/reports/$output.cts.rpt
foreach {scene mode cells} $scenes {
    report_clock_skew -scenes $scene >> $results/reports/$output.cts.rpt
    report_clock_latency -scenes $scene >> $results/reports/$output.cts.rpt
}

write_db  $results/$output.odb
write_def $results/$output.def
