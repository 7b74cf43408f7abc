# ---------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, rows, tracks and notch keep-out
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The L is a bounding box less its northeast quarter. Its quarter is given
# as fixed figures (settings), so that the outline no longer follows the
# synthesized area; the utilization that the area gives over the core of
# the L is reported below, and the floorplan check holds it to the
# starting utilization.
set quarter_x $fp_quarter_x
set quarter_y $fp_quarter_y
set die_x [expr {2.0 * $quarter_x}]
set die_y [expr {2.0 * $quarter_y}]
set notch_core_x [expr {$quarter_x - $fp_core_margin_x}]
set notch_core_y [expr {$quarter_y - $fp_core_margin_y}]
set core_l_area [expr {($die_x - 2.0 * $fp_core_margin_x) * ($die_y - 2.0 * $fp_core_margin_y) \
                       - $quarter_x * $quarter_y}]

initialize_floorplan -site $fp_site \
    -die_area  [list 0 0 $die_x $die_y] \
    -core_area [list $fp_core_margin_x $fp_core_margin_y \
                     [expr {$die_x - $fp_core_margin_x}] [expr {$die_y - $fp_core_margin_y}]]
source $platform_dir/make_tracks.tcl

# ---------------------------------------------------------------------------
# Notch keep-out
# ---------------------------------------------------------------------------

# The router marks pins on the inner edges of a polygon die as shorts, so
# the die is the bounding box and the notch is kept out by hand.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $notch_core_y] || [$box xMax] <= [um $notch_core_x]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set sites  [expr {([um $notch_core_x] - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $sites [$site getWidth]
}

create_blockage -region [list $quarter_x $quarter_y $die_x $die_y]

# An obstruction counts as wide metal, so it stands off the notch edge by
# the wide spacing: pins on the edge stay legal and no wire fits between.
foreach name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    set standoff [$layer findV55Spacing [um 1000] [um 1000]]
    odb::dbObstruction_create $block $layer \
        [expr {[um $quarter_x] + $standoff}] [expr {[um $quarter_y] + $standoff}] \
        [um $die_x] [um $die_y]
}

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------

utl::info FLW 2 [format "Die %.2f x %.2f um, notch %.2f x %.2f um." \
    $die_x $die_y $quarter_x $quarter_y]
utl::info FLW 3 [format "Cells %.0f um2, macros %.0f um2, core of the L %.0f um2, utilization %.2f %%." \
    $cell_area $macro_area $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

write_db  $results/01_floorplan.odb
write_def $results/01_floorplan.def
