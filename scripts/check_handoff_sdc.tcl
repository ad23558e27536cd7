# Hand-off constraints against the originals

# Most that a slack may move between the two readings, in ps
set tolerance 0.5

proc fail {message} {
    puts "handoff-check: FAIL, $message"
    exit 1
}

# Check that every input is given and readable
foreach name {CHECK_ROLE CHECK_LABEL CHECK_LIBS CHECK_NETLIST CHECK_DESIGN CHECK_SPEF CHECK_SDC CHECK_TABLE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set role $::env(CHECK_ROLE)
set label $::env(CHECK_LABEL)
if {$role ni {reference handoff}} {
    fail "$label: role $role is neither reference nor handoff"
}
set inputs [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]]
if {$role eq "handoff"} {
    lappend inputs $::env(CHECK_TABLE)
}
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$label: no file $path"
    }
}

# Refuse hand-off constraints that lean on the sign-off installation, the
# mean arrival helpers or the environment
if {$role eq "handoff"} {
    set file [open $::env(CHECK_SDC)]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(source|package|load)\s} $line] ||
            [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env} $line]} {
            fail "$label: $::env(CHECK_SDC):$number does not stand alone: [string range [string trim $line] 0 79]"
        }
    }
    close $file
}
puts "handoff-check: $label, $role constraints $::env(CHECK_SDC)"

# Read the final netlist and its parasitics
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# Read the constraints. The originals time the ports from the built tree and
# leave the clocks to the timer. The hand-off ones must do without the
# helper that the originals source.
if {$role eq "reference"} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "$label: $::env(CHECK_SDC) not read: $message"
}
if {$role eq "reference"} {
    set_propagated_clock [all_clocks]
} elseif {[llength [info commands at_mean_arrival]]} {
    fail "$label: the mean arrival helper was loaded"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since an arrival asked for inside the
# constraints keeps the net models from before their port loads
read_spef $::env(CHECK_SPEF)

# Collect the worst and total slack and the worst slack at every
# constrained endpoint
set table {}
foreach side {max min} {
    dict set table "$side worst" [worst_slack -$side]
    dict set table "$side total" [total_negative_slack -$side]
    with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 10000000 -endpoint_path_count 1 -digits 4
    }
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> name slack]} continue
        set key "$side $name"
        if {![dict exists $table $key] || $slack < [dict get $table $key]} {
            dict set table $key $slack
        }
        incr count
    }
    if {!$count} {
        fail "$label: no $side endpoint"
    }
    puts [format "handoff-check: %s, worst slack %.1f ps, %d endpoints" \
        [expr {$side eq "max" ? "setup" : "hold"}] [dict get $table "$side worst"] $count]
}

# Write the table of the originals
if {$role eq "reference"} {
    set file [open $::env(CHECK_TABLE) w]
    dict for {key value} $table {
        puts $file [list $key $value]
    }
    close $file
    puts "handoff-check: wrote $::env(CHECK_TABLE)"
    exit 0
}

# Compare with the originals' table. Only the sides named in CHECK_SIDES
# must agree; the others are reported.
set sides [expr {[info exists ::env(CHECK_SIDES)] ? $::env(CHECK_SIDES) : {max min}}]
set file [open $::env(CHECK_TABLE)]
set reference {}
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
        fail "$label: unreadable line in $::env(CHECK_TABLE): $line"
    }
    dict set reference {*}$line
}
close $file
foreach side {max min} {
    set compared($side) 0
    set largest($side) 0.0
    set moved($side) {}
    set missing($side) {}
}
dict for {key expected} $reference {
    set side [lindex $key 0]
    if {$side ni {max min}} {
        fail "$label: unreadable key in $::env(CHECK_TABLE): $key"
    }
    incr compared($side)
    if {![dict exists $table $key]} {
        lappend missing($side) $key
        continue
    }
    set found [dict get $table $key]
    if {$found eq $expected} continue
    set difference [expr {abs($found - $expected)}]
    set largest($side) [expr {max($largest($side), $difference)}]
    if {$difference > $tolerance} {
        lappend moved($side) [list $key $expected $found]
    }
}
dict for {key found} $table {
    if {![dict exists $reference $key]} {
        lappend missing([lindex $key 0]) $key
    }
}
set failures {}
foreach side {max min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set held [expr {$side in $sides ? "compared" : "reported only"}]
    puts [format "handoff-check: %s, %d slacks %s, largest difference %.2f ps, %d beyond %.1f ps, %d in one reading only" \
        $name $compared($side) $held $largest($side) [llength $moved($side)] $tolerance [llength $missing($side)]]
    if {$side ni $sides} continue
    foreach item [lrange $moved($side) 0 9] {
        lassign $item key expected found
        puts "handoff-check: $key: $expected with the originals, $found here"
    }
    foreach key [lrange $missing($side) 0 9] {
        puts "handoff-check: $key is in one reading only"
    }
    if {[llength $moved($side)] || [llength $missing($side)]} {
        lappend failures "$name slacks differ"
    }
}
if {[llength $failures]} {
    fail "$label: [join $failures {, }]"
}
puts "handoff-check: PASS $label"
