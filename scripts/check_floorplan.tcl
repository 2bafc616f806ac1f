# TARGETS
set slvt_limit 0.25

set targets {
    mcr_slice {
        chains        16
        utilization   0.50
        top_layer     M6
        supply_layer  M6
        sides {
            top    {sb_* bcast_* cnt_* rel_* core_clk rst_n slice_id*}
            bottom {axis_*}
            left   {ring_in_* scan_in* scan_en scan_mode}
            right  {ring_out_* scan_out*}
        }
    }
    mcr_top {
        chains        19
        aspect        5.0
        max_channel   10.0
        slices        8
        top_layer     M7
        supply_layer  M9
        sides {
            top    {sb_* desc_* free_* core_clk core_rst_n}
            bottom {axis_*}
            left   {cfg_* scan_*}
        }
    }
}

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "floorplan: $text"
}

if {[catch {
    set level $::env(FLOW_LEVEL)
    set target [dict get $targets $level]
    source flow/$level/setup.tcl
    foreach lef [concat $::env(KIT_LEFS) $::env(FLOW_BLOCK_LEFS)] {
        read_lef $lef
    }
    read_def $::env(FLOW_DEF)
    set block [ord::get_db_block]
} message]} {
    puts "floorplan: cannot read the design: $message"
    exit 1
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_llx die_lly die_urx die_ury
lassign $core core_llx core_lly core_urx core_ury
set die_width  [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set core_area  [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# INSTANCES BY KIND
set macros {}
set cells 0
set slvt_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

# THRESHOLD VOLTAGES
if {$cells > 0 && $slvt_cells > $slvt_limit * $cells} {
    finding [format "%d of %d cells are SLVT (%.1f%%), more than %.0f%%" $slvt_cells $cells \
        [expr {100.0 * $slvt_cells / $cells}] [expr {100 * $slvt_limit}]]
}

# ROUTING LAYERS
# The flow's settings and every signal pin must stay at or below the level's top layer, and
# the supply pins must be on the supply layer.
set top_layer [dict get $target top_layer]
if {[info exists max_routing_layer] && [layer_level $max_routing_layer] > [layer_level $top_layer]} {
    finding "the flow routes up to $max_routing_layer, above $top_layer"
}
if {[info exists supply_pin_layer] && $supply_pin_layer ne [dict get $target supply_layer]} {
    finding "the flow puts supply pins on $supply_pin_layer, not [dict get $target supply_layer]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne [dict get $target supply_layer]} {
                    finding "supply pin [$bterm getName] on $layer"
                }
            } elseif {[layer_level $layer] > [layer_level $top_layer]} {
                finding "pin [$bterm getName] on $layer, above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
                [layer_level [$layer getName]] > [layer_level [dict get $target supply_layer]]} {
                finding "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# PIN SIDES
# Each signal pin must lie on the side that the specification gives its interface, and inside
# the stretch of that side that the flow's pin groups give it.
proc pin_side {box} {
    global die_llx die_lly die_urx die_ury
    lassign [box_um $box] llx lly urx ury
    set tolerance 0.5
    if {$ury >= $die_ury - $tolerance} { return [list top [expr {($llx + $urx) / 2}]] }
    if {$lly <= $die_lly + $tolerance} { return [list bottom [expr {($llx + $urx) / 2}]] }
    if {$llx <= $die_llx + $tolerance} { return [list left [expr {($lly + $ury) / 2}]] }
    if {$urx >= $die_urx - $tolerance} { return [list right [expr {($lly + $ury) / 2}]] }
    return [list inside 0]
}

proc port_pattern_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc first_match {name rows} {
    foreach row $rows {
        foreach pattern [lindex $row end] {
            if {[string match $pattern $name]} {
                return $row
            }
        }
    }
    return {}
}

set side_rows {}
dict for {side patterns} [dict get $target sides] {
    lappend side_rows [list $side $patterns]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        finding "pin $name is not placed"
        continue
    }
    lassign [pin_side [lindex [[lindex $bpins 0] getBoxes] 0]] side position
    set wanted [first_match $name $side_rows]
    if {$wanted eq {}} {
        finding "pin $name belongs to no interface of the specification"
    } elseif {[lindex $wanted 0] ne $side} {
        finding "pin $name is on the $side side, not [lindex $wanted 0]"
    }
    if {[info exists pin_groups]} {
        set group [first_match $name $pin_groups]
        if {$group ne {}} {
            lassign $group edge from to
            if {$edge ne $side || $position < $from - 0.5 || $position > $to + 0.5} {
                finding "pin $name at $side $position, outside its group $edge $from-$to"
            }
        }
    }
}


# SCAN CHAINS
# Once scan flops are in, every one must lie on exactly one chain from scan_in[k] to scan_out[k],
# the chains must be of about equal length, each must end in a lockup latch, and none may end on
# the first stage of a synchronizer.
# Repair may put buffers and inverters on the long wires of a chain; they are walked through.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Whether a net reaches the given port net, through repeaters alone
proc reaches {net target} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} {
            return 1
        }
        set repeater {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater eq {}} {
            return 0
        }
        set net [repeater_output $repeater]
    }
    return 0
}

