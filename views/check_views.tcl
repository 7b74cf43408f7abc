# ---------------------------------------------------------------------------
# check_views.tcl  One kind of hand-off view read back and checked
# ---------------------------------------------------------------------------

source views/views_settings.tcl

set kind  $::env(CHECK_VIEWS_KIND)
set files $::env(CHECK_VIEWS_FILES)
set failures 0

proc pass {detail} {
    puts [format "PASS views %-8s %s" $::kind $detail]
}

proc fail {detail} {
    puts [format "FAIL views %-8s %s" $::kind $detail]
    incr ::failures
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc finish {} {
    if {$::failures} { exit 1 }
    exit 0
}

foreach path $files {
    if {![file exists $path]} {
        fail "$path is missing"
    } elseif {[file size $path] == 0} {
        fail "$path is empty"
    }
}
if {$failures} { finish }

set signal_pins 0
set channel [open views/pin_order.csv r]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line] && ![string match edge,* $line]} { incr signal_pins }
}
close $channel

# The design as the chip sees it: the cells of the corner, the SRAM and the
# plain netlist
proc link_netlist {netlist} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_liberty $::corner_library(ss_100C_1v60)
    read_liberty $::sram_lib
    read_verilog $netlist
    link_design $::design
    return [llength [get_cells *]]
}

# ===========================================================================
# Abstract
# ===========================================================================

proc check_lef {files} {
    global design tech_lef signal_pins
    set lef [lindex $files 0]
    read_lef $tech_lef
    if {[catch {read_lef $lef} message]} {
        fail "$lef does not read: $message"
        finish
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || $master eq ""} {
        fail "$lef holds no macro $design"
        finish
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    pass [format "macro %s, class %s, %.2f x %.2f um" $design [$master getType] $width $height]

    # The notch is the northeast quarter of the bounding box
    set notch_x [expr {[$master getWidth] / 2}]
    set notch_y [expr {[$master getHeight] / 2}]
    set l_area [expr {0.75 * double([$master getWidth]) * [$master getHeight]}]

    set signals 0
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
            set layers [lsort -unique $layers]
            if {$layers eq "met5"} {
                pass "supply pin [$mterm getName] ($type) on met5"
            } else {
                fail "supply pin [$mterm getName] on $layers, not met5 alone"
            }
        } else {
            incr signals
        }
    }
    if {$signals == $signal_pins} {
        pass "$signals signal pins, as the pin order lists"
    } else {
        fail "$signals signal pins against $signal_pins in the pin order"
    }

    foreach layer {li1 met1 met2 met3 met4 met5} {
        set covered 0.0
        set in_notch 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ne $layer} { continue }
            set covered [expr {$covered + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { incr in_notch }
        }
        if {$layer eq "met5"} {
            if {$covered == 0.0} { pass "no obstruction on met5" } else { fail "obstruction on met5" }
        } elseif {$in_notch} {
            fail "$in_notch obstructions on $layer reach into the notch"
        } elseif {abs($covered - $l_area) > 1e-6 * $l_area} {
            fail [format "obstructions on %s cover %.4f of the L" $layer [expr {$covered / $l_area}]]
        } else {
            pass "obstructions on $layer cover the L and leave the notch free"
        }
    }
}

# ===========================================================================
# Timing models
# ===========================================================================

