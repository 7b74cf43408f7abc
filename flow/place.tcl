# ---------------------------------------------------------------------------
# place.tcl  Global placement, repair and detailed placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set step $::env(LAYOUT_STEP)
switch $step {
    global      { lassign {06_scan_cells        07_place_global}      input output }
    incremental { lassign {08_scan_chains       09_place_incremental} input output }
    repair      { lassign {09_place_incremental 10_repair_design}     input output }
    timing      { lassign {10_repair_design     11_repair_timing}     input output }
    detail      { lassign {11_repair_timing     12_place_detail}      input output }
    default     { utl::error FLW 40 "Unknown placement step $step." }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results/$input.odb
read_sdc $sdc
source $rc_script

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

# ---------------------------------------------------------------------------
# Repair limits
# ---------------------------------------------------------------------------

set_dont_use $place_dont_use
set_max_fanout $place_max_fanout [current_design]

# ---------------------------------------------------------------------------
# Soft blockages over channels that no dout1 edge faces
# ---------------------------------------------------------------------------

# Side of a macro that holds a pin, from the pin's place in its outline
proc pin_side {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set distances [list \
        south [expr {[$shape yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$shape yMax]}] \
        west  [expr {[$shape xMin] - [$box xMin]}] \
        east  [expr {[$box xMax] - [$shape xMax]}]]
    set best [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    return $best
}

proc soft_blockage {x0 y0 x1 y1} {
    if {$x1 - $x0 > [um 1.0] && $y1 - $y0 > [um 1.0]} {
        set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr ::soft_blockages
    }
}

if {$step eq "global"} {
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach inst $macros {
        set dout_side($inst) [pin_side $inst dout1\[0\]]
    }

    set die       [$block getDieArea]
    set quarter_x [expr {[$die xMax] / 2}]
    set quarter_y [expr {[$die yMax] / 2}]
    set core_x0   [um $fp_core_margin_x]
    set core_y0   [um $fp_core_margin_y]
    set core_x1   [expr {[$die xMax] - [um $fp_core_margin_x]}]
    set core_y1   [expr {[$die yMax] - [um $fp_core_margin_y]}]
    set halo      [um $macro_halo]
    set reach     [um [expr {3.0 * $macro_space_min}]]
    set soft_blockages 0

    foreach inst $macros {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

        # Channels to the east and north of another macro
        foreach other $macros {
            set obox [$other getBBox]
            if {[$obox xMin] >= $x1 && [$obox xMin] - $x1 < $reach \
                    && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
                if {$dout_side($inst) ne "east" && $dout_side($other) ne "west"} {
                    soft_blockage [expr {$x1 + $halo}] [expr {max($y0, [$obox yMin])}] \
                                  [expr {[$obox xMin] - $halo}] [expr {min($y1, [$obox yMax])}]
                }
            }
            if {[$obox yMin] >= $y1 && [$obox yMin] - $y1 < $reach \
                    && [$obox xMin] < $x1 && [$obox xMax] > $x0} {
                if {$dout_side($inst) ne "north" && $dout_side($other) ne "south"} {
                    soft_blockage [expr {max($x0, [$obox xMin])}] [expr {$y1 + $halo}] \
                                  [expr {min($x1, [$obox xMax])}] [expr {[$obox yMin] - $halo}]
                }
            }
        }

        # Channels to the core edge, the notch's edges included
        set edge_east  [expr {$y1 > $quarter_y ? $quarter_x - [um $fp_core_margin_x] : $core_x1}]
        set edge_north [expr {$x1 > $quarter_x ? $quarter_y - [um $fp_core_margin_y] : $core_y1}]
        #   side    gap                        blockage
        foreach {side gap region} [list \
            west    [expr {$x0 - $core_x0}]    [list $core_x0 $y0 [expr {$x0 - $halo}] $y1] \
            east    [expr {$edge_east - $x1}]  [list [expr {$x1 + $halo}] $y0 $edge_east $y1] \
            south   [expr {$y0 - $core_y0}]    [list $x0 $core_y0 $x1 [expr {$y0 - $halo}]] \
            north   [expr {$edge_north - $y1}] [list $x0 [expr {$y1 + $halo}] $x1 $edge_north]] {
            if {$gap < $reach && $dout_side($inst) ne $side} {
                soft_blockage {*}$region
            }
        }
    }
    utl::info FLW 41 "Soft blockages over $soft_blockages channels."

    # -----------------------------------------------------------------------
    # Partial blockages where the legs meet the corner
    # -----------------------------------------------------------------------

    # Read data of both legs turns into the corner here, and global routes
    # overflowed in horizontal tracks at the west mouths of the south leg's
    # channels and west of its first column, where the placer packed cells
    # to 70 %. A band along each leg's corner edge and the channel mouths
    # are held to a lower density, so that the wires keep their tracks.
    proc partial_blockage {x0 y0 x1 y1 density} {
        if {$x1 - $x0 > [um 1.0] && $y1 - $y0 > [um 1.0]} {
            set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
            $blockage setMaxDensity $density
            incr ::partial_blockages
        }
    }
    set partial_blockages 0
    set band  [um $place_corner_band]
    set depth [um $place_mouth_depth]
    set south_leg [lmap inst $macros {expr {[[$inst getBBox] xMin] >= $quarter_x ? $inst : [continue]}}]
    set west_leg  [lmap inst $macros {expr {[[$inst getBBox] yMin] >= $quarter_y ? $inst : [continue]}}]
    set column_x  [tcl::mathfunc::min {*}[lmap inst $south_leg {[$inst getBBox] xMin}]]
    set row_y     [tcl::mathfunc::min {*}[lmap inst $west_leg {[$inst getBBox] yMin}]]

    #                  x from                   y from                   x to                     y to
    partial_blockage   [expr {$column_x - $band}] $core_y0               [expr {$column_x - $halo}] $quarter_y \
                       $place_corner_density
    partial_blockage   $core_x0                 [expr {$row_y - $band}]  $quarter_x               [expr {$row_y - $halo}] \
                       $place_corner_density

    # Mouth of the channel under each macro of the south leg's first column
    foreach inst $south_leg {
        set box [$inst getBBox]
        if {[$box xMin] != $column_x || $dout_side($inst) ne "south"} { continue }
        set floor $core_y0
        foreach other $south_leg {
            set obox [$other getBBox]
            if {[$obox xMin] == $column_x && [$obox yMax] <= [$box yMin]} {
                set floor [expr {max($floor, [$obox yMax] + $halo)}]
            }
        }
        partial_blockage [expr {$column_x - $depth}] $floor [expr {$column_x + $depth}] \
                         [expr {[$box yMin] - $halo}] $place_mouth_density
    }
    utl::info FLW 45 "Partial blockages at the corner: $partial_blockages."
}

# ---------------------------------------------------------------------------
# Read-capture registers beside dout1
# ---------------------------------------------------------------------------

# dout1 drives at most 27.6 fF, so each capture register (and any gate
# ahead of it) is set on the nearest free sites under its own pin and held
# there while the rest is placed around it.
proc capture_cells {iterm} {
    set cells {}
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 2 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} { continue }
                set cell [$load getInst]
                if {[[$cell getMaster] isBlock]} { continue }
                lappend cells $cell
                if {[$cell findITerm CLK] eq "NULL"} {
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
    return $cells
}

# Nearest free stretch of sites to x in the rows from first_y outward
proc place_on_free_sites {cell want_x first_y away} {
    set width [[$cell getMaster] getWidth]
    set site  [um $::fp_site_width]
    set best ""
    for {set rank 0} {$rank < 6} {incr rank} {
        set y [expr {$first_y + $rank * $away}]
        if {![dict exists $::row_pieces $y]} { continue }
        foreach piece [dict get $::row_pieces $y] {
            lassign $piece x0 x1 orient
            for {set shift 0} {$shift < [um 40]} {incr shift $site} {
                foreach x [list [expr {$want_x + $shift}] [expr {$want_x - $shift}]] {
                    if {$x < $x0 || $x + $width > $x1} { continue }
                    set free 1
                    foreach taken [dict get $::occupied $y] {
                        if {$x < [lindex $taken 1] && $x + $width > [lindex $taken 0]} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} { continue }
                    set cost [expr {$shift + abs($y - $first_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient]
                    }
                    break
                }
                if {$best ne "" && [lindex $best 2] == $y} { break }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 44 "No free sites for [$cell getName] beside its pin."
    }
    lassign $best cost x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

if {$step eq "global"} {
    set row_pieces [dict create]
    set occupied [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        dict set occupied [$box yMin] {}
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set row_height [um $fp_row_height]
    set captured 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set side [pin_side $inst dout1\[0\]]
        set box  [$inst getBBox]
        if {$side eq "south"} {
            set first_y [expr {(([$box yMin] - [um $macro_halo]) / $row_height - 1) * $row_height}]
            set away    [expr {-$row_height}]
        } elseif {$side eq "north"} {
            set first_y [expr {(([$box yMax] + [um $macro_halo]) / $row_height + 1) * $row_height}]
            set away    $row_height
        } else {
            utl::error FLW 42 "dout1 of [$inst getName] faces $side, not a row channel."
        }
        foreach iterm [$inst getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach cell [capture_cells $iterm] {
                set want_x [expr {(($pin_x - [[$cell getMaster] getWidth] / 2) / [um $fp_site_width]) \
                                  * [um $fp_site_width]}]
                place_on_free_sites $cell $want_x $first_y $away
                incr captured
            }
        }
    }
    utl::info FLW 43 "Capture cells set beside dout1: $captured."
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

switch $step {
    global {
        global_placement -timing_driven -density $place_density -random_seed $place_seed
    }
    incremental {
        global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
    }
    repair {
        estimate_parasitics -placement
        repair_design
    }
    timing {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $place_setup_margin
    }
    detail {
        # The partial blockages have steered global placement. The detailed
        # placer takes them for hard ones and faults the taps under them.
        foreach blockage [$block getBlockages] {
            set density [$blockage getMaxDensity]
            if {![$blockage isSoft] && $density > 0.0 && $density < 100.0} {
                odb::dbBlockage_destroy $blockage
            }
        }

        # Capture cells are legalized with the rest, since repair may have
        # resized them, and held again while the placement is improved
        set held [lmap inst [$block getInsts] {
            expr {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] ? $inst : [continue]}
        }]
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus FIRM
        }
        improve_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# The path reports come first, since they bring the timing up to date
estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/$output.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
report_design_area
report_worst_slack -max
report_tns

write_db  $results/$output.odb
write_def $results/$output.def
