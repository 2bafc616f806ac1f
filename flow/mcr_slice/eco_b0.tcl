source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/mcr_slice/setup.tcl

# A0'S DATABASE
# ECO_START_DB names A0's routed database, and ECO_CHANGES the changes of revision B0 to make
# (1: full members only, 2: zero-count flag).
set corners {ss ff}
set ::clock_tree_built 1
read_kit_corners $corners
read_blocks 0
read_db $::env(ECO_START_DB)
read_constraints $::env(FLOW_SDC)
read_kit_rc
set block [ord::get_db_block]
set changes $::env(ECO_CHANGES)

# QUERIES
# The register of an RTL name such as u_slice_regs.status[4]; the database escapes the brackets
# and synthesis appends the kind of flop after a dollar sign.
proc register_of {name} {
    if {![info exists ::registers]} {
        set ::registers [dict create]
        foreach inst [$::block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set plain [string map {\\ ""} [$inst getName]]
                dict lappend ::registers [lindex [split $plain \$] 0] $inst
            }
        }
    }
    set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Nets of the fan-in cone of a net, to the given depth of gates, registers not entered
proc cone_nets {net depth} {
    set nets [list $net]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach node $front {
            set driver [net_driver $node]
            if {$driver eq "" || [is_register $driver]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $nets} {
                    lappend nets $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return $nets
}

# Inverters between a net and a port through buffers and inverters, or -1 if it comes from logic
proc inversions_from_port {net port} {
    set inversions 0
    for {set depth 0} {$depth < 12} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $inversions
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return -1
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
    }
    return -1
}

proc common_nets {lists} {
    set common [lindex $lists 0]
    foreach list [lrange $lists 1 end] {
        set common [lmap net $common {expr {$net in $list ? $net : [continue]}}]
    }
    return $common
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A0 NETS OF CHANGE 1
# The drop term reads the launch decision's input register: the match, the P_Key's full-member
# bit and the copy's full-only bit. A0 keeps the last two for this change, though nothing reads
# them there.
proc change_1_nets {} {
    set match [register_of u_copy_path.u_launch.head_match]
    set ::match_n    [pin_net $match QN]
    set ::pkey_full_n [pin_net [register_of u_copy_path.u_launch.head_pkey_full] QN]
    set ::full_only_n [pin_net [register_of u_copy_path.u_launch.head_full_only] QN]

    # A0 holds a head only while it passes, so synthesis can give the match a constant hold value
    # and no feedback. Where a mux on its D pin reads its own QN, directly or through one inverter,
    # that feedback and the scan chain keep the stored match. Every other reader takes the match
    # with the drop term applied.
    set feedback [net_driver [pin_net $match D]]
    if {$feedback eq "" || [is_register $feedback]} {
        error "eco: no gate drives the D pin of [$match getName]"
    }
    set ::match_n_loads {}
    set ::match_loads {}
    set feedback_found 0
    foreach iterm [$::match_n getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {($pin eq "SI" && [is_register $inst]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            continue
        }
        if {$inst eq $feedback} {
            set feedback_found 1
            continue
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            # An inverter gives the match itself: its readers other than the feedback move to the
            # new match.
            foreach load [[pin_net $inst Y] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[$load getInst] eq $feedback} {
                    set feedback_found 1
                } else {
                    lappend ::match_loads $load
                }
            }
            continue
        }
        lappend ::match_n_loads $iterm
    }
    if {[llength $::match_loads] + [llength $::match_n_loads] == 0} {
        error "eco: nothing reads the match of [$match getName]"
    }
    set ::match_register $match
    puts "eco: change 1 match [$::match_n getName] ([llength $::match_n_loads] inverted and\
 [llength $::match_loads] true readers, [expr {$feedback_found ? "with" : "no"}] hold feedback), full member\
 [$::pkey_full_n getName], full only [$::full_only_n getName]"
}

# THE DROP TERM
# match and (full member or not full only), from the QN nets (complements) of the three registers:
# full_only = not full_only_n; match_kept = not ((pkey_full_n and full_only) or match_n); and its
# complement for the readers of QN.
proc change_1_edits {} {
    set near [list $::match_register]
    set full_only  [spare_gate full_only INVx1* [list A $::full_only_n] "" $near]
    set match_kept [spare_gate match_kept AOI21x1* [list A1 $::pkey_full_n A2 $full_only B $::match_n] "" $near]
    set match_kept_n ""
    if {[llength $::match_n_loads] > 0} {
        set match_kept_n [spare_gate match_kept_n INVx1* [list A $match_kept] "" $near]
    }
    foreach iterm $::match_loads {
        set old [$iterm getNet]
        touch $old
        $iterm disconnect
        $iterm connect $match_kept
    }
    foreach iterm $::match_n_loads {
        set old [$iterm getNet]
        touch $old
        $iterm disconnect
        $iterm connect $match_kept_n
    }
    puts "eco: change 1 moved [llength $::match_loads] readers to [$match_kept getName] and\
 [llength $::match_n_loads] to [expr {$match_kept_n eq "" ? "none" : [$match_kept_n getName]}]"
}

# A0 NETS OF CHANGE 2
# The zero-count term comes from the group lookup's output registers: the count is valid, the
# entry is good and its count is zero.
proc change_2_nets {} {
    global block status_bits count_valid_n entry_ok_n nonzero_n clear_data_n strobe reset reset_inversions read_select_n read_flop read_old
    set status_bits 5
    set count_valid_n [pin_net [register_of u_group_lookup.cnt_valid] QN]
    set entry_ok_n    [pin_net [register_of u_group_lookup.t4_entry_ok] QN]
    set nonzero_n     [pin_net [register_of u_group_lookup.t4_count_nonzero] QN]
    set clear_data_n  [pin_net [register_of u_slice_regs.req_data\[$status_bits\]] QN]

    # The status register's write strobe is the net that every A0 status bit's next state reads
    # within two gates, and the reset is the net there that comes from the reset port.
    set next_cones {}
    set read_gates {}
    for {set bit 0} {$bit < $status_bits} {incr bit} {
        set status_flop [register_of u_slice_regs.status\[$bit\]]
        lappend next_cones [cone_nets [pin_net $status_flop D] 2]

        # Each bit is read through one gate term that takes the bit and the register's read select
        # (pins A1, A2 and A3 of an OA331 form one term).
        set read_cone [lmap net [cone_nets [pin_net [register_of u_slice_regs.local_data_q\[$bit\]] D] 6] {$net getName}]
        set inputs {}
        foreach iterm [[pin_net $status_flop QN] getITerms] {
            set gate [$iterm getInst]
            set output [$gate findITerm Y]
            if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getName] ni $read_cone} {
                continue
            }
            set term [string index [[$iterm getMTerm] getName] 0]
            if {![regexp {^[A-Z][0-9]$} [[$iterm getMTerm] getName]]} {
                set term ""
            }
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [string match $term* [[$input getMTerm] getName]]} {
                    lappend inputs [[$input getNet] getName]
                }
            }
        }
        lappend read_gates [lsort -unique [lsearch -all -inline -not -exact $inputs [[pin_net $status_flop QN] getName]]]
    }

    # Repair gave the bits' resets buffers of their own, so each bit names its own reset net.
    set strobe {}
    foreach net [common_nets $next_cones] {
        set driver [net_driver $net]
        if {$driver ne "" && ![is_register $driver] && [inversions_from_port $net rst_n] < 0} {
            lappend strobe $net
        }
    }
    set reset {}
    foreach net [lindex $next_cones end] {
        set inversions [inversions_from_port $net rst_n]
        if {$inversions >= 0} {
            lappend reset $net
            set reset_inversions $inversions
        }
    }
    if {[llength $strobe] != 1 || [llength $reset] != 1} {
        error "eco: status write strobe [lmap n $strobe {$n getName}], reset [lmap n $reset {$n getName}]: one of each expected"
    }
    set strobe [lindex $strobe 0]
    set reset [lindex $reset 0]
    set read_select_n [common_nets $read_gates]
    if {[llength $read_select_n] != 1} {
        error "eco: status read select not found ($read_select_n)"
    }
    set read_select_n [$block findNet [lindex $read_select_n 0]]

    # The read data register of bit 5 takes the status bit on top of what A0 gives it there.
    set read_flop [register_of u_slice_regs.local_data_q\[$status_bits\]]
    set read_old [pin_net $read_flop D]
    puts "eco: strobe [$strobe getName], reset [$reset getName] ([expr {$reset_inversions % 2 ? "active high" : "active low"}]),\
     read select [$read_select_n getName], read data [$read_old getName]"

}

