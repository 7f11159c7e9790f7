# Fill and outputs

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

# Fill the rows, then check the placement and the routes
filler_placement {DECAP* FILLER*}
global_connect
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP* [$master getName]]} {
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts "finish: decap area [format %.1f $decap_area] um2"
check_placement
check_routed_nets
drt::check_drc -output_file $::env(TOP_BUILD)/finish.drc.rpt

# Write the layout before extraction, which drops the router's patches
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/finish.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# Extracted timing
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_stage finish
report_clock_latency > $::env(TOP_BUILD)/finish.latency.rpt
report_clock_skew >> $::env(TOP_BUILD)/finish.latency.rpt
report_clock_skew -hold >> $::env(TOP_BUILD)/finish.latency.rpt
write_sdc $::env(TOP_BUILD)/final.sdc

# Write the worst slack of both modes at each corner for CI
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
set report $::env(TOP_BUILD)/finish.rpt
set output [open $report w]
foreach key {{setup slow} {setup fast} {hold slow} {hold fast}} {
    lassign $key check corner
    puts $output "$check WNS $corner: [format %.1f [dict get $worst $key]] ps"
}
puts $output "decap area: [format %.1f $decap_area] um2"
close $output

# Parasitics for sign-off's flat timing
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(TOP_BUILD)/final.spef

# Add the figures that CI holds the layout to
source flow/checks/gate.tcl
report_gate $report $::env(TOP_BUILD)/finish.drc.rpt {u_slice0 MY u_slice1 R0 u_slice2 MY u_slice3 R0}
