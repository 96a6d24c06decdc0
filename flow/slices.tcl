# Register slices: merge stages, fitter accumulators and window capture registers
#
# Each scripted register is placed and fixed here, its bits in order west to
# east along the rows of its slice box. The boxes go to slices.tsv, which the
# slice check reads after detailed placement.

set slice_gap 0.96
set slice_pitch [expr {18.24 + $slice_gap}]
set slice_file [open $flow_dir/reports/slices.tsv w]
set merge_boxes {}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {abs([lindex [$row getOrigin] 1] - $y) < 1} { return $row }
    }
    error "slices: no row at y = [expr {$y / double($::dbu)}] um"
}

# register name, then bit index
proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?(?:\$.*)?$} [string map {\\ ""} [$a getName]] -> name_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?(?:\$.*)?$} [string map {\\ ""} [$b getName]] -> name_b bit_b
    set order [string compare $name_a $name_b]
    if {$order != 0} { return $order }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

# Fills the box row by row from its south-west corner and fixes each cell.
# The end of the flops in each row is kept in row_ends.
proc fill_slice {slice insts x0 row0 width rows {gap ""}} {
    global dbu row_height core_y0 slice_gap slice_file row_ends
    if {$gap eq ""} { set gap $slice_gap }
    set insts [lsort -command bit_order $insts]
    set row_ends {}
    set x $x0
    set row $row0
    foreach inst $insts {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$x + $cell_width > $x0 + $width + 0.001} {
            set x $x0
            incr row
        }
        if {$row >= $row0 + $rows} {
            error "slices: $slice holds [llength $insts] registers, more than its $rows rows of $width um"
        }
        set y [expr {$core_y0 + $row * $row_height}]
        set site_row [row_at [expr {round($y * $dbu)}]]
        $inst setOrient [$site_row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $cell_width + $gap}]
        dict set row_ends $row $x
    }
    set box [lmap value [list $x0 [expr {$core_y0 + $row0 * $row_height}] [expr {$x0 + $width}] \
        [expr {$core_y0 + ($row0 + $rows) * $row_height}]] { format %.2f $value }]
    foreach inst $insts {
        puts $slice_file "$slice\t$box\t[$inst getName]"
    }
    return $box
}

proc site_floor {x} {
    global core_x0 site_width
    expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}
}

# Sorts the flops by pattern into a dict of lists
proc flops_by {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
        if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> key]} {
            dict lappend found $key $inst
        }
    }
    return $found
}

# Merge band
# Five lanes from the south: collectors 0 to 3, then the position pipeline.
# Stage k of each lane is centred at (k - 1)/6 of the span, so the data step
# east.
set lane_rows [expr {$merge_rows / 5}]
set merge_flops {}
dict for {key insts} [flops_by {^u_merge([0-9]\.s[0-9])_}] {
    dict set merge_flops $key $insts
}
dict for {key insts} [flops_by {^u_position\.(s[0-9])_}] {
    dict set merge_flops 4.$key $insts
}
set stage_span [expr {$core_width - 2 * 10.08}]
dict for {key insts} $merge_flops {
    regexp {^([0-9])\.s([0-9])$} $key -> lane stage
    set slice_rows [expr {$lane_rows - 2}]
    set width [expr {ceil([llength $insts] / double($slice_rows)) * $slice_pitch}]
    set center [expr {$core_x0 + 10.08 + ($stage - 1) / 6.0 * $stage_span}]
    set x0 [site_floor [expr {min(max($center - $width / 2, $core_x0 + 10.08), $core_x1 - 10.08 - $width)}]]
    lappend merge_boxes [fill_slice merge_$key $insts $x0 [expr {$lane * $lane_rows + 1}] $width $slice_rows]
}

# Under the window column
# The merge band and the channel above it carry the position bus west to
# the detector and band B's wires round the west end of u_window3. Cells
# there are held to the merge band's own density, so that the solver's
# overflow settles elsewhere. A fixed flop may not lie under such a
# blockage, so the band's part covers only the gaps between the columns of
# the merge slices.
set column_x0 [expr {$window_x - $halo}]
set window_bottom [[dict get $macro_by_name [lindex $windows end]] getBBox]
set channel_top [expr {[$window_bottom yMin] / double($dbu) - $halo}]
set column_density [expr {round($merge_density * 100)}]
create_blockage -max_density $column_density -region [list $column_x0 $merge_top $core_x1 $channel_top]
set slice_spans [lsort -real -index 0 [lmap box $merge_boxes { list [lindex $box 0] [lindex $box 2] }]]
proc merge_band_gaps {x0 x1 density {spans ""}} {
    global slice_spans core_y0 merge_top
    if {$spans eq ""} { set spans $slice_spans }
    set gap_x0 $x0
    foreach span $spans {
        lassign $span span_x0 span_x1
        if {$span_x1 <= $gap_x0} continue
        set span_x0 [expr {min($span_x0, $x1)}]
        if {$span_x0 > $gap_x0 + 1.0} {
            create_blockage -max_density $density -region [list $gap_x0 $core_y0 $span_x0 $merge_top]
        }
        set gap_x0 [expr {max($gap_x0, $span_x1)}]
        if {$gap_x0 >= $x1} break
    }
}
merge_band_gaps $strip_x0 $column_x0 $strip_density [concat $slice_spans [list [list $column_x0 $column_x0]]]
merge_band_gaps $column_x0 $core_x1 $column_density

