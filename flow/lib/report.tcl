proc report_stage {stage} {
    global reports design
    set block [ord::get_db_block]

    # AREA AND CELLS
    set cell_area 0.0
    set macro_area 0.0
    set count(cells) 0
    set count(flops) 0
    set count(scan_flops) 0
    set count(buffers) 0
    set count(taps) 0
    set count(slvt) 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr count(taps)
            continue
        }
        incr count(cells)
        switch -glob $name {
            DFF* {incr count(flops)}
            SDF* {incr count(flops); incr count(scan_flops)}
            BUF* - HB* {incr count(buffers)}
        }
        if {[string match *_ASAP7_75t_SL $name]} {
            incr count(slvt)
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    # TIMING
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

    set channel [open $reports/${stage}_summary.txt w]
    puts $channel "design           $design"
    puts $channel "stage            $stage"
    puts $channel [format "cells            %d" $count(cells)]
    puts $channel [format "flops            %d (scan %d)" $count(flops) $count(scan_flops)]
    puts $channel [format "buffers          %d" $count(buffers)]
    puts $channel [format "taps             %d" $count(taps)]
    puts $channel [format "slvt_pct         %.1f" [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
    puts $channel [format "cell_area_um2    %.1f" $cell_area]
    puts $channel [format "macro_area_um2   %.1f" $macro_area]
    puts $channel [format "core_area_um2    %.1f" $core_area]
    puts $channel [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $channel [format "setup_wns_ps     %.1f" $wns]
    puts $channel [format "setup_tns_ps     %.1f" $tns]
    close $channel

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 1 > $reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
    report_design_area
    puts [exec cat $reports/${stage}_summary.txt]
}

proc report_clock_insertion {stage} {
    global reports insertion_budget_ps

    # Late arrivals come from the slow corner with the late derates, early ones from the fast corner.
    foreach group {registers srams} {
        set late($group) {}
        set early($group) {}
    }
    foreach pin [sta::all_registers -clock_pins] {
        set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "srams" : "registers"}]
        lappend late($group) [get_property $pin arrival_max_rise]
        lappend early($group) [get_property $pin arrival_min_rise]
    }
    set all_late [concat $late(registers) $late(srams)]

    set channel [open $reports/${stage}_clock.txt w]
    puts $channel [format "%-10s %6s %9s %9s %9s %9s" sinks count ss_late_min ss_late_max ff_early_min ff_early_max]
    foreach group {registers srams} {
        puts $channel [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $late($group)] \
            [tcl::mathfunc::min {*}$late($group)] [tcl::mathfunc::max {*}$late($group)] \
            [tcl::mathfunc::min {*}$early($group)] [tcl::mathfunc::max {*}$early($group)]]
    }
    puts $channel [format "insertion  %.1f ps at SS, budget %d ps" [tcl::mathfunc::max {*}$all_late] $insertion_budget_ps]
    puts $channel [format "skew       %.1f ps at SS, late arrivals of every register and SRAM clock pin" \
        [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
    close $channel
    report_clock_latency -clocks [all_clocks] >> $reports/${stage}_clock.txt
    report_check_types -max_slew -violators -digits 1 >> $reports/${stage}_clock.txt
    puts [exec cat $reports/${stage}_clock.txt]
}
