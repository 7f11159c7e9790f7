# Spare cells

# Gates of a cluster: function, master without its threshold voltage, count
set spare_gates {
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    or2 OR2x2 1
    ao21 AO21x1 1
    ao32 AO32x1 1
    oai22 OAI22x1 1
    xor2 XOR2x1 1
    inv INVx1 2
    buf BUFx2 1
}
set spare_vt L

# Share of the routed standard-cell area that the spares take
set spare_share 0.02

# Largest distance from a cell to a cluster's centre while spreading them, in um.
# The limit is 20 um; the rest allows for legalization and the cells that repairs add.
set spare_reach 16.0

# List a cluster's cells in their order along the rows: name suffix and master
proc spare_cells {flop} {
    set cells [list [list tie_lo TIELOx1_ASAP7_75t_$::spare_vt]]
    foreach {function master count} $::spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set suffix [expr {$count > 1 ? "${function}_$index" : $function}]
            lappend cells [list $suffix ${master}_ASAP7_75t_$::spare_vt]
        }
    }
    lappend cells [list dff ${flop}_ASAP7_75t_$::spare_vt] [list tie_hi TIEHIx1_ASAP7_75t_$::spare_vt]
    return $cells
}

# Index rectangles by 5 um bins, in database units
proc bin_keys {x1 y1 x2 y2} {
    set size [ord::microns_to_dbu 5.0]
    set keys {}
    for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
        for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}

proc add_obstacle {x1 y1 x2 y2} {
    foreach key [bin_keys $x1 $y1 $x2 $y2] {
        dict lappend ::spare_obstacles $key [list $x1 $y1 $x2 $y2]
    }
}

proc is_clear {x1 y1 x2 y2} {
    foreach key [bin_keys $x1 $y1 $x2 $y2] {
        if {![dict exists $::spare_obstacles $key]} continue
        foreach box [dict get $::spare_obstacles $key] {
            lassign $box ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                return 0
            }
        }
    }
    return 1
}

# Collect what a spare must keep clear of: fixed cells, macros with their halos, blockages
proc collect_obstacles {block} {
    set ::spare_obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        } else {
            add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Row segments by their lower edge: x range, site width and orientation
proc collect_rows {block} {
    set ::spare_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::spare_rows [$box yMin] \
            [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
}

# Find the row segment that holds a span, or an empty list
proc row_segment {y x1 x2} {
    if {![dict exists $::spare_rows $y]} {
        return {}
    }
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment rx1 rx2
        if {$x1 >= $rx1 && $x2 <= $rx2} {
            return $segment
        }
    }
    return {}
}

# Test whether a box lies inside one of a list of boxes
proc inside_any {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} {
            return 1
        }
    }
    return 0
}

# Test whether a box touches any of a list of boxes
proc touches_any {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 1
        }
    }
    return 0
}

# Boxes of every fence, by name
proc fence_boxes {block} {
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            dict lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $fences
}

# Break a cluster's cells into rows no wider than a limit, in order: the row each cell
# starts, and the widest row
proc row_breaks {widths limit} {
    set starts {}
    set row_width 0
    set widest 0
    set index 0
    foreach width $widths {
        if {$index == 0 || $row_width + $width > $limit} {
            lappend starts $index
            set row_width 0
        }
        incr row_width $width
        set widest [expr {max($widest, $row_width)}]
        incr index
    }
    list $starts $widest
}

