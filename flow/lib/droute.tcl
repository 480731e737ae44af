set stage_input 5_grt.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Detailed routing takes most of the flow's time and scales with threads, so it may get more than the
# other stages.
if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
}

# DETAILED ROUTE
read_guides $results/5_grt.guide
detailed_route -output_drc $reports/droute_drc.rpt -save_guide_updates -verbose 1

write_db $results/6_route.odb
