# One session writes one view. With several corners loaded, every timing view would get the slow corner's
# clock-to-output, which hides hold misses at the top. A session given a mode writes that mode's constraints.
set ::clock_tree_built 1
set constraints_only [info exists ::env(FLOW_MODE)]

# write_timing_model counts a port's driving cell into every arc, so the timing views are written without it.
set ::views_without_driver [expr {!$constraints_only}]
set stage_input final.odb
source [file join [file dirname [info script]] load.tcl]

set corner [lindex $corners 0]
set tag [string tolower $corner_tag($corner)]
set views $results/views
file mkdir $views

# CONSTRAINTS
# The SDC writer leaves out a derate of exactly 1.0, such as the top's on the slice's views, so the SDC's
# own section of derates and limits is added after the constraints as written.
if {$constraints_only} {
    set sdc_file $views/${design}_$mode.sdc
    write_sdc -digits 4 $sdc_file
    set channel [open $sdc_files($mode) r]
    set section {}
    set inside 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^# [A-Z][A-Z -]+$} $line]} {
            set inside [expr {$line eq "# LONG-LIFE DERATES AND LIMITS"}]
        }
        if {$inside} {
            lappend section $line
        }
    }
    close $channel
    if {![llength $section]} {
        error "no section of derates and limits in $sdc_files($mode)"
    }
    set channel [open $sdc_file a]
    puts $channel \n[join $section \n]
    close $channel
    puts "views: $sdc_file"
    exit
}

# PARASITICS
read_spef $results/final.spef

# NOMINAL MODEL
# write_timing_model sets the SDC's derates aside while it times the block, so its arcs are nominal. It
# gives the pins, their capacitance and which arcs exist. Every arc is timed again below with the derates,
# and once more without them, to be held against the model's own figure.
set nominal_lib $views/${design}_$tag.nominal.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $nominal_lib
set channel [open $nominal_lib r]
set nominal_lines [split [read $channel] \n]
close $channel
file delete $nominal_lib

# write_timing_model gives each output the load axis of its driver's table, so outputs on different cells
# have different axes (tgt_ready on a BUFx6f from 2.88 fF, run R35). The outputs are timed at every load of
# every axis, and each table is compared and written at its own loads.
set load_axis {}
foreach line $nominal_lines {
    if {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
        foreach value [split $values ,] {
            lappend load_axis [string trim $value]
        }
    }
}
set load_axis [lsort -real -unique $load_axis]
foreach line $nominal_lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> load_template]} {
        break
    }
}

# TIMING PROCS
# The worst setup and hold margin from an input to the checks it reaches, as write_timing_model defines
# them: the data delay less the capturing clock's latency, plus the check, for setup, and the reverse for
# hold. The data delay counts from the port, so the SDC's input delay drops out. Checks on clk_ctl,
# whose pin is inside the block, are kept too and later related to clk.
proc input_margins {port} {
    set margins {}
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1] {
            if {[$path_end is_output_delay]} {
                continue
            }
            set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            set check [$path_end margin]
            if {[$path_end min_max] eq "max"} {
                set key setup_rising,$rf
                set margin [expr {($data - $latency + $check) * 1e12}]
            } else {
                set key hold_rising,$rf
                set margin [expr {($latency - $data + $check) * 1e12}]
            }
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                dict set margins $key $margin
            }
        }
    }
    return $margins
}

# A pin's arrival is read from the last timing update, so every change of loads or derates is followed by one.
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

