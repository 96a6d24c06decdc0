# Revision A1 ECO: route the touched nets of the prepared DEF, where every
# other net is held as special wiring
source flow/kit.tcl

set out $::env(ECO_OUT)
set top $::env(ECO_TOP_LAYER)
read_def $out/prepared.def

# Global routing on Metal2 and up, as in the flow; detailed routing also
# takes Metal1 for pin access and short jogs, since many of the pins now
# lie under held wires.
set_routing_layers -signal Metal2-$top
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top \
    -droute_end_iter $::env(ECO_ITERATIONS) -output_drc $out/route_drc.rpt -verbose 1

set antenna_violations [check_antennas -report_file $out/antenna.rpt]
set summary [open $out/antenna.txt w]
puts $summary "antenna_violations $antenna_violations"
close $summary
write_def $out/routed.def
