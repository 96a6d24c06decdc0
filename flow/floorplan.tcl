# Floorplan: outline, rows, tracks, macros, pins, scan flops, grid, keep-outs and slices
source flow/kit.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design icicle_gss
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with scan flops
# Synthesis maps to plain flops, and every one becomes its scan twin below,
# so the outline is sized with the twins' area.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set units {u_merge u_position u_regression u_detector u_linker u_reporter u_fitter u_event_out u_apb u_regs}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach unit [concat $units other] {
    dict set unit_area $unit 0.0
    dict set unit_cells $unit 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set unit other
    regexp {^(u_[a-z_]+?)[0-9]*\.} [$inst getName] -> unit
    if {![dict exists $unit_area $unit]} { set unit other }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    dict incr unit_cells $unit
}

# Outline
# Cells with scan flops plus macros fill the layout's utilization of a core
# of the layout's aspect. A frozen outline gives its rows and sites instead.
set utilization $::env(LAYOUT_UTILIZATION)
set aspect $::env(LAYOUT_ASPECT)
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$::env(CORE_ROWS) ne ""} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
} else {
    set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
    set sites [expr {int(ceil($aspect * $rows * $row_height / $site_width))}]
}
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space {7.56 7.56 7.68 7.68}

# Tracks on the cells' own grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

set core [ord::get_core_area]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [ord::get_die_area]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Merge band along the south edge, sized from the merge pipelines' area
set merge_density 0.55
set merge_area [expr {[dict get $unit_area u_merge] + [dict get $unit_area u_position]}]
set merge_rows [expr {max(40, int(ceil($merge_area / $merge_density / $core_width / $row_height)))}]
set merge_top [expr {$core_y0 + $merge_rows * $row_height}]

# Macros
# Window macros stand in one column near the east edge in facing pairs, so
# each fitter band has A_DOUT pins above and below it. The descriptor pair
# faces the linker band west of them, on the rows of the upper or the lower
# window pair. In the square the upper rows would put it under the north
# pins. Bottoms sit on row edges.
# The back-to-back pair u_window1 and u_window2 lets no vertical wire pass,
# so the fitter's wires between the bands take the channels on either side.
# The east one is 130 um wide and holds no cells beside the pair.
set east_channel 130.0
set desc_channel 200.0
foreach inst $macros {
    dict set macro_by_name [$inst getName] $inst
}
set windows [lsort [lsearch -all -inline [dict keys $macro_by_name] u_window*]]
set descriptors [lsort [lsearch -all -inline [dict keys $macro_by_name] u_descriptor*]]
set window_master [[dict get $macro_by_name [lindex $windows 0]] getMaster]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set macro_height [expr {[$window_master getHeight] / double($dbu)}]
set descriptor_master [[dict get $macro_by_name [lindex $descriptors 0]] getMaster]
set descriptor_width [expr {[$descriptor_master getWidth] / double($dbu)}]
set macro_rows [expr {int(ceil($macro_height / $row_height))}]

set window_x [expr {$core_x1 - $east_channel - $window_width}]
set window_x [expr {$core_x0 + floor(($window_x - $core_x0) / $site_width) * $site_width}]
set descriptor_x [expr {$window_x - $desc_channel - $descriptor_width}]
set descriptor_x [expr {$core_x0 + floor(($descriptor_x - $core_x0) / $site_width) * $site_width}]

# The fitter bands share what the column leaves above the merge band. Six
# rows between the merge band and the lowest window macro let the wires
# from band B turn round the macro's west end into the merge band.
set column_rows [expr {$rows - $merge_rows - 6}]
set band_rows [expr {int(floor(($column_rows - 4 * $macro_rows) / 2.0))}]
set top_row [expr {$rows - $macro_rows}]
set window_rows [list $top_row \
    [expr {$top_row - $band_rows - $macro_rows}] \
    [expr {$top_row - $band_rows - 2 * $macro_rows}] \
    [expr {$top_row - 2 * $band_rows - 3 * $macro_rows}]]
