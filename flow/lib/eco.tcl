# The clock tree is built, so the constraints take propagated clocks.
set ::clock_tree_built 1
set stage_input 6_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
}
set block [ord::get_db_block]

# NAMES
# A flop that synthesis named after its output port shares that name with the port's net once a port
# buffer stands between them, and a SPEF node of the net (NET:N) then reads as a pin of the flop. Such
# flops take a _reg suffix on their base name.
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

# ROUTED PARASITICS
# The file takes a name of its own: under the route stage's name, load.tcl would read it on a rerun of this
# stage, before the renaming, in place of a new extraction.
extract_routed $results/6_route_renamed.spef
report_stage eco_before

# A level can report figures of its own on the routed wiring (eco_report_script in its setup).
if {[info exists eco_report_script]} {
    source $eco_report_script
}

# SNAPSHOT
# Each cell's master and place, so that a change by the repair can be found afterwards.
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SLEW REPAIR SCOPE
# With eco_slew_scope at changed (a level's setup), the electrical repairs of this stage work only on the
# nets that miss a limit on the extracted wiring and on the nets of cells that the stage has added, resized
# or moved. Every other signal net is held as dont_touch for the length of each repair_design, since the
# repairs time the rebuilt global routes (see SIGNAL WIRES), which can stand far from the extraction on a
# level's long nets. Nets whose slew reaches eco_slew_watch_ps on the extracted wiring are open as well,
# because the full reroute of the next stages can draw such a net's tree in another order. In run R51 the
# hold stage's reroute took net57673, 55 loads in an 11 x 8 um box, from 143.3 ps to 187.6 ps with the same
# 60 um of M2 and M3.
if {![info exists eco_slew_scope]} {
    set eco_slew_scope all
}
proc slew_watch_nets {threshold_ps} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $threshold_ps} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
    return $nets
}
proc slew_violator_nets {} {
    set nets {}
    foreach mode {func shift} {
        read_mode $mode
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -digits 1
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                set pin [get_pins -quiet $name]
                set port [get_ports -quiet $name]
                if {[llength $pin] == 1} {
                    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                } elseif {[llength $port] == 1} {
                    set net [[sta::sta_to_db_port $port] getNet]
                } else {
                    error "eco: no net found for the violating pin $name"
                }
                dict set nets [$net getName] 1
            }
        }
    }
    read_mode func
    return $nets
}
proc repair_slews {args} {
    global block cell_before eco_slew_scope extracted_violator_nets
    if {$eco_slew_scope eq "all"} {
        repair_design {*}$args
        return
    }
    set open_nets $extracted_violator_nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[info exists cell_before($name)] && $cell_before($name) eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set open_nets [$net getName] 1
            }
        }
    }
    set held [repair_design_on $open_nets {*}$args]
    puts "eco: slew repair open to [dict size $open_nets] nets, $held signal nets held"
}
if {$eco_slew_scope eq "changed"} {
    set extracted_violator_nets [slew_violator_nets]
    puts "eco: [dict size $extracted_violator_nets] nets over a limit on the extracted wiring"
    if {[info exists eco_slew_watch_ps]} {
        read_mode func
        set watched [slew_watch_nets $eco_slew_watch_ps]
        puts "eco: [dict size $watched] nets at $eco_slew_watch_ps ps of slew or more on the extracted wiring"
        set extracted_violator_nets [dict merge $extracted_violator_nets $watched]
    }
}

# SIGNAL WIRES
# The detailed wires are removed ahead of the repair and the global routes are built again, and from then
# on the repairs time the global routes' estimates. In a trial of run R51 a setup repair at this point
# started at -166.6 ps, where the extraction had read -18.7 ps. Global routes taken over from the routed
# database reached only some pins of a few nets, on which every repair stopped in turn (RSZ-0074, run R22).
# New or resized cells would also land under wires of nets that the repair never touched, so the stage
# always ends with a full detailed route.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# A level can build these global routes with options of its own (eco_route_global_options in its setup).
if {![info exists route_global_options]} {
    set route_global_options {-congestion_iterations 100}
}
if {[info exists eco_route_global_options]} {
    set route_global_options $eco_route_global_options
}
global_route {*}[lsearch -all -inline -not $route_global_options -allow_congestion]

