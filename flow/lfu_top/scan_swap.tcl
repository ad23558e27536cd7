# Scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]

# Swap every plain rising-edge flop for the scan flop of its size and flavour.
# A synchronizer's first stage, whose data comes from another clock, stays
# plain so that no scan path joins the crossing.
set db [ord::get_db]
set block [ord::get_db_block]
set plan {}
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} { error "scan: [$inst getName] has no clock from a port" }
    set source [driving_register [$inst findITerm D]]
    if {$source ne "" && [clock_port [$source findITerm CLK]] ne $clock} {
        lappend kept [$inst getName]
        continue
    }
    lappend plan [list $inst SDFHx${size}_ASAP7_75t_$flavour $clock]
}
set swapped {clk 0 pclk 0}
foreach item $plan {
    lassign $item inst scan clock
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "scan: no scan flop $scan" }
    replace_by_scan_flop $inst $master
    dict incr swapped $clock
}
global_connect
puts "scan: [dict get $swapped clk] flops on clk and [dict get $swapped pclk] on pclk swapped"
puts "scan: [llength $kept] synchronizer first stages kept plain: $kept"
