# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]

# Collect the scan flops of each clock with their places
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}

# Tie every scan enable to the net behind the scan_en port
set enable [scan_logic_net [[$block findBTerm scan_en] getNet]]
foreach clock {clk pclk} {
    foreach flop [dict get $flops $clock] { [[lindex $flop 0] findITerm SE] connect $enable }
}

# Put a buffer between a scan port's net and the chain, next to the pin
proc scan_port_buffer {port from to name} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
}

# Order flops in a serpentine over columns 10 um wide, north in even columns
# and south in odd ones
proc serpentine {flops} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int([ord::dbu_to_microns [lindex $flop 1]] / 10.0)}] $flop
    }
    set order {}
    set north 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $column]]
        if {!$north} { set members [lreverse $members] }
        lappend order {*}$members
        set north [expr {!$north}]
    }
    return $order
}

# Split the core flops into chains 16 (west) and 17 (east); chain 18 takes pclk
set core_order [serpentine [dict get $flops clk]]
set half [expr {[llength $core_order] / 2}]
set chains [list 16 [lrange $core_order 0 [expr {$half - 1}]] 17 [lrange $core_order $half end] \
    18 [serpentine [dict get $flops pclk]]]

dict for {chain order} $chains {
    if {![llength $order]} { error "scan: chain $chain is empty" }

    # Feed the first flop from scan_in through a port buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set pin_net [$port getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $pin_net
    }
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    scan_port_buffer $port $pin_net $net scan_in_${chain}_buffer

    # Link each flop to the next
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [$inst findITerm QN]
        if {[$net getNet] eq "NULL"} {
            set wire [odb::dbNet_create $block "[$inst getName]_scan"]
            $net connect $wire
        }
        set net [$net getNet]
    }

    # Drive scan_out from the last flop through a port buffer, in place of
    # its tie
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_in [[$driver getInst] findITerm A]
        $buffer_in disconnect
        $buffer_in connect $net
    } else {
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        set pin_net [odb::dbNet_create $block scan_out_${chain}_buffered]
        $port connect $pin_net
        scan_port_buffer $port $net $pin_net scan_out_${chain}_buffer
    }
    puts "scan: chain $chain, [llength $order] flops"
}

# Remove tie cells left with nothing to drive
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set pin [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
}

# Buffer scan enable
source [file join [file dirname [info script]] ../common/scan_enable_tree.tcl]
