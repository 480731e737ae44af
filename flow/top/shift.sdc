# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# In shift mode the divider's gate passes every clk pulse, so clk_ctl is the gate's output at the clk period.
# It keeps its name, so that the AXI4-Lite ports are timed to the control registers' clock in both modes:
# against the core clock's mean arrival, their inputs' hold was judged from a reference about 40 ps ahead
# of the control registers' clock (run R31, 51 endpoints at FF).
set divider_gate [get_cells -filter "ref_name =~ ICGx*" u_clk_div*]
create_generated_clock -name clk_ctl -source [get_ports clk] -edges {1 2 3} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_mode high, so the divider's gate passes clk and the resets stay released. scan_en is left
# free, so that capture paths through the bypassed control clock are timed as well.
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the flow's own timer leaves the
# registers behind the divider's gate untimed in this mode. Sign-off times them.
set_case_analysis 1 [get_ports scan_mode]

# LONG-LIFE DERATES AND LIMITS
set_timing_derate -late -cell_delay 1.0815
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The slice's timing views carry the slice's own derates in every arc, so no cell derate is applied to them
# again here. A flat netlist has no such cell.
set hardened_blocks [get_lib_cells -quiet */sgw_slice]
if {[llength $hardened_blocks]} {
    set_timing_derate -early -cell_delay 1.0 $hardened_blocks
    set_timing_derate -late -cell_delay 1.0 $hardened_blocks
}

set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# BOUNDARY
# The timing views of the top are written without the port driver, because write_timing_model would
# count it into every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# SCAN
# The tester drives scan_in and scan_en at any time from the clk edge to 5 ns after it, half of the 10 ns
# shift period, so their input delay spans 0 to 5 ns: the maximum times the first flops' setup for a drive
# as late as mid-cycle, and the minimum their hold for a drive at the edge itself. It strobes scan_out 5 ns
# before the next edge and needs it held until that edge, so scan_out's output delay is 5 ns at most and
# 0 ns at least. Like every port budget, the delays count from the registers' mean clock arrival.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The tester drives and samples the functional ports with the functional budgets: the streams, the windows
# and ctl_phase on clk, the AXI4-Lite ports on clk_ctl.
set stream_inputs [get_ports {tgt_data[*] tgt_valid fill_tdata[*] fill_tlast fill_tvalid}]
set stream_outputs [get_ports {tgt_ready fill_tready ctl_phase}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

set window_inputs [get_ports win*_ready]
set window_outputs [get_ports {win*_data[*] win*_tag[*] win*_last win*_valid}]
set_input_delay {*}$core -max 400 $window_inputs
set_input_delay {*}$core -min 0 $window_inputs
set_output_delay {*}$core -max 400 $window_outputs
set_output_delay {*}$core -min 0 $window_outputs

set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 1000 $axil_inputs
set_input_delay {*}$control -min 0 $axil_inputs
set_output_delay {*}$control -max 1000 $axil_outputs
set_output_delay {*}$control -min 0 $axil_outputs

# RESETS
set_input_delay {*}$core 0 [get_ports {rst_n ctl_rst_n}]

# Both resets are asynchronous and enter two-flop synchronizers on clk. Only the wire to the first stage is
# bounded, and hold is not checked, because the synchronizer absorbs any arrival.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
