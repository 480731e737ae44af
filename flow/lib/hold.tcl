# The clock tree is built, so the constraints take propagated clocks.
set ::clock_tree_built 1
set stage_input 6_eco.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
}
set block [ord::get_db_block]
report_stage hold_before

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

if {$count} {
    # The repair needs global routes to route its buffers incrementally.
    if {![info exists route_global_options]} {
        set route_global_options {-congestion_iterations 100}
    }
    global_route {*}[lsearch -all -inline -not $route_global_options -allow_congestion]

    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return [lsort $pins]
    }
    foreach net [$block getNets] {
        set pins_before([$net getName]) [net_pins $net]
    }
    foreach inst [$block getInsts] {
        set placed_before([$inst getName]) 1
    }

    global_route -start_incremental
    read_mode func
    repair_timing -hold -hold_margin $hold_margin_ps
    read_mode shift
    repair_timing -hold -hold_margin $hold_margin_ps
    read_mode func

    # Only the new buffers move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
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

    # A changed net's old wire still reaches the pins that it lost, so it is removed before the router
    # runs, and every other net keeps its wire.
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "hold: $rerouted nets routed again"
    detailed_route -output_drc $reports/hold_drc.rpt -verbose 1
}

# The database is written before extraction, which drops the router's patches.
write_db $results/6_hold.odb

# REPORTS
if {$count} {
    extract_routed $results/6_hold.spef
    lassign [hold_endpoints 0.0] count worst
    puts "hold: $count endpoints below 0 ps after the repair"
} else {
    file copy -force $results/6_eco.spef $results/6_hold.spef
}
report_stage hold