# REPAIR
# The electrical repair builds its buffer trees from the global routes, which turn stale on a net that
# timing repair has changed (RSZ-0074). Slew is therefore repaired in an incremental routing session of
# its own, ahead of hold repair and again after it, in shift mode, which leaves scan_en free so that the
# enable's tree is repaired with the rest. Hold is repaired in both modes, since only shift mode times the
# enable's own paths.
# Setup is left to the flavor-swap stage that follows.
global_route -start_incremental
read_mode shift
repair_slews
read_mode func
repair_timing -hold -hold_margin $hold_margin_ps

# A level can add a hold step of its own for paths that the repair leaves.
if {[info exists eco_hold_script]} {
    source $eco_hold_script
}

read_mode shift
repair_timing -hold -hold_margin $hold_margin_ps
global_route -end_incremental
global_route -start_incremental
repair_slews -slew_margin $route_slew_margin
read_mode func

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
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

# REROUTE
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
        incr changed
    }
}
puts "eco: $changed cells added, resized or moved"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# SLEW ON THE FINAL GLOBAL ROUTES
# Legalization moves the new cells after the repair, and the nets it touched are routed again at the end of
# the incremental session, so their slews are judged once more on these routes. Run R22 found nets that the
# reroute drew about twice as long as before (net10224, 59.4 um to 105.5 um).
estimate_parasitics -global_routing
read_mode shift
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
puts "eco: slews over the limit on the final global routes:\n[sta::redirect_string_end]"

global_route -start_incremental
repair_slews -slew_margin $route_slew_margin

# HOLD AFTER THE SLEW REPAIRS
# A slew buffer on a register's fanout leaves its scan output lighter and faster. In run R42 the repairs
# after the hold repair put 229 such buffers in, one of them (load_slew69168) took 7.6 fF off
# u_fill_dist.g_stage[3].g_end.u_stage.out_data[185]/QN, and its stitch to
# u_rsp_xbar.g_source[2].u_center.skid_data[30]/SI went from +10.5 to -1.7 ps of hold at FF. The slice of
# run R44 kept three such misses, down to -9.9 ps. Hold is therefore repaired again on the final global
# routes (run R43: 28 endpoints, 29 buffers).
read_mode func
repair_timing -hold -hold_margin $hold_margin_ps
read_mode shift
repair_timing -hold -hold_margin $hold_margin_ps
read_mode func
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion_final.rpt

# LONG CLOCK LEAVES
# Leaf nets route as signals, and the full reroute can take a wide leaf cluster over M2 to M4. In run R44
# it drew clknet_leaf_90_clk_regs 118 um long on those layers (84 um with 14 um of M6 at the route
# stage), and its far sinks reached 89.7 ps of transition at TT. A leaf net whose sinks reach
# leaf_slew_limit_ps on the final global routes is therefore split: its sinks are grouped by place, the
# group around the driver stays, and each other group takes a copy of the driver at its center. The split
# comes after the last repair, because a repair stops on database edits made outside it (EST-0104,
# inconsistent parasitics state).
set leaf_slew_limit_ps 50.0
set leaf_group_radius_um 15.0
estimate_parasitics -global_routing
global_route -start_incremental

source [file join [file dirname [info script]] clock_split.tcl]

set leaf_copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [clock_loads $net 1] points worst
    if {$worst <= $leaf_slew_limit_ps} {
        continue
    }
    lassign [split_clock_net $block $net $points $leaf_group_radius_um] copies sizes
    incr leaf_copies $copies
    puts [format "eco: leaf %s at %.1f ps, sinks %s" [$net getName] $worst $sizes]
}
puts "eco: $leaf_copies leaf driver copies"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# The database is written before extraction, which drops the router's patches.
write_db $results/6_eco.odb

# REPORTS
extract_routed $results/6_eco.spef
report_stage eco
