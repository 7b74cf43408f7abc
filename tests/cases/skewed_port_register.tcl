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

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < $delay_count} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster $delay_master] skew_test_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block skew_test_clock_$index]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net

puts "[$register getName] now clocked through $delay_count $delay_master."
write_db $target_db
