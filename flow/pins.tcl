# Pins by edge, each list in bit order

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Converter side, west edge on Metal3, south to north. Collector 0 is the
# lowest, as in the merge band, and the position pins sit above them.
set west_pins [concat [bus smp_data 112] [bus smp_pos 32] smp_valid]
set west_pitch 1.26
set y [expr {$core_y0 + 2.1}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_x0 + 0.4}] $y] -pin_size {0.8 0.3}
    set y [expr {$y + $west_pitch}]
}
set y [expr {$y + 10 * $west_pitch}]
foreach pin {rst_n clk} {
    place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_x0 + 0.4}] $y] -pin_size {0.8 0.3}
    set y [expr {$y + 4 * $west_pitch}]
}

# Defect-map side, east edge on Metal3, south to north at one fixed pitch,
# as both neighbours' pin rows are fixed
set east_pins [concat [bus mrg_data 80] [bus mrg_pos 32] mrg_valid [bus evt_data 96] evt_valid evt_ready]
set east_pitch 1.68
set y [expr {$core_y0 + 2.1}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_x1 - 0.4}] $y] -pin_size {0.8 0.3}
    set y [expr {$y + $east_pitch}]
}

# APB and test, north edge on Metal2, west to east over the APB bridge
set north_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
set north_pitch 2.88
set x [expr {$core_x0 + 20.16}]
foreach pin $north_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x [expr {$die_y1 - 0.4}]] -pin_size {0.3 0.8}
    set x [expr {$x + $north_pitch}]
}
