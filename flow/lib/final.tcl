# The clock tree is built, so the constraints take propagated clocks.
set ::clock_tree_built 1
set stage_input 6_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# FILL
# Every threshold flavor gets fillers of its own implant. Decaps go first, then fillers close the rows,
# so that the rails run unbroken for the drop analysis.
set fill_masters {}
foreach cell $fill_cells {
    regsub {_[A-Z]+$} $cell {} base
    foreach flavor $flavors {
        lappend fill_masters ${base}_$flavor
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# NAMES
# A flop that synthesis named after its output port shares that name with the port's net once a port
# buffer stands between them, and a SPEF node of the net (NET:N) then reads as a pin of the flop. Such
# flops take a _reg suffix on their base name.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {![regsub {(\\\[[0-9]+\\\])?$} $name {_reg\1} new_name] || [$block findInst $new_name] ne "NULL"} {
        error "no free name for $name"
    }
    $inst rename $new_name
    incr renamed
}
puts "instances renamed apart from nets: $renamed"

# HAND-OFF DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v
write_sdc $results/final.sdc

# PARASITICS
# The kit has one set of extraction rules, so the slow, typical and fast SPEF hold the same parasitics.
# The technology LEF gives the cuts no resistance, so they take the platform's via figures first, which
# setRC.tcl gives in kilohms.
foreach line [split [exec cat $platform/setRC.tcl] \n] {
    if {[regexp {set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef

# REPORTS
report_stage final
report_clock_insertion final
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold_paths.txt