# Place one cluster as near a point as it fits, inside its fence or clear of every fence,
# and return its centre. It takes two rows where there is room, and more in a narrow fence.
proc place_cluster {block cluster target fence flop} {
    lassign $target tx ty
    set cells [spare_cells $flop]
    set widths [lmap cell $cells { [[ord::get_db] findMaster [lindex $cell 1]] getWidth }]
    set total [tcl::mathop::+ {*}$widths]
    set layouts [list [row_breaks $widths [expr {$total / 2 + [tcl::mathfunc::max {*}$widths] / 2}]] \
        [row_breaks $widths [expr {max([tcl::mathfunc::max {*}$widths], $total / 4)}]]]

    # Keep inside the own fence, or out of every fence
    set fences [fence_boxes $block]
    set own [expr {$fence eq "" ? {} : [dict get $fences $fence]}]
    set others {}
    dict for {name boxes} $fences {
        if {$name ne $fence} {
            lappend others {*}$boxes
        }
    }

    # Try candidates on a grid round the point, nearest first
    set height $::spare_row_height
    set step [ord::microns_to_dbu 0.216]
    set reach [ord::microns_to_dbu 20.0]
    foreach layout $layouts {
        lassign $layout starts width
        set rows [llength $starts]
        set candidates {}
        set base_row [expr {int(round(double($ty) / $height))}]
        for {set dy [expr {-$reach / $height}]} {$dy <= $reach / $height} {incr dy} {
            for {set dx [expr {-$reach / $step}]} {$dx <= $reach / $step} {incr dx} {
                set y [expr {($base_row + $dy) * $height}]
                set x [expr {$tx - $width / 2 + $dx * $step}]
                lappend candidates [list [expr {hypot($x + $width / 2 - $tx, $y + $rows * $height / 2 - $ty)}] $x $y]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            set first [row_segment $y $x [expr {$x + $width}]]
            if {$first eq ""} continue

            # Try each site of the step on the lower row's grid, which every row shares
            lassign $first rx1 rx2 site
            set start [expr {$rx1 + (($x - $rx1 + $site - 1) / $site) * $site}]
            for {set x $start} {$x < $start + $step} {incr x $site} {
                set x2 [expr {$x + $width}]
                set y2 [expr {$y + $rows * $height}]
                set fits 1
                for {set row 0} {$row < $rows} {incr row} {
                    if {[row_segment [expr {$y + $row * $height}] $x $x2] eq ""} {
                        set fits 0
                        break
                    }
                }
                if {!$fits} continue
                if {$fence ne "" && ![inside_any $own $x $y $x2 $y2]} continue
                if {[touches_any $others $x $y $x2 $y2]} continue
                if {![is_clear $x $y $x2 $y2]} continue
                return [make_cluster $block $cluster $cells $starts $x $y $fence]
            }
        }
    }
    error "spares: no room for cluster $cluster within 20 um of ([ord::dbu_to_microns $tx], [ord::dbu_to_microns $ty]) um"
}

# Create a cluster's cells row by row from a corner, fix them and return the cluster's centre
proc make_cluster {block cluster cells starts x y fence} {
    set name [format "spare_%03d" $cluster]
    set low [odb::dbNet_create $block ${name}_low]
    set height $::spare_row_height
    set group [expr {$fence eq "" ? "NULL" : [$block findGroup $fence]}]
    set left $x
    set right $x
    set row_y [expr {$y - $height}]
    set index 0
    foreach cell $cells {
        lassign $cell suffix master_name
        if {$index in $starts} {
            set x $left
            set row_y [expr {$row_y + $height}]
        }
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        lassign [row_segment $row_y $x [expr {$x + [$master getWidth]}]] -> -> -> orient
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {$group ne "NULL"} {
            $group addInst $inst
        }

        # Tie every input to the cluster's tie-low cell, outputs left open
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($suffix eq "tie_lo" && [$iterm isOutputSignal])} {
                $iterm connect $low
            }
        }

        # Keep the gates from repair. A flop stays free, since the tree builder stops on a fixed one.
        if {$suffix ne "dff"} {
            $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        set x [$box xMax]
        set right [expr {max($right, $x)}]
        incr index
    }
    $low setDoNotTouch 1
    list [expr {($left + $right) / 2}] [expr {($y + $row_y + $height) / 2}]
}

# Standard cells to spread the spares over, each as its centre, area and fence. A cell that
# global placement left over a macro, off every row, is left out: legalization moves it.
proc spread_cells {block} {
    set cells {}
    set height $::spare_row_height
    set base [lindex [lsort -integer [dict keys $::spare_rows]] 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master isFiller]} continue
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_y [expr {$base + (($centre_y - $base) / $height) * $height}]
        if {[row_segment $row_y $centre_x $centre_x] eq ""} continue
        set group [$inst getGroup]
        set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
        lappend cells [list $centre_x $centre_y \
            [expr {[$master getWidth] * [$master getHeight]}] $fence]
    }
    return $cells
}

