# Partition port slack by group

# Read one corner's libraries and the partition with its parasitics
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
set side [expr {$::env(SLACK_CORNER) eq "slow" ? "max" : "min"}]

# Report each group's worst path and the budget it leaves
foreach {group kind ports} {
    request input {sch_req_valid sch_req_voq[*]}
    response output {sch_rsp_valid sch_rsp_data[*]}
    south_in input {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}
    south_out output {ing_ready crd_* fence_walked[*] pcnt_valid pcnt_voq[*]}
    reset input {rst_n}
} {
    set objects [get_ports $ports]
    if {$kind eq "input"} {
        set path [lindex [find_timing_paths -from $objects -path_delay $side -group_path_count 1] 0]
    } else {
        set path [lindex [find_timing_paths -to $objects -path_delay $side -group_path_count 1] 0]
    }
    if {$path eq ""} {
        error "slack: no $side path for $group"
    }
    set port [expr {$kind eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    set port [get_full_name $port]
    set slack [get_property $path slack]
    puts [format "slack: %s %s %s %.1f ps at %s" $::env(SLACK_CORNER) $side $group $slack $port]
    if {$slack < 0} {
        lappend failed $group
    }
}

# Fail on any negative group
if {[info exists failed]} {
    puts "slack: FAIL, [join $failed {, }] below zero"
    exit 1
}
puts "slack: PASS"
