proc distance {x y center} {
    return [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
}

# Groups of {iterm x y} around the driver and around further centers, each within radius of its center.
# The first group stays with the driver, so its center does not move.
proc leaf_groups {points driver radius} {
    for {set count 1} {$count <= 8} {incr count} {
        set centers [list $driver]
        while {[llength $centers] < $count} {
            set farthest ""
            set far 0
            foreach point $points {
                lassign $point iterm x y
                set near [tcl::mathfunc::min {*}[lmap center $centers {distance $x $y $center}]]
                if {$near > $far} {
                    set far $near
                    set farthest [list $x $y]
                }
            }
            lappend centers $farthest
        }
        for {set pass 0} {$pass < 10} {incr pass} {
            set groups [lrepeat $count {}]
            foreach point $points {
                lassign $point iterm x y
                set distances [lmap center $centers {distance $x $y $center}]
                set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
                lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
            }
            for {set index 1} {$index < $count} {incr index} {
                set members [lindex $groups $index]
                if {[llength $members]} {
                    lset centers $index [list \
                        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $members {lindex $point 1}]] / [llength $members]}] \
                        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $members {lindex $point 2}]] / [llength $members]}]]
                }
            }
        }
        set fits 1
        foreach members $groups center $centers {
            foreach point $members {
                if {[distance [lindex $point 1] [lindex $point 2] $center] > $radius} {
                    set fits 0
                }
            }
        }
        if {$fits} {
            break
        }
    }
    return [list $groups $centers]
}

# Each group away from the driver takes a copy of the driver at its center, fed from the driver's input
# net. Returns the number of copies.
proc split_clock_net {block net points radius} {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    lassign [leaf_groups $points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $radius] \
        groups centers
    set input_net [[$driver_inst findITerm A] getNet]
    set first 1
    if {![llength [lindex $groups 0]]} {
        # No sink is near the driver, so the driver moves to the first group instead of being copied.
        lassign [lindex $centers 1] center_x center_y
        $driver_inst setLocation [ord::microns_to_dbu $center_x] [ord::microns_to_dbu $center_y]
        set first 2
    }
    set sizes [llength [lindex $groups [expr {$first - 1}]]]
    set copies 0
    for {set index $first} {$index < [llength $groups]} {incr index} {
        set members [lindex $groups $index]
        if {![llength $members]} {
            continue
        }
        set name [$net getName]_copy_$index
        set copy [odb::dbInst_create $block [$driver_inst getMaster] [string map {clknet clkbuf} $name]]
        set copy_net [odb::dbNet_create $block $name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        lassign [lindex $centers $index] center_x center_y
        $copy setLocation [ord::microns_to_dbu $center_x] [ord::microns_to_dbu $center_y]
        $copy setPlacementStatus PLACED
        foreach point $members {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend sizes [llength $members]
        incr copies
    }
    return [list $copies [join $sizes +]]
}

# Load points {iterm x y} of a clock net that a buffer drives, with their worst transition. With
# registers_only, only register clock pins count.
proc clock_loads {net registers_only} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return {{} 0.0}
    }
    set points {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$registers_only && ![get_property $pin is_register_clock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
    }
    return [list $points $worst]
}
