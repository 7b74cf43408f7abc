# ---------------------------------------------------------------------------
# kit_release.tcl  Kit release of the ECO from the installed kit
# ---------------------------------------------------------------------------

set usage "usage: tclsh kit_release.tcl ?-scale FACTOR? OUTPUT_FOLDER\n       tclsh kit_release.tcl -inputs"

# ---------------------------------------------------------------------------
# Release terms
# ---------------------------------------------------------------------------

set required_scale 1.15
set scaled_layers  {met1 met2 met3}
set prefix         sky130_fd_sc_hd__

# Banned cells as the specification lists them. The patterns below must find
# exactly these, or the release stops.
set expected_banned {
    buf_12 buf_16 bufbuf_16 bufinv_16 clkbuf_16 clkinv_16 inv_12 inv_16
    lpflow_clkbufkapwr_16 lpflow_clkinvkapwr_16 lpflow_isobufsrc_16
    lpflow_isobufsrckapwr_16 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1
    dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1
}

# decap_12 and lpflow_decapkapwr_12 are 12 sites wide, not drive 12
set width_named {decap_12 lpflow_decapkapwr_12}

proc banned_by_pattern {cell} {
    if {![string match $::prefix* $cell]} {
        return 0
    }
    set base [string range $cell [string length $::prefix] end]
    if {[string match *dlygate* $base] || [string match *dlymetal* $base]} {
        return 1
    }
    expr {[regexp {_(12|16)$} $base] && $base ni $::width_named}
}

# ---------------------------------------------------------------------------
# Installed kit
# ---------------------------------------------------------------------------

set pdk      $env(PDK_ROOT)/sky130A
set cells    $pdk/libs.ref/sky130_fd_sc_hd
set platform $env(FLOW_HOME)/platforms/sky130hd
set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rc_sets  {min nom max}