# SPARE CELLS
# A spare is free while its output drives nothing. Each new gate takes the free spare of its kind
# nearest the cells that it joins.
set spare_pool {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_pool $inst
    }
}
set used_spares {}

proc spare_near {master_pattern point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst $::spare_pool {
        if {$inst in $::used_spares || ![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        lassign [inst_point $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master_pattern"
    }
    lappend ::used_spares $best
    return $best
}

# Centre of the cells on the given nets (their drivers, or their loads where a net is not driven
# yet) and of the given cells
proc cells_centre {nets {cells {}}} {
    foreach net $nets {
        set driver [net_driver $net]
        lappend cells {*}[expr {$driver ne "" ? [list $driver] : [lmap iterm [$net getITerms] {$iterm getInst}]}]
    }
    if {[llength $cells] == 0} {
        error "eco: no cell to place near"
    }
    set xs [lmap inst $cells {lindex [inst_point $inst] 0}]
    set ys [lmap inst $cells {lindex [inst_point $inst] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set touched {}
proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
    }
}

# Frees a pin of a spare from its tie net and puts it on a net of the design.
proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_b0_$name]
    touch $net
    return $net
}

# One spare gate: pins {pin net ...}; the output Y drives the returned net. The gate stands near
# the cells of its inputs and the given loads.
proc spare_gate {name master_pattern pins {output ""} {loads {}}} {
    set inst [spare_near $master_pattern [cells_centre [dict values $pins] $loads]]
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        spare_connect $inst $pin $net
    }
    if {$output eq ""} {
        set output [new_net $name]
    }
    spare_connect $inst Y $output
    $inst setDoNotTouch 1
    puts [format "eco: %-12s %-22s %s at %s" $name [[$inst getMaster] getName] [$inst getName] [inst_point $inst]]
    return $output
}

# THE ZERO-COUNT FLAG
# Change 2: status bit 5, set by a lookup that finds a valid entry with a zero count.
proc change_2_edits {} {
    global block status_bits count_valid_n entry_ok_n nonzero_n clear_data_n strobe reset reset_inversions read_select_n read_flop read_old
    # THE STICKY FLAG
    # The flop stores the bit, so its QN carries the bit's complement, as on every A0 scan flop. Its
    # place is the free spare flop nearest A0's status bits.

    set status_nets {}
    for {set bit 0} {$bit < $status_bits} {incr bit} {
        lappend status_nets [pin_net [register_of u_slice_regs.status\[$bit\]] QN]
    }
    set status_flop [spare_near SDFH* [cells_centre $status_nets]]
    set status_n [new_net status_$status_bits\_n]
    $status_flop setDoNotTouch 0
    spare_connect $status_flop QN $status_n
    puts "eco: status bit $status_bits flop [$status_flop getName] at [inst_point $status_flop]"

    if {$reset_inversions % 2 == 0} {
        set reset [spare_gate reset INVx1* [list A $reset]]
    }
    set entry_ok   [spare_gate entry_ok INVx1* [list A $entry_ok_n]]
    set not_zero   [spare_gate not_zero NAND2x1* [list A $entry_ok B $nonzero_n]]
    set zero_count [spare_gate zero_count NOR2x1* [list A $count_valid_n B $not_zero]]
    set clear_data [spare_gate clear_data INVx1* [list A $clear_data_n]]
    set keep       [spare_gate keep AOI21x1* [list A1 $clear_data A2 $strobe B $status_n]]
    set next_n     [spare_gate next_n NOR2x1* [list A $zero_count B $keep] "" [list $status_flop]]
    set next       [spare_gate next NOR2x1* [list A $reset B $next_n] "" [list $status_flop]]
    spare_connect $status_flop D $next

    # READ PATH
    # A0's read data of bit 5 is taken before its last inverter where it ends in one.
    set read_driver [net_driver $read_old]
    if {[string match INV* [[$read_driver getMaster] getName]]} {
        set read_old_n [[$read_driver findITerm A] getNet]
    } else {
        set read_old_n [spare_gate read_old_n INVx1* [list A $read_old] "" [list $read_flop]]
    }
    set read_d [[$read_flop findITerm D] getNet]
    [$read_flop findITerm D] disconnect
    touch $read_d
    spare_gate read OAI21x1* [list A1 $read_select_n A2 $status_n B $read_old_n] [new_net read_$status_bits] [list $read_flop]
    [$read_flop findITerm D] connect [$block findNet eco_b0_read_$status_bits]

    # SCAN CHAIN
    # The flop goes into the chain behind the nearest chain flop on its own clock leaf, so that its
    # shift paths share that leaf's clock.
    set leaf [pin_net $status_flop CLK]
    set before ""
    set before_distance 0
    lassign [inst_point $status_flop] fx fy
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {![is_register $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$before eq "" || $distance < $before_distance} {
            set before $inst
            set before_distance $distance
        }
    }
    if {$before eq ""} {
        error "eco: no chain flop on [$leaf getName]"
    }
    set chain_net [pin_net $before QN]
    set after {}
    foreach iterm [$chain_net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [is_register $inst]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend after $iterm
        }
    }
    if {[llength $after] != 1} {
        error "eco: [llength $after] chain successors behind [$before getName]"
    }
    set after [lindex $after 0]
    $after disconnect
    $after connect $status_n
    touch $chain_net
    spare_connect $status_flop SI $chain_net
    spare_connect $status_flop SE [pin_net $before SE]
    puts "eco: scan chain [$before getName] -> [$status_flop getName] -> [[$after getInst] getName]"

}

