# Setup and hold slack of the read-data ports

source $::env(TOP_FLOW)/read.tcl
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)

set output [open $::env(PORT_REPORT) w]
puts $output "port scene setup_ps hold_ps"
set_mode func
foreach scene [lmap one [get_scenes -modes func] {get_name $one}] {
    foreach bit {30 26 25 22 17 8 0 all} {
        set ports [expr {$bit eq "all" ? [get_ports ahb_hrdata*] : [get_ports ahb_hrdata\[$bit\]]}]
        set line [expr {$bit eq "all" ? "ahb_hrdata\[*\]" : "ahb_hrdata\[$bit\]"}]
        foreach flag {max min} {
            set paths [find_timing_paths -to $ports -path_delay $flag -scene $scene -group_path_count 1]
            if {[llength $paths] == 0} {
                error "port slack: no $flag path to $line in $scene"
            }
            append line " [format %.1f [get_property [lindex $paths 0] slack]]"
        }
        puts $output "[lindex $line 0] $scene [lrange $line 1 end]"
    }
}
close $output
puts "port slack: wrote $::env(PORT_REPORT)"