# Arrival of a clock edge or of clocked data at a pin, from the clock's edge at the block's clk pin. With
# master_only, a pin that only a generated clock reaches has none.
proc clocked_arrival {pin rf min_max {master_only 0}} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
    if {$path eq "NULL" || ![regexp {^\d+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} {
        return ""
    }
    set clock [sta::find_clock $name]
    if {$master_only && [$clock is_generated]} {
        return ""
    }
    set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
    return [expr {([$path arrival] - $edge_time) * 1e12}]
}

# The earliest and latest arrival of clk over the registers and macros that it clocks, as write_timing_model
# gives them. The clk_ctl registers are left out. At a hardened block the block's own clock tree is added,
# as its view gives it.
proc clock_tree_paths {} {
    global block_tree
    set paths {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[[$pin instance] cell] name]
        foreach rf {rise fall} {
            foreach min_max {min max} {
                set arrival [clocked_arrival $pin $rf $min_max 1]
                if {$arrival eq ""} {
                    continue
                }
                set latency $arrival
                if {[info exists block_tree($master,$min_max,$rf)]} {
                    set latency [expr {$arrival + $block_tree($master,$min_max,$rf)}]
                }
                set key ${min_max}_clock_tree_path,$rf
                if {[dict exists $paths $key] && [tcl::mathfunc::$min_max $latency [dict get $paths $key]] != $latency} {
                    continue
                }
                dict set paths $key $latency
                dict set paths $key,pin $arrival
            }
        }
    }
    return $paths
}

# Clock-to-output delay and transition of every output at each load of the model's tables. The fast view
# serves hold, so it takes the early arrival, and the others the late one.
proc output_tables {outputs min_max} {
    global load_axis
    set tables {}
    foreach load $load_axis {
        set_load $load $outputs
        update_arrivals
        foreach port $outputs {
            set name [get_full_name $port]
            set pin [sta::get_port_pin $port]
            foreach rf {rise fall} {
                dict lappend tables $name,cell_$rf [clocked_arrival $pin $rf $min_max]
                dict lappend tables $name,${rf}_transition [expr {[get_property $port slew_${min_max}_$rf]}]
            }
        }
    }
    set_load 0 $outputs
    return $tables
}

proc time_block {output_min_max transitions} {
    set figures {}
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set_load 0 $outputs
    foreach transition $transitions {
        set_input_transition $transition $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            dict for {key margin} [input_margins $port] {
                set margins [expr {[dict exists $figures $name $key] ? [dict get $figures $name $key] : {}}]
                dict set figures $name $key [concat $margins $margin]
            }
        }
    }
    set_input_transition 0 $inputs
    update_arrivals
    dict set figures clk [clock_tree_paths]
    dict for {key values} [output_tables $outputs $output_min_max] {
        lassign [split $key ,] name kind
        dict set figures $name $kind $values
    }
    return $figures
}

# BLOCK CLOCK TREES
# A hardened block's clock tree, read from the view of this corner that the level has loaded.
if {[info exists slice_libs]} {
    set channel [open $slice_libs($corner) r]
    set text [read $channel]
    close $channel
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    foreach {match min_max rise fall} [regexp -all -inline $pattern $text] {
        set block_tree(sgw_slice,$min_max,rise) $rise
        set block_tree(sgw_slice,$min_max,fall) $fall
    }
    if {[array size block_tree] != 4} {
        error "no clock tree paths in $slice_libs($corner)"
    }
}

# DERATED AND NOMINAL FIGURES
# The check arcs are timed at several input transitions, up to four times the limit, because a top that
# breaks the limit at a block pin reads its margin from the table. The model itself is timed with sharp
# inputs.
set input_transitions {0 50 150 300 600}
set output_min_max [expr {$corner eq "fast" ? "min" : "max"}]
set derated [time_block $output_min_max $input_transitions]

# The registers' clock arrivals for the clock file below, at three transitions of the clk pin, while the
# derates still apply.
set clock_pin_transitions {0 40 80}
foreach transition $clock_pin_transitions {
    set_input_transition $transition [get_ports clk]
    update_arrivals
    set clock_arrivals($transition) {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [clocked_arrival $pin rise max 1]
        if {$arrival ne ""} {
            lappend clock_arrivals($transition) $arrival
        }
    }
}
set_input_transition 0 [get_ports clk]
update_arrivals
unset_timing_derate
set nominal [time_block max {0}]

