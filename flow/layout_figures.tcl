# Utilization, and each clock's sinks, insertion delay and skew, measured on
# the routed layout at one corner, with wires extracted from the DEF.
#
# Run in OpenROAD with LAYOUT_DEF (the routed DEF), LAYOUT_CORNER (slow or
# fast) and FIGURES (the output file). One corner per run, so that no view of
# the other corner mixes into the clock arrivals.
#
# It fails when a net has no wires, a register has no clock, a clock reaches no sink, an SRAM's
# clock pin has no arrival, or a line of the latency report can't be read.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set window_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(LAYOUT_CORNER)
set figures_file $::env(FIGURES)
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} { error "layout_figures: no corner $corner" }
lassign [dict get $views $corner] cell_view macro_view

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$window_macro.lef
read_lef $kit/sg13g2_sram/lef/$descriptor_macro.lef
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/${window_macro}_$macro_view.lib
read_liberty $kit/sg13g2_sram/lib/${descriptor_macro}_$macro_view.lib
read_def $::env(LAYOUT_DEF)
set_thread_count $::env(FLOW_THREADS)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Each cut layer gets the resistance per cut that the technology LEF gives
set lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $lef

# The timer takes the extracted wires through a SPEF file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file mkdir [file dirname $figures_file]
set spef [file rootname $figures_file].spef
write_spef $spef
read_spef $spef

file mkdir [file dirname $figures_file]
set figures [open $figures_file w]
proc figure {name value} {
    global figures
    puts $figures "$name $value"
    puts "$name $value"
}
proc fail {message} {
    global figures
    close $figures
    error "layout_figures: $message"
}

# The layout must be routed: a DEF without wires would give the estimates of
# bare pins
set block [ord::get_db_block]
set nets 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired < $nets} { fail "[expr {$nets - $wired}] of $nets nets have no wires: the layout is not routed" }

# Utilization
# Cells are every standard cell but fill; the core's free area is the core
# less the SRAMs.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
figure corner $corner
figure die_um [format "%.2fx%.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
figure die_area_um2 [format %.0f [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]]
figure core_area_um2 [format %.0f $core_area]
figure cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure utilization_core [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]
figure utilization_free [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]]

# Sinks of each clock
set registers [llength [all_registers -edge_triggered]]
set clocked 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [llength [all_registers -edge_triggered -clock $name]]
    if {$sinks == 0} { fail "clock $name reaches no register" }
    incr clocked $sinks
    figure ${name}_registers $sinks
}
if {$clocked != $registers} {
    fail "[expr {$registers - $clocked}] of $registers registers have no clock"
}

# Each SRAM's clock pin must see core_clk
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/A_CLK]
    if {[llength $pin] != 1 || [llength [get_property $pin clocks]] == 0} {
        fail "[$inst getName]/A_CLK has no clock"
    }
}

# Insertion delay at the register and SRAM clock pins, earliest and latest,
# and the skew between registers that a path joins
sta::with_output_to_variable report report_clock_latency -include_internal_latency -digits 4
set name ""
set edge ""
set found {}
foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [regexp {^\s*-+$} $line] || [regexp {^\s*min\s+max$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> name]} {
        set edge ""
        continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
    if {$name eq "" || $edge eq ""} { fail "report_clock_latency: a line before the first clock and edge: $line" }
    set key ${name}_$edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+source latency$} $line -> low high]} {
        dict set found ${key}_source_min_ns $low
        dict set found ${key}_source_max_ns $high
    } elseif {[regexp {^(\s*)([-0-9.]+)\s+network latency (\S+)$} $line -> indent value pin]} {
        set bound [expr {[string length $indent] > 4 ? "max" : "min"}]
        dict set found ${key}_latency_${bound}_ns $value
        dict set found ${key}_latency_${bound}_pin $pin
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
        dict set found ${key}_total_min_ns $low
        dict set found ${key}_total_max_ns $high
    } elseif {[regexp {^\s*([-0-9.]+)\s+skew$} $line -> value]} {
        dict set found ${key}_spread_ns $value
    } else {
        fail "report_clock_latency: unread line: $line"
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach item {latency_min_ns latency_max_ns spread_ns latency_min_pin latency_max_pin} {
        if {![dict exists $found ${name}_rise_$item]} { fail "report_clock_latency gave no $item for $name:\n$report" }
    }
    figure ${name}_insertion_min_ns [dict get $found ${name}_rise_latency_min_ns]
    figure ${name}_insertion_max_ns [dict get $found ${name}_rise_latency_max_ns]
    figure ${name}_insertion_spread_ns [dict get $found ${name}_rise_spread_ns]
    figure ${name}_earliest_sink [dict get $found ${name}_rise_latency_min_pin]
    figure ${name}_latest_sink [dict get $found ${name}_rise_latency_max_pin]
}

# Skew between registers that a path joins, with uncertainty
sta::with_output_to_variable report report_clock_skew -digits 4
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp "Clock $name\n(\[^\n\]*\n)*?\\s*(\[-0-9.\]+) setup skew" $report -> - skew]} {
        fail "report_clock_skew gave no setup skew for $name:\n$report"
    }
    figure ${name}_skew_setup_ns $skew
}
close $figures
