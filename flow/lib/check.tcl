set stage_input $::env(FLOW_CHECK_INPUT)
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The mode's SDC is read again with its output captured, so that a name that matches nothing shows.
tee -variable messages -quiet [list read_sdc $sdc_files($mode)]
set unmatched [regexp -all -inline {[^\n]*(not found|no [a-z]+ matched)[^\n]*} $messages]
if {[llength $unmatched]} {
    lappend failures "$mode: constraint matches nothing: [lindex $unmatched 0]"
}
tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $messages] ne ""} {
    lappend failures "$mode: check_setup: [lindex [split [string trim $messages] \n] 0]"
}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] is outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "flow checks passed: $mode constraints, [llength $macros] macros, supplies"
