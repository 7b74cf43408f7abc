# ---------------------------------------------------------------------------
# taps.tcl  Well taps in every row
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results/03_pins.odb

# Row pieces under the least width beside macros would get no tap, so
# tapcell drops them with the same halo that cut the rows.
tapcell -tapcell_master $tap_master -distance $tap_distance \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_row_min_width

write_db  $results/04_taps.odb
write_def $results/04_taps.def
