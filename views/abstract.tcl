# ---------------------------------------------------------------------------
# abstract.tcl  L-shaped LEF abstract and the hand-off netlists
# ---------------------------------------------------------------------------

source views/views_settings.tcl
read_views_db

set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

write_verilog -remove_cells $netlist_removed $views_dir/$handoff_name.v
write_verilog -include_pwr_gnd -remove_cells $netlist_removed $views_dir/$handoff_name.pg.v

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The notch is the placement blockage that reaches the die's northeast corner
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
        set notch $box
    }
}
if {$notch eq ""} {
    utl::error FLW 120 "No placement blockage holds the notch at the die's northeast corner."
}
set width   [dbu [$die xMax]]
set height  [dbu [$die yMax]]
set notch_x [dbu [$notch xMin]]
set notch_y [dbu [$notch yMin]]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
utl::info FLW 121 [format "Outline %.2f x %.2f um, notch from (%.2f %.2f)." $width $height $notch_x $notch_y]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set raw_lef $views_dir/$handoff_name.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set channel [open $raw_lef r]
set text [read $channel]
close $channel

# Pin statements by name, and the text around them
set first [string first "\n  PIN " $text]
set obstruction [string first "\n  OBS" $text]
if {$first < 0 || $obstruction < 0} {
    utl::error FLW 122 "The abstract has no pins or no obstructions."
}
set head [string range $text 0 $first]
set tail [string range $text [string first "\nEND $design" $text] end]
foreach {block_text name} [regexp -all -inline -line {^  PIN (\S+)$(?:.*?\n)*?^  END \1$} \
                               [string range $text $first $obstruction]] {
    set pin_text($name) $block_text
}

# Signal pins in the pin order, the supply pins after them
set channel [open views/pin_order.csv r]
set ordered {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} { continue }
    lappend ordered [lindex [split $line ,] 2]
}
close $channel
set supplies [lsort [lmap name [array names pin_text] {
    expr {[regexp {USE (POWER|GROUND)} $pin_text($name)] ? $name : [continue]}
}]]
set missing [lmap name [concat $ordered $supplies] {expr {[info exists pin_text($name)] ? [continue] : $name}}]
set extra   [lmap name [array names pin_text] {expr {$name in $ordered || $name in $supplies ? [continue] : $name}}]
if {[llength $missing] || [llength $extra]} {
    utl::error FLW 123 "Pins of the database and of the pin order differ: missing {$missing}, extra {$extra}."
}

# The obstructions cover the L on the routing layers up to met4 and leave
# the notch free. met5 carries only the supply pins, so it gets none.
set obstruction_text "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
    append obstruction_text "    LAYER $layer ;\n"
    append obstruction_text "      POLYGON [join [lmap value $outline {format %.3f $value}] { }] ;\n"
}
append obstruction_text "  END"

set lef_file $views_dir/$handoff_name.lef
set channel [open $lef_file w]
puts -nonewline $channel $head
foreach name [concat $ordered $supplies] {
    puts $channel $pin_text($name)
}
puts -nonewline $channel $obstruction_text
puts -nonewline $channel $tail
close $channel
file delete $raw_lef
utl::info FLW 124 "Abstract with [llength $ordered] signal and [llength $supplies] supply pins written to $lef_file."