# LIMITS
# The transition limits come from the SDC, where the flow's sessions read them.
set channel [open $sdc_files(func) r]
set sdc_text [read $channel]
close $channel
if {![regexp {set_max_transition (\S+) \[current_design\]} $sdc_text -> data_transition]
        || ![regexp {set_max_transition -clock_path (\S+) \[all_clocks\]} $sdc_text -> clock_transition]} {
    error "no transition limits in $sdc_files(func)"
}

# Load at which an output's slowest transition reaches the data limit.
proc max_capacitance {rise fall limit} {
    global load_axis
    set previous_load 0.0
    set previous_slew 0.0
    foreach load $load_axis slew_rise $rise slew_fall $fall {
        set slew [expr {max($slew_rise, $slew_fall)}]
        if {$slew >= $limit} {
            set fraction [expr {($limit - $previous_slew) / ($slew - $previous_slew)}]
            return [expr {$previous_load + ($load - $previous_load) * $fraction}]
        }
        set previous_load $load
        set previous_slew $slew
    }
    return [lindex $load_axis end]
}

proc format_values {values} {
    set text {}
    foreach value $values {
        lappend text [format %.5f $value]
    }
    return [join $text ,]
}

# VIEW
# The model's text is kept, each arc's values are replaced by the derated figures, and arcs that the model
# left out for want of a clock pin (the clk_ctl domain at the top) are added, related to clk.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set supplies {}
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER {dict set supplies [$bterm getName] primary_power}
        GROUND {dict set supplies [$bterm getName] primary_ground}
    }
}
set run $::env(FLOW_RUN)
set commit $::env(FLOW_COMMIT)
set corner_name "$corner corner ($corner_tag($corner))"

set out {}

set differences {}
proc compare {nominal_value model_value arc} {
    global differences
    lappend differences [list [expr {abs($nominal_value - $model_value)}] $arc $nominal_value $model_value]
}

# An output has a table once every load found a clocked arrival.
proc has_table {figures pin} {
    if {![dict exists $figures $pin cell_rise]} {
        return 0
    }
    foreach kind {cell_rise cell_fall} {
        if {"" in [dict get $figures $pin $kind]} {
            return 0
        }
    }
    return 1
}

proc output_group {tables} {
    global load_template load_axis
    set lines {}
    lappend lines "      timing() \{"
    lappend lines "        related_pin : \"clk\";"
    lappend lines "        timing_type : rising_edge;"
    foreach kind {cell_rise rise_transition cell_fall fall_transition} {
        lappend lines "        $kind\($load_template\) \{"
        lappend lines "          index_1(\"[format_values $load_axis]\");"
        lappend lines "          values(\"[format_values [dict get $tables $kind]]\");"
        lappend lines "        \}"
    }
    lappend lines "      \}"
    return $lines
}

proc check_group {type margins} {
    global input_transitions
    set lines {}
    lappend lines "      timing() \{"
    lappend lines "        related_pin : \"clk\";"
    lappend lines "        timing_type : $type;"
    foreach rf {rise fall} {
        lappend lines "        ${rf}_constraint(input_transition) \{"
        lappend lines "          index_1(\"[format_values $input_transitions]\");"
        lappend lines "          values(\"[format_values [dict get $margins $rf]]\");"
        lappend lines "        \}"
    }
    lappend lines "      \}"
    return $lines
}

