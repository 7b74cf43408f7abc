# ---------------------------------------------------------------------------
# route.tcl  Detailed routing of the touched nets and antennas
# ---------------------------------------------------------------------------

source eco/settings.tcl

set input  $eco_results/02_repair.odb
set output 03_route
source eco/timing.tcl
file mkdir $eco_results/reports

# ---------------------------------------------------------------------------
# SRAM input antennas
# ---------------------------------------------------------------------------

# Length of a net's wire on one layer, from the segments of its paths
proc layer_length {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set current ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set current [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$current eq $layer && [llength $last] == 2} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set current ""
            set last {}
        }
    }
    return [ord::dbu_to_microns $length]
}

# Sign-off read a met4 antenna ratio of 610 against 400 at an SRAM input of
# the frozen layout, where the router's own check reads none, so each SRAM
# input whose net carries more than the set length of met4 gets a diode
# beside its pin.
global_route -start_incremental
take_snapshot
set diode_master [[ord::get_db] findMaster $route_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
        if {[layer_length $net met4] <= $eco_macro_met4_um} { continue }
        set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
        [$diode findITerm DIODE] connect $net
        set box [$iterm getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
utl::info FLW 125 "Diodes beside SRAM inputs: $diodes."
legalize_changed
destroy_touched_wires
global_route -end_incremental

route_touched
utl::info FLW 120 "Router violations after the first route: [detailed_route_num_drvs]."

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

# The repair before routing sees new nets only as estimates, so each round
# extracts the routed wires and repairs what they still break
for {set round 1} {$round <= $eco_routed_rounds} {incr round} {
    extract_scenes $output.$round
    set setup [sta::worst_slack -max -scene [lindex $scenes 0]]
    set slews [sta::max_slew_violation_count]
    utl::info FLW 124 [format "Routed round %d: setup %.3f ns, slew violations %d." $round $setup $slews]
    if {$setup >= $eco_setup_margin && $slews == 0} { break }
    eco_repair
    route_touched
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Rerouted long nets can break the antenna rules again, so diodes and
# another route follow until none is left
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set violations [check_antennas]
    utl::info FLW 121 "Antenna violations before round $round: $violations."
    if {$violations == 0} { break }
    global_route -start_incremental
    take_snapshot
    repair_antennas $route_diode -ratio_margin $route_antenna_margin
    legalize_changed
    destroy_touched_wires
    global_route -end_incremental
    route_touched
}

utl::info FLW 122 "Router violations left: [detailed_route_num_drvs]."
utl::info FLW 123 "Antenna violations left: [check_antennas -report_file $eco_results/reports/$output.antenna.rpt]."

write_db $eco_results/$output.odb
