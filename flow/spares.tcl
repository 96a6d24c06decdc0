# Spare gate clusters for metal-only ECOs, placed after global placement
source flow/kit.tcl

read_db $flow_dir/2_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Tiles of about 200 x 200 um over the core
set columns [expr {max(1, round([$core dx] / (200.0 * $dbu)))}]
set rows [expr {max(1, round([$core dy] / (200.0 * $dbu)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]
set tile_area [expr {$tile_width * $tile_height / double($dbu * $dbu)}]

# Bins of 40 um and eight rows, for the room that placement left
set bin_width [expr {40 * $dbu}]
set bin_height [expr {8 * $row_height}]
proc bin {x y} {
    global core bin_width bin_height
    list [expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $bin_height}]
}

# Cell area of each tile by unit
# A cell counts in the tile that holds its centre. The merge pipelines
# u_merge0 to u_merge3 count as one unit.
set spare_units {u_fitter u_linker u_merge u_position}
set tiles {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set tiles "$column $row" [dict create cells 0.0 units {} spot "" spot_distance 0.0 other_spot "" other_distance 0.0]
    }
}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$inst isFixed]} {
        dict set used [bin $x $y] [expr {([dict exists $used [bin $x $y]] ? [dict get $used [bin $x $y]] : 0.0) + $area}]
    }
    set unit other
    regexp {^(u_[a-z_]+?)[0-9]*\.} [$inst getName] -> unit
    dict with tiles "$column $row" {
        set cells [expr {$cells + $area}]
        if {$unit in $spare_units} {
            dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $area}]

            # The spot is the movable cell of these units nearest the tile
            # centre, so the cluster lies among their logic.
            set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
            set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {![$inst isFixed] && ($spot eq "" || $distance < $spot_distance)} {
                set spot_distance $distance
                set spot [list [$box xMin] [$box yMin]]
            }
        } elseif {![$inst isFixed]} {
            # Where the units' cells in a tile are all fixed slice flops,
            # as under the square's window column, the movable cell of any
            # unit nearest the centre serves instead
            set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
            set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$other_spot eq "" || $distance < $other_distance} {
                set other_distance $distance
                set other_spot [list [$box xMin] [$box yMin]]
            }
        }
    }
}
dict for {tile figures} $tiles {
    if {[dict get $figures spot] eq ""} { dict set tiles $tile spot [dict get $figures other_spot] }
}

# Open rows
# A fixed cell may not stand on a slice register or under any keep-out,
# density-limited channels included, so those are taken out of the rows.
# What is left gives each tile's open area and each bin's room.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y [expr {[$core yMin] + max(0, ([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
}
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set blocked [expr {[dict exists $obstacles $y] ? [dict get $obstacles $y] : {}}]
    foreach span [lsort -integer -index 0 [concat $blocked [list [list [$box xMax] [$box xMax]]]]] {
        lassign $span from to
        if {$to <= $start || $from > [$box xMax]} continue
        if {$from > $start} { dict lappend free $y [list $start [expr {min($from, [$box xMax])}] [$row getOrient]] }
        set start [expr {max($start, $to)}]
    }
}
set open {}
set room {}
dict for {y stretches} $free {
    set tile_row [expr {min($rows - 1, int(($y + $row_height / 2 - [$core yMin]) / $tile_height))}]
    foreach stretch $stretches {
        lassign $stretch from to
        for {set x $from} {$x < $to} {set x $next} {
            set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
            set next [expr {min($to, [$core xMin] + ([lindex [bin $x $y] 0] + 1) * $bin_width,
                int(ceil([$core xMin] + ($column + 1) * $tile_width)))}]
            set area [expr {($next - $x) * $row_height / double($dbu * $dbu)}]
            set key [list $column $tile_row]
            dict set open $key [expr {([dict exists $open $key] ? [dict get $open $key] : 0.0) + $area}]
            set key [bin $x $y]
            dict set room $key [expr {([dict exists $room $key] ? [dict get $room $key] : 0.0) + $area}]
        }
    }
}

# Rule: a tile gets a cluster where these units hold more than half of its
# cell area, its cells cover at least a tenth of it, and a fifth of it is
# open. Tiles that are mostly SRAM, keep-out or channel are served from a
# neighbouring tile. So are the merge band's tiles under the window column,
# whose only open rows lie between the slices: fixed clusters there left the
# global route one track over (run spares-01).
set least_share 0.5
set least_fill 0.1
set least_open 0.2

