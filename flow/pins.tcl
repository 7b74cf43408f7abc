# ---------------------------------------------------------------------------
# pins.tcl  Ports by interface on their edges
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results/02_macros.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

set die       [$block getDieArea]
set quarter_x [dbu [expr {[$die xMax] / 2}]]
set quarter_y [dbu [expr {[$die yMax] / 2}]]

# Nearest track of a layer, across its preferred direction
proc snap_to_track {layer_name position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set index  [expr {round(([ord::microns_to_dbu $position] - $origin) / double($step))}]
    return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# ---------------------------------------------------------------------------
# Edges
# ---------------------------------------------------------------------------

set half_depth       [expr {$pin_depth / 2.0}]
set vertical         $pin_layer_vertical_edges
set horizontal       $pin_layer_horizontal_edges
set vertical_width   [dbu [[$tech findLayer $vertical] getWidth]]
set horizontal_width [dbu [[$tech findLayer $horizontal] getWidth]]

# Each edge runs from its start for its length along the die
#   edge          layer         fixed coordinate                    start         length
set edges [list \
    west          $vertical     $half_depth                         0.0           $quarter_y \
    south         $horizontal   $half_depth                         0.0           $quarter_x \
    notch_west    $vertical     [expr {$quarter_x - $half_depth}]   $quarter_y    $quarter_y \
    notch_south   $horizontal   [expr {$quarter_y - $half_depth}]   $quarter_x    $quarter_x]
foreach {edge layer fixed start length} $edges {
    set edge_layer($edge)  $layer
    set edge_fixed($edge)  $fixed
    set edge_start($edge)  $start
    set edge_length($edge) $length
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set unplaced $ports

foreach {group edge from to patterns} $pin_groups {
    set members {}
    foreach port $unplaced {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend members $port
                break
            }
        }
    }
    if {[llength $members] == 0} {
        utl::error FLW 20 "Pin group $group matches no port."
    }
    set unplaced [lmap port $unplaced {expr {$port in $members ? [continue] : $port}}]

    set layer  $edge_layer($edge)
    set first  [expr {$edge_start($edge) + $from * $edge_length($edge)}]
    set last   [expr {$edge_start($edge) + $to * $edge_length($edge)}]
    set count  [llength $members]
    set step   [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    set index  0
    foreach port $members {
        set along [snap_to_track $layer [expr {$first + $index * $step}]]
        if {$layer eq $vertical} {
            set location [list $edge_fixed($edge) $along]
            set size     [list $pin_depth $vertical_width]
        } else {
            set location [list $along $edge_fixed($edge)]
            set size     [list $horizontal_width $pin_depth]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
    utl::info FLW 21 [format "Pins %-7s %3d on %-11s from %8.2f to %8.2f um." \
        $group $count $edge $first $last]
}

if {[llength $unplaced] > 0} {
    utl::error FLW 22 "Ports without a pin group: [join $unplaced { }]"
}

write_db  $results/03_pins.odb
write_def $results/03_pins.def
