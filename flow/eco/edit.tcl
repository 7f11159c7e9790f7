# Metal-only edit of the released top

read_db $::env(ECO_START)
set block [ord::get_db_block]
set build $::env(ECO_BUILD)

# Read the mapping table: gate, function, instance, pin, net, leaves
set rows {}
set input [open $::env(ECO_MAP)]
gets $input header
if {$header ne "gate,function,instance,pin,net,leaves"} {
    error "edit: unexpected header in $::env(ECO_MAP): $header"
}
while {[gets $input line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        error "edit: cannot read mapping line: $line"
    }
    lappend rows $fields
}
close $input
puts "edit: [llength $rows] pins in the mapping"

# Check every row against the released database before changing anything
set instances {}
set cells_before [llength [$block getInsts]]
foreach row $rows {
    lassign $row gate function name pin net leaves
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: $gate: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: $gate: $name has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    if {$old_name ne $leaves} {
        error "edit: $gate: $name/$pin is on $old_name, the mapping says $leaves"
    }
    if {[lsearch -exact $instances $name] < 0} {
        lappend instances $name
    }
}

# Nets whose pins change: the nets that pins join and leave
set changed {}
foreach row $rows {
    lassign $row gate function name pin net leaves
    foreach candidate [list $net $leaves] {
        if {$candidate ne "open" && [lsearch -exact $changed $candidate] < 0} {
            lappend changed $candidate
        }
    }
}
set tie_nets [lsearch -all -inline -regexp $changed {^spare_[0-9]+_(low|high)$}]
puts "edit: [llength $instances] instances, [llength $changed] nets change, tie nets: $tie_nets"

# Clear dont_touch on exactly the mapped instances and the tie nets that they use
foreach name $instances {
    set inst [$block findInst $name]
    puts "edit: dont_touch [$inst isDoNotTouch] cleared on $name"
    $inst setDoNotTouch 0
}
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        puts "edit: dont_touch [$net isDoNotTouch] cleared on $name"
        $net setDoNotTouch 0
    }
}

# Move each mapped pin onto its net, creating the new nets
set created 0
foreach row $rows {
    lassign $row gate function name pin net leaves
    set iterm [[$block findInst $name] findITerm $pin]
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
        $target setSigType SIGNAL
        incr created
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $target
}
puts "edit: $created nets created"

# Remove the wires of the changed nets, which are routed again alone
set cleared 0
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "edit: wires removed from $cleared nets"

# Set dont_touch again
foreach name $instances {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}

# No cell may be added, removed, moved or resized
if {[llength [$block getInsts]] != $cells_before} {
    error "edit: the cell count changed"
}

# Keep the dont_touch flags, which DEF does not carry
set output [open $build/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $output "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $output "net [$net getName]"
    }
}
close $output

set output [open $build/changed_nets.txt w]
puts $output [join [lsort $changed] \n]
close $output

write_db $build/edit.odb
write_def $build/edit.def
puts "edit: done"
