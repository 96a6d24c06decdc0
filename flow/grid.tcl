# Power grid: Metal1 rails, Metal5 east-west over the SRAMs, TopMetal1 north-south as the block's supply pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
# The SRAM array supply has no pin of its own at the block's edge, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails join TopMetal1 by via stacks. Metal5 straps would lie parallel
# to the rails and block those stacks, so Metal5 carries supply only over
# the SRAMs and is otherwise left to signals.
# Every stack takes a Metal3 and a Metal5 track at each rail it crosses, so
# the horizontal routing capacity dips under every strap. The straps
# therefore come in VDD and VSS pairs 80 um apart, phased so that the west
# end of the window column, where the wires of the fitter bands and the
# merge band turn, and the thinned strip beside it lie in the gap between
# two pairs. One pair stands over the column's west end, where no rail is,
# and the one before it just west of the strip. A pair in the strip took
# three of the 24 Metal4 tracks of a gcell there, beside u_window3 (run
# gc-01). The stacks are two
# cuts wide, because the full 4 um of the strap took a fifth of the
# vertical tracks on Metal2 and Metal4.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
set strap_pitch 80.0
set strap_offset [expr {fmod($window_x + 26.0 - $core_x0, $strap_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids
# VDD! covers only the third of each macro next to its pins and VDDARRAY!
# the rest, both upright on Metal4. The straps are phased from the VDD! pins
# as placed, so R0 and MX both get power straps over each of the two pins.
set macro_pitch 12.0
set macro_strap 2.0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    foreach pin {VDD! VDDARRAY!} {
        set low $height
        set high 0.0
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                set y0 [expr {[$shape yMin] / double($dbu)}]
                set y1 [expr {[$shape yMax] / double($dbu)}]
                if {$y1 - $y0 >= $height} continue
                set low [expr {min($low, $y0)}]
                set high [expr {max($high, $y1)}]
            }
        }
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        } elseif {$orient ne "R0"} {
            error "grid: $name is $orient, not R0 or MX"
        }
        dict set supply_band $pin [list [expr {$bottom + $low}] [expr {$bottom + $high}]]
    }
    lassign [dict get $supply_band VDD!] low high
    set offset [expr {fmod($low - $bottom + 4.0, $macro_pitch)}]

    # each supply band must hold a power strap
    dict for {pin band} $supply_band {
        lassign $band low high
        set first [expr {$bottom + $offset + ceil(($low - $bottom - $offset) / $macro_pitch) * $macro_pitch}]
        if {$first + $macro_strap > $high} {
            error "grid: no power strap falls on $pin of $name ($low to $high um)"
        }
    }

    define_pdn_grid -macro -name grid_$name -instances [string map {. \\.} $name] -voltage_domains CORE -starts_with POWER
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap -spacing 4.0 -pitch $macro_pitch -offset $offset
    add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
    add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen
