# Reset and scan enable trees, clock trees, and timing repair at both corners
source flow/corners.tcl
source flow/stage_report.tcl

read_db $flow_dir/4_detail_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates at their sinks
# Placement leaves a gate between its enable logic and its registers, up to
# 200 um from them. Each gate goes to the centre of its registers, so that
# its tree is short, and the enable path takes the distance instead. A gate
# whose registers lie in separate clusters gets a copy at each cluster: its
# registers are cut in two across the longer side of their box, at the
# widest gap that leaves at least 128 on each side, for as long as a group
# spans more than 600 um. Copies take the gate's CLK, GATE and SCE nets and
# its name with _copy and a number. This runs before the scan_en tree is
# rebuilt, so that the tree reaches every copy.
set cluster_span [expr {600 * $dbu}]
set cluster_least 128

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cluster_sinks {points} {
    global cluster_span cluster_least
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {max($width, $height) <= $cluster_span || $count < 2 * $cluster_least} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set cut $cluster_least
    set widest -1
    for {set index $cluster_least} {$index <= $count - $cluster_least} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    concat [cluster_sinks [lrange $sorted 0 $cut-1]] [cluster_sinks [lrange $sorted $cut end]]
}

proc move_to_centre {inst points} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Gates behind other gates go first, so that the outer gate clusters its
# inner gates where they will stand
proc gate_nesting {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} { return 0 }
    expr {1 + [gate_nesting [$driver getInst]]}
}

set gate_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend gate_insts [list [gate_nesting $inst] [$inst getName] $inst]
}
set gate_original [dict create]
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $gate_insts]] {
    set inst [lindex $entry 2]
    set name [$inst getName]
    set points [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        concat [center [$iterm getInst]] [list $iterm]
    }]
    if {![llength $points]} continue
    set groups [cluster_sinks $points]
    move_to_centre $inst [lindex $groups 0]
    set copy 0
    foreach group [lrange $groups 1 end] {
        set copy_name ${name}_copy[incr copy]
        set copy_inst [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach pin {CLK GATE SCE} {
            [$copy_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_clock [odb::dbNet_create $block ${copy_name}_clock]
        [$copy_inst findITerm GCLK] connect $copy_clock
        foreach point $group {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $copy_clock
        }
        move_to_centre $copy_inst $group
        dict set gate_original $copy_name $name
    }
    if {$copy} {
        puts "cts: $name in [llength $groups] clusters of [join [lmap group $groups { llength $group }] {, }] sinks"
    }
}
puts "cts: [dict size $gate_original] clock gate copies"

# Buffer trees for the resets and scan_en
# Repair buffers these nets as chains, about 28 stages deep on the core
# reset. We take out every buffer and inverter behind the net's own driver,
# cluster the loads by place into groups of at most eight (the kit's fanout
# limit), put a buffer in the middle of each group, and repeat with those
# buffers up to the driver. Loads that sat behind an odd number of inverters
# get a tree of their own behind one inverter.
proc tree_loads {net inverted} {
    set loads {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lappend repeaters $inst
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            lassign [tree_loads [[$inst findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]] inner_loads inner_repeaters
            lappend loads {*}$inner_loads
            lappend repeaters {*}$inner_repeaters
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    list $loads $repeaters
}

proc split_groups {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    # halves in multiples of the group size, so the groups come out full
    set half [expr {max(1, ([llength $sorted] / 2 + $size - 1) / $size) * $size}]
    if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

proc place_cell {master_name name x y} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc build_tree {net iterms prefix} {
    global block tree_cells
    set points [lmap iterm $iterms { concat [center [$iterm getInst]] [list $iterm] }]
    set level 0
    while {[llength $points] > 8} {
        set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set next {}
        foreach group [split_groups $points 8] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set name ${prefix}_${level}_[incr tree_cells]
            set buffer [place_cell $master $name $x $y]
            set branch [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $branch
            foreach point $group {
                [lindex $point 2] disconnect
                [lindex $point 2] connect $branch
            }
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set points $next
        incr level
    }
    foreach point $points {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
    }
    return $level
}

proc rebuild_tree {net prefix} {
    global tree_cells
    lassign [tree_loads $net 0] loads repeaters
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            set inner [$iterm getNet]
            if {[$iterm isOutputSignal] && $inner ne "NULL"} { odb::dbNet_destroy $inner }
        }
        odb::dbInst_destroy $inst
    }
    set upright [lmap load $loads { if {[lindex $load 1]} continue; lindex $load 0 }]
    set inverted [lmap load $loads { if {![lindex $load 1]} continue; lindex $load 0 }]
    set tree_cells 0
    set levels [build_tree $net $upright $prefix]
    if {[llength $inverted]} {
        lassign [center [[lindex $inverted 0] getInst]] x y
        set inverter [place_cell sg13g2_inv_4 ${prefix}_inverter $x $y]
        [$inverter findITerm A] connect $net
        set inverted_net [odb::dbNet_create $::block ${prefix}_inverted]
        [$inverter findITerm Y] connect $inverted_net
        build_tree $inverted_net $inverted ${prefix}_inverted
    }
    puts "tree $prefix: [llength $upright] loads and [llength $inverted] inverted, [llength $repeaters] repeaters removed, $tree_cells buffers placed, $levels levels"
}

# The reset trees start behind the synchronizers' bypass muxes, which
# repair may have put behind buffers of their own
proc bypass_mux {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} { return $inst }
        if {[string match sg13g2_buf_* $master]} {
            set mux [bypass_mux [[$inst findITerm X] getNet]]
            if {$mux ne ""} { return $mux }
        }
    }
    return ""
}
foreach {sync prefix} {u_core_reset core_reset u_apb_reset apb_reset} {
    set second [$block findInst "$sync.second\$_DFF_PN0_"]
    set mux [bypass_mux [[$second findITerm Q] getNet]]
    if {$mux eq ""} { error "cts: no bypass mux behind $sync" }
    rebuild_tree [[$mux findITerm X] getNet] $prefix
}
# scan_en has no port buffer: both modes hold it by case analysis.
set scan_enable [[$block findBTerm scan_en] getNet]
rebuild_tree $scan_enable scan_enable
global_connect
detailed_placement

# Clock trees
# Leaf clusters of at most eight sinks keep the kit's fanout limit, and a
# bound on skew keeps the builder from spending skew on data paths, which
# the port budgets and the window macros' hold would pay for. Without a
# bound on the slew at the registers, the builder drove a few far sinks
# behind gates from the weakest inverter, at 519 ps where sign-off allows
# 150 ps at the typical corner. The bound is at the slow corner.
# The builder moves clock gates, some by over 250 um, which undoes their
# move to the registers. They are held in place while it runs.
proc hold_gates {status} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { $inst setPlacementStatus $status }
    }
}
estimate_parasitics -placement
hold_gates FIRM
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.25 -max_sink_slew 0.2 -apply_ndr root_only
hold_gates PLACED

