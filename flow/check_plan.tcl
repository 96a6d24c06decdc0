# The placed design against its floorplan and scan targets
source flow/kit.tcl

# The placed database, or a DEF over the kit's LEFs
# A DEF holds no dont_touch flag and no routing layer setting, so the rules
# on those are reported as not checked or checked on the wires instead.
set design $flow_dir/4_detail_place.odb
if {[info exists ::env(CHECK_DB)]} { set design $::env(CHECK_DB) }
set from_def [info exists ::env(CHECK_DEF)]
if {$from_def} {
    set design $::env(CHECK_DEF)
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set unchecked {}

proc um {value} { expr {$value / double($::dbu)} }
proc fail {text} { lappend ::failures $text }
proc unchecked {text} { lappend ::unchecked $text }

# Outline and utilization, against the layout's own settings
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - $::env(LAYOUT_ASPECT)) > $::env(LAYOUT_ASPECT_TOLERANCE)} {
    fail "outline: core is [format %.4f $aspect] times as wide as high, not $::env(LAYOUT_ASPECT) within $::env(LAYOUT_ASPECT_TOLERANCE)"
}
# Filler cells of a routed layout are left out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
lassign $::env(PLAN_UTILIZATION) utilization_min utilization_max
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fail "utilization: [format %.1f $utilization]% of the core, outside $utilization_min to $utilization_max%"
}

# Macros: one window column in facing pairs, the descriptor pair beside it
set windows {}
set descriptors {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_window* [$inst getName]]} { lappend windows $inst }
    if {[string match u_descriptor* [$inst getName]]} { lappend descriptors $inst }
}
proc by_top {a b} { expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]} }
set windows [lsort -command by_top $windows]
set descriptors [lsort -command by_top $descriptors]
if {[llength $windows] != 4 || [llength $descriptors] != 2} {
    fail "macros: [llength $windows] window and [llength $descriptors] descriptor macros, not 4 and 2"
}
foreach inst [concat $windows $descriptors] orient {R0 MX R0 MX R0 MX} {
    if {[$inst getOrient] ne $orient} {
        fail "macros: [$inst getName] is [$inst getOrient], where the column wants $orient"
    }
}
set column_x [[[lindex $windows 0] getBBox] xMin]
foreach inst $windows {
    if {[[$inst getBBox] xMin] != $column_x} {
        fail "macros: [$inst getName] is out of the window column"
    }
}
# The east channel beside the window pair is 130 um wide (floorplan)
if {[um [expr {[$core xMax] - [[[lindex $windows 0] getBBox] xMax]}]] > 135.0} {
    fail "macros: the window column is more than 135 um from the east edge"
}
if {[[[lindex $descriptors 0] getBBox] xMax] >= $column_x} {
    fail "macros: the descriptor pair is not west of the window column"
}

# Keep-outs: macro halos and slice blockages hold no movable cell
# The accumulator slices have soft keep-outs, since their own fixed flops
# lie inside. A density-limited channel is no keep-out.
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    lappend keep_outs [$blockage getBBox]
}
foreach inst $windows {
    set box [$inst getBBox]
    set halo 0
    foreach keep_out $keep_outs {
        if {[$keep_out xMin] < [$box xMin] && [$keep_out yMin] < [$box yMin] &&
            [$keep_out xMax] > [$box xMax] && [$keep_out yMax] > [$box yMax]} {
            set halo 1
        }
    }
    if {!$halo} { fail "keep-outs: [$inst getName] has no halo" }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
            [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
            fail "keep-outs: [$inst getName] lies in the keep-out at [um [$keep_out xMin]] [um [$keep_out yMin]]"
            break
        }
    }
}

