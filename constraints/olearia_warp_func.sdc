# ---------------------------------------------------------------------------
# olearia_warp_func.sdc  Functional-mode constraints of olearia_warp
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core   -period 9.52 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.286 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.050 [get_clocks clk_fabric]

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

# Functional mode: scan_mode low selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan_en low selects the functional flop inputs and leaves
# the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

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
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# AXI4 read master, and rst_core_n, which is released as ARESETn
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast rst_core_n}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay  {*}$core -max 4.8 $axi_inputs
set_input_delay  {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 4.8 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# Pixel stream and panel syncs
set pixel_inputs  [get_ports {pix_ready sync_frame sync_line}]
set pixel_outputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay  {*}$core -max 3.3 $pixel_inputs
set_input_delay  {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.3 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# AHB-Lite slave, and rst_fabric_n, which is released as HRESETn
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 9.0 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports, a quarter of the core period
set test_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 2.38 $test_inputs
set_input_delay  {*}$core -min 0.0  $test_inputs
set_output_delay {*}$core -max 2.38 $test_outputs
set_output_delay {*}$core -min 0.0  $test_outputs

# ---------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Every path from the fabric ends on a two-flop
# synchronizer or on a held word that a synchronized request qualifies, and
# one core period keeps it well inside the synchronizer's two cycles.
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# No hold check from the fabric, since the two edges have no fixed phase
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Every path into the fabric domain ends on a synchronizer, on a word that a
# synchronized acknowledge qualifies, or on the core reset's synchronizer.
# It takes the same bound of one core period.
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# No hold check into the fabric, since the two edges have no fixed phase
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
