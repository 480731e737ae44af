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

# CONSTRAINTS
set mode [lindex $sdc_modes 0]
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
read_sdc $sdc_files($mode)

# PARASITIC ESTIMATES
source $platform/setRC.tcl
source $clock_layer_rules
if {[info exists stage_input]} {
    set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
}

# DONT USE
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
