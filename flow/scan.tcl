# ---------------------------------------------------------------------------
# scan.tcl  Scan flops, chains by location and scan_en tree
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

set step $::env(LAYOUT_STEP)
if {$step eq "cells"} {
    read_db $results/05_pdn.odb
} else {
    read_db $results/07_place_global.odb
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 30 "No port $name."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]}
    }
}

# ===========================================================================
# Scan flops
# ===========================================================================

if {$step eq "cells"} {
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set type [string range $master_name [string length $cell_prefix] end]
        if {![string match $cell_prefix* $master_name] || ![regexp {^e?df} $type]} {
            continue
        }
        set scan_master [$db findMaster ${cell_prefix}s$type]
        if {$scan_master eq "NULL"} {
            utl::error FLW 31 "No scan flop for $master_name."
        }

        # Masters differ in pins, so the flop is made again under its name
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        incr swapped
    }

    # Placement repair would hang chains of buffers on scan_en, so the net
    # is held as it is until the chains step gives it a tree
    $scan_enable setDoNotTouch 1
    global_connect
    utl::info FLW 32 "Swapped $swapped flops for scan flops."

    write_db  $results/06_scan_cells.odb
    write_def $results/06_scan_cells.def
    exit
}

# ===========================================================================
# Chains
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock domain of each flop
# ---------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates
# to a port, and keeps the edge that reaches the flop.
proc clock_root {iterm} {
    set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$falling ? "fall" : "rise"}]]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set inputs [lmap pin [$cell getITerms] {
            expr {[$pin isInputSignal] ? $pin : [continue]}
        }]
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match *inv* [[$cell getMaster] getName]]} {
                set falling [expr {!$falling}]
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return [list [[$iterm getNet] getName] [expr {$falling ? "fall" : "rise"}]]
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm CLK_N]}]
}

set flops [scan_flops]
foreach inst $flops {
    lappend domain([clock_root [clock_pin $inst]]) $inst
}
set domains [lsort -command {apply {{a b} {
    expr {[llength $::domain($b)] - [llength $::domain($a)]}
}}} [array names domain]]
foreach key $domains {
    utl::info FLW 33 [format "Clock domain %-24s %6d flops." [join $key /] [llength $domain($key)]]
}

# ---------------------------------------------------------------------------
# Chains as loops from the scan pins
# ---------------------------------------------------------------------------

# Every scan pin stands on the west edge near the southwest corner, so each
# chain takes a wedge of the L seen from the pins' centre: out along one
# half of the wedge and back along the other, from scan_in to scan_out.
set pin_x 0.0
set pin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set position($port) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set pin_x [expr {$pin_x + [lindex $position($port) 0]}]
        set pin_y [expr {$pin_y + [lindex $position($port) 1]}]
    }
}
set pin_x [expr {$pin_x / (2 * $scan_chains)}]
set pin_y [expr {$pin_y / (2 * $scan_chains)}]

proc polar {inst} {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $::pin_x}]
    set dy [expr {$y - $::pin_y}]
    return [list [expr {hypot($dx, $dy)}] [expr {atan2($dy, $dx)}]]
}

