# latest rising arrival of a clock at a pin, in ns
proc clock_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
        }
    }
    $paths finish
    return $arrival
}
