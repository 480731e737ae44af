# DESIGN
set design sgw_top
set level top
set project [file normalize [file join [file dirname [info script]] .. ..]]
set results $project/build/top
# A trial run can write to a build folder of its own.
if {[info exists ::env(FLOW_RESULTS)]} {
    set results [file normalize $::env(FLOW_RESULTS)]
}
set reports $results/reports
set scripts $project/flow/top
set kit $project/build/kit
set threads 4

set rtl_files {}
foreach name {sgw_pkg sgw_clock_gate sgw_reset_sync sgw_clk_div sgw_top_skid sgw_top_arbiter sgw_dispatch
        sgw_fill_dist sgw_req_xbar sgw_rsp_xbar sgw_event_counters sgw_regs sgw_axil sgw_top} {
    lappend rtl_files $project/rtl/$name.sv
}

# The latch model of sgw_clock_gate is for simulation. Synthesis reads the kit's integrated clock gate instead.
set synth_replacements [list $project/flow/lib/sgw_clock_gate_asap7.v]

source $project/flow/lib/kit.tcl

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# SLICE VIEWS
# The slice flow writes its abstract and one timing view per corner under build/slice/views. Until it has,
# the top runs on a stand-in of the planned 184 x 106 um outline, written by slice_placeholder.py.
set macros {sgw_slice}
set slice_views $project/build/slice/views
set slice_lef $slice_views/sgw_slice.lef
set slice_ready [file exists $slice_lef]
foreach corner $view_corners {
    set slice_libs($corner) $slice_views/sgw_slice_[string tolower $corner_tag($corner)].lib
    set slice_ready [expr {$slice_ready && [file exists $slice_libs($corner)]}]
}
if {!$slice_ready} {
    set slice_lef $results/placeholder/sgw_slice.lef
    foreach corner $view_corners {
        set slice_libs($corner) $results/placeholder/sgw_slice.lib
    }
}
set slice_gds $project/build/slice/final.gds
set macro_lefs [list $slice_lef]
foreach corner $view_corners {
    set macro_libs($corner) [list $slice_libs($corner)]
}

# SYNTHESIS
# Spine logic maps to LVT and RVT, the flops to LVT. SLVT is left to repair and the clock trunk.
set synth_flavors {LVT RVT}
set synth_flop_flavor LVT
set synth_delay_ps 1000
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898


# FLOORPLAN
# Four slices and three channels across, two slice rows and the spine down. Margins and channels in um.
set channel 10.0
set margin_x 10.0
set margin_y 6.0
set spine 90.0
set core_inset 1.08
set slice_halo 0.54
set macro_grid 0.432

# POWER GRID
# M1-M2 rails with M5 and M6 straps feed the spine's cells, and M7 straps every 10.8 um join them to the
# mesh. Each slice draws about 75 mA a rail, which reaches its M6 pins through M7 straps of the macro grid
# every 2.7 um, the slice's own M5 pitch. The floorplan places these and the M8 and M9 mesh, since they
# follow the slice outline and the bump grid.
# The cut pitches keep the V6, V7 and V8 arrays within the deck's spacing, which pdngen's defaults break.
set rail_width 0.018
set grid_pin_layers {M9}
set core_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 10.8 offset 1.0}
    {layer M6 width 0.288 spacing 0.096 pitch 21.6 offset 2.0}
    {layer M7 width 0.544 spacing 0.48 pitch 10.8 offset 3.0}
}
set core_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
    {-layers {M6 M7} -cut_pitch 0.078}
    {-layers {M7 M8} -cut_pitch 0.078}
    {-layers {M8 M9} -cut_pitch 0.114}
}
# Above and below the slices the macro grid ends at the slice edge. A halo there leaves a strip of rows
# too narrow for the core straps, which pdngen cannot repair (PDN-0179).
set macro_grid_halo {0.54 0 0.54 0}
set macro_straps {}
set macro_connects {
    {-layers {M6 M7} -cut_pitch 0.078}
    {-layers {M7 M8} -cut_pitch 0.078}
}
set slice_strap_pitch 2.7
set slice_strap_width 0.544
set slice_strap_spacing 0.48

