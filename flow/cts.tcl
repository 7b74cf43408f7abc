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

proc sinks_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc output_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

if {$step eq "tree"} {

    # -----------------------------------------------------------------------
    # SRAM clock pins off the tree
    # -----------------------------------------------------------------------

    # The SRAM clock pins leave the net here and join the register tree
    # once it stands, each through a cell of its own that brings it level
    # with the registers of the nearest leaf.
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter is_clock==1] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend macro_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
    utl::info FLW 52 "SRAM clock pins taken off their nets: [llength $macro_pins]."

    # -----------------------------------------------------------------------
    # Cells of the tree
    # -----------------------------------------------------------------------

    # The clk_core tree is built here level by level from the floorplan, of
    # clock inverters, so that every register has an even number of them
    # above it and the same kind of cell at each level.

    # A point clear of the SRAMs and their halos
    proc clear_of_macros {x y} {
        set margin [um [expr {$::macro_halo + 2.0 * $::fp_row_height}]]
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} { continue }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
        return [list $x $y]
    }

    # One cell of the tree at a point in dbu, driven from a net
    proc tree_cell {name master input_net x y} {
        set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [input_of $cell] connect $input_net
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} {
                $pin connect $net
            }
        }
        lassign [clear_of_macros $x $y] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend ::tree_cells $cell
        dict set ::tree_levels $net [expr {[dict get $::tree_levels $input_net] + 1}]
        return $net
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

    # Sinks cut into equal parts at the median of the longer side, then
    # each part again, until there are as many parts as asked (1, 2 or 4)
    proc cut {iterms parts} {
        if {$parts <= 1 || [llength $iterms] < 2} {
            return [list $iterms]
        }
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
        set half [expr {[llength $sorted] / 2}]
        set low  [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}]
        set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
        concat [cut $low [expr {$parts / 2}]] [cut $high [expr {$parts / 2}]]
    }

    # A subtree: at each level the sinks are cut as the list of splits
    # says, and each part gets a cell at its centre. The last level's
    # cells drive the sinks.
    proc subtree {name iterms input_net splits} {
        set parts [cut $iterms [lindex $splits 0]]
        set index 0
        foreach part $parts {
            if {[llength $part] == 0} { continue }
            set net [tree_cell ${name}_$index $::cts_inverter $input_net {*}[centre_of $part]]
            incr index
            if {[llength $splits] > 1} {
                subtree ${name}_[expr {$index - 1}] $part $net [lrange $splits 1 end]
            } else {
                foreach iterm $part {
                    $iterm connect $net
                }
                lappend ::leaf_nets $net
                dict set ::leaf_branch $net $::branch
                dict lappend ::owner_leaves $::owner $net
            }
        }
    }

    # A trunk of cells from the root toward a point, evenly spaced, the
    # last at the point. Its first cell is a buffer where the branch would
    # otherwise have an odd number of inverters.
    proc trunk {name input_net from_x from_y to_x to_y cells inverters} {
        set net $input_net
        for {set index 1} {$index <= $cells} {incr index} {
            set share [expr {double($index) / $cells}]
            set master [expr {$index == 1 && $inverters % 2 ? $::cts_buffer : $::cts_inverter}]
            set net [tree_cell ${name}_$index $master $net \
                         [expr {round($from_x + $share * ($to_x - $from_x))}] \
                         [expr {round($from_y + $share * ($to_y - $from_y))}]]
        }
        return $net
    }

    # -----------------------------------------------------------------------
    # Sinks of the corner and of each leg's SRAMs
    # -----------------------------------------------------------------------

    # A register in a leg belongs to the SRAM along whose south edge it
    # stands, where the SRAM's data leave it, unless the corner's quadrant
    # is nearer than any such edge. Other registers belong to the corner.
    set port_net [[$block findBTerm clk_core] getNet]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set x1 [$core xMax]
    set y1 [$core yMax]
    set quarter_x [um $fp_quarter_x]
    set quarter_y [um $fp_quarter_y]
    set boxes [dict create \
        west_leg  [list $x0 $quarter_y $quarter_x $y1] \
        south_leg [list $quarter_x $y0 $x1 $quarter_y]]

    proc inside {x y box} {
        lassign $box bx0 by0 bx1 by1
        expr {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1}
    }

    set banks [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {leg box} $boxes {
            if {[inside $x $y $box]} {
                dict lappend banks $leg $inst
            }
        }
    }

    # Registers on paths from or to the ports, whose clock the port budgets
    # count from the mean arrival
    set port_cells [dict create]
    set ports [get_ports $cts_port_patterns]
    set inputs  [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
        dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
        if {[get_property $pin is_port]} { continue }
        dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }

    # A leg's port registers take a branch of their own, which is brought
    # to the corner's arrival, while the leg's other registers lead it
    set gates {}
    set corner_sinks {}
    set bank_sinks [dict create]
    set leg_port_sinks [dict create]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[string match $cts_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set owner ""
        dict for {leg box} $boxes {
            if {![inside $x $y $box]} { continue }
            set corner_distance [expr {max($x0 - $x, 0, $x - $quarter_x) + max($y0 - $y, 0, $y - $quarter_y)}]
            foreach bank [dict get $banks $leg] {
                set edge [$bank getBBox]
                set distance [expr {max([$edge xMin] - $x, 0, $x - [$edge xMax]) + abs($y - [$edge yMin])}]
                if {$distance < $corner_distance} {
                    set owner $bank
                    set owner_leg $leg
                    set corner_distance $distance
                }
            }
        }
        if {$owner eq ""} {
            lappend corner_sinks $iterm
        } elseif {[dict exists $port_cells [[$iterm getInst] getName]]} {
            dict lappend leg_port_sinks $owner_leg $iterm
        } else {
            dict lappend bank_sinks $owner $iterm
        }
    }

    # -----------------------------------------------------------------------
    # Root, corner and legs
    # -----------------------------------------------------------------------

    # One inverter by the pin drives the corner's trunk and the clock gates'
    # trunk. The end of the corner's trunk drives the corner's first splits
    # and each leg's trunk.
    set tree_cells {}
    set leaf_nets {}
    set leaf_branch [dict create]
    set owner_leaves [dict create]
    set branch_trunks [dict create]
    set tree_levels [dict create $port_net 0]
    set port_box [[$block findBTerm clk_core] getBBox]
    set root_x [expr {[$port_box xMax] + [um $fp_core_margin_x]}]
    set root_y [$port_box yMin]
    set root_net [tree_cell clock_root $cts_inverter $port_net $root_x $root_y]

    set depth [expr {1 + $cts_corner_trunk + [llength $cts_corner_splits]}]
    lassign [centre_of $corner_sinks] centre_x centre_y
    set corner_net [trunk clock_corner_trunk $root_net $root_x $root_y $centre_x $centre_y \
                        $cts_corner_trunk $depth]
    set branch corner
    set owner corner
    dict set branch_trunks corner [lrange $tree_cells end-[expr {$cts_corner_trunk - 1}] end]
    lassign [[lindex $tree_cells end] getLocation] tap_x tap_y
    subtree clock_corner $corner_sinks $corner_net $cts_corner_splits

    # A leg: its trunk to the middle of its capture registers, a cell for
    # each row of SRAMs, one for each SRAM and its leaves
    foreach {leg tap cells} $cts_legs {
        set rows [dict create]
        set sinks {}
        foreach bank [dict get $banks $leg] {
            if {![dict exists $bank_sinks $bank]} { continue }
            dict lappend rows [[$bank getBBox] yMin] $bank
            lappend sinks {*}[dict get $bank_sinks $bank]
        }
        lassign [centre_of $sinks] centre_x centre_y

        # The leg starts from the end of the corner's trunk ("trunk"), from
        # the output of one of its cells ("trunk1" for the first), or from
        # the corner's first split cell nearest the leg's middle
        set from_net $corner_net
        lassign [list $tap_x $tap_y] from_x from_y
        set above [expr {1 + $cts_corner_trunk}]
        if {[regexp {^trunk(\d+)$} $tap -> index]} {
            set cell [lindex [dict get $branch_trunks corner] [expr {$index - 1}]]
            set from_net [output_net $cell]
            lassign [$cell getLocation] from_x from_y
            set above [expr {1 + $index}]
        } elseif {$tap eq "split"} {
            set best ""
            foreach iterm [sinks_of $corner_net] {
                set cell [$iterm getInst]
                if {![regexp {^clock_corner_\d+$} [$cell getName]]} { continue }
                lassign [$cell getLocation] x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cell $x $y]
                }
            }
            lassign $best distance cell from_x from_y
            set from_net [output_net $cell]
            incr above
        }
        set leg_net [trunk clock_${leg}_trunk $from_net $from_x $from_y $centre_x $centre_y \
                         $cells [expr {$above + $cells + 3}]]
        set branch $leg
        set owner $leg
        dict set branch_trunks $leg [lrange $tree_cells end-[expr {$cells - 1}] end]
        set row_index 0
        foreach row [lsort -integer [dict keys $rows]] {
            set row_sinks [concat {*}[lmap bank [dict get $rows $row] {dict get $bank_sinks $bank}]]
            set row_net [tree_cell clock_${leg}_$row_index $cts_inverter $leg_net {*}[centre_of $row_sinks]]
            set bank_index 0
            foreach bank [dict get $rows $row] {
                set name clock_${leg}_${row_index}_$bank_index
                set sinks_here [dict get $bank_sinks $bank]
                set bank_net [tree_cell $name $cts_inverter $row_net {*}[centre_of $sinks_here]]
                subtree $name $sinks_here $bank_net [list $cts_bank_leaves]
                incr bank_index
            }
            incr row_index
        }
        utl::info FLW 79 [format "%s: %d registers by %d SRAMs in %d rows." \
            $leg [llength $sinks] [llength [dict get $banks $leg]] [dict size $rows]]

        # The leg's port registers: a trunk from the same tap and one level
        # of leaves
        if {[dict exists $leg_port_sinks $leg]} {
            set port_sinks [dict get $leg_port_sinks $leg]
            lassign [centre_of $port_sinks] centre_x centre_y
            set port_feed [trunk clock_${leg}_ports_trunk $from_net $from_x $from_y $centre_x $centre_y \
                               $cts_leg_port_trunk [expr {$above + $cts_leg_port_trunk + 1}]]
            set branch ${leg}_ports
            set owner ${leg}_ports
            dict set branch_trunks ${leg}_ports [lrange $tree_cells end-[expr {$cts_leg_port_trunk - 1}] end]
            subtree clock_${leg}_ports $port_sinks $port_feed [list $cts_leg_port_leaves]
            utl::info FLW 93 [format "%s: %d port registers on a branch of their own." $leg [llength $port_sinks]]
        }
    }

    # -----------------------------------------------------------------------
    # Clock gates
    # -----------------------------------------------------------------------

    # Each gate stands at the middle of its registers with a subtree of two
    # levels below it, or four for a gate of many registers. A trunk from
    # the root reaches the gates in as many cells as bring a gate of two
    # levels level with the ungated registers, a gate counting as two, and
    # each gate takes the point of it that suits its subtree. A gate of four
    # levels has a trunk of its own from the root (cts_deep_gate_trunk
    # cells): on the shared trunk it took the last point before the trunk
    # was slowed for the small gates, and its registers arrived 0.63 and
    # 0.81 ns after the mean (R14d, R14f).
    set gate_subtree 2
    set gate_trunk [expr {$depth - 1 - 2 - $gate_subtree}]
    set registers_of [dict create]
    set tapped_gates {}
    set deep_gates {}
    foreach iterm $gates {
        set cell [$iterm getInst]
        $cell swapMaster [[ord::get_db] findMaster $cts_gate_master]
        set registers [lmap load [[[$cell findITerm GCLK] getNet] getITerms] {
            expr {[$load isInputSignal] ? $load : [continue]}}]
        dict set registers_of $iterm $registers
        $cell setLocation {*}[clear_of_macros {*}[centre_of $registers]]
        $cell setPlacementStatus PLACED
        if {ceil([llength $registers] / double($cts_leaf_sinks)) > $cts_gate_deep_leaves} {
            lappend deep_gates $iterm
        } else {
            lappend tapped_gates $iterm
        }
    }
    lassign [centre_of $tapped_gates] centre_x centre_y
    set gate_feed [trunk clock_gates_trunk $root_net $root_x $root_y $centre_x $centre_y \
                       $gate_trunk [expr {1 + $gate_trunk}]]
    dict set branch_trunks gates [lrange $tree_cells end-[expr {$gate_trunk - 1}] end]
    if {[llength $deep_gates] > 0} {
        lassign [centre_of $deep_gates] centre_x centre_y
        # the root, the trunk and the four levels below the gate
        set deep_feed [trunk clock_deep_gates_trunk $root_net $root_x $root_y $centre_x $centre_y \
                           $cts_deep_gate_trunk [expr {1 + $cts_deep_gate_trunk + 4}]]
        dict set branch_trunks deep_gates [lrange $tree_cells end-[expr {$cts_deep_gate_trunk - 1}] end]
    }
    foreach iterm $gates {
        set cell [$iterm getInst]
        if {$iterm in $deep_gates} {
            set branch deep_gates
            $iterm connect $deep_feed
        } else {
            set branch gates
            $iterm connect $gate_feed
        }
        set gate_net [[$cell findITerm GCLK] getNet]
        dict set tree_levels $gate_net [expr {[dict get $tree_levels [$iterm getNet]] + 1}]
        set registers [dict get $registers_of $iterm]
        set leaves [expr {int(ceil([llength $registers] / double($cts_leaf_sinks)))}]
        set first [expr {$leaves <= 1 ? 1 : $leaves <= 4 ? 2 : 4}]
        set second $first
        while {$first * $second < $leaves} {
            set second [expr {2 * $second}]
        }
        set splits [list $first $second]

        # A gate of many registers gets two levels more, split in two, so
        # that no net of its subtree drives more than a few cells over its
        # registers' whole spread; it then takes an earlier tap
        if {$leaves > $cts_gate_deep_leaves} {
            set last 2
            while {8 * $last < $leaves} {
                set last [expr {2 * $last}]
            }
            set splits [list 2 2 2 $last]
        }
        foreach load $registers {
            $load disconnect
        }
        set owner $iterm
        subtree [$cell getName]_clock $registers $gate_net $splits
    }
    utl::info FLW 69 "Clock gates behind $gate_trunk trunk cells, by their registers: [llength $tapped_gates]; on a trunk of their own: [llength $deep_gates]."

    if {[llength [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} {
        utl::error FLW 67 "clk_core drives sinks of its own after the tree is built."
    }
    utl::info FLW 68 "clk_core tree: [llength $tree_cells] cells, [llength $leaf_nets] leaves, $depth levels."

    # -----------------------------------------------------------------------
    # Balance
    # -----------------------------------------------------------------------

    # The clock gates' and the legs' registers are brought level with the
    # corner's by smaller cells on their trunks, nearest the root first.
    # Within each branch the early leaves then get smaller cells, toward
    # the corner's upper arrivals, as far as the slew at their registers
    # allows.
    # Placed wires are estimated by the extraction rules of the slow
    # corner: on R11's tree they read the legs 0.47 and 0.61 ns later than
    # the corner by the platform's layer values, 0.16 ns earlier and
    # 0.08 ns later by the rules, and 0.02 and 0.22 ns later once routed
    set_extraction_rules_file $rc_rules_max
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement


    proc leaf_arrival {net {count 0}} {
        set sinks [sinks_of $net]
        if {$count > 0} {
            set sinks [lrange $sinks 0 $count-1]
        }
        set sum 0.0
        foreach iterm $sinks {
            set sum [expr {$sum + [clock_arrival [sta::db_to_sta_pin $iterm] clk_core func_slow]}]
        }
        expr {$sum / [llength $sinks]}
    }

    proc branch_leaves {branch} {
        set nets {}
        dict for {net name} $::leaf_branch {
            if {$name eq $branch} {
                lappend nets $net
            }
        }
        return $nets
    }

    proc branch_arrival {branch} {
        set values [lmap net [branch_leaves $branch] {leaf_arrival $net 1}]
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }

    proc slowest_sink_slew {net} {
        tcl::mathfunc::max {*}[lmap iterm [sinks_of $net] {
            get_property [sta::db_to_sta_pin $iterm] slew_max}]
    }

    proc family_of {cell} {
        regsub {_\d+$} [[$cell getMaster] getName] {}
    }


    # A leaf whose registers stand too far apart for its cell to keep their
    # slew within the bound is cut in two at the median, and the second
    # half gets a cell of its own from the same net
    set cuts 0
    set parent_cuts 0
    set waiting $leaf_nets
    for {set round 1} {$round <= $cts_cut_rounds && [llength $waiting] > 0} {incr round} {
        set judged $waiting
        set waiting {}
        foreach net $judged {
            set sinks [sinks_of $net]
            set branch [dict get $leaf_branch $net]
            if {$branch in {gates deep_gates} || [llength $sinks] < 2 || [slowest_sink_slew $net] <= $cts_leaf_slew} { continue }
            set cell [[driver_of $net] getInst]
            lassign [cut $sinks 2] first second
            set owner $branch
            incr cuts
            set new_net [tree_cell [$cell getName]_cut$cuts $cts_inverter [[input_of $cell] getNet] \
                             {*}[centre_of $second]]
            foreach iterm $second {
                $iterm connect $new_net
            }
            $cell setLocation {*}[clear_of_macros {*}[centre_of $first]]
            lappend leaf_nets $new_net
            dict set leaf_branch $new_net $branch
            dict lappend owner_leaves $owner $new_net
            lappend waiting $net $new_net

            # The cell above, once it drives more than its share, is cut
            # in two the same way from the net above it
            set parent_net [[input_of $cell] getNet]
            set loads [sinks_of $parent_net]
            if {[llength $loads] > $cts_cut_parent_loads} {
                set parent [[driver_of $parent_net] getInst]
                lassign [cut $loads 2] first second
                incr parent_cuts
                set new_parent_net [tree_cell [$parent getName]_cut$cuts $cts_inverter \
                                        [[input_of $parent] getNet] {*}[centre_of $second]]
                foreach iterm $second {
                    $iterm connect $new_parent_net
                }
                $parent setLocation {*}[clear_of_macros {*}[centre_of $first]]
            }
        }
        estimate_parasitics -placement
    }
    utl::info FLW 78 "Leaves cut in two for slew: $cuts, and the cells above them: $parent_cuts."

    # A clock gate drives the first cells of its subtree over half its
    # registers' spread. Where its output reads a slew over cts_gate_slew,
    # the repair behind the tree put a buffer after the gate, which the
    # gate's tap chosen below did not count (R13n: seven gates, and the
    # 406 registers of the largest 0.5 ns late). Such a gate gets its
    # buffer here, beside it.
    set gate_buffers 0
    foreach iterm $gates {
        set cell [$iterm getInst]
        set gate_net [[$cell findITerm GCLK] getNet]
        if {[slowest_sink_slew $gate_net] <= $cts_gate_slew} { continue }
        set loads [sinks_of $gate_net]
        set net [tree_cell [$cell getName]_clock_buffer $cts_buffer $gate_net {*}[$cell getLocation]]
        foreach load $loads {
            $load connect $net
        }
        incr gate_buffers
    }
    estimate_parasitics -placement
    utl::info FLW 85 "Clock gates given a buffer at their output: $gate_buffers."

    # The corner's subtrees hold equal numbers of registers, so one over
    # sparse registers has longer nets and arrives late, and no cell of
    # the families is faster than the one it has. The early subtrees are
    # slowed toward the late ones: at each level of cts_subtree_levels, a
    # corner cell whose leaves arrive ahead of the target takes the size
    # that brings them nearest it, while the slew at the cells it drives
    # stays within cts_subtree_slew. The target is the point at
    # cts_subtree_target_share of the first level's subtrees.
    set is_tree_cell [dict create]
    foreach cell $tree_cells {
        dict set is_tree_cell [$cell getName] 1
    }
    proc leaves_below {net} {
        set found {}
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {![dict exists $::is_tree_cell [$inst getName]]} {
                return [list $net]
            }
            lappend found {*}[leaves_below [output_net $inst]]
        }
        return $found
    }
    proc subtree_arrival {cell} {
        set values [lmap net [leaves_below [output_net $cell]] {leaf_arrival $net 1}]
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
    proc corner_cells {level} {
        set found {}
        foreach cell $::tree_cells {
            if {[regexp "^clock_corner(_\\d+){$level}(_cut\\d+)?\$" [$cell getName]]} {
                lappend found $cell
            }
        }
        return $found
    }
    set first_level [corner_cells [lindex $cts_subtree_levels 0]]
    set arrivals [lsort -real [lmap cell $first_level {subtree_arrival $cell}]]
    set subtree_target [lindex $arrivals [expr {int($cts_subtree_target_share * ([llength $arrivals] - 1))}]]
    utl::info FLW 83 [format "Corner subtrees of level %d: %.3f to %.3f ns, toward %.3f ns." \
        [lindex $cts_subtree_levels 0] [lindex $arrivals 0] [lindex $arrivals end] $subtree_target]
    # A cell whose leaves arrive ahead of the target takes the size that
    # brings them nearest it; returns 1 when it was made smaller
    proc slow_cell {cell target} {
        if {$target - [subtree_arrival $cell] < $::cts_balance_step} { return 0 }
        set family [family_of $cell]
        set best ""
        foreach size $::cts_balance_sizes {
            replace_cell [$cell getName] ${family}_$size
            set arrival [subtree_arrival $cell]
            if {[slowest_sink_slew [output_net $cell]] > $::cts_subtree_slew ||
                $arrival > $target + $::cts_balance_step} { continue }
            if {$best eq "" || $arrival > [lindex $best 1]} {
                set best [list $size $arrival]
            }
        }
        if {$best eq ""} {
            set best [list [lindex $::cts_balance_sizes 0] 0]
        }
        replace_cell [$cell getName] ${family}_[lindex $best 0]
        expr {[lindex $best 0] != [lindex $::cts_balance_sizes 0]}
    }
    set slowed 0
    foreach level $cts_subtree_levels {
        foreach cell [corner_cells $level] {
            incr slowed [slow_cell $cell $subtree_target]
        }
    }
    set arrivals [lsort -real [lmap cell $first_level {subtree_arrival $cell}]]
    utl::info FLW 84 [format "Corner cells given smaller cells: %d; subtrees of level %d then %.3f to %.3f ns." \
        $slowed [lindex $cts_subtree_levels 0] [lindex $arrivals 0] [lindex $arrivals end]]

    # A register of the corner or a leg on a path from or to a port whose
    # clock arrives more than cts_port_late before or after the corner's
    # mean is hung on the nearest corner leaf, within cts_port_reach, whose
    # registers arrive within cts_port_window of that mean, since the port
    # budgets count from the mean (R13n: the write strobes
    # u_fill.wr_csb_n[6] and [7], 0.37 ns late on the subtree at the
    # corner's east edge, the only port registers over 0.15 ns late or
    # early once routed; R14h: u_fill.wr_csb_n[1] by bank 1 on the west
    # leg, 0.34 ns early once the leg led the corner)
    set corner_mean [branch_arrival corner]
    set near_mean {}
    foreach net [branch_leaves corner] {
        if {abs([leaf_arrival $net 1] - $corner_mean) <= $cts_port_window} {
            lappend near_mean $net
        }
    }
    # A leg's port registers are judged as the leg will arrive once routed
    # and balanced: its placed arrival plus the estimate's bias, against
    # the corner's mean less the legs' lead
    set moves {}
    foreach branch [concat corner [lmap {leg tap cells} $cts_legs {set leg}]] {
        foreach net [branch_leaves $branch] {
            foreach iterm [sinks_of $net] {
                set inst [$iterm getInst]
                if {![dict exists $port_cells [$inst getName]]} { continue }
                set arrival [clock_arrival [sta::db_to_sta_pin $iterm] clk_core func_slow]
                if {$branch ne "corner"} {
                    set arrival [expr {max($arrival + $cts_leg_estimate_bias, $corner_mean - $cts_leg_lead)}]
                }
                set late [expr {$arrival - $corner_mean}]
                if {abs($late) <= $cts_port_late} { continue }
                lassign [$inst getLocation] x y
                set best ""
                foreach leaf $near_mean {
                    lassign [[[driver_of $leaf] getInst] getLocation] leaf_x leaf_y
                    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $leaf]
                    }
                }
                if {$best eq "" || [lindex $best 0] > [um $cts_port_reach]} {
                    utl::warn FLW 86 [format "Port register %s %+.3f ns from the mean, with no leaf near it within reach." \
                        [$inst getName] $late]
                    continue
                }
                lappend moves [list $iterm [lindex $best 1]]
                utl::info FLW 87 [format "Port register %s %+.3f ns from the mean, hung on %s %.0f um away." [$inst getName] \
                    $late [[[driver_of [lindex $best 1]] getInst] getName] [dbu [lindex $best 0]]]
            }
        }
    }
    foreach move $moves {
        [lindex $move 0] connect [lindex $move 1]
    }
    estimate_parasitics -placement
    utl::info FLW 88 "Port registers hung on leaves nearer the mean: [llength $moves] of [dict size $port_cells]."

    # Each gate takes the point of the gates' trunk, after an even number
    # of inverters, that brings its own registers nearest the corner's,
    # since a gate of 400 registers has a slower subtree than one of 30
    proc choose_taps {target} {
        set taps {}
        set inverters 1
        foreach cell [dict get $::branch_trunks gates] {
            if {[string match *inv* [[$cell getMaster] getName]]} {
                incr inverters
            }
            if {$inverters % 2 == 0} {
                lappend taps [output_net $cell]
            }
        }
        # The last tap first: an earlier one serves only while the gate's
        # clock pin keeps the trunk's slew
        foreach iterm $::tapped_gates {
            set leaves [dict get $::owner_leaves $iterm]
            set best ""
            foreach tap [lreverse $taps] {
                $iterm connect $tap
                set arrival [expr {[tcl::mathop::+ {*}[lmap net $leaves {leaf_arrival $net 1}]] / [llength $leaves]}]
                if {$best ne "" && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $::cts_trunk_slew} {
                    continue
                }
                if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $tap $arrival]
                }
            }
            $iterm connect [lindex $best 0]
        }
    }
    set target [branch_arrival corner]
    choose_taps $target
    # A branch's trunk cells, nearest the root first, take smaller cells
    # while the branch's registers arrive ahead of the target. The gates'
    # trunk is taken from its far end, so that its earlier taps keep their
    # cells, and each gate then chooses its tap again: the largest gate
    # had taken the last tap before the trunk's first four cells were made
    # smaller, and its registers arrived 0.63 ns after the mean (R14d); that
    # gate now has a trunk of its own.
    proc slow_trunk {branch target} {
        set cells [dict get $::branch_trunks $branch]
        if {$branch eq "gates"} {
            set cells [lreverse $cells]
        }
        foreach cell $cells {
            if {$target - [branch_arrival $branch] < $::cts_balance_step} { break }
            set family [family_of $cell]
            set best ""
            foreach size $::cts_balance_sizes {
                replace_cell [$cell getName] ${family}_$size
                set arrival [branch_arrival $branch]
                set slew [get_property [sta::db_to_sta_pin [lindex [sinks_of [output_net $cell]] 0]] slew_max]
                if {$slew > $::cts_trunk_slew || $arrival > $target + $::cts_balance_step} { continue }
                if {$best eq "" || $arrival > [lindex $best 1]} {
                    set best [list $size $arrival]
                }
            }
            if {$best eq ""} {
                set best [list [lindex $::cts_balance_sizes 0] 0]
            }
            replace_cell [$cell getName] ${family}_[lindex $best 0]
        }
    }
    # A leg's port branch is slowed toward the corner's arrival less only the
    # estimate's bias
    foreach branch [dict keys $branch_trunks] {
        if {$branch eq "corner"} { continue }
        set before [branch_arrival $branch]
        if {$branch in {gates deep_gates}} {
            slow_trunk $branch $target
        } elseif {[string match *_ports $branch]} {
            slow_trunk $branch [expr {$target - $cts_leg_estimate_bias}]
        } else {
            slow_trunk $branch [expr {$target - $cts_leg_estimate_bias - $cts_leg_lead}]
        }
        utl::info FLW 75 [format "Registers of %-10s at %.3f ns, then %.3f ns, against %.3f ns." \
            $branch $before [branch_arrival $branch] $target]
    }
    choose_taps $target
    utl::info FLW 92 [format "Registers of gates with their taps chosen again at %.3f ns." [branch_arrival gates]]

    # The gates share one trunk, so a gate of few registers still arrives
    # early (R14b: the registers of the small gates 0.72 ns before the
    # mean, those of the largest 0.65 ns after it). The top levels of
    # each gate's subtree above its leaves are slowed toward the corner's
    # registers as the corner's subtrees were.
    set is_leaf_net [dict create]
    foreach net $leaf_nets {
        dict set is_leaf_net $net 1
    }
    set gate_slowed 0
    foreach iterm $gates {
        set nets [list [[[$iterm getInst] findITerm GCLK] getNet]]
        for {set level 1} {$level <= $cts_gate_balance_levels} {incr level} {
            set cells {}
            foreach net $nets {
                foreach load [sinks_of $net] {
                    set cell [$load getInst]
                    if {[dict exists $is_tree_cell [$cell getName]] &&
                        ![dict exists $is_leaf_net [output_net $cell]]} {
                        lappend cells $cell
                    }
                }
            }
            set nets [lmap cell $cells {output_net $cell}]
            foreach cell $cells {
                incr gate_slowed [slow_cell $cell $target]
            }
        }
    }
    utl::info FLW 89 [format "Cells of the gates' subtrees given smaller cells: %d; gates' registers then at %.3f ns." \
        $gate_slowed [branch_arrival gates]]

    set resized 0
    foreach branch [dict keys $branch_trunks] {
        set nets [branch_leaves $branch]
        if {$branch eq "corner"} {
            set arrivals [lsort -real [lmap net $nets {leaf_arrival $net}]]
            set target [lindex $arrivals [expr {int($cts_leaf_target_share * ([llength $arrivals] - 1))}]]
            set corner_target $target
        } else {
            set target $corner_target
        }
        foreach net $nets {
            set cell [[driver_of $net] getInst]
            set family [family_of $cell]
            set best ""
            foreach size $cts_balance_sizes {
                replace_cell [$cell getName] ${family}_$size
                set arrival [leaf_arrival $net]
                if {[slowest_sink_slew $net] > $cts_leaf_slew || $arrival > $target + $cts_balance_step} { continue }
                if {$best eq "" || $arrival > [lindex $best 1]} {
                    set best [list $size $arrival]
                }
            }
            if {$best eq ""} {
                set best [list [lindex $cts_balance_sizes 0] 0]
            }
            replace_cell [$cell getName] ${family}_[lindex $best 0]
            if {[lindex $best 0] != [lindex $cts_balance_sizes 0]} {
                incr resized
            }
        }
        utl::info FLW 77 [format "Leaves of %-10s toward %.3f ns." $branch $target]
    }
    utl::info FLW 76 "Leaves given smaller cells: $resized of [llength $leaf_nets]."

    # Nets above the leaves take twice the spacing, since the kit release
    # raises the lower layers' coupling
    create_ndr -name clock_trunk -spacing $cts_trunk_spacing
    dict for {net level} $tree_levels {
        if {$level > 0 && [lsearch -exact $leaf_nets $net] < 0 && [driver_of $net] ne "NULL" &&
            [string match clock_* [[[driver_of $net] getInst] getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    set_dont_touch [lmap cell $tree_cells {$cell getName}]

    # -----------------------------------------------------------------------
    # clk_fabric
    # -----------------------------------------------------------------------

    # The short fabric tree is the builder's, of clock buffers, and the
    # core's tree is kept as built
    set fabric_net [[[$block findBTerm clk_fabric] getNet] getName]
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets [list $fabric_net] -buf_list $cts_fabric_buffers \
        -root_buf [lindex $cts_fabric_buffers end] -max_skew $cts_max_skew
    set ::clock_tree_built 1
    read_constraints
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
            if {[$db findMaster ${family}_$size] eq "NULL"} { continue }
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