# A cluster: the cells and their count
# Two-input gates at drive 2 and a 4x buffer, since a patch gate drives a
# longer wire than the logic beside it. Each tie cell feeds at most eight
# inputs, the kit's fanout limit.
set cluster_cells {
    nand2 sg13g2_nand2_2 2
    nor2  sg13g2_nor2_2  2
    inv   sg13g2_inv_2   2
    buf   sg13g2_buf_4   1
    mux2  sg13g2_mux2_2  1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Nearest open place to the spot for a cluster, within a tile
# With a fill limit, the bins around the cluster must hold it with their
# cells at no more than that fill of their room. The cluster is fixed there,
# because the legalizer pushed movable clusters up to 212 um out of their
# tiles where repair fills the merge band with buffers.
set fill_limit 0.75
proc nearest_place {spot_x spot_y width area x0 y0 x1 y1 limit} {
    global core site_width row_height bin_width free room used
    set best ""
    dict for {y stretches} $free {
        if {$y < $y0 || $y + $row_height > $y1} continue
        foreach stretch $stretches {
            lassign $stretch from to orient
            set from [expr {max($from, $x0)}]
            set to [expr {min($to, $x1)}]
            set places [list [expr {max($from, min($spot_x, $to - $width))}]]
            for {set x [expr {[$core xMin] + ([lindex [bin $from $y] 0] + 1) * $bin_width}]} {$x < $to - $width} {incr x $bin_width} {
                lappend places $x
            }
            foreach x $places {
                set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
                if {$x + $width > $to} continue
                if {$limit ne ""} {
                    set cells $area
                    set capacity 0.0
                    lassign [bin $x $y] west south
                    set east [lindex [bin [expr {$x + $width - 1}] $y] 0]
                    for {set column [expr {$west - 1}]} {$column <= $east + 1} {incr column} {
                        for {set row [expr {$south - 1}]} {$row <= $south + 1} {incr row} {
                            set key [list $column $row]
                            if {[dict exists $used $key]} { set cells [expr {$cells + [dict get $used $key]}] }
                            if {[dict exists $room $key]} { set capacity [expr {$capacity + [dict get $room $key]}] }
                        }
                    }
                    if {$cells > $limit * $capacity} continue
                }
                set distance [expr {hypot($x - $spot_x, $y - $spot_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $orient] }
            }
        }
    }
    return $best
}

set tile_report [open $flow_dir/reports/spare_tiles.tsv w]
puts $tile_report "column\trow\tx0_um\ty0_um\tx1_um\ty1_um\tcell_area_um2\tunit_area_um2\topen_area_um2\tcluster"
set report [open $flow_dir/reports/spares.tsv w]
puts $report "cluster\tunit\tunit_area_um2\tcell_area_um2\tx_um\ty_um\tcells"
set clusters 0
dict for {tile figures} $tiles {
    lassign $tile column row
    set x0 [expr {round([$core xMin] + $column * $tile_width)}]
    set y0 [expr {round([$core yMin] + $row * $tile_height)}]
    set x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set y1 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]
    set cells [dict get $figures cells]
    set units [dict get $figures units]
    set unit_area [tcl::mathop::+ 0.0 {*}[dict values $units]]
    set open_area [expr {[dict exists $open $tile] ? [dict get $open $tile] : 0.0}]
    set cluster [expr {$unit_area > $least_share * $cells && $cells >= $least_fill * $tile_area &&
        $open_area >= $least_open * $tile_area && [dict get $figures spot] ne ""}]
    set name spare_x${column}_y${row}
    puts $tile_report [format "%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.0f\t%.0f\t%.0f\t%s" $column $row \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        $cells $unit_area $open_area [expr {$cluster ? $name : "-"}]]
    if {!$cluster} continue
    incr clusters

    # The cells stand side by side in one row
    set width [expr {2 * [$tie_master getWidth]}]
    foreach {kind master_name count} $cluster_cells {
        set width [expr {$width + $count * [[$db findMaster $master_name] getWidth]}]
    }
    set area [expr {$width * $row_height / double($dbu * $dbu)}]
    lassign [dict get $figures spot] spot_x spot_y
    set best [nearest_place $spot_x $spot_y $width $area $x0 $y0 $x1 $y1 $fill_limit]
    if {$best eq ""} {
        puts "spares: $name finds no bin with room and stands in the nearest open place"
        set best [nearest_place $spot_x $spot_y $width $area $x0 $y0 $x1 $y1 ""]
    }
    if {$best eq ""} {
        error "spares: tile $column $row has no open place of [expr {$width / double($dbu)}] um"
    }
    lassign $best - x y orient
    set cluster_x $x

    set ties {}
    set tie_loads $tie_fanout
    set masters {}
    set members {}
    foreach {kind master_name count} $cluster_cells {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend masters $master_name
            lappend members $inst

            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {$tie_loads + [llength $inputs] > $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master ${name}_tielo_[llength $ties]]
                set tie_net [odb::dbNet_create $block ${name}_low_[llength $ties]]
                [$tie findITerm L_LO] connect $tie_net
                lappend ties $tie
                set tie_loads 0
            }
            foreach iterm $inputs {
                $iterm connect $tie_net
                incr tie_loads
            }
        }
    }
    foreach tie $ties {
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set x [expr {$x + [$tie_master getWidth]}]
        lappend masters [[$tie getMaster] getName]
    }

    # Repair and buffer removal leave the cluster and its tie nets alone.
    # Connecting a pin of a dont_touch cell is refused, so this comes last.
    foreach inst [concat $members $ties] { $inst setDoNotTouch 1 }
    foreach tie $ties { [[$tie findITerm L_LO] getNet] setDoNotTouch 1 }

    puts $report [format "%s\t%s\t%.0f\t%.0f\t%.2f\t%.2f\t%s" $name \
        [lindex [lsort -stride 2 -index 1 -real -decreasing $units] 0] $unit_area $cells \
        [expr {$cluster_x / double($dbu)}] [expr {$y / double($dbu)}] [join $masters ,]]
}
close $tile_report
close $report
global_connect
puts "spares: $clusters clusters in $columns x $rows tiles of [format %.2f [expr {$tile_width / double($dbu)}]] x [format %.2f [expr {$tile_height / double($dbu)}]] um"

write_db $flow_dir/2_spares.odb