# Pins: edge, layer and bit order
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set die [$block getDieArea]
proc check_edge {edge layer pins {pitch ""}} {
    global block die
    set previous ""
    foreach pin $pins {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { fail "pins: $pin is missing"; continue }
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set on_edge [dict get {west {[$box xMin] == [$die xMin]} east {[$box xMax] == [$die xMax]} north {[$box yMax] == [$die yMax]}} $edge]
        if {![expr $on_edge]} { fail "pins: $pin is not on the $edge edge" }
        if {[[$box getTechLayer] getName] ne $layer} { fail "pins: $pin is on [[$box getTechLayer] getName], not $layer" }
        set along [expr {$edge eq "north" ? [$box xCenter] : [$box yCenter]}]
        if {$previous ne ""} {
            if {$along <= $previous} { fail "pins: $pin breaks the order along the $edge edge" }
            if {$pitch ne "" && abs([um [expr {$along - $previous}]] - $pitch) > 0.001} {
                fail "pins: $pin is [um [expr {$along - $previous}]] um from the last pin, not $pitch"
            }
        }
        set previous $along
    }
}
check_edge west Metal3 [concat [bus smp_data 112] [bus smp_pos 32] smp_valid rst_n clk]
check_edge east Metal3 [concat [bus mrg_data 80] [bus mrg_pos 32] mrg_valid [bus evt_data 96] evt_valid evt_ready] 1.68
check_edge north Metal2 [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]

# Pins over macros
# A signal pin's wire can't escape over an SRAM, and its port buffer needs
# rows beside it, so no macro or macro keep-out may lie within 40 um of the
# edge in front of a signal pin. The north edge's west 310 um, where the
# APB and scan pins sit, stays clear of them as well.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_box [list [expr {[$box xMin] - round(3.78 * $dbu)}] [expr {[$box yMin] - round(3.78 * $dbu)}] \
        [expr {[$box xMax] + round(3.78 * $dbu)}] [expr {[$box yMax] + round(3.78 * $dbu)}]]
    lappend macro_boxes [list [$inst getName] $halo_box]
}
set reach [expr {round(40.0 * $dbu)}]
proc over_macro {x0 y0 x1 y1} {
    foreach macro $::macro_boxes {
        lassign $macro name box
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return $name }
    }
    return ""
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$y1 == [$die yMax]} { set y0 [expr {$y1 - $reach}] }
            if {$y0 == [$die yMin]} { set y1 [expr {$y0 + $reach}] }
            if {$x0 == [$die xMin]} { set x1 [expr {$x0 + $reach}] }
            if {$x1 == [$die xMax]} { set x0 [expr {$x1 - $reach}] }
            set macro [over_macro $x0 $y0 $x1 $y1]
            if {$macro ne ""} { fail "pins: [$bterm getName] lies over $macro or its keep-out" }
        }
    }
}
set macro [over_macro [$die xMin] [expr {[$die yMax] - $reach}] [expr {[$die xMin] + round(310.0 * $dbu)}] [$die yMax]]
if {$macro ne ""} { fail "pins: $macro or its keep-out stands in the north edge's west 310 um" }

# Layers: signals up to Metal5, the grid on Metal1 to TopMetal1, nothing on TopMetal2
# A DEF has no routing layer setting, so there the signal wires themselves
# must stay on Metal5 and below.
set top_layer [$block getMaxRoutingLayer]
if {$from_def} {
    set wire_top 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } else {
                continue
            }
            if {[$layer getRoutingLevel] > $wire_top} {
                set wire_top [$layer getRoutingLevel]
                set wire_top_net [$net getName]
            }
        }
    }
    if {$wire_top == 0} {
        unchecked "layers: the DEF holds neither a routing layer setting nor signal wires"
    } elseif {$wire_top > [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]} {
        fail "layers: $wire_top_net has wires on [[[ord::get_db_tech] findRoutingLayer $wire_top] getName], above Metal5"
    }
} elseif {$top_layer == 0} {
    fail "layers: the design holds no routing layer setting"
} elseif {[[[ord::get_db_tech] findRoutingLayer $top_layer] getName] ne "Metal5"} {
    fail "layers: signals may route up to [[[ord::get_db_tech] findRoutingLayer $top_layer] getName], not Metal5"
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            # The via stacks carry short patches for a layer's least area
            if {[$sbox getWireShapeType] eq "DRCFILL" && max([$sbox getDX], [$sbox getDY]) <= 2 * [$block getDbUnitsPerMicron]} continue
            dict set layers [[$sbox getTechLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {Metal1 Metal5 TopMetal1}} { fail "layers: $net has straps on $layer" }
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "layers: $net has a pin on [[$box getTechLayer] getName]" }
        }
    }
}

