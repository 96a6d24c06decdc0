# Every flop becomes its scan twin, with SCE on scan_en and SCD free until stitching

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set inst_name [$inst getName]

    # The twin has the same pins plus SCD and SCE, so it is made anew and
    # wired pin by pin, then takes the old name.
    set copy [odb::dbInst_create $block $twin "${inst_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$copy findITerm $pin] connect $net
    }
    [$copy findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $copy rename $inst_name
    incr swapped
}
puts "scan swap: $swapped flops"
