# SLICE PORT BUFFERS
# At the top, most ports meet only a slice pin, which is no buffer of this level. Each such port
# gets a buffer of its own in the band or in the port strip, beside its pin; ports that meet the
# top's own logic are left to buffer_logic_ports.

proc port_meets_only_blocks {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

# inset: how far inside the core, in um, each buffer starts from its pin
proc buffer_block_ports {buffer_master inset} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || ![port_meets_only_blocks $net]} {
            continue
        }
        # The port's own name stays on the net at the pin, so that a netlist needs no assign.
        set inst [odb::dbInst_create $block $master slice_port_buffer_$count]
        set net_name [$net getName]
        $net rename slice_port_core_$count
        set port_net [odb::dbNet_create $block $net_name]
        $bterm disconnect
        $bterm connect $port_net
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $port_net
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $port_net
        }
        $inst setLocation {*}[point_inside_core $bterm $inset]
        $inst setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "ports: $count ports that meet only slice pins buffered"
}

# Nets from the stream ports to the slices' pins, through their buffers
proc stream_port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match axis_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match slice_port_buffer_* [$inst getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    lappend nets [[$other getNet] getName]
                }
            }
        }
    }
    return $nets
}
