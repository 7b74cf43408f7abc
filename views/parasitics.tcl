# ---------------------------------------------------------------------------
# parasitics.tcl  Extracted parasitics of one corner
# ---------------------------------------------------------------------------

source views/views_settings.tcl
read_views_db

set corner $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $corner_rules($corner)
write_spef $corner_spef($corner)
utl::info FLW 130 "Parasitics of $corner from [file tail $corner_rules($corner)] written to $corner_spef($corner)."