set liberty_inputs [lmap corner $corners { format %s/lib/sky130_fd_sc_hd__%s.lib $cells $corner }]
set tech_lef       $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef       $platform/lef/sky130_fd_sc_hd_merged.lef
set rule_inputs    [lmap rc $rc_sets { format %s/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre $pdk $rc }]
set rc_script      $platform/setRC.tcl
set spice_inputs   [lsort [glob $cells/spice/*.spice]]
set verilog_inputs [list $cells/verilog/sky130_fd_sc_hd.v $cells/verilog/primitives.v]

# The cell layouts that the layout's GDS merge reads. They also hold the
# sky130_ef_sc_hd fill and decap cells of the cell LEF, which the platform's
# copy lacks.
set gds_input      $cells/gds/sky130_fd_sc_hd.gds

set inputs [concat $liberty_inputs [list $tech_lef $cell_lef] $rule_inputs [list $rc_script] \
                $spice_inputs $verilog_inputs [list $gds_input]]

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

set scale $required_scale
set output {}
while {[llength $argv] > 0} {
    set argv [lassign $argv argument]
    switch -- $argument {
        -inputs {
            puts [join $inputs \n]
            exit 0
        }
        -scale {
            set argv [lassign $argv scale]
        }
        default {
            set output $argument
        }
    }
}
if {$output eq {} || ![string is double -strict $scale]} {
    puts stderr $usage
    exit 2
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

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

proc read_binary {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return $data
}

proc write_binary {path data} {
    set channel [open $path.part wb]
    puts -nonewline $channel $data
    close $channel
    file rename -force $path.part $path
}

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------

# Cell names of a view, each once
proc cell_names {format text} {
    switch $format {
        liberty { set pattern {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} }
        lef     { set pattern {^\s*MACRO\s+(\S+)} }
        verilog { set pattern {^\s*module\s+([A-Za-z_][\w$]*)} }
        spice   { set pattern {(?i)^\s*\.subckt\s+(\S+)} }
    }
    lsort -unique [lmap {match name} [regexp -all -inline -line $pattern $text] { set name }]
}

# The view without the named cells, and the number of cells dropped. A
# Liberty group ends where its braces close, the other views at their own
# end statement.
proc without_cells {format text names} {
    set kept {}
    set dropped {}
    set depth 0
    set skipping 0
    foreach line [split $text \n] {
        if {!$skipping} {
            set name {}
            switch $format {
                liberty { regexp {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name }
                lef     { regexp {^\s*MACRO\s+(\S+)} $line -> name }
                verilog { regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name }
                spice   { regexp -nocase {^\s*\.subckt\s+(\S+)} $line -> name }
            }
            if {$name ne {} && $name in $names} {
                set skipping 1
                set depth 0
                lappend dropped $name
            }
        }
        if {!$skipping} {
            lappend kept $line
            continue
        }
        switch $format {
            liberty {
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                set done [expr {$depth <= 0 && [string first "\}" $line] >= 0}]
            }
            lef     { set done [regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line] }
            verilog { set done [regexp {^\s*endmodule\M} $line] }
            spice   { set done [regexp -nocase {^\s*\.ends\M} $line] }
        }
        if {$done} {
            set skipping 0
        }
    }
    if {$skipping} {
        error "$format view ends inside cell $name"
    }
    list [join $kept \n] [llength [lsort -unique $dropped]]
}

# Every brace of a Liberty file closes, and none before it opens
proc liberty_balanced {text} {
    set depth 0
    foreach character [regexp -all -inline {[{}]} $text] {
        incr depth [expr {$character eq "\{" ? 1 : -1}]
        if {$depth < 0} {
            return 0
        }
    }
    expr {$depth == 0}
}

# ---------------------------------------------------------------------------
# GDS records
# ---------------------------------------------------------------------------

# Structures as {name first_byte last_byte}, and the names that SREF and
# AREF records place
proc gds_structures {data} {
    set structures {}
    set references {}
    set offset 0
    set size [string length $data]
    while {$offset + 4 <= $size} {
        binary scan $data "@${offset}Sucucu" length type datatype
        if {$length < 4} {
            error "GDS record of length $length at byte $offset"
        }
        set body [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] "\0"]
        switch $type {
            5  { set first $offset }
            6  { set name $body }
            7  { lappend structures [list $name $first [expr {$offset + $length - 1}]] }
            18 { lappend references $body }
            4  { break }
        }
        incr offset $length
    }
    list $structures [lsort -unique $references]
}

proc gds_without {data names} {
    lassign [gds_structures $data] structures
    set kept {}
    set from 0
    set dropped 0
    foreach structure $structures {
        lassign $structure name first last
        if {$name in $names} {
            append kept [string range $data $from [expr {$first - 1}]]
            set from [expr {$last + 1}]
            incr dropped
        }
    }
    append kept [string range $data $from end]
    list $kept $dropped
}

# ---------------------------------------------------------------------------
# Numbers
# ---------------------------------------------------------------------------

proc lookup {dictionary args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return {}
}

proc is_number {token} {
    string is double -strict $token
}

proc scaled {value factor} {
    if {$value == 0} {
        return $value
    }
    format %.10g [expr {$value * $factor}]
}

# A value of the release against the installed one times the factor
proc matches {installed released factor} {
    set expected [expr {$installed * $factor}]
    expr {abs($released - $expected) <= 1e-9 * max(abs($expected), 1e-30)}
}

# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

# Layer of each line, and the routing layers in order
proc lef_layers {lines} {
    set layer {}
    set layers {}
    set routing {}
    foreach line $lines {
        regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
        lappend layers $layer
        if {$layer eq {}} {
            continue
        }
        if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
            lappend routing $layer
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer {}
        }
    }
    list $layers $routing
}

# A capacitance statement of a layer, without its comment
proc capacitance_statement {line} {
    set statement [lindex [split $line #] 0]
    if {![regexp -nocase {CAPACITANCE} $statement]} {
        return {}
    }
    return $statement
}

# Area, edge and any other capacitance of the layer, each value by its
# statement's words
proc lef_values {lines} {
    lassign [lef_layers $lines] layers
    set values {}
    foreach line $lines layer $layers {
        set statement [lindex [split $line #] 0]
        if {$layer eq {} || ![regexp -nocase {CAPACITANCE|RESISTANCE} $statement]} {
            continue
        }
        set tokens  [regexp -all -inline {[^\s;]+} $statement]
        set words   [lmap token $tokens { if {[is_number $token]} continue { set token } }]
        set numbers [lmap token $tokens { if {[is_number $token]} { set token } continue }]
        dict set values $layer [join $words _] $numbers
    }
    return $values
}

# Minimum width of a layer
proc lef_width {lines layer} {
    lassign [lef_layers $lines] layers
    foreach line $lines owner $layers {
        if {$owner eq $layer && [regexp {^\s*WIDTH\s+(\S+)\s*;} $line -> width]} {
            return $width
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

# Per line: the metal number of its table, its family, and whether it is a
# row of a DIST table. Rows hold spacing, coupling, fringe and resistance.
proc rule_rows {lines} {
    set metal 0
    set family {}
    set inside 0
    set rows {}
    foreach line $lines {
        regexp {^Metal\s+(\d+)\s+(\S+)} $line -> metal family
        set row [expr {$inside && ![regexp {^END\s+DIST} $line]}]
        set inside [expr {$row || [regexp {^DIST\s+count} $line]}]
        lappend rows [list $metal $family $row]
    }
    return $rows
}

# Columns of a row that hold capacitance. RESOVER tables give resistance
# only, and their third column repeats the spacing of the first, so they
# stay as installed.
proc capacitance_columns {family} {
    expr {$family eq "RESOVER" ? {} : {1 2}}
}

# ---------------------------------------------------------------------------
# Release folder
# ---------------------------------------------------------------------------

foreach part {lib lef rcx gds spice verilog layer_rc.tcl banned.txt} {
    file delete -force $output/$part
}
foreach folder {lib lef rcx gds spice verilog} {
    file mkdir $output/$folder
}

# ---------------------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------------------

set texts {}
foreach path [concat $liberty_inputs [list $cell_lef] $spice_inputs $verilog_inputs] {
    dict set texts $path [read_text $path]
}
set gds_data [read_binary $gds_input]

set names {}
foreach path $liberty_inputs {
    dict set names $path [cell_names liberty [dict get $texts $path]]
}
dict set names $cell_lef [cell_names lef [dict get $texts $cell_lef]]
foreach path $spice_inputs {
    dict set names $path [cell_names spice [dict get $texts $path]]
}
foreach path $verilog_inputs {
    dict set names $path [cell_names verilog [dict get $texts $path]]
}
lassign [gds_structures $gds_data] structures
dict set names $gds_input [lsort -unique [lmap structure $structures { lindex $structure 0 }]]

set found {}
dict for {path view_names} $names {
    foreach cell $view_names {
        if {[banned_by_pattern $cell]} {
            lappend found $cell
        }
    }
}
set found    [lsort -unique $found]
set expected [lsort [lmap base $expected_banned { string cat $prefix $base }]]
if {$found ne $expected} {
    set extra   [lmap cell $found { expr {$cell in $expected ? [continue] : $cell} }]
    set missing [lmap cell $expected { expr {$cell in $found ? [continue] : $cell} }]
    puts stderr "kit_release: the patterns found [llength $found] banned cells, the specification lists [llength $expected]"
    if {[llength $extra] > 0} {
        puts stderr "kit_release: found but not listed: $extra"
    }
    if {[llength $missing] > 0} {
        puts stderr "kit_release: listed but not found: $missing"
    }
    exit 1
}
set banned $found

# ---------------------------------------------------------------------------
# Liberty, cell LEF, SPICE and Verilog
# ---------------------------------------------------------------------------

set removed {}
set outputs {}
foreach {format folder paths} [list \
        liberty lib     $liberty_inputs \
        lef     lef     [list $cell_lef] \
        spice   spice   $spice_inputs \
        verilog verilog $verilog_inputs] {
    foreach path $paths {
        set target $output/$folder/[file tail $path]
        lassign [without_cells $format [dict get $texts $path] $banned] text dropped
        write_text $target $text
        dict set removed $target $dropped
        lappend outputs [list $format $path $target]
    }
}

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

set gds_output $output/gds/[file tail $gds_input]
lassign [gds_without $gds_data $banned] released_gds dropped
write_binary $gds_output $released_gds
dict set removed $gds_output $dropped

# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

set tech_lines [split [read_text $tech_lef] \n]
lassign [lef_layers $tech_lines] line_layers routing_layers
foreach layer $scaled_layers {
    if {$layer ni $routing_layers} {
        fail "technology LEF: no routing layer $layer"
    }
}

set lines {}
foreach line $tech_lines layer $line_layers {
    if {$layer in $scaled_layers && [capacitance_statement $line] ne {}} {
        set statement [capacitance_statement $line]
        set comment [string range $line [string length $statement] end]
        set line [join [lmap token [split $statement " "] {
            if {[is_number $token]} { scaled $token $scale } { set token }
        }] " "]$comment
    }
    lappend lines $line
}
set tech_output $output/lef/[file tail $tech_lef]
write_text $tech_output [join $lines \n]

# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

# The rules number the routing layers from 1 in the technology LEF's order.
# Each table's wire width must be its layer's, or the numbering is not known.
set metal_layers {}
foreach layer $routing_layers {
    dict set metal_layers [expr {[dict size $metal_layers] + 1}] $layer
}

set rule_outputs {}
foreach path $rule_inputs {
    set rule_lines [split [read_text $path] \n]
    set metal 0
    foreach line $rule_lines {
        regexp {^Metal\s+(\d+)\s} $line -> metal
        if {[regexp {^WIDTH Table 1 entries:\s+(\S+)} $line -> width]} {
            set layer [lookup $metal_layers $metal]
            set lef_width [lef_width $tech_lines $layer]
            if {$lef_width eq {} || $width != $lef_width} {
                fail "[file tail $path]: Metal $metal is $width um wide, $layer of the technology LEF [list $lef_width]"
            }
        }
    }
    set lines {}
    foreach line $rule_lines row [rule_rows $rule_lines] {
        lassign $row metal family is_row
        set layer [lookup $metal_layers $metal]
        if {$is_row && $layer in $scaled_layers} {
            set columns [regexp -all -inline {\S+} $line]
            foreach column [capacitance_columns $family] {
                lset columns $column [scaled [lindex $columns $column] $scale]
            }
            set line [join $columns " "]
        }
        lappend lines $line
    }
    set target $output/rcx/[file tail $path]
    write_text $target [join $lines \n]
    lappend rule_outputs [list $path $target]
}

# ---------------------------------------------------------------------------
# Layer RC of the layout
# ---------------------------------------------------------------------------

set rc_header [list \
    "# Layer RC of the layout, made by eco/kit_release.tcl from the platform's" \
    "# setRC.tcl with met1 to met3 capacitance times $scale"]
set lines $rc_header
foreach line [split [read_text $rc_script] \n] {
    if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer] && $layer in $scaled_layers} {
        regexp {\-capacitance\s+(\S+)} $line -> capacitance
        regsub {\-capacitance\s+\S+} $line "-capacitance [scaled $capacitance $scale]" line
    }
    lappend lines $line
}
set rc_output $output/layer_rc.tcl
write_text $rc_output [join $lines \n]

# ---------------------------------------------------------------------------
# Check: cell views
# ---------------------------------------------------------------------------

# Every view is read back from the release folder
foreach entry $outputs {
    lassign $entry format path target
    set text [read_text $target]
    set released [cell_names $format $text]
    set wanted [lmap cell [dict get $names $path] { expr {$cell in $banned ? [continue] : $cell} }]
    foreach cell $released {
        if {$cell in $banned} {
            fail "$target: banned cell $cell"
        }
    }
    if {$released ne $wanted} {
        set lost [lmap cell $wanted { expr {$cell in $released ? [continue] : $cell} }]
        fail "$target: [llength $released] cells, [llength $wanted] expected (missing: [lrange $lost 0 9])"
    }
    if {$format eq "liberty" && ![liberty_balanced $text]} {
        fail "$target: braces do not balance"
    }
    if {$format eq "liberty" && [dict get $removed $target] != [llength $banned]} {
        fail "$target: [dict get $removed $target] cells removed, [llength $banned] banned"
    }
}
foreach cell $banned {
    if {$cell ni [dict get $names $cell_lef]} {
        fail "$cell_lef: banned cell $cell has no view to remove"
    }
}

lassign [gds_structures [read_binary $gds_output]] structures references
set released [lsort -unique [lmap structure $structures { lindex $structure 0 }]]
set wanted [lmap cell [dict get $names $gds_input] { expr {$cell in $banned ? [continue] : $cell} }]
if {$released ne $wanted} {
    fail "$gds_output: [llength $released] structures, [llength $wanted] expected"
}
foreach cell [concat $released $references] {
    if {$cell in $banned} {
        fail "$gds_output: banned cell $cell"
    }
}
foreach cell $references {
    if {$cell ni $released} {
        fail "$gds_output: reference to $cell, which no structure defines"
    }
}

# ---------------------------------------------------------------------------
# Check: technology LEF
# ---------------------------------------------------------------------------

set released_lines [split [read_text $tech_output] \n]
if {[llength $released_lines] != [llength $tech_lines]} {
    fail "$tech_output: [llength $released_lines] lines, the installed LEF has [llength $tech_lines]"
}
foreach installed $tech_lines released $released_lines layer $line_layers {
    if {$installed ne $released && !($layer in $scaled_layers && [capacitance_statement $installed] ne {})} {
        fail "$tech_output: changed outside met1 to met3 capacitance: $released"
    }
}

set installed_values [lef_values $tech_lines]
set released_values  [lef_values $released_lines]
set tech_figures {}
dict for {layer statements} $installed_values {
    dict for {statement numbers} $statements {
        set factor [expr {$layer in $scaled_layers && [string match -nocase *CAPACITANCE* $statement] ? $required_scale : 1}]
        set values [lookup $released_values $layer $statement]
        if {[llength $values] != [llength $numbers]} {
            fail "$tech_output: $layer $statement missing"
            continue
        }
        foreach before $numbers after $values {
            if {![matches $before $after $factor]} {
                fail "$tech_output: $layer $statement $after, expected $factor x $before"
            }
        }
        if {$factor != 1} {
            lappend tech_figures [list $layer $statement $numbers $values]
        }
    }
}
foreach layer $scaled_layers {
    foreach statement {EDGECAPACITANCE CAPACITANCE_CPERSQDIST} {
        if {![dict exists $installed_values $layer $statement]} {
            fail "$tech_lef: $layer has no $statement"
        }
    }
}

# ---------------------------------------------------------------------------
# Check: extraction rules
# ---------------------------------------------------------------------------

set rule_figures {}
foreach entry $rule_outputs {
    lassign $entry path target
    set installed_lines [split [read_text $path] \n]
    set released_lines  [split [read_text $target] \n]
    if {[llength $released_lines] != [llength $installed_lines]} {
        fail "$target: [llength $released_lines] lines, the installed rules have [llength $installed_lines]"
        continue
    }
    set count 0
    set example {}
    foreach installed $installed_lines released $released_lines row [rule_rows $installed_lines] {
        lassign $row metal family is_row
        set layer [lookup $metal_layers $metal]
        if {!$is_row} {
            if {$installed ne $released} {
                fail "$target: header changed: $released"
            }
            continue
        }
        set before [regexp -all -inline {\S+} $installed]
        set after  [regexp -all -inline {\S+} $released]
        if {[llength $before] != [llength $after]} {
            fail "$target: row changed in form: $released"
            continue
        }
        set columns [expr {$layer in $scaled_layers ? [capacitance_columns $family] : {}}]
        for {set column 0} {$column < [llength $before]} {incr column} {
            set factor [expr {$column in $columns ? $required_scale : 1}]
            if {![matches [lindex $before $column] [lindex $after $column] $factor]} {
                fail "$target: Metal $metal $family row '$released' column [expr {$column + 1}], expected $factor x '$installed'"
            }
            if {$factor != 1 && [lindex $before $column] != 0} {
                incr count
                if {$example eq {} && $column == 1} {
                    set example [list $layer $family [lindex $before $column] [lindex $after $column]]
                }
            }
        }
    }
    if {$count == 0} {
        fail "$target: no met1 to met3 capacitance scaled"
    }
    lappend rule_figures [list [file tail $target] $count $example]
}

# ---------------------------------------------------------------------------
# Check: layer RC
# ---------------------------------------------------------------------------

proc layer_rc {text} {
    set values {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer]} {
            foreach option {capacitance resistance} {
                if {[regexp "\\-$option\\s+(\\S+)" $line -> value]} {
                    dict set values $layer $option $value
                }
            }
        }
    }
    return $values
}

set installed_text [read_text $rc_script]
set released_text  [read_text $rc_output]
set released_lines [lrange [split $released_text \n] [llength $rc_header] end]
foreach installed [split $installed_text \n] released $released_lines {
    if {$installed ne $released && ![regexp {^\s*set_layer_rc\s.*-layer\s+met[123]\s} $installed]} {
        fail "$rc_output: changed outside met1 to met3: $released"
    }
}
set installed_rc [layer_rc $installed_text]
set released_rc  [layer_rc [join $released_lines \n]]
set rc_figures {}
dict for {layer values} $installed_rc {
    dict for {option before} $values {
        set factor [expr {$layer in $scaled_layers && $option eq "capacitance" ? $required_scale : 1}]
        set after [lookup $released_rc $layer $option]
        if {$after eq {} || ![matches $before $after $factor]} {
            fail "$rc_output: $layer $option [list $after], expected $factor x $before"
        } elseif {$factor != 1} {
            lappend rc_figures [list $layer $before $after]
        }
    }
}
foreach layer $scaled_layers {
    if {![dict exists $installed_rc $layer capacitance]} {
        fail "$rc_script: no capacitance for $layer"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "banned cells: [llength $banned]"
foreach target [dict keys $removed] {
    puts [format "  %-52s %3d cells removed" [file tail $target] [dict get $removed $target]]
}
puts "technology LEF, capacitance before and after"
foreach figure $tech_figures {
    lassign $figure layer statement before after
    puts [format "  %-6s %-24s %-14s %s" $layer $statement $before $after]
}
puts "layer RC, capacitance in pF/um before and after"
foreach figure $rc_figures {
    puts [format "  %-6s %-14s %s" {*}$figure]
}
puts "extraction rules, capacitance values scaled"
foreach figure $rule_figures {
    lassign $figure name count example
    puts [format "  %-40s %5d  (%s)" $name $count [join $example " "]]
}

if {[llength $failures] > 0} {
    foreach message [lrange $failures 0 19] {
        puts stderr "FAIL $message"
    }
    if {[llength $failures] > 20} {
        puts stderr "FAIL ... [expr {[llength $failures] - 20}] more"
    }
    puts stderr "FAIL kit-release: [llength $failures] mismatches in $output"
    exit 1
}

# The list goes last, so that a release that failed has none
write_text $output/banned.txt [join $banned \n]\n
puts "PASS kit-release: $output"
