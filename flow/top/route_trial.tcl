set stage_input 3_place.odb
source [file join [file dirname [info script]] .. lib load.tcl]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

# CENTER CUT
# Every net whose route guides cross the vertical line through the die's center, inside the spine's band,
# is counted once, and each layer's crossings are set against its tracks over the band.
set block [ord::get_db_block]
set die [$block getDieArea]
set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sgw_slice"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

set crossing_nets 0
foreach layer {M2 M3 M4 M5 M6 M7} {
    set crossings($layer) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set counted 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] >= $cut_x || [$box xMax] <= $cut_x} continue
        if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
        incr crossings([[$guide getLayer] getName])
        set counted 1
    }
    incr crossing_nets $counted
}

set band [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]
set channel [open $reports/grt_center_cut.txt w]
puts $channel [format "spine band        %.3f to %.3f um (%.3f um)" [ord::dbu_to_microns $spine_low] \
    [ord::dbu_to_microns $spine_high] $band]
puts $channel [format "cut at x          %.3f um" [ord::dbu_to_microns $cut_x]]
puts $channel [format "nets across       %d" $crossing_nets]
puts $channel "layer  guides  tracks  usage"
foreach layer {M2 M4 M6} {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitchY]]
    set tracks [expr {int($band / $pitch)}]
    puts $channel [format "%-5s  %6d  %6d  %5.1f%%" $layer $crossings($layer) $tracks [expr {100.0 * $crossings($layer) / $tracks}]]
}
set m4_m6_tracks [expr {int($band / 0.048) + int($band / 0.064)}]
puts $channel [format "M4+M6  %6d  %6d  %5.1f%%" [expr {$crossings(M4) + $crossings(M6)}] $m4_m6_tracks \
    [expr {100.0 * ($crossings(M4) + $crossings(M6)) / $m4_m6_tracks}]]
close $channel
puts [exec cat $reports/grt_center_cut.txt]

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/4_grt_trial.odb