proc chain_step {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set next [repeater_output $inst]
            if {$next ne "NULL"} {
                set step [chain_step $next]
                if {$step ne {}} {
                    return $step
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list latch $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            return [list block [$inst findITerm "scan_out\[$index\]"]]
        }
    }
    return {}
}

set scan_flop_count 0
foreach inst [$block getInsts] {
    # Spare flops wait unstitched until an ECO takes one.
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flop_count
    }
}
if {$scan_flop_count > 0} {
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
        set in [$block findBTerm "scan_in\[$chain\]"]
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
            finding "chain $chain has no scan ports"
            continue
        }
        set net [$in getNet]
        set length 0
        set last_flop {}
        while 1 {
            set step [chain_step $net]
            if {$step eq {}} {
                finding "chain $chain breaks after $length flops"
                break
            }
            lassign $step kind inst
            if {$kind eq "block"} {
                # A hardened block carries the chain through its own flops to its scan output.
                set net [$inst getNet]
                if {$net eq "NULL"} {
                    finding "chain $chain stops at [[$inst getInst] getName]/[[$inst getMTerm] getName]"
                    break
                }
                if {[reaches $net [$out getNet]]} {
                    break
                }
                continue
            }
            if {$kind eq "latch"} {
                if {![reaches [[$inst findITerm Q] getNet] [$out getNet]]} {
                    finding "chain $chain ends in a latch that does not drive scan_out\[$chain\]"
                }
                break
            }
            if {[dict exists $on_chain [$inst getName]]} {
                finding "flop [$inst getName] lies on chains [dict get $on_chain [$inst getName]] and $chain"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set last_flop $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                finding "chain $chain stops at [$inst getName]"
                break
            }
        }
        if {$last_flop ne {} && [string match *first_stage* [$last_flop getName]]} {
            finding "chain $chain ends on the synchronizer stage [$last_flop getName]"
        }
        lappend lengths $length
    }
    set stitched [dict size $on_chain]
    puts "floorplan: [llength $lengths] chains of $lengths flops"
    if {$stitched != $scan_flop_count} {
        finding "[expr {$scan_flop_count - $stitched}] of $scan_flop_count scan flops are on no chain"
    }
}

# LEVEL TARGETS
if {$level eq "mcr_slice"} {
    # Utilization: cells with their scan flops, taps and SRAMs over the core
    set target_utilization [dict get $target utilization]
    if {abs($::target_utilization - $target_utilization) > 1e-6} {
        finding "the flow aims at [expr {100 * $::target_utilization}]% utilization, not [expr {100 * $target_utilization}]%"
    }
    set measured [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "floorplan: utilization %.1f%%" [expr {100 * $measured}]]
    if {abs($measured - $target_utilization) > $utilization_band} {
        finding [format "utilization %.1f%%, target %.0f%% +- %.0f" \
            [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
    }

    # SRAMs: three a side, pins facing the middle, group banks above copy banks
    set middle [expr {($die_llx + $die_urx) / 2}]
    foreach side {west east} {
        set column {}
        foreach inst $macros {
            lassign [box_um [$inst getBBox]] llx lly urx ury
            if {($side eq "west") == (($llx + $urx) / 2 < $middle)} {
                lappend column [list $ury [[$inst getMaster] getName] $inst]
            }
        }
        if {[llength $column] != 3} {
            finding "[llength $column] SRAMs on the $side side, not 3"
        }
        set wanted_orientation [expr {$side eq "west" ? "MY" : "R0"}]
        set order {}
        foreach entry [lsort -real -decreasing -index 0 $column] {
            set inst [lindex $entry 2]
            lappend order [lindex $entry 1]
            if {[$inst getOrient] ne $wanted_orientation} {
                finding "SRAM [$inst getName] on the $side side has orientation [$inst getOrient], pins away from the middle"
            }
            lassign [box_um [$inst getBBox]] llx lly urx ury
            if {($side eq "west" && abs($llx - $core_llx) > 0.1) || ($side eq "east" && abs($urx - $core_urx) > 0.1)} {
                finding "SRAM [$inst getName] is not on the $side edge of the core"
            }
        }
        set copy_seen 0
        foreach master $order {
            if {$master eq $copy_bank_master} {
                set copy_seen 1
            } elseif {$copy_seen} {
                finding "a group bank lies below a copy bank on the $side side"
            }
        }
    }

    # Keep-outs: no cell inside an SRAM or its halo, and room for hold buffers at its pins
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [box_um [$inst getBBox]] llx lly urx ury
        set x [expr {($llx + $urx) / 2}]
        set y [expr {($lly + $ury) / 2}]
        foreach macro $macros {
            lassign [box_um [$macro getBBox]] mllx mlly murx mury
            if {$x > $mllx - $macro_halo && $x < $murx + $macro_halo && $y > $mlly - $macro_halo && $y < $mury + $macro_halo} {
                finding "cell [$inst getName] lies in the keep-out of [$macro getName]"
                break
            }
        }
    }
    # The strip beside each SRAM's pin edge must stay as thin as the flow's hold room allows,
    # with a tenth for legalization.
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mllx mlly murx mury
        if {[$macro getOrient] eq "MY"} {
            set strip_llx [expr {$murx + $macro_halo}]
        } else {
            set strip_llx [expr {$mllx - $macro_halo - $hold_room_width}]
        }
        set strip_urx [expr {$strip_llx + $hold_room_width}]
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [box_um [$inst getBBox]] llx lly urx ury
            set overlap_x [expr {min($urx, $strip_urx) - max($llx, $strip_llx)}]
            set overlap_y [expr {min($ury, $mury) - max($lly, $mlly)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set used [expr {$used + $overlap_x * $overlap_y}]
            }
        }
        set density [expr {$used / ($hold_room_width * ($mury - $mlly))}]
        puts [format "floorplan: hold room of %s %.0f%% full" [$macro getName] [expr {100 * $density}]]
        if {$density > $hold_room_density / 100.0 + 0.1} {
            finding [format "hold room beside the pins of %s is %.0f%% full, limit %d%%" [$macro getName] [expr {100 * $density}] $hold_room_density]
        }
    }
}

