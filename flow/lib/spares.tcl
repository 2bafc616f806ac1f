source [file dirname [info script]]/macros.tcl

# SPARE CELLS
# Spare clusters go in after global placement and before the clock tree. Each cluster holds scan
# flops and a mix of gates, with every input tied low by a tie cell of its own unit. The flops'
# clocks join the clock root, so the tree builder takes them onto its nearest leaf. Gates, tie
# cells and tie nets are dont_touch so that repair leaves them alone. The flops stay free,
# because the tree builder stops on a dont_touch clock sink.

# One unit of a grid cluster, and the smaller cluster along a macro edge. The flow sources this
# file from a hook, inside a procedure, so the settings are global by name.
set ::spare_unit_masters {
    SDFHx1_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set ::spare_edge_masters {
    SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L
}
set ::spare_tie_master  TIELOx1_ASAP7_75t_L
set ::spare_row_height  0.270
set ::spare_site_width  0.054

proc spare_master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc spare_group_area {masters} {
    set area [spare_master_area $::spare_tie_master]
    foreach name $masters {
        set area [expr {$area + [spare_master_area $name]}]
    }
    return $area
}

# Standard-cell area of the level as it stands, without taps, fillers and macros
proc spare_level_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Boxes that no spare may stand on, in um: macros and hard placement blockages
proc spare_obstacles {} {
    set boxes {}
    foreach inst [all_macros] {
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    return $boxes
}

proc spare_point_free {x y region obstacles} {
    lassign $region llx lly urx ury
    if {$x < $llx || $x > $urx || $y < $lly || $y > $ury} {
        return 0
    }
    foreach box $obstacles {
        lassign $box bllx blly burx bury
        if {$x > $bllx && $x < $burx && $y > $blly && $y < $bury} {
            return 0
        }
    }
    return 1
}

# A node on an obstacle moves straight out to the nearest of its edges that is free, by the
# clearance beyond it.
proc spare_move_off {x y region obstacles clearance} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set inside {}
        foreach box $obstacles {
            lassign $box bllx blly burx bury
            if {$x > $bllx && $x < $burx && $y > $blly && $y < $bury} {
                set inside $box
                break
            }
        }
        if {$inside eq {}} {
            return [list $x $y]
        }
        lassign $inside bllx blly burx bury
        set candidates [list \
            [list [expr {$bllx - $clearance}] $y] [list [expr {$burx + $clearance}] $y] \
            [list $x [expr {$blly - $clearance}]] [list $x [expr {$bury + $clearance}]]]
        set best {}
        set best_distance 0
        foreach candidate $candidates {
            lassign $candidate cx cy
            lassign $region llx lly urx ury
            if {$cx < $llx || $cx > $urx || $cy < $lly || $cy > $ury} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            return {}
        }
        lassign $best x y
    }
    if {![spare_point_free $x $y $region $obstacles]} {
        return {}
    }
    return [list $x $y]
}

# Nodes of the grid over the region, each in the middle of its cell of the grid
proc spare_grid_nodes {region pitch obstacles clearance} {
    lassign $region llx lly urx ury
    set columns [expr {int(ceil(($urx - $llx) / $pitch - 1e-6))}]
    set rows    [expr {int(ceil(($ury - $lly) / $pitch - 1e-6))}]
    set step_x  [expr {($urx - $llx) / $columns}]
    set step_y  [expr {($ury - $lly) / $rows}]
    set nodes {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$llx + ($column + 0.5) * $step_x}]
            set y [expr {$lly + ($row + 0.5) * $step_y}]
            set node [spare_move_off $x $y $region $obstacles $clearance]
            if {$node eq {}} {
                puts [format "spares: grid node at %.1f %.1f has no free edge, dropped" $x $y]
                continue
            }
            lappend nodes $node
        }
    }
    return $nodes
}

