# Setup and hold of the changed logic

set label $::env(TIMING_LABEL)
set corner $::env(TIMING_CORNER)

# Read one corner's libraries and the layout with its parasitics
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# The slow corner signs off setup and the fast one hold
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# Take the registers whose next state the fix changes
set endpoints {}
foreach inst [get_cells u_core_regs.*] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[regexp {^u_core_regs\.(holdoff_cycles\[[0-9]+\]|response_data\[[01]\])\$} $name]} {
        lappend endpoints [get_pins -of_objects $inst -filter "name == D"]
    }
}
if {[llength $endpoints] != 22} {
    puts "timing: FAIL, [llength $endpoints] changed registers found, not 22"
    exit 1
}

# Return the worst of the paths that a search gives, one per path group,
# or an empty list
proc worst_path {paths} {
    set worst {}
    foreach path $paths {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Report the whole design and the changed registers
set whole [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set path [worst_path [find_timing_paths -path_delay $side -to $endpoints -group_path_count 1]]
if {$path eq {}} {
    puts "timing: FAIL, no $check path to the changed registers"
    exit 1
}
set changed [get_property $path slack]
puts [format "timing: %s %s %s, worst %.1f ps, changed registers %.1f ps to %s" $label $corner $check \
    $whole $changed [get_full_name [get_property $path endpoint]]]

# Report the worst path through each fix net, where there are any. A net
# whose every path is a crossing has no hold check.
set fix_nets [get_nets -quiet fix_*]
foreach net $fix_nets {
    set path [worst_path [find_timing_paths -path_delay $side -through $net -group_path_count 1]]
    if {$path eq {}} {
        puts [format "timing: %s %s %s, through %s no timed path" $label $corner $check [get_full_name $net]]
        continue
    }
    puts [format "timing: %s %s %s, through %s %.1f ps from %s" $label $corner $check [get_full_name $net] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay $side -to $endpoints -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