# Trees behind the clock gates
# The builder can leave a gate's clock net without a buffer when the gate
# has few sinks, or leave a few of a gate's sinks on the gate itself, and
# sign-off wants a built tree behind every gate. Such sinks get one buffer
# at their centre, and the stage stops if a gate still drives a sink
# directly.
proc gate_sinks {net} {
    set direct {}
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            incr buffers
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            lassign [gate_sinks [[$inst findITerm $output] getNet]] inner_direct inner_buffers inner_sinks
            incr buffers $inner_buffers
            lappend sinks {*}$inner_sinks
        } else {
            lappend direct $iterm
            lappend sinks $iterm
        }
    }
    list $direct $buffers $sinks
}

set gates [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    $inst getName
}]]
set gate_report [open $flow_dir/reports/5_cts_gates.txt w]
puts $gate_report "gate\tsinks\tbuffers\tdistance_um\tadded\toriginal"
set unbuffered {}
foreach name $gates {
    set inst [$block findInst $name]
    set net [[$inst findITerm GCLK] getNet]
    lassign [gate_sinks $net] direct buffers sinks
    set added 0
    if {[llength $direct]} {
        set xs [lmap iterm $direct { lindex [center [$iterm getInst]] 0 }]
        set ys [lmap iterm $direct { lindex [center [$iterm getInst]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set pins [lmap iterm $direct { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name gate_tree -net_name gate_tree
        set added 1
        set net [[$inst findITerm GCLK] getNet]
        lassign [gate_sinks $net] direct buffers sinks
        if {[llength $direct]} { lappend unbuffered $name }
    }
    set xs [lmap iterm $sinks { lindex [center [$iterm getInst]] 0 }]
    set ys [lmap iterm $sinks { lindex [center [$iterm getInst]] 1 }]
    lassign [center $inst] gate_x gate_y
    set distance [expr {[llength $sinks] ? hypot([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $gate_x,
                                                 [tcl::mathop::+ {*}$ys] / double([llength $ys]) - $gate_y) / $dbu : 0.0}]
    set original [expr {[dict exists $gate_original $name] ? [dict get $gate_original $name] : "-"}]
    puts $gate_report [join [list $name [llength $sinks] $buffers [format %.1f $distance] $added $original] \t]
}
close $gate_report
puts "cts: [llength $gates] clock gates, [llength $unbuffered] without a tree"
if {[llength $unbuffered]} {
    error "cts: clock gates that drive sinks directly: [join $unbuffered {, }]"
}

# Port budgets count from the mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 5_cts_tree

# Repair at both corners
# Hold into the SRAMs takes about 0.97 ns at the slow corner and 0.42 ns at
# the fast one. The margin of 0.1 ns covers the change from estimated to
# extracted wires.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 5_cts

write_db $flow_dir/5_cts.odb
