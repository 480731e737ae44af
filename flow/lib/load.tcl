source $::env(FLOW_SETUP)
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
}
set_thread_count $threads
file mkdir $results $reports

# LIBRARIES
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $kit_libs($corner) $macro_libs($corner)] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists stage_input]} {
    read_db $results/$stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $results/1_synth.v
    link_design $design
}

# PARASITIC ESTIMATES
source $platform/setRC.tcl
source $clock_layer_rules
if {[info exists stage_input]} {
    set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
}

# ROUTED PARASITICS
# The technology LEF gives the cuts no resistance, so they take the platform's via figures first, which
# setRC.tcl gives in kilohms. The kit has one set of extraction rules for every corner. The extraction
# annotates one corner only, so the SPEF is written and read back to annotate all of them.
# A SPEF read once, without a corner, leaves the fast corner's wiring unannotated in a session that loads
# both corners: run R55's flow read 148.1 ps of slew at place46351/A at FF, where sign-off and a session
# with the SPEF read for each corner read 152.6 ps. So every corner reads it.
proc read_routed_spef {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
proc extract_routed {spef} {
    global platform extraction_rules
    foreach line [split [exec cat $platform/setRC.tcl] \n] {
        if {[regexp {set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via kilohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_routed_spef $spef
}

# REPAIR SCOPE
# A repair_design that may change only some nets runs with every other signal net held as dont_touch. It
# returns the number of nets held.
proc repair_design_on {open_nets args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
                || [dict exists $open_nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
    return [llength $held]
}

# CONSTRAINTS
set mode [lindex $sdc_modes 0]
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
# The port delays take their reference register from the clock arrivals at the moment the SDC is read. Once
# the tree is built, the database's parasitics therefore come first, so that the flow picks the register
# that sign-off picks on the extracted layout. Read without them, the reference made the flow see the
# window ready inputs' hold 5 to 19 ps away from sign-off (run R36), and placement estimates still left
# 18 ps (run R39). A routed database takes the SPEF that its stage wrote beside it, since an extraction
# here changes what write_def later gives of the router's patches (4 M2 shapes missing from R39's GDS).
if {[info exists stage_input] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set spef $results/[file rootname $stage_input].spef
    if {$routed && [file exists $spef]} {
        read_routed_spef $spef
    } elseif {$routed} {
        extract_routed $results/[file rootname $stage_input]_constraints.spef
    } else {
        estimate_parasitics -placement
    }
}
read_sdc $sdc_files($mode)

# DONT USE
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# MODES
# The modes differ in the clock period and the scan case analysis only, so a switch releases the case
# analysis of the scan ports and reads the other file over the first.
# A level whose SDC gives ports input delays with a reference pin cannot read an SDC a second time, since
# OpenSTA can neither replace nor remove such a delay. There (mode_by_case in the setup) shift mode is the
# functional constraints with scan_en released and given the core clock's arrival, which is what the
# repairs need of it: the enable's slew, and hold on the enable and the scan inputs.
proc read_mode {mode} {
    global sdc_files mode_by_case
    foreach port {scan_en scan_mode} {
        if {[llength [get_ports -quiet $port]]} {
            unset_case_analysis [get_ports $port]
        }
    }
    if {![info exists mode_by_case]} {
        read_sdc $sdc_files($mode)
        return
    }
    set_case_analysis 0 [get_ports scan_mode]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } elseif {![info exists ::scan_enable_delay_set]} {
        set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports scan_en]
        set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
        set ::scan_enable_delay_set 1
    }
}

