# Route of the changed nets alone, in a scratch database

# Read the edited layout from its DEF into a scratch database of its own
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
}
set build $::env(ECO_BUILD)
read_def $build/edit.def
set block [ord::get_db_block]

set input [open $build/changed_nets.txt]
set changed [split [string trim [read $input]] \n]
close $input

# Widen a held wire of a non-default rule by the spacing that the rule adds. The router
# spaces new wires from special wiring by the layer's own rule alone, and in a first trial
# an ECO wire passed an hclk tree wire on M4 at the minimum spacing.
set widened 0
proc widen_by_rule {swire rule layer x1 y1 x2 y2} {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
        return
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
        odb::dbSBox_create $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
            [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
        incr ::widened
    }
}

# Hold every other wire as special wiring, so that the router cannot move it
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
            if {$rule ne "NULL"} {
                foreach part [$via getBoxes] {
                    widen_by_rule $swire $rule [$part getTechLayer] [expr {[$part xMin] + $x}] \
                        [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]
                }
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            if {$rule ne "NULL"} {
                widen_by_rule $swire $rule $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $shapes shapes, $widened widened by their rule"

# Route the changed nets at the clock rule's double spacing. The router spaces new wires
# from special wiring by the layer's own rule, which let them pass the clock wires at the
# minimum spacing. The splice takes the rule off again, as the widths are the default ones.
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule eq "NULL"} {
    error "route: no rule CTS_NDR_0"
}
foreach name $changed {
    [$block findNet $name] setNonDefaultRule $rule
}

# Route the changed nets on M2 and M3. Above M4 the masks stay as released, and M4 carries
# the clock trunks, which an ECO wire at the minimum spacing passed in the first trial.
set_routing_layers -signal M2-M3 -clock M2-M3
global_route -congestion_report_file $build/route.congestion.rpt
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -top_routing_layer M3 \
    -bridge_antennas -no_timing

# The route must be clean
# The route must be clean. Markers between held shapes alone, where a widened wire meets a
# pin beside it, belong to the scratch database and are counted apart.
set violations 0
set held_only 0
set report [open $build/route.drc.rpt]
while {[gets $report line] >= 0} {
    if {![string match "srcs:*" [string trim $line]]} {
        continue
    }
    set touched 0
    foreach source [lrange [string trim $line] 1 end] {
        if {[string match net:* $source] && [lsearch -exact $changed [string range $source 4 end]] >= 0} {
            set touched 1
        }
    }
    if {$touched} {
        incr violations
    } else {
        incr held_only
    }
}
close $report
if {$violations > 0} {
    error "route: $violations violations on the changed nets, see $build/route.drc.rpt"
}
puts "route: no violation on the changed nets, $held_only between held shapes alone"

# Every changed net must now be routed
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ($wire eq "NULL" || $wire eq "")} {
        error "route: $name has no wire"
    }
}
write_def $build/route.def
puts "route: done"
