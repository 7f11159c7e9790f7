# Routed ECO layout from the spliced DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
}
set build $::env(ECO_BUILD)
read_def $build/spliced.def
set block [ord::get_db_block]

# Restore the dont_touch flags of the edited database, which DEF does not carry
set input [open $build/dont_touch.txt]
set restored 0
while {[gets $input line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "splice: $kind $name of dont_touch.txt is missing"
    }
    $object setDoNotTouch 1
    incr restored
}
close $input
puts "splice: dont_touch restored on $restored objects"
write_db $build/routed.odb
