# ---------------------------------------------------------------------------
# kit_extra_cell.tcl  Kit copy with one unlisted drive-16 cell
# ---------------------------------------------------------------------------

# The copy links every folder of the installed kit except the cell
# Liberty, whose typical file gets nand2_8 a second time as nand2_16
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh kit_extra_cell.tcl INSTALLED_PDK_ROOT TEST_PDK_ROOT"
    exit 2
}
lassign $argv installed test
set source_cell sky130_fd_sc_hd__nand2_8
set extra_cell  sky130_fd_sc_hd__nand2_16
set corner      tt_025C_1v80

set cells    sky130A/libs.ref/sky130_fd_sc_hd
set original [file normalize $installed]

file delete -force $test
file mkdir $test/sky130A $test/$cells/lib
file link -symbolic $test/sky130A/libs.tech $original/sky130A/libs.tech
foreach folder {gds spice verilog} {
    file link -symbolic $test/$cells/$folder $original/$cells/$folder
}
foreach path [glob $original/$cells/lib/*.lib] {
    file link -symbolic $test/$cells/lib/[file tail $path] $path
}

# ---------------------------------------------------------------------------
# Typical Liberty with the extra cell
# ---------------------------------------------------------------------------

set name sky130_fd_sc_hd__$corner.lib
set channel [open $original/$cells/lib/$name r]
set lines [split [read $channel] \n]
close $channel

set output {}
set copy {}
set depth 0
foreach line $lines {
    lappend output $line
    if {$depth == 0 && ![regexp "^\\s*cell\\s*\\(\\s*\"$source_cell\"\\s*\\)" $line]} {
        continue
    }
    lappend copy [string map [list $source_cell $extra_cell] $line]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        lappend output {*}$copy
        set copy {}
    }
}
if {[llength $output] == [llength $lines]} {
    error "no cell $source_cell in $name"
}

file delete $test/$cells/lib/$name
set channel [open $test/$cells/lib/$name w]
puts -nonewline $channel [join $output \n]
close $channel
puts "kit_extra_cell: $extra_cell added to $test/$cells/lib/$name"
