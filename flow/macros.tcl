# ---------------------------------------------------------------------------
# macros.tcl  Bank macros in the two legs of the L
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results/01_floorplan.odb

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

set die       [$block getDieArea]
set die_x     [dbu [$die xMax]]
set die_y     [dbu [$die yMax]]
set quarter_x [expr {$die_x / 2.0}]
set quarter_y [expr {$die_y / 2.0}]

# ---------------------------------------------------------------------------
# Legs
# ---------------------------------------------------------------------------

# Each leg is open toward the corner and bounded by core edges elsewhere
#   leg    x from                x to                            y from               y to
set legs [list \
    even   $fp_core_margin_x     [expr {$quarter_x - $fp_core_margin_x}] $quarter_y           [expr {$die_y - $fp_core_margin_y}] \
    odd    $quarter_x            [expr {$die_x - $fp_core_margin_x}]     $fp_core_margin_y    [expr {$quarter_y - $fp_core_margin_y}]]

set sram [[ord::get_db] findMaster $sram_master]
set macro_width  [dbu [$sram getWidth]]
set macro_height [dbu [$sram getHeight]]

foreach {leg x_low x_high y_low y_high} $legs {
    set gap_x($leg) [expr {($x_high - $x_low - $macro_columns * $macro_width) / ($macro_columns + 1)}]
    set gap_y($leg) [expr {($y_high - $y_low - $macro_rows * $macro_height) / ($macro_rows + 1)}]
    set origin($leg) [list $x_low $y_low]
    utl::info FLW 10 [format "Leg %s: %.1f um between columns, %.1f um between rows." \
        $leg $gap_x($leg) $gap_y($leg)]
    if {min($gap_x($leg), $gap_y($leg)) < $macro_space_min} {
        utl::error FLW 16 "Leg $leg is too small for its macros and their channels."
    }
}

# ---------------------------------------------------------------------------
# Placement by bank number
# ---------------------------------------------------------------------------

# Slot 0 of each leg is nearest the corner: the southwest macro
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_bank\D*(\d+)} $name -> bank]} {
        utl::error FLW 11 "No bank number in macro name $name."
    }
    set leg    [expr {$bank < 6 ? "even" : "odd"}]
    set slot   [expr {$bank % 6}]
    set column [expr {$slot % $macro_columns}]
    set row    [expr {$slot / $macro_columns}]
    lassign $origin($leg) x_low y_low

    set x [expr {$x_low + $gap_x($leg) + $column * ($macro_width + $gap_x($leg))}]
    set y [expr {$y_low + $gap_y($leg) + $row * ($macro_height + $gap_y($leg))}]
    set x [expr {round($x / $macro_grid_x) * $macro_grid_x}]
    set y [expr {round(($y + $macro_gcell_offset) / $macro_gcell) * $macro_gcell - $macro_gcell_offset}]
    set orient [expr {$leg eq "even" ? $macro_orient_even : $macro_orient_odd}]

    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    utl::info FLW 12 [format "Bank %2d at (%.2f, %.2f) %s." $bank $x $y $orient]
    incr placed
}
if {$placed != 2 * $macro_columns * $macro_rows} {
    utl::error FLW 13 "Found $placed macros of $sram_master."
}

# ---------------------------------------------------------------------------
# Spacing check
# ---------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set core_edges [list \
    $fp_core_margin_x $fp_core_margin_y [expr {$die_x - $fp_core_margin_x}] [expr {$die_y - $fp_core_margin_y}]]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]] x0 y0 x1 y1
    lassign $core_edges cx0 cy0 cx1 cy1
    set edge [expr {min($x0 - $cx0, $y0 - $cy0, $cx1 - $x1, $cy1 - $y1)}]
    if {$y1 > $quarter_y && $x0 < $quarter_x} {
        set edge [expr {min($edge, $quarter_x - $fp_core_margin_x - $x1)}]
    }
    if {$x1 > $quarter_x && $y0 < $quarter_y} {
        set edge [expr {min($edge, $quarter_y - $fp_core_margin_y - $y1)}]
    }
    if {$edge < $macro_space_min} {
        utl::error FLW 14 [format "%s stands %.1f um from the core edge." [$inst getName] $edge]
    }
    foreach other $macros {
        if {$other eq $inst} { continue }
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        if {[dbu [expr {max($dx, $dy)}]] < $macro_space_min} {
            utl::error FLW 15 "[$inst getName] stands closer than $macro_space_min um to [$other getName]."
        }
    }
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_row_min_width

write_db  $results/02_macros.odb
write_def $results/02_macros.def
