# Cell boxes by unit, for the picture of the layout
# UNIT_DEF names the DEF, UNIT_BOXES the table to write.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(UNIT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(UNIT_BOXES) w]
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# die, then the block's macros and cells; fill cells are left out
set die [$block getDieArea]
puts $table "die\t-\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set box [$inst getBBox]
    puts $table "$kind\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $table "pin\t[$bterm getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
        }
    }
}
close $table
