# Placed layout check

set failures 0

# Count a failure and say why
proc check_fail {message} {
    global failures
    incr failures
    puts "check: FAIL $message"
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Wrap the queries, so that an SDC line that matches nothing fails
set queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set origin [namespace origin $query]
    rename $origin ${origin}_unchecked
    catch {rename ::$query {}}
    proc $origin {args} [string map [list QUERY $query ORIGIN $origin] {
        set found [ORIGIN_unchecked {*}$args]
        if {"-quiet" in $args || "-of_objects" in $args} {
            return $found
        }
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word eq "-filter"} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string index $word 0] eq "-"} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {[llength [ORIGIN_unchecked {*}$options -quiet $pattern]] == 0} {
                check_fail "sdc: QUERY $pattern matches nothing"
            }
        }
        return $found
    }]
    if {$origin ne "::$query"} {
        interp alias {} ::$query {} $origin
    }
    lappend queries $origin
}
read_sdc $::env(CHECK_SDC)
foreach origin $queries {
    rename $origin {}
    rename ${origin}_unchecked $origin
}
puts "check: read $::env(CHECK_SDC)"

# Time the placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    check_fail "timing setup: [string trim $setup_report]"
} else {
    puts "check: timing setup clean"
}

# Hold the macros to the core, the grid and each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        check_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        check_fail "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            check_fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "check: [expr {[llength $boxes] / 5}] macros"

# Check the placement of every cell
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
    check_fail "placement: $faults faults"
}

# Every supply pin on a net of its kind, and each grid whole
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
puts "check: $supply_pins supply pins"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_fail "grid $net: $message"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: placed layout passes"
