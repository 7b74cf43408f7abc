# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------

source flow/settings.tcl

set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def    $::env(CHECK_PLACED_DEF)
set failures 0

proc pass {check detail} {
    puts [format "PASS %-14s %s" $check $detail]
}

proc fail {check detail} {
    puts [format "FAIL %-14s %s" $check $detail]
    incr ::failures
}

proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set db [ord::get_db]

# ===========================================================================
# Utilization at the floorplan
# ===========================================================================

# The floorplan DEF is read as text, since one session holds one design
set channel [open $floorplan_def r]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1
set start [string first "\nCOMPONENTS " $text]
set end   [string first "\nEND COMPONENTS" $text]
set cell_area  0.0
set macro_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [string range $text $start $end]] {
    set cell [$db findMaster $master]
    set area [expr {[dbu [$cell getWidth]] * [dbu [$cell getHeight]]}]
    if {[$cell isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
unset text
set width  [expr {double($die_x1 - $die_x0) / $def_units}]
set height [expr {double($die_y1 - $die_y0) / $def_units}]
set l_core [expr {($width - 2 * $fp_core_margin_x) * ($height - 2 * $fp_core_margin_y) \
                  - $width * $height / 4.0}]
set utilization [expr {($cell_area + $macro_area) / $l_core}]
set detail [format "%.2f %% over the L (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core), target %.1f +/- %.1f %%" \
    [expr {100 * $utilization}] $cell_area $macro_area $l_core \
    [expr {100 * $fp_utilization}] [expr {100 * $fp_util_tolerance}]]
if {abs($utilization - $fp_utilization) <= $fp_util_tolerance} {
    pass utilization $detail
} else {
    fail utilization $detail
}

# ===========================================================================
# Placed layout
# ===========================================================================

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set quarter_x [expr {$die_x / 2}]
set quarter_y [expr {$die_y / 2}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# ---------------------------------------------------------------------------
# Notch keep-out
# ---------------------------------------------------------------------------

set notch [list $quarter_x $quarter_y $die_x $die_y]
set intruders [lmap inst [$block getInsts] {
    expr {[overlaps [$inst getBBox] {*}$notch] ? [$inst getName] : [continue]}
}]
set rows [lmap row [$block getRows] {
    expr {[overlaps [$row getBBox] {*}$notch] ? [$row getName] : [continue]}
}]
if {[llength $intruders] || [llength $rows]} {
    fail notch-cells "[llength $intruders] cells and [llength $rows] rows in the notch, first [lindex $intruders 0] [lindex $rows 0]"
} else {
    pass notch-cells "no cell or row in the notch"
}

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $quarter_x && [$box yMin] <= $quarter_y \
            && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
        set hard 1
    }
}
if {$hard} {
    pass notch-blockage "hard placement blockage over the notch"
} else {
    fail notch-blockage "no hard placement blockage covers the notch"
}

# Obstructions may stand off the notch edge by the layer's wide spacing
foreach name {met1 met2 met3 met4 met5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set slack [$layer findV55Spacing [um 1000] [um 1000]]
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $quarter_x + $slack \
                && [$box yMin] <= $quarter_y + $slack && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
            set covered 1
        }
    }
    if {!$covered} {
        fail notch-routing "no obstruction on $name covers the notch"
    }
}

set supply_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps $sbox {*}$notch]} {
                incr supply_in_notch
            }
        }
    }
}
set pins_in_notch {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                lappend pins_in_notch [$bterm getName]
            }
        }
    }
}

