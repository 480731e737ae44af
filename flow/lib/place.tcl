set stage_input 2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop is rebuilt as its scan twin under the same name, at the same place. odb cannot swap masters
# with different pin lists, so the new instance takes over the nets and the old one is removed.
set enable_term [$block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
}

array set twin $scan_swap
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> function flavor]} {
        continue
    }
    if {![info exists twin($function)] || [$inst getName] in $scan_exempt} {
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($function)_$flavor] ${name}_scan]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan flops: $swapped swapped"

# Clock gates open on the scan enable, so every register shifts. A gate listed in scan_exempt keeps its own
# test enable (the clock divider's gate opens on scan_mode).
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $scan_exempt} {
        set term [$inst findITerm SE]
        $term disconnect
        $term connect $enable_net
    }
}
global_connect

# CELLS AT MACRO PINS
# A level can hold a cell in a small region outside the macro edge that carries a given pin
# (place_beside_pins in its setup, pairs of a cell and a macro pin), for a register that serves that pin.
# Global placement ignores regions, and the legalizer moves a cell only a short way, so each cell stands
# fixed at its region's center during global placement and is legalized inside the region.
set held_cells {}
if {[info exists place_beside_pins]} {
    set reach [ord::microns_to_dbu $place_beside_reach]
    set depth [ord::microns_to_dbu $place_beside_depth]
    foreach {cell pin} $place_beside_pins {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
        lassign [split $pin /] macro_name term_name
        set macro [$block findInst $macro_name]
        set pin_box [[$macro findITerm $term_name] getBBox]
        set outline [$macro getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gaps [list \
            south [expr {$pin_y - [$outline yMin]}] north [expr {[$outline yMax] - $pin_y}] \
            west [expr {$pin_x - [$outline xMin]}] east [expr {[$outline xMax] - $pin_x}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        switch $side {
            south {set box [list [expr {$pin_x - $reach}] [expr {[$outline yMin] - $depth}] [expr {$pin_x + $reach}] [$outline yMin]]}
            north {set box [list [expr {$pin_x - $reach}] [$outline yMax] [expr {$pin_x + $reach}] [expr {[$outline yMax] + $depth}]]}
            west {set box [list [expr {[$outline xMin] - $depth}] [expr {$pin_y - $reach}] [$outline xMin] [expr {$pin_y + $reach}]]}
            east {set box [list [$outline xMax] [expr {$pin_y - $reach}] [expr {[$outline xMax] + $depth}] [expr {$pin_y + $reach}]]}
        }
        set region [odb::dbRegion_create $block beside_[string map {/ _} $pin]]
        odb::dbBox_create $region {*}$box
        $region addInst $inst
        $inst setLocation [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
        puts "$cell held at $pin ($side edge)"
    }
}

# GROUPS HELD IN PLACE
# A level can hold the registers and clock gates of a group (place_groups in its setup: a name pattern,
# the center x and y of a region in um, and its width and height), for a stage whose place the level's
# plan decides. They stand fixed at the region's center during global placement, like the cells above,
# and are legalized inside the region; the group's logic follows them.
if {[info exists place_groups]} {
    foreach {pattern x y width height} $place_groups {
        set center_x [ord::microns_to_dbu $x]
        set center_y [ord::microns_to_dbu $y]
        set half_w [expr {[ord::microns_to_dbu $width] / 2}]
        set half_h [expr {[ord::microns_to_dbu $height] / 2}]
        set region [odb::dbRegion_create $block group_[regsub -all {[^A-Za-z0-9]+} $pattern _]]
        odb::dbBox_create $region [expr {$center_x - $half_w}] [expr {$center_y - $half_h}] \
            [expr {$center_x + $half_w}] [expr {$center_y + $half_h}]
        set count 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
            $region addInst $inst
            $inst setLocation $center_x $center_y
            $inst setPlacementStatus FIRM
            lappend held_cells $inst
            incr count
        }
        if {!$count} {
            error "place_groups: no register or clock gate matches $pattern"
        }
        puts "$pattern: $count registers and clock gates held at ($x, $y) um"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

# LOGIC CONES BESIDE THEIR REGISTERS
# A level can name groups of registers and clock gates (place_cone_groups in its setup, name patterns)
# whose input logic belongs beside them: the combinational cells that feed their data and enable pins,
# back to the nearest register, port or macro and at most place_cone_depth cells deep, move to the
# centroid of the group. Global placement strung such a cone between a port and a register far away, so
# that the port's path crossed the die and came back.
if {[info exists place_cone_groups]} {
    source [file join [file dirname [info script]] place_cones.tcl]
}

# SCAN CHAINS
# The placed scan flops are cut by x into equal strips, one chain each, west to east as the scan ports
# stand on the spine edge. A chain runs up the west half of its strip and down the east half, so that it
# starts and ends near its own ports. SDFH has only QN, so every flop inverts the shifted data.
# A level whose chains run through its partitions (scan_in_port unset) stitches them in its own scan.tcl.
if {![info exists scan_in_port]} {
    source $scripts/scan.tcl
} else {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

        set input [$block findBTerm ${scan_in_port}\[$chain\]]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${scan_in_port}\[$chain\]]
            $input connect $previous
        }
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_out]
                [$inst findITerm QN] connect $previous
            }
        }
        set output [$block findBTerm ${scan_out_port}\[$chain\]]
        $output disconnect
        $output connect $previous
    }
    puts "scan chains: $scan_chains of up to $chain_length flops"
}