set pin ""
set depth 0
set pin_depth -1
set seen {}
foreach line $nominal_lines {
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]

    # Header, limits and area
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment                        : \"$design $corner_name, run $run, commit $commit\";"
    }
    if {[regexp {^\s*slew_derate_from_library} $line]} {
        lappend out $line
        set line "  default_max_transition : [format %.1f $data_transition];"
    }
    if {[regexp {^\s*nom_voltage\s*:\s*(\S+);} $line -> voltage]} {
        lappend out $line
        dict for {supply type} $supplies {
            lappend out "  voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0}]);"
        }
        lappend out "" "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
            "    index_1(\"[format_values $input_transitions]\");" "  \}"
        continue
    }
    if {[regexp {^(\s*)area : } $line -> indent]} {
        set line "${indent}area : [format %.3f $die_area];"
    }

    # Pins
    # write_timing_model gives the supplies as plain inputs. They become supply pins.
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent supply] && [dict exists $supplies $supply]} {
        lappend out "${indent}pg_pin ($supply) \{"
        lappend out "$indent  pg_type : [dict get $supplies $supply];"
        lappend out "$indent  voltage_name : \"$supply\";"
        set skip_depth $depth
        set depth [expr {$depth + $opened - $closed}]
        continue
    }
    if {[info exists skip_depth]} {
        set depth [expr {$depth + $opened - $closed}]
        if {$depth == $skip_depth} {
            unset skip_depth
            lappend out $line
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_depth $depth
        set type ""
        set seen {}
        set net_capacitance 0.0
    }
    if {$pin ne ""} {
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*capacitance : (\S+);} $line -> net_capacitance
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set table_loads {}
        }
        if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads]} {
            set table_loads {}
            foreach load [split $loads ,] {
                lappend table_loads [string trim $load]
            }
        }
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
            lappend out "$indent${rf}_constraint(input_transition) \{"
            set line "$indent  index_1(\"[format_values $input_transitions]\");"
        }
        if {[regexp {^\s*clock : true;} $line]} {
            lappend out $line
            set line "      max_transition : [format %.1f $clock_transition];"
        }
        if {[regexp {^\s*capacitance : } $line] && [has_table $derated $pin]} {
            lappend out $line
            set line "      max_capacitance : [format %.4f [max_capacitance [dict get $derated $pin rise_transition] \
                [dict get $derated $pin fall_transition] $data_transition]];"
        }
        if {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values]} {
            set model_values [split $values ,]
            switch -glob $type,$table {
                *_clock_tree_path,cell_* {
                    # write_timing_model picks the sink whose latency, with a hardened block's own tree, is
                    # the latest or earliest, but gives only the delay to that sink's pin. The check compares
                    # that part, and the view keeps the whole latency.
                    set key [string range $type 0 2]_clock_tree_path,[string range $table 5 end]
                    set nominal_values [list [dict get $nominal clk $key,pin]]
                    set derated_values [list [dict get $derated clk $key]]
                }
                *,*_constraint {
                    set key $type,[string range $table 0 3]
                    set nominal_values [dict get $nominal $pin $key]
                    set derated_values [dict get $derated $pin $key]
                    if {[llength $derated_values] != [llength $input_transitions]} {
                        error "$pin $type $table: a margin is missing at some input transition"
                    }
                    dict set seen $type 1
                }
                rising_edge,* {
                    set nominal_values {}
                    set derated_values {}
                    foreach load $table_loads {
                        set index [lsearch -exact -real $load_axis $load]
                        lappend nominal_values [lindex [dict get $nominal $pin $table] $index]
                        lappend derated_values [lindex [dict get $derated $pin $table] $index]
                    }
                    dict set seen rising_edge 1
                }
                default {
                    error "unexpected values in $pin $type $table"
                }
            }
            if {[llength $nominal_values] != [llength $model_values]} {
                error "$pin $type $table: [llength $model_values] values in the model, [llength $nominal_values] timed"
            }
            # A load below the output net's own capacitance is not compared. There the timer keeps the
            # extracted net and drops the set_load, while write_timing_model reads the driver's table at
            # the bare load, so the two part by design (ctl_phase at 1.44 fF).
            foreach nominal_value $nominal_values model_value $model_values load $table_loads {
                if {[llength $model_values] > 1 && $load < $net_capacitance} {
                    continue
                }
                set where [expr {[llength $model_values] > 1 ? " at $load fF" : ""}]
                compare $nominal_value $model_value "$pin $type $table$where"
            }
            set line "${indent}values(\"[format_values $derated_values]\");"
        }
    }

    # Arcs the model left out
    set depth [expr {$depth + $opened - $closed}]
    if {$pin ne "" && $depth == $pin_depth} {
        if {[dict exists $derated $pin]} {
            foreach type {setup_rising hold_rising} {
                if {![dict exists $seen $type] && [dict exists $derated $pin $type,rise]} {
                    set margins [dict create rise [dict get $derated $pin $type,rise] fall [dict get $derated $pin $type,fall]]
                    lappend out {*}[check_group $type $margins]
                    lappend added "$pin $type"
                }
            }
            if {![dict exists $seen rising_edge] && [has_table $derated $pin]} {
                lappend out {*}[output_group [dict get $derated $pin]]
                lappend added "$pin rising_edge"
            }
        }
        set pin ""
    }
    lappend out $line
}