# Scan chains: scan_in to scan_out through SCD and Q, seven on clk and one on apb_clk
# Repair may have put buffers, inverter pairs or hold delay cells between a Q
# and the next SCD, so the trace goes through them and keeps count of the
# inversions.
proc buffered {net {inverted 0} {depth 0}} {
    set nets [list [list $net $inverted]]
    if {$depth > 20} { return $nets }
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} $cell -> kind]} continue
        set output [[[$iterm getInst] getFirstOutput] getNet]
        lappend nets {*}[buffered $output [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
    }
    return $nets
}
proc scan_next {net} {
    foreach each [buffered $net] {
        lassign $each branch inverted
        if {$inverted} continue
        foreach iterm [$branch getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
    }
    return ""
}
proc scan_reaches {net out} {
    expr {[list $out 0] in [buffered $net] ? $out : ""}
}
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {[scan_reaches $net $out] eq ""} {
        set next [scan_next $net]
        if {$next eq "" || [llength $flops] > 5000} {
            fail "chains: chain $chain breaks after [llength $flops] flops"
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    dict set chains $chain $flops
    foreach flop $flops { dict set chained [$flop getName] $chain }
    if {[llength $flops] && [regexp {\.(meta|first)(\\?\[[0-9]+\\?\])?\$} [[lindex $flops end] getName]]} {
        fail "chains: chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
}
set core_counts [lmap chain {0 1 2 3 4 5 6} { llength [dict get $chains $chain] }]
set mean [expr {[tcl::mathop::+ {*}$core_counts] / 7.0}]
foreach chain {0 1 2 3 4 5 6} count $core_counts {
    if {abs($count - $mean) > 0.05 * $mean} { fail "chains: chain $chain holds $count flops, against a mean of [format %.0f $mean]" }
}
foreach flop [dict get $chains 7] {
    if {![string match u_apb* [$flop getName]]} { fail "chains: chain 7 holds [$flop getName], outside the APB domain" }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fail "chains: [$inst getName] is in no chain"
    }
}

# Spare cells
# The tile table of the spares stage gives each tile's cell area, the part of
# it in the fitter, linker and merge units at global placement, and its open
# area. The rule is applied to those figures here again: a cluster where the
# units hold more than half the cell area, the cells cover a tenth of the
# tile and a fifth of it is open.
set cluster_cells {nand2 {sg13g2_nand2_2 2} nor2 {sg13g2_nor2_2 2} inv {sg13g2_inv_2 2} buf {sg13g2_buf_4 1} mux2 {sg13g2_mux2_2 1}}
set tile_table $flow_dir/reports/spare_tiles.tsv
if {[info exists ::env(CHECK_SPARE_TILES)]} { set tile_table $::env(CHECK_SPARE_TILES) }
set expected {}
set tile_boxes {}
if {[catch {open $tile_table} file]} {
    fail "spares: no tile table ($tile_table)"
} else {
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    foreach line $lines {
        if {![regexp {^(\d+)\t(\d+)\t([\d.]+)\t([\d.]+)\t([\d.]+)\t([\d.]+)\t([\d.]+)\t([\d.]+)\t([\d.]+)\t\S+$} $line -> column row x0 y0 x1 y1 cells units open]} {
            fail "spares: unread line in the tile table: $line"
            continue
        }
        dict set tile_boxes "$column $row" [list $x0 $y0 $x1 $y1]
        set tile_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        if {$units > 0.5 * $cells && $cells >= 0.1 * $tile_area && $open >= 0.2 * $tile_area} {
            lappend expected spare_x${column}_y${row}
        }
    }
}
set columns [expr {max(1, round([um [$core dx]] / 200.0))}]
set rows [expr {max(1, round([um [$core dy]] / 200.0))}]
if {[dict size $tile_boxes] != $columns * $rows} {
    fail "spares: the tile table holds [dict size $tile_boxes] tiles, where the core makes $columns x $rows"
} else {
    lassign [dict get $tile_boxes {0 0}] x0 y0
    lassign [dict get $tile_boxes "[expr {$columns - 1}] [expr {$rows - 1}]"] - - x1 y1
    if {abs($x0 - [um [$core xMin]]) > 0.01 || abs($y0 - [um [$core yMin]]) > 0.01 ||
        abs($x1 - [um [$core xMax]]) > 0.01 || abs($y1 - [um [$core yMax]]) > 0.01} {
        fail "spares: the tile table spans $x0 $y0 $x1 $y1, not the core"
    }
}

# ECO table of a metal-only revision: the spare cells used and the pins moved
# Nets are named as in the netlist, where the database escapes bus brackets.
proc plain {name} { string map {\\[ [ \\] ]} $name }
set eco {}
set eco_table ""
if {[info exists ::env(CHECK_ECO_TABLE)]} {
    set eco_table $::env(CHECK_ECO_TABLE)
    if {[catch {open $eco_table} file]} {
        fail "eco: no ECO table ($eco_table)"
    } else {
        set header {}
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
            set fields [split $line \t]
            if {![llength $header]} {
                set header $fields
                foreach column {instance cluster pins} {
                    if {$column ni $header} { fail "eco: the ECO table has no $column column" }
                }
                continue
            }
            if {[llength $fields] != [llength $header]} {
                fail "eco: unread line in the ECO table: $line"
                continue
            }
            set row {}
            foreach column $header field $fields { dict set row $column $field }
            set instance [dict get $row instance]
            set pins {}
            foreach item [regexp -all -inline {\S+} [dict get $row pins]] {
                if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $item -> pin net] || [dict exists $pins $pin]} {
                    fail "eco: unread pin entry $item of $instance in the ECO table"
                    continue
                }
                dict set pins $pin $net
            }
            if {[dict exists $eco $instance]} { fail "eco: the ECO table lists $instance twice" }
            dict set eco $instance [dict create cluster [dict get $row cluster] pins $pins]
        }
        close $file
        if {![dict size $eco]} { fail "eco: the ECO table lists no change" }
    }
}