if {$level eq "mcr_top"} {
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - [dict get $target aspect]) > 0.05} {
        finding [format "die aspect %.2f:1, target %.0f:1" $aspect [dict get $target aspect]]
    }
    set slices {}
    foreach inst $macros {
        if {[regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
            lappend slices [list $index $inst]
        }
    }
    if {[llength $slices] != [dict get $target slices]} {
        finding "[llength $slices] slices, not [dict get $target slices]"
    }
    set previous_urx {}
    foreach entry [lsort -integer -index 0 $slices] {
        set inst [lindex $entry 1]
        lassign [box_um [$inst getBBox]] llx lly urx ury
        if {$previous_urx ne {}} {
            set channel [expr {$llx - $previous_urx}]
            if {$channel < 0 || $channel > [dict get $target max_channel]} {
                finding [format "channel of %.2f um west of [$inst getName]" $channel]
            }
        }
        if {$lly - $core_lly > 0.1} {
            finding "[$inst getName] does not sit on the south edge of the core"
        }
        set previous_urx $urx
    }

    # Descriptor, free handle, clock and reset in the middle of the north edge
    set middle [expr {($die_llx + $die_urx) / 2}]
    foreach name [lsort [port_pattern_names $middle_ports]] {
        lassign [pin_side [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]] side position
        if {abs($position - $middle) > $middle_window / 2 + 0.5} {
            finding "pin $name at $side $position, outside the middle $middle_window um"
        }
    }

    # Per-slice buses: each bit's pin lies over or under its own slice, slice 0 in the lowest bits
    set spans [dict create]
    foreach entry $slices {
        lassign [box_um [[lindex $entry 1] getBBox]] llx lly urx ury
        dict set spans [lindex $entry 0] [list $llx $urx]
    }
    set widths [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^((sb|axis)_\w+)\[(\d+)\]$} [$bterm getName] -> base kind bit]} {
            if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
                dict set widths $base [expr {$bit + 1}]
            }
        }
    }
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^((sb|axis)_\w+)\[(\d+)\]$} [$bterm getName] -> base kind bit]} {
            continue
        }
        set index [expr {$bit / ([dict get $widths $base] / [dict get $target slices])}]
        if {![dict exists $spans $index]} {
            continue
        }
        lassign [dict get $spans $index] llx urx
        lassign [pin_side [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] side position
        if {$position < $llx - 0.5 || $position > $urx + 0.5} {
            incr misplaced
            if {$misplaced <= 10} {
                finding "pin [$bterm getName] at $side $position, not at u_slice_$index"
            }
        }
    }
    if {$misplaced > 10} {
        finding "[expr {$misplaced - 10}] further per-slice pins away from their slice"
    }
}

if {[llength $findings] > 0} {
    puts "floorplan: FAIL, [llength $findings] findings"
    exit 1
}
puts "floorplan: PASS"
