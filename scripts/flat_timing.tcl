# Flat timing across the levels, one mode a session

# The top's routed netlist is linked with the four slices' own routed netlists, each
# with its extracted parasitics, and the paths between registers are timed in one mode
# (FLAT_MODE, func or shift) at both corners. Port budgets are left to the top's sign-off,
# which counts them from the top's own registers; here the slices' registers would move
# that mean. The run fails if a report section is missing or any path has negative slack.
# Each mode has a session of its own: a scene added for a second mode gets none of the
# parasitics read for the corners, and then times the clock trees without their wires.
set build $::env(TOP_BUILD)
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
    puts "flat timing: FAIL, FLAT_MODE is '$mode', not func or shift"
    exit 1
}
set report $build/flat_timing.$mode.rpt
foreach file [list $build/final.v $build/final.spef $::env(SLICE_NETLIST) \
        $::env(SLICE_SPEF_SLOW) $::env(SLICE_SPEF_FAST)] {
    if {![file exists $file]} {
        puts "flat timing: FAIL, $file is missing"
        exit 1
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
    puts "flat timing: FAIL, found [llength $slices] slices"
    exit 1
}

# Parasitics of the top, and of each slice under its own instance
read_spef $build/final.spef
foreach slice $slices {
    read_spef -corner slow -path $slice $::env(SLICE_SPEF_SLOW)
    read_spef -corner fast -path $slice $::env(SLICE_SPEF_FAST)
}

# The mode's constraints, with the propagated tree
set ::clock_tree_built 1
read_sdc $::env([expr {$mode eq "func" ? "TOP_FUNC_SDC" : "TOP_SHIFT_SDC"}])
set_propagated_clock [all_clocks]

# The slices' SRAMs, like the top's, have only a typical view and take twice the derate
foreach name {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
}

# One section a corner and check, over the paths between registers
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
