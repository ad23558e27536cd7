# Pin placement

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Collect the supply straps that a pin must keep clear of
set ::straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend ::straps [[$box getTechLayer] getName] [list \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

proc clear_of_straps {layer x0 y0 x1 y1} {
    if {![dict exists $::straps $layer]} { return 1 }
    foreach box [dict get $::straps $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + 0.1 && $x1 > $bx0 - 0.1 && $y0 < $by1 + 0.1 && $y1 > $by0 - 0.1} { return 0 }
    }
    return 1
}

# Find the partition pin that a top port drives or reads
proc partition_pin {port_name} {
    set net [[ord::get_db_block] findNet $port_name]
    if {$net eq "NULL"} { set net [[[ord::get_db_block] findBTerm $port_name] getNet] }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lfu_port"} { return $iterm }
    }
    return ""
}

proc pin_center_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
}

# Put pins on a horizontal edge at their wanted x, pushed apart where they
# crowd and moved to the next vertical layer where a strap is in the way
proc place_on_edge {wanted y layers spacing} {
    set last -1e9
    set placed 0
    foreach item [lsort -real -index 1 $wanted] {
        lassign $item name x
        set x [expr {max($x, $last + $spacing)}]
        set inside [expr {$y > 0 ? $y - 3.0 : 0.0}]
        foreach layer $layers {
            if {[clear_of_straps $layer [expr {$x - 0.05}] $inside [expr {$x + 0.05}] [expr {$inside + 3.0}]]} break
        }
        set width [ord::dbu_to_microns [[$::tech findLayer $layer] getWidth]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] -force_to_die_boundary
        set last $x
        incr placed
    }
    return $placed
}

# North edge: each scheduler port straight above the partition pin it serves
set north {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match sch* $name]} continue
    set iterm [partition_pin $name]
    if {$iterm eq ""} { error "$name reaches no partition pin" }
    lappend north [list $name [pin_center_x $iterm]]
}
puts "pins: [place_on_edge $north $die_y1 {M5 M7 M3} 0.096] scheduler pins on the north edge"

# South edge: partition scan pins straight below their partition pins, the
# core clock, reset and link-up bits in the middle, APB toward the east
set south {}
set middle [expr {$die_x1 / 2.0}]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit] && $bit < 16} {
        set iterm [partition_pin $name]
        if {$iterm eq ""} { error "$name reaches no partition pin" }
        lappend south [list $name [pin_center_x $iterm]]
    }
}
set x [expr {$middle - 12.0}]
foreach name {scan_en scan_in[16] scan_out[16] scan_in[17] scan_out[17] rst_n clk} {
    lappend south [list $name $x]
    set x [expr {$x + 0.96}]
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south [list "link_up\[$bit\]" $x]
    set x [expr {$x + 0.96}]
}
set x [expr {$x + 10.0}]
set apb {pclk presetn scan_in[18] scan_out[18] apb_sel apb_enable apb_write apb_ready apb_slverr}
for {set bit 0} {$bit < 12} {incr bit} { lappend apb "apb_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb "apb_wdata\[$bit\]" "apb_rdata\[$bit\]" }
foreach name $apb {
    lappend south [list $name $x]
    set x [expr {$x + 0.48}]
}
puts "pins: [place_on_edge $south 0.0 {M5 M7 M3} 0.192] pins on the south edge"

# West edge: ingress and credit buses of port 0 nearest the partitions,
# down to port 3 at the bottom, on M4 and M6 clear of the straps
set sizes [top_outline [ord::dbu_to_microns [[[ord::get_db] findMaster lfu_port] getWidth]] \
    [ord::dbu_to_microns [[[ord::get_db] findMaster lfu_port] getHeight]]]
set top [expr {[dict get $sizes port_y] - 0.5}]
set bottom [dict get $sizes edge]
set slots {}
for {set y $top} {$y > $bottom} {set y [expr {$y - 0.096}]} {
    if {[clear_of_straps M4 0 [expr {$y - 0.05}] 3.0 [expr {$y + 0.05}]]} { lappend slots [list M4 $y] }
}
for {set y [expr {$top - 0.048}]} {$y > $bottom} {set y [expr {$y - 0.128}]} {
    if {[clear_of_straps M6 0 [expr {$y - 0.05}] 3.0 [expr {$y + 0.05}]]} { lappend slots [list M6 $y] }
}
set slots [lsort -real -decreasing -index 1 $slots]
set west {}
for {set port 0} {$port < 4} {incr port} {
    lappend west ing${port}_valid
    for {set bit 0} {$bit < 64} {incr bit} { lappend west "ing${port}_data\[$bit\]" }
    lappend west ing${port}_ready crd${port}_valid
    for {set bit 0} {$bit < 16} {incr bit} { lappend west "crd${port}_data\[$bit\]" }
    lappend west crd${port}_ready
}
if {[llength $west] > [llength $slots]} {
    error "west edge: [llength $west] pins for [llength $slots] slots"
}
foreach name $west slot [lrange $slots 0 [expr {[llength $west] - 1}]] {
    lassign $slot layer y
    set width [ord::dbu_to_microns [[$::tech findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.4 $width] -force_to_die_boundary
}
puts "pins: [llength $west] ingress and credit pins on the west edge, in [llength $slots] slots"
