proc is_state_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}]
}
proc is_buffer_cell {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

foreach pattern $place_cone_groups {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [is_state_cell $inst] && ![[$inst getMaster] isBlock]} {
            lappend members $inst
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $members]} {
        error "place_cone_groups: no register or clock gate matches $pattern"
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    set queue {}
    foreach inst $members {
        foreach name {D ENA} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                lappend queue [list $iterm 0]
            }
        }
    }
    array unset cone
    while {[llength $queue]} {
        lassign [lindex $queue 0] iterm depth
        set queue [lrange $queue 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            set cell [$driver getInst]
            if {[is_state_cell $cell] || [info exists cone([$cell getName])]} continue
            if {[$cell getPlacementStatus] ne "PLACED"} continue
            set cone([$cell getName]) $cell
            set next_depth [expr {[is_buffer_cell $cell] ? $depth : $depth + 1}]
            if {$next_depth < $place_cone_depth} {
                foreach input [$cell getITerms] {
                    if {[$input getIoType] eq "INPUT"} {
                        lappend queue [list $input $next_depth]
                    }
                }
            }
        }
    }

    # The timing-driven placement keeps the repeaters that it put on the cone's long wires. Moved with
    # the cone they became chains of single-load buffers on one spot (six to seven of 17 ps each into
    # the port stage's clock gates, runs R30 and R31), so they are taken out, and count for no depth.
    set repeaters {}
    foreach name [array names cone] {
        if {[is_buffer_cell $cone($name)]} {
            lappend repeaters $name
            unset cone($name)
        } else {
            $cone($name) setLocation $center_x $center_y
        }
    }
    # remove_buffers takes out every buffer when a name matches nothing, so the count is checked.
    if {[llength $repeaters]} {
        set buffers_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^BUFx}]]
        remove_buffers {*}$repeaters
        set buffers_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^BUFx}]]
        if {$buffers_before - $buffers_after != [llength $repeaters]} {
            error "place_cone_groups: remove_buffers took [expr {$buffers_before - $buffers_after}] buffers for [llength $repeaters] repeaters"
        }
    }
    puts [format "%s: %d logic cells moved beside %d registers and gates at (%.1f, %.1f) um, %d repeaters removed" \
        $pattern [array size cone] [llength $members] [ord::dbu_to_microns $center_x] \
        [ord::dbu_to_microns $center_y] [llength $repeaters]]
}

# The moved cells stand on one point, so they are legalized before the repairs.
detailed_placement
