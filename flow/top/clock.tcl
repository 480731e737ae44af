set stage_input 3_place.odb
source [file join [file dirname [info script]] .. lib load.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# SLICE PINS
# The slices are taken off the port net, so that the tree builder sees only the top's own sinks. They are
# joined again to the trunk below.
set slice_pins {}
for {set s 0} {$s < 8} {incr s} {
    set iterm [[$block findInst u_slice$s] findITerm $clock_port]
    lappend slice_pins $iterm
    $iterm disconnect
}

# LOCKUP LATCHES
# Each scan lockup latch is clocked from the trunk column of the slice that it feeds, through a buffer
# of that slice's own among its eight latches, joined below.
set lockup_pins {{} {} {} {} {} {} {} {}}
foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^scan_lockup_(\d+)_(\d)$} $name -> chain column]} {
        set slice [expr {4 * ($chain / 8) + $column}]
        lset lockup_pins $slice [concat [lindex $lockup_pins $slice] [list $iterm]]
        $iterm disconnect
    }
}

# REGISTER TREE
# One tree for the top's registers, clock gates, lockup latches and the divider's gate. Built from the port,
# it balances the gated branches against the free ones. Its root is moved onto the trunk below.
foreach buffer [lsort -unique [concat $clock_buffers $trunk_buffer $delay_buffer]] {
    unset_dont_use [get_lib_cells */$buffer]
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set register_roots {}
foreach iterm [$clock_net getITerms] {
    lappend register_roots $iterm
    $iterm disconnect
}

# TRUNK GEOMETRY
# The trunk runs along the spine's center line from the west pin to the die's center, then splits twice
# along the spine to the four slice columns, and at each column once more to the north and the south
# slice. Every branch has the same length, so the eight slice pins see the same wire and buffers.
set die [$block getDieArea]
set center_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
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

# TRUNK BUFFERS
# The west pin to the center, repeated about every 130 um.
set net $clock_net
set stages [expr {int(ceil($center_x / 130.0))}]
for {set i 0} {$i < $stages} {incr i} {
    set x [expr {2.0 + $i * ($center_x - 2.0) / $stages}]
    set net [add_buffer clock_trunk_$i $trunk_buffer $x $center_y $net]
}
set center_net [add_buffer clock_trunk_center $trunk_buffer $center_x $center_y $net]

# Center to the west and east halves, with a repeater midway on each branch.
set half_nets {}
foreach {side x} [list west $west_x east $east_x] {
    set middle [add_buffer clock_${side}_repeater $trunk_buffer [expr {($center_x + $x) / 2}] $center_y $center_net]
    lappend half_nets [add_buffer clock_${side} $trunk_buffer $x $center_y $middle]
}

# Halves to the columns, and each column to its north and south slice pins.
for {set k 0} {$k < 4} {incr k} {
    set x [lindex $columns $k]
    set column_net [add_buffer clock_column_$k $trunk_buffer $x $center_y [lindex $half_nets [expr {$k / 2}]]]
    [lindex $slice_pins $k] connect $column_net
    [lindex $slice_pins [expr {$k + 4}]] connect $column_net
    foreach slice [list $k [expr {$k + 4}]] {
        set pins [lindex $lockup_pins $slice]
        if {![llength $pins]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [[$iterm getInst] getLocation] latch_x latch_y
            set sum_x [expr {$sum_x + [ord::dbu_to_microns $latch_x]}]
            set sum_y [expr {$sum_y + [ord::dbu_to_microns $latch_y]}]
        }
        set lockup_net [add_buffer clock_lockup_$slice $lockup_buffer [expr {$sum_x / [llength $pins]}] \
            [expr {$sum_y / [llength $pins]}] $column_net]
        foreach iterm $pins {
            $iterm connect $lockup_net
        }
    }
}

# The register tree hangs on the port net beside the trunk's first buffer, where the tree builder put its
# root, behind a chain of delay buffers that is set below. The top's flops fill the west half of the
# spine, so a root on the center would come too late.
set register_net [add_buffer clock_registers $trunk_buffer 2.0 [expr {$center_y + 2.0}] $clock_net]
foreach iterm $register_roots {
    $iterm connect $register_net
}

# CONTROL CLOCK
# The divider's gate leaves the register tree and takes a branch of its own from the port, so that
# clk_ctl is not delayed by the whole register tree on top of its own. Delay buffers below set it to
# the core registers' arrival, with which it exchanges data.
# The divider's gate is the one clock gate that keeps its own test enable, so scan_exempt names it.
set divider_gate_name [lindex $scan_exempt 0]
set gate_clock [[$block findInst $divider_gate_name] findITerm CLK]
$gate_clock disconnect
set control_net [add_buffer clock_control $trunk_buffer 2.0 [expr {$center_y - 4.0}] $clock_net]
$gate_clock connect $control_net

# TRUNK WIRES
# The trunk nets are routed on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width [list [join $trunk_layers :] 0.064] -spacing [list [join $trunk_layers :] 0.064]
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|west|east|column)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $sdc_files(func)
estimate_parasitics -placement

