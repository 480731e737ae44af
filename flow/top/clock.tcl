set stage_input 3_place.odb
source [file join [file dirname [info script]] .. lib load.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# TRUNK GEOMETRY
# The trunk runs along the spine's center line from the west pin to the die's center, then splits twice
# along the spine to the four slice columns, and at each column once more to the north and the south
# slice. Every branch has the same length, so the eight slice pins see the same wire and buffers.
set die [$block getDieArea]
set center_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set slice_pins {}
for {set s 0} {$s < 8} {incr s} {
    lappend slice_pins [[$block findInst u_slice$s] findITerm $clock_port]
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set north_y [lindex [pin_center [lindex $slice_pins 0]] 1]
set south_y [lindex [pin_center [lindex $slice_pins 4]] 1]
set center_y [expr {($north_y + $south_y) / 2}]
set columns {}
for {set s 0} {$s < 4} {incr s} {
    lappend columns [lindex [pin_center [lindex $slice_pins $s]] 0]
}
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# SINKS
# Every sink comes off the port net. Each register and clock gate goes to the column nearest to it.
set register_sinks {{} {} {} {}}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sgw_slice"} {
        $iterm disconnect
        continue
    }
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set nearest 0
    for {set k 1} {$k < 4} {incr k} {
        if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $nearest])} {
            set nearest $k
        }
    }
    lset register_sinks $nearest [concat [lindex $register_sinks $nearest] [list $iterm]]
    $iterm disconnect
}

# TRUNK BUFFERS
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# The west pin to the center, repeated about every 130 um.
set net $clock_net
set stages [expr {int(ceil($center_x / 130.0))}]
for {set i 0} {$i < $stages} {incr i} {
    set x [expr {2.0 + $i * ($center_x - 2.0) / $stages}]
    set net [add_buffer clock_trunk_$i $trunk_buffer $x $center_y $net]
}
set center_net [add_buffer clock_trunk_center $trunk_buffer $center_x $center_y $net]

# Center to the west and east halves, with a repeater midway on each 195 um branch.
set half_nets {}
foreach {side x} [list west $west_x east $east_x] {
    set middle [add_buffer clock_${side}_repeater $trunk_buffer [expr {($center_x + $x) / 2}] $center_y $center_net]
    lappend half_nets [add_buffer clock_${side} $trunk_buffer $x $center_y $middle]
}

# Halves to the columns, and each column to its north and south slice pins and its own registers.
set register_nets {}
for {set k 0} {$k < 4} {incr k} {
    set x [lindex $columns $k]
    set column_net [add_buffer clock_column_$k $trunk_buffer $x $center_y [lindex $half_nets [expr {$k / 2}]]]
    [lindex $slice_pins $k] connect $column_net
    [lindex $slice_pins [expr {$k + 4}]] connect $column_net
    if {![llength [lindex $register_sinks $k]]} continue
    set register_net [add_buffer clock_registers_$k $trunk_buffer $x $center_y $column_net]
    foreach iterm [lindex $register_sinks $k] {
        $iterm connect $register_net
    }
    lappend register_nets [$register_net getName]
}

# TRUNK WIRES
# The trunk nets are routed on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width [list [join $trunk_layers :] 0.064] -spacing [list [join $trunk_layers :] 0.064]
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [string match clock_west* [$net getName]]
            || [string match clock_east* [$net getName]] || [string match clock_column_* [$net getName]]
            || $net eq $clock_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# REGISTER GROUPS
# Each register, gated or not, is kept with the column whose branch clocks it, for the balance below.
set group_of {}
for {set k 0} {$k < 4} {incr k} {
    foreach iterm [lindex $register_sinks $k] {
        set inst [$iterm getInst]
        dict set group_of [$inst getName]/[[$iterm getMTerm] getName] $k
        if {[string match ICG* [[$inst getMaster] getName]]} {
            foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$gated isInputSignal] || [[$gated getMTerm] getSigType] eq "CLOCK"} {
                    dict set group_of [[$gated getInst] getName]/[[$gated getMTerm] getName] $k
                }
            }
        }
    }
}

# REGISTER TREES
# Trees are built below each column's register net and below every clock gate. The gated nets must be
# listed too, or they get no tree of their own. The tree builder takes the names as one plain string, so
# the bracketed names of the gated nets are not quoted.
set tree_nets $register_nets
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -apply_ndr none

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $sdc_files(func)
estimate_parasitics -placement

