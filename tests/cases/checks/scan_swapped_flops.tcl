# The scan inputs of the 100th flop of chain 2 and of chain 5 are exchanged, so each chain continues in the other.
# A flop output also feeds its function through repair buffers, so every branch is followed to the one scan input.
proc next_scan_inputs {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $found
}

proc scan_input_of {index position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set count 1} {1} {incr count} {
        set found [next_scan_inputs $net]
        if {[llength $found] != 1} {
            error "chain $index reaches [llength $found] scan inputs after [expr {$count - 1}] flops"
        }
        set iterm [lindex $found 0]
        if {$count == $position} {
            return $iterm
        }
        set net [[[$iterm getInst] findITerm Q] getNet]
    }
}

set first [scan_input_of 2 100]
set second [scan_input_of 5 100]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
