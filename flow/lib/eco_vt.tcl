# The clock tree is built, so the constraints take propagated clocks.
set ::clock_tree_built 1
set stage_input 6_hold.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# The kit's threshold flavors of a cell share its outline and pins and differ only in their implant
# layers, so a swap to a faster flavor changes no wire. This stage mends the last setup and slew misses of
# the routed database by such swaps alone, where a reroute after buffering would move every net again.
# SLVT is freed for it, far below the 25% ceiling.

# ROUTED PARASITICS
# The hold stage's SPEF is read, since a new extraction would drop the router's patches from the database.
read_routed_spef $results/6_hold.spef
report_stage vt_before
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# FLAVOR STEPS
proc flavor_step {name steps} {
    foreach {from to} $steps {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
set faster_steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower_steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# A failing path's pins run back through its launch clock, and the clock network is the tree stage's:
# a faster or slower flavor there moves the arrivals after the port delays took their reference register
# from them. In run R39d this stage swapped 14 clock_trim cells and slice 3's branch delay, so the final
# stage and sign-off timed the ports to another register (31 ps later) than this stage, and win3_ready
# failed setup by 3.8 ps after this stage had passed it.
proc on_clock_network {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc swap_faster {instance} {
    set db_inst [sta::sta_to_db_inst $instance]
    set master [[$db_inst getMaster] getName]
    if {[$db_inst isBlock] || [string match {clkbuf*} [$db_inst getName]] || [string match ICG* $master]
            || [on_clock_network $instance]} {
        return 0
    }
    set faster [flavor_step $master $::faster_steps]
    if {$faster eq ""} {
        return 0
    }
    set name [get_full_name $instance]
    if {![dict exists $::original $name]} {
        dict set ::original $name $master
    }
    replace_cell $instance [lindex [get_lib_cells */$faster] 0]
    incr ::swapped
    return 1
}

set swapped 0
set original {}

# SLEW
# The driver of each pin over the limit takes a faster flavor, since a faster output edge is the only
# change that keeps the wire as it is. A driver that is already SLVT gets a sharper input edge instead,
# from a faster flavor of the cell ahead of it.
proc swap_driver_or_ahead {instance} {
    if {[swap_faster $instance]} {
        return 1
    }
    set changed 0
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        foreach ahead [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
            incr changed [swap_faster [$ahead instance]]
        }
    }
    return $changed
}

for {set pass 0} {$pass < 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $pin_name]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [$driver instance]] [$driver instance]
        }
    }
    if {![dict size $drivers]} {
        break
    }
    set changed 0
    dict for {name instance} $drivers {
        incr changed [swap_driver_or_ahead $instance]
    }
    puts "slew pass $pass: [dict size $drivers] drivers, $changed swapped"
    if {!$changed} {
        break
    }
}

# SETUP
# Every cell of each failing path's data part takes one step to a faster flavor, and the paths are timed
# again. A level can ask for a margin (vt_setup_margin_ps in its setup).
if {![info exists vt_setup_margin_ps]} {
    set vt_setup_margin_ps 0
}
for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $vt_setup_margin_ps]
    if {![llength $ends]} {
        break
    }
    set cells {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {![$pin is_top_level_port]} {
                dict set cells [get_full_name [$pin instance]] [$pin instance]
            }
        }
    }
    set changed 0
    dict for {name instance} $cells {
        incr changed [swap_faster $instance]
    }
    puts "setup pass $pass: [llength $ends] endpoints below $vt_setup_margin_ps ps, $changed swapped"
    if {!$changed} {
        break
    }
}
puts "flavor swaps: $swapped"

# HOLD
# A hold miss left by the reroute is mended the same way, by a slower flavor of a cell on its path that
# has setup slack to give. A pass whose swaps cost setup anywhere is taken back.

set slowed 0
foreach mode {func shift} {
    read_mode $mode
    for {set pass 0} {$pass < 4} {incr pass} {
        # Each path's pins are read before any setup slack is asked for, since that query times the
        # design again and leaves the paths found here dangling (a crash in run R24). The swaps follow
        # the choice.
        sta::worst_slack_cmd max
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
        if {![llength $ends]} {
            break
        }
        set paths {}
        foreach end $ends {
            lappend paths [lreverse [[$end path] pins]]
        }
        unset ends
        set chosen {}
        foreach pins $paths {
            foreach pin $pins {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set instance [$pin instance]
                set db_inst [sta::sta_to_db_inst $instance]
                set master [[$db_inst getMaster] getName]
                set slower [flavor_step $master $slower_steps]
                if {$slower eq "" || [$db_inst isBlock] || [string match {clkbuf*} [$db_inst getName]]
                        || [string match ICG* $master] || [string match *DFF* $master] || [sta::is_clock $pin]
                        || [get_property $pin slack_max] < 30.0} {
                    continue
                }
                dict set chosen [$db_inst getName] [list $instance $master $slower]
                break
            }
        }
        set changes {}
        dict for {name choice} $chosen {
            lassign $choice instance master slower
            replace_cell $instance [lindex [get_lib_cells */$slower] 0]
            lappend changes [list $instance $master]
        }
        read_mode func
        set setup_slack [sta::worst_slack_cmd max]
        read_mode $mode
        if {![llength $changes] || $setup_slack < 0} {
            foreach change [lreverse $changes] {
                replace_cell [lindex $change 0] [lindex [get_lib_cells */[lindex $change 1]] 0]
            }
            break
        }
        incr slowed [llength $changes]
    }
}
read_mode func
puts "slower flavors for hold: $slowed"

report_checks -path_delay min -group_path_count 5 -format end > $reports/vt_hold_func.txt
read_mode shift
report_checks -path_delay min -group_path_count 5 -format end > $reports/vt_hold_shift.txt
report_check_types -max_slew -violators -digits 1 > $reports/vt_slew_shift.txt
read_mode func

write_db $results/6_vt.odb

# Flavor swaps change no wire, so the ECO stage's parasitics stand for this database too.
file copy -force $results/6_hold.spef $results/6_vt.spef

# REPORTS
report_stage vt
