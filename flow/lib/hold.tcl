# The clock tree is built, so the constraints take propagated clocks.
set ::clock_tree_built 1

# TWO PASSES
# The first pass repairs hold on the detailed routes and splits clock nets that the detailed route drew
# too long (see LONG CLOCK NETS). A split moves the clock arrival at the registers below the net, and a
# repair cannot follow a split in the same session (EST-0104, inconsistent parasitics state), so a second
# pass, a session of its own on the first pass's extracted wiring, repairs hold again. The first pass's
# full reroute can also draw a net over the slew limit that its repair never saw (net46355 in run R57,
# 155.9 ps at FF), so the second pass repairs slew as well. Where the first pass split no net and left no
# pin over its slew limit, the second copies its result.
set hold_pass [expr {[info exists ::env(FLOW_HOLD_PASS)] ? $::env(FLOW_HOLD_PASS) : 1}]
if {$hold_pass == 1} {
    set stage_input 6_eco.odb
    set stage_output 6_split
} else {
    set stage_input 6_split.odb
    set stage_output 6_hold
}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_split.tcl]

if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
}
set block [ord::get_db_block]
set split_list $results/6_split.nets
if {$hold_pass == 2 && ![file exists $split_list]} {
    error "hold: no list of split clock nets from the first pass ($split_list)"
}
if {$hold_pass == 2 && [string trim [exec cat $split_list]] eq ""} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    if {![string match *VIOLATED* $slew_report]} {
        puts "hold: the first pass split no clock net and left no slew over the limit, so its result stands"
        file copy -force $results/6_split.odb $results/6_hold.odb
        file copy -force $results/6_split.spef $results/6_hold.spef
        report_stage hold
        exit
    }
    puts "hold: the first pass left pins over their slew limit"
}
report_stage [expr {$hold_pass == 1 ? "hold_before" : "split_hold_before"}]

# HOLD ON THE DETAILED ROUTES
# The ECO stage repairs hold on global routes, and its detailed route can still move a clock. In run R45
# a trunk net took 28 um of M4 there, the slice's halo buffer SRAMs were clocked 22 ps later, and their
# inputs missed hold by up to 10.0 ps at FF after the flavor swaps. Endpoints below the hold margin on the
# extracted wiring are repaired here, and only the nets that the repair changed are routed again.
proc hold_endpoints {margin} {
    set count 0
    set worst ""
    foreach mode {func shift} {
        read_mode $mode
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
        incr count [llength $ends]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    read_mode func
    return [list $count $worst]
}

lassign [hold_endpoints $hold_margin_ps] count worst
puts [format "hold: %d endpoints below %.1f ps on the detailed routes, worst %s ps" $count $hold_margin_ps \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]

# LONG CLOCK NETS ON THE DETAILED ROUTES
# The ECO stage hangs the copies of a split leaf on the trunk net above it, and its detailed route can draw
# that net long on M4. In run R46 clknet_4_12__leaf_clk_regs reached 104.1 ps at SS at its far buffer
# inputs, against the 80 ps limit, where the global routes had read it under 60 ps. In the first pass, a
# clock net whose loads pass clock_slew_limit_ps on the extracted wiring is split in the same way as the
# ECO stage's leaves, after the hold repair, since a repair stops on database edits made outside it. The
# second pass only reports such nets. The limit leaves 5 ps below the 80 ps limit for the other corners
# (105.0 ps at FF for 104.1 ps at SS in R47) and lies above the top's worst clock pin of R47 (72.1 ps at
# SS, clock_east_repeater/A, flat), whose repeater nets feed the slices and are balanced by the tree stage.
set clock_slew_limit_ps 75.0
set clock_group_radius_um 15.0
set long_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [clock_loads $net 0] points slew
    if {$slew <= $clock_slew_limit_ps} {
        continue
    }
    # A driver that the tree stage placed and fixed, such as the top's trunk buffers, stays as it is: the
    # split could move it (ODB-0359 on clock_trunk_center in run R48), and its net is balanced by hand.
    if {[[[$net getFirstOutput] getInst] isFixed]} {
        puts [format "hold: clock net %s at %.1f ps kept, its driver is fixed" [$net getName] $slew]
        continue
    }
    lappend long_clock_nets [list $net $points $slew]
    puts [format "hold: clock net %s at %.1f ps on the detailed routes" [$net getName] $slew]
}
puts "hold: [llength $long_clock_nets] clock nets over $clock_slew_limit_ps ps on the detailed routes"
if {$hold_pass == 2} {
    set long_clock_nets {}
}