# Bumps stand on a 50 um grid under 16 um pads. M8 and M9 straps come in nine VDD-VSS pairs a bump pitch,
# 1.76 um wide at the deck's 1.0 um spacing for wide metal, so three straps of each net lie under every
# pad. At a third of each layer per net, the mesh carries a slice's current 21 um across to the nearest
# column of pads.
set bump_pitch 50.0
set pad_size 16.0
set mesh_pairs_per_bump 9
set mesh_width 1.76

# PLACEMENT
set place_density 0.55

# Each slice's reset branch register stands in the spine beside the slice's rst_n pin, so that the
# register drives a short net and its long path is the one from the core reset synchronizer.
set place_beside_pins {}
for {set s 0} {$s < 8} {incr s} {
    lappend place_beside_pins slice_rst_n\[$s\] u_slice$s/rst_n
}
set place_beside_reach 5.0
set place_beside_depth 4.0
# The dispatcher's two stages are held in regions of about 40 x 40 um, at places set in the frozen
# outline. The spine stage drives the target pins of all eight slices and takes their readies, so it
# stands at the die center: left free, placement put it at x 101 to 120 um beside the target ports (run
# R26), so that the ready of u_slice7 ran 640 um to its clock gates and setup missed by 76 ps on global
# routes. The port stage takes the target ports and stands beside them on the west edge: with only the
# spine stage held (run R27), placement pulled the port stage's registers to the center too, except its
# ready, and tgt_valid ran to x 254 um and back into the ready (-131.0 ps on global routes). The port
# stage's input logic, the owner of the target on offer and its choice among the slices' credits, stays
# beside its registers.
# The dispatcher's reset branch register stands just south of the port stage. The output tgt_ready is
# the port stage's ready and-ed with it and has the port's 500 ps budget, while its loads at the center
# are the spine registers' resets, which have a whole cycle. Midway between the stages, where the skid
# stages' ready returns had put it, it missed by 45.9 ps into tgt_ready at placement.
set place_groups [list \
    u_dispatch.spine_* 432.864 174.015 40.0 40.0 \
    u_dispatch.port_* 22.0 198.0 40.0 36.0 \
    dispatch_rst_n 22.0 172.0 40.0 16.0]
set place_cone_groups {u_dispatch.port_*}
set place_cone_depth 8

set scan_chains 16
set scan_enable_port scan_en
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt {u_clk_div.u_gate.u_icg}
set scan_sync_first_stages {*_reset_sync.first_rst_n}
# The scan enable reaches the spine's flops and the eight slices' enable pins. Its pins are split into
# 16 x 4 regions of the core, each with a buffer of its own, ahead of repair, and each region into leaf
# groups of at most 32 pins.
set scan_enable_regions {16 4}
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_pins 32
# The boundary delays take reference pins, so repairs switch modes by case analysis.
set mode_by_case 1
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# The trunk uses SLVT buffers on wide M6-M7 wire, with its width and spacing from the kit's clock layer
# rules. The register tree uses SLVT buffers too: with LVT ones the tree builder's tree alone reached the
# registers 70 ps later, behind the slices' registers. Leaf clusters of 12 flops within 20 um keep the
# slew at the top's register clock pins under 50 ps at SS, where clusters of 30 within 50 um reached
# 183 ps. Delay buffers of about 20 ps set the branches.
set clock_port clk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_layers {M6 M7}
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 12
set clock_cluster_diameter 20
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step_ps 20.0
# A delay buffer ahead of the register tree's root or a slice driver drives a 12x buffer's input, and one
# such buffer moved the registers 27 to 30 ps on global routes in run R25; at the 20 ps step the balance
# overshot by 13 to 15 ps each round and went on adding buffers.
set balance_step_ps 28.0
# On the routed block the slices' registers arrive later against the top's registers than on the tree
# stage's global routes: 45 ps in run R49, where the global routes put the top's registers 28 ps late and
# the slice pins 15 ps early. The balance aims the slices that much ahead of the top's registers, and the
# ECO stage reports the balance on the extracted wiring (eco_balance.txt).
set balance_route_offset_ps 43.0
# The ECO stage trims the routed balance by flavor swaps on the clock's delay cells (clock_balance.tcl). On
# run R54's final database win3_ready missed setup by 7.9 ps and the status outputs of slice 3 had 9.1 ps to
# spare, and swapping both delay cells ahead of the register tree to SLVT moved the top's registers 10.4 ps
# earlier, which left 3.1 and 0.5 ps.
set window_ready_slack_ps 4.0
set delay_trim_tolerance_ps 2.5
# The column buffers' clearance from the spine's M7 straps.
set trunk_strap_clearance 1.0
set lockup_buffer BUFx2_ASAP7_75t_SL
set control_reach_um 60.0
set leaf_reach_um 30.0
set tree_wire_um 90.0
set clock_layer_rules $kit/clock_layers_top.tcl
# The slice's registers arrive at its clock pin plus the mean of its own tree, which the slice's slow view
# session writes beside the views. The constant of 192 ps that stood here came from run R15's slice.
set slice_clock_file $slice_views/sgw_slice_clock.txt
set trunk_budget_ps 340
set control_budget_ps 714
set insertion_budget_ps 595

