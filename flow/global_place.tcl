# Global placement around the fixed slices and macros
source flow/kit.tcl

read_db $flow_dir/1_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Synthesis buffers were chosen before the cells had places, so they go and
# repair buffers the placed nets instead. The port and tie buffers stay.
remove_buffers

# The scan data pins are still open here, so placement is driven by the
# functional nets alone and timing waits for the stitched chains.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

write_db $flow_dir/2_global_place.odb