# Signal wires are read from the DEF's NETS section: segment points and vias
set signal_in_notch 0
set signal_layers {}
set channel [open $placed_def r]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} { break }
    if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+)(.*)} $line -> layer rest]} { continue }
    dict incr signal_layers $layer
    set x 0
    set y 0
    foreach {match px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
        if {$px ne "*"} { set x [expr {$px * [$block getDbUnitsPerMicron] / $def_units}] }
        if {$py ne "*"} { set y [expr {$py * [$block getDbUnitsPerMicron] / $def_units}] }
        if {$x > $quarter_x && $y > $quarter_y} {
            incr signal_in_notch
        }
    }
}
close $channel
if {$supply_in_notch || $signal_in_notch || [llength $pins_in_notch]} {
    fail notch-wires "$signal_in_notch signal and $supply_in_notch supply shapes, [llength $pins_in_notch] pins in the notch"
} else {
    pass notch-wires "no signal wire, supply wire or pin in the notch"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top_signal [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high {}
dict for {layer count} $signal_layers {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > $top_signal} {
        lappend high "$layer ($count)"
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne "NULL"} {
                dict incr supply_layers [[$sbox getTechLayer] getName]
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
        lappend high "special wiring on signal net [$net getName]"
    }
}
if {[llength $high]} {
    fail layers "signals above met4: [join [lrange $high 0 4] {, }]"
} elseif {![dict exists $supply_layers met5]} {
    fail layers "no supply strap on met5"
} else {
    set wiring [expr {[dict size $signal_layers] ? "wires on [dict keys $signal_layers]" : "no signal wiring yet"}]
    pass layers "signal pins and wires on met1 to met4 ($wiring), met5 only on supplies"
}

# ---------------------------------------------------------------------------
# Pin sides by interface
# ---------------------------------------------------------------------------

set ports [lmap bterm [$block getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]
set grouped {}
set misplaced {}
foreach {group edge from to patterns} $pin_groups {
    switch $edge {
        west        { set along y; set span $quarter_y; set origin 0 }
        south       { set along x; set span $quarter_x; set origin 0 }
        notch_west  { set along y; set span $quarter_y; set origin $quarter_y }
        notch_south { set along x; set span $quarter_x; set origin $quarter_x }
    }
    set low  [expr {$origin + $from * $span - [um 2.0]}]
    set high [expr {$origin + $to * $span + [um 2.0]}]
    foreach bterm $ports {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set member 1 }
        }
        if {!$member || $name in $grouped} { continue }
        lappend grouped $name
        set box [[lindex [$bterm getBPins] 0] getBBox]
        switch $edge {
            west        { set on_edge [expr {[$box xMin] == 0}] }
            south       { set on_edge [expr {[$box yMin] == 0}] }
            notch_west  { set on_edge [expr {[$box xMax] == $quarter_x && [$box yMin] >= $quarter_y}] }
            notch_south { set on_edge [expr {[$box yMax] == $quarter_y && [$box xMin] >= $quarter_x}] }
        }
        set position [expr {$along eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {!$on_edge || $position < $low || $position > $high} {
            lappend misplaced "$name (group $group)"
        }
    }
}
set ungrouped [lmap bterm $ports {expr {[$bterm getName] in $grouped ? [continue] : [$bterm getName]}}]
if {[llength $misplaced] || [llength $ungrouped]} {
    fail pins "[llength $misplaced] pins off their edge or stretch ([join [lrange $misplaced 0 3] {, }]), [llength $ungrouped] in no group ([join [lrange $ungrouped 0 3] {, }])"
} else {
    pass pins "[llength $ports] pins on the edges of their interfaces"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc pin_side {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set distances [list \
        south [expr {[$shape yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$shape yMax]}] \
        west  [expr {[$shape xMin] - [$box xMin]}] \
        east  [expr {[$box xMax] - [$shape xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set core_x0 [um $fp_core_margin_x]
set core_y0 [um $fp_core_margin_y]
set core_x1 [expr {$die_x - [um $fp_core_margin_x]}]
set core_y1 [expr {$die_y - [um $fp_core_margin_y]}]
set macro_faults {}
set nearest_edge 1e9
set nearest_macro 1e9
if {[llength $macros] != 2 * $macro_columns * $macro_rows} {
    lappend macro_faults "[llength $macros] macros"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_bank\D*(\d+)} $name -> bank]} {
        lappend macro_faults "$name has no bank number"
        continue
    }
    set side [pin_side $inst dout1\[0\]]
    if {$bank < 6} {
        set in_leg [expr {[$box xMax] <= $quarter_x && [$box yMin] >= $quarter_y}]
        set orient $macro_orient_even
        set facing [expr {$side eq "south"}]
    } else {
        set in_leg [expr {[$box xMin] >= $quarter_x && [$box yMax] <= $quarter_y}]
        set orient $macro_orient_odd
        set facing [expr {$side in {south north}}]
    }
    if {!$in_leg} { lappend macro_faults "bank $bank outside its leg" }
    if {[$inst getOrient] ne $orient} { lappend macro_faults "bank $bank turned [$inst getOrient], not $orient" }
    if {!$facing} { lappend macro_faults "bank $bank has dout1 on its $side edge, away from the corner" }

    set edge_east  [expr {[$box yMax] > $quarter_y ? $quarter_x - [um $fp_core_margin_x] : $core_x1}]
    set edge_north [expr {[$box xMax] > $quarter_x ? $quarter_y - [um $fp_core_margin_y] : $core_y1}]
    set edge [expr {min([$box xMin] - $core_x0, [$box yMin] - $core_y0, \
                        $edge_east - [$box xMax], $edge_north - [$box yMax])}]
    set nearest_edge [expr {min($nearest_edge, [dbu $edge])}]
    foreach other $macros {
        if {$other eq $inst} { continue }
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        set nearest_macro [expr {min($nearest_macro, [dbu [expr {max($dx, $dy)}]])}]
    }
}
if {$nearest_edge < $macro_space_min} {
    lappend macro_faults [format "a macro stands %.1f um from the core edge" $nearest_edge]
}
if {$nearest_macro < $macro_space_min} {
    lappend macro_faults [format "two macros stand %.1f um apart" $nearest_macro]
}
if {[llength $macro_faults]} {
    fail macros [join $macro_faults "; "]
} else {
    pass macros [format "%d macros in their legs and turned, %.1f um to the core edge, %.1f um apart" \
        [llength $macros] $nearest_edge $nearest_macro]
}

# ---------------------------------------------------------------------------
# dout1 channels and capture registers
# ---------------------------------------------------------------------------

set channel_faults {}
set farthest 0.0
set wire 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst dout1\[0\]]
    set pins [lmap iterm [$inst getITerms] {
        expr {[string match dout1* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set depth [um $macro_space_min]
    if {$side eq "south"} {
        set strip [list $x0 [expr {[$box yMin] - $depth}] $x1 [$box yMin]]
    } else {
        set strip [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $depth}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [overlaps [$blockage getBBox] {*}$strip]} {
            lappend channel_faults "soft blockage along dout1 of [$inst getName]"
        }
    }
    set row_count [llength [lmap row [$block getRows] {
        expr {[overlaps [$row getBBox] {*}$strip] ? $row : [continue]}
    }]]
    if {$row_count < 3} {
        lappend channel_faults "$row_count rows along dout1 of [$inst getName]"
    }

    # dout1 wire to its loads, and the register behind it through at most one gate
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] == 0} { continue }
        set reach {}
        set pin_wire 0.0
        set frontier [list $net]
        for {set level 0} {$level < 2 && [llength $reach] == 0} {incr level} {
            set next {}
            foreach load_net $frontier {
                foreach load [$load_net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} { continue }
                    set cell [$load getInst]
                    lassign [$load getAvgXY] found load_x load_y
                    set distance [dbu [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
                    if {$level == 0} {
                        set pin_wire [expr {max($pin_wire, $distance)}]
                    }
                    if {[$cell findITerm CLK] ne "NULL"} {
                        lappend reach $distance
                    } else {
                        foreach output [$cell getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[llength $reach] == 0} {
            lappend channel_faults "no register behind $pin_name"
            continue
        }
        set nearest  [tcl::mathfunc::min {*}$reach]
        set farthest [expr {max($farthest, $nearest)}]
        set wire     [expr {max($wire, $pin_wire)}]
        if {$nearest > $place_capture_reach || $pin_wire > $place_capture_reach} {
            lappend channel_faults [format "%s is %.1f um from its register, its wire reaches %.1f um" \
                $pin_name $nearest $pin_wire]
        }
    }
}
if {[llength $channel_faults]} {
    fail dout1 "[llength $channel_faults] faults: [join [lrange $channel_faults 0 3] {; }]"
} else {
    pass dout1 [format "rows and no soft blockage along every dout1 edge, registers within %.1f um, wires within %.1f um" \
        $farthest $wire]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    set falling 0
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
        set falling 1
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName]/[expr {$falling ? {fall} : {rise}}]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { break }
        set cell [$driver getInst]
        set inputs [lmap item [$cell getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]
        if {[$cell findITerm CLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match *inv* [[$cell getMaster] getName]]} { set falling [expr {!$falling}] }
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return "[[$pin getNet] getName]/[expr {$falling ? {fall} : {rise}}]"
}

proc is_first_stage {inst} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set scan_faults {}
set lengths {}
set chained 0
set mixed 0
set lockup_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops {}
    set latched {}
    set pending_latch 0
    set ends_ok 0
    while {$net ne "NULL"} {
        set source [lmap item [$net getBTerms] {expr {[$item getIoType] eq "INPUT" ? $item : [continue]}}]
        if {[llength $source]} {
            set ends_ok [expr {[[lindex $source 0] getName] eq "scan_in\[$chain\]"}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { break }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm SCD] ne "NULL"} {
            lappend flops $cell
            lappend latched $pending_latch
            set pending_latch 0
            set net [[$cell findITerm SCD] getNet]
        } elseif {[regsub {_\d+$} $master ""] eq [regsub {_\d+$} $scan_lockup ""]} {
            set pending_latch 1
            incr lockup_count
            set net [[$cell findITerm D] getNet]
        } elseif {[$cell findITerm A] ne "NULL" && [llength [$cell getITerms]] <= 6} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    if {!$ends_ok} {
        lappend scan_faults "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    if {[llength $flops] && [is_first_stage [lindex $flops 0]]} {
        lappend scan_faults "chain $chain ends on [[lindex $flops 0] getName]"
    }
    set domains {}
    set previous ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set domain [clock_root [lindex $flops $index]]
        if {$index > 0 && $domain ne $previous && ![lindex $latched $index]} {
            lappend scan_faults "chain $chain changes clock at [[lindex $flops $index] getName] without a lockup latch"
        }
        if {$domain ni $domains} { lappend domains $domain }
        set previous $domain
    }
    if {[llength $domains] > 1} { incr mixed }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
}
set scan_flops [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]}
}]]
set all_domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set domain [clock_root $inst]
        if {$domain ni $all_domains} { lappend all_domains $domain }
    }
}
if {$chained != $scan_flops} {
    lappend scan_faults "$chained of $scan_flops scan flops on the chains"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set spread   [expr {double($longest - $shortest) / $shortest}]
    if {$spread > $scan_balance} {
        lappend scan_faults [format "chains from %d to %d flops, %.1f %% apart" $shortest $longest [expr {100 * $spread}]]
    }
} else {
    lappend scan_faults "[llength $lengths] chains traced of $scan_chains"
    set spread 1.0
}
if {$mixed > [llength $all_domains] - 1} {
    lappend scan_faults "$mixed chains mix clocks, [llength $all_domains] clocks"
}
if {[llength $scan_faults]} {
    fail scan "[llength $scan_faults] faults: [join [lrange $scan_faults 0 3] {; }]"
} else {
    pass scan [format "%d chains of %s flops (%.1f %% apart), %d mixed with %d lockup latches" \
        $scan_chains [join [lsort -unique -integer $lengths] /] [expr {100 * $spread}] $mixed $lockup_count]
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
