# Copy of the placed design with five faults among the spare cells, to see the plan check fail
source flow/kit.tcl

read_db $flow_dir/4_detail_place.odb
set block [ord::get_db_block]

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_x\d+_y\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
set names [lsort [dict keys $clusters]]
if {[llength $names] < 5} { error "bad_spares: [llength $names] spare clusters, five needed" }
lassign $names missing floating wired flop misnamed
proc member {cluster kind} {
    foreach inst [dict get $::clusters $cluster] {
        if {[string match ${cluster}_${kind}_0 [$inst getName]]} { return $inst }
    }
    error "bad_spares: $cluster has no ${kind}_0"
}

# A cluster removed, dont_touch cleared first
foreach inst [dict get $clusters $missing] { $inst setDoNotTouch 0 }
foreach inst [dict get $clusters $missing] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
    }
}
foreach inst [dict get $clusters $missing] { odb::dbInst_destroy $inst }
puts "bad_spares: $missing removed"

# An input left floating
set inst [member $floating nand2]
set tie_net [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
[$inst findITerm A] disconnect
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
puts "bad_spares: [$inst getName]/A floating"

# An output wired to a net
set inst [member $wired inv]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block bad_spare_output]
$inst setDoNotTouch 1
puts "bad_spares: [$inst getName]/Y on bad_spare_output"

# A flop among the spares, clock and data tied low as a spare's inputs are
set buffer [member $flop buf]
set tie_net [[$buffer findITerm A] getNet]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbp_1] ${flop}_dfrbp_0]
$inst setLocation {*}[$buffer getLocation]
$inst setPlacementStatus PLACED
$tie_net setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
}
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
puts "bad_spares: [$inst getName] added"

# A spare under a name that gives no cluster
set inst [member $misnamed mux2]
puts "bad_spares: [$inst getName] renamed spare_mux2_0"
$inst rename spare_mux2_0

write_db $::env(BAD_DB)