# Fitter accumulators
# The lanes share the two fitter bands, and each slice sits mid-band. Its
# flops abut, and hard keep-outs cover the rest of each slice row, so the
# lanes' multipliers stay out of the slice rows.
# The row sums add the sums of every lane, 200 bits each, and no vertical
# wire crosses the back-to-back window pair between the bands. Band B
# therefore holds two lanes side by side, and band A any further ones.
set accumulators [flops_by {^u_fitter\.gen_lane\[([0-9]+)\]\.u_lane\.acc_q}]
set lanes [lsort -integer [dict keys $accumulators]]
set lanes_in_a [expr {max(0, [llength $lanes] - 2)}]
foreach lane $lanes {
    if {$lane < $lanes_in_a} {
        set band $band_a
        set place $lane
        set count $lanes_in_a
    } else {
        set band $band_b
        set place [expr {$lane - $lanes_in_a}]
        set count [expr {[llength $lanes] - $lanes_in_a}]
    }
    lassign $band band_x0 band_y0 band_x1 band_y1
    set share [expr {($band_x1 - $band_x0) / $count}]
    set insts [dict get $accumulators $lane]
    set per_row [expr {max(1, int(floor(($share - 10.0) / $slice_pitch)))}]
    set slice_rows [expr {int(ceil([llength $insts] / double($per_row)))}]
    set width [expr {$per_row * $slice_pitch}]
    set band_rows_from [expr {round(($band_y0 - $core_y0) / $row_height)}]
    set band_rows_to [expr {round(($band_y1 - $core_y0) / $row_height)}]
    set row0 [expr {($band_rows_from + $band_rows_to - $slice_rows) / 2}]
    set x0 [site_floor [expr {$band_x0 + $place * $share + ($share - $width) / 2}]]
    set box [fill_slice fitter_lane$lane $insts $x0 $row0 $width $slice_rows 0.0]
    for {set row $row0} {$row < $row0 + $slice_rows} {incr row} {
        set from [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : $x0}]
        set y [expr {$core_y0 + $row * $row_height}]
        if {[lindex $box 2] - $from > $site_width / 2} {
            create_blockage -region [list $from $y [lindex $box 2] [expr {$y + $row_height}]]
        }
    }
}

# Window capture registers
# Each A_DOUT bit drives one capture flop, which sits in the two rows just
# outside the macro's keep-out, centred on its pin and alternating rows.
foreach name $windows {
    set inst [dict get $macro_by_name $name]
    set box [$inst getBBox]
    set macro_x [expr {[$box xMin] / double($dbu)}]
    set macro_row [expr {round(([$box yMin] / double($dbu) - $core_y0) / $row_height)}]
    if {[$inst getOrient] eq "R0"} {
        set capture_rows [list [expr {$macro_row - 2}] [expr {$macro_row - 3}]]
    } else {
        set capture_rows [list [expr {$macro_row + $macro_rows + 1}] [expr {$macro_row + $macro_rows + 2}]]
    }
    set captured {}
    set uncaptured {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_DOUT\[([0-9]+)\]$} $pin -> bit]} continue
        set net [$iterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
        }
        set flop [lindex $loads 0]
        if {[llength $loads] != 1 || [[$flop getMTerm] getName] ne "D"} {
            lappend uncaptured $bit
            continue
        }
        set flop [$flop getInst]
        set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set pin_x [expr {$macro_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set cell_width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set row [lindex $capture_rows [expr {$bit % 2}]]
        set y [expr {$core_y0 + $row * $row_height}]
        $flop setOrient [[row_at [expr {round($y * $dbu)}]] getOrient]
        $flop setLocation [expr {round([site_floor [expr {$pin_x - $cell_width / 2}]] * $dbu)}] [expr {round($y * $dbu)}]
        $flop setPlacementStatus FIRM
        lappend captured $flop
    }
    if {[llength $uncaptured]} {
        puts "slices: [llength $uncaptured] A_DOUT bits of $name drive no single capture flop"
    }
    set row_low [tcl::mathfunc::min {*}$capture_rows]
    set capture_box [lmap value [list $macro_x [expr {$core_y0 + $row_low * $row_height}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$core_y0 + ($row_low + 2) * $row_height}]] { format %.2f $value }]
    foreach flop $captured {
        puts $slice_file "capture_$name\t$capture_box\t[$flop getName]"
    }

    # The captured bits of the back-to-back pair turn round its west end
    # to the other band, so the eight rows beyond their capture rows are
    # kept thin for 60 um from the macro's west end. Without that the
    # square's global route ended with a crowded Metal3 edge over those rows
    # beside u_window1 (run gc-01).
    if {$name in [lrange $windows 1 2]} {
        if {[$inst getOrient] eq "R0"} {
            set relief_rows [list [expr {$macro_row - 11}] [expr {$macro_row - 3}]]
        } else {
            set relief_rows [list [expr {$macro_row + $macro_rows + 3}] [expr {$macro_row + $macro_rows + 11}]]
        }
        create_blockage -max_density 40 -region [list $macro_x [expr {$core_y0 + [lindex $relief_rows 0] * $row_height}] \
            [expr {$macro_x + 60.0}] [expr {$core_y0 + [lindex $relief_rows 1] * $row_height}]]
    }
}

close $slice_file