# Tie nets of the base layout and the pins they tied
# The base layout is the DEF that the ECO started from (revision A0's for
# A1), read as text because the session holds one design. A tie net that is
# gone from the design was removed by the ECO, and every pin that it tied
# must be a listed pin.
set base_ties {}
if {$eco_table ne ""} {
    set base_def $flow_dir/8_final.def
    if {[info exists ::env(CHECK_ECO_BASE)]} { set base_def $::env(CHECK_ECO_BASE) }
    if {[catch {open $base_def} file]} {
        fail "eco: no base layout ($base_def)"
    } else {
        set in_nets 0
        set open_entry 0
        while {[gets $file line] >= 0} {
            if {!$in_nets} {
                set in_nets [regexp {^NETS\s} $line]
                continue
            }
            if {[string match "END NETS*" $line]} break
            if {[regexp {^\s*- (\S+)(.*)$} $line -> base_net text]} {
                set open_entry 1
            } elseif {$open_entry} {
                append text " " $line
            }
            if {!$open_entry || ![regexp {^([^+;]*)[+;]} $text -> connections]} continue
            set open_entry 0
            if {![string match *_tielo_* $connections]} continue
            set tie ""
            set loads {}
            foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
                if {[regexp {^spare_x\d+_y\d+_tielo_\d+$} $instance] && $pin eq "L_LO"} {
                    set tie $instance
                } else {
                    lappend loads $instance $pin
                }
            }
            if {$tie ne ""} { dict set base_ties $tie [list $base_net $loads] }
        }
        close $file
        if {![dict size $base_ties]} { fail "eco: the base layout $base_def holds no spare tie net" }
    }
}
set removed {}
dict for {tie entry} $base_ties {
    lassign $entry base_net loads
    if {[$block findNet $base_net] ne "NULL"} continue
    lappend removed $base_net
    set inst [$block findInst $tie]
    if {$inst eq "NULL"} {
        fail "spares: $tie is missing"
        continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL"} { fail "spares: $tie drives [plain [$net getName]], where its tie net $base_net is gone" }
    foreach {instance pin} $loads {
        if {![dict exists $eco [plain $instance] pins $pin]} {
            fail "spares: $instance/$pin lost its tie net $base_net, but the ECO table does not list it"
        }
    }
}

set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(spare_x(\d+)_y(\d+))_([a-z0-9]+)_(\d+)$} $name -> cluster column row kind index]} {
        fail "spares: $name is not named spare_x<column>_y<row>_<cell>_<index>"
        continue
    }
    dict lappend clusters $cluster $inst
    if {[get_property [get_lib_cells */$master] is_sequential]} {
        fail "spares: $name is a sequential cell ($master)"
    }
    if {$kind eq "tielo"} {
        set wanted sg13g2_tielo
    } elseif {[dict exists $cluster_cells $kind]} {
        set wanted [lindex [dict get $cluster_cells $kind] 0]
    } else {
        set wanted ""
    }
    if {$master ne $wanted} {
        fail "spares: $name is a $master, which its name does not give"
    }
    if {!$from_def && ![$inst isDoNotTouch]} { fail "spares: $name is not dont_touch" }
    if {[dict exists $tile_boxes "$column $row"]} {
        lassign [dict get $tile_boxes "$column $row"] x0 y0 x1 y1
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
            fail "spares: $name lies at [format {%.2f %.2f} $x $y], outside its tile"
        }
    } else {
        fail "spares: $name names a tile that the table does not hold"
    }

    # Gate inputs tied low by a tie cell of their own cluster, outputs open
    # The pins that the ECO table lists are checked with its other rows.
    if {$kind eq "tielo"} continue
    set listed [expr {[dict exists $eco $name] ? [dict get $eco $name pins] : {}}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $listed $pin]} continue
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "spares: $name/$pin is floating"
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ${cluster}_tielo_* [[$driver getInst] getName]]} {
                fail "spares: $name/$pin is on [$net getName], not tied by a tie cell of $cluster"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            fail "spares: $name/$pin drives [$net getName]"
        }
    }
}

