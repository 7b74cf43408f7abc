# ---------------------------------------------------------------------------
# pdn.tcl  Core grid, macro rings and supply connections
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results/04_taps.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net $pdn_power  -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $pdn_ground -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $pdn_power  -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $pdn_ground -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $pdn_power -ground $pdn_ground

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# met4 carries signals too, so its straps are sparser than those on met5
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe  -grid core -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe  -grid core -layer met4 -width $pdn_m4_width -pitch $pdn_m4_pitch -offset $pdn_m4_offset
add_pdn_stripe  -grid core -layer met5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro rings
# ---------------------------------------------------------------------------

# A ring on met5 would stop the core's met5 straps at the macro, so the
# rings take met3 and met4 and the met5 straps cross over to join both the
# ring and the macro's met4 supply pins.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master -grid_over_boundary
add_pdn_ring    -grid sram -layers {met3 met4} \
                -widths $pdn_ring_width -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset
add_pdn_connect -grid sram -layers {met3 met4}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db  $results/05_pdn.odb
write_def $results/05_pdn.def
