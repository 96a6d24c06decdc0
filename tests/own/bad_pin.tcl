# Copy of the placed design with u_descriptor0 moved under the north edge's APB pins, to see the plan check fail
source flow/kit.tcl

read_db $flow_dir/4_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro goes to the top rows, 100 um from the core's west edge
set macro [$block findInst u_descriptor0.u_macro]
if {$macro eq "NULL"} { error "bad_pin: no u_descriptor0.u_macro" }
set core [$block getCoreArea]
set height [[$macro getMaster] getHeight]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [expr {[$core yMax] - int(ceil(double($height) / $row_height)) * $row_height}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [expr {[$core xMin] + 100 * $dbu}] $top
$macro setPlacementStatus FIRM

write_db $::env(BAD_DB)