# Tie nets serve their own cluster only, within the kit's fanout of eight
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {![string match *_tielo_* [$inst getName]]} continue
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL"} {
            if {$eco_table ne "" && ![dict exists $base_ties [$inst getName]]} {
                fail "spares: [$inst getName] is open, and drove no tie net in the base layout"
            } elseif {$eco_table ne "" && [lindex [dict get $base_ties [$inst getName]] 0] ni $removed} {
                fail "spares: [$inst getName] is open, where its tie net [lindex [dict get $base_ties [$inst getName]] 0] remains"
            }
            continue
        }
        if {!$from_def && ![$net isDoNotTouch]} { fail "spares: tie net [$net getName] is not dont_touch" }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
                fail "spares: tie net [$net getName] of $cluster also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$loads > 8 || [llength [$net getBTerms]]} {
            fail "spares: tie net [$net getName] drives $loads pins and [llength [$net getBTerms]] ports"
        }
        if {$eco_table ne "" && !$loads} {
            fail "spares: tie net [$net getName] ties no pin, so the ECO must remove it"
        }
    }
}
if {$from_def} {
    unchecked "spares: dont_touch of the spare cells and tie nets, which a DEF does not hold"
}

# ECO rows: each listed pin on the listed net, and each such net with one driver
set driven {}
dict for {instance row} $eco {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL"} {
        fail "eco: $instance is missing"
        continue
    }
    set cluster [dict get $row cluster]
    if {$cluster eq "-" && [string match spare* $instance]} {
        fail "eco: $instance is a spare cell, where the table gives no cluster"
    } elseif {$cluster ne "-" && ![string match ${cluster}_* $instance]} {
        fail "eco: $instance is not a cell of $cluster"
    }
    dict for {pin wanted} [dict get $row pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "eco: $instance has no pin $pin"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "eco: $instance/$pin is open, where the table lists $wanted"
            continue
        }
        if {[plain [$net getName]] ne $wanted} {
            fail "eco: $instance/$pin is on [plain [$net getName]], where the table lists $wanted"
            continue
        }
        if {[dict exists $driven $wanted]} continue
        set drivers [llength [lmap each [$net getITerms] { expr {[$each isOutputSignal] ? $each : [continue]} }]]
        incr drivers [llength [lmap each [$net getBTerms] { expr {[$each getIoType] eq "INPUT" ? $each : [continue]} }]]
        dict set driven $wanted $drivers
        if {$drivers != 1} { fail "eco: $wanted of $instance/$pin has $drivers drivers" }
    }
}
set used_clusters [lsort -unique [lmap {instance row} $eco { expr {[dict get $row cluster] eq "-" ? [continue] : [dict get $row cluster]} }]]
set used_spares [llength [lmap {instance row} $eco { expr {[dict get $row cluster] eq "-" ? [continue] : $instance} }]]

