source [file join [file dirname [info script]] load.tcl]

# NETLIST
# ABC's fanout buffers are taken out here. repair_design buffers the placed netlist again.
remove_buffers

# OUTLINE, MACROS, PINS AND TAPS
source $scripts/floorplan.tcl

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/2_floorplan.odb
