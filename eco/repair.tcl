# ---------------------------------------------------------------------------
# repair.tcl  Slew, load, setup and hold under the released kit
# ---------------------------------------------------------------------------

source eco/settings.tcl

set input  $eco_results/01_swap.odb
set output 02_repair
source eco/timing.tcl

extract_scenes 01_swap
eco_repair

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_eco_stage $output

write_db $eco_results/$output.odb
