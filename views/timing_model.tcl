# ---------------------------------------------------------------------------
# timing_model.tcl  Liberty timing model of one corner
# ---------------------------------------------------------------------------

source views/views_settings.tcl

# One corner a session, since a session with several corners gave the fast
# model the slow clock-to-output and hid hold misses at the chip
set corner $::env(VIEWS_CORNER)
read_liberty $corner_library($corner)
read_liberty $sram_lib
read_views_db
source $rc_script

read_sdc $views_dir/$handoff_name.func.sdc
read_spef $corner_spef($corner)

set model $views_dir/${handoff_name}__$corner.lib
write_timing_model -library_name ${handoff_name}__$corner -cell_name $handoff_name $model
utl::info FLW 151 [format "Corner %s with its parasitics: setup %.3f ns, hold %.3f ns." \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]
utl::info FLW 150 "Timing model of $corner written to $model."
