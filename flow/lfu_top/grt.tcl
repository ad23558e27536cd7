# Before global route

# Estimate wires from the extraction rules, as after the clock tree. With the
# platform's values the top's long clock branches read about 25 ps later
# against the partitions' clock pins than extraction gives, so the response
# outputs, whose hold budget counts from the top's register mean, looked
# short of hold and took up to three hold buffers each.
set_extraction_rules_file -flow $::env(RCX_RULES)
estimate_parasitics -placement

# Read the constraints again, so that the budgets count from the register
# nearest the mean on the repaired tree
set ::clock_tree_built 1
source [file join $::env(LFU_TOP_CONSTRAINTS) flow.sdc]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_levels.tcl]

# Read the constraints again right before the repair after global route, so
# that the budgets count from the register nearest the mean under the global
# route's wires. The register chosen on the placement's estimates can lie
# 20 ps or more from it there. The flow calls this procedure for that repair.
#
# The partitions are balanced again first, on this route, which the detailed
# route follows. Balanced on the clock tree stage's trial route alone, they
# came out up to 13 ps from there in flat timing, since the clock's routes
# change as the later steps add cells.
#
# Hold is repaired only at ends under the margin. Otherwise the repair also
# pads ends that meet it: the scheduler response outputs, at 25 to 52 ps
# before the repair, took 157 buffers and came out at 45 to 56 ps.
rename ::repair_timing_helper ::repair_timing_after_route
proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    source [file join $::env(LFU_TOP_CONSTRAINTS) flow.sdc]
    set_propagated_clock [all_clocks]

    start_levels grt 1
    report_levels
    balance_partitions

    set held [hold_tree]
    ::repair_timing_after_route {*}$args -hold_missed_only
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    release_tree $held
    measure_register_mean
    report_levels
}