# Find the point of a list nearest a place
proc nearest_member {members x y} {
    set best inf
    foreach member $members {
        lassign $member mx my
        set distance [expr {hypot($mx - $x, $my - $y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $member
        }
    }
    return $chosen
}

# Cut cells, ordered as a snake over bands, into chunks of equal area and return for each
# the cell nearest its centre of area, so that denser logic gets more clusters and none
# is aimed at a macro between two groups of cells
proc chunk_centres {cells count band} {
    set keyed {}
    set total 0.0
    foreach cell $cells {
        lassign $cell x y area
        set lane [expr {$y / $band}]
        lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $x $y $area]
        set total [expr {$total + $area}]
    }
    set centres {}
    set members {}
    set chunk 0
    set sum_x 0.0
    set sum_y 0.0
    set sum_area 0.0
    set running 0.0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $entry -> -> x y area
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
        set sum_area [expr {$sum_area + $area}]
        set running [expr {$running + $area}]
        lappend members [list $x $y]
        if {$running >= $total * ($chunk + 1) / $count - 1e-6} {
            lappend centres [nearest_member $members [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
            set members {}
            set sum_x 0.0
            set sum_y 0.0
            set sum_area 0.0
            incr chunk
        }
    }
    return $centres
}

# Move centres to the centre of area of the cells nearest each, a few rounds, and end on the
# nearest cell of each, which evens out the distance from a cell to its cluster
proc settle_centres {cells centres rounds} {
    for {set round 0} {$round <= $rounds} {incr round} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0.0 {} inf}]
        foreach cell $cells {
            lassign $cell x y area
            set best inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $sums $nearest] sum_x sum_y sum_area
            lset sums $nearest 0 [expr {$sum_x + $x * $area}]
            lset sums $nearest 1 [expr {$sum_y + $y * $area}]
            lset sums $nearest 2 [expr {$sum_area + $area}]
            if {$round == $rounds} {
                lset sums $nearest 3 [list {*}[lindex $sums $nearest 3] [list $x $y]]
            }
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sum_x sum_y sum_area members
            if {$sum_area == 0} {
                lappend moved $centre
                continue
            }
            set mean_x [expr {$sum_x / $sum_area}]
            set mean_y [expr {$sum_y / $sum_area}]
            if {$round < $rounds} {
                lappend moved [list $mean_x $mean_y]
                continue
            }
            lappend moved [nearest_member $members $mean_x $mean_y]
        }
        set centres $moved
    }
    return $centres
}

