# Checks and outputs of the ECO layout

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl
set build $::env(TOP_BUILD)

# The placement and the routes, with no new fill: the edit added no cell
check_placement
check_routed_nets
drt::check_drc -output_file $build/finish.drc.rpt

# Keep the clock wires' double spacing from the new routes
source flow/eco/rule_spacing.tcl
if {[check_rule_spacing $build/changed_nets.txt] > 0} {
    error "finish: new routes lie within a non-default rule's spacing"
}

write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing, with the read-data ports in full
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_stage finish
report_clock_latency > $build/finish.latency.rpt
report_clock_skew >> $build/finish.latency.rpt
report_clock_skew -hold >> $build/finish.latency.rpt
write_sdc $build/final.sdc

# Worst slack of both modes at each corner
set worst {}
foreach mode {func shift} {
    set_mode $mode
    foreach scene [get_scenes -modes $mode] {
        set name [get_name $scene]
        set corner [expr {[string match *fast $name] ? "fast" : "slow"}]
        foreach {check flag} {setup -max hold -min} {
            set slack [worst_slack $flag -scene $name]
            if {![dict exists $worst "$check $corner"] || $slack < [dict get $worst "$check $corner"]} {
                dict set worst "$check $corner" $slack
            }
        }
    }
}
set_mode func
set report $build/finish.rpt
set output [open $report w]
foreach key {{setup slow} {setup fast} {hold slow} {hold fast}} {
    lassign $key check corner
    puts $output "$check WNS $corner: [format %.1f [dict get $worst $key]] ps"
}
close $output

# Parasitics for flat timing
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/final.spef

source flow/checks/gate.tcl
report_gate $report $build/finish.drc.rpt {u_slice0 MY u_slice1 R0 u_slice2 MY u_slice3 R0}
