# ---------------------------------------------------------------------------
# macro_views.tcl  Run-time copies of the SRAM's LEF and Liberty
# ---------------------------------------------------------------------------

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh macro_views.tcl OUTPUT_FOLDER"
    exit 2
}
set output [lindex $argv 0]
set macro  sky130_sram_2kbyte_1rw1r_32x512_8
set kit    $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

file mkdir $output

# ---------------------------------------------------------------------------
# LEF with antenna gate area
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna values, so the router would see no gate behind
# an SRAM input. Every input pin gets the area below to make the layout repair
# the nets that end on it.
set lines {}
set inputs 0
foreach line [split [read_text $kit/lef/$macro.lef] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs != 59} {
    puts stderr "macro_views: $inputs input pins found in $macro.lef, 59 expected"
    exit 1
}
write_text $output/$macro.lef [join $lines \n]

# ---------------------------------------------------------------------------
# Liberty without the address and mask slew limit
# ---------------------------------------------------------------------------

# addr0, wmask0 and addr1 carry max_transition 0.04, which no cell meets and
# which stops the repair of the slow corner. The copy drops these three lines,
# and the constraints bound those pins instead.
set view ${macro}_TT_1p8V_25C.lib
set lines {}
set removed 0
foreach line [split [read_text $kit/lib/$view] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed != 3} {
    puts stderr "macro_views: $removed slew limits of 0.04 ns found in $view, 3 expected"
    exit 1
}
write_text $output/$view [join $lines \n]