set window_orients {R0 MX R0 MX}
foreach name $windows row $window_rows orient $window_orients {
    place_macro -macro_name $name -location [list $window_x [expr {$core_y0 + $row * $row_height}]] -orientation $orient -exact
}
set descriptor_rows [dict get {upper {0 1} lower {2 3}} $::env(DESCRIPTOR_PAIR)]
foreach name $descriptors row [lmap index $descriptor_rows { lindex $window_rows $index }] orient {R0 MX} {
    place_macro -macro_name $name -location [list $descriptor_x [expr {$core_y0 + $row * $row_height}]] -orientation $orient -exact
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Band boxes, also read by the slices
set band_a [list $window_x [expr {$core_y0 + ([lindex $window_rows 1] + $macro_rows) * $row_height}] \
    [expr {$window_x + $window_width}] [expr {$core_y0 + [lindex $window_rows 0] * $row_height}]]
set band_b [list $window_x [expr {$core_y0 + ([lindex $window_rows 3] + $macro_rows) * $row_height}] \
    [expr {$window_x + $window_width}] [expr {$core_y0 + [lindex $window_rows 2] * $row_height}]]

# Macro keep-outs, one row wide
set halo $row_height
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
# North-south wires between the fitter bands pass the back-to-back window
# pair in the channels beside it. Cells in the west one are kept thin, and
# the east one beside the pair holds none.
set descriptor_box [[dict get $macro_by_name [lindex $descriptors 1]] getBBox]
set window_high [[dict get $macro_by_name [lindex $windows 1]] getBBox]
set window_low [[dict get $macro_by_name [lindex $windows 2]] getBBox]
create_blockage -max_density 40 -region [list \
    [expr {[$descriptor_box xMax] / double($dbu) + $halo}] [expr {[$window_low yMin] / double($dbu)}] \
    [expr {$window_x - $halo}] [expr {[$window_high yMax] / double($dbu)}]]
# Wires round the west ends of the window macros turn next to the column,
# so cells in a 40 um strip along its west edge are kept thin too, and
# thinner still beside u_window3 and 40 um above it, where band B's wires
# turn down into the merge band. With the strip at 40% the global route
# ended one Metal4 track over beside the north-west corner of u_window3,
# and with 25% along the column once more after another placement (run
# gc-01). The strip's part in the merge band is left to the slices, since
# it may cross one of them.
set strip_x0 [expr {$window_x - 40.0}]
set strip_density 25
set window_last [[dict get $macro_by_name [lindex $windows 3]] getBBox]
set strip_turn [expr {[$window_last yMax] / double($dbu) + 40.0}]
create_blockage -max_density 10 -region [list $strip_x0 $merge_top [expr {$window_x - $halo}] $strip_turn]
create_blockage -max_density $strip_density -region [list $strip_x0 $strip_turn [expr {$window_x - $halo}] $core_y1]
create_blockage -region [list \
    [expr {[$window_high xMax] / double($dbu)}] [expr {[$window_low yMin] / double($dbu) - $halo}] \
    $core_x1 [expr {[$window_high yMax] / double($dbu) + $halo}]]
cut_rows

# Pins
source flow/pins.tcl

# Scan flops go in before the grid, since the swap fails once it is built
source flow/scan_swap.tcl

# Power grid
source flow/grid.tcl

# Register slices and their keep-outs
source flow/slices.tcl

# Outline report
set report [open $flow_dir/reports/outline.rpt w]
puts $report [format "cell area with scan flops  %10.0f um2" $cell_area]
puts $report [format "macro area                 %10.0f um2" $macro_area]
puts $report [format "core                       %8.2f x %.2f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $report [format "die                        %8.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "utilization                %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "merge band                 %8.2f um (%d rows)" [expr {$merge_rows * $row_height}] $merge_rows]
puts $report [format "fitter bands               %8.2f um each (%d rows)" [expr {$band_rows * $row_height}] $band_rows]
puts $report [format "window column x            %8.2f um, descriptor column x %.2f um" $window_x $descriptor_x]
puts $report [format "macro rows                 windows %s, descriptors %s" [join $window_rows ", "] \
    [join [lmap index $descriptor_rows { lindex $window_rows $index }] ", "]]
puts $report "unit            cells       area um2"
foreach unit [concat $units other] {
    puts $report [format "%-12s %8d %14.0f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