# BALANCE
# The top's registers are held to the slices' register arrival: the slice pin plus the slice's own tree.
# Each column's register branch takes delay buffers ahead of its tree to make up what it lacks.
proc slice_pin_arrivals {} {
    global slice_pins
    sta::worst_slack_cmd max
    set arrivals {}
    foreach iterm $slice_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [sta::time_sta_ui [dict get $found clk slow]]
    }
    return $arrivals
}

proc register_arrivals {clock} {
    global group_of
    set arrivals {{} {} {} {}}
    set latencies [::clock_arrival::latencies sgw_slice]
    if {![dict exists $latencies $clock]} {
        return $arrivals
    }
    dict for {pin corners} [dict get $latencies $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $group_of $name]} continue
        set k [dict get $group_of $name]
        lset arrivals $k [concat [lindex $arrivals $k] [sta::time_sta_ui [dict get $corners slow]]]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# The control clock's registers sit behind the divider's gate, so that gate's clock input is delayed in
# the same way, to keep clk_ctl with the core registers that it exchanges data with.
proc control_arrivals {} {
    set arrivals {}
    set latencies [::clock_arrival::latencies sgw_slice]
    if {[dict exists $latencies clk_ctl]} {
        dict for {pin corners} [dict get $latencies clk_ctl] {
            lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $arrivals
}

set divider_gate [get_full_name [get_cells -filter "ref_name =~ ICGx*" u_clk_div*]]
set delay_buffer BUFx2_ASAP7_75t_L
set step_ps 20.0
for {set round 0} {$round < 3} {incr round} {
    set target [expr {[mean [slice_pin_arrivals]] + $slice_insertion_ps}]
    set groups [register_arrivals clk]
    set branches {}
    for {set k 0} {$k < 4} {incr k} {
        if {[llength [lindex $groups $k]]} {
            lappend branches column_$k clock_registers_$k/A [mean [lindex $groups $k]]
        }
    }
    lappend branches control $divider_gate/CLK [mean [control_arrivals]]

    set added 0
    foreach {branch load mean_ps} $branches {
        set lacking [expr {$target - $mean_ps}]
        set count [expr {max(0, int(floor($lacking / $step_ps + 0.5)))}]
        puts [format "balance round %d, %s: %.1f ps short, %d buffers" $round $branch $lacking $count]
        set load_pin [get_pins $load]
        set location [lmap value [[[sta::sta_to_db_pin $load_pin] getInst] getLocation] {ord::dbu_to_microns $value}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $delay_buffer -load_pins $load_pin -location $location \
                -buffer_name clock_delay_${branch}_${round}_$i -net_name clock_delay_${branch}_${round}_$i
            incr added
        }
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# REPORTS
set channel [open $reports/cts_trial_insertion.txt w]
set arrivals [slice_pin_arrivals]
puts $channel "insertion from the clk pin at the slow corner, with the derates (ps)"
for {set s 0} {$s < 8} {incr s} {
    puts $channel [format "u_slice%d/clk         %6.1f  (budget %d)" $s [lindex $arrivals $s] $trunk_budget_ps]
}
puts $channel [format "slice pins spread    %6.1f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $channel [format "slice registers      %6.1f  (pin mean + %d)" [expr {[mean $arrivals] + $slice_insertion_ps}] $slice_insertion_ps]
foreach clock {clk clk_ctl} {
    set all {}
    dict for {pin corners} [dict get [::clock_arrival::latencies sgw_slice] $clock] {
        lappend all [sta::time_sta_ui [dict get $corners slow]]
    }
    if {![llength $all]} continue
    puts $channel [format "%-8s registers %6d  min %6.1f  mean %6.1f  max %6.1f" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all]]
    if {$clock eq "clk_ctl"} {
        puts $channel [format "clk_ctl budget       %6d" $control_budget_ps]
    }
}
set groups [register_arrivals clk]
for {set k 0} {$k < 4} {incr k} {
    set group [lindex $groups $k]
    puts $channel [format "column %d registers %6d  mean %6.1f" $k [llength $group] [mean $group]]
}
close $channel
puts [exec cat $reports/cts_trial_insertion.txt]

report_clock_skew > $reports/cts_trial_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $reports/cts_trial_electrical.txt

write_db $results/5_cts_trial.odb
