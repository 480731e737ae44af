# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $core_straps {
    dict with strap {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}
foreach connect $core_connects {
    add_pdn_connect -grid core {*}$connect
}

# MACRO GRID
# The macros bring VDD and VSS out as M4 bars across their full width. Straps of their own cross the bars
# and join the core grid above.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo $macro_grid_halo
foreach strap $macro_straps {
    dict with strap {
        add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}
foreach connect $macro_connects {
    add_pdn_connect -grid macros {*}$connect
}

pdngen