# Create the spares: clusters by fence in proportion to area, at least a floor in some,
# then more wherever a cell is still out of reach
proc insert_spares {growth minimum flops} {
    set block [ord::get_db_block]
    collect_obstacles $block
    collect_rows $block
    set cells [spread_cells $block]
    set cluster_area 0
    foreach cell [spare_cells SDFHx1] {
        set master [[ord::get_db] findMaster [lindex $cell 1]]
        incr cluster_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set area 0.0
    set fence_area {}
    set fence_cells {}
    foreach cell $cells {
        lassign $cell x y cell_area fence
        set area [expr {$area + $cell_area}]
        dict set fence_area $fence [expr {[dict exists $fence_area $fence] ? [dict get $fence_area $fence] + $cell_area : $cell_area}]
        dict lappend fence_cells $fence $cell
    }
    set count [expr {round($::spare_share * $area * $growth / $cluster_area)}]
    puts [format "spares: %.1f um2 of cells, %.1f um2 expected after repair, %d clusters of %.3f um2" \
        [expr {$area / 1e6}] [expr {$area * $growth / 1e6}] $count [expr {$cluster_area / 1e6}]]

    # Spread each fence's share over its cells, a fence in the clusters' flop of its edge
    set band [ord::microns_to_dbu 12.0]
    set cluster 0
    set centres {}
    foreach fence [lsort [dict keys $fence_area]] {
        set share [expr {round($count * [dict get $fence_area $fence] / $area)}]
        if {[dict exists $minimum $fence]} {
            set share [expr {max($share, [dict get $minimum $fence])}]
        }
        if {$share == 0} continue
        set flop [expr {[dict exists $flops $fence] ? [dict get $flops $fence] : "SDFHx1"}]
        set group_cells [dict get $fence_cells $fence]
        foreach target [settle_centres $group_cells [chunk_centres $group_cells $share $band] 6] {
            lappend centres [place_cluster $block $cluster $target $fence $flop]
            incr cluster
        }
        puts "spares: [expr {$fence eq {} ? {outside the fences} : "fence $fence"}]: $share clusters"
    }

    cover_cells $block $cells $centres $cluster $flops
}

# Add a cluster at the farthest cell while any is farther than the reach from every cluster
proc cover_cells {block cells centres cluster flops} {
    set reach [ord::microns_to_dbu $::spare_reach]
    set nearest {}
    foreach cell $cells {
        lassign $cell x y
        set best inf
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
        }
        lappend nearest $best
    }
    while {[llength $nearest]} {
        set worst [tcl::mathfunc::max {*}$nearest]
        if {$worst <= $reach} break
        set cell [lindex $cells [lsearch -exact -real $nearest $worst]]
        lassign $cell x y -> fence
        set flop [expr {[dict exists $flops $fence] ? [dict get $flops $fence] : "SDFHx1"}]
        set centre [place_cluster $block $cluster [list $x $y] $fence $flop]
        puts [format "spares: cluster %d added, a cell was %.1f um from the nearest" $cluster [ord::dbu_to_microns [expr {int($worst)}]]]
        incr cluster
        lassign $centre cx cy
        set nearest [lmap cell $cells best $nearest {
            lassign $cell x y
            expr {min($best, hypot($x - $cx, $y - $cy))}
        }]
    }
    puts "spares: $cluster clusters, farthest cell [format %.1f [ord::dbu_to_microns [expr {int([tcl::mathfunc::max {*}$nearest])}]]] um from one"
}

# Reach the cells that repairs have added since the spares went in, with more clusters
proc cover_spares {flops} {
    set block [ord::get_db_block]
    collect_obstacles $block
    collect_rows $block
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x1 y1 x2 y2
            dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {cluster box} $boxes {
        lassign $box x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
    cover_cells $block [spread_cells $block] $centres [dict size $boxes] $flops
}

# Record each spare's master, place and input net, for the later stages to hold to
proc spare_record {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                lappend inputs [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
            } elseif {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                lappend outputs [[$iterm getMTerm] getName]=$loads
            }
        }
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst isFixed] [lsort $inputs] [lsort $outputs]]
    }
    lsort -index 0 $lines
}

proc write_spare_record {file} {
    set channel [open $file w]
    puts $channel [join [spare_record] \n]
    close $channel
}

# Stop unless every spare is as its stage left it: same master, place and tied inputs,
# output open (the tie-low cell's own output drives its cluster alone), none lost or added
proc keep_spares {file} {
    set channel [open $file]
    set expected [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $expected]} {
        error "spares: $file lists no spares"
    }
    set actual [spare_record]
    if {$actual ne $expected} {
        set expected_names [lmap line $expected { lindex $line 0 }]
        set actual_names [lmap line $actual { lindex $line 0 }]
        foreach line $expected {
            set index [lsearch -exact $actual_names [lindex $line 0]]
            if {$index < 0} {
                puts "spares: lost [lindex $line 0]"
            } elseif {[lindex $actual $index] ne $line} {
                puts "spares: changed: was $line, is [lindex $actual $index]"
            }
        }
        foreach name $actual_names {
            if {$name ni $expected_names} {
                puts "spares: added $name"
            }
        }
        error "spares: the spare cells differ from $file"
    }
    puts "spares: [llength $actual] spare cells kept"
}
