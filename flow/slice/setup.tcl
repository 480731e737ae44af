# DESIGN
set design sgw_slice
set level slice
set project [file normalize [file join [file dirname [info script]] .. ..]]
set results $project/build/slice
# A trial run can write to a build folder of its own.
if {[info exists ::env(FLOW_RESULTS)]} {
    set results [file normalize $::env(FLOW_RESULTS)]
}
set reports $results/reports
set scripts $project/flow/slice
set kit $project/build/kit
set threads 4

set rtl_files {}
foreach name {sgw_pkg sgw_skid sgw_bank_ram sgw_table_ram sgw_halo_ram sgw_bank_arb sgw_table sgw_face_server_queue
        sgw_face_server sgw_requester sgw_halo sgw_window sgw_fill sgw_slice} {
    lappend rtl_files $project/rtl/$name.sv
}

# The latch model of sgw_clock_gate is for simulation. Synthesis reads the kit's integrated clock gate instead.
set synth_replacements [list $project/flow/lib/sgw_clock_gate_asap7.v]

source $project/flow/lib/kit.tcl
set macros $sram_macros
set macro_lefs $sram_lefs
foreach corner $view_corners {
    set macro_libs($corner) $sram_libs
}

# SLVT is kept for the clock tree, which frees it again for its own buffers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

# SYNTHESIS
# Logic maps to LVT and RVT, the flops to LVT.
set synth_flavors {LVT RVT}
set synth_flop_flavor LVT
set synth_delay_ps 1000
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set flop_cells {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}

# FLOORPLAN
# The outline comes from a full synthesis of the slice and its first route. Utilization counts standard
# cells, taps and macros over the core, at the end of the flow.
#   macros: 4 x 16.72 x 84.0 + 16.72 x 42.0 + 2 x 8.36 x 33.6                  6,882 um2
#   cells at synthesis: 33,373 cells, 6,366 flops                              4,401 um2
#   less ABC's fanout buffers, removed at the floorplan                         -220 um2
#   scan flops, 6,366 x 0.073 um2                                               +464 um2
#   taps, port buffers, scan enable tree and repair at placement                +743 um2
#   clock tree, hold buffers (50 ps on every SRAM input) and repair            +620 um2
#   routed cells                                                               6,008 um2
#   core at 53%: (6,882 + 6,008) / 0.53                                       24,321 um2
# The slice keeps w = 1.25 h + 51, so that four slices across and two rows with the 90 um spine, 10 um
# channels and margins give the 2.5:1 block. Height is a whole number of rows, and width a multiple of
# 0.432 um (site and M5 pitch), so that the top can place every copy on its grid. With a 1.08 um core
# inset this is 203.904 x 122.85 um, a core of 24,348 um2.
set die_width 203.904
set die_height 122.85
set core_inset 1.08
set utilization_target 53

# Macro halos are cut out of the rows, wider at the sides by a strip for pin access.
set macro_halo 1.08
set pin_access_keepout 1.08
set bank_channel 15.12
set pin_layer M5
set pin_length 0.4

# POWER GRID
# A clock buffer draws about 35 uA through its rail, at 28 ohm per um, to the nearest M2-M5 via stack.
# M5 straps every 2.7 um keep that run short, at the row ends beside the macros too. Above and below each
# macro the core grid reaches half-way into the row keep-out, so the first rail beyond it gets via stacks.
# The M6 pins are as wide as the top's M7 straps, because the top's sign-off analysis draws each slice's
# current at the middle of these pins.
set rail_width 0.018
set grid_pin_layers {M6}
set core_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
    {layer M6 width 0.544 spacing 0.096 pitch 5.4 offset 0.513}
}
set core_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
}
set macro_grid_halo {1.08 0.54 1.08 0.54}
set macro_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
}
set macro_connects {
    {-layers {M4 M5}}
    {-layers {M5 M6}}
}

# PLACEMENT
set place_density 0.62
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt {}
# The scan enable reaches every flop. Its pins are split into 8 x 4 regions of about 200 flops, each with
# a buffer of its own, ahead of repair, and each region into leaf groups of 16 to 32 pins.
set scan_enable_regions {8 4}
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_pins 32
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_L

# CLOCK TREE
set clock_port clk
# SLVT buffers and gates keep the tree inside its 230 ps share of the insertion delay at SS with the
# derate. They are a few hundred cells, far below the 25% ceiling.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sram_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_layer_rules $kit/clock_layers_slice.tcl
set insertion_budget_ps 230

# TIMING REPAIR
# Hold margin in ps, kept for flat timing at the top, which reads hold inside a block 4 to 6 ps worse.
set hold_margin_ps 8

# ROUTING
set signal_layers M2-M6
set max_signal_layer M6
set route_adjustment 0.25
# The routed slice (run R14) read 15 ps worse setup and slews up to 200 ps where global routing had
# seen -6 ps and 51 pins over the limit, so repair at global route keeps margins.
set route_setup_margin_ps 25
set route_slew_margin 20

# SIGN-OFF CONSTRAINTS
set sdc_modes {func shift}
set sdc_files(func) $scripts/func.sdc
set sdc_files(shift) $scripts/shift.sdc
