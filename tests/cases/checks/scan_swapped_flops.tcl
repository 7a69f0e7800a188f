# The scan inputs of the 100th flop of chain 2 and of chain 5 are exchanged, so each chain continues in the other.
proc scan_input_of {index position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                incr count
                if {$count == $position} {
                    return $iterm
                }
                set next [[[$iterm getInst] findITerm Q] getNet]
                break
            }
            if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            error "chain $index ends after $count flops"
        }
        set net $next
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
