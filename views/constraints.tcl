# ---------------------------------------------------------------------------
# constraints.tcl  Stand-alone hand-off constraints of one mode
# ---------------------------------------------------------------------------

source views/views_settings.tcl

set mode       $::env(VIEWS_MODE)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set output     $views_dir/$handoff_name.$mode.sdc

# ---------------------------------------------------------------------------
# Driver-free copy of the mode's constraints
# ---------------------------------------------------------------------------

# The chip's own drivers replace set_driving_cell, which would otherwise be
# counted into every arc of the timing models
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel
set driverless $views_dir/$handoff_name.$mode.driverless.sdc
set channel [open $driverless w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel

# ---------------------------------------------------------------------------
# Routed design at the slow and fast corners
# ---------------------------------------------------------------------------

read_liberty $corner_library(ss_100C_1v60)
read_liberty $corner_library(ff_n40C_1v95)
read_liberty $sram_lib
read_views_db
source $rc_script

set_mode $mode
define_scene ${mode}_ss -mode $mode -liberty [list $corner_library(ss_100C_1v60) $sram_lib]
define_scene ${mode}_ff -mode $mode -liberty [list $corner_library(ff_n40C_1v95) $sram_lib]
read_spef -corner ${mode}_ss $corner_spef(ss_100C_1v60)
read_spef -corner ${mode}_ff $corner_spef(ff_n40C_1v95)

# Port budgets resolve to the register whose clock arrival lies nearest the
# tree's mean at both corners, as in the flow
set ::clock_tree_built 1
read_sdc -mode $mode $driverless
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Written constraints
# ---------------------------------------------------------------------------

set written $views_dir/$handoff_name.$mode.written.sdc
write_sdc -mode $mode -digits 4 $written

set channel [open $written r]
set text [read $channel]
close $channel

# The tool's stamp gives way to the file's own banner, and the SRAM derate
# names its cell in any library, as the source constraints do
regsub -all -line {^# (generated-by|libraries):.*\n} $text {} text
regsub -all {get_lib_cells \{[^/\{\}]+/} $text "get_lib_cells \{*/" text
if {[regexp -line {^\s*source\M} $text] || [string match */opt/* $text]} {
    utl::error FLW 140 "Written constraints of $mode still source a file."
}

set rule "# [string repeat - 75]"
set channel [open $output w]
puts $channel $rule
puts $channel "# [file tail $output]  Hand-off constraints of the routed block, $mode mode"
puts $channel $rule
puts $channel ""
puts $channel "# Written from [file tail $source_sdc] on the routed database, without"
puts $channel "# set_driving_cell. Port delays count from the clock arrival at the"
puts $channel "# reference pin, the register nearest the mean arrival of its tree."
puts -nonewline $channel $text
close $channel
file delete $written $driverless
utl::info FLW 141 "Constraints of $mode written to $output."
