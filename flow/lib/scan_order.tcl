# SCAN ORDER ON THE CLOCK TREE
# Scan chains are stitched by location before the clock tree exists, so neighbours in a chain often
# hang on different leaves of the tree. A shift path between two leaves gets no credit for a common
# clock path, and with 5% derates on the tree nearly every such path missed hold at the fast corner
# by a few ps, which took one hold buffer a flop. After the tree is built, each chain is reordered
# so that the flops of one leaf follow each other. The chains keep their ports, their flops, their
# last flop and its lockup latch.

proc scan_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The next cell of a chain behind a net: the scan flop or lockup latch whose scan input the net
# reaches, directly or through buffers
proc next_in_chain {net} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [scan_net_loads $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return $inst
                }
                if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    return $inst
                }
                if {[string match BUF* $master] && $pin eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return ""
}

# Flops of one chain in order, and its lockup latch
proc trace_chain {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set flops {}
    while {1} {
        set inst [next_in_chain $net]
        if {$inst eq ""} {
            error "scan chain from $in_port breaks after [llength $flops] flops"
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            return [list $flops $inst]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "scan chain from $in_port does not end"
        }
    }
}

# Leaves in the order in which the chain first meets them, each leaf's flops in chain order. The
# last flop stays last, because the lockup latch runs on its clock.
proc order_by_leaf {flops} {
    set tail [lindex $flops end]
    set groups [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered {}
    dict for {leaf members} $groups {
        lappend ordered {*}$members
    }
    lappend ordered $tail
    return $ordered
}

proc count_leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

proc reorder_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_port "scan_in\[$chain\]"
        lassign [trace_chain $in_port] flops latch
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set ordered [order_by_leaf $flops]
        incr before [count_leaf_changes $flops]
        incr after [count_leaf_changes $ordered]

        foreach flop $ordered {
            [$flop findITerm SI] disconnect
        }
        [$latch findITerm D] disconnect
        set previous $head
        foreach flop $ordered {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        [$latch findITerm D] connect $previous

        lassign [trace_chain $in_port] check
        if {[llength $check] != [llength $flops]} {
            error "scan chain $chain has [llength $check] flops after reordering, [llength $flops] before"
        }
    }
    puts "scan: leaf changes along the chains $before before reordering, $after after"
    puts "scan: [remove_unloaded_buffers] buffers that fed only scan inputs removed"
}

proc remove_unloaded_buffers {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [scan_net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    return $removed
}
