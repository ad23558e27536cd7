# Flat timing across the top and its partitions

# Most that a partition's register clock mean may lie from the top's own, in ps
set skew_limit 30.0

proc fail {message} {
    puts "flat: FAIL, $message"
    exit 1
}

# Check that every input is given and readable before reading any
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LEFS FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_PORT_NETLIST FLAT_PORT_SPEF FLAT_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF)]]
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$mode $corner: no file $path"
    }
}
puts "flat: $mode mode, $corner corner"

# Find the partitions by the top netlist's instances of lfu_port, unless
# their paths are given
set file [open $::env(FLAT_TOP_NETLIST)]
set text [read $file]
close $file
set partitions [regexp -all -inline -line {^\s*lfu_port\s+(\S+)\s*\(} $text]
set partitions [lsort [lmap {match name} $partitions { set name }]]
if {[info exists ::env(FLAT_PORT_PATHS)]} {
    set partitions $::env(FLAT_PORT_PATHS)
}
if {![llength $partitions]} {
    fail "$mode $corner: no lfu_port instance in $::env(FLAT_TOP_NETLIST)"
}

# Read both levels and link the top with the partitions as modules
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier lfu_top

# Read each partition's parasitics under its instance, then the top's own
foreach path $partitions {
    if {![llength [get_cells -quiet $path]]} {
        fail "$mode $corner: no instance $path"
    }
    if {[catch {read_spef -path $path $::env(FLAT_PORT_SPEF)} message]} {
        fail "$mode $corner: parasitics of $path not read: $message"
    }
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "$mode $corner: the top's parasitics not read: $message"
}

# Read the mode's constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the partitions' register files as their own constraints do, since
# they have a typical view only
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}

# Check that parasitics reached every net with a load. Outputs that drive
# nothing, such as unused register file bits, have no wires to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$mode $corner: no parasitic annotation count"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "$mode $corner: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
    }
}
puts "flat: $unannotated drivers without parasitics, $missing of them with loads"
if {$missing > 0} {
    fail "$mode $corner: $missing loaded drivers have no parasitics"
}

# Read the worst slack and the total of the negative ones
proc slack_figure {command side} {
    set value [$command -$side]
    if {![string is double -strict $value]} {
        fail "$::mode $::corner: $command -$side gave '$value'"
    }
    return $value
}
set failures {}
foreach side {max min} name {setup hold} {
    set worst [slack_figure worst_slack $side]
    set total [slack_figure total_negative_slack $side]
    puts [format "flat: %s %s worst slack %.1f ps, total negative slack %.1f ps" $mode $name $worst $total]
    if {$worst < 0} {
        lappend failures "$name slack $worst ps"
    }
}

# Average the clock arrival, midway between early and late, at the
# rising-edge registers of the top and of each partition. Macros and clock
# gates are no registers here.
set sums {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
        continue
    }
    set name [get_full_name $pin]
    set group top
    foreach path $partitions {
        if {[string first "$path/" $name] == 0} {
            set group $path
        }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "$mode $corner: no clock arrival at $name"
    }
    if {![dict exists $sums $group]} {
        dict set sums $group {0 0}
    }
    lassign [dict get $sums $group] total count
    dict set sums $group [list [expr {$total + ($early + $late) / 2.0}] [incr count]]
}
foreach group [concat top $partitions] {
    if {![dict exists $sums $group]} {
        fail "$mode $corner: no clocked register in $group"
    }
}
lassign [dict get $sums top] total count
set top_mean [expr {$total / $count}]
puts [format "flat: top registers %d, clock mean %.1f ps" $count $top_mean]

# Report the mean over both levels, from which this session's port budgets
# count. Sign-off of the top counts them from the top's own registers.
set all_total 0.0
set all_count 0
dict for {group figures} $sums {
    lassign $figures total count
    set all_total [expr {$all_total + $total}]
    incr all_count $count
}
puts [format "flat: all registers %d, clock mean %.1f ps, %+.1f ps from the top's, for the port budgets" \
    $all_count [expr {$all_total / $all_count}] [expr {$all_total / $all_count - $top_mean}]]
foreach path $partitions {
    lassign [dict get $sums $path] total count
    set mean [expr {$total / $count}]
    set skew [expr {$mean - $top_mean}]
    puts [format "flat: %s registers %d, clock mean %.1f ps, %+.1f ps from the top's" $path $count $mean $skew]
    if {abs($skew) > $skew_limit} {
        lappend failures [format "%s skew %+.1f ps" $path $skew]
    }
}

# Write the worst paths
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout cap slew}
    report_checks -path_delay min -group_path_count 5 -digits 1 -fields {fanout cap slew}
    report_checks -path_delay max -group_path_count 40 -format end -digits 1
    report_checks -path_delay min -group_path_count 40 -format end -digits 1
}
set file [open $::env(FLAT_REPORT) w]
puts $file $paths
close $file

if {[llength $failures]} {
    fail "$mode $corner: [join $failures {, }]"
}
puts "flat: PASS $mode $corner"