# TIMING REPAIR
# Setup repair stops after a bounded effort, because the spine's longest paths need more than sizing.
set hold_margin_ps 8
set eco_hold_script $scripts/eco_ports.tcl
set eco_report_script $scripts/clock_balance.tcl
# The ECO stage's global routes read the spine's long nets far slower than their extraction did, so its
# slew repairs keep to the nets that it changes and those over a limit on the extracted wiring. In run R50
# the net into u_slice7/req_in_data[30] read 183.6 ps of slew on them against 83.7 ps extracted, and six
# LVT repeaters put on it took the path from -3.6 to -179.6 ps.
set eco_slew_scope changed
set eco_slew_watch_ps 120
# It keeps the placement's and repair_design's buffers too: allowed to remove them at the tree stage, it took
# 109 out and left the broadcast of tgt_coord[6] to the east slices with 732 ps of slew and 243 ps of wire
# delay into u_slice7 (run R26, -141.2 ps).
set repair_setup_options {-skip_last_gasp -max_passes 5 -max_iterations 3000 -skip_buffer_removal}
# Setup repair on global routes keeps the repeaters of the spine nets. Allowed to remove buffers, it took
# 361 of them out in a trial and left a 1.9 ns unbuffered wire into slice 3 (WNS -141 ps before the repair,
# -1,793 ps after it).
set route_repair_setup_options {-skip_last_gasp -max_passes 10 -skip_buffer_removal}
# The flavor-swap stage leaves setup margin for flat timing, which in run R55 read the paths from slices 3
# and 7 into the event counters 1.6 ps worse than the slice's timing views did (-0.6 against +1.0 ps).
set vt_setup_margin_ps 5

# ROUTING
set signal_layers M2-M7
set max_signal_layer M7
set route_adjustment 0.25
# Margins at global route as in the slice, whose extraction read 15 ps worse setup and slews up to
# 200 ps after global routing had seen -6 ps.
set route_setup_margin_ps 25
set route_slew_margin 20
# The global route must end without overflow, since the repair on global routes reroutes incrementally
# and stops at any overflow (GRT-0232).
set route_global_options {-congestion_iterations 50}
# The ECO and hold stages build their global routes again from scratch, and plain routes put long spine nets
# on M2 there (net62287, 106.4 um to u_slice7/req_in_data[30], where the route stage had M4). Resistance-aware
# routes keep them on upper layers: run R54 drew that net on M6 and ended at -7.3 ps of setup, against
# -25.9 ps in R52.
set eco_route_global_options {-congestion_iterations 50 -resistance_aware}

# SIGN-OFF CONSTRAINTS
set sdc_modes {func shift}
set sdc_files(func) $scripts/func.sdc
set sdc_files(shift) $scripts/shift.sdc