set header {}
lappend header "/* $design long-life timing view, $corner_name, functional mode. Run $run, commit $commit."
lappend header "   Written by flow/lib/views.tcl from the routed database and its SPEF. Every arc carries the"
lappend header "   derates of the level's functional SDC, and the clock-to-output arcs take the\
    [expr {$output_min_max eq "max" ? "late" : "early"}] arrival."
if {[info exists added]} {
    lappend header "   Arcs of the clk_ctl domain are related to clk, at the clk edges where clk_ctl rises."
}
lappend header "   Setup and hold arcs are tables over the input transition, [join $input_transitions {, }] ps."
lappend header "   The transition limits are [format %.0f $data_transition] ps on data and [format %.0f $clock_transition] ps on the clock. */"

set lib_file $views/${design}_$tag.lib
set channel [open $lib_file w]
puts -nonewline $channel [join [concat $header $out] \n]
close $channel
set differences [lsort -real -decreasing -index 0 $differences]
if {[lindex $differences 0 0] > 0.5} {
    error "views: nominal figures differ from write_timing_model's by up to [format %.3f [lindex $differences 0 0]] ps"
}
puts [format "views: %s, %d nominal figures, within %.3f ps of write_timing_model" $lib_file [llength $differences] \
    [lindex $differences 0 0]]
foreach difference [lrange $differences 0 4] {
    lassign $difference size arc nominal_value model_value
    puts [format "views:   %-60s timed %10.3f  model %10.3f" $arc $nominal_value $model_value]
}
if {[info exists added]} {
    puts "views: [llength $added] arcs added, [lindex $added 0] first"
}

# CLOCK ARRIVAL
# The mean late arrival of clk at the registers and macros, from the clk pin with no driving cell, with the
# derates, at each transition of the pin. A level above balances its own registers against this level's,
# which arrive at the clock pin plus this mean at the pin's transition there. A level with hardened blocks
# inside has no such figure, since their trees are not seen here.
if {$corner eq "slow" && ![info exists slice_libs]} {
    if {![llength $clock_arrivals(0)]} {
        error "views: no register clocked by clk"
    }
    set arrivals [lsort -real $clock_arrivals(0)]
    set channel [open $views/${design}_clock.txt w]
    puts $channel "# $design: late arrival of the rising clk edge at SS with the derates, from the clk pin, in ps."
    puts $channel "# Written by flow/lib/views.tcl. Run $run, commit $commit."
    puts $channel "sinks [llength $arrivals]"
    puts $channel [format "earliest %.1f" [lindex $arrivals 0]]
    puts $channel [format "latest %.1f" [lindex $arrivals end]]
    foreach transition $clock_pin_transitions {
        set values $clock_arrivals($transition)
        puts $channel [format "mean at %d %.1f" $transition [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
    }
    close $channel
    puts "views: $views/${design}_clock.txt"
}

# ABSTRACT
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
