# Hand-off constraints of one mode at one corner

# The constraints' mode is chosen by their own case analysis, which a free
# scan enable would undo
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    puts "handoff: FAIL, SCAN_ENABLE_FREE is set"
    exit 1
}
set corner $::env(SDC_CORNER)

# Read one corner with its parasitics, as sign-off does
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# Read the mode's constraints after the tree, so that each port budget takes
# the register nearest the clock's mean arrival as its reference
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# Report each reference against the mean
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        puts "handoff: FAIL, $name has no reference register"
        exit 1
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts [format "handoff: %s %s reference %s, early %.1f late %.1f ps, mean %.1f ps" \
        $name $corner [get_full_name $pin] $early $late [mean_clock_arrival $name]]
}

# Write the constraints as the timer holds them
write_sdc $::env(SDC_OUT)
puts "handoff: wrote $::env(SDC_OUT)"