# SCAN ENABLE TREE
# repair_design buffers a net along its Steiner tree, and over the thousands of scan enable pins that gave
# a chain of over a hundred buffers. The pins are first split into regions of the core, each driven by a
# buffer at the centre of its pins, so that repair only buffers the short nets inside a region and the
# net that joins the region buffers.
# Inside a region, repair left leaf nets of 45 enable pins on one buffer, whose routed wire took the far
# pins to 152 ps at SS although the placement estimate stayed under the limit (run R19). Each region's pins
# are therefore halved across their longer side until a group holds at most leaf_pins pins, and each group
# gets a buffer of its own.
proc split_pins {entries leaf_pins} {
    if {[llength $entries] <= $leaf_pins} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] $leaf_pins] \
        [split_pins [lrange $sorted $half end] $leaf_pins]]
}

proc place_driver {block master name input entries} {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry term x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $entries]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $branch
    foreach entry $entries {
        set term [lindex $entry 0]
        $term disconnect
        $term connect $branch
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    return $branch
}

proc build_region_tree {net master columns rows prefix leaf_master leaf_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [expr {[$core dx] / double($columns)}]
    set height [expr {[$core dy] / double($rows)}]
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} {
            continue
        }
        lassign [$term getAvgXY] found x y
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
        set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
        lappend region($column,$row) [list $term $x $y]
    }
    set index 0
    set leaves 0
    foreach key [lsort [array names region]] {
        set branch [place_driver $block $master ${prefix}_$index $net $region($key)]
        set groups [split_pins $region($key) $leaf_pins]
        if {[llength $groups] > 1} {
            foreach group $groups {
                place_driver $block $leaf_master ${prefix}_${index}_leaf_$leaves $branch $group
                incr leaves
            }
        }
        incr index
    }
    puts "$prefix: $index region buffers, $leaves leaf buffers of up to $leaf_pins pins"
}

if {[info exists scan_enable_regions]} {
    build_region_tree [[$block findBTerm $scan_enable_port] getNet] $scan_enable_buffer {*}$scan_enable_regions \
        scan_enable_region $scan_enable_leaf_buffer $scan_enable_leaf_pins
}

# PORT BUFFERS AND REPAIR
# buffer_ports passes over the scan enable, which the functional constraints hold by case analysis, so it
# gets its port buffer by insert_buffer. The case analysis is released for repair, which passes over a
# constant net, so that the enable's tree also meets the slew limit.
estimate_parasitics -placement
buffer_ports
set enable_box [[$block findBTerm $scan_enable_port] getBBox]
insert_buffer -buffer_cell [lindex [get_lib_cells */$scan_enable_buffer] 0] -net [get_nets $scan_enable_port] \
    -buffer_name scan_enable_port_buffer -net_name scan_enable_port_net \
    -location [list [ord::dbu_to_microns [$enable_box xCenter]] [ord::dbu_to_microns [$enable_box yCenter]]]
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_files(func)
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# LEGALIZATION
detailed_placement

# SETUP REPAIR
# Setup repair can leave a few nets over the slew limit, so the electrical repair runs once more.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 10
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage place

write_db $results/3_place.odb
