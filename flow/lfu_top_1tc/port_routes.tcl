# Top's share of the routes into and out of each partition, slow corner

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $::env(PORT_SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(ROUTES_ODB)
# Take the extracted wires of a final layout, else estimate them
if {[info exists ::env(ROUTES_SPEF)]} {
    read_spef $::env(ROUTES_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -$::env(ROUTES_WIRES)
}

# Read the constraints on the built tree, so that the budgets count from the
# registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(ROUTES_SDC)
set_propagated_clock [all_clocks]

# Take the mean clock arrival of the top's own registers
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] == 0} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} { lappend arrivals $time }
}
if {![llength $arrivals]} { error "routes: no register clock arrival" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "routes: register mean %.1f ps over %d registers" $mean [llength $arrivals]]

# Return the latest arrival over a list of pins, rise or fall
proc latest {pins} {
    set worst -1e9
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_max_$edge]
            if {$time ne "" && $time ne "INF" && $time ne "-INF" && $time > $worst} { set worst $time }
        }
    }
    return $worst
}

# Inputs from the west edge: the part of the arrival beyond the top's
# budget at the port and the registers' mean
set budget_in $::env(ROUTES_BUDGET_IN)
set worst_in -1e9
set worst_out -1e9
set worst_reset -1e9
for {set port 0} {$port < 4} {incr port} {
    set arrival [latest [get_pins [list u_port$port/ing_data* u_port$port/ing_valid]]]
    set share [expr {$arrival - $budget_in - $mean}]
    set worst_in [expr {max($worst_in, $share)}]

    # Ready back to the west edge: the arrival at the port's driver less the
    # pin's
    set net [[[ord::get_db_block] findBTerm ing${port}_ready] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    if {$driver eq ""} { error "routes: ing${port}_ready has no driver" }
    set ready [expr {[latest $driver] - [latest [get_pins u_port$port/ing_ready]]}]
    set worst_out [expr {max($worst_out, $ready)}]

    # Reset from the top's synchronizer, from the registers' mean
    set reset [expr {[latest [get_pins u_port$port/rst_n]] - $mean}]
    set worst_reset [expr {max($worst_reset, $reset)}]
    puts [format "routes: u_port%d ingress in %.1f ps, ready out %.1f ps, reset %.1f ps after the mean" $port $share $ready $reset]
}
puts [format "routes: worst ingress in %.1f ps, ready out %.1f ps, reset %.1f ps" $worst_in $worst_out $worst_reset]

# Hold the routes to the shares that the partition's budgets take
set over {}
foreach {name worst limit} [list ingress $worst_in $::env(ROUTES_MAX_IN) ready $worst_out $::env(ROUTES_MAX_OUT) \
        reset $worst_reset $::env(ROUTES_MAX_RESET)] {
    if {$worst > $limit} { lappend over [format "%s %.1f ps over %s ps" $name $worst $limit] }
}
if {[llength $over]} {
    puts "routes: FAIL, [join $over {, }]"
    exit 1
}
puts "routes: PASS, within $::env(ROUTES_MAX_IN), $::env(ROUTES_MAX_OUT) and $::env(ROUTES_MAX_RESET) ps"
