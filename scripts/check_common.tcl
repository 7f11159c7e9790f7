# Shared parts of the project's checks

set failures 0

# Print one judged item and count it if it failed
proc result {ok item figure} {
    puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
    if {!$ok} {
        incr ::failures
    }
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$::check: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$::check: input $path is missing or empty"
    }
    return $path
}
