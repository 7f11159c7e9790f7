# Spacing of the changed nets from wires of non-default rules

# Metal boxes of a net's wire, vias' enclosures included
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return $boxes
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend boxes [list $layer [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                        [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Count the places where a changed net lies closer to a wire of a non-default rule than
# the rule's spacing on that layer
proc check_rule_spacing {changed_file} {
    set block [ord::get_db_block]
    set input [open $changed_file]
    set changed [split [string trim [read $input]] \n]
    close $input

    # Boxes of the changed nets and the region around them
    set ours {}
    set region {}
    foreach name $changed {
        foreach box [wire_boxes [$block findNet $name]] {
            lappend ours [linsert $box 0 $name]
            lassign $box layer x1 y1 x2 y2
            if {$region eq ""} {
                set region [list $x1 $y1 $x2 $y2]
            } else {
                lassign $region rx1 ry1 rx2 ry2
                set region [list [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}] [expr {max($rx2, $x2)}] [expr {max($ry2, $y2)}]]
            }
        }
    }
    if {$region eq ""} {
        error "rule spacing: the changed nets have no wire"
    }
    lassign $region rx1 ry1 rx2 ry2

    # Wires of non-default rules in that region
    set places 0
    set checked 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
            continue
        }
        foreach box [wire_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set spacing [$layer_rule getSpacing]
            if {$x2 < $rx1 - $spacing || $x1 > $rx2 + $spacing || $y2 < $ry1 - $spacing || $y1 > $ry2 + $spacing} {
                continue
            }
            foreach other $ours {
                lassign $other name other_layer ox1 oy1 ox2 oy2
                if {$other_layer ne $layer} {
                    continue
                }
                incr checked
                set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
                set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    incr places
                    puts "rule spacing: $name on [$layer getName] at ($ox1 $oy1) is within [$rule getName]'s $spacing of [$net getName]"
                }
            }
        }
    }
    puts "rule spacing: $places places under a non-default rule's spacing, $checked pairs of boxes checked"
    return $places
}
