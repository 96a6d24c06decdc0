# Scan chains stitched by location: seven on core_clk, one on apb_clk
source flow/kit.tcl

read_db $flow_dir/2_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk apb_clk}} {
        error "scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
    dict lappend domains $port $inst
}

# Serpentine order within a column: bands of four rows from the north edge,
# east and west in turn, so each chain starts near the test pins.
proc serpentine {insts} {
    global dbu
    set band_height [expr {4 * 3.78 * $dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {-int($y / $band_height)}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A synchronizer's first stage may not end a chain, as it would then drive
# a port as well as its second stage.
proc first_stage {inst} {
    regexp {\.(meta|first)(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]
}

# Core flops are split into seven columns of equal count, west to east
set core_flops [dict get $domains clk]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * [llength $by_x] / $core_chains}]
    set to [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $from $to]]
}
lappend chains [serpentine [dict get $domains apb_clk]]

set report [open $flow_dir/reports/chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set chain 0
foreach flops $chains {
    if {[first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }

    # scan_in to the first SCD, each Q to the next SCD
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    # The RTL ties scan_out low. Its buffer and tie cell go once they drive
    # nothing else.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[$tied getFirstOutput] getInst]
        set input [$driver getFirstInput]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
    }
    # A tie net that still drives other pins keeps the port's name, which
    # readers of the netlist would join to the port as a second driver.
    if {$tied ne "NULL" && [$tied getName] eq [$port getName]} {
        $tied rename "scan_out_tie_$chain"
    }

    set clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
    puts $report "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    incr chain
}
close $report

write_db $flow_dir/3_scan.odb