# Nodes along each vertical edge of a macro in the region that faces free core, and one more
# beyond each end of the edge where that is free. A grid node moved to such an edge leaves the points behind the macro
# far from any spare, so the edge gets its own pitch. An edge with less than a few um of core
# beyond it lies on the core's boundary.
proc spare_edge_nodes {region pitch obstacles clearance} {
    set reach 3.0
    set nodes {}
    foreach inst [all_macros] {
        set box [$inst getBBox]
        set llx [ord::dbu_to_microns [$box xMin]]
        set lly [ord::dbu_to_microns [$box yMin]]
        set urx [ord::dbu_to_microns [$box xMax]]
        set ury [ord::dbu_to_microns [$box yMax]]
        lassign $region region_llx region_lly region_urx region_ury
        if {$urx <= $region_llx || $llx >= $region_urx || $ury <= $region_lly || $lly >= $region_ury} {
            continue
        }
        set count [expr {int(ceil(($ury - $lly) / $pitch - 1e-6))}]
        set step [expr {($ury - $lly) / $count}]
        foreach side {west east} {
            for {set index -1} {$index <= $count} {incr index} {
                set y [expr {$lly + ($index + 0.5) * $step}]
                set x [expr {$side eq "west" ? $llx - 0.01 : $urx + 0.01}]
                set beyond [expr {$side eq "west" ? $llx - $reach : $urx + $reach}]
                if {![spare_point_free $beyond $y $region {}]} {
                    continue
                }
                set node [spare_move_off $x $y $region $obstacles $clearance]
                if {$node ne {} && abs([lindex $node 1] - $y) < 1e-6} {
                    lappend nodes $node
                }
            }
        }
    }
    return $nodes
}

# Cells of one cluster in rows of about the given width, centred on the node, the flops in the
# middle rows. Locations are snapped to rows and sites; legalization finds the free sites.
proc spare_place_cluster {cells x y width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_llx [ord::dbu_to_microns [$core xMin]]
    set core_lly [ord::dbu_to_microns [$core yMin]]
    set rows {}
    set row {}
    set row_width 0.0
    foreach inst $cells {
        set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$row ne {} && $row_width + $cell_width > $width} {
            lappend rows [list $row_width $row]
            set row {}
            set row_width 0.0
        }
        lappend row $inst
        set row_width [expr {$row_width + $cell_width}]
    }
    lappend rows [list $row_width $row]

    set row_count [llength $rows]
    set order {}
    for {set index 0} {$index < $row_count} {incr index} {
        lappend order [list [expr {abs($index - ($row_count - 1) / 2.0)}] $index]
    }
    set row_slots [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
    foreach entry $rows slot $row_slots {
        lassign $entry row_width members
        set row_y [expr {$y + ($slot - $row_count / 2.0) * $::spare_row_height}]
        set row_y [expr {$core_lly + [snap_down [expr {$row_y - $core_lly}] $::spare_row_height]}]
        set cell_x [expr {$core_llx + [snap_down [expr {$x - $row_width / 2 - $core_llx}] $::spare_site_width]}]
        set orientation [expr {int(round(($row_y - $core_lly) / $::spare_row_height)) % 2 == 0 ? "R0" : "MX"}]
        foreach inst $members {
            $inst setOrient $orientation
            $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $row_y]
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
    }
}

# One unit: its cells tied low by its own tie cell, the flops clocked from the clock root
proc spare_make_unit {prefix masters clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set flops {}
    set gates {}
    set index 0
    foreach name $masters {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$index]
        incr index
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {[string match SDF* $name]} {
            lappend flops $inst
        } else {
            $inst setDoNotTouch 1
            lappend gates $inst
        }
    }
    $tie_net setDoNotTouch 1
    return [list $flops $gates $tie]
}