# BALANCE
# The top's registers are held to the slices' register arrival: the slice pin plus the slice's own tree,
# taken as the middle of the slice's register arrivals in its final clock report.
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

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

proc register_arrivals {clock} {
    set arrivals {}
    set latencies [::clock_arrival::latencies sgw_slice]
    if {[dict exists $latencies $clock]} {
        dict for {pin corners} [dict get $latencies $clock] {
            lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $arrivals
}

set slice_tree_ps $slice_insertion_ps
set slice_report $project/build/slice/reports/final_clock.txt
if {[file exists $slice_report]} {
    set channel [open $slice_report r]
    regexp {registers\s+\d+\s+([0-9.]+)\s+([0-9.]+)} [read $channel] -> low high
    close $channel
    set slice_tree_ps [expr {($low + $high) / 2}]
}
puts [format "slice tree %.1f ps from its clock pin" $slice_tree_ps]

for {set round 0} {$round < 3} {incr round} {
    set target [expr {[mean [slice_pin_arrivals]] + $slice_tree_ps}]
    set lacking [expr {$target - [mean [register_arrivals clk]]}]
    set count [expr {max(0, int(floor($lacking / $delay_step_ps + 0.5)))}]
    puts [format "balance round %d: slice registers %.1f ps, top registers %.1f ps short, %d buffers" $round \
        $target $lacking $count]
    if {!$count} break
    set load_pin [get_pins clock_registers/A]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $load_pin -location [list 4.0 [expr {$center_y + 2.0}]] \
            -buffer_name clock_delay_${round}_$i -net_name clock_delay_${round}_$i
    }
    detailed_placement
    estimate_parasitics -placement
}

for {set round 0} {$round < 3} {incr round} {
    set lacking [expr {[mean [register_arrivals clk]] - [mean [register_arrivals clk_ctl]]}]
    set count [expr {max(0, int(floor($lacking / $delay_step_ps + 0.5)))}]
    puts [format "balance round %d: clk_ctl registers %.1f ps short of the clk registers, %d buffers" $round \
        $lacking $count]
    if {!$count} break
    set load_pin [get_pins $divider_gate_name/CLK]
    lassign [[$block findInst $divider_gate_name] getLocation] gate_x gate_y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $load_pin \
            -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
            -buffer_name clock_control_delay_${round}_$i -net_name clock_control_delay_${round}_$i
    }
    detailed_placement
    estimate_parasitics -placement
}

write_db $results/4_cts_tree.odb

# TIMING REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
set channel [open $reports/cts_insertion.txt w]
set arrivals [slice_pin_arrivals]
puts $channel "insertion from the clk pin at the slow corner, with the derates (ps)"
for {set s 0} {$s < 8} {incr s} {
    puts $channel [format "u_slice%d/clk         %6.1f  (budget %d)" $s [lindex $arrivals $s] $trunk_budget_ps]
}
puts $channel [format "slice pins spread    %6.1f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $channel [format "slice registers      %6.1f  (pin mean + %.1f)" [expr {[mean $arrivals] + $slice_tree_ps}] $slice_tree_ps]
foreach clock {clk clk_ctl} {
    set all [register_arrivals $clock]
    if {![llength $all]} continue
    puts $channel [format "%-8s registers %6d  min %6.1f  mean %6.1f  max %6.1f" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all]]
}
puts $channel [format "clk_ctl budget       %6d" $control_budget_ps]
close $channel
puts [exec cat $reports/cts_insertion.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.txt

write_db $results/4_cts.odb
