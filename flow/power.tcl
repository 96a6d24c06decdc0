# Power of a layout at the workload, at the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(POWER_OUT)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $out/icicle_gss.v
link_design icicle_gss

# The workload's clock period stands in for the grade's in the constraints
set ::env(CORE_PERIOD_NS) $::env(POWER_PERIOD)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/icicle_gss.spef

# Activity
# The simulator writes the design's nets but no cell pins, and read_saif
# matches pins only, so it takes the ports alone. Each net's toggle count and
# high time are therefore given to every pin on it. Names are compared
# without their escapes, which the file and the timer write differently.
set saif $::env(POWER_SAIF)
read_saif -scope icicle_gss_tb/dut $saif

set file [open $saif]
set depth 0
set duration ""
set scale ""
set activity [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^\(INSTANCE } $line]} {
        incr depth
    } elseif {$line eq ")"} {
        incr depth -1
    } elseif {[regexp {^\(TIMESCALE ([0-9]+) ?(fs|ps|ns|us)\)$} $line -> count unit]} {
        set scale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line -> name t0 t1 tx tc]} {
        if {$depth == 2} {
            dict set activity [string map {\\ {}} $name] [list $t0 $t1 $tc]
        }
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|NET)\y} $line]} {
        error "power: unread line in $saif: $line"
    }
}
close $file
if {$duration eq "" || $duration == 0 || $scale eq ""} {
    error "power: $saif gives no duration or time scale"
}
set duration_ns [expr {$duration * $scale}]
puts "power: [dict size $activity] nets over [format %.1f $duration_ns] ns in $saif"

set matched 0
set missing 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
        incr missing
        continue
    }
    lassign [dict get $activity $name] t0 t1 tc
    dict unset activity $name
    incr matched
    set pins [get_pins -quiet -of_objects $net]
    if {$pins eq ""} continue
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    set_power_activity -pins $pins -density [expr {$tc / $duration_ns}] -duty $duty
}
puts "power: $matched nets matched, $missing nets of the design not in the file,\
    [dict size $activity] nets of the file not in the design"
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# Power by group, as the timer reports it
report_power > $out/groups.txt

# Power by instance
# A cell that drives a clock is in the clock tree, clock gates among them,
# as in the timer's own grouping.
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set table [open $out/instances.tsv w]
puts $table [join {instance cell class internal_w switching_w leakage_w total_w} "\t"]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_lib_cells -of_objects $inst]
    if {[get_property $master is_memory]} {
        set class sram
    } else {
        set class other
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            if {[get_property $pin clocks] ne ""} {
                set class clock
                break
            }
        }
        if {$class eq "other" && [dict exists $registers $name]} {
            set class flip_flop
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [join [list [string map {\\ {}} $name] [get_name $master] $class $internal $switching $leakage $total] "\t"]
}
close $table