# region: {llx lly urx ury} in um; pitch: grid pitch; edge_pitch: pitch along macro edges;
# share: spare area over all cell area, spares included; corners: extra points {x y} in um, each
# of which gets an edge cluster
proc place_spare_cells {region pitch edge_pitch share clock_port {corners {}}} {
    set block [ord::get_db_block]
    set clock_bterm [$block findBTerm $clock_port]
    if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
        error "spares: no net on clock port $clock_port"
    }
    set clock_net [$clock_bterm getNet]

    # Clearance off an obstacle: half a flop, so that the flop lies wholly beside it
    set flop_width [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $::spare_unit_masters 0]] getWidth]]
    set clearance [expr {$flop_width / 2 + $::spare_site_width}]
    set obstacles [spare_obstacles]
    set grid_nodes [spare_grid_nodes $region $pitch $obstacles $clearance]
    set edge_nodes [spare_edge_nodes $region $edge_pitch $obstacles $clearance]
    foreach corner $corners {
        lassign $corner x y
        set node [spare_move_off $x $y $region $obstacles $clearance]
        if {$node eq {}} {
            error [format "spares: corner node at %.1f %.1f has no free edge" $x $y]
        }
        lappend edge_nodes $node
    }

    # SIZING
    set cell_area [spare_level_cell_area]
    set wanted [expr {$share * $cell_area / (1.0 - $share)}]
    set edge_area [expr {[llength $edge_nodes] * [spare_group_area $::spare_edge_masters]}]
    set unit_area [spare_group_area $::spare_unit_masters]
    set units [expr {max(1, int(ceil(($wanted - $edge_area) / ([llength $grid_nodes] * $unit_area))))}]
    puts [format "spares: %d grid nodes of %d units, %d edge nodes, for %.1f um2 (%.1f%% of %.1f um2)" \
        [llength $grid_nodes] $units [llength $edge_nodes] $wanted [expr {100 * $share}] $cell_area]

    # CLUSTERS
    set flop_count 0
    set gate_count 0
    set placed {}
    set node_index 0
    foreach node $grid_nodes {
        lassign $node x y
        set flops {}
        set others {}
        for {set unit 0} {$unit < $units} {incr unit} {
            lassign [spare_make_unit [format "spare_n%02d_u%d" $node_index $unit] $::spare_unit_masters $clock_net] \
                unit_flops unit_gates tie
            lappend flops {*}$unit_flops
            lappend others {*}$unit_gates $tie
            incr gate_count [llength $unit_gates]
        }
        incr flop_count [llength $flops]
        set width [expr {max(2.0, sqrt($units * $unit_area / 0.5))}]
        spare_place_cluster [concat $flops $others] $x $y $width
        lappend placed {*}$flops {*}$others
        incr node_index
    }
    set node_index 0
    foreach node $edge_nodes {
        lassign $node x y
        lassign [spare_make_unit [format "spare_e%02d" $node_index] $::spare_edge_masters $clock_net] flops gates tie
        incr flop_count [llength $flops]
        incr gate_count [llength $gates]
        spare_place_cluster [concat $flops $gates $tie] $x $y 2.0
        lappend placed {*}$flops {*}$gates $tie
        incr node_index
    }
    global_connect

    set area 0.0
    foreach inst $placed {
        set area [expr {$area + [spare_master_area [[$inst getMaster] getName]]}]
    }
    puts [format "spares: %d flops, %d gates, %d cells, %.1f um2, %.2f%% of %.1f um2" $flop_count $gate_count \
        [llength $placed] $area [expr {100 * $area / ($cell_area + $area)}] [expr {$cell_area + $area}]]
    return $placed
}

# Largest move of a spare from where it was put, after legalization
proc report_spare_displacement {placed locations} {
    set largest 0.0
    set worst ""
    foreach inst $placed location $locations {
        lassign $location x y
        lassign [$inst getLocation] nx ny
        set distance [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
        if {$distance > $largest} {
            set largest $distance
            set worst [$inst getName]
        }
    }
    puts [format "spares: largest move in legalization %.2f um (%s)" $largest $worst]
    return $largest
}
