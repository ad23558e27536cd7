# Register endpoint slack of the top, slow corner

# Read the layout with its parasitics
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $::env(PORT_SLOW_LIB)
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
report_worst_slack -max

# Collect the setup slack at every flop's data pin
set slacks {}
foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e20} { lappend slacks $slack }
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if {$count == 0} {
    error "slack: no register endpoint timed"
}

# Report the spread in ps
puts "slack: $count register endpoints"
foreach share {0 0.001 0.01 0.05 0.1 0.25 0.5} {
    puts [format "slack: %5.1f%% of endpoints at or below %.1f ps" [expr {100 * $share}] \
        [lindex $slacks [expr {int($share * ($count - 1))}]]]
}
foreach bound {100 150 200 300} {
    set below 0
    foreach slack $slacks { if {$slack < $bound} { incr below } }
    puts "slack: $below endpoints below $bound ps"
}