# ROUTING LAYERS
# A0's layers and adjustments. With M6 taken away the router rerouted every neighbour that had an
# M6 wire, about 2,500 nets, so the new wires may use M6 as A0's do.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental

# Each change finds its A0 nets before anything is edited, so that a missing net stops the
# script with A0 untouched.
if {1 in $changes} {
    change_1_nets
}
if {2 in $changes} {
    change_2_nets
}

if {1 in $changes} {
    change_1_edits
}
if {2 in $changes} {
    change_2_edits
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again; the rest keep theirs.
set rerouted 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [llength $used_spares] spare cells used, $rerouted nets rerouted"

set route_time_limit 3600
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_route_drc.rpt -verbose 1

# ANTENNAS
# A repair would add diodes, which a metal-only change may not, so a violation stops the script.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations"
}

# CHECKS
# No cell moved, so the fill of A0 stands. The placement check shows that it still covers every
# gap without overlap.
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc_count 0
if {[file exists $reports/final_drc.rpt] && [file size $reports/final_drc.rpt] > 0} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/final_drc.rpt]]]
    if {$drc_count == 0} {
        error "unread DRC report $reports/final_drc.rpt"
    }
}
check_placement -verbose

save_stage final

# TIMING ON EXTRACTED WIRES
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints $::env(FLOW_SDC)
report_corner_paths final $corners
write_routed_figures $reports/final_figures.txt
write_corner_figures $reports/final_figures.txt $corners
set stream [open $reports/final_figures.txt a]
puts $stream [format "eco_changes     %s" [join $changes ,]]
puts $stream [format "spare_cells     %d" [llength $used_spares]]
puts $stream [format "spare_names     %s" [join [lsort [lmap inst $used_spares {$inst getName}]] ,]]
puts $stream [format "nets_rerouted   %d" $rerouted]
puts $stream [format "drc_markers     %d" $drc_count]
puts $stream [format "antenna_nets    %d" $antenna_violations]
puts $stream [format "wiring_faults   %d" $wiring_faults]
close $stream
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/final_figures.txt
}
puts [exec cat $reports/final_figures.txt]