proc check_liberty {files} {
    global design tech_lef signal_pins
    #   corner        voltage  temperature
    set conditions {
        ss_100C_1v60  1.60     100
        tt_025C_1v80  1.80     25
        ff_n40C_1v95  1.95     -40
    }
    foreach path $files {
        if {![regexp {__(\w+_\w+_\w+)\.lib$} $path -> corner]} {
            fail "$path names no corner"
            continue
        }
        if {[catch {read_liberty $path} message]} {
            fail "$path does not read: $message"
            continue
        }
        set cell [get_lib_cells -quiet ${design}__$corner/$design]
        if {[llength $cell] != 1} {
            fail "$path holds no cell $design"
            continue
        }
        set ports [llength [get_lib_pins -quiet ${design}__$corner/$design/*]]
        set text [read_text $path]
        set setup  [regexp -all {timing_type : setup_rising} $text]
        set hold   [regexp -all {timing_type : hold_rising} $text]
        set launch [regexp -all {timing_type : rising_edge} $text]
        regexp {nom_voltage : ([-\d.]+)} $text -> voltage
        regexp {nom_temperature : ([-\d.]+)} $text -> temperature
        set wanted [lrange [lsearch -inline -exact -index 0 [lmap {c v t} $conditions {list $c $v $t}] $corner] 1 2]
        if {$ports < $signal_pins} {
            fail "$corner model has $ports ports, fewer than $signal_pins"
        } elseif {$setup == 0 || $hold == 0 || $launch == 0} {
            fail "$corner model lacks arcs: $setup setup, $hold hold, $launch clock-to-output"
        } elseif {abs($voltage - [lindex $wanted 0]) > 1e-3 || abs($temperature - [lindex $wanted 1]) > 1e-3} {
            fail "$corner model is at $voltage V and $temperature C"
        } else {
            pass "$corner model: $ports ports, $setup setup, $hold hold and $launch clock-to-output arcs at $voltage V, $temperature C"
        }
    }
}

# ===========================================================================
# Netlists
# ===========================================================================

proc check_netlist {files} {
    global design tech_lef signal_pins
    set path [lindex $files 0]
    if {[catch {link_netlist $path} count]} {
        fail "$path does not link: $count"
        finish
    }
    set text [read_text $path]
    set supplies [regexp -all {\.VPWR\(} $text]
    if {[string match *.pg.v $path] != ($supplies > 0)} {
        fail "$path has $supplies supply connections"
    } else {
        pass "$path links with $count instances and [llength [get_ports *]] ports, $supplies supply connections"
    }
}

# ===========================================================================
# Constraints
# ===========================================================================

proc check_sdc {files} {
    global design tech_lef signal_pins
    lassign $files netlist sdc
    set text [read_text $sdc]
    foreach {pattern problem} {
        {(?n)^\s*source\M}            "sources a file"
        {/opt/}                       "names an installed path"
        {(?n)^\s*set_driving_cell\M}  "sets a driving cell"
        {(?n)^\s*set\s}               "sets a variable"
        {\{\*\}}                     "expands a list"
    } {
        if {[regexp $pattern $text]} { fail "$sdc $problem" }
    }
    if {[catch {link_netlist $netlist} count]} {
        fail "$netlist does not link: $count"
        finish
    }
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc does not read: $message"
        finish
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set inputs  [regexp -all -line {^set_input_delay} $text]
    set outputs [regexp -all -line {^set_output_delay} $text]
    if {[llength $clocks] == 0 || $inputs == 0 || $outputs == 0} {
        fail "$sdc gives [llength $clocks] clocks, $inputs input and $outputs output delays"
    } else {
        pass "$sdc: clocks [join $clocks {, }], $inputs input and $outputs output delays"
    }
}

# ===========================================================================
# Parasitics
# ===========================================================================

proc check_spef {files} {
    global design tech_lef signal_pins
    set netlist [lindex $files 0]
    if {[catch {link_netlist $netlist} count]} {
        fail "$netlist does not link: $count"
        finish
    }
    foreach path [lrange $files 1 end] {
        if {[catch {read_spef $path} message]} {
            fail "$path does not read: $message"
            continue
        }
        # A driver whose pin joins no net, or a net without a load, has no
        # wire to annotate (the unused output of a tie cell, say)
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
            fail "$path: no annotation report"
            continue
        }
        set dangling 0
        set missing {}
        foreach line [split $text \n] {
            if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} { continue }
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
            if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
                incr dangling
            } else {
                lappend missing $name
            }
        }
        if {$dangling + [llength $missing] != $unannotated} {
            fail "$path: $unannotated unannotated drivers, of which [expr {$dangling + [llength $missing]}] were listed"
        } elseif {[llength $missing]} {
            fail "$path leaves [llength $missing] connected drivers unannotated, [lindex $missing 0] first"
        } else {
            pass "$path annotates every connected driver ($dangling drivers with no load)"
        }
        unset -nocomplain unannotated
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================

proc check_chains {files} {
    lassign $files netlist chains
    if {[catch {link_netlist $netlist} count]} {
        fail "$netlist does not link: $count"
        finish
    }
    set missing {}
    foreach line [split [read_text $chains] \n] {
        if {[llength $line] < 4 || [lindex $line 0] ne "chain"} { continue }
        lassign $line - chain kind
        set name [lindex $line [expr {$kind eq "flop" ? 4 : 3}]]
        if {$kind eq "flop"} { dict incr length $chain }
        if {[llength [get_cells -quiet $name]] != 1} { lappend missing $name }
    }
    if {![info exists length] || [dict size $length] == 0} {
        fail "$chains lists no chain"
        return
    }
    set lengths [dict values $length]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {[llength $missing]} {
        fail "$chains names [llength $missing] cells that the netlist lacks, [lindex $missing 0] first"
    } elseif {$longest > 1.1 * $shortest} {
        fail "$chains has chains of $shortest to $longest flops"
    } else {
        pass "$chains: [dict size $length] chains of $shortest to $longest flops, every cell in the netlist"
    }
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

if {[info commands check_$kind] eq ""} {
    fail "unknown kind $kind"
} else {
    check_$kind $files
}
finish
