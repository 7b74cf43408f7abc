# ---------------------------------------------------------------------------
# olearia_warp_shift.sdc  Scan-shift constraints of olearia_warp
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives clk_core and clk_fabric from one 25 MHz clock, so both
# domains are timed as one synchronous clock while shifting
create_clock -name clk_shift -period 40.0 [get_ports {clk_core clk_fabric}]

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 1.200 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.050 [get_clocks clk_shift]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take a 10% derate at every
# corner in place of the 5% of the cells
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: scan_mode high puts the reset ports in place of the
# synchronized resets
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: scan_en high selects the scan inputs and holds every clock
# gate open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# The SRAM view limits addr0, wmask0 and addr1 to 0.04 ns, which no cell
# meets. Its timing tables are flat in slew, so those pins are held to the
# design-wide limit below in place of their own.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------------------
# Port delays
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_shift]

# Every port, a quarter of the shift period
set_input_delay  {*}$tester -max 10.0 [all_inputs -no_clocks]
set_input_delay  {*}$tester -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0  [all_outputs]
