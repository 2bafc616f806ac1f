# SCAN INSERTION
# Muxed-D scan by database edits: every plain rising-edge flop becomes the kit's scan flop of the
# same strength and threshold voltage after the floorplan, and the flops are stitched into chains
# by location after global placement. SDFH stores the inverse of D on QN exactly as DFFHQN does,
# so the function is kept; a chain inverts its data at every stage. Flops with an asynchronous
# reset have no scan twin and stay out of the chains.

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> strength vt]} {
        return "SDFHx${strength}_ASAP7_75t_$vt"
    }
    return ""
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Replaces each flop by its scan twin under the same name, with the same connections, and ties
# its scan enable to the port.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one stripe in a serpentine of lanes from the west end: with an odd number
# of lanes the chain ends at the east end, with an even number back at the west end.
proc serpentine {flops lanes} {
    set entries {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend entries [list $x $y $inst]
    }
    set entries [lsort -integer -index 1 $entries]
    set per_lane [expr {int(ceil([llength $entries] / double($lanes)))}]
    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set part [lrange $entries [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
        if {$lane % 2 == 0} {
            set part [lsort -integer -index 0 $part]
        } else {
            set part [lsort -integer -decreasing -index 0 $part]
        }
        foreach entry $part {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Removes whatever drives a scan output now (the tied-low value of the source) and returns the
# port's net.
proc free_output {port} {
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    return $net
}

# Stitches one chain from input port to output port, ending in a lockup latch on the clock of its
# last flop. A flop whose name matches keep_off_end is never put last.
proc stitch_chain {flops in_port out_port latch_master keep_off_end} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $keep_off_end [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index >= 0 && $index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    set previous [port_net $in_port]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]_q"]
            [$flop findITerm QN] connect $previous
        }
    }
    set tail [lindex $flops end]
    # The latch's name carries no bus brackets: extraction and power analysis lost the nets of a
    # latch named after its port bit.
    set latch_name "scan_lockup_[string map {[ _ ] {}} $out_port]"
    set latch [odb::dbInst_create $block [$db findMaster $latch_master] $latch_name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$latch findITerm Q] connect [free_output $out_port]
    $latch setLocation {*}[core_point_near_port $out_port]
    $latch setPlacementStatus PLACED
}

# The lockup latch stands at its scan output, because the path from the latch, which opens at
# the falling edge, to the port has only half a cycle; the wire from the last flop has a whole one.
proc core_point_near_port {port} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 2.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

# Chains by location: stripes of equal flop count from south to north, chain k in stripe k, fed
# from scan_in[k] and ending at scan_out[k].
proc stitch_scan_chains {flops chain_offset chain_count lanes latch_master keep_off_end} {
    set entries {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend entries [list $y $inst]
    }
    set entries [lsort -integer -index 0 $entries]
    set per_chain [expr {int(ceil([llength $entries] / double($chain_count)))}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set stripe [lmap entry [lrange $entries [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $entry 1}]
        set index [expr {$chain_offset + $chain}]
        stitch_chain [serpentine $stripe $lanes] "scan_in\[$index\]" "scan_out\[$index\]" $latch_master $keep_off_end
        puts "scan: chain $index of [llength $stripe] flops"
    }
    global_connect
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The clock port that reaches a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}