# DATA SLEWS ON THE DETAILED ROUTES
# A net that the global routes read under the limit can come out over it on the detailed routes, and a
# flavor swap in the next stage does not mend a wire. In run R49 net46464 ran 100 um from place46464 to
# _25349_/A and read 156.4 ps at SS against 150 ps. Such nets are repaired here and routed again.
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_pins [slew_violations]
puts "hold: [llength $slew_pins] pins over their slew limit on the detailed routes"

set changes [expr {$count || [llength $long_clock_nets] || [llength $slew_pins]}]
if {$changes} {
    # The repair needs global routes to route its buffers incrementally, built as in the ECO stage.
    if {![info exists route_global_options]} {
        set route_global_options {-congestion_iterations 100}
    }
    if {[info exists eco_route_global_options]} {
        set route_global_options $eco_route_global_options
    }
    global_route {*}[lsearch -all -inline -not $route_global_options -allow_congestion]

    foreach inst [$block getInsts] {
        set placed_before([$inst getName]) 1
    }

    global_route -start_incremental
    read_mode func
    if {[llength $slew_pins]} {
        repair_design
    }

    repair_timing -hold -hold_margin $hold_margin_ps
    read_mode shift
    repair_timing -hold -hold_margin $hold_margin_ps
    read_mode func

    # The repairs above time the global routes through wire load models, which read a net under the limit
    # that the detailed routes put over it. The second pass repairs the nets of the pins over the limit on
    # the first pass's detailed routes once more, on the global routes' parasitics, with the route margin
    # and alone, while every other signal net is held as dont_touch. In run R57 net46355 read 155.9 ps at
    # FF at place46351/A on those routes and 136.6 ps on the global routes, and that repair put one buffer
    # on it (75.6 ps).
    if {$hold_pass == 2 && [llength $slew_pins]} {
        # The estimate needs the incremental session closed (EST-0005).
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
        set open_nets {}
        foreach name $slew_pins {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {[llength $net] == 1} {
                dict set open_nets [[sta::sta_to_db_net $net] getName] 1
            }
        }
        puts "hold: slew repair with the route margin on [dict size $open_nets] nets"
        repair_design_on $open_nets -slew_margin $route_slew_margin
    }

    set split_drivers {}
    set split_nets {}
    foreach long $long_clock_nets {
        lassign $long net points slew
        lappend split_drivers [[[$net getFirstOutput] getInst] getName]
        lassign [split_clock_net $block $net $points $clock_group_radius_um] copies sizes
        lappend split_nets [$net getName]
        puts [format "hold: clock net %s at %.1f ps split, loads %s" [$net getName] $slew $sizes]
    }

    # Only the new cells and the drivers of split nets, which can move to their first group, are placed.
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"
                && [$inst getName] ni $split_drivers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    # The global router counts the finished wires as well, so the few rerouted nets can end in cells that
    # it reads as full, and the detailed router resolves them.
    global_route -end_incremental -allow_congestion

    # Every signal net loses its wire and is routed again on the global routes. Routing only the changed
    # nets beside the kept wires failed twice: in run R49 the router drew a split copy's net 32 nm from
    # the top's wide M6 trunk wire and did not report it, and in the slice of run R50 it stopped on the SE
    # pins of u_window.plane_above[6] and u_fill.queue_data[0][30], which it could not reach past the
    # kept wires once the shift-mode hold repair had changed their scan enable nets (DRT-1231); routed
    # again in the same session, it then ended with 348 violations.
    set rerouted 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "hold: $rerouted nets routed again"
    detailed_route -output_drc $reports/${stage_output}_drc.rpt -verbose 1
}

# The database is written before extraction, which drops the router's patches.
write_db $results/$stage_output.odb
if {$hold_pass == 1} {
    set channel [open $split_list w]
    if {[info exists split_nets] && [llength $split_nets]} {
        puts $channel [join $split_nets \n]
    }
    close $channel
}

# REPORTS
if {$changes} {
    extract_routed $results/$stage_output.spef
    lassign [hold_endpoints 0.0] count worst
    puts "hold: $count endpoints below 0 ps after the repair"
    puts "hold: [llength [slew_violations]] pins over their slew limit after the repair"
} else {
    file copy -force $results/[file rootname $stage_input].spef $results/$stage_output.spef
}
report_stage [expr {$hold_pass == 1 ? "split" : "hold"}]