# Rings of one stripe width, outward or inward, each swept in turn across
# the half wedge
proc sweep {insts outward} {
    set keyed {}
    foreach inst $insts {
        lassign [polar $inst] radius angle
        set ring [expr {int([ord::dbu_to_microns [expr {round($radius)}]] / $::scan_stripe)}]
        set rank [expr {$outward ? $ring : -$ring}]
        set across [expr {$ring % 2 ? -$angle : $angle}]
        lappend keyed [list $rank $across $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# A synchronizer's first stage may feed no other cell, so it can end no
# chain and stand before no lockup latch
proc is_first_stage {inst} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Shortest hops from a start point, for the few flops of a small domain
proc nearest_walk {insts x y} {
    set walk {}
    while {[llength $insts]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend walk $inst
        lassign [$inst getLocation] x y
        set insts [lreplace $insts $best $best]
    }
    return $walk
}

proc median_angle {insts} {
    set angles [lsort -real [lmap inst $insts {lindex [polar $inst] 1}]]
    return [lindex $angles [expr {[llength $angles] / 2}]]
}

# Chains by their pins from south to north take the wedges in the same turn
set chain_order [lsort -real -index 1 [lmap chain [lsort [array names position scan_in*]] {
    regexp {\[(\d+)\]} $chain -> number
    list $number [expr {[lindex $position(scan_in\[$number\]) 1] + [lindex $position(scan_out\[$number\]) 1]}]
}]]
set chain_order [lmap item $chain_order {lindex $item 0}]

# The largest clock domain fills the wedges. A smaller domain joins the
# chain whose wedge holds its median flop, as one run of flops, so that the
# chain still starts and ends in the domain that times scan_in and scan_out.
set main_key [lindex $domains 0]
set main_flops [lsort -real -index 1 [lmap inst $domain($main_key) {list $inst [lindex [polar $inst] 1]}]]
set main_flops [lmap item $main_flops {lindex $item 0}]
set total [llength [scan_flops]]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]

# Wedge bounds before the small domains join, to find their chains
set bounds {}
set first 0
for {set wedge 0} {$wedge < $scan_chains - 1} {incr wedge} {
    incr first [expr {$base + ($wedge < $extra ? 1 : 0)}]
    lappend bounds [lindex [polar [lindex $main_flops [expr {min($first, [llength $main_flops] - 1)}]]] 1]
}
foreach key [lrange $domains 1 end] {
    set angle [median_angle $domain($key)]
    set wedge 0
    foreach bound $bounds {
        if {$angle >= $bound} { incr wedge }
    }
    lappend guests($wedge) $key
}

set first 0
for {set wedge 0} {$wedge < $scan_chains} {incr wedge} {
    set chain [lindex $chain_order $wedge]
    set length [expr {$base + ($wedge < $extra ? 1 : 0)}]
    set guest_flops {}
    if {[info exists guests($wedge)]} {
        foreach key $guests($wedge) {
            lappend guest_flops [list $key $domain($key)]
            incr length -[llength $domain($key)]
        }
    }
    set wedge_flops [lrange $main_flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Out along the half that faces scan_in, back along the other
    set middle [expr {[llength $wedge_flops] / 2}]
    set low  [lrange $wedge_flops 0 [expr {$middle - 1}]]
    set high [lrange $wedge_flops $middle end]
    if {[lindex $position(scan_in\[$chain\]) 1] <= [lindex $position(scan_out\[$chain\]) 1]} {
        set loop [concat [sweep $low 1] [sweep $high 0]]
    } else {
        set loop [concat [sweep $high 1] [sweep $low 0]]
    }
    set loop_keys [lrepeat [llength $loop] $main_key]

    # Each small domain goes in after the flop of the loop nearest to it
    foreach guest $guest_flops {
        lassign $guest key flops
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $flops]}]
        set centre_y [expr {$sum_y / [llength $flops]}]
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $loop] - 1} {incr index} {
            if {[lindex $loop_keys $index] ne $main_key || [lindex $loop_keys $index+1] ne $main_key
                    || [is_first_stage [lindex $loop $index]]} {
                continue
            }
            lassign [[lindex $loop $index] getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [[lindex $loop $best] getLocation] x y
        set run [nearest_walk $flops $x $y]
        set last [expr {[llength $run] - 1}]
        while {$last >= 0 && [is_first_stage [lindex $run $last]]} {
            incr last -1
        }
        if {$last >= 0} {
            set run [linsert [lreplace $run $last $last] end [lindex $run $last]]
        }
        set loop      [linsert $loop      $best+1 {*}$run]
        set loop_keys [linsert $loop_keys $best+1 {*}[lrepeat [llength $run] $key]]
    }
    set members($chain) $loop
    set keys($chain)    $loop_keys
}
if {$first != [llength $main_flops]} {
    utl::error FLW 38 "Wedges took $first of [llength $main_flops] flops of [join $main_key /]."
}

