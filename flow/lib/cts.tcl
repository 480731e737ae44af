set stage_input 3_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers.
# Their clock pins are taken off the clock net here and hung on the register tree below.
set macro_clock_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $term
    }
}
foreach term $macro_clock_pins {
    $term disconnect
}

# CLOCK GATES
# Synthesis maps every gate to the smallest ICG. Each one drives a subtree of its own, so a stronger gate
# shortens the gated branches, and with them the delay that balancing adds to the free branches.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# TREE
foreach buffer [lsort -unique [concat $clock_root_buffer $clock_buffers $clock_sram_buffer]] {
    unset_dont_use [get_lib_cells */$buffer]
}
estimate_parasitics -placement
source $scripts/clock.tcl

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest
# last-level buffer. The SRAM is then clocked through as many levels as the registers around it, and its
# heavy clock pin stays off the leaf nets. Leaves behind a clock gate are passed over.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
        continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
        }
    }
}

set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
set index 0
foreach term $macro_clock_pins {
    set macro [$term getInst]
    if {![info exists sram_net($macro)]} {
        lassign [$term getAvgXY] found x y
        set nearest ""
        set nearest_distance 1e30
        foreach leaf $leaf_buffers {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $leaf
            }
        }
        set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
        set sram_net($macro) [odb::dbNet_create $block clknet_sram_$index]
        $sram_net($macro) setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $sram_net($macro)
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%s beside %s, fed like %s" [$buffer getName] [$macro getName] [$nearest getName]]
        incr index
    }
    $term connect $sram_net($macro)
}

# PROPAGATED CLOCK
# Port budgets count from the built tree's mean arrival, so the constraints are read again, on the tree's
# parasitics.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_files(func)
repair_design
detailed_placement

# TIMING REPAIR
# Hold is repaired at the fast corner with a margin, because hold inside a block reads a few picoseconds
# worse when the whole block is timed flat.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_insertion cts
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.txt

write_db $results/4_cts.odb
