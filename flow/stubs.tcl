# ---------------------------------------------------------------------------
# stubs.tcl  Remove the router's stray local-interconnect contacts
# ---------------------------------------------------------------------------
#
# Some pins are drawn on li1 and met1 at once, the two joined by the cell's
# own contacts (the SET_B pin of sdfstp, for one, in the cell LEF that the
# flow reads). The router sometimes ends a route on such a pin with a path
# of its own: one point on li1 and an li1-to-met1 contact, beside the met1
# wire that ends on the same point. That contact joins nothing that the
# cell does not join already, and its cut lands 0.125 um from the cell's
# own: the two merge into one cut 0.295 um long, which the rule that fixes
# a contact's size (ct.1_b) rejects. Layout R9 had six of them, in five
# nets, at twelve markers of sign-off's DRC; the router's check_wiring
# reads each as a loop on li1.
#
# remove_via_stubs rewrites the wire of each net that holds such a path
# without its cut. A pad of the contact that does not lie wholly on one pin
# shape of its layer stays as a patch on the contact's point: taking the
# met1 pad out too left a met1 notch next to the pin at each place (twelve
# m1.2 markers in sign-off's DRC), while the li1 pad lies on the pin's li1
# and goes with the cut. A path is
# rewritten only when all of these hold:
#   - it is a path of its own: it starts on li1 with one point, holds one
#     contact up to met1 and nothing else, and no other path branches
#     from it;
#   - a met1 shape of a pin of the net lies under the point, so that the
#     contact's top lies on the pin and whatever ends there still reaches
#     it (on a pin drawn on li1 alone the contact is the pin's access, and
#     stays).
# It returns the number of contacts removed, and lists each one.

namespace eval via_stubs {
    # Op codes of odb's wire decoder
    variable PATH 0
    variable JUNCTION 1
    variable SHORT 2
    variable VWIRE 3
    variable POINT 4
    variable POINT_EXT 5
    variable VIA 6
    variable TECH_VIA 7
    variable RECT 8
    variable ITERM 9
    variable BTERM 10
    variable RULE 11
    variable END_DECODE 12
}

# Shapes of one layer of the pins that a net's instance terminals reach,
# in the block's coordinates: a list of {xmin ymin xmax ymax}
proc via_stubs::pin_boxes {net layer_name} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || $layer eq ""} {
                    continue
                }
                if {[$layer getName] ne $layer_name} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

proc via_stubs::inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The wire as a list of items {op layer value id}
proc via_stubs::decode {wire} {
    variable PATH; variable JUNCTION; variable SHORT; variable VWIRE
    variable POINT; variable POINT_EXT; variable VIA; variable TECH_VIA
    variable RECT; variable ITERM; variable BTERM; variable RULE
    variable END_DECODE
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $END_DECODE} {
            break
        }
        set layer [$decoder getLayer]
        set id ""
        switch -- $op \
            $PATH       { set value [$decoder getWireType] } \
            $JUNCTION   { set value [list [$decoder getJunctionValue] [$decoder getWireType]] } \
            $SHORT      { set value [list [$decoder getJunctionValue] [$decoder getWireType]] } \
            $VWIRE      { set value [list [$decoder getJunctionValue] [$decoder getWireType]] } \
            $POINT      { set value [$decoder getPoint]; set id [$decoder getJunctionId] } \
            $POINT_EXT  { set value [$decoder getPoint_ext]; set id [$decoder getJunctionId] } \
            $VIA        { set value [$decoder getVia]; set id [$decoder getJunctionId] } \
            $TECH_VIA   { set value [$decoder getTechVia]; set id [$decoder getJunctionId] } \
            $RECT       { set value [$decoder getRect] } \
            $ITERM      { set value [$decoder getITerm] } \
            $BTERM      { set value [$decoder getBTerm] } \
            $RULE       { set value [$decoder getRule] } \
            default {
                utl::error FLW 80 "Net [[$wire getNet] getName]: wire item $op is not known to remove_via_stubs."
            }
        lappend items [list $op $layer $value $id]
    }
    return $items
}

# Indices of the items that start each path: {start end} pairs, end exclusive
proc via_stubs::paths {items} {
    variable PATH; variable JUNCTION; variable SHORT; variable VWIRE
    set starts {}
    set index 0
    foreach item $items {
        if {[lindex $item 0] in [list $PATH $JUNCTION $SHORT $VWIRE]} {
            lappend starts $index
        }
        incr index
    }
    set spans {}
    set count [llength $starts]
    for {set n 0} {$n < $count} {incr n} {
        set end [expr {$n + 1 < $count ? [lindex $starts [expr {$n + 1}]] : [llength $items]}]
        lappend spans [list [lindex $starts $n] $end]
    }
    return $spans
}