# A chain must not end on a synchronizer's first stage, which would carry a
# metastable value to scan_out: the last other flop of the chain moves to
# its end instead.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {[llength $members($chain)] - 1}]
    while {$index >= 0 && [is_first_stage [lindex $members($chain) $index]]} {
        incr index -1
    }
    if {$index >= 0} {
        set inst [lindex $members($chain) $index]
        set key  [lindex $keys($chain) $index]
        set members($chain) [linsert [lreplace $members($chain) $index $index] end $inst]
        set keys($chain)    [linsert [lreplace $keys($chain) $index $index] end $key]
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set lockup_master [$db findMaster $scan_lockup]
set report [open $results/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    set previous_key ""
    set previous_inst "NULL"
    set index 0
    foreach inst $members($chain) key $keys($chain) {

        # Lockup latch on the launching clock, open while it is low, so
        # the next domain captures half a period later
        if {$previous_key ne "" && $key ne $previous_key} {
            if {[lindex $previous_key 1] ne "rise"} {
                utl::warn FLW 34 "Chain $chain leaves a falling-edge domain; its lockup latch needs checking."
            }
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$lockups]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[clock_pin $previous_inst] getNet]
            lassign [$previous_inst getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            set previous [pin_net [$latch findITerm Q] scan_lockup_$chain\_$lockups\_q]
            puts $report "chain $chain lockup [$latch getName] [join $previous_key /] [join $key /]"
            incr lockups
        }

        [$inst findITerm SCD] connect $previous
        set previous [pin_net [$inst findITerm Q] scan_chain_$chain\_$index]
        puts $report "chain $chain flop $index [$inst getName] [join $key /]"
        set previous_key  $key
        set previous_inst $inst
        incr index
    }

    # The scan output leaves its tie and joins the last flop
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        $bterm disconnect
        if {[llength $loads] == 0} {
            foreach iterm [$old getITerms] {
                set cell [$iterm getInst]
                $iterm disconnect
                set outputs [lmap pin [$cell getITerms] {
                    expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
                }]
                if {[llength $outputs] == 0} {
                    odb::dbInst_destroy $cell
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    utl::info FLW 35 [format "Chain %d: %d flops." $chain [llength $members($chain)]]
}
close $report
utl::info FLW 36 "Stitched $total flops into $scan_chains chains with $lockups lockup latches."

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------

# The sinks are halved along the longer side until each group fits one
# buffer, level by level up to the port
proc split_sinks {sinks} {
    if {[llength $sinks] <= $::scan_fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
    set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide ? 1 : 2}]
    set keyed [lsort -integer -index 0 [lmap sink $sinks {
        list [lindex [$sink getAvgXY] $index] $sink
    }]]
    set half [expr {[llength $keyed] / 2}]
    set low  [lmap item [lrange $keyed 0 $half-1] {lindex $item 1}]
    set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
    return [concat [split_sinks $low] [split_sinks $high]]
}

set enable [port_net scan_en]
$enable setDoNotTouch 0
set sinks [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set tree [list $enable]
set buffer_master [$db findMaster $scan_buffer]
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set drivers {}
    foreach group [split_sinks $sinks] {
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$level\_$buffers]
        set net [odb::dbNet_create $block scan_en_$level\_$buffers]
        set x 0
        set y 0
        foreach sink $group {
            $sink disconnect
            $sink connect $net
            lassign [$sink getAvgXY] found sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable
        lappend drivers [$buffer findITerm A]
        lappend tree $net $buffer
        incr buffers
    }
    set sinks $drivers
    incr level
}
utl::info FLW 37 "scan_en tree: $buffers buffers in $level levels."

# Repair leaves the tree as built
foreach object $tree {
    $object setDoNotTouch 1
}

global_connect
write_db  $results/08_scan_chains.odb
write_def $results/08_scan_chains.def
