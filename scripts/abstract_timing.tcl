# Top timed with the slices' views, against flat timing at the slices' edges

source scripts/boundary_slack.tcl
set build $::env(TOP_BUILD)
set flat_table $build/flat_timing.func.boundary
set table $build/abstract_timing.boundary
set report $build/abstract_vs_flat.rpt

proc stop {message} {
    puts "abstract timing: FAIL, $message"
    exit 1
}

foreach file [list $build/final.v $build/final.spef $flat_table] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

# Read both corners, the slices by their Liberty views, as the top's flow does
puts "abstract timing: reading libraries"
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(TOP_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_verilog $build/final.v
link_design mattagami_fbc
read_spef $build/final.spef

# Time mission mode on the propagated tree, as flat timing does
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set slices [lsort [lmap cell [get_cells -filter "ref_name == fbc_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    stop "found [llength $slices] slices"
}
write_boundary_table $table $slices slow fast

# Read a table of slice pins
proc read_table {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4} {
            stop "unparsed line in $file: $line"
        }
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $rows
}

# Name the interface of a pin by its port's name up to the first underscore or bit
proc interface {pin} {
    regexp {^([^/]+)/([a-z]+)} $pin -> slice prefix
    return "$slice $prefix"
}

# Compare pin by pin. A positive difference is slack that the views give and flat timing does not.
set view [read_table $table]
set flat [read_table $flat_table]
if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
    stop "the two tables list different slice pins"
}
set lines {}
set groups {}
set worst {setup {0.0 none} hold {0.0 none}}
set compared 0
set unmatched {}
dict for {pin row} $view {
    lassign $row direction view_setup view_hold
    lassign [dict get $flat $pin] flat_direction flat_setup flat_hold
    set figures {}
    foreach check {setup hold} ours [list $view_setup $view_hold] theirs [list $flat_setup $flat_hold] {
        if {($ours eq "none") != ($theirs eq "none")} {
            lappend unmatched "$pin $check"
        }
        if {$ours eq "none" || $theirs eq "none"} {
            lappend figures $ours $theirs -
            continue
        }
        set difference [expr {$ours - $theirs}]
        lappend figures $ours $theirs [format %.1f $difference]
        dict lappend groups "[interface $pin] $check" [list $difference $ours $theirs]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $pin]
        }
        incr compared
    }
    lappend lines [format "%-28s %-6s %9s %9s %7s %9s %9s %7s" $pin $direction {*}$figures]
}
if {!$compared} {
    stop "no slice pin has slack in both tables"
}
if {[llength $unmatched]} {
    stop "[llength $unmatched] checks have slack in one table only, such as [lindex $unmatched 0]"
}

# Write the largest differences, each interface, then every pin
set channel [open $report w]
puts $channel "Slack at the slices' pins, the top timed with the slices' views against flat timing (ps)"
puts $channel "Setup at the slow corner, hold at the fast corner. Difference: views less flat."
foreach check {setup hold} {
    lassign [dict get $worst $check] difference pin
    set line [format "largest %s difference: %+.1f ps at %s" $check $difference $pin]
    puts $channel $line
    puts "abstract timing: $line"
}
puts $channel ""
puts $channel [format "%-14s %-5s %5s %11s %11s %9s %9s" interface check pins "worst view" "worst flat" \
    "min diff" "max diff"]
foreach key [lsort [dict keys $groups]] {
    set rows [dict get $groups $key]
    set differences [lsort -real [lmap row $rows { lindex $row 0 }]]
    puts $channel [format "%-14s %-5s %5d %11.1f %11.1f %+9.1f %+9.1f" [lrange $key 0 1] [lindex $key 2] \
        [llength $rows] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
        [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]] [lindex $differences 0] [lindex $differences end]]
}
puts $channel ""
puts $channel [format "%-28s %-6s %9s %9s %7s %9s %9s %7s" pin dir "setup" "flat" diff "hold" "flat" diff]
puts $channel [join [lsort $lines] \n]
close $channel

puts "abstract timing: PASS, $compared checks compared, report in $report"
