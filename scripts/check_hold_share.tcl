# ---------------------------------------------------------------------------
# check_hold_share.tcl  Area of hold buffers over standard-cell area
# ---------------------------------------------------------------------------

source flow/settings.tcl

set layout_def $::env(CHECK_HOLD_DEF)
set limit_pct  2.0

# Hold repair names every cell that it adds hold<number>
set hold_pattern {^hold[0-9]+$}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_def
set block [ord::get_db_block]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ===========================================================================
# Areas
# ===========================================================================

# Fill, decap and tap cells have no signal pin and are left out of the
# total, as are the macros
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {[llength $signals] == 0} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_count
        dict incr masters [$master getName]
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

dict for {name count} $masters {
    puts [format "%-36s %6d" $name $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%.2f %% (%d hold buffers, %.0f um2 of %.0f um2 of cells) in %s, limit %.1f %%" \
    $share $hold_count $hold_area $cell_area [file tail $layout_def] $limit_pct]
if {$share < $limit_pct} {
    puts "PASS hold-share $detail"
} else {
    puts "FAIL hold-share $detail"
    exit 1
}
