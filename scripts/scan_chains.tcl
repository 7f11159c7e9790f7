# Scan chain lengths from a final netlist

set check "scan chains"
source scripts/check_common.tcl

# Leaf pins and ports on the net of a pin, across hierarchy
proc net_members {pin} {
    set pins {}
    set ports {}
    set seen {}
    set queue [list [get_nets -of_objects $pin]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1

        # A port's net inside an instance carries the port's name, and lists no hierarchical pin
        set boundary [get_pins -quiet [get_full_name $net]]
        if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
            lappend queue [get_nets -of_objects $boundary]
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend ports [get_full_name $port]
        }
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other is_hierarchical]} {
                lappend queue [get_nets -quiet [get_full_name $other]] [get_nets -of_objects $other]
            } else {
                lappend pins $other
            }
        }
    }
    list $pins $ports
}

# Scan inputs and the chain's output port reached from a driver, through buffers and inverters,
# each with the inversions on the way
proc next_links {driver inversions end_port} {
    set found {}
    lassign [net_members $driver] pins ports
    if {$end_port in $ports} {
        lappend found [list port $end_port $inversions]
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[get_property $pin name] eq "SI" && [string match SDF* $cell]} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match {BUF*} $cell] || [string match {HB*} $cell]} {
            lappend found {*}[next_links [get_pins -of_objects $inst -filter "direction == output"] $inversions $end_port]
        } elseif {[string match {INV*} $cell]} {
            lappend found {*}[next_links [get_pins -of_objects $inst -filter "direction == output"] [expr {$inversions + 1}] $end_port]
        }
    }
    return $found
}

# Link the level's netlists
set design [required SCAN_DESIGN]
set chains [required SCAN_CHAINS]
set output [required SCAN_LENGTHS]
foreach library [required SLOW_LIBS] {
    read_liberty [input_file $library]
}
foreach netlist [required SCAN_NETLISTS] {
    puts "scan chains: reading $netlist"
    read_verilog [input_file $netlist]
}
link_design $design

# Follow each chain from its input port, one scan flop at a time
set lines {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [get_ports "scan_in\[$chain\]"]
    if {$port eq ""} {
        error "scan chains: $design has no port scan_in\[$chain\]"
    }
    set end_port "scan_out\[$chain\]"
    set driver $port
    set inversions 0
    set length 0
    set seen {}
    while {1} {
        set links [next_links $driver $inversions $end_port]
        if {[llength $links] != 1} {
            error "scan chains: chain $chain has [llength $links] successors after $length flops"
        }
        lassign [lindex $links 0] kind object inversions
        if {$kind eq "port"} break
        set name [get_full_name $object]
        if {[dict exists $seen $name]} {
            error "scan chains: chain $chain loops at $name"
        }
        dict set seen $name 1
        incr length
        incr inversions
        set driver [get_pins -of_objects $object -filter "name == QN"]
    }
    set parity [expr {$inversions % 2}]
    puts "scan chains: chain $chain has $length flops, [expr {$parity ? {inverting} : {not inverting}}]"
    lappend lines [format "%08x %x" $length $parity]
    incr total $length
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "scan chains: $total flops in $chains chains, written to $output"
