# OUTLINE
# The slice is drawn as a north slice: window pins on the north edge, the spine on the south. South slices
# are the same block placed MX at the top.
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]
set site_width 0.054
set m4_pitch 0.048

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# BANKS
# The four banks stand in two facing pairs, one at each end. In a pair the west bank is MY and the east bank
# R0, so their pin edges face each other across a channel that holds the pair's bank logic. The banks are
# centered in height, which leaves strips above and below them for wiring around the pair on M2 to M4.
set banks [instances_of fakeram_256x128]
set bank_width 16.72
set bank_height 84.0
set bank_y [snap [expr {$core_y0 + ($core_y1 - $core_y0 - $bank_height) / 2}] $m4_pitch]
set west_inner_x [snap [expr {$core_x0 + $bank_width + $bank_channel}] $site_width]
set east_outer_x [snap [expr {$core_x1 - $bank_width}] $site_width]
set east_inner_x [snap [expr {$east_outer_x - $bank_channel - $bank_width}] $site_width]
place_fixed [lindex $banks 0] $core_x0 $bank_y MY
place_fixed [lindex $banks 1] $west_inner_x $bank_y R0
place_fixed [lindex $banks 2] $east_inner_x $bank_y MY
place_fixed [lindex $banks 3] $east_outer_x $bank_y R0

# TABLE AND HALO BUFFERS
# These sit toward the spine edge in the middle, close to the face server, requester and fill logic that
# use them. The table faces east onto that logic. The two halo buffers face each other across a channel
# for their write and read logic, next to the rsp_in pins.
set table [instances_of fakeram_256x64]
set halo_buffers [instances_of fakeregfile_128x64]
set table_width 16.72
set halo_width 8.36
set logic_gap 16.2
set halo_channel 12.96
set group_width [expr {$table_width + $logic_gap + 2 * $halo_width + $halo_channel}]
set group_x [snap [expr {($core_x0 + $core_x1 - $group_width) / 2}] $site_width]
set group_y [snap [expr {$core_y0 + 8.64}] $m4_pitch]
set halo_west_x [snap [expr {$group_x + $table_width + $logic_gap}] $site_width]
set halo_east_x [snap [expr {$halo_west_x + $halo_width + $halo_channel}] $site_width]
place_fixed [lindex $table 0] $group_x $group_y MY
place_fixed [lindex $halo_buffers 0] $halo_west_x $group_y MY
place_fixed [lindex $halo_buffers 1] $halo_east_x $group_y R0

# ROWS AND TAPS
# Rows are cut a halo's width around every macro. Beside the macros the cut is wider by the pin-access
# strip, so that the router reaches every M4 pin on its own track with no cell in the way. Taps stand every
# 25 um and at both ends of every row, so the short rows in the bank channels have a tap at each end.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$macro_halo + $pin_access_keepout}] -halo_width_y $macro_halo

# PINS
# Pins are on M5 tracks, spread evenly over the edge in the order of the groups below.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_edge_pins {names y low high} {
    global pin_layer pin_length
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set x [expr {[snap [expr {$position - 0.012}] 0.048] + 0.012}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length] \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set window_pins [port_names {win_data[*] win_tag[*] win_last win_valid win_ready}]
place_edge_pins $window_pins [expr {$die_height - $pin_length / 2}] [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# The clock pin goes to the middle of the spine edge, where the top's tree reaches it. The scan ports are
# spread over the edge in pairs, west to east, one pair for each strip of the slice that a chain covers.
set spine_pins [port_names {
    fill_data[*] fill_valid fill_last fill_ready
    tgt_coord[*] tgt_tag[*] tgt_background[*] tgt_valid tgt_ready
    req_out_data[*] req_out_dest[*] req_out_valid req_out_ready req_in_data[*] req_in_valid req_in_ready
    rst_n cfg_slice[*]
    rsp_in_meta[*] rsp_in_data[*] rsp_in_valid rsp_out_meta[*] rsp_out_data[*] rsp_out_dest[*] rsp_out_valid rsp_out_ready
    stat_* scan_en
}]
set spine_pins [linsert $spine_pins [expr {[llength $spine_pins] / 2}] clk]
set pin_count [expr {[llength $spine_pins] + 2 * $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {int(($chain + 0.5) * $pin_count / $scan_chains)}]
    set spine_pins [linsert $spine_pins $index ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\]]
}
place_edge_pins $spine_pins [expr {$pin_length / 2}] [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]
