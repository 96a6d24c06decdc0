# Port timing of the routed netlist at one corner, for the view check.
# Every line of VIEW_ARCS names an arc; the path report of each goes to
# VIEW_PATHS as one JSON list, with null where there is no path.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set window_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(VIEW_CORNER)
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} { error "view_sta: no corner $corner" }
lassign [dict get $views $corner] cell_view macro_view

define_corners $corner
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/${window_macro}_$macro_view.lib
read_liberty $kit/sg13g2_sram/lib/${descriptor_macro}_$macro_view.lib
read_verilog $::env(VIEW_NETLIST)
link_design icicle_gss
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set arcs [open $::env(VIEW_ARCS)]
set paths [open $::env(VIEW_PATHS) w]
puts $paths "\["
set first 1
foreach line [split [string trim [read $arcs]] "\n"] {
    lassign $line name kind port clock edge side
    set port [get_ports $port]
    set clock [get_clocks $clock]
    if {[llength $port] != 1 || [llength $clock] != 1} { error "view_sta: arc $name names no single port and clock" }
    switch $kind {
        output { set ends [list -from $clock -${edge}_to $port] }
        input { set ends [list -${edge}_from $port -to $clock] }
        default { error "view_sta: arc $name has no kind $kind" }
    }
    sta::redirect_string_begin
    set failed [catch {report_checks {*}$ends -path_delay $side -format json} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "view_sta: arc $name: $message" }

    # The report rounds to four digits, so the times come from the path
    # itself. Its objects last only until the next search. A port that
    # reaches no register, such as an unread input, has no path.
    set ends_found [find_timing_paths {*}$ends -path_delay $side]
    if {[llength $ends_found] > 1} { error "view_sta: arc $name has [llength $ends_found] paths" }
    if {![llength $ends_found]} {
        if {!$first} { puts $paths "," }
        puts $paths "{\"name\": \"$name\", \"exact\": null, \"report\": null}"
        set first 0
        continue
    }
    set end [lindex $ends_found 0]
    set start [[[$end path] start_path] arrival]
    set exact [format {{"arrival": %.6e, "required": %.6e, "start": %.6e}} \
        [$end data_arrival_time] [$end data_required_time] $start]
    if {!$first} { puts $paths "," }
    puts $paths "{\"name\": \"$name\", \"exact\": $exact, \"report\": $text}"
    set first 0
}
puts $paths "\]"
close $paths
close $arcs
