# Flat timing across the levels

# Stop the run with a failure
proc stop {message} {
    puts "flat timing: FAIL, $message"
    exit 1
}

# Read the driver pins of the annotation report, by kind, with the escapes taken out
proc annotation_report {} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set counts {}
    set names {}
    set kind ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count kind]} {
            dict set counts $kind $count
            dict set names $kind {}
        } elseif {$kind ne "" && [regexp {^\S+$} $line]} {
            dict lappend names $kind [string map {\\ ""} $line]
        } else {
            stop "unparsed line in the annotation report: $line"
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $counts $kind] || [llength [dict get $names $kind]] != [dict get $counts $kind]} {
            stop "the annotation report does not list its $kind drivers"
        }
    }
    return $names
}

# Whether the net of a pin or port reaches another pin or port
proc has_load {name} {
    set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
        set object [get_ports -quiet $pattern]
    }
    if {[llength $object] != 1 || [get_full_name $object] ne $name} {
        stop "no single pin or port named $name"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

proc in_slice {name} {
    foreach slice $::slices {
        if {[string first $slice/ $name] == 0} {
            return 1
        }
    }
    return 0
}

proc report_missing {missing what} {
    if {[llength $missing]} {
        stop "[llength $missing] $what, such as [lindex $missing 0]"
    }
    puts "flat timing: no $what"
}

# Take one mode a session. A scene added for a second mode gets none of the parasitics
# read for the corners, and then times the clock trees without their wires.
set build $::env(TOP_BUILD)
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
    stop "FLAT_MODE is '$mode', not func or shift"
}
set report $build/flat_timing.$mode.rpt
foreach file [list $build/final.v $build/final.spef $::env(SLICE_NETLIST) \
        $::env(SLICE_SPEF_SLOW) $::env(SLICE_SPEF_FAST)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

# Cells and SRAMs of both levels, no slice Liberty
puts "flat timing: reading libraries"
define_corners slow fast
set sram_libs [list $::env(LIB_DIR)/fakeram7_64x256.lib $::env(LIB_DIR)/fakeram_256x128.lib \
    $::env(LIB_DIR)/fakeram_256x64.lib]
foreach library [concat $::env(SLOW_LIBS) $sram_libs] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_LIBS) $sram_libs] {
    read_liberty -corner fast $library
}

puts "flat timing: linking the top with four slices"
read_verilog $::env(SLICE_NETLIST)
read_verilog $build/final.v
link_design mattagami_fbc
set slices [lsort [lmap cell [get_cells -filter "ref_name == fbc_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    stop "found [llength $slices] slices"
}

# The annotation report counts the first corner alone, so the fast corner must read the
# same slice SPEF for the count to cover it
if {[file normalize $::env(SLICE_SPEF_SLOW)] ne [file normalize $::env(SLICE_SPEF_FAST)]} {
    stop "the fast slice SPEF differs from the slow one, and its annotation would go uncounted"
}

# Check the top's parasitics alone first. Once the slices' are read, a net that crosses a
# slice's edge counts as annotated by its part inside, even if the top's part is missing.
read_spef $build/final.spef
set names [annotation_report]
set missing {}
foreach name [dict get $names unannotated] {
    if {![in_slice $name] && [has_load $name]} {
        lappend missing $name
    }
}
set unannotated {}
foreach name [dict get $names unannotated] {
    dict set unannotated $name 1
}
foreach slice $slices {
    foreach pin [get_pins $slice/* -filter "direction == output"] {
        set inner [get_nets -quiet [string map {\[ \\[ \] \\]} [get_full_name $pin]]]
        set driver [get_pins -quiet -of_objects $inner -filter "direction == output && is_hierarchical == false"]
        if {[llength $driver] != 1} {
            stop "no single driver inside [get_full_name $pin]"
        }
        if {[dict exists $unannotated [get_full_name $driver]] && [has_load [get_full_name $pin]]} {
            lappend missing [get_full_name $pin]
        }
    }
}
report_missing $missing "top-level nets without parasitics"

# Then every driver with a load, with each slice's parasitics under its instance
foreach slice $slices {
    read_spef -corner slow -path $slice $::env(SLICE_SPEF_SLOW)
    read_spef -corner fast -path $slice $::env(SLICE_SPEF_FAST)
}
set names [annotation_report]
set missing [dict get $names {partially unannotated}]
set dangling 0
foreach name [dict get $names unannotated] {
    if {[has_load $name]} {
        lappend missing $name
    } else {
        incr dangling
    }
}
puts "flat timing: $dangling unannotated drivers have no load"
report_missing $missing "drivers with a load and without parasitics"

# The mode's constraints, with the propagated tree
set ::clock_tree_built 1
read_sdc $::env([expr {$mode eq "func" ? "TOP_FUNC_SDC" : "TOP_SHIFT_SDC"}])
set_propagated_clock [all_clocks]

# The slices' SRAMs, like the top's, have only a typical view and take twice the derate
foreach name {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
}

# One section a corner and check, over the paths between registers. Port budgets are
# left to the top's sign-off, since the slices' registers here would move their mean.
close [open $report w]
set sections {}
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {check side} {setup max hold min} {
        puts "flat timing: $mode $name $check"
        with_output_to_variable paths {
            report_checks -path_delay $side -scene $name -from $starts -to $ends \
                -group_path_count 3 -digits 1
        }
        set slacks [regexp -all -inline -- {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $paths]
        set worst ""
        foreach {match slack} $slacks {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set channel [open $report a]
        puts $channel "== $mode $name $check worst $worst"
        puts $channel $paths
        close $channel
        lappend sections "$mode $name $check"
    }
}

# Slack at the slices' pins, for the comparison with the top timed on the slices' views
source scripts/boundary_slack.tcl
write_boundary_table $build/flat_timing.$mode.boundary $slices slow fast

# Judge the report as written
set failed 0
set text [read [set channel [open $report]]]
close $channel
foreach section $sections {
    if {![regexp "== $section worst (\\S+)\n" $text -> slack]} {
        puts "flat timing: FAIL, the section $section is missing"
        set failed 1
    } elseif {![string is double -strict $slack] || $slack < 0} {
        puts "flat timing: FAIL, $section slack $slack ps"
        set failed 1
    } else {
        puts "flat timing: $section slack $slack ps"
    }
}
if {[llength $sections] != 4} {
    puts "flat timing: FAIL, [llength $sections] sections in place of 4"
    set failed 1
}
puts "flat timing: [expr {$failed ? {FAIL} : {PASS}}], report in $report"
exit $failed