# Writes the items again, less those whose indices are in skip
proc via_stubs::encode {wire items skip {pads {}}} {
    variable PATH; variable JUNCTION; variable SHORT; variable VWIRE
    variable POINT; variable POINT_EXT; variable VIA; variable TECH_VIA
    variable RECT; variable ITERM; variable BTERM; variable RULE
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set new_id [dict create]
    set count [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        if {$index in $skip} {
            # In place of a removed contact, its pads as patches of their
            # own layers on the contact's point
            if {[dict exists $pads $index]} {
                lassign [dict get $pads $index] x y tech_via pin_boxes
                foreach box [$tech_via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    # A pad that lies wholly on one pin shape of its layer
                    # adds nothing
                    set x0 [expr {$x + [$box xMin]}]
                    set y0 [expr {$y + [$box yMin]}]
                    set x1 [expr {$x + [$box xMax]}]
                    set y1 [expr {$y + [$box yMax]}]
                    set covered 0
                    foreach pin_box [dict get $pin_boxes [$layer getName]] {
                        lassign $pin_box px0 py0 px1 py1
                        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                            set covered 1
                            break
                        }
                    }
                    if {$covered} {
                        continue
                    }
                    $encoder newPath $layer ROUTED
                    $encoder addPoint $x $y
                    $encoder addRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            continue
        }
        lassign [lindex $items $index] op layer value id
        # A path's rule follows it as an item of its own
        set rule ""
        if {$op in [list $PATH $JUNCTION $SHORT $VWIRE] && $index + 1 < $count} {
            set next [lindex $items [expr {$index + 1}]]
            if {[lindex $next 0] == $RULE} {
                set rule [lindex $next 2]
            }
        }
        switch -- $op \
            $PATH {
                if {$rule eq ""} {
                    $encoder newPath $layer $value
                } else {
                    $encoder newPath $layer $value $rule
                }
            } \
            $JUNCTION - $SHORT - $VWIRE {
                lassign $value junction type
                if {![dict exists $new_id $junction]} {
                    utl::error FLW 81 "Net [[$wire getNet] getName]: a path branches from a removed item."
                }
                set junction [dict get $new_id $junction]
                set command [dict get [list $JUNCTION newPath $SHORT newPathShort $VWIRE newPathVirtualWire] $op]
                if {$rule eq ""} {
                    $encoder $command $junction $layer $type
                } else {
                    $encoder $command $junction $layer $type $rule
                }
            } \
            $POINT {
                lassign $value x y
                dict set new_id $id [$encoder addPoint $x $y]
            } \
            $POINT_EXT {
                lassign $value x y ext
                dict set new_id $id [$encoder addPoint $x $y $ext]
            } \
            $VIA {
                dict set new_id $id [$encoder addVia $value]
            } \
            $TECH_VIA {
                dict set new_id $id [$encoder addTechVia $value]
            } \
            $RECT {
                lassign $value x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
            } \
            $ITERM {
                $encoder addITerm $value
            } \
            $BTERM {
                $encoder addBTerm $value
            } \
            $RULE {
            }
    }
    $encoder end
}

# A net's stub paths: indices of their items, or an empty list
proc via_stubs::net_stubs {net items} {
    variable PATH; variable JUNCTION; variable SHORT; variable VWIRE
    variable POINT; variable TECH_VIA
    set stubs {}
    set met1_boxes ""
    # Ids that other paths branch from
    set referenced {}
    foreach item $items {
        if {[lindex $item 0] in [list $JUNCTION $SHORT $VWIRE]} {
            lappend referenced [lindex $item 2 0]
        }
    }
    foreach span [paths $items] {
        lassign $span start end
        if {$end - $start != 3} {
            continue
        }
        lassign [lrange $items $start [expr {$end - 1}]] path point via
        if {[lindex $path 0] != $PATH || [lindex $point 0] != $POINT || [lindex $via 0] != $TECH_VIA} {
            continue
        }
        if {[[lindex $path 1] getName] ne "li1"} {
            continue
        }
        set tech_via [lindex $via 2]
        if {[[$tech_via getBottomLayer] getName] ne "li1" || [[$tech_via getTopLayer] getName] ne "met1"} {
            continue
        }
        if {[lindex $point 3] in $referenced || [lindex $via 3] in $referenced} {
            continue
        }
        if {$met1_boxes eq ""} {
            set met1_boxes [pin_boxes $net met1]
        }
        lassign [lindex $point 2] x y
        if {![inside $met1_boxes $x $y]} {
            continue
        }
        lappend stubs $start [expr {$start + 1}] [expr {$start + 2}]
    }
    return $stubs
}

proc remove_via_stubs {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            continue
        }
        set items [via_stubs::decode $wire]
        set stubs [via_stubs::net_stubs $net $items]
        if {$stubs eq ""} {
            continue
        }
        foreach {path point via} $stubs {
            lassign [lindex $items $point 2] x y
            utl::info FLW 82 [format "Stray contact removed: net %s at (%.3f, %.3f)." \
                [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr removed
        }
        set pin_boxes [dict create li1 [via_stubs::pin_boxes $net li1] met1 [via_stubs::pin_boxes $net met1]]
        set pads [dict create]
        foreach {path point via} $stubs {
            lassign [lindex $items $point 2] x y
            dict set pads $path [list $x $y [lindex $items $via 2] $pin_boxes]
        }
        via_stubs::encode $wire $items $stubs $pads
    }
    return $removed
}
