# One corner is loaded per session. With several loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
set ::clock_tree_built 1
set ::views_without_driver 1
set stage_input final.odb
source [file join [file dirname [info script]] load.tcl]

set corner [lindex $corners 0]
set tag [string tolower $corner_tag($corner)]
set views $results/views
file mkdir $views

# TIMING VIEW
read_spef $results/final.spef
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

# ABSTRACT
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
