# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of olearia_warp with gatesyn
# ---------------------------------------------------------------------------

if {[llength $argv] < 3} {
    puts stderr "usage: gatesyn tools/synth.tcl OUTPUT_FOLDER MACRO_LIBERTY RTL_FILES.."
    exit 2
}
set output        [lindex $argv 0]
set macro_liberty [lindex $argv 1]
set sources       [lrange $argv 2 end]
set top           olearia_warp
set cells         $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros        $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The slow corner is read first and sets the units. The SRAM view is the
# typical one, taken from the run-time copy without the 0.04 ns pin limit.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macro_liberty

# Wires come from the technology LEF, not from a wire-load model
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The kit update bars delay cells and drives 12 and 16, so the frozen netlist
# already goes without them and the ECO has fewer cells to replace
set_dont_use {
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__*_12
    sky130_fd_sc_hd__*_16
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top $sources
set_reset_inputs {rst_core_n rst_fabric_n}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept for the count by unit, with logic optimised across them
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/olearia_warp_func.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $output/stages

report_results                  > $output/$top.results.txt
report_cell_usage               > $output/$top.cells.txt
report_cell_usage -flat         > $output/$top.cells_flat.txt
report_design_area              > $output/$top.area.txt
report_checks -path_count 5     > $output/$top.paths.txt
report_estimate                 > $output/$top.estimate.txt
report_check_types -violators   > $output/$top.limits.txt
report_memories                 > $output/$top.memories.txt
report_self_check               > $output/$top.self_check.txt

write_netlist -flat -paths $output/$top.synth.v
write_register_record -flat $output/$top.registers.tsv

# ---------------------------------------------------------------------------
# Reference for the equivalence check
# ---------------------------------------------------------------------------

write_reference -findings $output/$top.ref.findings $output/$top.ref.v
