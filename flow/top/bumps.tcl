source $::env(FLOW_SETUP)
read_db $results/2_floorplan.odb
set block [ord::get_db_block]

# BUMP GRID
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set bump_x0 [expr {($die_width - floor($die_width / $bump_pitch - 0.5) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - floor($die_height / $bump_pitch - 0.5) * $bump_pitch) / 2}]
set columns [expr {int(round(($die_width - 2 * $bump_x0) / $bump_pitch)) + 1}]
set rows [expr {int(round(($die_height - 2 * $bump_y0) / $bump_pitch)) + 1}]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
}

# FEED POINTS
# Pads alternate VDD and VSS along both axes. Each pad feeds the M9 strap of its own net that lies under
# it, at the pad's center height.
set sources {VDD {} VSS {}}
set half_pad [expr {$pad_size / 2}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set found {}
        foreach strap [dict get $straps $net] {
            lassign $strap left right
            if {$left >= $x - $half_pad && $right <= $x + $half_pad} {
                set found [expr {($left + $right) / 2}]
            }
        }
        if {$found eq ""} {
            error "no $net strap on M9 under the pad at ($x, $y)"
        }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $found $y]
    }
}

set channel [open $results/bumps.txt w]
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: $columns x $rows, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
