# ---------------------------------------------------------------------------
# skewed_port_register.tcl  Clock tree with one late AXI register
# ---------------------------------------------------------------------------

# Four delay buffers go in front of the clock pin of the register behind
# axi_rready, which puts it 1.3 ns (fast) to 3.4 ns (slow) after the rest of
# clk_core
set source_db $::env(SKEWED_SOURCE_DB)
set target_db $::env(SKEWED_TARGET_DB)
set delay_master sky130_fd_sc_hd__clkdlybuf4s50_1
set delay_count  4

read_db $source_db
set routed [expr {[[[ord::get_db_block] findNet clk_core] getWire] ne "NULL"}]
if {$routed} {
    global_route -start_incremental
}
set db    [ord::get_db]
set block [ord::get_db_block]

set register "NULL"
foreach inst [$block getInsts] {
    if {[string match {u_fill.axi_rready*} [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    error "No register behind axi_rready."
}

# The buffers take the places of the nearest fill cells wide enough for
# them, so that a routed layout stays free of overlaps and extracts
set master [$db findMaster $delay_master]
lassign [$register getLocation] x y
set fills {}
foreach inst [$block getInsts] {
    set fill [$inst getMaster]
    if {[string match *fill* [$fill getName]] && [$fill getWidth] >= [$master getWidth]} {
        lassign [$inst getLocation] fx fy
        lappend fills [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
    }
}
set fills [lrange [lsort -integer -index 0 $fills] 0 [expr {$delay_count - 1}]]
if {[llength $fills] < $delay_count} {
    error "Fewer than $delay_count fill cells wide enough for $delay_master."
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
$clock_pin disconnect
for {set index 0} {$index < $delay_count} {incr index} {
    set fill [lindex $fills $index 1]
    lassign [$fill getLocation] fx fy
    set orient [$fill getOrient]
    odb::dbInst_destroy $fill
    set buffer [odb::dbInst_create $block $master skew_test_delay_$index]
    $buffer setOrient $orient
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block skew_test_clock_$index]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net

# A routed layout is routed again around the change, so that it extracts
if {$routed} {
    global_route -end_incremental
    detailed_route
}

puts "[$register getName] now clocked through $delay_count $delay_master."
write_db $target_db