# One cluster for each tile that the rule picks, each with every cell
foreach cluster [lsort [dict keys $clusters]] {
    if {$cluster ni $expected} { fail "spares: $cluster stands in a tile that the rule does not pick" }
}
foreach cluster $expected {
    if {![dict exists $clusters $cluster]} {
        fail "spares: $cluster is missing"
        continue
    }
    dict for {kind wanted} $cluster_cells {
        lassign $wanted master count
        set found [llength [lsearch -all -glob [lmap inst [dict get $clusters $cluster] { $inst getName }] ${cluster}_${kind}_*]]
        if {$found != $count} { fail "spares: $cluster holds $found $kind cells, not $count" }
    }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap insts [dict values $clusters] { llength $insts }]]

# verdict
set report_file $flow_dir/reports/check_plan.rpt
if {[info exists ::env(CHECK_REPORT)]} { set report_file $::env(CHECK_REPORT) }
set report [open $report_file w]
puts $report "design $design"
puts $report "utilization [format %.1f $utilization] %"
puts $report "chains [join $core_counts { }] [llength [dict get $chains 7]]"
puts $report "spares [dict size $clusters] clusters of [llength $expected] expected, $spare_count cells"
if {$eco_table ne ""} {
    puts $report "eco $eco_table: [dict size $eco] cells, $used_spares spares in [llength $used_clusters] clusters, tie nets removed: [expr {[llength $removed] ? [join [lsort $removed] {, }] : {none}}]"
}
if {$from_def && $wire_top} {
    puts $report "layers: signal wires up to [[[ord::get_db_tech] findRoutingLayer $wire_top] getName], read from the wires since a DEF holds no routing layer setting"
}
foreach line $unchecked { puts $report "not checked: $line" }
foreach failure $failures { puts $report $failure }
close $report
foreach line $unchecked { puts "plan check: not checked: $line" }
if {[llength $failures]} {
    puts "plan check: [llength $failures] failures"
    foreach failure [lrange $failures 0 19] { puts "  $failure" }
    exit 1
}
puts "plan check: pass (utilization [format %.1f $utilization] %, chains [join $core_counts { }] [llength [dict get $chains 7]], spares [dict size $clusters] clusters, $spare_count cells)"
