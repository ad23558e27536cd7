# Scan chain stitching

# Follow a net through a port buffer to the net that the logic reads
proc scan_logic_net {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL"} {
                return [$out getNet]
            }
        }
    }
    return $net
}

# Give an output pin a net if it has none
proc scan_output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Put a buffer between a scan port's net and the chain, next to the pin
proc scan_port_buffer {port from to name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set chains 4

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan: only $count scan flops"
}

# Tie every scan enable to the net behind the scan_en port
set enable [scan_logic_net [[$block findBTerm scan_en] getNet]]
foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $enable
}

# Cut the die into one column of flops for each chain. Each chain runs north
# through the west half of its column and back south through the east half,
# so that both of its ends lie near the scan pins on the south edge.
set by_x [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set column [lrange $by_x $start [expr {$end - 1}]]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [concat $north $south]
    set start $end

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
        set net [scan_output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Drive scan_out from the last flop through a port buffer, in place of
    # its tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out [$port getNet]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_in [[$driver getInst] findITerm A]
        $buffer_in disconnect
        $buffer_in connect $net
    } else {
        $port disconnect
        set pin_net [odb::dbNet_create $block scan_out_${chain}_buffered]
        $port connect $pin_net
        scan_port_buffer $port $net $pin_net scan_out_${chain}_buffer
    }
    puts "scan: chain $chain, [llength $order] flops"
}

# Remove tie cells left with nothing to drive
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}
