# PORT BUFFERS
# A port whose net reaches logic directly gets a buffer of its own beside the pin, so that the
# level above sees one known load or driver there. Ports that meet only buffers, inverters,
# flops or macros, and the ports that the caller names, keep their nets. A lockup latch at a scan
# output counts as logic.

proc port_meets_logic {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match BUF* $name] || [string match INV* $name] ||
            [string match SDFH* $name] || [string match DFF* $name]} {
            continue
        }
        return 1
    }
    return 0
}

proc point_inside_core {bterm margin} {
    set block [ord::get_db_block]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu $margin]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

proc buffer_logic_ports {buffer_master skip_ports} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || $name in $skip_ports} {
            continue
        }
        if {![port_meets_logic $net]} {
            continue
        }
        # The port's own name stays on the net at the pin, so that a netlist needs no assign.
        set index [llength $buffered]
        set inst [odb::dbInst_create $block $master port_buffer_$index]
        set net_name [$net getName]
        $net rename port_core_$index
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
        $inst setLocation {*}[point_inside_core $bterm 2.0]
        $inst setPlacementStatus PLACED
        lappend buffered $name
    }
    global_connect
    puts "ports: [llength $buffered] buffered: $buffered"
}
