# ROUTED CLOCK BALANCE
# The slices' registers against the top's on the extracted wiring of the detailed route, late arrivals at
# the slow corner. The top's registers are those of clk on the register tree, without the slice edge
# sinks, as in the tree stage's balance.
source $scripts/slice_tree.tcl

# all_registers counts the clk_ctl registers to clk as well, since clk_ctl is generated from it.
set control_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_ctl]] {
    dict set control_pins [get_full_name $pin] 1
}
set top_pins {}
set slice_clock_pins {}
set edge_sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[dict exists $control_pins [get_full_name $pin]]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        lappend slice_clock_pins $pin
        continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_edge_([0-7])} [[$driver getInst] getName] -> slice]} {
        dict lappend edge_sinks $slice $pin
        continue
    }
    lappend top_pins $pin
}
if {[llength $slice_clock_pins] != 8 || ![llength $top_pins] || [dict size $edge_sinks] != 8} {
    error "clock balance: [llength $slice_clock_pins] slice clock pins, [llength $top_pins] top registers,\
        edge sinks of [dict size $edge_sinks] slices"
}

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
proc late_arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}
# Slice registers after the top's registers, and the slice clock pins' arrivals and mean.
proc routed_balance {} {
    global top_pins slice_clock_pins
    set arrivals [late_arrivals $slice_clock_pins]
    set pin_mean [balance_mean $arrivals]
    set tree [slice_tree_at [balance_mean [lmap pin $slice_clock_pins {get_property $pin slew_max_rise}]]]
    set top_mean [balance_mean [late_arrivals $top_pins]]
    return [list [expr {$pin_mean + $tree - $top_mean}] $arrivals $pin_mean $tree $top_mean]
}
proc report_balance {title} {
    global reports balance_route_offset_ps
    lassign [routed_balance] after arrivals pin_mean tree top_mean
    set channel [open $reports/eco_balance.txt a]
    puts $channel "$title"
    puts $channel "late arrival from the clk pin at the slow corner, with the derates, extracted (ps)"
    puts $channel [format "slice clock pins     %6.1f to %6.1f, mean %6.1f" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pin_mean]
    puts $channel [format "slice registers      %6.1f  (pin mean + %.1f)" [expr {$pin_mean + $tree}] $tree]
    puts $channel [format "top registers        %6.1f  (mean of %d)" $top_mean [llength $::top_pins]]
    puts $channel [format "slices after top     %6.1f  (the tree stage aimed at %.1f on global routes)" \
        $after [expr {-$balance_route_offset_ps}]]
    close $channel
}
file delete $reports/eco_balance.txt
report_balance "ROUTED"

# ROUTED BALANCE TRIM
# The tree stage sets the balance in steps of balance_step_ps on global routes, and the routed slice pins
# spread by some 13 ps, so the earliest slice can stand too far ahead of the top's registers for its window
# ready input, which counts from their mean arrival. While a window ready input misses
# window_ready_slack_ps of setup, the delay cells ahead of the register tree take the SLVT flavor, one at
# a time, and each slice's edge chain follows the top's registers by the same swaps, so that the reset
# branch registers keep their place. A flavor swap keeps the cell's outline and pins, so no wire changes.
# The paths out of the slices lose what the top's registers gain, and the flavor-swap stage mends them.
proc faster_flavor {instance} {
    set master [$instance getMaster]
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} faster]} {
        return 0
    }
    replace_cell [$instance getName] [lindex [get_lib_cells */$faster] 0]
    return 1
}
proc delay_cells {pattern} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}
set top_before [balance_mean [late_arrivals $top_pins]]
set trim_swaps 0
proc window_ready_slack {} {
    return [tcl::mathfunc::min {*}[lmap pin [get_pins u_slice*/win_ready] {get_property $pin slack_max}]]
}
set ready_before [window_ready_slack]
foreach inst [delay_cells clock_delay_*] {
    if {[window_ready_slack] >= $window_ready_slack_ps} {
        break
    }
    incr trim_swaps [faster_flavor $inst]
}
set top_shift [expr {$top_before - [balance_mean [late_arrivals $top_pins]]}]
puts [format "clock balance: %d register tree delay cells to SLVT, top registers %.1f ps earlier" \
    $trim_swaps $top_shift]
puts [format "clock balance: window ready setup slack %.1f ps before, %.1f ps after" $ready_before \
    [window_ready_slack]]
if {$trim_swaps} {
    dict for {slice pins} $edge_sinks {
        set before [balance_mean [late_arrivals $pins]]
        set swaps 0
        foreach inst [delay_cells clock_edge_${slice}_delay_*] {
            if {$before - [balance_mean [late_arrivals $pins]] >= $top_shift - $delay_trim_tolerance_ps} {
                break
            }
            incr swaps [faster_flavor $inst]
        }
        puts [format "clock balance: slice %d edge chain %d cells to SLVT, %.1f ps earlier" $slice $swaps \
            [expr {$before - [balance_mean [late_arrivals $pins]]}]]
    }

    # The port delays take their reference register again from the new arrivals, as sign-off will.
    read_mode func
    report_balance "TRIMMED"
}
puts [exec cat $reports/eco_balance.txt]
